diff -ruN a/flow/clock_eco.tcl b/flow/clock_eco.tcl
--- a/flow/clock_eco.tcl
+++ b/flow/clock_eco.tcl
@@ -25,6 +25,7 @@
 set relief_delays {sg13g2_buf_1 0.20 sg13g2_buf_2 0.20 sg13g2_buf_8 0.15 sg13g2_dlygate4sd1_1 0.27 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd3_1 0.67}
 set leaf_window 0.50
 set port_early -0.05
+set port_late 0.125
 
 # A pad may overshoot its error by 30 ps at most, so a register root never becomes the latest.
 proc pad_for {error} {
@@ -97,10 +98,14 @@
 
 # LEAVES
 # A port leaf whose earliest flop is more than 50 ps before the mean gets a buf_2 ahead of it,
-# unless its latest flop would then pass +0.12 ns. Any other clk_core leaf gets one when its
-# earliest flop lies more than the window before the latest flop, as in the route-stage trim.
+# unless its latest flop would then pass +0.12 ns. A port leaf whose latest flop is more than
+# 0.125 ns after the mean takes its input one level up, from the net that drives its feeder, when
+# that net has fewer than 8 loads. A port register behind a clock gate hangs one level deeper
+# than the free flops. Any other clk_core leaf gets a pad when its earliest flop lies more than
+# the window before the latest flop, as in the route-stage trim.
 set leaves [leaf_offsets]
 set latest_flop [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
+set lifts {}
 set padded_ports 0
 set padded_leaves 0
 dict for {net offsets} $leaves {
@@ -109,6 +114,15 @@
     set low [tcl::mathfunc::min {*}$offsets]
     set high [tcl::mathfunc::max {*}$offsets]
     if {[string match clkleaf_port_* [$driver getName]]} {
+        if {$high > $port_late} {
+            set feeder [buffer_driver [[$driver findITerm A] getNet]]
+            if {$feeder eq ""} continue
+            set upper [[$feeder findITerm A] getNet]
+            set loads 0
+            foreach iterm [$upper getITerms] { if {[$iterm isInputSignal]} { incr loads } }
+            if {$loads < 8} { lappend lifts [list $driver $upper] }
+            continue
+        }
         if {$low >= $port_early || $high + 0.10 > 0.12} continue
         lappend trims [list $driver sg13g2_buf_2]
         incr padded_ports
@@ -119,12 +133,12 @@
     lappend trims [list $driver sg13g2_buf_2]
     incr padded_leaves
 }
-puts $report "ports $padded_ports port leaves padded"
+puts $report "ports $padded_ports port leaves padded, [llength $lifts] moved one level up"
 puts $report [format "spread clk_core flops %.3f ns, %d leaves padded" [leaf_spread $leaves] $padded_leaves]
 puts $report "[llength $trims] pads added, [llength $reliefs] pads removed or made smaller"
 
 # A database that needs no change is copied, with the last route's markers.
-if {![llength $trims] && ![llength $reliefs] && ![llength $resized]} {
+if {![llength $trims] && ![llength $reliefs] && ![llength $resized] && ![llength $lifts]} {
     puts $report "no change, database copied"
     close $report
     file copy -force $results/$input.odb $results/$output.odb
@@ -163,8 +177,16 @@
     $pad setLocation {*}[$driver getLocation]
     $pad setPlacementStatus PLACED
 }
+set lifted {}
+foreach lift $lifts {
+    lassign $lift driver upper
+    set old [[$driver findITerm A] getNet]
+    [$driver findITerm A] connect $upper
+    dict set lifted [$old getName] $old
+    dict set lifted [$upper getName] $upper
+}
 eco_legalize $placed
-lassign [eco_reroute $placed] changed rerouted
+lassign [eco_reroute $placed $lifted] changed rerouted
 puts $report "$changed cells new, resized or moved, [dict size $rerouted] nets routed again"
 global_route -end_incremental -congestion_report_file $reports/clock_eco_congestion.rpt
 check_placement -verbose
diff -ruN a/flow/clock_gates.tcl b/flow/clock_gates.tcl
--- a/flow/clock_gates.tcl
+++ b/flow/clock_gates.tcl
@@ -7,7 +7,8 @@
 # whose domain mean lies more than 40 ps off its clock's register mean therefore takes its clock
 # input from the tree net nearest to the arrival it needs: a buffer net of its own clock, outside
 # every gated domain, within 300 um and with room for another load. An early domain for which no
-# such net fits gets a delay cell ahead of the gate. A gate moves at most twice.
+# such net fits gets a delay cell ahead of the gate, which feeds that gate alone. A gate moves at
+# most twice. A tap's loads are counted as gates are hung on it, so that it never takes more than 8.
 set gate_tolerance 0.04
 set gate_reach [expr {300 * [$block getDbUnitsPerMicron]}]
 set gate_pad_cells {sg13g2_buf_1 0.07 sg13g2_buf_2 0.09 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.40}
@@ -48,6 +49,7 @@
             set inst [$iterm getInst]
             if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
             if {[string match sram_clock* [$inst getName]]} continue
+            if {[string match clock_gate_pad* [$inst getName]]} continue
             set output [[$inst findITerm X] getNet]
             if {$output eq "NULL"} continue
             lappend nets [list $output $inst]
@@ -80,7 +82,6 @@
     foreach clock {clk_core clk_ro clk_apb} {
         foreach entry [free_tree_nets $clock] {
             lassign $entry net driver
-            if {[load_count $net] >= 8} continue
             dict lappend taps $clock [list $net [clock_arrival [sta_pin $driver X]] {*}[$driver getLocation]]
         }
     }
@@ -105,6 +106,7 @@
         foreach tap [dict get $taps $clock] {
             lassign $tap net arrival tap_x tap_y
             if {$net eq $input} continue
+            if {[load_count $net] >= 8} continue
             set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
             if {$distance > $gate_reach} continue
             set miss [expr {abs($arrival + 6e-7 * pow($distance / 1000.0, 2) - $wanted)}]
diff -ruN a/flow/cts.tcl b/flow/cts.tcl
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -389,6 +389,15 @@
 estimate_parasitics -placement
 global_connect
 
+# CLOCK FANOUT CHECK
+set crowded {}
+foreach net [$block getNets] {
+    if {[$net getSigType] ne "CLOCK"} continue
+    set loads [load_count $net]
+    if {$loads > 8} { lappend crowded "[$net getName] ($loads)" }
+}
+if {[llength $crowded]} { error "clock nets above 8 loads: [join $crowded {, }]" }
+
 write_db $results/6_cts.odb
 stage_time cts $start
 
diff -ruN a/flow/eco.tcl b/flow/eco.tcl
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -1,6 +1,7 @@
 source flow/load.tcl
 source flow/clock_arrival.tcl
 source flow/eco_edit.tcl
+source flow/macro_diodes.tcl
 set start [clock seconds]
 set pass $::env(ECO_PASS)
 set input $::env(ECO_INPUT)
@@ -118,7 +119,7 @@
 set hold_margin 0.03
 if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin && [dict get $before slew] == 0 \
         && [dict get $before capacitance] == 0 && [dict get $before fanout] == 0 \
-        && [dict get $before markers] == 0 && ![llength $rebalance]} {
+        && [dict get $before markers] == 0 && ![llength $rebalance] && ![llength [macro_diode_sites]]} {
     puts $file "no misses, database unchanged"
     close $file
     file copy -force $results/$input.odb $results/$output.odb
@@ -139,6 +140,9 @@
 }
 eco_legalize $placed
 
+# A repair that splits a macro pin's net leaves the pin side without its diode.
+puts $file "macro pin diodes: [llength [macro_diodes]] placed"
+
 lassign [eco_reroute $placed $marker_nets] changed rerouted
 puts $file "$changed cells new, resized or moved, [dict size $rerouted] nets routed again"
 puts $file "after   [misses] (estimates on changed nets)"
diff -ruN a/flow/macro_diodes.tcl b/flow/macro_diodes.tcl
--- a/flow/macro_diodes.tcl
+++ b/flow/macro_diodes.tcl
@@ -0,0 +1,162 @@
+# MACRO PIN DIODES
+# OpenROAD's antenna check counts a net's driver whatever metal joins it, and the SRAM abstracts
+# give only their pins' share of the macro's own wiring. A macro input whose Metal2 joins its
+# driver only through a higher metal can then break the antenna rule at the macro's gates while
+# check_antennas passes. Every SRAM input gets an sg13g2_antennanp beside its pin, just outside the
+# halo, and every gate that an SRAM output drives gets one beside it. Clock pins are left out,
+# because their nets run on Metal4 and above and a diode there would join the pin only at Metal4.
+# A pin that already has a diode within diode_reach keeps it, so the step can follow a repair that
+# splits such a net.
+set diode_master sg13g2_antennanp
+set diode_reach 60.0
+set diode_halo 10.0
+
+proc diode_um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
+
+proc diode_near {net x y} {
+    foreach iterm [$net getITerms] {
+        set inst [$iterm getInst]
+        if {[[$inst getMaster] getName] ne $::diode_master} continue
+        lassign [$inst getLocation] dx dy
+        if {abs([diode_um $dx] - $x) + abs([diode_um $dy] - $y) <= $::diode_reach} { return 1 }
+    }
+    return 0
+}
+
+# Sites as {net x y side}, in microns, with the macro edge (0 to 3 for bottom, top, left, right)
+# for an input pin, for the pins that have no diode within reach.
+proc macro_diode_sites {} {
+    set sites {}
+    foreach inst [[ord::get_db_block] getInsts] {
+        if {![[$inst getMaster] isBlock]} continue
+        set box [$inst getBBox]
+        set x0 [diode_um [$box xMin]]
+        set y0 [diode_um [$box yMin]]
+        set x1 [diode_um [$box xMax]]
+        set y1 [diode_um [$box yMax]]
+        foreach iterm [$inst getITerms] {
+            set net [$iterm getNet]
+            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
+            if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
+            if {[$iterm isInputSignal]} {
+                set pin [$iterm getBBox]
+                set px [diode_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
+                set py [diode_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
+                set edges [list [expr {$py - $y0}] [expr {$y1 - $py}] [expr {$px - $x0}] [expr {$x1 - $px}]]
+                set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
+                switch $side {
+                    0 { set site [list $px [expr {$y0 - $::diode_halo - 4.0}]] }
+                    1 { set site [list $px [expr {$y1 + $::diode_halo}]] }
+                    2 { set site [list [expr {$x0 - $::diode_halo - 1.5}] $py] }
+                    3 { set site [list [expr {$x1 + $::diode_halo}] $py] }
+                }
+                lassign $site x y
+                if {![diode_near $net $x $y]} { lappend sites [list $net $x $y $side] }
+            } elseif {[$iterm isOutputSignal]} {
+                foreach load [$net getITerms] {
+                    set gate [$load getInst]
+                    if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
+                    if {[[$gate getMaster] getName] eq $::diode_master} continue
+                    lassign [$gate getLocation] gx gy
+                    set x [diode_um $gx]
+                    set y [diode_um $gy]
+                    if {![diode_near $net $x $y]} { lappend sites [list $net $x $y {}] }
+                }
+            }
+        }
+    }
+    return $sites
+}
+
+# Free sites near a macro edge, as a set of "row x" keys in database units: every site of a row
+# that no placed cell or blockage covers.
+proc diode_free_sites {} {
+    set block [ord::get_db_block]
+    set rows {}
+    foreach row [$block getRows] {
+        lassign [$row getOrigin] x y
+        dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
+    }
+    set taken {}
+    foreach inst [$block getInsts] {
+        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
+        set box [$inst getBBox]
+        for {set x [$box xMin]} {$x < [$box xMax]} {incr x 480} { dict set taken "[$box yMin] $x" 1 }
+    }
+    return [list $rows $taken]
+}
+
+# A diode for a macro input goes in the pin's own Metal2 column, in the first row outside the halo
+# that has room there, so that the router can join it to the pin on Metal2. A site is searched over
+# twelve rows, and a pin without one gets its diode from the legalizer near its site.
+proc diode_column_site {rows taken x y side} {
+    set block [ord::get_db_block]
+    set unit [$block getDbUnitsPerMicron]
+    set core [$block getCoreArea]
+    set pin [expr {round($x * $unit)}]
+    set origin [expr {[$core xMin] + int(ceil(($pin - 1050 - [$core xMin]) / 480.0)) * 480}]
+    set row_ys [lsort -integer [dict keys $rows]]
+    if {$side == 0} {
+        set candidates [lreverse [lmap row_y $row_ys { expr {$row_y + 3780 <= round($y * $unit) + 4000 ? $row_y : [continue]} }]]
+    } else {
+        set candidates [lmap row_y $row_ys { expr {$row_y >= round($y * $unit) ? $row_y : [continue]} }]
+    }
+    foreach row_y [lrange $candidates 0 11] {
+        for {set left $origin} {$left <= $pin - 380} {incr left 480} {
+            set inside 0
+            foreach span [dict get $rows $row_y] {
+                lassign $span x0 x1
+                if {$left >= $x0 && $left + 1440 <= $x1} { set inside 1 }
+            }
+            if {!$inside} continue
+            if {[dict exists $taken "$row_y $left"] || [dict exists $taken "$row_y [expr {$left + 480}]"] \
+                    || [dict exists $taken "$row_y [expr {$left + 960}]"]} continue
+            return [list $left $row_y]
+        }
+    }
+    return {}
+}
+
+# New diodes are placed and legalized with every other cell held in place, and their supplies are
+# left to global_connect. Returns the new diodes.
+proc macro_diodes {} {
+    set block [ord::get_db_block]
+    set unit [$block getDbUnitsPerMicron]
+    set master [[ord::get_db] findMaster $::diode_master]
+    lassign [diode_free_sites] rows taken
+    set count [llength [$block getInsts]]
+    set diodes {}
+    set columns 0
+    foreach site [macro_diode_sites] {
+        lassign $site net x y side
+        while {[$block findInst macro_diode_$count] ne "NULL"} { incr count }
+        set diode [odb::dbInst_create $block $master macro_diode_$count]
+        [$diode findITerm A] connect $net
+        set column [expr {$side in {0 1} ? [diode_column_site $rows $taken $x $y $side] : {}}]
+        if {[llength $column]} {
+            lassign $column left row_y
+            foreach offset {0 480 960} { dict set taken "$row_y [expr {$left + $offset}]" 1 }
+            $diode setLocation $left $row_y
+            $diode setPlacementStatus LOCKED
+            incr columns
+        } else {
+            $diode setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
+            $diode setPlacementStatus PLACED
+        }
+        lappend diodes $diode
+    }
+
+    set loose {}
+    foreach diode $diodes { if {[$diode getPlacementStatus] eq "PLACED"} { dict set loose [$diode getName] 1 } }
+    set locked {}
+    foreach inst [$block getInsts] {
+        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $loose [$inst getName]]} continue
+        $inst setPlacementStatus LOCKED
+        lappend locked $inst
+    }
+    detailed_placement
+    foreach inst $locked { $inst setPlacementStatus PLACED }
+    foreach diode $diodes { $diode setPlacementStatus PLACED }
+    puts "macro pin diodes: [llength $diodes] placed, $columns of them in their pin's column"
+    return $diodes
+}
diff -ruN a/flow/route.tcl b/flow/route.tcl
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -34,6 +34,17 @@
     report_worst_slack -min -digits 3
 }
 
+# MACRO PIN DIODES
+source flow/macro_diodes.tcl
+global_route -start_incremental
+macro_diodes
+global_connect
+global_route -end_incremental -congestion_report_file $reports/route_congestion_diodes.rpt
+puts "macro pins left without a diode: [llength [macro_diode_sites]]"
+estimate_parasitics -global_routing
+report_worst_slack -max -digits 3
+report_worst_slack -min -digits 3
+
 # ANTENNAS
 # A margin of 20% leaves room for the detailed routes, which come out longer than the global
 # ones. The first pass with 10% still left 33 violations after detailed routing.
