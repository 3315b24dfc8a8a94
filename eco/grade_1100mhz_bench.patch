--- a/tb/selenge_idx_tb.sv
+++ b/tb/selenge_idx_tb.sv
@@ -60,9 +60,19 @@
   longint cycle_limit = 30000;
   string start_order = "both";
 
+  // Clock halves in whole picoseconds. The simulator rounds every delay to the timescale's
+  // precision, so two equal halves of 0.909 ns would run the core clock at 0.910 ns while the
+  // bench reckons with 0.909 ns.
+  realtime core_high;
+  realtime core_low;
+  realtime fabric_high;
+  realtime fabric_low;
+
   task automatic read_settings();
     int value;
     real number;
+    int core_picoseconds;
+    int fabric_picoseconds;
     void'($value$plusargs("test=%s", test));
     if ($value$plusargs("seed=%d", value))
       seed = value;
@@ -71,6 +81,14 @@
     if ($value$plusargs("fabric_ppm=%f", number))
       fabric_ppm = number;
     fabric_period = 2.5 * (1.0 + fabric_ppm * 1.0e-6);
+    core_picoseconds = $rtoi(core_period * 1000.0 + 0.5);
+    fabric_picoseconds = $rtoi(fabric_period * 1000.0 + 0.5);
+    core_period = core_picoseconds / 1000.0;
+    fabric_period = fabric_picoseconds / 1000.0;
+    core_high = (core_picoseconds / 2) / 1000.0;
+    core_low = (core_picoseconds - core_picoseconds / 2) / 1000.0;
+    fabric_high = (fabric_picoseconds / 2) / 1000.0;
+    fabric_low = (fabric_picoseconds - fabric_picoseconds / 2) / 1000.0;
     // non-integer offset between the clocks, different in each run
     fabric_phase = 0.37 + 0.29 * (seed % 7);
     if ($value$plusargs("fabric_phase_ns=%f", number))
@@ -493,6 +511,18 @@
     return last_core_edge + core_period;
   endfunction
 
+  // A delay added once to the fabric clock's next low phase. It moves the fabric edges against the
+  // core edges, as the drift of an asynchronous clock would.
+  realtime fabric_hold = 0.0;
+
+  // Time from the last fabric edge to core edge target, from the two periods. It holds while no
+  // hold of the fabric clock is pending.
+  function automatic realtime fabric_offset(longint target);
+    realtime since;
+    since = last_core_edge + (target - edge_count) * core_period - last_fabric_edge;
+    return since - $floor(since / fabric_period) * fabric_period;
+  endfunction
+
   // ---------------------------------------------------------------- Slice model
 
   // halves and refill framing
@@ -2122,7 +2152,7 @@
     reset_p = 1;
     reset_q = longint'(1) << 60;
     core_reset_p.push_back(reset_p);
-    core_reset_p_times.push_back(core_period / 2.0);
+    core_reset_p_times.push_back(core_low);
     core_known_from = reset_p + 4;
   endtask
 
@@ -2695,10 +2725,13 @@
       clear_errors();
     end
 
-    // a fabric reset alone: with an event inside it, just before it, and with none
+    // A fabric reset alone: with an event inside it, just before it, and with none. The first
+    // reset is held until the event's request has crossed, a core cycle and up to four fabric
+    // cycles after its beat, so that its acknowledge meets the reset whatever the periods.
     fabric_reset_assert();
     event_burst(0, 1);
-    repeat (2) @(negedge fabric_clk);
+    while ($realtime < event_late[$] + report_bound())
+      @(negedge fabric_clk);
     fabric_reset_release();
     ahb_poll(ERROR_ADDRESS, 24);
     expect_errors(6'h01, "event inside a fabric reset");
@@ -2814,6 +2847,61 @@
         fail($sformatf("no core reset met a list with beat 0 due in cycle %s", edge_name(k)));
   endtask
 
+  // Event placement: core edges searched, and the margin kept from a bound of a phase window
+  localparam int PLACE_EDGES = 16;
+  localparam real PLACE_MARGIN = 0.005;
+
+  // Moves target, a core edge of the stimulus, to the edge within PLACE_EDGES of it that puts edge
+  // target + late nearest to offset after a fabric edge, and within tolerance of it. Where no edge
+  // does, as at 1.25 ns against 2.5 ns, where core edges meet only two phases of the fabric clock,
+  // the fabric clock is held back once by the missing phase and the search is made again.
+  task automatic place_event(inout longint target, input longint late, input realtime offset,
+                             input realtime tolerance, input string what);
+    longint ahead;
+    ahead = target - edge_count;
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      longint best;
+      realtime best_distance;
+      realtime hold;
+      best = -1;
+      best_distance = tolerance;
+      for (longint n = target; n < target + PLACE_EDGES; n++) begin
+        realtime distance;
+        distance = fabric_offset(n + late) - offset;
+        if (distance < 0.0)
+          distance = -distance;
+        if (distance < best_distance) begin
+          best = n;
+          best_distance = distance;
+        end
+      end
+      if (best >= 0) begin
+        target = best;
+        return;
+      end
+      if (attempt > 0)
+        break;
+
+      hold = fabric_offset(target + late) - offset;
+      if (hold < 0.0)
+        hold += fabric_period;
+      hold = $rtoi(hold * 1000.0 + 0.5) / 1000.0;
+      $display("fabric clock held back %0.3f ns for %s", hold, what);
+      fabric_hold = hold;
+      while (fabric_hold != 0.0)
+        @(negedge fabric_clk);
+      @(posedge fabric_clk);
+      @(negedge core_clk);
+      target = edge_count + ahead;
+    end
+    fail($sformatf("bench: no core edge placed %s", what));
+  endtask
+
+  // The number of core cycles nearest to a number of fabric cycles
+  function automatic int core_cycles(real fabric_cycles);
+    return $rtoi(fabric_cycles * fabric_period / core_period + 0.5);
+  endfunction
+
   // Fabric resets just after a report was seen, while lists go on. Nothing reported before a
   // fabric reset is reported again after it.
   task automatic run_fabric_report();
@@ -2824,7 +2912,18 @@
     cases = 0;
     for (int c = 0; c < 12; c++) begin
       int sights_before;
+      int id;
       longint list_due;
+      longint target;
+      bit placed;
+
+      // The shortest reset, one fabric cycle after the read that shows the report, ends while the
+      // report's request is still high only if the core's third edge after the fabric edge that
+      // sets the bit comes after the next fabric edge: two core edges synchronize the acknowledge
+      // and the third drops the request. Only such a case tells an acknowledge that the reset
+      // clears from one that it keeps, so the first case places its event from the two periods.
+      // That needs three core cycles to exceed a fabric cycle.
+      placed = c == 0 && 3.0 * core_period > fabric_period + 4.0 * PLACE_MARGIN;
 
       // the reset comes near a list's beats
       while (passes.size() == 0 || passes[0].first_read + LAST_READ_EDGES + EAST_EDGES < core_cycle + 40)
@@ -2832,6 +2931,25 @@
       list_due = passes[0].first_read + LAST_READ_EDGES + EAST_EDGES;
       wait_edge(list_due - 12 - c % 6);
 
+      if (placed) begin
+        realtime before_edge;
+        realtime tolerance;
+        realtime offset;
+        int k;
+        before_edge = (fabric_period - core_period) / 2.0;
+        tolerance = (3.0 * core_period - fabric_period) / 2.0 - PLACE_MARGIN;
+        if (tolerance > 0.1 * fabric_period)
+          tolerance = 0.1 * fabric_period;
+
+        // The bit is set 3 fabric cycles, less the offset, after the request's edge. Of the
+        // offsets that set it before_edge ahead of a core edge, the one nearest mid-cycle is taken.
+        k = $rtoi($floor((2.5 * fabric_period - core_period + before_edge) / core_period + 0.5));
+        offset = 3.0 * fabric_period - (k + 1) * core_period + before_edge;
+        target = edge_count + 4;
+        place_event(target, 1, offset, tolerance,
+                    $sformatf("a report whose bit is set %0.3f ns before a core edge", before_edge));
+      end
+
       sights_before = sights;
       sight_bits = 6'h01;
       sight_resets = 1;
@@ -2840,10 +2958,21 @@
       fork
         ahb_poll(ERROR_ADDRESS, 48);
         begin
-          wait_cycles(1 + c % 4);
-          void'(queue_event_query());
+          if (placed) begin
+            wait_edge(target - 2);
+            @(posedge core_clk);
+            #(core_period * 0.1);
+          end else begin
+            wait_cycles(1 + c % 4);
+          end
+          id = queue_event_query();
         end
       join
+      if (placed) begin
+        wait_judged(id);
+        if (event_edge[query_event[id]] != target)
+          fail($sformatf("bench: the placed event came at edge %0d, not %0d", event_edge[query_event[id]], target));
+      end
       sight_bits = '0;
       if (sights != sights_before)
         cases++;
@@ -2866,13 +2995,17 @@
     int pending_cases;
     bit [10:0] leads_covered;
     bit [4:0] late_phases [2];
+    realtime late_after [2][5];
+    logic late_bits [2][5];
+    int late_count [2];
     int late_reported;
     logic [4:0] tile;
 
     tile_queries(0, 12, seed, swap_id);
     expect_outcome(swap_id, ACCEPTED, "swap");
 
-    // one event against a clear at every offset
+    // One event against a clear at every offset. The offsets step by 0.4 fabric cycles, a core
+    // cycle at 1.0 ns, so that the reports span the clear's edge at any core period.
     orders = '{0, 0, 0};
     for (int c = 0; c < 16; c++) begin
       int order;
@@ -2887,7 +3020,7 @@
           ahb_wait();
         end
         begin
-          wait_cycles(8 + c);
+          wait_cycles(core_cycles(0.4 * (8 + c)));
           id = queue_event_query();
         end
       join
@@ -3051,6 +3184,7 @@
     // events around a core reset, with a refill streaming, at every phase of the fabric clock
     leads_covered = '0;
     late_phases = '{0, 0};
+    late_count = '{0, 0};
     late_reported = 0;
     for (int c = 0; c < 24; c++) begin
       int leads [24] = '{30, 10, 7, 6, 6, 6, 6, 6, 5, 4, 3, 2, 1, 0, -1, -1, -1, -1, -1, -2, -2, -2, -2, -2};
@@ -3063,6 +3197,12 @@
       queue_refill(1);
       wait_cycles(40 + c);
       target = edge_count + 12 + (leads[c] > 0 ? leads[c] : 0);
+      if (leads[c] < 0) begin
+        int fifth;
+        fifth = late_count[-1 - leads[c]]++;
+        place_event(target, -leads[c], (fifth + 0.5) * fabric_period / 5.0, fabric_period / 10.0 - PLACE_MARGIN,
+                    $sformatf("an event at edge P+%0d in fifth %0d", -leads[c], fifth));
+      end
       fork
         ahb_poll(ERROR_ADDRESS, 40);
         begin
@@ -3090,12 +3230,15 @@
         fail($sformatf("event from a beat at edge %s of a core reset reported", edge_name(-lead)));
       after_edge = event_early[query_event[id]] - last_before(error_read_times, event_early[query_event[id]]);
       phase = int'($floor(after_edge / (fabric_period / 5.0)));
-      if ((lead == -1 || lead == -2) && phase >= 0 && phase < 5)
+      if ((lead == -1 || lead == -2) && phase >= 0 && phase < 5) begin
         late_phases[-1 - lead][phase] = 1;
+        late_after[-1 - lead][phase] = after_edge;
+        late_bits[-1 - lead][phase] = data[QUERY_FRAME];
+      end
       if (lead == -1 && data[QUERY_FRAME] === 1'b1)
         late_reported++;
-      $display("event at edge %s of a core reset, %0.3f ns after the last fabric edge: ERROR bit %b",
-               edge_name(-lead), after_edge, data[QUERY_FRAME]);
+      $display("event at edge %s of a core reset, %0.3f ns after the last fabric edge, fifth %0d: ERROR bit %b",
+               edge_name(-lead), after_edge, phase, data[QUERY_FRAME]);
       if (lead >= -2 && lead <= 8)
         leads_covered[lead + 2] = 1;
     end
@@ -3108,35 +3251,66 @@
           fail($sformatf("no event at edge P+%0d of a core reset came %0.1f to %0.1f ns after a fabric edge",
                          k + 1, f * fabric_period / 5.0, (f + 1) * fabric_period / 5.0));
     $display("events at edge P+1 of a core reset reported: %0d of 5", late_reported);
+    for (int f = 0; f < 5; f++)
+      $display("fifth %0d of the fabric cycle, %0.3f to %0.3f ns: P+1 %s, P+2 %s", f,
+               f * fabric_period / 5.0, (f + 1) * fabric_period / 5.0,
+               late_phases[0][f] ? $sformatf("at %0.3f ns, ERROR bit %b", late_after[0][f], late_bits[0][f]) : "not reached",
+               late_phases[1][f] ? $sformatf("at %0.3f ns, ERROR bit %b", late_after[1][f], late_bits[1][f]) : "not reached");
 
     // An event still pending behind a report of its class at edge P + 3 is never reported. The
     // report is surely still in progress at P + 3 when its bit is set at a fabric edge at or after
     // P + 3, which the reads of every fabric cycle show exactly; only those cases are judged.
+    //
+    // The first event's request rises at the edge after its beat, and the fabric sets its bit at
+    // the third fabric edge after that: 3 fabric cycles, less the offset of that core edge after a
+    // fabric edge. The lead and the offset are chosen from the two periods so that the bit is set
+    // 0.6 or 0.2 fabric cycles after P + 3, or 0.2 before it.
     pending_cases = 0;
     for (int c = 0; c < 12; c++) begin
       longint first;
       longint second;
+      longint target;
       int sights_before;
       int lead;
+      int first_id;
+      realtime gap;
+      realtime offset;
       realtime set_edge;
       realtime edge_p3;
       bit judged;
-      lead = 4 + c % 3;
+      gap = (0.6 - 0.4 * (c % 3)) * fabric_period;
+      lead = $rtoi($floor((3.0 * fabric_period - gap - PLACE_MARGIN) / core_period)) - 2;
+      if (lead < 3)
+        lead = 3;
+      offset = 3.0 * fabric_period - gap - (lead + 2) * core_period;
+      if (offset < 0.1 * fabric_period + PLACE_MARGIN)
+        offset = 0.1 * fabric_period + PLACE_MARGIN;
+      if (offset > 0.9 * fabric_period - PLACE_MARGIN)
+        offset = 0.9 * fabric_period - PLACE_MARGIN;
       clear_errors();
       queue_refill(1);
       wait_cycles(40 + c / 3);
+      target = edge_count + 12 + lead;
+      place_event(target, 1 - lead, offset, 0.1 * fabric_period,
+                  $sformatf("a request at edge P-%0d %0.3f ns after a fabric edge", lead - 1, offset));
       sights_before = sights;
       sight_bits = 6'h01;
       sight_resets = 0;
       fork
         ahb_poll(ERROR_ADDRESS, 60);
         begin
+          wait_edge(target - lead - 2);
+          @(posedge core_clk);
+          #(core_period * 0.1);
+          first_id = queue_event_query();
+          repeat (2) @(posedge core_clk);
+          #(core_period * 0.1);
           id = queue_event_query();
-          wait_event_edge(id, first);
-          wait_edge(first + 1);
-          id = queue_event_query();
+          wait_event_edge(first_id, first);
           wait_event_edge(id, second);
-          wait_edge(first + lead - 2);
+        end
+        begin
+          wait_edge(target - 2);
           core_reset_assert(0.35);
           wait_edge(reset_p + 2);
           key_fifo = {};
@@ -3279,14 +3453,21 @@
 
     fork
       forever begin
-        #(core_period / 2.0);
-        core_clk = ~core_clk;
+        #(core_low);
+        core_clk = 1;
+        #(core_high);
+        core_clk = 0;
       end
       begin
         #(fabric_phase);
         forever begin
-          #(fabric_period / 2.0);
-          fabric_clk = ~fabric_clk;
+          realtime hold;
+          hold = fabric_hold;
+          fabric_hold = 0.0;
+          #(fabric_low + hold);
+          fabric_clk = 1;
+          #(fabric_high);
+          fabric_clk = 0;
         end
       end
     join_none
