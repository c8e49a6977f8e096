source flow/load.tcl
source flow/clock_arrival.tcl
set start [clock seconds]
open_stage $results/7_route.odb 1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# PARASITICS
# The routed database as sign-off extracts it (make eco-parasitics), one file for each corner.
# The estimates of the earlier stages left out the coupling to neighbouring wires, and the long
# candidate nets came out up to 1.5 times their estimated capacitance.
set parasitics build/signoff/eco_parasitics/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON THE ROUTED DESIGN
# Filler leaves the rows for the new buffers, and the changed nets are routed again after
# legalization. New nets have no parasitics until they are routed, so repair keeps margins of
# 20% on slew and capacitance and 0.15 ns on setup.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
source flow/clock_fanout.tcl

# CLOCK SINK SLEW
# Some leaf buffers of the event queue's gated trees reach flops 200 um apart, and their clock
# pins see up to 0.30 ns of slew at the slow corner (0.24 ns at the typical one, whose limit is
# 0.15 ns). The sinks of every leaf net over 0.18 ns are split in two by position, each half
# behind a new buf_8 at its centre.
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.18} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict set slow_leaves [$net getName] $net
}
dict for {name net} $slow_leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] part {0 1} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_leaf_$part"]
        set branch [odb::dbNet_create $block "${name}_leaf_${part}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            [lindex $sink 2] connect $branch
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
}
puts "clock leaf nets split for slew: [dict size $slow_leaves]"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement

# Every net on a cell that is new, resized or moved loses its wires, so that the router
# connects it again. The rest keep theirs.
set rerouted {}
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE OF THE CHANGES
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

# FILLER
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/7_2_eco.odb
stage_time eco $start
