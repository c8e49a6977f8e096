source flow/load.tcl
set start [clock seconds]
open_stage $results/2_floorplan.odb

# SCAN FLOPS
# Flops are swapped here, ahead of the power grid, because scan_replace crashes on IHP once the
# grid exists. The chains are stitched in a later stage.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
set file [open $reports/scan.txt w]
puts $file "scan flops $scan"
puts $file "flops without scan $plain"
close $file
puts [exec cat $reports/scan.txt]
if {$plain > 0} {
    error "$plain flops were not replaced"
}

write_db $results/3_scan.odb
stage_time scan $start
