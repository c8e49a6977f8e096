# The tree stage places the SRAM pins and the leaves on placement estimates, and the extraction
# later moves the register trees and the SRAM tree by different amounts. The offsets on the global
# routes with the fitted layer values follow the extraction far more closely, so the trim is made
# here, before the repairs and the detailed route. An SRAM clock pin more than 80 ps off its
# target gets the pad whose delay comes nearest to its error, ahead of its buffer. A clk_core leaf
# whose earliest flop is more than 0.55 ns before the latest flop gets a buf_2 ahead of its leaf
# buffer, unless that would make it the latest.
source flow/clock_arrival.tcl

# On the layout of runs/signoff2 the global-route estimate put the SRAM pins 0.038 ns earlier
# against the register mean than the extraction did (mean of the twelve pins, 0.008 to 0.095 ns,
# in runs/route3), so the target here is 0.04 ns earlier than the scheduled offset.
set sram_offset -1.14
set pad_delays {sg13g2_buf_2 0.10 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.40}
set leaf_window 0.55

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# A net driven by a clock gate, not a buffer, gets no pad.
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        return [expr {[string match sg13g2_buf* [[$driver getMaster] getName]] ? $driver : ""}]
    }
    error "clock net [$net getName] has no driver"
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set clock [expr {[string match *ofifo* [$inst getName]] && $pin eq "B_CLK" ? "clk_ro" : "clk_core"}]
            lappend pins [list $inst $pin $clock]
        }
    }
    return $pins
}

proc sram_errors {} {
    set means {}
    foreach clock {clk_core clk_ro} { dict set means $clock [mean_register_arrival $clock] }
    set errors {}
    foreach entry [sram_clock_pins] {
        lassign $entry inst pin clock
        set arrival [clock_arrival [get_pins [escaped [$inst getName]/$pin]]]
        lappend errors [list $inst $pin [expr {$arrival - [dict get $means $clock] - $::sram_offset}]]
    }
    return $errors
}

proc leaf_offsets {} {
    set mean [mean_register_arrival clk_core]
    set leaves {}
    foreach pin [register_clock_pins clk_core] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict lappend leaves [[$inst findITerm CLK] getNet] [expr {[clock_arrival $pin] - $mean}]
    }
    return $leaves
}

proc leaf_spread {leaves} {
    set all [concat {*}[dict values $leaves]]
    return [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

# CHOICE
set trims {}
set report [open $reports/clock_trim.txt w]
foreach entry [sram_errors] {
    lassign $entry inst pin error
    set best ""
    if {$error < -0.08} {
        set left [expr {abs($error)}]
        dict for {cell delay} $pad_delays {
            if {abs($error + $delay) < $left} {
                set best $cell
                set left [expr {abs($error + $delay)}]
            }
        }
    }
    set driver [buffer_driver [[$inst findITerm $pin] getNet]]
    puts $report [format "before %-36s %-5s error %+.3f pad %s" [$inst getName] $pin $error [expr {$best eq "" ? "none" : $best}]]
    if {$best ne "" && $driver ne ""} { lappend trims [list $driver $best] }
}

set leaves [leaf_offsets]
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
set padded_leaves 0
dict for {net offsets} $leaves {
    if {[tcl::mathfunc::min {*}$offsets] > $latest - $leaf_window} continue
    if {[tcl::mathfunc::max {*}$offsets] + 0.10 > $latest - 0.03} continue
    set driver [buffer_driver $net]
    if {$driver eq ""} continue
    lappend trims [list $driver sg13g2_buf_2]
    incr padded_leaves
}
puts $report [format "before clk_core flop spread %.3f ns, %d leaves padded" [leaf_spread $leaves] $padded_leaves]

# PADS
# Each pad starts on its buffer and is legalized with every other cell locked.
global_route -start_incremental
set block [ord::get_db_block]
set pads {}
foreach trim $trims {
    lassign $trim driver cell
    set name clock_trim_[$driver getName]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    set tap [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $link
    [$pad findITerm A] connect $tap
    [$pad findITerm X] connect $link
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    lappend pads $pad
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $pads $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_report_file $reports/route_congestion_trim.rpt

# The placement estimate clears the nets that the odb edits marked, which the global-route
# estimate leaves marked, and repair would then stop on EST-0104.
estimate_parasitics -placement
estimate_parasitics -global_routing

# RESULT
foreach entry [sram_errors] {
    lassign $entry inst pin error
    puts $report [format "after  %-36s %-5s error %+.3f" [$inst getName] $pin $error]
}
puts $report [format "after  clk_core flop spread %.3f ns, %d pad cells" [leaf_spread [leaf_offsets]] [llength $pads]]
close $report
puts [exec cat $reports/clock_trim.txt]
