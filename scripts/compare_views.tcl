source flow/load.tcl

# One corner a session, from its own libraries, the final database and the hand-off SPEF. The
# figures go to COMPARE_DATA, one line for each arc and edge.
set corner     $::env(COMPARE_CORNER)
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib   [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$extraction.lib
foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_lib.lib
}
read_db $::env(COMPARE_ODB)

# CONSTRAINTS
# The clocks as the functional SDC creates them, propagated through the tree, in functional mode.
# Like write_timing_model, the session has no board driver, derate or port budget. The board load
# is set ahead of the SPEF, because the timer misses a load set after it.
set channel [open sdc/func.sdc]
set sdc [read $channel]
close $channel
foreach line [regexp -all -inline -line {^create_clock .*$} $sdc] {
    eval $line
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load $::env(COMPARE_LOAD_PF) [all_outputs]
read_spef $::env(COMPARE_SPEF)

# ARCS
# A check is the worst over the port's registers of data arrival less clock latency plus the
# register's setup time (hold: latency less arrival plus hold time), with the port switching at
# the clock edge. A clock-to-output figure is the latest arrival at the port.
set out [open $::env(COMPARE_DATA) w]
foreach {kind port clock} $::env(COMPARE_ARCS) {
    set pin [get_ports $port]
    if {$kind eq "output"} {
        set_output_delay 0 -clock $clock $pin
    } else {
        set_input_delay 0 -clock $clock $pin
    }
    foreach edge {rise fall} {
        if {$kind eq "output"} {
            set ends [sta::find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1000]
        } else {
            set ends [sta::find_timing_paths -${edge}_from $pin -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
                -group_path_count 1000]
        }
        set worst {}
        foreach end $ends {
            if {[sta::get_name [$end target_clk]] ne $clock} continue
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            switch $kind {
                setup  { set value [expr {$arrival - $latency + [$end margin]}] }
                hold   { set value [expr {$latency - $arrival + [$end margin]}] }
                output { set value $arrival }
            }
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
        if {$worst ne ""} { set worst [format %.5f [sta::time_sta_ui $worst]] }
        puts $out [join [list $kind $port $clock $edge $worst [llength $ends]] \t]
    }
    if {$kind eq "output"} {
        unset_output_delay -clock $clock $pin
    } else {
        unset_input_delay -clock $clock $pin
    }
}
close $out
