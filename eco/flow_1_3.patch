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
 
