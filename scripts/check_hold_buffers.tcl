source flow/load.tcl

# The database is the one that sign-off judges, as its configuration names it. ODB names another
# for a test of the check itself.
set config [open signoff/logrunner_rwc.toml]
set text [read $config]
if {![regexp -line {^odb\s*=\s*"([^"]+)"} $text -> final_odb]} { error "signoff/logrunner_rwc.toml names no odb" }
if {[regexp -line {^layout\s*=\s*"([^"]+)"} $text -> layout]} { set final_odb [string map [list {$layout} $layout] $final_odb] }
close $config
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : $final_odb}]
if {![file exists $odb]} {
    puts "FAIL hold_buffers: $odb is missing"
    puts "CHECK FAILED (1)"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Fill, decap and antenna diodes are left out of the standard-cell area. repair_timing -hold names
# every buffer that it inserts hold followed by a number (hold11641), and nothing else has that name.
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]]} continue
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
        dict incr hold_masters $name
    }
}

set failures 0
if {$unplaced} {
    puts "FAIL hold_buffers: $unplaced standard cells are not placed"
    incr failures
}
if {!$cells} {
    puts "FAIL hold_buffers: $odb holds no placed standard cell"
    puts "CHECK FAILED (1)"
    exit 1
}

set limit 10.0
set share [expr {100.0 * $hold_area / $area}]
set kinds [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {format "%d %s" $count $master}] ", "]
puts [format "%s hold_buffers: %d hold buffers of %.0f um2 in %d standard cells of %.0f um2, %.2f%%, limit %.0f%%%s" \
    [expr {$share <= $limit ? "PASS" : "FAIL"}] $hold_count $hold_area $cells $area $share $limit \
    [expr {$hold_count ? " ($kinds)" : ""}]]
if {$share > $limit} { incr failures }
if {!$hold_count} {
    puts "NOTE no instance is named hold<N>. If hold was repaired on this database, the naming of repair_timing has changed."
}

puts [expr {$failures ? "CHECK FAILED ($failures)" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
