source flow/load.tcl
source flow/clock_arrival.tcl
set start [clock seconds]
open_stage $results/5_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the nets before the trees are built and are hung back on them
# afterwards at their scheduled early arrival (sram_clocks.tcl).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_CLK $pin]} continue
        lappend sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
# Buffers stand 100 um apart on the long branches to keep the sink slew sharp.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
read_sdc sdc/flow.sdc
estimate_parasitics -placement

# ROOT PADDING
# In scan shift one tester clock reaches all three ports at once, so the clk_ro and clk_apb roots
# are delayed until their registers' mean arrival matches clk_core's.
set core_mean [mean_register_arrival clk_core]
puts [format "clk_core register mean %.3f ns" $core_mean]
foreach clock {clk_ro clk_apb} {
    set port_net [[$block findBTerm $clock] getNet]
    for {set step 0} {$step < 20} {incr step} {
        set shortfall [expr {$core_mean - [mean_register_arrival $clock]}]
        if {$shortfall < 0.10} break
        set cell [expr {$shortfall > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
        insert_buffer -buffer_cell $cell -net [get_nets [$port_net getName]] \
            -buffer_name ${clock}_root_pad -net_name ${clock}_root_pad
        estimate_parasitics -placement
    }
    puts [format "%s register mean %.3f ns after %d pad cells" $clock [mean_register_arrival $clock] $step]
}

source flow/sram_clocks.tcl

# PLACEMENT OF THE NEW CELLS
detailed_placement
estimate_parasitics -placement
write_db $results/6_1_cts_tree.odb

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $results/6_cts.odb
stage_time cts $start

# REPORTS
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set file [open $reports/cts.txt w]
foreach clock {clk_core clk_ro clk_apb} {
    puts $file [format "%-8s register mean %.3f ns" $clock [mean_register_arrival $clock]]
}
puts $file [format "wns slow          %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $file [format "tns slow          %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $file [format "hold fast         %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $file [format "hold slow         %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
close $file
puts [exec cat $reports/cts.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $reports/cts_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $reports/cts_worst_hold.txt
