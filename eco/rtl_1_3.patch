--- a/rtl/rwc_apb_regs.v
+++ b/rtl/rwc_apb_regs.v
@@ -32,8 +32,10 @@
     localparam [31:0] BLOCK_ID        = 32'h52574301;
     localparam [8:0]  LATENCY_DEFAULT = 9'd100;
 
-    // Both handshakes clear their own side with the own reset and the
-    // other side with the foreign reset. The toggles take three stages
+    // The configuration handshake clears its clk_apb side with the register
+    // reset and its clk_core side with the register reset seen on clk_core.
+    // The counter handshake belongs to the core reset alone, so that copies
+    // keep landing through a register reset. The toggles take three stages
     // against two for the foreign resets, so a clear always arrives before
     // the toggle that the reset has changed.
 
@@ -187,17 +189,15 @@
 
     // COUNTER COPY
     // The copy is cleared while the core is in reset, since the counters
-    // are zero then. The register reset leaves it, so a read right after
-    // that reset still returns a recent copy.
+    // are zero then. The register reset stops no copy, so the first read
+    // after it returns a recent one.
     wire snapshot_capture;
     wire copy_clock;
 
     assign snapshot_capture = (snapshot_request_synced ^ snapshot_seen) & ~core_reset_apb;
 
-    always @(posedge pclk or negedge prst_n) begin
-        if (!prst_n)
-            snapshot_seen <= 1'b0;
-        else if (core_reset_apb)
+    always @(posedge pclk) begin
+        if (core_reset_apb)
             snapshot_seen <= 1'b0;
         else
             snapshot_seen <= snapshot_seen ^ snapshot_capture;
@@ -219,7 +219,7 @@
         .STAGES (3)
     ) u_snapshot_request_sync (
         .clk   (pclk),
-        .rst_n (prst_n),
+        .rst_n (1'b1),
         .d     (snapshot_request),
         .q     (snapshot_request_synced)
     );
@@ -334,13 +334,11 @@
         .q     (snapshot_ack_synced)
     );
 
-    assign snapshot_start = ~(snapshot_request ^ snapshot_ack_synced) & ~apb_reset_core;
+    assign snapshot_start = ~(snapshot_request ^ snapshot_ack_synced);
 
     always @(posedge cclk or negedge crst_n) begin
         if (!crst_n)
             snapshot_request <= 1'b0;
-        else if (apb_reset_core)
-            snapshot_request <= 1'b0;
         else
             snapshot_request <= snapshot_request ^ snapshot_start;
     end
--- a/rtl/rwc_packer.v
+++ b/rtl/rwc_packer.v
@@ -365,10 +365,12 @@
     wire [5:0] remaining_after    = remaining - {4'd0, need};
     wire [4:0] residue_bits_after = word_full ? spill_bits : 5'd0;
 
-    // The last word leaves when the final item fits in it or only residue is left.
+    // The last word leaves when the final item fits in it or only residue is
+    // left. An event of a header alone stays active until the header has left
+    // the output register, so that a readout reset drops and counts it.
     wire final_word    = emit & ({4'd0, need} == remaining) & ((need == 2'd0) | ((need == 2'd1) & residue_fits));
     wire packing_done  = (remaining == 6'd0) & residue_empty;
-    wire finish        = active & ~abandon & ~clear & ~header_pending & fetch_done & (final_word | packing_done);
+    wire finish        = active & ~abandon & ~clear & ~header_pending & ~stall & fetch_done & (final_word | packing_done);
     wire header_emit   = active & header_pending & ~abandon & ~clear & ~stall;
 
     // The next event starts in the cycle after the last word, so that the
--- a/rtl/rwc_window_reader.v
+++ b/rtl/rwc_window_reader.v
@@ -213,11 +213,17 @@
     wire previous_read = in_range & (last_distance != 11'd2047) & (last_distance == {1'b0, distance[9:0]} + 11'd1);
     wire allowed       = (step != 2'd2) | last_allowed;
     wire port_free     = ~write_issue & (spacing == 4'd0);
+    wire followed      = (step == 2'd0) | ((step == 2'd1) & last_allowed);
 
-    assign lookup_en = (state == TRY) & allowed & available;
+    // A crossing found in the table is read for comparison in the same cycle
+    // when another window crossing follows it. The write that overwrites it
+    // can come before a later read, and the next crossing's flags need it.
+    // The lookup therefore waits for a free port.
+    assign lookup_en = (state == TRY) & allowed & available & (port_free | ~followed);
 
     wire try_skip      = (state == TRY) & ~(allowed & available);
     wire try_hit       = lookup_en & hit;
+    wire hit_compare   = try_hit & followed;
     wire try_miss      = lookup_en & ~hit;
     wire previous_skip = (state == PREVIOUS) & ~previous_available;
     wire previous_go   = (state == PREVIOUS) & previous_available & port_free;
@@ -235,9 +241,9 @@
     assign allocate_en          = read_go;
     assign allocate_flags_valid = flags_valid;
 
-    assign read_en   = previous_go | read_go;
+    assign read_en   = previous_go | hit_compare | read_go;
     assign read_addr = previous_go ? crossing_addr - 9'd1 : crossing_addr;
-    assign read_tag  = {previous_go, free_index};
+    assign read_tag  = {previous_go | hit_compare, free_index};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
