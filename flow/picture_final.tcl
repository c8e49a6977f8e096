read_db build/flow/results/8_final.odb
save_image -width 700 build/flow/reports/8_final.png
