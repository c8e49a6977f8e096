# SHARED TIE CELLS
# Every flop without a reset needs its reset pin tied high, and the tie repair above gives each
# load a tie cell of its own. Here neighbouring tie cells of one kind, within the same 40 um
# square, are merged so that one cell drives up to eight loads, the library's fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {int(40.0 * $dbu)}]

set before 0
array unset bucket
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr before
    lassign [$inst getLocation] x y
    lappend bucket($master,[expr {$x / $square}],[expr {$y / $square}]) $inst
}

set removed 0
foreach key [array names bucket] {
    set ties $bucket($key)
    while {[llength $ties] > 0} {
        set keep [lindex $ties 0]
        set keep_net ""
        foreach iterm [$keep getITerms] {
            if {[$iterm isOutputSignal]} { set keep_net [$iterm getNet] }
        }
        set loads [expr {[llength [$keep_net getITerms]] - 1}]
        set rest [lrange $ties 1 end]
        set ties {}
        foreach tie $rest {
            set tie_net ""
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
            }
            set tie_loads {}
            foreach iterm [$tie_net getITerms] {
                if {[$iterm getInst] ne $tie} { lappend tie_loads $iterm }
            }
            if {$loads + [llength $tie_loads] > 8} {
                lappend ties $tie
                continue
            }
            foreach iterm $tie_loads {
                $iterm disconnect
                $iterm connect $keep_net
            }
            incr loads [llength $tie_loads]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
            incr removed
        }
    }
}
puts "tie cells: $before before, $removed merged away, [expr {$before - $removed}] left"
