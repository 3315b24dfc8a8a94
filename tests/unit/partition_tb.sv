// Testbench of score_partition at its ports: refills of both halves, passes
// back to back and with gaps, refill beats that meet macro reads, query_half
// moving between starts, and a reset in the middle of a pass. Every score is
// checked against the bit-exact reference at its exact edge, and every clock
// gate and macro enable against the pass and refill timing. Both outputs must
// be 0 after every reset edge.
`timescale 1ns / 1ps

module partition_tb;
  import selenge_pkg::*;
  import score_reference::*;

  typedef struct {
    vector_t     head0;
    vector_t     head1;
    logic [15:0] weight0;
    logic [15:0] weight1;
  } query_t;

  logic                        clock = 1'b0;
  logic                        reset_n = 1'b0;
  logic                        query_start = 1'b0;
  logic                        query_half = 1'b0;
  logic [COLUMNS*8-1:0]        query_chunk = '0;
  logic [BF16_BITS-1:0]        query_weight = '0;
  logic                        refill_valid = 1'b0;
  logic [KEY_ADDRESS_BITS-1:0] refill_address = '0;
  logic [BEAT_BITS-1:0]        refill_beat = '0;
  logic [REFILL_BITS-1:0]      refill_data = '0;
  logic                        score_valid;
  logic [BF16_BITS-1:0]        score_value;
  logic [1:0]                  scan_out;

  always #0.5 clock = ~clock;

  score_partition u_score_partition (
    .core_clk       (clock),
    .core_rst_n     (reset_n),
    .query_start    (query_start),
    .query_half     (query_half),
    .query_chunk    (query_chunk),
    .query_weight   (query_weight),
    .refill_valid   (refill_valid),
    .refill_address (refill_address),
    .refill_beat    (refill_beat),
    .refill_data    (refill_data),
    .score_valid    (score_valid),
    .score_value    (score_value),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Keys as the bench wrote them, per half and row
  vector_t keys [2][ROWS];

  // Edge count. Pins driven after edge n are taken by the input registers at
  // edge n+1.
  longint cycle = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Expected scores with the edge at which each must appear
  logic [15:0] expected [$];
  longint      due [$];
  int          checked = 0;
  int          failed = 0;
  int          holds = 0;

  always @(posedge clock) begin
    #0.1;
    if (score_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $error("score_valid with nothing expected at edge %0d", cycle);
      end else begin
        logic [15:0] value;
        longint      when;
        value = expected.pop_front();
        when = due.pop_front();
        checked++;
        if (when != cycle || score_value !== value) begin
          failed++;
          $error("score %04h at edge %0d, expected %04h at edge %0d", score_value, cycle, value, when);
        end
      end
    end else if (due.size() != 0 && due[0] < cycle) begin
      failed++;
      $error("no score at edge %0d", due[0]);
      void'(expected.pop_front());
      void'(due.pop_front());
    end
    if (u_score_partition.u_key_store.hold_load) begin
      holds++;
    end
  end

  // Clock gates and macro enables. Every gate must clock at each edge that a
  // partition reset acts on. Outside reset, the query, product, key, hold and
  // macro gates clock exactly at the edges that load their registers, the
  // macros are enabled exactly on row reads and refill writes, and the other
  // pipeline gates stay off at edges where no pass is in flight. A gate is seen
  // at its gated clock.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int LAST_SCORE = CHUNKS * (ROWS - 1) + 14 + (CHUNKS - 4);
  localparam int QUERY_GATE = 0;
  localparam int PRODUCT_GATE = 1;
  localparam int HOLD_GATE = 2;
  localparam int KEY_GATE = 3;
  localparam int MACRO_GATE = KEY_GATE + KEY_MACROS / 2;
  localparam int PIPELINE_GATE = MACRO_GATE + KEY_MACROS;
  localparam int GATES = PIPELINE_GATE + 13;

  longint                pass_read [$];
  longint                pass_cut [$];
  logic [KEY_MACROS-1:0] write_due [longint];
  bit                    hold_due [longint];
  logic [GATES-1:0]      fired = '0;
  logic                  reset_before;
  logic [KEY_MACROS-1:0] enable_before;
  logic [KEY_MACROS-1:0] write_before;
  bit                    gates_armed = 1'b0;
  int                    gate_errors = 0;
  int                    gate_edges = 0;

  always @(posedge u_score_partition.query_clock) fired[QUERY_GATE] = 1'b1;
  always @(posedge u_score_partition.u_dot_product.product_clock) fired[PRODUCT_GATE] = 1'b1;
  always @(posedge u_score_partition.u_key_store.hold_clock) fired[HOLD_GATE] = 1'b1;

  for (genvar group = 0; group < KEY_MACROS / 2; group++) begin : g_key_watch
    always @(posedge u_score_partition.u_key_store.key_clock[group]) fired[KEY_GATE + group] = 1'b1;
  end

  always @(posedge u_score_partition.u_key_store.u_key_ram_0.macro_clock) fired[MACRO_GATE + 0] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_1.macro_clock) fired[MACRO_GATE + 1] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_2.macro_clock) fired[MACRO_GATE + 2] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_3.macro_clock) fired[MACRO_GATE + 3] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_4.macro_clock) fired[MACRO_GATE + 4] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_5.macro_clock) fired[MACRO_GATE + 5] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_6.macro_clock) fired[MACRO_GATE + 6] = 1'b1;
  always @(posedge u_score_partition.u_key_store.u_key_ram_7.macro_clock) fired[MACRO_GATE + 7] = 1'b1;

  always @(posedge u_score_partition.u_dot_product.stage_a_clock) fired[PIPELINE_GATE + 0] = 1'b1;
  always @(posedge u_score_partition.u_dot_product.stage_b_clock) fired[PIPELINE_GATE + 1] = 1'b1;
  always @(posedge u_score_partition.u_dot_product.stage_c_clock) fired[PIPELINE_GATE + 2] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.weight0_clock) fired[PIPELINE_GATE + 3] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.weight1_clock) fired[PIPELINE_GATE + 4] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_plan_gate.gated_clock) fired[PIPELINE_GATE + 5] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_product_gate.gated_clock) fired[PIPELINE_GATE + 6] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_stage9_gate.gated_clock) fired[PIPELINE_GATE + 7] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_stage10_gate.gated_clock) fired[PIPELINE_GATE + 8] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_stage11_gate.gated_clock) fired[PIPELINE_GATE + 9] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_stage12_gate.gated_clock) fired[PIPELINE_GATE + 10] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_stage13_gate.gated_clock) fired[PIPELINE_GATE + 11] = 1'b1;
  always @(posedge u_score_partition.u_score_unit.u_output_gate.gated_clock) fired[PIPELINE_GATE + 12] = 1'b1;

  // Reset and macro pins as the coming edge takes them
  always @(negedge clock) begin
    reset_before = u_score_partition.reset_n;
    enable_before = {u_score_partition.u_key_store.u_key_ram_7.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_6.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_5.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_4.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_3.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_2.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_1.u_macro.ce_in,
                     u_score_partition.u_key_store.u_key_ram_0.u_macro.ce_in};
    write_before = {u_score_partition.u_key_store.u_key_ram_7.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_6.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_5.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_4.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_3.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_2.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_1.u_macro.we_in,
                    u_score_partition.u_key_store.u_key_ram_0.u_macro.we_in};
  end

  // Edge n is offset first to last of some pass that no reset has cut
  function automatic bit in_pass(input longint n, input int first, input int last, input int step = 1);
    foreach (pass_read[p]) begin
      if (n < pass_cut[p] && n >= pass_read[p] + first && n <= pass_read[p] + last &&
          (n - pass_read[p] - first) % step == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit read_edge(input longint n);
    return in_pass(n, 0, CHUNKS * (ROWS - 1), CHUNKS);
  endfunction

  task automatic gate_error(input string message);
    gate_errors++;
    if (gate_errors <= 20) begin
      $error("edge %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clock) begin
    logic [GATES-1:0]      expected_gates;
    logic [GATES-1:0]      checked_gates;
    logic [KEY_MACROS-1:0] expected_write;
    logic [KEY_MACROS-1:0] expected_enable;
    bit                    read;
    #0.1;
    if (reset_before === 1'b0) begin
      gates_armed = 1'b1;
    end
    if (gates_armed) begin
      gate_edges++;
      if (reset_before !== 1'b1) begin

        // Reset: every gate clocks, passes in flight are abandoned and
        // writes still due are lost
        if (fired !== {GATES{1'b1}}) begin
          gate_error($sformatf("gates %b did not clock in reset", ~fired));
        end
        foreach (pass_cut[p]) begin
          if (pass_cut[p] == NEVER && pass_read[p] + LAST_SCORE >= cycle) begin
            pass_cut[p] = cycle;
          end
        end
        write_due.delete();
        hold_due.delete();
      end else begin
        read = read_edge(cycle);
        expected_write = write_due.exists(cycle) ? write_due[cycle] : '0;
        expected_enable = {KEY_MACROS{read}} | expected_write;

        expected_gates = '0;
        expected_gates[QUERY_GATE] = in_pass(cycle, 1, CHUNKS * ROWS);
        expected_gates[PRODUCT_GATE] = in_pass(cycle, 2, CHUNKS * ROWS + 1);
        expected_gates[HOLD_GATE] = hold_due.exists(cycle);
        for (int group = 0; group < KEY_MACROS / 2; group++) begin
          expected_gates[KEY_GATE + group] = read_edge(cycle - 1);
        end
        expected_gates[MACRO_GATE +: KEY_MACROS] = expected_enable;

        // Pipeline gates are held only where no pass is in flight
        checked_gates = {GATES{1'b1}};
        if (in_pass(cycle, 0, LAST_SCORE)) begin
          checked_gates[GATES-1:PIPELINE_GATE] = '0;
        end

        if ((fired & checked_gates) !== (expected_gates & checked_gates)) begin
          gate_error($sformatf("gates clocked %b, expected %b (mask %b)", fired, expected_gates, checked_gates));
        end
        if (enable_before !== expected_enable || (write_before & enable_before) !== expected_write) begin
          gate_error($sformatf("macro enables %b writes %b, expected %b and %b", enable_before,
                               write_before & enable_before, expected_enable, expected_write));
        end

        // A beat taken at this edge is written at the next, or waits one edge
        // in the hold register when the next is a read
        if (refill_valid === 1'b1) begin
          logic [KEY_MACROS-1:0] macros;
          longint                write_edge;
          macros = KEY_MACROS'(2'b11) << (2 * refill_beat);
          write_edge = cycle + 1;
          if (read_edge(cycle + 1)) begin
            hold_due[cycle + 1] = 1'b1;
            write_edge = cycle + 2;
          end
          write_due[write_edge] = (write_due.exists(write_edge) ? write_due[write_edge] : '0) | macros;
        end
      end
      write_due.delete(cycle);
      hold_due.delete(cycle);
    end
    fired = '0;
  end

  // Both outputs are 0 after every edge at which the partition's reset acts,
  // whatever the last score was
  int reset_edges = 0;

  always @(posedge clock) begin
    #0.1;
    if (reset_before === 1'b0) begin
      reset_edges++;
      if (score_valid !== 1'b0 || score_value !== 16'h0000) begin
        failed++;
        $error("outputs %b %04h after reset edge %0d, expected 0 and 0000", score_valid, score_value, cycle);
      end
    end
  end

  // Drivers change pins a little after an edge, clear of the edge itself
  task automatic next_cycle();
    @(posedge clock);
    #0.2;
  endtask

  function automatic logic [7:0] random_e4m3(input int top_exponent, input int density);
    logic [7:0] value;
    if ($urandom_range(99) >= density) begin
      return {1'($urandom), 7'd0};
    end
    value = 8'($urandom);
    value[6:3] = 4'($urandom_range(top_exponent));
    if (value[6:0] == 7'h7F) begin
      value[0] = 1'b0;
    end
    return value;
  endfunction

  function automatic vector_t random_vector();
    vector_t vector;
    int top_exponent;
    int density;
    top_exponent = $urandom_range(15);
    density = $urandom_range(100);
    for (int value = 0; value < KEY_VALUES; value++) begin
      vector[value] = random_e4m3(top_exponent, density);
    end
    if ($urandom_range(40) == 0) begin
      vector[$urandom_range(KEY_VALUES - 1)] = 8'h7F;
    end
    return vector;
  endfunction

  function automatic query_t random_query();
    query_t query;
    query.head0 = random_vector();
    query.head1 = random_vector();
    query.weight0 = {1'($urandom), 8'($urandom_range(180, 60)), 7'($urandom)};
    query.weight1 = {1'($urandom), 8'($urandom_range(180, 60)), 7'($urandom)};
    return query;
  endfunction

  // Refill: four beats of one key on consecutive cycles, keys at least 16
  // cycles apart, run by its own process beside the passes
  logic refill_jobs [$];
  int   refill_gaps [$];
  int   refills_done = 0;

  task automatic start_refill(input logic half, input int extra_gap);
    refill_jobs.push_back(half);
    refill_gaps.push_back(extra_gap);
  endtask

  task automatic wait_refills(input int count);
    while (refills_done < count) begin
      next_cycle();
    end
  endtask

  task automatic refill_half(input logic half, input int extra_gap);
    for (int row = 0; row < ROWS; row++) begin
      vector_t key_values;
      logic [KEY_BITS-1:0] bits;
      key_values = random_vector();
      for (int value = 0; value < KEY_VALUES; value++) begin
        bits[8 * value +: 8] = key_values[value];
      end
      keys[half][row] = key_values;
      for (int beat = 0; beat < REFILL_BEATS; beat++) begin
        next_cycle();
        refill_valid <= 1'b1;
        refill_address <= {half, ROW_BITS'(row)};
        refill_beat <= BEAT_BITS'(beat);
        refill_data <= bits[REFILL_BITS * beat +: REFILL_BITS];
      end
      for (int gap = 0; gap < 12 + $urandom_range(extra_gap); gap++) begin
        next_cycle();
        refill_valid <= 1'b0;
        refill_address <= 'x;
        refill_beat <= 'x;
        refill_data <= 'x;
      end
    end
  endtask

  // A pass: query_start for one cycle after edge t (taken at S = t+1), chunks
  // from edge t+3 on. At 32 columns row r is read at S+2+4r and scored at
  // S+16+4r. The task returns after edge t+511, so that a pass called at once
  // after it starts exactly 512 cycles after this one. With reset_after set,
  // the core reset is pulsed for reset_cycles that many cycles after the start.
  // query_half is only defined with query_start: every second pass drives
  // random halves between starts, the others x
  int     passes_run = 0;

  query_t stream_queries [$];
  longint stream_edges [$];
  query_t stream_query;
  int     stream_position = CHUNKS * ROWS;

  task automatic run_pass(input logic half, input query_t query, input int reset_after = -1,
                         input int reset_cycles = 2);
    longint start_edge;
    next_cycle();
    query_start <= 1'b1;
    query_half <= half;
    start_edge = cycle + 1;
    pass_read.push_back(start_edge + 2);
    pass_cut.push_back(NEVER);
    $display("pass on half %0d: query_start taken at edge %0d", half, start_edge);
    for (int row = 0; row < ROWS; row++) begin
      expected.push_back(ordered_code(reference_bf16(query.head0, query.head1, keys[half][row], query.weight0,
                                                     query.weight1)));
      due.push_back(start_edge + 16 + (CHUNKS - 4) + CHUNKS * row);
    end
    stream_queries.push_back(query);
    stream_edges.push_back(cycle + 3);
    next_cycle();
    query_start <= 1'b0;
    query_half <= 1'bx;
    passes_run++;
    for (int wait_cycle = 2; wait_cycle < CHUNKS * ROWS; wait_cycle++) begin
      next_cycle();
      if (passes_run % 2 == 0) begin
        query_half <= 1'($urandom);
      end
      if (wait_cycle == reset_after) begin
        reset_n <= 1'b0;
        while (due.size() != 0 && due[$] > cycle + 1) begin
          void'(due.pop_back());
          void'(expected.pop_back());
        end
      end
      if (wait_cycle == reset_after + reset_cycles) begin
        reset_n <= 1'b1;
      end
    end
  endtask

  // Chunk stream: chunks 0 to CHUNKS-1 of every row, one a cycle
  always @(posedge clock) begin
    #0.3;
    if (stream_edges.size() != 0 && stream_edges[0] == cycle) begin
      stream_query = stream_queries.pop_front();
      void'(stream_edges.pop_front());
      stream_position = 0;
    end
    if (stream_position < CHUNKS * ROWS) begin
      for (int column = 0; column < COLUMNS; column++) begin
        int value;
        value = COLUMNS * (stream_position % CHUNKS) + column;
        query_chunk[8 * column +: 8] <= (value < KEY_VALUES) ? stream_query.head0[value] : stream_query.head1[value - KEY_VALUES];
      end
      query_weight <= (stream_position % CHUNKS < HEAD_CHUNKS) ? stream_query.weight0 : stream_query.weight1;
      stream_position++;
    end else begin
      query_chunk <= 'x;
      query_weight <= 'x;
    end
  end

  initial begin
    forever begin
      next_cycle();
      if (refill_jobs.size() != 0) begin
        logic half;
        int   gap;
        half = refill_jobs.pop_front();
        gap = refill_gaps.pop_front();
        refill_half(half, gap);
        refills_done++;
      end
    end
  end

  initial begin

    repeat (4) next_cycle();
    reset_n <= 1'b1;
    repeat (4) next_cycle();

    // Half 1 first, alone
    start_refill(1'b1, 8);
    wait_refills(1);

    // Two passes on half 1 back to back while half 0 is refilled
    start_refill(1'b0, 4);
    run_pass(1'b1, random_query());
    run_pass(1'b1, random_query());
    wait_refills(2);

    // A pass on half 0 while half 1 is refilled, then alternating halves
    start_refill(1'b1, 0);
    run_pass(1'b0, random_query());
    wait_refills(3);
    repeat (30) next_cycle();
    run_pass(1'b1, random_query());
    run_pass(1'b0, random_query());
    repeat (60) next_cycle();

    // Reset in the middle of a pass, one and two cycles long at each phase of
    // a row: the rows scored before it are checked, nothing comes out after
    // it until the next pass
    for (int phase = 0; phase < 2 * CHUNKS; phase++) begin
      run_pass(1'b1, random_query(), 30 * CHUNKS + phase, 1 + phase / CHUNKS);
      repeat (40) next_cycle();
    end
    run_pass(1'b0, random_query());
    repeat (40) next_cycle();

    if (due.size() != 0) begin
      failed++;
      $error("%0d scores never came", due.size());
    end
    if (holds == 0) begin
      failed++;
      $error("no refill beat ever waited in the hold register");
    end
    if (reset_edges == 0) begin
      failed++;
      $error("outputs never checked in reset");
    end
    if (gate_edges == 0) begin
      failed++;
      $error("clock gates never checked");
    end
    failed += gate_errors;
    $display("partition_tb: %0d scores checked, %0d refill beats held, gates checked at %0d edges, outputs at %0d reset edges, %0d failures",
             checked, holds, gate_edges, reset_edges, failed);
    if (failed != 0) begin
      $display("BENCH FAIL %0d", failed);
      $fatal(1, "partition_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
