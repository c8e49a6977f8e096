read_db build/flow/results/7_global_route.odb

# The congestion grid lives only in the router, so the repaired design is routed globally again
# with the route stage's layers and adjustments before the maps are drawn.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 50 -verbose

# MAPS
# The heat map is filled only in a session with a window, hence openroad -gui under Xvfb.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Routing ShowLegend 1

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 700 build/flow/reports/7_congestion_$layer.png
}
exit
