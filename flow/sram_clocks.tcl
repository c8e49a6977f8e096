# SRAM CLOCKS
# Each SRAM clock pin gets a buf_8 beside it, fed from the ungated tree net whose arrival best
# fits the schedule's offset (flow/skew_schedule.tsv). Delay cells between tap and buffer then
# trim the arrival to within 70 ps of the target, or the tap moves one level up when the pin
# is late.
set sram_offset -1.10
set tolerance 0.07
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Tree nets ahead of every clock gate, each with its driving pin.
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf* [[$inst getMaster] getName]] &&
                ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc net_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0.0 }
    return [clock_arrival [get_pins [escaped [pin_name $driver]]]]
}

# TAPS
set index 0
set hooks {}
foreach entry $sram_clock_pins {
    lassign $entry inst_name pin clock
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin]
    set target [expr {[mean_register_arrival $clock] + $sram_offset}]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set buffer_y [expr {[$macro getOrient] eq "R0" ? [$macro_box yMin] - 12 * $dbu : [$macro_box yMax] + 8 * $dbu}]

    set best ""
    set best_error 1e9
    foreach net [ungated_tree_nets $clock] {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] > 8} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($dbu)}]
        set estimate [expr {[net_arrival $net] + 0.12 + 0.0004 * $distance}]
        set error [expr {abs($estimate - $target) + ($estimate > $target ? 0.2 : 0.0)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} { error "no tap found for $inst_name/$pin" }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "sram_clock_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
    lappend hooks [list $inst_name $pin $clock $target $buffer {}]
    incr index
}
estimate_parasitics -placement

# TRIMMING
# Pad delays are slow-corner estimates at a light load. A pin that comes out late first loses its
# newest pad, and with none left its buffer moves to the tap's parent net.
set pad_delays {sg13g2_buf_2 0.10 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd3_1 0.65}
for {set round 0} {$round < 12} {incr round} {
    set changed 0
    set updated {}
    foreach hook $hooks {
        lassign $hook inst_name pin clock target buffer pads
        set arrival [clock_arrival [get_pins [escaped $inst_name/$pin]]]
        set error [expr {$arrival - $target}]
        set head [expr {[llength $pads] ? [lindex $pads 0] : $buffer}]
        if {$error < -$tolerance} {
            set master sg13g2_buf_2
            dict for {name delay} $pad_delays {
                if {$delay <= -$error} { set master $name }
            }
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
                "sram_clock_pad_${round}_[$buffer getName]"]
            set tap [[$head findITerm A] getNet]
            set link [odb::dbNet_create $block "[$pad getName]_out"]
            $link setSigType CLOCK
            [$head findITerm A] connect $link
            [$pad findITerm A] connect $tap
            [$pad findITerm X] connect $link
            $pad setLocation {*}[$buffer getLocation]
            $pad setPlacementStatus PLACED
            set pads [linsert $pads 0 $pad]
            incr changed
        } elseif {$error > $tolerance && [llength $pads]} {
            set pad [lindex $pads 0]
            set tap [[$pad findITerm A] getNet]
            set link [[$pad findITerm X] getNet]
            set next [expr {[llength $pads] > 1 ? [lindex $pads 1] : $buffer}]
            odb::dbInst_destroy $pad
            [$next findITerm A] connect $tap
            odb::dbNet_destroy $link
            set pads [lrange $pads 1 end]
            incr changed
        } elseif {$error > $tolerance} {
            set driver [net_driver [[$buffer findITerm A] getNet]]
            if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
                set parent [[[$driver getInst] findITerm A] getNet]
                if {$parent ne "NULL" && [llength [$parent getITerms]] <= 8} {
                    [$buffer findITerm A] connect $parent
                    incr changed
                }
            }
        }
        lappend updated [list $inst_name $pin $clock $target $buffer $pads]
    }
    set hooks $updated
    if {$changed == 0} break
    estimate_parasitics -placement
}

set file [open $reports/sram_clocks.txt w]
foreach hook $hooks {
    lassign $hook inst_name pin clock target buffer pads
    set arrival [clock_arrival [get_pins [escaped $inst_name/$pin]]]
    set names {}
    foreach pad $pads { lappend names [[$pad getMaster] getName] }
    puts $file [format "%-36s %-6s %-8s target %.3f arrival %.3f error %+.3f pads %s" \
        $inst_name $pin $clock $target $arrival [expr {$arrival - $target}] $names]
}
close $file
puts [exec cat $reports/sram_clocks.txt]
