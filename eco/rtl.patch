--- a/rtl/rwc_queue.v
+++ b/rtl/rwc_queue.v
@@ -3,12 +3,13 @@
 module rwc_queue #(
     parameter WIDTH   = 8,
     parameter DEPTH   = 8,
-    parameter POINTER = 3                 // log2 of DEPTH
+    parameter POINTER = 3,                // log2 of DEPTH
+    parameter REFILL  = 0                 // 1: a push while full enters as the head leaves
 ) (
     input              clk,
     input              rst_n,
     input              scan_en,
-    input              push,              // ignored while full
+    input              push,              // ignored while full, unless REFILL and pop
     input  [WIDTH-1:0] push_data,
     input              pop,               // ignored while empty
     output             empty,
@@ -26,8 +27,8 @@
     reg               empty_flag;
     reg               full_flag;
 
-    wire write_now = push & ~full_flag;
     wire read_now  = pop & ~empty_flag;
+    wire write_now = push & (~full_flag | (REFILL != 0) & read_now);
 
     // Both flags are registered from the next count.
     wire [POINTER:0] count_next = count + {{POINTER{1'b0}}, write_now} - {{POINTER{1'b0}}, read_now};
--- a/rtl/rwc_window_reader.v
+++ b/rtl/rwc_window_reader.v
@@ -122,7 +122,8 @@
     rwc_queue #(
         .WIDTH   (41),
         .DEPTH   (8),
-        .POINTER (3)
+        .POINTER (3),
+        .REFILL  (1)
     ) u_accept_queue (
         .clk       (clk),
         .rst_n     (rst_n),
@@ -135,15 +136,16 @@
         .head      (accept_head)
     );
 
-    wire        lost_arrival = central_valid & accept_full;
     wire [11:0] head_id      = accept_head[40:29];
     wire [15:0] head_first   = accept_head[28:13];
     wire [11:0] head_bcid    = accept_head[12:1];
     wire        head_last    = accept_head[0];
 
-    // A discard at the queue input and one at the take would fall in the same
-    // cycle, so the take waits a cycle to keep both counted.
-    assign take = (state == IDLE) & ~accept_empty & ~lost_arrival;
+    // An arrival that finds the queue full enters in a cycle that takes the
+    // head, so a discard at the input and one at the take never coincide.
+    assign take = (state == IDLE) & ~accept_empty;
+
+    wire lost_arrival = central_valid & accept_full & ~take;
 
     wire take_lost = take & event_full;
     wire start     = take & ~event_full;
