diff -ru a/flow/clock_eco.tcl b/flow/clock_eco.tcl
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
diff -ru a/flow/clock_gates.tcl b/flow/clock_gates.tcl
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
diff -ru a/flow/cts.tcl b/flow/cts.tcl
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
 
