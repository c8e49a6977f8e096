source flow/load.tcl

# Setup and hold of the paths that the release 1.2 patch changed, on one layout and its sign-off
# extraction at the slow corner (setup) and the fast corner (hold), in the functional mode. Run
# once on release 1.1's layout and once on the ECO's, with ODB, SPEF_SLOW, SPEF_FAST, CHANGED
# (the comparison's endpoint list) and REPORT.
foreach name {ODB SPEF_SLOW SPEF_FAST CHANGED REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {ODB SPEF_SLOW SPEF_FAST CHANGED} {
    if {![file exists $::env($name)]} { error "$::env($name) is missing" }
}

read_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]

# ENDPOINTS
# Register D pins and clock-gate enables, as the comparison names them. The database escapes the
# brackets of register names.
set pins {}
set stream [open $::env(CHANGED)]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(register|clock_gate) (\S+) (\S+)\s+differs} $line -> kind name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        foreach candidate [$block getInsts] {
            set text [string map {\\ ""} [$candidate getName]]
            if {[string first "$name\$" $text] == 0 || $text eq $name} { set inst $candidate; break }
        }
    }
    if {$inst eq "NULL"} { error "no instance for $kind $name" }
    lappend pins [list $kind $name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]]
}
close $stream
if {[llength $pins] == 0} { error "no changed endpoint read from $::env(CHANGED)" }

proc group_of {name} {
    regsub {\[[0-9]+\]$} $name {} group
    regsub {\.g_slot\[[0-9]+\]\.u_gate\.u_cell$} $group {.entry gates} group
    return $group
}

# SLACK BY GROUP
set groups {}
foreach entry $pins {
    lassign $entry kind name pin
    set group [group_of $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    if {![dict exists $groups $group]} { dict set groups $group [list 1e9 1e9 0] }
    lassign [dict get $groups $group] worst_setup worst_hold count
    dict set groups $group [list [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}] [incr count]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-44s %6s %10s %10s" group pins setup_ns hold_ns]
dict for {group figures} $groups {
    lassign $figures setup hold count
    puts $report [format "%-44s %6d %+10.3f %+10.3f" $group $count $setup $hold]
}

# The lookup tag also starts the worst setup path of release 1.1.
set from_tag [find_timing_paths -from [get_cells -quiet {u_record_table.tag_copy*}] -path_delay max -scenes slow]
puts $report [format "%-44s %6s %+10.3f %10s" "paths from u_record_table.tag_copy" - [get_property [lindex $from_tag 0] slack] -]
puts $report [format "%-44s %6s %+10.3f %+10.3f" "whole design" - [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $report
puts [exec cat $::env(REPORT)]
