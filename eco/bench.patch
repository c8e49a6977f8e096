--- a/tb/logrunner_rwc_tb.sv
+++ b/tb/logrunner_rwc_tb.sv
@@ -133,6 +133,11 @@
     int          words_total         = 0;
     int          accepts_total       = 0;
     int          skipped_total       = 0;
+    real         stream_start_ns     = -1.0;
+    real         stream_end_ns       = -1.0;
+    int          stream_events       = 0;
+    int          stream_held_events  = 0;      // whole window held by the read deadline
+    int          stream_items        = 0;
 
     // CANDIDATE GENERATION
     localparam int FILL_FULL   = 0;
@@ -227,6 +232,8 @@
     int  accept_spacing     = ACCEPT_SPACING;  // cycles kept between accepts
     int  accept_age         = 1000;            // cycles since the last accept on the pin
     bit  accepts_held       = 1'b0;
+    int  stream_left        = 0;               // accepts in consecutive cycles
+    bit  stream_accept      = 1'b0;            // the accept on the pin belongs to the stream
     event core_driven;
 
     function automatic bit accept_room();
@@ -274,7 +281,12 @@
         end
 
         // Accepts
-        if (accept_room()) begin
+        stream_accept = 1'b0;
+        if (stream_left > 0) begin
+            l1a_accept    = 1'b1;
+            stream_accept = 1'b1;
+            stream_left--;
+        end else if (accept_room()) begin
             if (burst_left > 0) begin
                 l1a_accept = 1'b1;
                 burst_left--;
@@ -300,12 +312,13 @@
     end
 
     // ACCEPT RULE
-    // Accepts closer than one crossing starve the window reader once the
-    // accept queue is full, so no run may drive them, at any queue level.
+    // Accepts come at most once per crossing, at any queue level. Only the
+    // accept stream of test=overwrite breaks the rule, so its cycles are let
+    // through.
     always @(posedge clk_core) begin
         accept_age++;
         if (l1a_accept) begin
-            if (accept_age < ACCEPT_SPACING)
+            if (accept_age < ACCEPT_SPACING && !stream_accept)
                 fail($sformatf("accept only %0d of %0d cycles after the one before, at most one per crossing is allowed",
                                accept_age, ACCEPT_SPACING));
             accept_age = 0;
@@ -596,8 +609,27 @@
         return null;
     endfunction
 
+    // The holding rule alone holds the whole window, whichever leading
+    // crossings the core missed, so the event must carry every item of its
+    // three crossings
+    function automatic bit deadline_held(rwc_accept accept, int newest_at_read);
+        int crossing;
+        if (accept.latencies.size() != 1 || accept.maybe_sampled || accept.may_flush ||
+            accept.core_resets != core_resets)
+            return 0;
+        for (int position = 0; position < 3; position++) begin
+            crossing = accept.newest - accept.latencies[0] + position - 1;
+            if (model.hold_status(accept, 7, crossing, newest_at_read) != HOLD_ALWAYS)
+                return 0;
+            if (accept.hold_known && !accept.hold_expected[position])
+                return 0;
+        end
+        return 1;
+    endfunction
+
     function automatic void take_word(bit [31:0] word);
         int count;
+        bit held;
         last_word_ns = $realtime;
         words_total++;
         if (current == null) begin
@@ -615,6 +647,16 @@
             received.push_back(word);
             words_needed = 1 + payload_words(count);
             newest_at_header = current.epoch.newest_index();
+            held = deadline_held(current, newest_at_header);
+            if (held && word[30])
+                fail($sformatf("event for L1 ID %0d is truncated, but the read deadline holds its window (newest crossing %0d, latency %0d, header at crossing %0d)",
+                               current.l1a_id, current.newest, current.latencies[0], newest_at_header));
+            if (current.sampled_ns >= stream_start_ns && current.sampled_ns <= stream_end_ns) begin
+                stream_events++;
+                stream_items += count;
+                if (held)
+                    stream_held_events++;
+            end
             flag_rule = 0;
             current.epoch.events++;
             events_total++;
@@ -1306,6 +1348,18 @@
         counted_burst = BURST_NONE;
     endtask
 
+    // Accepts in consecutive core cycles, the spacing rule set aside
+    task automatic stream_accepts(int cycles);
+        @(core_driven);
+        stream_start_ns = $realtime;
+        stream_end_ns   = 1.0e15;
+        stream_left     = cycles;
+        while (stream_left > 0)
+            @(negedge clk_core);
+        repeat (2) @(posedge clk_core);
+        stream_end_ns = $realtime;
+    endtask
+
     // Register map, errors, masks, latency changes in traffic and counter carries
     task automatic test_registers();
         bit [31:0] first_read;
@@ -1469,8 +1523,13 @@
         pool_round(10, 4);
     endtask
 
-    // Accepts that wait while their crossings are overwritten, and accepts
-    // lost behind full queues
+    localparam int STREAM_CYCLES    = 3600;
+    localparam int STREAM_LATENCY   = 366;    // the read deadline's largest
+    localparam int STREAM_OCCUPANCY = 20;
+    localparam int STREAM_HELD_MIN  = 100;
+
+    // Accepts that wait while their crossings are overwritten, accepts lost
+    // behind full queues, and a stream of accepts in consecutive cycles
     task automatic test_overwrite();
         int lost_before;
         fill_mode = FILL_FULL;
@@ -1509,6 +1568,30 @@
         if (int'(counter_values[2]) - lost_before < CARRY_ACCEPTS)
             fail($sformatf("LOST rose by %0d over a burst of %0d accepts behind full queues",
                            int'(counter_values[2]) - lost_before, CARRY_ACCEPTS));
+
+        // Accept stream
+        // An accept in every core cycle keeps the accept queue full. Every
+        // accept that produces an event is read within the read deadline, so
+        // at this latency its whole window is held. Normal traffic follows.
+        lost_before   = int'(counter_values[2]);
+        fill_mode     = FILL_RANDOM;
+        occupancy_pct = STREAM_OCCUPANCY;
+        repeat_pct    = 30;
+        set_config(STREAM_LATENCY, 16'h0000);
+        settle();
+        wait_crossings(STREAM_LATENCY + 2);
+        ready_mode = READY_HIGH;
+        stream_accepts(STREAM_CYCLES);
+        periodic_accepts(1, 200, -1);
+        wait_periodic_done();
+        drain_and_check(60000.0);
+        $display("INFO accept stream: %0d events, %0d of them held by the read deadline, %0d items, LOST rose by %0d",
+                 stream_events, stream_held_events, stream_items, int'(counter_values[2]) - lost_before);
+        if (stream_held_events < STREAM_HELD_MIN)
+            fail($sformatf("only %0d events of the accept stream were held by the read deadline, %0d expected",
+                           stream_held_events, STREAM_HELD_MIN));
+        if (stream_items == 0)
+            fail("no event of the accept stream carried items");
     endtask
 
     // Each reset alone in traffic, with an access right after it
--- a/model/rwc_model.sv
+++ b/model/rwc_model.sv
@@ -13,6 +13,7 @@
     localparam bit [31:0] BLOCK_ID         = 32'h52574301;
     localparam real       CONFIG_SETTLE_NS = 2000.0;
     localparam int        READ_CROSSINGS   = 16;
+    localparam int        READ_DEADLINE    = 9 * READ_CROSSINGS;    // eight accepts ahead and its own
     localparam int        RECORD_HOLDERS   = 15;      // a full count is not found by a lookup
 
     // The interface bounds the landing of a register write only. A copy after
@@ -340,16 +341,19 @@
         endfunction
 
         // Holding rule
-        // An accept with none ahead of it is read within READ_CROSSINGS, and
-        // the interface holds every crossing in that case. Behind others the
-        // read can come as late as the header.
+        // An accept with none ahead of it is read within READ_CROSSINGS. One
+        // that produces an event waits behind at most eight, so its read comes
+        // within READ_DEADLINE crossings of its newest, and never after its
+        // header.
         function hold_t hold_status(rwc_accept accept, int skipped, int crossing, int newest_at_read);
             int read_bound;
             if (accept.newest < skipped || crossing < skipped || crossing > accept.newest)
                 return HOLD_NEVER;
             if (accept.newest - crossing >= BUFFER_DEPTH)
                 return HOLD_NEVER;
-            read_bound = accept.prompt_read ? accept.newest + READ_CROSSINGS : newest_at_read;
+            read_bound = accept.newest + (accept.prompt_read ? READ_CROSSINGS : READ_DEADLINE);
+            if (newest_at_read < read_bound)
+                read_bound = newest_at_read;
             if (accept.pool_short || read_bound - crossing >= BUFFER_DEPTH)
                 return HOLD_MAYBE;
             return HOLD_ALWAYS;
