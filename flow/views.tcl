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
# board driver on each clock port into the clock latency of every arc (0.11 to 0.21 ns at the slow
# corner), and the chip times its own driver into the clock pin on top of that.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc sdc/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
# The sign-off command's own extraction of the final layout at this corner.
read_spef $::env(VIEWS_PARASITICS)/$extraction.spef

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The first line names the generator of the copies committed in views/.
proc write_text {file note text} {
    set channel [open $file w]
    puts $channel $note
    puts -nonewline $channel $text
    close $channel
}

# LIBERTY
# write_timing_model gives the supply ports as plain inputs. They are turned into pg_pins with a
# voltage map, as in the kit's SRAM views, so that the view agrees with the LEF and with the
# netlist with supply pins.
set liberty $handoff/logrunner_rwc_$corner.lib
write_timing_model -library_name logrunner_rwc_$corner $liberty
set text [read_text $liberty]
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER   { lassign [list primary_power $volts] type level }
        GROUND  { lassign {primary_ground 0.0} type level }
        default { continue }
    }
    set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} { error "$liberty has no pin $name" }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(\n *nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
write_text $liberty "/* logrunner_rwc at $extraction from the final layout, written by make views */" $text

# LEF
if {$corner eq "slow"} {
    set lef $handoff/logrunner_rwc.lef
    write_abstract_lef -bloat_occupied_layers $lef
    write_text $lef "# logrunner_rwc abstract from the final layout, written by make views" [read_text $lef]
}
