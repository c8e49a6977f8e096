source flow/load.tcl
source flow/eco_edit.tcl
set start [clock seconds]
set base $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
set router_after_edits [expr {[info exists ::env(ECO_ROUTER_AFTER_EDITS)] && $::env(ECO_ROUTER_AFTER_EDITS)}]
foreach file [list $base $patch] {
    if {![file exists $file]} { error "$file is missing" }
}

read_libraries
read_db $base
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# PATCH
# The whole patch is read before the database changes, so its commands may come in any order.
set cells {}
set nets {}
set sources {}
set pins {}
set endpoints {}

proc eco_prefix {kind name} {
    if {![string match $::prefix* $name]} { error "new $kind $name is not prefixed $::prefix" }
}

proc eco_cell {name master} {
    eco_prefix cell $name
    if {[dict exists $::cells $name]} { error "cell $name is declared twice" }
    dict set ::cells $name $master
}

proc eco_net {name} {
    eco_prefix net $name
    if {[dict exists $::nets $name]} { error "net $name is declared twice" }
    dict set ::nets $name 1
}

proc eco_pin {inst pin net} {
    lappend ::pins [list $inst $pin $net]
}

proc eco_source {net kind args} {
    set arity {driver 2 port 1 constant 1}
    if {![dict exists $arity $kind] || [llength $args] != [dict get $arity $kind]} {
        error "eco_source $net $kind $args is not a source the ECO knows"
    }
    if {$kind eq "constant" && $args ni {0 1}} { error "constant $args for $net is neither 0 nor 1" }
    if {[dict exists $::sources $net]} { error "net $net is sourced twice" }
    dict set ::sources $net [list $kind {*}$args]
}

proc eco_endpoint {inst pin net} {
    lappend ::endpoints [list $inst $pin $net]
}

source $patch
dict for {name source} $sources {
    if {[dict exists $nets $name]} { error "net $name is both new and sourced" }
}

# HELPERS
# Instance names in the patch may come with or without the database's escaped brackets.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

# Antenna diodes are not loads.
proc loads {net} {
    set count [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}

proc drivers {net} {
    set found [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_sequential {master} {
    foreach pattern {sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_*lgcp*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# EDITS
remove_fillers
set placed [eco_snapshot]
if {!$router_after_edits} { global_route -start_incremental }
set report [open $reports/function.txt w]
puts $report [format "patch     %s: %d cells, %d nets, %d sources, %d endpoints" $patch \
    [dict size $cells] [dict size $nets] [dict size $sources] [llength $endpoints]]

# Existing nets whose pins change, by name. They are routed again and seed the sweep.
set touched {}
set net_of {}
set added {}
set tie_count 0

# SOURCES
dict for {name source} $sources {
    lassign $source kind first second
    switch $kind {
        driver {
            set iterm [[find_inst $first] findITerm $second]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { error "$first/$second is not an output pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "$first is not an input port" }
            set net [$bterm getNet]
            if {$net eq "NULL"} { error "input port $first has no net" }
        }
        constant {
            lassign [dict get {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}} $first] master output
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_[incr tie_count]]
            set net [odb::dbNet_create $block $name]
            [$tie findITerm $output] connect $net
            lappend added $tie
        }
    }
    dict set net_of $name $net
    dict set touched [$net getName] 1
}

# NEW NETS AND CELLS
foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} { error "net $name exists in the database already" }
    dict set net_of $name [odb::dbNet_create $block $name]
}

# Synthesis maps registers to plain flops, which the scan stage replaced by their scan twins.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_flops {}
dict for {name master_name} $cells {
    if {[dict exists $scan_twin $master_name]} { set master_name [dict get $scan_twin $master_name] }
    set flop [string match sg13g2_sdfrbpq_* $master_name]
    if {[is_sequential $master_name] && !$flop} { error "new cell $name is a $master_name, which the ECO cannot place" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for $name" }
    if {[$master isBlock]} { error "new cell $name is a macro" }
    if {[$block findInst $name] ne "NULL"} { error "cell $name exists in the database already" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    if {$flop} { lappend new_flops $inst }
}

foreach entry $pins {
    lassign $entry name pin net
    if {![dict exists $cells $name]} { error "eco_pin names $name, which is not a new cell" }
    if {![dict exists $net_of $net]} { error "net $net is neither new nor sourced" }
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { error "$name/$pin is connected twice" }
    $iterm connect [dict get $net_of $net]
}

# ENDPOINTS
# An output port keeps its buffer: the buffer's input moves instead of the port.
set moved 0
foreach entry $endpoints {
    lassign $entry name pin net
    if {![dict exists $net_of $net]} { error "net $net is neither new nor sourced" }
    set target [dict get $net_of $net]
    if {$pin eq ""} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { error "$name is not an output port" }
        set buffer [driver_inst [$bterm getNet]]
        if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [loads [$bterm getNet]] != 1} {
            error "output port $name has no buffer of its own"
        }
        set iterm [$buffer findITerm A]
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "$name/$pin is not an input pin" }
    }
    set old [$iterm getNet]
    if {$old eq $target} continue
    $iterm disconnect
    $iterm connect $target
    if {$old ne "NULL"} { dict set touched [$old getName] 1 }
    dict set touched [$target getName] 1
    incr moved
}
puts $report "endpoints $moved pins moved to new nets"

# Every new net has exactly one driver and a load, and every signal pin of a new cell is
# connected, the scan pins of a new flop aside until it is stitched.
foreach name [dict keys $nets] {
    set net [dict get $net_of $name]
    if {[llength [drivers $net]] != 1} { error "new net $name has [llength [drivers $net]] drivers" }
    if {![loads $net]} { error "new net $name has no load" }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$inst in $new_flops && $pin in {SCD SCE}} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    }
}

# DEAD LOGIC
# A cell whose outputs drive nothing is removed, and so are the diodes on its output nets, until
# nothing more dies. Flops, clock gates, macros and clock-tree cells stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential [$master getName]] || [$master getName] eq "sg13g2_antennanp"} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq ""} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {[$iterm isOutputSignal]} {
            if {[loads $net]} { return 0 }
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set unloaded {}
set queue [dict keys $touched]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net]} continue
    set driver [driver_inst $net]
    if {$driver eq ""} continue
    if {![removable $driver]} {
        if {[is_sequential [[$driver getMaster] getName]]} { dict set unloaded [$driver getName] 1 }
        continue
    }
    set dead {}
    foreach iterm [$driver getITerms] {
        set net [signal_net $iterm]
        if {$net eq ""} continue
        if {[$iterm isInputSignal]} {
            dict set touched [$net getName] 1
            lappend queue [$net getName]
        } else {
            lappend dead $net
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach net $dead {
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# PLACEMENT
# Each new cell starts at the mean of the centres of its nets' other pins, a new cell's pins
# counting once it has a position, and is then legalized with every other cell locked.
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set position {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "" || [$net getSigType] eq "CLOCK"} continue
            set xs {}
            set ys {}
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $new_names [$peer getName]]} {
                    if {![dict exists $position [$peer getName]]} continue
                    lassign [dict get $position [$peer getName]] x y
                } else {
                    lassign [centre [$other getBBox]] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                lassign [centre [$bterm getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} continue
            lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set position [$inst getName] [list $x $y]
    }
}
foreach inst $added {
    if {![dict exists $position [$inst getName]]} { error "[$inst getName] has no placed neighbour" }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# NEW FLOPS
# A leaf drives at most eight sinks, so a new flop hangs on the nearest leaf below its clock
# source that has a free sink. It joins its domain's scan chain after the nearest flop whose
# successor in the chain is a flop and whose scan enable net has a free load.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_inst $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port above net [$net getName]"
}

proc clock_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set leaves [concat $leaves [clock_leaves [[$inst findITerm X] getNet]]]
        } elseif {$master ne "sg13g2_antennanp"} {
            incr sinks
        }
    }
    if {$sinks} { lappend leaves [list $net $sinks] }
    return $leaves
}

foreach flop $new_flops {
    set name [$flop getName]
    set here [centre [$flop getBBox]]
    set source [[$flop findITerm CLK] getNet]
    [$flop findITerm CLK] disconnect
    set best ""
    foreach entry [clock_leaves $source] {
        lassign $entry leaf sinks
        if {$sinks >= 8} continue
        set gap [distance $here [centre [[driver_inst $leaf] getBBox]]]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap $sinks] }
    }
    if {$best eq ""} { error "new flop $name: no leaf below [$source getName] has a free sink" }
    lassign $best leaf gap sinks
    [$flop findITerm CLK] connect $leaf
    dict set touched [$source getName] 1
    set domain [clock_port $leaf]

    set neighbours {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
        lappend neighbours [list $inst [distance $here [centre [$inst getBBox]]]]
    }
    set previous ""
    foreach entry [lsort -integer -index 1 $neighbours] {
        set inst [lindex $entry 0]
        set enable [[$inst findITerm SCE] getNet]
        set chain [[$inst findITerm Q] getNet]
        if {$enable eq "NULL" || $chain eq "NULL" || [loads $enable] >= 8} continue
        set next [lmap iterm [$chain getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
        if {[llength $next] != 1 || [clock_port [[$inst findITerm CLK] getNet]] ne $domain} continue
        set previous $inst
        break
    }
    if {$previous eq ""} { error "new flop $name: no flop of $domain to follow in a scan chain" }
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm Q] connect $output
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect $output
    [$flop findITerm SCD] connect $chain
    [$flop findITerm SCE] connect $enable
    foreach net [list $chain $enable $output] { dict set touched [$net getName] 1 }
    puts $report [format "flop      %s on leaf %s (%d sinks before), scan chain of %s after %s" \
        $name [$leaf getName] $sinks $domain [$previous getName]]
}

if {![llength $new_flops]} { puts $report "flops     no new flop" }

# Release 1.2 was routed with the global router following every edit. On release 1.3's patch,
# whose sweep removes the old count logic of all 64 records, the router then stopped with
# signal 11 at the end of its incremental route (updateDirtyRoutes). With ECO_ROUTER_AFTER_EDITS it starts once the new
# cells stand at their first positions, and every net whose pins changed is connected again, so
# that it counts as changed.
if {$router_after_edits} {
    global_route -start_incremental
    foreach name [concat [dict keys $touched] [dict keys $nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
}

eco_legalize $placed
check_placement -verbose

# GLOBAL ROUTE
set extra {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set extra $name $net }
}
lassign [eco_reroute $placed $extra] changed rerouted
global_route -end_incremental -congestion_report_file $reports/function_congestion.rpt

# TIMING OF THE NEW LOGIC
# Estimated from the global routes. The sign-off extraction follows the stage.
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
estimate_parasitics -global_routing
set outputs [get_pins -quiet -of_objects [get_cells ${prefix}*] -filter "direction == output"]
if {[llength $outputs]} {
    report_checks -path_delay max -through $outputs -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 > $reports/function_setup.txt
    report_checks -path_delay min -through $outputs -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 > $reports/function_hold.txt
}

# DETAILED ROUTE OF THE CHANGES
# The markers of every iteration are read from the router's log. Diodes go in after the route,
# each round with a route of its own.
proc iterations {log} {
    if {![file exists $log]} { return {} }
    set stream [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $stream]]
    close $stream
    return [lmap {line count} $counts {set count}]
}

eco_check_unrouted $rerouted
eco_route $reports/route_drc.rpt $reports/function_route.log
set route_markers [iterations $reports/function_route.log]
file delete $reports/function_antenna_route.log
eco_antennas $reports/route_drc.rpt $reports/function_antenna_route.log $reports/function_antennas.rpt
set antenna_markers [iterations $reports/function_antenna_route.log]
set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]

# FILLER
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $results/7_route.odb
stage_time function $start

# REPORT
set masters {}
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
puts $report "added     [llength $added] cells: [join [lmap {master count} $masters {format "%s %d" $master $count}] {, }]"
puts $report "removed   [llength $removed] cells"
puts $report "unloaded  flops whose outputs now drive nothing: [expr {[dict size $unloaded] ? [join [dict keys $unloaded] { }] : "none"}]"
puts $report "nets      [dict size $rerouted] routed again, [dict size $nets] of them new"
puts $report "route     markers by iteration: [join $route_markers { }]"
puts $report "antennas  markers by iteration of the diode routes: [expr {[llength $antenna_markers] ? [join $antenna_markers { }] : "no diode route"}], $diodes diodes in the design"
puts $report "markers   [eco_markers $reports/route_drc.rpt] after the last route"
puts $report "\nADDED"
foreach inst $added { puts $report [format "%-48s %s" [$inst getName] [[$inst getMaster] getName]] }
puts $report "\nREMOVED"
foreach entry $removed { puts $report [format "%-48s %s" {*}$entry] }
puts $report "\nROUTED AGAIN"
foreach name [lsort [dict keys $rerouted]] { puts $report $name }
close $report
puts [exec head -12 $reports/function.txt]
