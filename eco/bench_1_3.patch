--- a/tb/logrunner_rwc_tb.sv
+++ b/tb/logrunner_rwc_tb.sv
@@ -138,6 +138,8 @@
     int          stream_events       = 0;
     int          stream_held_events  = 0;      // whole window held by the read deadline
     int          stream_items        = 0;
+    rwc_accept   repeat_watch;                 // event whose items are held to the repeat rule
+    int          repeats_judged      = 0;
 
     // CANDIDATE GENERATION
     localparam int FILL_FULL   = 0;
@@ -676,10 +678,52 @@
             finish_event(1'b1);
     endfunction
 
+    // A crossing counts as held when it sent an item. Of two held crossings
+    // in a row, the later one sends none of its repeats.
+    function automatic void check_repeat_rule(rwc_accept accept, word_queue_t words);
+        bit [1247:0] payload;
+        bit [24:0]   items[$];
+        int          sent[3] = '{0, 0, 0};
+        int          first;
+        int          kept;
+        rwc_crossing crossing;
+        rwc_crossing previous;
+        payload = '0;
+        for (int word = 1; word < words.size(); word++)
+            payload[32 * (word - 1) +: 32] = words[word];
+        for (int index = 0; index < int'(words[0][29:24]); index++) begin
+            items.push_back(payload[25 * index +: 25]);
+            sent[int'($signed(payload[25 * index + 23 +: 2])) + 1]++;
+        end
+
+        first = accept.newest - accept.latencies[0] - 1;
+        for (int position = 1; position < 3; position++) begin
+            if (sent[position - 1] == 0 || sent[position] == 0)
+                continue;
+            crossing = accept.epoch.crossings[first + position];
+            previous = accept.epoch.crossings[first + position - 1];
+            kept = 0;
+            for (int slot = 0; slot < SECTORS; slot++) begin
+                if (!slot_valid(crossing.data, slot) || crossing.masks[0][slot] ||
+                    !model.is_repeat(crossing, slot, previous, previous.masks[0]))
+                    continue;
+                repeats_judged++;
+                foreach (items[index])
+                    if (items[index] == {2'(position - 1), slot_candidate(crossing.data, slot)})
+                        kept++;
+            end
+            if (kept > 0)
+                fail($sformatf("event for L1 ID %0d keeps %0d repeats of crossing %0d although it holds crossing %0d too (header %08h, %0d items)",
+                               accept.l1a_id, kept, first + position, first + position - 1, words[0], items.size()));
+        end
+    endfunction
+
     function automatic void finish_event(bit complete);
         word_queue_t example;
         bit          cut_allowed;
         int          result;
+        if (complete && current == repeat_watch)
+            check_repeat_rule(current, received);
         cut_allowed = core_resets > current.core_resets;
         result = model.check_event(current, received, cut_allowed, newest_at_header, example);
         if (result == 0) begin
@@ -720,6 +764,7 @@
     endfunction
 
     int apb_waits = 0;                         // wait states of the last access
+    bit apb_error = 1'b0;                      // apb_pslverr of the last access
 
     task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data,
                               output bit [31:0] read_data, output bit error);
@@ -747,6 +792,7 @@
         read_data = apb_prdata;
         error     = apb_pslverr;
         apb_waits = waits;
+        apb_error = error;
         excused   = apb_asserted_ns > started_ns - 1.0 || started_ns - apb_released_ns < 6.0 * apb_period;
         if (waits > 0 && !excused)
             fail($sformatf("APB access to %03h took %0d wait states", address, waits));
@@ -1528,6 +1574,82 @@
     localparam int STREAM_OCCUPANCY = 20;
     localparam int STREAM_HELD_MIN  = 100;
 
+    localparam int SHARED_LATENCY = 240;
+    localparam int SHARED_LATE    = 508;
+    localparam int SHARED_BEFORE  = 32;       // accepts ahead of the first one
+    localparam int SHARED_AFTER   = 8;
+    localparam int SHARED_SPACING = 15;       // crossings, windows of their own
+    localparam int STORED_WORDS   = 512;
+
+    function automatic bit outstanding(rwc_accept accept);
+        if (current == accept)
+            return 1;
+        foreach (pending[index])
+            if (pending[index] == accept)
+                return 1;
+        return 0;
+    endfunction
+
+    // A window moved on by one crossing and 509 crossings old finds its first
+    // two crossings in the records of an event that waits behind a full
+    // FIFO. Its last crossing is read from the buffer, and its repeats of
+    // the centre must still be left out.
+    task automatic shared_repeats();
+        rwc_accept first;
+        rwc_accept late;
+        int        centre;
+        int        words_sampled;
+        int        words_ahead;
+        fill_mode     = FILL_RANDOM;
+        occupancy_pct = 75;
+        repeat_pct    = 50;
+        set_config(SHARED_LATENCY, 16'h0000);
+        settle();
+        ready_mode = READY_LOW;
+        for (int index = 0; index <= SHARED_BEFORE + SHARED_AFTER; index++) begin
+            accept_at_cycle(2);
+            @(posedge clk_core);
+            #(0.01);
+            if (index == SHARED_BEFORE)
+                first = last_accept;
+            wait_crossings(SHARED_SPACING);
+        end
+        centre = first.newest - SHARED_LATENCY;
+
+        // Slow drain, so the first event keeps its records. The late accept
+        // comes with the strobe after its newest crossing.
+        write_register(ADDRESS_LATENCY, SHARED_LATE);
+        settle();
+        ready_mode    = READY_RANDOM;
+        ready_pct     = 12;
+        ready_run_max = 1;
+        wait_strobe(centre + SHARED_LATE + 1);
+        accept_at_cycle(0);
+        @(posedge clk_core);
+        #(0.01);
+        late = last_accept;
+        words_sampled = words_total;
+        if (late.newest != centre + SHARED_LATE + 1 || late.latencies.size() != 1 || late.latencies[0] != SHARED_LATE)
+            fail($sformatf("accept for L1 ID %0d does not have crossings %0d to %0d as its window", late.l1a_id, centre, centre + 2));
+        repeat_watch = late;
+
+        while (current != first) begin
+            if (!outstanding(first))
+                fail($sformatf("no event for L1 ID %0d, whose records the later window shares", first.l1a_id));
+            @(posedge clk_ro);
+        end
+        words_ahead = words_total - words_sampled;
+        if (words_ahead <= STORED_WORDS)
+            fail($sformatf("the event for L1 ID %0d was stored before L1 ID %0d was sampled (%0d words between them), so its records may be gone",
+                           first.l1a_id, late.l1a_id, words_ahead));
+        drain_and_check(60000.0);
+        repeat_watch = null;
+        $display("INFO shared records: L1 ID %0d on crossings %0d to %0d, %0d words between it and the header of L1 ID %0d, %0d repeats judged",
+                 late.l1a_id, centre, centre + 2, words_ahead, first.l1a_id, repeats_judged);
+        if (repeats_judged == 0)
+            fail($sformatf("event for L1 ID %0d holds no two crossings in a row with a repeat between them", late.l1a_id));
+    endtask
+
     // Accepts that wait while their crossings are overwritten, accepts lost
     // behind full queues, and a stream of accepts in consecutive cycles
     task automatic test_overwrite();
@@ -1592,6 +1714,74 @@
                            stream_held_events, STREAM_HELD_MIN));
         if (stream_items == 0)
             fail("no event of the accept stream carried items");
+
+        // Repeats behind a shared record
+        shared_repeats();
+    endtask
+
+    localparam real LONG_RESET_NS = 2500.0;
+    localparam real COPY_AGE_NS   = 2000.0;
+    localparam real COUNT_LAG_NS  = 25.0;     // accept pin to counter
+    localparam int  COPY_READS    = 5;
+
+    bit  copy_watch = 1'b0;
+    int  copy_total = 0;                      // accepts_total when the watch began
+    real copy_accept_ns[$];
+
+    always @(posedge clk_core)
+        if (copy_watch) begin
+            #(0.01);
+            while (copy_accept_ns.size() < accepts_total - copy_total)
+                copy_accept_ns.push_back(last_accept_ns);
+        end
+
+    // A register reset longer than the copy age, with accepts running. The
+    // first counter reads after it must already return a recent copy.
+    task automatic long_register_reset();
+        real       read_ns;
+        int        base;
+        int        older;
+        int        sampled;
+        int        judged;
+        bit [31:0] value;
+        base       = int'(counter_values[0]);
+        copy_total = accepts_total;
+        copy_watch = 1'b1;
+        fill_mode  = FILL_RANDOM;
+        ready_mode = READY_HIGH;
+        periodic_accepts(20, -1, -1);
+        wait_ns(4000.0);
+
+        reset_pulse(1'b0, 1'b0, 1'b1, LONG_RESET_NS);
+        judged = 0;
+        for (int read = 0; read < COPY_READS; read++) begin
+            read_register(ADDRESS_ACCEPTS, value);
+            read_ns = $realtime - apb_period / 2.0;
+            if (apb_error)
+                continue;
+            judged++;
+            older   = 0;
+            sampled = 0;
+            foreach (copy_accept_ns[index]) begin
+                if (copy_accept_ns[index] <= read_ns - COPY_AGE_NS - COUNT_LAG_NS)
+                    older++;
+                if (copy_accept_ns[index] <= read_ns)
+                    sampled++;
+            end
+            $display("INFO ACCEPTS reads %0d at %0.1f ns after a %0.0f ns register reset, %0d to %0d expected",
+                     value, read_ns - apb_released_ns, LONG_RESET_NS, base + older, base + sampled);
+            if (int'(value) < base + older)
+                fail($sformatf("ACCEPTS reads %0d at %0.1f ns after a %0.0f ns register reset, but %0d accepts were counted more than 2 us before",
+                               value, read_ns - apb_released_ns, LONG_RESET_NS, base + older));
+            if (int'(value) > base + sampled)
+                fail($sformatf("ACCEPTS reads %0d at %0.1f ns after a register reset, with only %0d accepts sampled",
+                               value, read_ns - apb_released_ns, base + sampled));
+        end
+        if (judged == 0)
+            fail("every counter read after the long register reset ended with apb_pslverr");
+        stop_accepts();
+        copy_watch = 1'b0;
+        drain_and_check(40000.0);
     endtask
 
     // Each reset alone in traffic, with an access right after it
@@ -1688,6 +1878,51 @@
         wait_ns(4000.0);
         drain_and_check(40000.0);
         test_mode = 1'b0;
+
+        // Counter copy after a long register reset
+        long_register_reset();
+    endtask
+
+    localparam int HEADER_ACCEPTS = 600;
+    localparam int HEADER_SPACING = 12;       // core cycles
+
+    // Events of a header alone fill the FIFO and both queues, and a readout
+    // reset comes while the packer waits on the full FIFO. Every accept must
+    // still end in exactly one counter.
+    task automatic header_only_reset();
+        bit [31:0] earlier[6];
+        bit [31:0] value;
+        int        rise[6];
+        earlier = counter_values;
+        fill_mode = FILL_EMPTY;
+        set_config(1, 16'h0000);
+        settle();
+        strobes_paused = 1'b1;
+        ready_mode     = READY_LOW;
+        repeat (HEADER_ACCEPTS) begin
+            accept_now();
+            repeat (HEADER_SPACING - 1) @(negedge clk_core);
+        end
+        wait_ns(3000.0);
+        reset_pulse(1'b0, 1'b1, 1'b0, 300.0);
+        drain(60000.0);
+        strobes_paused = 1'b0;
+
+        // Counter rises over this phase alone
+        foreach (rise[index]) begin
+            read_register(ADDRESS_ACCEPTS + 12'(4 * index), value);
+            rise[index] = int'(value - earlier[index]);
+        end
+        $display("INFO header-only events: ACCEPTS %0d IGNORED %0d LOST %0d EVENTS %0d DROPPED %0d",
+                 rise[0], rise[1], rise[2], rise[3], rise[5]);
+        if (rise[0] < rise[1] + rise[2] + rise[3] || rise[0] > rise[1] + rise[2] + rise[3] + rise[5])
+            fail($sformatf("ACCEPTS rose by %0d, but IGNORED, LOST and EVENTS by %0d, %0d and %0d, and DROPPED by %0d, with header-only events at a readout reset",
+                           rise[0], rise[1], rise[2], rise[3], rise[5]));
+        if (rise[2] == 0)
+            fail("no accept was lost behind the header-only events, so the FIFO never filled");
+        if (rise[5] == 0)
+            fail("the readout reset dropped no header-only event");
+        check_counters();
     endtask
 
     // A reset of one domain at every word of an event
@@ -1743,6 +1978,9 @@
         drain_and_check(40000.0);
         if (cut_total == 0)
             fail("no event was ended with filler words");
+
+        // Header-only events at a readout reset
+        header_only_reset();
     endtask
 
     // All resets together from random states, and resets stepped across
