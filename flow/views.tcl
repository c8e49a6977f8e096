source flow/load.tcl

# HAND-OFF VIEWS
# Each Liberty view is written in a session with only its own corner loaded, because with both
# loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_lib.lib
}
read_db $results/8_final.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
read_spef $results/8_final.spef

write_timing_model -library_name logrunner_rwc_$corner $results/logrunner_rwc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/logrunner_rwc.lef
}
