--- a/designs/selenge_idx.json
+++ b/designs/selenge_idx.json
@@ -66,7 +66,7 @@
       "+test=workload",
       "+test=core_reset +seed=4 +start=core_first +verilator+rand+reset+2",
       "+test=fabric_reset +seed=5 +start=fabric_first +verilator+rand+reset+2",
-      "+test=errors +seed=6",
+      "+test=errors +seed=6 +then=count_reset",
       "+test=crossing +seed=7 +fabric_ppm=2000",
       "+test=vectors",
       "+test=list_cut +seed=8",
--- a/tb/selenge_idx_tb.sv
+++ b/tb/selenge_idx_tb.sv
@@ -59,6 +59,7 @@
   real fabric_ppm = 0.0;
   longint cycle_limit = 30000;
   string start_order = "both";
+  string then_test = "";
 
   // Clock halves in whole picoseconds. The simulator rounds every delay to the timescale's
   // precision, so two equal halves of 0.909 ns would run the core clock at 0.910 ns while the
@@ -94,6 +95,7 @@
     if ($value$plusargs("fabric_phase_ns=%f", number))
       fabric_phase = number;
     void'($value$plusargs("start=%s", start_order));
+    void'($value$plusargs("then=%s", then_test));
   endtask
 
   // ---------------------------------------------------------------- Pins
@@ -1867,10 +1869,21 @@
                      name, data, read_time, bound));
   endfunction
 
+  // Register reads kept for the count test, in the order of their data phases
+  bit keep_reads = 0;
+  int kept_words[$];
+  logic [31:0] kept_data[$];
+  realtime kept_times[$];
+
   logic [31:0] register_value [5];
 
   function automatic void check_register(logic [11:0] address, logic [31:0] data, realtime read_time);
     register_value[address[4:2]] = data;
+    if (keep_reads) begin
+      kept_words.push_back(address[11:2]);
+      kept_data.push_back(data);
+      kept_times.push_back(read_time);
+    end
     case (address[11:2])
       10'd0: if (data !== ID_VALUE) fail($sformatf("ID read %08h", data));
       10'd1: check_status_read(data, read_time);
@@ -3352,6 +3365,358 @@
     check_counts(2, 2);
   endtask
 
+  // ---------------------------------------------------------------- Count handshake around a core reset
+
+  // The count crossing as the bench reckons it from the pins: core_rst_n through the two-stage
+  // synchronizer and the reset register, the request, its two stages into the fabric, the
+  // fabric's capture flag and the acknowledge's two stages back to the core
+  typedef struct packed {
+    logic reset_1;
+    logic reset_2;
+    logic reset;
+    logic request;
+    logic acknowledge_1;
+    logic acknowledge;
+    logic request_1;
+    logic request_fabric;
+    logic seen;
+  } handshake_t;
+
+  // Windows of a request's handshake that edge P + 3 of a core reset can meet
+  localparam int WINDOW_IDLE = 0;
+  localparam int WINDOW_UNSEEN = 1;
+  localparam int WINDOW_SYNCHRONIZED = 2;
+  localparam int WINDOW_CAPTURED = 3;
+
+  function automatic string window_name(int window);
+    case (window)
+      WINDOW_UNSEEN: return "before the fabric sees the request";
+      WINDOW_SYNCHRONIZED: return "between the request's synchronizer and the capture";
+      WINDOW_CAPTURED: return "after the capture, before the acknowledge returns";
+      default: return "with no request in flight";
+    endcase
+  endfunction
+
+  function automatic handshake_t handshake_core_edge(handshake_t state, logic reset_pin);
+    handshake_t next;
+    next = state;
+    next.reset_1 = reset_pin;
+    next.reset_2 = state.reset_1;
+    next.reset = !state.reset_2;
+    next.request = state.reset ? 1'b0 : !state.acknowledge;
+    next.acknowledge_1 = state.request_fabric;
+    next.acknowledge = state.acknowledge_1;
+    return next;
+  endfunction
+
+  function automatic handshake_t handshake_fabric_edge(handshake_t state, logic reset_pin);
+    handshake_t next;
+    next = state;
+    next.request_1 = state.request;
+    next.request_fabric = state.request_1;
+    next.seen = reset_pin ? state.request_fabric : 1'b0;
+    return next;
+  endfunction
+
+  function automatic int handshake_window(handshake_t state);
+    if (state.request && !state.request_fabric)
+      return WINDOW_UNSEEN;
+    if (state.request_fabric && !state.seen)
+      return WINDOW_SYNCHRONIZED;
+    if (state.request || state.acknowledge)
+      return WINDOW_CAPTURED;
+    return WINDOW_IDLE;
+  endfunction
+
+  // The crossing's flops, each written by the block of its own clock
+  logic crossing_reset_1 = 1'b0;
+  logic crossing_reset_2 = 1'b0;
+  logic crossing_reset = 1'b0;
+  logic crossing_request = 1'b0;
+  logic crossing_acknowledge_1 = 1'b0;
+  logic crossing_acknowledge = 1'b0;
+  logic crossing_request_1 = 1'b0;
+  logic crossing_request_fabric = 1'b0;
+  logic crossing_seen = 1'b0;
+
+  function automatic handshake_t handshake_now();
+    return {crossing_reset_1, crossing_reset_2, crossing_reset, crossing_request, crossing_acknowledge_1,
+            crossing_acknowledge, crossing_request_1, crossing_request_fabric, crossing_seen};
+  endfunction
+
+  // The window at edge P + 3 of the last core reset, the first edge at which the reset register is high
+  int reset_window = -1;
+  realtime reset_window_time = 0.0;
+  realtime reset_window_after = 0.0;
+  bit reset_window_first_stage = 0;
+  bit crossing_in_reset = 0;
+
+  always @(posedge core_clk) begin
+    handshake_t state;
+    handshake_t next;
+    state = handshake_now();
+    next = handshake_core_edge(state, core_rst_n);
+    if (state.reset && !crossing_in_reset) begin
+      reset_window = handshake_window(state);
+      reset_window_time = $realtime;
+      reset_window_after = $realtime - last_fabric_edge;
+      reset_window_first_stage = state.request_1;
+    end
+    crossing_in_reset = state.reset;
+    crossing_reset_1 <= next.reset_1;
+    crossing_reset_2 <= next.reset_2;
+    crossing_reset <= next.reset;
+    crossing_request <= next.request;
+    crossing_acknowledge_1 <= next.acknowledge_1;
+    crossing_acknowledge <= next.acknowledge;
+  end
+
+  always @(posedge fabric_clk) begin
+    handshake_t next;
+    next = handshake_fabric_edge(handshake_now(), ahb_hresetn);
+    crossing_request_1 <= next.request_1;
+    crossing_request_fabric <= next.request_fabric;
+    crossing_seen <= next.seen;
+  end
+
+  // The window at each core edge from first on, before the edge, with both resets high. Fabric
+  // edges come from the two periods; one within a picosecond of a core edge comes after it.
+  function automatic void predict_windows(longint first, int count, output int windows[$]);
+    handshake_t state;
+    realtime core_time;
+    realtime fabric_time;
+    longint core_edge;
+    state = handshake_now();
+    core_time = last_core_edge + core_period;
+    fabric_time = last_fabric_edge + fabric_period;
+    core_edge = edge_count + 1;
+    windows = {};
+    while (core_edge < first + count) begin
+      if (fabric_time < core_time - 0.001) begin
+        state = handshake_fabric_edge(state, 1'b1);
+        fabric_time += fabric_period;
+      end else begin
+        handshake_t next;
+        if (core_edge >= first)
+          windows.push_back(handshake_window(state));
+        next = handshake_core_edge(state, 1'b1);
+        if (fabric_time <= core_time + 0.001) begin
+          handshake_t fabric_next;
+          fabric_next = handshake_fabric_edge(state, 1'b1);
+          next.request_1 = fabric_next.request_1;
+          next.request_fabric = fabric_next.request_fabric;
+          next.seen = fabric_next.seen;
+          fabric_time += fabric_period;
+        end
+        state = next;
+        core_time += core_period;
+        core_edge++;
+      end
+    end
+  endfunction
+
+  // One read a fabric cycle: STATUS until bit 4 has read 1, then a count and STATUS in turn, and a
+  // count in the first fabric cycle after core_rst_n rises
+  bit count_polling = 0;
+  realtime release_read_queued = 0.0;
+
+  function automatic bit kept_status_set();
+    foreach (kept_words[i])
+      if (kept_words[i] == STATUS_ADDRESS[11:2] && kept_data[i][4])
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic count_poll(bit lists_first);
+    int counts;
+    bit status_next;
+    bit low_seen;
+    bit released;
+    bit release_due;
+    counts = lists_first ? 1 : 0;
+    status_next = 0;
+    low_seen = 0;
+    released = 0;
+    release_due = 0;
+    while (count_polling) begin
+      if (core_rst_n === 1'b0)
+        low_seen = 1;
+      if (low_seen && core_rst_n === 1'b1 && !released) begin
+        released = 1;
+        release_due = 1;
+        release_read_queued = $realtime;
+      end
+      if (ahb_queue.size() == 0) begin
+        if (release_due || (kept_status_set() && !status_next)) begin
+          ahb_queue_transfer(0, counts % 2 == 0 ? PASS_COUNT_ADDRESS : LIST_COUNT_ADDRESS, 32'h0);
+          counts++;
+          release_due = 0;
+          status_next = 1;
+        end else begin
+          ahb_queue_transfer(0, STATUS_ADDRESS, 32'h0);
+          status_next = 0;
+        end
+      end
+      @(posedge fabric_clk);
+    end
+    ahb_wait();
+  endtask
+
+  // Core resets of 8 to 10 cycles placed so that edge P + 3, where the reset clears the count
+  // request, meets each window of the request's handshake at its first and at its last core edge.
+  // Each reset comes in a pass after the first list of a new tile, so the counts are not zero.
+  // Reads of every fabric cycle check that PASS_COUNT and LIST_COUNT read 0 from the cycle after
+  // STATUS bit 4 first reads 1, in the first cycle after the reset ends and after bit 4 clears.
+  task automatic run_count_reset();
+    localparam int CASES = 6;
+    int hits [4];
+    int release_judged;
+    logic [31:0] counted;
+    int unsigned passes_before;
+    int unsigned lists_before;
+    hits = '{0, 0, 0, 0};
+    release_judged = 0;
+
+    // counts of the test before this one in the run, if any, which no core reset has cleared
+    wait_settled();
+    ahb_read(PASS_COUNT_ADDRESS, counted);
+    passes_before = counted;
+    ahb_read(LIST_COUNT_ADDRESS, counted);
+    lists_before = counted;
+    for (int c = 0; c < CASES; c++) begin
+      int slot_index;
+      int swap_id;
+      int id;
+      int wanted;
+      bit last_edge;
+      int hold;
+      int windows[$];
+      longint first;
+      longint target;
+      logic [4:0] tile;
+      realtime status_set;
+      realtime status_clear;
+      int after_clear;
+      int release_checked;
+      string position;
+      string stage;
+      string name;
+      string order;
+
+      slot_index = c % TILE_SLOTS;
+      source.generate_tile(slot_index, c % 2);
+      queue_refill(slot_index);
+      tile = source.below(32);
+      swap_id = queue_query(source.random_query(c, tile, 1, slot_index), 1);
+      id = queue_query(source.random_query(c + 1, tile, 0, slot_index));
+      expect_outcome(swap_id, ACCEPTED, "swap before a count reset");
+      expect_outcome(id, ACCEPTED, "query behind it");
+      wait_edge(query_first_read[swap_id] + LAST_READ_EDGES + EAST_EDGES + 2);
+      check_counts(passes_before + 2, lists_before + 1);
+      passes_before = 0;
+      lists_before = 0;
+
+      // P + 3 at the first or last core edge of the wanted window, within 40 edges
+      wanted = 1 + c % 3;
+      last_edge = c >= 3;
+      hold = 8 + c % 3;
+      first = edge_count + 6;
+      predict_windows(first - 1, 42, windows);
+      target = -1;
+      for (int k = 1; k <= 40 && target < 0; k++)
+        if (windows[k] == wanted && windows[last_edge ? k + 1 : k - 1] != wanted)
+          target = first - 1 + k;
+      if (target < 0) begin
+        fail($sformatf("bench: no core edge within 40 meets the %s edge of the window %s",
+                       last_edge ? "last" : "first", window_name(wanted)));
+        continue;
+      end
+
+      kept_words = {};
+      kept_data = {};
+      kept_times = {};
+      keep_reads = 1;
+      count_polling = 1;
+      fork
+        count_poll(c % 2);
+        begin
+          wait_edge(target - 5);
+          core_reset_assert(0.2 + 0.1 * c);
+          wait_edge(reset_p + hold - 2);
+          core_reset_release(0.3 + 0.1 * c);
+          repeat (14) @(posedge fabric_clk);
+          count_polling = 0;
+        end
+      join
+      keep_reads = 0;
+
+      if (reset_p + 3 != target)
+        fail($sformatf("bench: edge P+3 of the count reset at edge %0d, not %0d", reset_p + 3, target));
+      if (reset_window != wanted)
+        fail($sformatf("bench: the count reset met the window %s, not %s", window_name(reset_window), window_name(wanted)));
+      hits[reset_window]++;
+      position = last_edge ? "last" : "first";
+      stage = "";
+      if (reset_window == WINDOW_UNSEEN)
+        stage = reset_window_first_stage ? ", its first stage already taken" : ", not yet sampled";
+      $display("count reset %0d of %0d cycles: P+3 at %0.3f ns, %0.3f ns after a fabric edge, at the %s core edge %s%s",
+               c, hold, reset_window_time, reset_window_after, position, window_name(reset_window), stage);
+
+      // the reads around the reset
+      status_set = NEVER;
+      status_clear = NEVER;
+      after_clear = 0;
+      release_checked = 0;
+      foreach (kept_times[i]) begin
+        if (kept_words[i] == STATUS_ADDRESS[11:2]) begin
+          if (kept_data[i][4] && status_set == NEVER)
+            status_set = kept_times[i];
+          if (!kept_data[i][4] && status_set != NEVER && status_clear == NEVER)
+            status_clear = kept_times[i];
+          continue;
+        end
+        name = kept_words[i] == PASS_COUNT_ADDRESS[11:2] ? "PASS_COUNT" : "LIST_COUNT";
+        if (kept_times[i] > status_set && kept_data[i] !== 32'h0)
+          fail($sformatf("%s read %0d at %0.3f ns after STATUS bit 4 read 1 at %0.3f ns, with no pass since the core reset",
+                         name, kept_data[i], kept_times[i], status_set));
+        if (kept_times[i] > release_read_queued && release_checked == 0) begin
+          release_checked = 1;
+          if (kept_times[i] > status_set)
+            release_judged++;
+          order = "before";
+          if (kept_times[i] > status_set)
+            order = "after";
+          $display("  %s read %0d at %0.3f ns, in the first fabric cycle after core_rst_n rose, %s STATUS bit 4 read 1",
+                   name, kept_data[i], kept_times[i], order);
+        end
+        if (kept_times[i] > status_clear)
+          after_clear++;
+      end
+      if (status_set == NEVER)
+        fail("STATUS bit 4 never read 1 in a core reset of the count test");
+      else if (status_clear == NEVER || after_clear == 0)
+        fail("bench: no count read after STATUS bit 4 cleared");
+      else
+        $display("  STATUS bit 4 read 1 from %0.3f ns and 0 again at %0.3f ns, %0d count reads after it",
+                 status_set, status_clear, after_clear);
+      if (release_checked == 0)
+        fail("bench: no count read in the first fabric cycle after core_rst_n rose");
+
+      wait_cycles(RESET_EXIT_CYCLES + 2);
+      expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a count reset");
+      check_counts(0, 0);
+      clear_errors();
+    end
+
+    for (int w = WINDOW_UNSEEN; w <= WINDOW_CAPTURED; w++) begin
+      $display("window %s: %0d count resets", window_name(w), hits[w]);
+      if (hits[w] == 0)
+        fail($sformatf("no count reset met the window %s", window_name(w)));
+    end
+    $display("count reads in the first fabric cycle after a count reset: %0d of %0d after STATUS bit 4 read 1",
+             release_judged, CASES);
+  endtask
+
   // Replay of the reference model's cases: scores, then tiles and their lists
   logic [1599:0] score_records [4096];
   logic [255:0] vector_keys [KEY_BEATS];
@@ -3520,10 +3885,24 @@
         cycle_limit = 16000;
         run_vectors();
       end
+      "count_reset": begin
+        cycle_limit = 20000;
+        run_count_reset();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_quiet();
     wait_settled();
+
+    // A second test in the same run
+    if (then_test == "count_reset") begin
+      cycle_limit += 20000;
+      run_count_reset();
+      wait_quiet();
+      wait_settled();
+    end else if (then_test != "") begin
+      fail($sformatf("unknown test %s", then_test));
+    end
     finish_run();
   end
 
