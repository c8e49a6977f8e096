read_db build/flow/results/5_place.odb

# Single cells are below a pixel at this size, so the placement density map stands in for them.
save_image -width 700 -display_option {{Heat Maps/Placement Density} true} build/flow/reports/5_place.png
