diff --git a/designs/selenge_idx.json b/designs/selenge_idx.json
index 101bd19..28295d8 100644
--- a/designs/selenge_idx.json
+++ b/designs/selenge_idx.json
@@ -64,11 +64,14 @@
       "+test=random +seed=2",
       "+test=swap +seed=3",
       "+test=workload",
-      "+test=core_reset +seed=4",
-      "+test=fabric_reset +seed=5",
+      "+test=core_reset +seed=4 +start=core_first +verilator+rand+reset+2",
+      "+test=fabric_reset +seed=5 +start=fabric_first +verilator+rand+reset+2",
       "+test=errors +seed=6",
       "+test=crossing +seed=7 +fabric_ppm=2000",
-      "+test=vectors"
+      "+test=vectors",
+      "+test=list_cut +seed=8",
+      "+test=fabric_report +seed=9",
+      "+test=report_order +seed=10"
     ]
   },
   "flow": {
diff --git a/tb/selenge_idx_tb.sv b/tb/selenge_idx_tb.sv
index a0a3092..a11a2d4 100644
--- a/tb/selenge_idx_tb.sv
+++ b/tb/selenge_idx_tb.sv
@@ -58,6 +58,7 @@ module selenge_idx_tb;
   real fabric_phase = 0.37;
   real fabric_ppm = 0.0;
   longint cycle_limit = 30000;
+  string start_order = "both";
 
   task automatic read_settings();
     int value;
@@ -74,6 +75,7 @@ module selenge_idx_tb;
     fabric_phase = 0.37 + 0.29 * (seed % 7);
     if ($value$plusargs("fabric_phase_ns=%f", number))
       fabric_phase = number;
+    void'($value$plusargs("start=%s", start_order));
   endtask
 
   // ---------------------------------------------------------------- Pins
@@ -539,6 +541,10 @@ module selenge_idx_tb;
   longint release_deadline;
   longint release_cycle;
   realtime core_reset_times[$];
+  longint reset_p = -100;
+  longint reset_q = -100;
+  longint core_reset_p[$];
+  realtime core_reset_p_times[$];
 
   // outcomes by message id
   int query_outcome [int];
@@ -592,6 +598,18 @@ module selenge_idx_tb;
     running_until = -1;
   endfunction
 
+  // Core state lost in a core reset. A list whose beat 0 is due by cycle P + 2 is still sent whole.
+  function automatic void core_model_reset();
+    pass_t kept[$];
+    foreach (passes[i])
+      if (passes[i].first_read + LAST_READ_EDGES + EAST_EDGES <= reset_p + 2)
+        kept.push_back(passes[i]);
+    model_reset();
+    passes = kept;
+    slot = SLOT_UNKNOWN;
+    slot_unknown_until = longint'(1) << 60;
+  endfunction
+
   function automatic query_t parse_query(logic [QUERY_BEATS-1:0][255:0] beats);
     query_t query;
     query.weight0 = beats[0][15:0];
@@ -639,12 +657,16 @@ module selenge_idx_tb;
   int event_class[$];
   realtime event_early[$];
   realtime event_late[$];
+  longint event_edge[$];
+  realtime event_set_before[$];
+  realtime event_unset_until[$];
   logic [5:0] wipe_bits[$];
   bit wipe_clear[$];
   realtime wipe_times[$];
   realtime fabric_reset_begins[$];
   realtime fabric_reset_ends[$];
   bit error_seen [ERROR_CLASSES];
+  realtime error_blamed [ERROR_CLASSES];
   realtime error_seen_time [ERROR_CLASSES];
   int error_counts [ERROR_CLASSES];
 
@@ -652,12 +674,18 @@ module selenge_idx_tb;
     event_class.push_back(class_bit);
     event_early.push_back(early);
     event_late.push_back(late);
+    event_edge.push_back(core_cycle);
+    event_set_before.push_back(NEVER);
+    event_unset_until.push_back(-NEVER);
     error_counts[class_bit]++;
   endfunction
 
+  int query_event [int];
+
   function automatic void query_dropped(int class_bit, int id);
     error_event(class_bit, cycle_end_time(), cycle_end_time());
     query_outcome[id] = class_bit;
+    query_event[id] = event_class.size() - 1;
   endfunction
 
   // ---------------------------------------------------------------- West beats into the model
@@ -922,7 +950,20 @@ module selenge_idx_tb;
   // ---------------------------------------------------------------- Core-side checks
 
   // 0, 1, or 2 for either
+  // Low in cycles P + 3 to Q + 2 of a core reset, and high at Q + 3
+  function automatic int reset_level_expected();
+    if (reset_p < 0 || core_cycle < reset_p + 3)
+      return 2;
+    if (core_reset_low || core_cycle <= reset_q + 2)
+      return 0;
+    if (core_cycle == reset_q + 3)
+      return 1;
+    return 2;
+  endfunction
+
   function automatic int ready_expected();
+    if (reset_level_expected() != 2)
+      return reset_level_expected();
     if (core_cycle <= reset_entry_until)
       return 2;
     if (core_reset_low)
@@ -935,6 +976,8 @@ module selenge_idx_tb;
   endfunction
 
   function automatic int credit_expected();
+    if (reset_level_expected() != 2)
+      return reset_level_expected();
     if (core_cycle <= reset_entry_until)
       return 2;
     if (core_reset_low)
@@ -956,6 +999,8 @@ module selenge_idx_tb;
   endfunction
 
   function automatic void apply_schedule();
+    if (core_cycle == reset_p + 3)
+      core_model_reset();
     if (swap_edge >= 0 && core_cycle == swap_edge + 1) begin
       active_half = !active_half;
       active_has_tile = 1;
@@ -989,8 +1034,6 @@ module selenge_idx_tb;
     int beat;
     pass_t pass;
 
-    if (core_cycle <= reset_entry_until)
-      return;
     beat = -1;
     if (passes.size() > 0) begin
       pass = passes[0];
@@ -1157,6 +1200,17 @@ module selenge_idx_tb;
   // ---------------------------------------------------------------- Core cycle
 
   bit core_checks = 0;
+  bit east_beat_open = 0;
+  longint east_beats = 0;
+
+  function automatic void check_east_pairs(logic valid_now, logic last_now);
+    if (east_beat_open && (valid_now !== 1'b1 || last_now !== 1'b1))
+      fail($sformatf("east list cut: beat 0 in cycle %0d without its last beat (east_valid %b east_last %b)",
+                     core_cycle - 1, valid_now, last_now));
+    east_beat_open = valid_now === 1'b1 && last_now !== 1'b1;
+    if (valid_now === 1'b1)
+      east_beats++;
+  endfunction
 
   always @(negedge core_clk) begin : core_step
     logic ready_now;
@@ -1181,6 +1235,7 @@ module selenge_idx_tb;
     if (core_checks) begin
       check_west(ready_now, credit_now);
       check_east(valid_now, last_now, data_now);
+      check_east_pairs(valid_now, last_now);
     end
     record_state();
     drive_west(ready_now, credit_now);
@@ -1204,24 +1259,51 @@ module selenge_idx_tb;
 
   // ---------------------------------------------------------------- Core reset
 
+  // Control outputs are known from a core reset's edge P + 4 on, read data and responses from
+  // the first fabric edge that samples ahb_hresetn low
+  longint core_known_from = longint'(1) << 60;
+  bit fabric_known = 0;
+
+  always @(negedge core_clk)
+    if (core_cycle >= core_known_from && $isunknown({west_ready, west_query_credit, east_valid, east_last}))
+      fail($sformatf("control output unknown after a core reset: west_ready %b west_query_credit %b east_valid %b east_last %b",
+                     west_ready, west_query_credit, east_valid, east_last));
+
+  always @(negedge fabric_clk)
+    if (fabric_known && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
+      fail($sformatf("AHB output unknown after a fabric reset: hreadyout %b hresp %b hrdata %h",
+                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
+
+  realtime core_reset_low_since = 0.0;
+
   task automatic core_reset_assert(real offset);
     @(posedge core_clk);
     #(core_period * offset);
     core_rst_n = 0;
     core_reset_low = 1;
+    core_reset_low_since = $realtime;
     core_reset_times.push_back($realtime);
-    reset_entry_until = edge_count + 1 + RESET_ENTRY_CYCLES;
-    model_reset();
-    slot = SLOT_UNKNOWN;
-    slot_unknown_until = longint'(1) << 60;
+    reset_p = edge_count + 1;
+    if (core_known_from > reset_p + 4)
+      core_known_from = reset_p + 4;
+    reset_q = longint'(1) << 60;
+    core_reset_p.push_back(reset_p);
+    core_reset_p_times.push_back(last_core_edge + core_period);
+    reset_entry_until = reset_p + RESET_ENTRY_CYCLES;
+    core_model_reset();
   endtask
 
+  // The bench checks itself: every core reset it applies is at least four core cycles long
   task automatic core_reset_release(real offset);
     @(posedge core_clk);
     #(core_period * offset);
+    if ($realtime - core_reset_low_since < 4 * core_period - 0.001 || edge_count + 1 - reset_p < 4)
+      fail($sformatf("bench: core_rst_n held low %0.3f ns over %0d edges from %0.3f ns, shorter than four core cycles",
+                     $realtime - core_reset_low_since, edge_count + 1 - reset_p, core_reset_low_since));
     core_rst_n = 1;
     core_reset_low = 0;
     release_cycle = edge_count + 1;
+    reset_q = release_cycle;
     release_deadline = release_cycle + RESET_EXIT_CYCLES;
     ready_release_open = 1;
     credit_release_open = 1;
@@ -1260,7 +1342,37 @@ module selenge_idx_tb;
   logic [5:0] wipes_due;
   bit reset_begin_due;
   bit reset_end_due;
-  int reset_cycles;
+  int reset_cycles = 0;
+  bit powered_up = 0;
+
+  // The bench checks itself: at power-up, ahb_hresetn rises no earlier than 4 fabric cycles
+  // after edge P + 3 of the core reset
+  function automatic void check_power_up_release();
+    realtime earliest;
+    powered_up = 1;
+    if (core_reset_p_times.size() == 0) begin
+      fail($sformatf("bench: ahb_hresetn released at %0.3f ns before any core reset", $realtime));
+      return;
+    end
+    earliest = core_reset_p_times[0] + 3 * core_period + 4 * fabric_period;
+    if ($realtime < earliest - 0.001)
+      fail($sformatf("bench: ahb_hresetn released at %0.3f ns, before %0.3f ns (4 fabric cycles after edge P+3 of the power-up core reset)",
+                     $realtime, earliest));
+  endfunction
+
+  // A read that shows one of sight_bits set starts a clear of those bits at once or, with
+  // sight_resets, a fabric reset sight_delay cycles later that lasts sight_length cycles
+  logic [5:0] sight_bits = '0;
+  bit sight_resets = 0;
+  int sight_delay = 0;
+  int sight_length = 1;
+  int sight_countdown = -1;
+  int sight_hold = -1;
+  realtime sight_time = -NEVER;
+  int sights = 0;
+
+  // A fabric reset that acts at the end of the data phase of the next write to ERROR
+  bit reset_in_write = 0;
 
   function automatic bit is_transfer(ahb_request_t request);
     return request.select && request.trans[1] && !request.withdrawn;
@@ -1310,6 +1422,7 @@ module selenge_idx_tb;
     // data phase of the cycle now ending
     if (ahb_hresetn !== 1'b1) begin
       reset_cycles++;
+      fabric_known = 1;
       if (ahb_checks && reset_cycles >= 2 && (ready_now !== 1'b1 || response_now !== 1'b0))
         fail($sformatf("AHB in reset: hreadyout %b hresp %b", ready_now, response_now));
       if (data_phase)
@@ -1344,6 +1457,9 @@ module selenge_idx_tb;
           wipes_due = data_request.data[5:0];
         data_phase = 0;
         ahb_pending--;
+        if (!data_request.write && data_request.address[11:2] == ERROR_ADDRESS[11:2] &&
+            (read_now[5:0] & sight_bits) != 0)
+          act_on_sight();
       end
     end else begin
       ahb_hwdata = noise.word();
@@ -1352,6 +1468,19 @@ module selenge_idx_tb;
     end
 
     // reset level for the next edge
+    if (sight_hold == 0) begin
+      fabric_reset_request = 0;
+      sight_hold = -1;
+    end else if (sight_hold > 0) begin
+      sight_hold--;
+    end
+    if (sight_countdown == 0) begin
+      fabric_reset_request = 1;
+      sight_hold = sight_length - 1;
+      sight_countdown = -1;
+    end else if (sight_countdown > 0) begin
+      sight_countdown--;
+    end
     if (fabric_reset_request) begin
       if (ahb_hresetn === 1'b1)
         reset_begin_due = 1;
@@ -1363,6 +1492,8 @@ module selenge_idx_tb;
     if (ahb_hresetn !== 1'b1) begin
       reset_end_due = 1;
       reset_cycles = 0;
+      if (!powered_up)
+        check_power_up_release();
     end
     ahb_hresetn = 1;
 
@@ -1387,11 +1518,35 @@ module selenge_idx_tb;
       data_phase = 1;
       data_cycles = 0;
       data_time_due = 1;
+      if (reset_in_write && request.write && request.address[11:2] == ERROR_ADDRESS[11:2]) begin
+        fabric_reset_request = 1;
+        reset_in_write = 0;
+      end
     end else begin
       ahb_pending--;
     end
   endfunction
 
+  function automatic void act_on_sight();
+    ahb_request_t request;
+    sight_time = data_address_time;
+    sights++;
+    if (sight_resets) begin
+      sight_countdown = sight_delay;
+    end else begin
+      request = '0;
+      request.select = 1;
+      request.trans = HTRANS_NONSEQ;
+      request.write = 1;
+      request.size = 3'd2;
+      request.address = ERROR_ADDRESS;
+      request.data = {26'h0, sight_bits};
+      ahb_queue.push_front(request);
+      ahb_pending++;
+    end
+    sight_bits = '0;
+  endfunction
+
   // Idle cycles carry IDLE and BUSY to this slave and transfers for another, with noise that must do nothing
   function automatic void drive_ahb_idle();
     logic [63:0] bits;
@@ -1463,68 +1618,168 @@ module selenge_idx_tb;
     return found;
   endfunction
 
-  function automatic bit core_reset_between(realtime from, realtime to);
-    foreach (core_reset_times[i])
-      if (core_reset_times[i] >= from && core_reset_times[i] <= to)
-        return 1;
-    return 0;
-  endfunction
-
   function automatic bit in_fabric_reset_tail(realtime read_time, realtime bound);
     realtime ended;
     ended = last_before(fabric_reset_ends, read_time + 0.001);
     return ended > -NEVER && read_time < ended + bound;
   endfunction
 
-  function automatic void check_error_read(logic [31:0] data, realtime read_time);
-    realtime bound;
-    realtime late_bound;
-    bound = 4 * fabric_period + 3 * core_period;
-    late_bound = 12 * fabric_period + 12 * core_period;
+  // Bounds of "Timing of register content" and of a fabric reset's end
+  function automatic realtime report_bound();
+    return core_period + 4 * fabric_period;
+  endfunction
+
+  function automatic realtime further_bound();
+    return 8 * core_period + 12 * fabric_period;
+  endfunction
+
+  function automatic realtime fabric_reset_bound();
+    return 4 * core_period + 8 * fabric_period;
+  endfunction
+
+  // The bench can't tell when a report ends, so an event this close behind another of its class
+  // is taken as pending behind that report
+  function automatic bit event_merged(int i);
+    for (int j = i - 1; j >= 0; j--)
+      if (event_class[j] == event_class[i])
+        return event_late[j] + 12 * fabric_period + 12 * core_period > event_early[i];
+    return 0;
+  endfunction
+
+  typedef enum int {EVENT_LIVE, EVENT_LOST, EVENT_WIPED} event_state_e;
+
+  // Times between which event i can set its bit, as a read at read_time sees it; certain when
+  // the rules say that it must be reported by the end of that window
+  function automatic event_state_e event_window(int i, realtime read_time, output realtime low,
+                                                output realtime high, output bit certain);
+    bit merged;
+    merged = event_merged(i);
+    low = event_early[i];
+    high = event_late[i] + (merged ? further_bound() : report_bound());
+    certain = 1;
+    if (event_set_before[i] < high)
+      high = event_set_before[i];
+
+    // core resets: beats from P + 2 on are lost and P - 5 to P + 1 may be reported. An event
+    // pending behind a report may be reported or not, since the bench can't tell whether it was
+    // still pending at P + 3; the constructed case in report_order checks that rule.
+    for (int r = 0; r < core_reset_p.size(); r++) begin
+      longint p;
+      p = core_reset_p[r];
+      if (event_edge[i] >= p + 2 && event_edge[i] <= p + 5)
+        return EVENT_LOST;
+      if (event_edge[i] >= p - 5 && event_edge[i] <= p + 1)
+        certain = 0;
+      if (merged && event_edge[i] < p && core_reset_p_times[r] < high)
+        certain = 0;
+    end
 
+    // fabric resets: an event already reported is gone; one that comes during the reset is
+    // reported after it; one in flight is reported before it or once after it. A pending one
+    // takes the further bound from the later of its beat and the reset's end.
+    for (int r = 0; r < fabric_reset_begins.size(); r++) begin
+      realtime begins;
+      realtime ends;
+      begins = fabric_reset_begins[r];
+      ends = r < fabric_reset_ends.size() ? fabric_reset_ends[r] : NEVER;
+      if (begins >= read_time)
+        break;
+      if (ends <= low)
+        continue;
+      if (high < begins)
+        return EVENT_WIPED;
+      if (low >= begins) begin
+        low = ends;
+        high = ends + (merged ? further_bound() : fabric_reset_bound());
+      end else begin
+        high = ends + (merged ? further_bound() : fabric_reset_bound());
+        certain = 0;
+      end
+    end
+    if (event_set_before[i] < high)
+      high = event_set_before[i];
+    if (event_unset_until[i] > low)
+      low = event_unset_until[i];
+    return EVENT_LIVE;
+  endfunction
+
+  realtime error_read_times[$];
+  logic [5:0] error_read_values[$];
+
+  function automatic void check_error_read(logic [31:0] data, realtime read_time);
+    error_read_times.push_back(read_time);
+    error_read_values.push_back(data[5:0]);
+    if (error_read_times.size() > 400) begin
+      void'(error_read_times.pop_front());
+      void'(error_read_values.pop_front());
+    end
     if (data[31:6] !== '0)
       fail($sformatf("ERROR read %08h has bits above 5", data));
     for (int b = 0; b < ERROR_CLASSES; b++) begin
       realtime wipe;
-      realtime previous_late;
       bit required;
       bit allowed;
+      bit wiped;
+      int candidates;
+      int candidate;
       wipe = wipe_before(b, read_time, 0);
       required = 0;
       allowed = 0;
-      previous_late = -NEVER;
+      wiped = 0;
+      candidates = 0;
+      candidate = -1;
       for (int i = 0; i < event_class.size(); i++) begin
-        realtime effective;
-        realtime reset_end;
-        bit merged;
-        if (event_class[i] != b)
+        realtime low;
+        realtime high;
+        bit certain;
+        event_state_e state;
+        if (event_class[i] != b || event_early[i] >= read_time)
+          continue;
+        state = event_window(i, read_time, low, high, certain);
+        if (state == EVENT_WIPED)
+          wiped = 1;
+        if (state != EVENT_LIVE)
           continue;
-        // an event that comes while an earlier one is still being reported waits for the next handshake
-        merged = previous_late + late_bound > event_early[i];
-        previous_late = event_late[i];
-        if (event_early[i] < read_time && event_late[i] + late_bound > wipe)
+        // a report at the edge of a clear keeps the bit set
+        if (high >= wipe && low < read_time) begin
           allowed = 1;
-        if (event_early[i] >= wipe && !core_reset_between(event_early[i], event_late[i] + bound)) begin
-          effective = event_late[i];
-          // reported after the fabric reset that it met
-          for (int r = 0; r < fabric_reset_begins.size(); r++) begin
-            reset_end = r < fabric_reset_ends.size() ? fabric_reset_ends[r] : NEVER;
-            if (effective >= fabric_reset_begins[r] && effective < reset_end)
-              effective = reset_end;
-          end
-          if (read_time > effective + (merged ? late_bound : bound))
-            required = 1;
+          candidates++;
+          candidate = i;
         end
-        // an event in the fabric cycle before a clear can't have been reported by then, so it shows after it
-        if (event_late[i] < wipe && wipe <= event_late[i] + fabric_period &&
-            wipe == wipe_before(b, read_time, 1) && read_time > wipe + late_bound &&
-            !core_reset_between(event_early[i], read_time))
+        if (certain && low >= wipe && read_time > high)
+          required = 1;
+        // an event in the fabric cycle before a clear can't have been reported by then
+        if (event_late[i] < wipe && wipe <= event_late[i] + fabric_period && certain &&
+            wipe == wipe_before(b, read_time, 1) && read_time > wipe + further_bound())
           required = 1;
       end
       if (data[b] !== 1'b1 && required)
         fail($sformatf("ERROR bit %0d clear at %0.3f ns, an event was due by then", b, read_time));
-      if (data[b] === 1'b1 && !allowed)
-        fail($sformatf("ERROR bit %0d set at %0.3f ns with no event behind it", b, read_time));
+      if (data[b] === 1'b1 && !allowed && error_blamed[b] != wipe) begin
+        error_blamed[b] = wipe;
+        if (wiped && last_before(fabric_reset_begins, read_time) == wipe)
+          fail($sformatf("ERROR bit %0d set again at %0.3f ns after the fabric reset at %0.3f ns by an event reported before it",
+                         b, read_time, wipe));
+        else
+          fail($sformatf("ERROR bit %0d set at %0.3f ns with no event behind it", b, read_time));
+      end
+
+      // what the read tells of the one event that could have set the bit since the last wipe,
+      // or of every event that would show by now
+      if (data[b] === 1'b1 && candidates == 1 && event_set_before[candidate] > read_time)
+        event_set_before[candidate] = read_time;
+      if (data[b] === 1'b0)
+        for (int i = 0; i < event_class.size(); i++) begin
+          realtime low;
+          realtime high;
+          bit certain;
+          if (event_class[i] != b || event_early[i] >= read_time)
+            continue;
+          if (event_window(i, read_time, low, high, certain) == EVENT_LIVE && low >= wipe &&
+              event_unset_until[i] < read_time)
+            event_unset_until[i] = read_time;
+        end
+
       if (data[b] === 1'b1) begin
         error_seen[b] = 1;
         error_seen_time[b] = read_time;
@@ -1728,6 +1983,63 @@ module selenge_idx_tb;
     wait_cycles(4);
   endtask
 
+  function automatic string edge_name(longint offset);
+    if (offset == 0)
+      return "P";
+    if (offset > 0)
+      return $sformatf("P+%0d", offset);
+    return $sformatf("P-%0d", -offset);
+  endfunction
+
+  // Returns in the cycle after edge target
+  task automatic wait_edge(longint target);
+    while (edge_count < target)
+      @(negedge core_clk);
+  endtask
+
+  // A one-beat query, sent ahead of any queued query: a QUERY_FRAME event
+  function automatic int queue_event_query();
+    message_t message;
+    int id;
+    id = queue_bad_query(1, 0, 1);
+    message = query_fifo.pop_back();
+    query_fifo.push_front(message);
+    return id;
+  endfunction
+
+  task automatic wait_event_edge(int id, output longint accepted);
+    wait_judged(id);
+    accepted = event_edge[query_event[id]];
+  endtask
+
+  function automatic realtime last_clear_time();
+    for (int i = wipe_times.size() - 1; i >= 0; i--)
+      if (wipe_clear[i])
+        return wipe_times[i];
+    return -NEVER;
+  endfunction
+
+  // ERROR bit b as the reads showed it at a clear: 0 set before it, 1 set at its edge, 2 set
+  // after it, -1 never set
+  function automatic int clear_order(int b, realtime clear_time);
+    bit at_clear;
+    bit found;
+    at_clear = 0;
+    found = 0;
+    for (int i = 0; i < error_read_times.size(); i++) begin
+      if (error_read_times[i] == clear_time) begin
+        found = 1;
+        if (error_read_values[i][b])
+          return 0;
+      end else if (error_read_times[i] > clear_time && found && error_read_values[i][b]) begin
+        if (i > 0 && error_read_times[i-1] == clear_time)
+          return 1;
+        return 2;
+      end
+    end
+    return -1;
+  endfunction
+
   task automatic wait_until_cycle(longint target);
     while (core_cycle < target)
       @(negedge core_clk);
@@ -1751,19 +2063,76 @@ module selenge_idx_tb;
     wipe_bits.push_back('1);
     wipe_clear.push_back(0);
     wipe_times.push_back(0.0);
-    for (int b = 0; b < ERROR_CLASSES; b++)
+    for (int b = 0; b < ERROR_CLASSES; b++) begin
       error_counts[b] = 0;
-    fabric_reset_begins.push_back(0.0);
+      error_blamed[b] = -NEVER;
+    end
 
-    wait_cycles(12);
-    core_checks = 1;
-    ahb_checks = 1;
-    fabric_reset_release();
-    core_reset_release(0.43);
+    // Power-up in one of the orders that the interface allows, from the simulator's start state.
+    // Both resets low from the start, the fabric released first but late enough, is the default.
+    // With core_first the core reset comes first and is released first, with fabric_first the
+    // fabric reset comes first and is released first.
+    if (start_order == "fabric_first") begin
+      core_rst_n = 1;
+      core_reset_low = 0;
+      fabric_reset_begins.push_back(0.0);
+      wait_cycles(6);
+      core_reset_assert(0.41);
+      wait_until_power_up_release();
+      core_checks = 1;
+      ahb_checks = 1;
+      fabric_reset_release();
+      wait_cycles(6);
+      core_reset_release(0.43);
+    end else if (start_order == "core_first") begin
+      ahb_hresetn = 1;
+      fabric_reset_request = 0;
+      power_up_core_reset();
+      wait_cycles(4);
+      fabric_reset_request = 1;
+      wait_cycles(8);
+      core_checks = 1;
+      core_reset_release(0.43);
+      wait_cycles(6);
+      wait_until_power_up_release();
+      ahb_checks = 1;
+      fabric_reset_release();
+    end else begin
+      fabric_reset_begins.push_back(0.0);
+      power_up_core_reset();
+      wait_cycles(12);
+      wait_until_power_up_release();
+      core_checks = 1;
+      ahb_checks = 1;
+      fabric_reset_release();
+      core_reset_release(0.43);
+    end
     wait_cycles(RESET_EXIT_CYCLES + 2);
+    if (start_order != "both") begin
+      expect_errors(6'h00, $sformatf("ERROR after a power-up with start %s", start_order));
+      expect_register(STATUS_ADDRESS, 32'h0000_0000, $sformatf("STATUS after a power-up with start %s", start_order));
+      check_counts(0, 0);
+    end
     source_enable = 1;
   endtask
 
+  // core_rst_n is low from the start, so P is the first core edge
+  task automatic power_up_core_reset();
+    core_reset_low_since = 0.0;
+    reset_p = 1;
+    reset_q = longint'(1) << 60;
+    core_reset_p.push_back(reset_p);
+    core_reset_p_times.push_back(core_period / 2.0);
+    core_known_from = reset_p + 4;
+  endtask
+
+  task automatic wait_until_power_up_release();
+    realtime earliest;
+    earliest = core_reset_p_times[0] + 3 * core_period + 4 * fabric_period;
+    while ($realtime < earliest)
+      @(posedge fabric_clk);
+  endtask
+
   // A swap query and more queries on a new tile, the keys sent once the previous swap has started
   task automatic tile_queries(int slot_index, int queries, int first_flavor, output int swap_id, input bit dense = 0);
     int flavor;
@@ -1930,6 +2299,7 @@ module selenge_idx_tb;
     int id;
     int cut_id;
     logic [4:0] tile;
+    bit [3:0] phases_covered;
 
     // errors set before a reset survive it
     id = queue_bad_query(2, 1);
@@ -2033,6 +2403,49 @@ module selenge_idx_tb;
     check_counts(0, 0);
     id = queue_query(source.random_query(11, tile, 0));
     expect_outcome(id, EMPTY_HALF, "query after the second reset");
+    expect_errors(6'h10, "ERROR after the second reset");
+
+    // Resets of exactly four core cycles in mid-pass, at each phase of the partitions' score
+    // output (a row every four cycles from the pass's first read). Each is followed by a new
+    // tile whose two passes must give the model's lists, and the second of them meets the next
+    // reset.
+    phases_covered = '0;
+    for (int c = 0; c <= 4; c++) begin
+      longint lists_before;
+      longint first_read;
+      source.generate_tile(c % TILE_SLOTS, c % 2);
+      queue_refill(c % TILE_SLOTS);
+      tile = source.below(32);
+      swap_id = queue_query(source.random_query(20 + 2 * c, tile, 1, c % TILE_SLOTS), 1);
+      id = queue_query(source.random_query(21 + 2 * c, tile, 0, c % TILE_SLOTS));
+      lists_before = lists_seen;
+      expect_outcome(swap_id, ACCEPTED, "swap after a four-cycle core reset");
+      expect_outcome(id, ACCEPTED, "query after a four-cycle core reset");
+      first_read = query_first_read[id];
+      if (c == 4) begin
+        wait_quiet();
+        if (lists_seen != lists_before + 2)
+          fail($sformatf("%0d lists checked after the last four-cycle core reset, expected 2", lists_seen - lists_before));
+        check_counts(2, 2);
+        break;
+      end
+
+      // P at first read + 200 + c, the reset held over edges P to P + 3
+      wait_edge(first_read + 200 + c - 2);
+      core_reset_assert(0.3 + 0.1 * c);
+      phases_covered[(reset_p - first_read) % 4] = 1;
+      wait_edge(reset_p + 2);
+      key_fifo = {};
+      query_fifo = {};
+      core_reset_release(0.3 + 0.1 * c);
+      wait_cycles(RESET_EXIT_CYCLES + 2);
+      if (release_cycle - reset_p != 4)
+        fail($sformatf("four-cycle core reset released at P+%0d", release_cycle - reset_p));
+      if (lists_seen != lists_before + 1)
+        fail($sformatf("%0d lists checked before a four-cycle core reset, expected 1", lists_seen - lists_before));
+    end
+    if (phases_covered != 4'hF)
+      fail($sformatf("four-cycle core resets met score phases %b of 1111", phases_covered));
     expect_errors(6'h10, "ERROR at the end");
   endtask
 
@@ -2350,6 +2763,421 @@ module selenge_idx_tb;
     expect_errors(6'h00, "ERROR at the end");
   endtask
 
+  // Core resets around a list's beat 0, each with an error report in flight and the next pass
+  // running. A list whose beat 0 is due by cycle P + 2 is sent whole, a later one not at all.
+  task automatic run_list_cut();
+    int offsets [10] = '{3, 2, -2, -1, 0, 1, 4, 5, 3, 2};
+    bit [8:0] covered;
+    covered = '0;
+    for (int c = 0; c < 10; c++) begin
+      int slot_index;
+      int swap_id;
+      int id;
+      logic [4:0] tile;
+      longint list_due;
+      longint beats_before;
+      int offset;
+      int expected;
+
+      slot_index = c % TILE_SLOTS;
+      source.generate_tile(slot_index, c % 2);
+      queue_refill(slot_index);
+      tile = source.below(32);
+      swap_id = queue_query(source.random_query(c, tile, 1, slot_index), 1);
+      id = queue_query(source.random_query(c + 1, tile, 0, slot_index));
+      expect_outcome(swap_id, ACCEPTED, "swap before a core reset");
+      expect_outcome(id, ACCEPTED, "query behind it");
+      list_due = query_first_read[swap_id] + LAST_READ_EDGES + EAST_EDGES;
+
+      wait_edge(list_due - offsets[c] - 6 - 3 * (c % 3));
+      beats_before = east_beats;
+      void'(queue_event_query());
+      wait_edge(list_due - offsets[c] - 2);
+      core_reset_assert(0.15 + 0.07 * c);
+      wait_cycles(10);
+      core_reset_release(0.5);
+      wait_cycles(RESET_EXIT_CYCLES + 2);
+
+      offset = int'(list_due - reset_p);
+      expected = offset <= 2 ? 2 : 0;
+      if (east_beats - beats_before != expected)
+        fail($sformatf("east list with beat 0 due in cycle %s of a core reset: %0d beats sent, expected %0d",
+                       edge_name(offset), east_beats - beats_before, expected));
+      if (offset >= -2 && offset <= 6)
+        covered[offset + 2] = 1;
+      expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a core reset with a list due");
+      check_counts(0, 0);
+      clear_errors();
+    end
+    for (int k = -2; k <= 5; k++)
+      if (!covered[k + 2])
+        fail($sformatf("no core reset met a list with beat 0 due in cycle %s", edge_name(k)));
+  endtask
+
+  // Fabric resets just after a report was seen, while lists go on. Nothing reported before a
+  // fabric reset is reported again after it.
+  task automatic run_fabric_report();
+    int swap_id;
+    int cases;
+    tile_queries(0, 14, seed, swap_id);
+    expect_outcome(swap_id, ACCEPTED, "swap");
+    cases = 0;
+    for (int c = 0; c < 12; c++) begin
+      int sights_before;
+      longint list_due;
+
+      // the reset comes near a list's beats
+      while (passes.size() == 0 || passes[0].first_read + LAST_READ_EDGES + EAST_EDGES < core_cycle + 40)
+        @(negedge core_clk);
+      list_due = passes[0].first_read + LAST_READ_EDGES + EAST_EDGES;
+      wait_edge(list_due - 12 - c % 6);
+
+      sights_before = sights;
+      sight_bits = 6'h01;
+      sight_resets = 1;
+      sight_delay = c % 3;
+      sight_length = 1 + c / 3;
+      fork
+        ahb_poll(ERROR_ADDRESS, 48);
+        begin
+          wait_cycles(1 + c % 4);
+          void'(queue_event_query());
+        end
+      join
+      sight_bits = '0;
+      if (sights != sights_before)
+        cases++;
+      expect_errors(6'h00, "ERROR after a fabric reset that followed a report");
+      expect_register(STATUS_ADDRESS, 32'h0000_000B, "STATUS after a fabric reset in a pass");
+    end
+    if (cases != 12)
+      fail($sformatf("a fabric reset followed a seen report in %0d cases of 12", cases));
+    wait_quiet();
+    expect_errors(6'h00, "ERROR at the end");
+    check_counts(14, 14);
+  endtask
+
+  // Reports against clears in every order, clears against both resets, accesses in the first
+  // cycle after each reset, and events around a core reset
+  task automatic run_report_order();
+    int swap_id;
+    int id;
+    int orders [3];
+    int pending_cases;
+    bit [10:0] leads_covered;
+    bit [4:0] late_phases [2];
+    int late_reported;
+    logic [4:0] tile;
+
+    tile_queries(0, 12, seed, swap_id);
+    expect_outcome(swap_id, ACCEPTED, "swap");
+
+    // one event against a clear at every offset
+    orders = '{0, 0, 0};
+    for (int c = 0; c < 16; c++) begin
+      int order;
+      clear_errors();
+      fork
+        begin
+          for (int i = 0; i < 9; i++)
+            ahb_queue_transfer(0, ERROR_ADDRESS, 32'h0);
+          ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_0001);
+          for (int i = 0; i < 24; i++)
+            ahb_queue_transfer(0, ERROR_ADDRESS, 32'h0);
+          ahb_wait();
+        end
+        begin
+          wait_cycles(8 + c);
+          id = queue_event_query();
+        end
+      join
+      order = clear_order(QUERY_FRAME, last_clear_time());
+      if (order >= 0)
+        orders[order]++;
+    end
+    $display("clear against one report: %0d before, %0d at the same edge, %0d after", orders[0], orders[1], orders[2]);
+    for (int k = 0; k < 3; k++)
+      if (orders[k] == 0)
+        fail($sformatf("no report came %s a clear", k == 0 ? "before" : k == 1 ? "at the edge of" : "after"));
+
+    // a clear while a further report is pending: the bit is set again
+    pending_cases = 0;
+    for (int c = 0; c < 4; c++) begin
+      longint first;
+      realtime clear_time;
+      bit set_again;
+      int sights_before;
+      clear_errors();
+      sights_before = sights;
+      sight_bits = 6'h01;
+      sight_resets = 0;
+      fork
+        ahb_poll(ERROR_ADDRESS, 40);
+        begin
+          id = queue_event_query();
+          wait_event_edge(id, first);
+          wait_edge(first + 1 + c);
+          id = queue_event_query();
+        end
+      join
+      sight_bits = '0;
+      if (sights == sights_before) begin
+        fail("a report was not seen before the clear of a pending one");
+        continue;
+      end
+      clear_time = last_clear_time();
+      set_again = 0;
+      foreach (error_read_times[i])
+        if (error_read_times[i] > clear_time && error_read_values[i][QUERY_FRAME] &&
+            error_read_times[i] <= event_early[query_event[id]] + further_bound() + fabric_period)
+          set_again = 1;
+      if (!set_again)
+        fail($sformatf("ERROR bit 0 not set again by a report pending at the clear at %0.3f ns", clear_time));
+      else
+        pending_cases++;
+    end
+    if (pending_cases == 0)
+      fail("no clear met a pending report");
+
+    // a fabric reset soon after a report is seen, with a further event of the class pending: the
+    // pending event is reported within the further bound from the later of its beat and the
+    // reset's end
+    for (int c = 0; c < 3; c++) begin
+      longint first;
+      int sights_before;
+      int pending;
+      realtime ended;
+      realtime due;
+      bit shown;
+      clear_errors();
+      sights_before = sights;
+      sight_bits = 6'h01;
+      sight_resets = 1;
+      sight_delay = c % 2;
+      sight_length = 1 + c;
+      fork
+        ahb_poll(ERROR_ADDRESS, 50);
+        begin
+          id = queue_event_query();
+          wait_event_edge(id, first);
+          wait_edge(first + 1);
+          id = queue_event_query();
+        end
+      join
+      sight_bits = '0;
+      sight_resets = 0;
+      pending = query_event[id];
+      ended = last_before(fabric_reset_ends, NEVER);
+      if (sights == sights_before || ended < event_early[pending]) begin
+        fail("a fabric reset did not follow a seen report with a further one pending");
+        continue;
+      end
+      due = (event_late[pending] > ended ? event_late[pending] : ended) + further_bound();
+      shown = 0;
+      foreach (error_read_times[i])
+        if (error_read_times[i] > ended && error_read_times[i] <= due + fabric_period &&
+            error_read_values[i][QUERY_FRAME])
+          shown = 1;
+      if (!shown)
+        fail($sformatf("event pending at the fabric reset ending at %0.3f ns not reported by %0.3f ns", ended, due));
+    end
+
+    // a clear before a fabric reset, a clear lost in one, and a clear and reads in the first
+    // cycle after one; an event inside each reset is reported once after it
+    for (int c = 0; c < 3; c++) begin
+      clear_errors();
+      id = queue_event_query();
+      expect_errors(6'h01, "event before a fabric reset");
+      if (c == 1) begin
+        reset_in_write = 1;
+        ahb_write(ERROR_ADDRESS, 32'h0000_0001);
+      end else begin
+        ahb_write(ERROR_ADDRESS, 32'h0000_0001);
+        fabric_reset_assert();
+      end
+      repeat (2) @(negedge fabric_clk);
+      id = queue_event_query();
+      wait_judged(id);
+      repeat (2) @(negedge fabric_clk);
+      ahb_results = {};
+      if (c == 2)
+        ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F);
+      ahb_queue_transfer(0, ERROR_ADDRESS, 32'h0);
+      ahb_queue_transfer(0, ID_ADDRESS, 32'h0);
+      ahb_queue_transfer(0, STATUS_ADDRESS, 32'h0);
+      fabric_reset_release();
+      if (ahb_results.size() != (c == 2 ? 4 : 3) || ahb_results[$-1].data !== ID_VALUE)
+        fail("ID not read in the first cycles after a fabric reset");
+      ahb_poll(ERROR_ADDRESS, 20);
+      if (c != 2)
+        expect_errors(6'h01, "event inside a fabric reset");
+      ahb_write(ERROR_ADDRESS, 32'h0000_0001);
+      ahb_poll(ERROR_ADDRESS, 30);
+      expect_errors(6'h00, "ERROR after the report of an event inside a fabric reset was cleared");
+    end
+
+    // the passes go on, and no query is left to meet the emptied halves
+    while (query_open)
+      @(negedge core_clk);
+    query_fifo = {};
+
+    // a clear during a core reset, and a clear and reads in the first cycle after one
+    for (int c = 0; c < 2; c++) begin
+      clear_errors();
+      id = queue_event_query();
+      expect_errors(6'h01, "event before a core reset");
+      core_reset_assert(0.3 + 0.4 * c);
+      wait_cycles(8);
+      if (c == 0) begin
+        ahb_write(ERROR_ADDRESS, 32'h0000_0001);
+        expect_errors(6'h00, "ERROR cleared during a core reset");
+      end
+      fork
+        core_reset_release(0.2 + 0.5 * c);
+        begin
+          @(posedge core_rst_n);
+          ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_0001);
+          ahb_queue_transfer(0, ERROR_ADDRESS, 32'h0);
+          ahb_queue_transfer(0, ID_ADDRESS, 32'h0);
+          ahb_wait();
+          if (ahb_results[$].data !== ID_VALUE)
+            fail("ID in the first cycle after a core reset");
+        end
+      join
+      expect_errors(6'h00, "ERROR after a clear in the first cycle after a core reset");
+      expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a core reset");
+    end
+
+    // events around a core reset, with a refill streaming, at every phase of the fabric clock
+    leads_covered = '0;
+    late_phases = '{0, 0};
+    late_reported = 0;
+    for (int c = 0; c < 24; c++) begin
+      int leads [24] = '{30, 10, 7, 6, 6, 6, 6, 6, 5, 4, 3, 2, 1, 0, -1, -1, -1, -1, -1, -2, -2, -2, -2, -2};
+      int lead;
+      int phase;
+      realtime after_edge;
+      longint target;
+      logic [31:0] data;
+      clear_errors();
+      queue_refill(1);
+      wait_cycles(40 + c);
+      target = edge_count + 12 + (leads[c] > 0 ? leads[c] : 0);
+      fork
+        ahb_poll(ERROR_ADDRESS, 40);
+        begin
+          wait_edge(target - leads[c] - 2);
+          @(posedge core_clk);
+          #(core_period * 0.1);
+          id = queue_event_query();
+        end
+        begin
+          wait_edge(target - 2);
+          core_reset_assert(0.2 + 0.03 * c);
+          wait_edge(reset_p + 2);
+          key_fifo = {};
+          wait_cycles(12);
+          core_reset_release(0.45);
+        end
+      join
+      wait_cycles(RESET_EXIT_CYCLES + 2);
+      lead = int'(reset_p - event_edge[query_event[id]]);
+      wait_settled();
+      ahb_read(ERROR_ADDRESS, data);
+      if (lead >= 6 && data[QUERY_FRAME] !== 1'b1)
+        fail($sformatf("event from a beat at edge %s of a core reset not reported", edge_name(-lead)));
+      if (lead <= -2 && data[QUERY_FRAME] !== 1'b0)
+        fail($sformatf("event from a beat at edge %s of a core reset reported", edge_name(-lead)));
+      after_edge = event_early[query_event[id]] - last_before(error_read_times, event_early[query_event[id]]);
+      phase = int'($floor(after_edge / (fabric_period / 5.0)));
+      if ((lead == -1 || lead == -2) && phase >= 0 && phase < 5)
+        late_phases[-1 - lead][phase] = 1;
+      if (lead == -1 && data[QUERY_FRAME] === 1'b1)
+        late_reported++;
+      $display("event at edge %s of a core reset, %0.3f ns after the last fabric edge: ERROR bit %b",
+               edge_name(-lead), after_edge, data[QUERY_FRAME]);
+      if (lead >= -2 && lead <= 8)
+        leads_covered[lead + 2] = 1;
+    end
+    for (int k = -2; k <= 6; k++)
+      if (!leads_covered[k + 2])
+        fail($sformatf("no event came at edge %s of a core reset", edge_name(-k)));
+    for (int k = 0; k < 2; k++)
+      for (int f = 0; f < 5; f++)
+        if (!late_phases[k][f])
+          fail($sformatf("no event at edge P+%0d of a core reset came %0.1f to %0.1f ns after a fabric edge",
+                         k + 1, f * fabric_period / 5.0, (f + 1) * fabric_period / 5.0));
+    $display("events at edge P+1 of a core reset reported: %0d of 5", late_reported);
+
+    // An event still pending behind a report of its class at edge P + 3 is never reported. The
+    // report is surely still in progress at P + 3 when its bit is set at a fabric edge at or after
+    // P + 3, which the reads of every fabric cycle show exactly; only those cases are judged.
+    pending_cases = 0;
+    for (int c = 0; c < 12; c++) begin
+      longint first;
+      longint second;
+      int sights_before;
+      int lead;
+      realtime set_edge;
+      realtime edge_p3;
+      bit judged;
+      lead = 4 + c % 3;
+      clear_errors();
+      queue_refill(1);
+      wait_cycles(40 + c / 3);
+      sights_before = sights;
+      sight_bits = 6'h01;
+      sight_resets = 0;
+      fork
+        ahb_poll(ERROR_ADDRESS, 60);
+        begin
+          id = queue_event_query();
+          wait_event_edge(id, first);
+          wait_edge(first + 1);
+          id = queue_event_query();
+          wait_event_edge(id, second);
+          wait_edge(first + lead - 2);
+          core_reset_assert(0.35);
+          wait_edge(reset_p + 2);
+          key_fifo = {};
+          wait_cycles(10);
+          core_reset_release(0.45);
+        end
+      join
+      sight_bits = '0;
+      wait_cycles(RESET_EXIT_CYCLES + 2);
+      if (reset_p - first != lead || second >= reset_p)
+        fail($sformatf("pending event case not reached: events at P-%0d and P-%0d, expected the first at P-%0d",
+                       reset_p - first, reset_p - second, lead));
+      edge_p3 = core_reset_p_times[$] + 3 * core_period;
+      set_edge = sights == sights_before ? -NEVER : last_before(error_read_times, sight_time);
+      judged = set_edge >= edge_p3 - 0.001 && sight_time - set_edge < 1.5 * fabric_period;
+      ahb_poll(ERROR_ADDRESS, 20);
+      if (judged) begin
+        pending_cases++;
+        expect_errors(6'h00, $sformatf("event at P-%0d pending behind the report of one at P-%0d, its bit set %0.3f ns after P+3",
+                                       reset_p - second, lead, set_edge - edge_p3));
+      end
+      $display("event at P-%0d behind the report of one at P-%0d: first bit %s, pending event %s",
+               reset_p - second, lead,
+               sights == sights_before ? "not seen" : $sformatf("set %0.3f ns after P+3", set_edge - edge_p3),
+               judged ? "judged" : "not judged");
+    end
+    if (pending_cases < 2)
+      fail($sformatf("only %0d events were pending behind a report still in progress at P+3", pending_cases));
+
+    // both halves are empty after the resets
+    source.generate_tile(2);
+    queue_refill(2);
+    tile = source.below(32);
+    swap_id = queue_query(source.random_query(seed, tile, 1, 2), 1);
+    id = queue_query(source.random_query(seed + 1, tile, 0, 2));
+    expect_outcome(swap_id, ACCEPTED, "swap after the resets");
+    wait_quiet();
+    expect_errors(6'h00, "ERROR at the end");
+    check_counts(2, 2);
+  endtask
+
   // Replay of the reference model's cases: scores, then tiles and their lists
   logic [1599:0] score_records [4096];
   logic [255:0] vector_keys [KEY_BEATS];
@@ -2480,7 +3308,7 @@ module selenge_idx_tb;
         run_workload();
       end
       "core_reset": begin
-        cycle_limit = 16000;
+        cycle_limit = 32000;
         run_core_reset();
       end
       "fabric_reset": begin
@@ -2495,6 +3323,18 @@ module selenge_idx_tb;
         cycle_limit = 16000;
         run_crossing();
       end
+      "list_cut": begin
+        cycle_limit = 32000;
+        run_list_cut();
+      end
+      "fabric_report": begin
+        cycle_limit = 14000;
+        run_fabric_report();
+      end
+      "report_order": begin
+        cycle_limit = 40000;
+        run_report_order();
+      end
       "vectors": begin
         cycle_limit = 16000;
         run_vectors();
