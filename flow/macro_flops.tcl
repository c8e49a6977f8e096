# MACRO FLOPS
# Each SRAM's capture flops (loads of its data outputs) and the flops that drive only that SRAM
# are moved next to the pin they serve, just past the macro's keep-out, after global placement.
# Detailed placement then legalizes them there. A flop shared by several macros, such as the
# latency buffer's address, is left where the placer put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_gap [expr {int(14.0 * $dbu)}]

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set moved 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $pin_gap}]
    } else {
        set y [expr {[$box yMax] + $pin_gap}]
    }
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set flop ""
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst ne $macro && [is_flop $inst]} { set flop $inst }
            }
        } elseif {[$iterm isInputSignal]} {
            set macro_loads 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
                if {[string match RM_IHPSG13* [[[$term getInst] getMaster] getName]]} { incr macro_loads }
            }
            if {$macro_loads == 1 && [is_flop $driver]} { set flop $driver }
        }
        if {$flop eq ""} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        $flop setLocation $x $y
        incr count
    }
    puts [format "%-40s %4d flops moved to its pins" [$macro getName] $count]
    incr moved $count
}
puts "macro flops moved: $moved"
