source flow/load.tcl

# HAND-OFF VIEWS
# Each Liberty view is written in a session with only its own corner loaded, because with several
# loaded every view takes the slow corner's clock-to-output and hides hold misses at the top. The
# SRAM fast view is characterized at -55 C, the nearest that the kit ships.
set corner     $::env(CORNER)
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib   [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set handoff    build/handoff
file mkdir $handoff

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$extraction.lib
foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_lib.lib
}
read_db $results/8_final.odb

# CONSTRAINTS
# The functional SDC is read with set_driving_cell switched off. write_timing_model would count the
# board driver on each clock port into the clock latency of every arc, and the chip times its own
# driver into the clock pin on top of that.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc sdc/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
# The sign-off command's own extraction of the final layout at this corner.
read_spef $::env(VIEWS_PARASITICS)/$extraction.spef

# The note names the generator of the copies committed in views/.
proc write_note {file note} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel $note
    puts -nonewline $channel $text
    close $channel
}

# LIBERTY AND LEF
set liberty $handoff/logrunner_rwc_$corner.lib
write_timing_model -library_name logrunner_rwc_$corner $liberty
write_note $liberty "/* logrunner_rwc at $extraction from the final layout, written by make views */"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/logrunner_rwc.lef
    write_note $handoff/logrunner_rwc.lef "# logrunner_rwc abstract from the final layout, written by make views"
}
