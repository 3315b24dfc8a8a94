`timescale 1ns/1ps

module selenge_idx_tb;
  import selenge_idx_score_model::*;

  localparam int KEY_BEATS = 2 * TOKENS;
  localparam int QUERY_BEATS = 5;
  localparam int TILE_SLOTS = 4;

  // Pass timing in core edges
  localparam int START_EDGES = 6;
  localparam int PASS_EDGES = 512;
  localparam int LAST_READ_EDGES = 508;
  localparam int EAST_EDGES = 25;
  localparam int CREDIT_LATE_EDGES = 4;

  // Bench margins where the documents give no figure
  localparam int RESET_ENTRY_CYCLES = 6;
  localparam int RESET_EXIT_CYCLES = 16;
  localparam int CREDIT_EARLY_CYCLES = 8;
  localparam int PASS_START_CYCLES = 6;
  localparam int LIST_COUNT_CYCLES = 3;
  localparam int RUNNING_TAIL_CYCLES = 27;

  localparam int FAILURE_LIMIT = 20;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h5E1D_0001;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ERROR_ADDRESS = 12'h008;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] LIST_COUNT_ADDRESS = 12'h010;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // ERROR bits
  localparam int QUERY_FRAME = 0;
  localparam int KEY_FRAME = 1;
  localparam int EARLY_SWAP = 2;
  localparam int EXTRA_KEY = 3;
  localparam int EMPTY_HALF = 4;
  localparam int OVERRUN = 5;
  localparam int ERROR_CLASSES = 6;
  localparam int ACCEPTED = 8;

  localparam realtime NEVER = 1.0e15;

  // ---------------------------------------------------------------- Settings

  string test = "random";
  int unsigned seed = 1;
  real core_period = 1.0;
  real fabric_period = 2.5;
  real fabric_phase = 0.37;
  real fabric_ppm = 0.0;
  longint cycle_limit = 30000;

  task automatic read_settings();
    int value;
    real number;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", number))
      core_period = number;
    if ($value$plusargs("fabric_ppm=%f", number))
      fabric_ppm = number;
    fabric_period = 2.5 * (1.0 + fabric_ppm * 1.0e-6);
    // non-integer offset between the clocks, different in each run
    fabric_phase = 0.37 + 0.29 * (seed % 7);
    if ($value$plusargs("fabric_phase_ns=%f", number))
      fabric_phase = number;
  endtask

  // ---------------------------------------------------------------- Pins

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic west_valid = 1'b0;
  logic west_kind = 1'b0;
  logic west_last = 1'b0;
  logic [255:0] west_data = '0;
  wire west_ready;
  wire west_query_credit;

  wire east_valid;
  wire east_last;
  wire [247:0] east_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  // Another slave's wait state, emulated by holding HREADY low
  logic other_slave_waits = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_slave_waits;

  selenge_idx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_last(west_last),
    .west_data(west_data),
    .west_ready(west_ready),
    .west_query_credit(west_query_credit),
    .east_valid(east_valid),
    .east_last(east_last),
    .east_data(east_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------- Stimulus

  localparam int FLAVORS = 12;

  // Own generator, so that a run repeats on any simulator. Generation lives in a class so that it
  // stays out of the main process: the simulator inlines plain functions there, and the C++
  // compiler then fails on the many lambdas that the inlining makes inside one coroutine.
  class stimulus;
    longint unsigned state;
    vector_t tiles [TILE_SLOTS][TOKENS];

    function new(longint unsigned start);
      state = start;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return int'(value % limit);
    endfunction

    function bit one_bit();
      longint unsigned value;
      value = next();
      return value[63];
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function logic [7:0] e4m3(int low, int high);
      logic [7:0] value;
      int exponent;
      exponent = low + below(high - low + 1);
      value = {one_bit(), exponent[3:0], 3'(below(8))};
      if (value[6:0] == 7'h7F)
        value[0] = 0;
      return value;
    endfunction

    function logic [15:0] bf16(int low, int high, bit negative);
      int exponent;
      exponent = low + below(high - low + 1);
      return {negative, exponent[7:0], 7'(below(128))};
    endfunction

    function vector_t vector(int low, int high);
      vector_t values;
      for (int j = 0; j < VALUES; j++)
        values[j] = e4m3(low, high);
      return values;
    endfunction

    function vector_t sparse(int nonzero, int high);
      vector_t values;
      int position;
      logic [7:0] value;
      values = '0;
      for (int i = 0; i < nonzero; i++) begin
        position = below(VALUES);
        value = e4m3(0, high);
        values[position] = value;
      end
      return values;
    endfunction

    // Zero keys, negated and repeated keys give ties and negative dot products; a dense tile has
    // none of the zero and sparse keys, so that negative scores can reach the top of a list
    function void generate_tile(int slot_index, bit dense = 0);
      for (int k = 0; k < TOKENS; k++) begin
        int kind;
        int other;
        int position;
        vector_t key;
        kind = below(100);
        other = below(k == 0 ? 1 : k);
        position = below(VALUES);
        if (dense && kind >= 62 && kind < 77)
          kind = 0;
        if (dense && kind >= 83 && kind < 90)
          kind = 0;
        if (kind < 62 || k == 0) begin
          key = vector(0, 9);
        end else if (kind < 70) begin
          key = '0;
          for (int j = 0; j < VALUES; j++)
            key[j][7] = one_bit();
        end else if (kind < 77) begin
          key = tiles[slot_index][other];
          for (int j = 0; j < VALUES; j++)
            key[j][7] = !key[j][7];
        end else if (kind < 83) begin
          key = tiles[slot_index][other];
        end else if (kind < 90) begin
          key = sparse(3, 4);
        end else if (kind < 95) begin
          key = vector(10, 15);
        end else if (kind < 97) begin
          key = vector(0, 9);
          key[position] = one_bit() ? 8'h7F : 8'hFF;
        end else begin
          key = vector(0, 12);
        end
        tiles[slot_index][k] = key;
      end
    endfunction

    // Subnormal keys only: dot products of a few units of 2^-18, where every low bit of the
    // sum and of the sign correction reaches the score
    function void generate_small_tile(int slot_index);
      for (int k = 0; k < TOKENS; k++)
        for (int j = 0; j < VALUES; j++)
          tiles[slot_index][k][j] = {one_bit(), 4'h0, 3'(below(8))};
    endfunction

    // A quarter of the keys large and positive, so that a large query reaches the top of the
    // exact sum's range and the high bits of the weight multiply
    function void generate_large_tile(int slot_index);
      for (int k = 0; k < TOKENS; k++) begin
        if (below(4) == 0) begin
          for (int j = 0; j < VALUES; j++) begin
            tiles[slot_index][k][j] = e4m3(8, 15);
            tiles[slot_index][k][j][7] = 0;
          end
        end else begin
          tiles[slot_index][k] = vector(0, 9);
        end
      end
    endfunction

    // Values of one unit of 2^-9 or zero, either sign. One head has a power of two as weight and
    // the other a zero weight, so the top scores carry that head's dot product exactly.
    function query_t small_query(logic [4:0] tile, bit swap, bit head);
      query_t query;
      query.swap = swap;
      query.tile = tile;
      for (int j = 0; j < VALUES; j++) begin
        query.head0[j] = {one_bit(), 6'h00, 1'(below(2))};
        query.head1[j] = {one_bit(), 6'h00, 1'(below(2))};
      end
      query.weight0 = {one_bit(), 15'h0000};
      query.weight1 = {one_bit(), 15'h0000};
      if (head)
        query.weight1 = {1'b0, 8'(120 + below(15)), 7'h00};
      else
        query.weight0 = {1'b0, 8'(120 + below(15)), 7'h00};
      return query;
    endfunction

    function query_t large_query(logic [4:0] tile, bit swap);
      query_t query;
      query.swap = swap;
      query.tile = tile;
      query.head0 = vector(11, 15);
      query.head1 = vector(11, 15);
      for (int j = 0; j < VALUES; j++)
        query.head0[j][7] = 0;
      query.weight0 = bf16(116, 126, 0);
      query.weight1 = bf16(116, 126, 0);
      return query;
    endfunction

    // A weight that brings the head's largest ReLU output on a stored tile to about 2^target
    function logic [15:0] scaled_weight(vector_t head, int slot_index, int target, bit negative);
      longint largest;
      int length;
      int exponent;
      largest = 1;
      if (slot_index >= 0)
        for (int k = 0; k < TOKENS; k++) begin
          longint relu;
          if (vector_has_nan(tiles[slot_index][k]))
            continue;
          relu = dot_product(head, tiles[slot_index][k]);
          if (relu > largest)
            largest = relu;
        end
      length = 0;
      while (largest >> length != 0)
        length++;
      exponent = target - (length - 19);
      if (exponent > 127)
        return {negative, 8'hFE, 7'(below(128))};
      if (exponent >= -126)
        return {negative, 8'(exponent + 127), 7'(below(128))};
      if (exponent >= -133)
        return {negative, 8'h00, 7'(1 << (exponent + 133))};
      return {negative, 8'h00, 7'h01};
    endfunction

    function query_t random_query(int flavor, logic [4:0] tile, bit swap, int slot_index = -1);
      query_t query;
      int position;
      logic [7:0] value;
      query.swap = swap;
      query.tile = tile;
      query.head0 = vector(0, 9);
      query.head1 = vector(0, 9);
      query.weight0 = bf16(120, 134, 0);
      query.weight1 = bf16(120, 134, 0);
      case (flavor % FLAVORS)
        // negative weights: ReLU zeros rank first
        1: begin
          query.weight0[15] = 1;
          query.weight1[15] = 1;
        end
        // nearly equal heads under opposite weights, so the exact sum cancels
        2: begin
          query.head1 = query.head0;
          for (int i = 0; i < 3; i++) begin
            position = below(VALUES);
            value = e4m3(0, 4);
            query.head1[position] = value;
          end
          query.weight1 = query.weight0 ^ 16'h8000;
          if (one_bit())
            query.weight1[0] = !query.weight1[0];
        end
        // results about the smallest normal, subnormal below it
        3: begin
          query.head0 = sparse(2, 3);
          query.head1 = sparse(2, 3);
          query.weight0 = scaled_weight(query.head0, slot_index, -128, 0);
          query.weight1 = one_bit() ? 16'h0000 : scaled_weight(query.head1, slot_index, -130, 0);
        end
        // results about the overflow threshold
        4: begin
          query.weight0 = scaled_weight(query.head0, slot_index, 127, 0);
          query.weight1 = one_bit() ? bf16(100, 140, one_bit()) : scaled_weight(query.head1, slot_index, 126, 0);
        end
        5: begin
          query.weight0 = one_bit() ? 16'h7F80 : 16'hFF80;
          case (below(3))
            0: query.weight1 = query.weight0;
            1: query.weight1 = query.weight0 ^ 16'h8000;
            default: ;
          endcase
        end
        6: begin
          if (one_bit())
            query.weight0 = {one_bit(), 8'hFF, 7'(1 + below(127))};
          else
            query.weight1 = {one_bit(), 8'hFF, 7'(1 + below(127))};
        end
        7: begin
          position = below(VALUES);
          value = one_bit() ? 8'h7F : 8'hFF;
          if (one_bit())
            query.head0[position] = value;
          else
            query.head1[position] = value;
        end
        // few significant bits, so rounding meets exact ties
        8: begin
          query.head0 = sparse(4, 5);
          query.head1 = sparse(4, 5);
          query.weight0 = {1'b0, 8'(120 + below(15)), 7'h00};
          query.weight1 = one_bit() ? 16'h0000 : {1'b0, 8'(120 + below(15)), 7'h00};
        end
        9: begin
          query.weight0 = {one_bit(), 15'h0000};
          if (one_bit())
            query.weight1 = {one_bit(), 15'h0000};
        end
        // opposite heads under negative weights: on a dense tile nearly every score is negative
        10: begin
          query.head1 = query.head0;
          for (int j = 0; j < VALUES; j++)
            query.head1[j][7] = !query.head0[j][7];
          query.weight0 = bf16(100, 150, 1);
          query.weight1 = bf16(100, 150, 1);
        end
        // a huge term and a tiny negative one: the tiny one only moves ties
        11: begin
          query.head0 = sparse(6, 9);
          query.weight0 = scaled_weight(query.head0, slot_index, 100, 0);
          query.weight1 = {1'b1, 8'h00, 7'(1 + below(127))};
        end
        default: ;
      endcase
      return query;
    endfunction

  endclass

  stimulus source;
  stimulus noise;

  // ---------------------------------------------------------------- Failures

  longint core_cycle = 0;
  int failures = 0;
  bit run_finished = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    $display("lists checked %0d; entries: %0d NaN, %0d infinite, %0d zero, %0d subnormal, %0d negative, %0d positive",
             lists_seen, entry_kinds[0], entry_kinds[1], entry_kinds[2], entry_kinds[3], entry_kinds[4], entry_kinds[5]);
    $display("error events %0d %0d %0d %0d %0d %0d (QUERY_FRAME to OVERRUN)", error_counts[0], error_counts[1],
             error_counts[2], error_counts[3], error_counts[4], error_counts[5]);
    if (failures == 0) begin
      $display("run %s seed %0d: %0d core cycles, no mismatch", test, seed, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s seed %0d: %0d mismatches by core cycle %0d", test, seed, failures, core_cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------- Core time

  longint edge_count = 0;
  realtime last_core_edge = 0.0;
  realtime last_fabric_edge = 0.0;

  always @(posedge core_clk) begin
    edge_count++;
    last_core_edge = $realtime;
  end

  always @(posedge fabric_clk)
    last_fabric_edge = $realtime;

  // Time of the edge that ends the current core cycle
  function automatic realtime cycle_end_time();
    return last_core_edge + core_period;
  endfunction

  // ---------------------------------------------------------------- Slice model

  // halves and refill framing
  vector_t half_keys [2][TOKENS];
  bit active_half;
  bit active_has_tile;
  bit refill_complete;
  int key_count;
  bit key_discard;

  // query framing
  int query_count;
  bit query_discard;
  bit query_with_credit;
  logic [QUERY_BEATS-1:0][255:0] query_beats;
  int frame_event_index;

  // the loading query register, seen through west_query_credit
  typedef enum int {SLOT_FREE, SLOT_LOADING, SLOT_WAITING, SLOT_UNKNOWN} slot_e;
  slot_e slot;
  longint slot_first_read;
  longint slot_unknown_until;

  typedef struct packed {
    longint first_read;
    logic [LIST_LENGTH-1:0][30:0] list;
    logic [LIST_LENGTH-1:0][30:0] vector_list;
    logic has_vector_list;
    int id;
  } pass_t;

  pass_t passes[$];
  longint started_reads[$];
  bit have_previous_pass;
  longint previous_first_read;
  longint hold_from;
  longint hold_to;
  longint swap_edge;
  longint running_until;

  // core reset as the ports see it
  bit core_reset_low;
  longint reset_entry_until;
  bit ready_release_open;
  bit credit_release_open;
  longint release_deadline;
  longint release_cycle;
  realtime core_reset_times[$];

  // outcomes by message id
  int query_outcome [int];
  longint query_first_read [int];

  // vector replay: lists expected from the file, by order of acceptance
  logic [LIST_LENGTH-1:0][30:0] vector_lists[$];

  // workload figures
  longint list_latency_max = 0;
  longint lists_seen = 0;

  // kinds of score among the checked list entries
  int entry_kinds [8];

  function automatic void count_entry_kinds(logic [LIST_LENGTH-1:0][30:0] list);
    for (int i = 0; i < LIST_LENGTH; i++) begin
      logic [15:0] score;
      score = list[i][30:15];
      if (score == 16'h0000)
        entry_kinds[0]++;
      else if (score == 16'hFF80 || score == 16'h007F)
        entry_kinds[1]++;
      else if (score == 16'h8000)
        entry_kinds[2]++;
      else if (score[14:7] == 8'h00 || score[14:7] == 8'hFF)
        entry_kinds[3]++;
      else if (score[15])
        entry_kinds[5]++;
      else
        entry_kinds[4]++;
    end
  endfunction

  function automatic void model_reset();
    active_half = 0;
    active_has_tile = 0;
    refill_complete = 0;
    key_count = 0;
    key_discard = 0;
    query_count = 0;
    query_discard = 0;
    query_with_credit = 0;
    frame_event_index = -1;
    passes = {};
    started_reads = {};
    have_previous_pass = 0;
    hold_from = 1;
    hold_to = 0;
    swap_edge = -1;
    running_until = -1;
  endfunction

  function automatic query_t parse_query(logic [QUERY_BEATS-1:0][255:0] beats);
    query_t query;
    query.weight0 = beats[0][15:0];
    query.weight1 = beats[0][31:16];
    query.tile = beats[0][36:32];
    query.swap = beats[0][37];
    query.head0 = {beats[2], beats[1]};
    query.head1 = {beats[4], beats[3]};
    return query;
  endfunction

  function automatic logic [LIST_LENGTH-1:0][30:0] model_list(query_t query, bit half);
    logic [25:0] rank [LIST_LENGTH];
    logic [LIST_LENGTH-1:0][30:0] list;
    int filled;
    filled = 0;
    list = '0;
    for (int k = 0; k < TOKENS; k++) begin
      logic [15:0] score;
      logic [9:0] token;
      logic [25:0] key;
      int position;
      token = k[9:0];
      score = ordered(token_score(query, half_keys[half][k]));
      key = {score, ~token};
      if (filled == LIST_LENGTH && key <= rank[LIST_LENGTH-1])
        continue;
      position = filled < LIST_LENGTH ? filled : LIST_LENGTH - 1;
      while (position > 0 && rank[position-1] < key) begin
        rank[position] = rank[position-1];
        list[position] = list[position-1];
        position--;
      end
      rank[position] = key;
      list[position] = {score, query.tile, token};
      if (filled < LIST_LENGTH)
        filled++;
    end
    return list;
  endfunction

  // ---------------------------------------------------------------- Error events

  // Flat queues: an unpacked array of queues loses pushes in Verilator
  int event_class[$];
  realtime event_early[$];
  realtime event_late[$];
  logic [5:0] wipe_bits[$];
  bit wipe_clear[$];
  realtime wipe_times[$];
  realtime fabric_reset_begins[$];
  realtime fabric_reset_ends[$];
  bit error_seen [ERROR_CLASSES];
  realtime error_seen_time [ERROR_CLASSES];
  int error_counts [ERROR_CLASSES];

  function automatic void error_event(int class_bit, realtime early, realtime late);
    event_class.push_back(class_bit);
    event_early.push_back(early);
    event_late.push_back(late);
    error_counts[class_bit]++;
  endfunction

  function automatic void query_dropped(int class_bit, int id);
    error_event(class_bit, cycle_end_time(), cycle_end_time());
    query_outcome[id] = class_bit;
  endfunction

  // ---------------------------------------------------------------- West beats into the model

  function automatic void model_key_beat(logic last, logic [255:0] data);
    int key;
    if (key_discard) begin
      if (last)
        key_discard = 0;
      return;
    end
    if (refill_complete) begin
      error_event(EXTRA_KEY, cycle_end_time(), cycle_end_time());
      return;
    end

    key = key_count / 2;
    if (key_count % 2 == 0)
      half_keys[!active_half][key][31:0] = data;
    else
      half_keys[!active_half][key][63:32] = data;

    if (last) begin
      if (key_count == KEY_BEATS - 1)
        refill_complete = 1;
      else
        error_event(KEY_FRAME, cycle_end_time(), cycle_end_time());
      key_count = 0;
    end else if (key_count == KEY_BEATS - 1) begin
      error_event(KEY_FRAME, cycle_end_time(), cycle_end_time());
      key_discard = 1;
      key_count = 0;
    end else begin
      key_count++;
    end
  endfunction

  function automatic void judge_query(int id);
    query_t query;
    longint accept_edge;
    longint first_read;
    pass_t pass;
    bit half;

    query = parse_query(query_beats);
    accept_edge = core_cycle;

    if (!query_with_credit) begin
      query_dropped(OVERRUN, id);
      return;
    end
    if (query.swap && !refill_complete) begin
      query_dropped(EARLY_SWAP, id);
      slot = SLOT_FREE;
      return;
    end
    if (!query.swap && !active_has_tile) begin
      query_dropped(EMPTY_HALF, id);
      slot = SLOT_FREE;
      return;
    end

    first_read = accept_edge + START_EDGES;
    if (have_previous_pass && previous_first_read + PASS_EDGES > first_read)
      first_read = previous_first_read + PASS_EDGES;
    have_previous_pass = 1;
    previous_first_read = first_read;

    half = query.swap ? !active_half : active_half;
    pass.first_read = first_read;
    pass.list = model_list(query, half);
    pass.id = id;
    pass.has_vector_list = 0;
    pass.vector_list = '0;
    if (vector_lists.size() > 0) begin
      pass.has_vector_list = 1;
      pass.vector_list = vector_lists.pop_front();
      if (pass.vector_list !== pass.list)
        fail($sformatf("query %0d: the bench model's list differs from the reference model's", id));
    end
    passes.push_back(pass);
    started_reads.push_back(first_read);
    count_entry_kinds(pass.list);
    if ($test$plusargs("verbose")) $display("query %0d w %04h %04h first %08h last %08h", id, query.weight0, query.weight1, pass.list[0], pass.list[15]);

    slot = SLOT_WAITING;
    slot_first_read = first_read;
    if (query.swap) begin
      hold_from = accept_edge + 1;
      hold_to = first_read;
      swap_edge = first_read;
    end
    query_outcome[id] = ACCEPTED;
    query_first_read[id] = first_read;
  endfunction

  function automatic void model_query_beat(logic last, logic [255:0] data, logic credit_now, int id);
    if (query_discard) begin
      if (last) begin
        query_discard = 0;
        if (frame_event_index >= 0)
          event_late[frame_event_index] = cycle_end_time();
        frame_event_index = -1;
        if (slot == SLOT_UNKNOWN)
          slot_unknown_until = core_cycle + 1;
        query_outcome[id] = QUERY_FRAME;
      end
      return;
    end

    if (query_count == 0) begin
      query_with_credit = credit_now;
      if (credit_now)
        slot = SLOT_LOADING;
    end
    query_beats[query_count] = data;

    if (last) begin
      if (query_count == QUERY_BEATS - 1) begin
        judge_query(id);
      end else begin
        query_dropped(QUERY_FRAME, id);
        // a one-beat query falls and frees the register at the same edge
        if (query_with_credit)
          slot = query_count == 0 ? SLOT_UNKNOWN : SLOT_FREE;
        slot_unknown_until = core_cycle + 1;
      end
      query_count = 0;
    end else if (query_count == QUERY_BEATS - 1) begin
      // beat 4 without west_last: reported by the end of the discard at the latest
      error_event(QUERY_FRAME, cycle_end_time(), NEVER);
      frame_event_index = event_late.size() - 1;
      query_outcome[id] = QUERY_FRAME;
      query_discard = 1;
      query_count = 0;
      if (query_with_credit) begin
        slot = SLOT_UNKNOWN;
        slot_unknown_until = longint'(1) << 60;
      end
    end else begin
      query_count++;
    end
  endfunction

  // ---------------------------------------------------------------- West source

  typedef struct packed {
    logic [7:0][255:0] beats;
    logic [7:0] last;
    int count;
    int credit_rule;      // 0 credit high, 1 any, 2 credit low
    logic after_keys;     // only once every queued key beat is accepted
    logic interleave;     // a key beat between query beats
    int pause_after;      // source pauses after this many beats (0 never)
    int id;
  } message_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
  } key_beat_t;

  message_t query_fifo[$];
  key_beat_t key_fifo[$];
  bit source_enable = 0;
  bit query_open = 0;
  message_t open_message;
  int open_beat;
  bit last_was_query = 0;
  int key_pause_after = -1;
  int next_message_id = 1;
  longint keys_accepted = 0;
  longint query_beats_accepted = 0;

  function automatic bit query_may_start(logic credit_now);
    message_t message;
    message = query_fifo[0];
    if (message.after_keys && key_fifo.size() > 0)
      return 0;
    case (message.credit_rule)
      0: return credit_now === 1'b1;
      2: return credit_now === 1'b0;
      default: return 1;
    endcase
  endfunction

  typedef enum int {BEAT_NONE, BEAT_QUERY, BEAT_START, BEAT_KEY} beat_e;

  function automatic void drive_west(logic ready_now, logic credit_now);
    beat_e choice;
    message_t message;
    int beat_index;

    choice = BEAT_NONE;
    if (source_enable) begin
      if (query_open)
        choice = open_message.interleave && last_was_query && key_fifo.size() > 0 ? BEAT_KEY : BEAT_QUERY;
      else if (query_fifo.size() > 0 && query_may_start(credit_now))
        choice = BEAT_START;
      else if (key_fifo.size() > 0)
        choice = BEAT_KEY;
    end

    case (choice)
      BEAT_NONE: begin
        west_valid = 0;
        west_kind = noise.word() >> 255;
        west_last = noise.word() >> 255;
        west_data = noise.word();
        return;
      end
      BEAT_KEY: begin
        west_valid = 1;
        west_kind = 0;
        west_last = key_fifo[0].last;
        west_data = key_fifo[0].data;
      end
      default: begin
        message = choice == BEAT_START ? query_fifo[0] : open_message;
        beat_index = choice == BEAT_START ? 0 : open_beat;
        west_valid = 1;
        west_kind = 1;
        west_last = message.last[beat_index];
        west_data = message.beats[beat_index];
      end
    endcase

    if (ready_now !== 1'b1)
      return;

    // accepted at the edge ending this cycle
    if (choice == BEAT_KEY) begin
      model_key_beat(west_last, west_data);
      void'(key_fifo.pop_front());
      keys_accepted++;
      last_was_query = 0;
      if (key_pause_after > 0) begin
        key_pause_after--;
        if (key_pause_after == 0) begin
          key_pause_after = -1;
          source_enable = 0;
        end
      end
      return;
    end

    if (choice == BEAT_START) begin
      open_message = query_fifo.pop_front();
      open_beat = 0;
      query_open = 1;
    end
    model_query_beat(west_last, west_data, credit_now, open_message.id);
    query_beats_accepted++;
    last_was_query = 1;
    open_beat++;
    if (open_beat == open_message.count)
      query_open = 0;
    if (open_message.pause_after != 0 && open_beat == open_message.pause_after)
      source_enable = 0;
  endfunction

  // ---------------------------------------------------------------- Core-side checks

  // 0, 1, or 2 for either
  function automatic int ready_expected();
    if (core_cycle <= reset_entry_until)
      return 2;
    if (core_reset_low)
      return 0;
    if (ready_release_open)
      return 2;
    if (hold_from <= core_cycle && core_cycle <= hold_to)
      return 0;
    return 1;
  endfunction

  function automatic int credit_expected();
    if (core_cycle <= reset_entry_until)
      return 2;
    if (core_reset_low)
      return 0;
    if (credit_release_open)
      return 2;
    case (slot)
      SLOT_LOADING: return 0;
      SLOT_WAITING: begin
        if (core_cycle < slot_first_read - CREDIT_EARLY_CYCLES)
          return 0;
        if (core_cycle <= slot_first_read + CREDIT_LATE_EDGES)
          return 2;
        return 1;
      end
      SLOT_UNKNOWN: return core_cycle <= slot_unknown_until ? 2 : 1;
      default: return 1;
    endcase
  endfunction

  function automatic void apply_schedule();
    if (swap_edge >= 0 && core_cycle == swap_edge + 1) begin
      active_half = !active_half;
      active_has_tile = 1;
      refill_complete = 0;
      key_count = 0;
      swap_edge = -1;
    end
    if (slot == SLOT_WAITING && core_cycle > slot_first_read + CREDIT_LATE_EDGES)
      slot = SLOT_FREE;
    if (slot == SLOT_UNKNOWN && core_cycle > slot_unknown_until)
      slot = SLOT_FREE;
  endfunction

  function automatic logic [247:0] east_beat(logic [LIST_LENGTH-1:0][30:0] list, int beat);
    logic [247:0] data;
    for (int i = 0; i < 8; i++)
      data[31*i +: 31] = list[8*beat + i];
    return data;
  endfunction

  function automatic void report_entries(string name, logic [247:0] seen, logic [247:0] wanted, int beat);
    for (int i = 0; i < 8; i++)
      if (seen[31*i +: 31] !== wanted[31*i +: 31])
        fail($sformatf("%s entry %0d: seen score %04h token %04h, expected score %04h token %04h",
                       name, 8*beat + i, seen[31*i+15 +: 16], seen[31*i +: 15],
                       wanted[31*i+15 +: 16], wanted[31*i +: 15]));
  endfunction

  function automatic void check_east(logic valid_now, logic last_now, logic [247:0] data_now);
    longint last_read;
    int beat;
    pass_t pass;

    if (core_cycle <= reset_entry_until)
      return;
    beat = -1;
    if (passes.size() > 0) begin
      pass = passes[0];
      last_read = pass.first_read + LAST_READ_EDGES;
      if (core_cycle == last_read + EAST_EDGES)
        beat = 0;
      else if (core_cycle == last_read + EAST_EDGES + 1)
        beat = 1;
    end

    if (beat < 0) begin
      if (valid_now !== 1'b0)
        fail($sformatf("east_valid %b where no list beat is due%s", valid_now,
                       passes.size() > 0 ? $sformatf(" (next list of pass %0d due at cycle %0d)",
                                                     passes[0].id, passes[0].first_read + LAST_READ_EDGES + EAST_EDGES) : ""));
      return;
    end

    if (valid_now !== 1'b1 || last_now !== (beat == 1)) begin
      fail($sformatf("east beat %0d of the list of query %0d: east_valid %b east_last %b (first read %0d)",
                     beat, pass.id, valid_now, last_now, pass.first_read));
    end else begin
      if (data_now !== east_beat(pass.list, beat))
        report_entries($sformatf("list of query %0d beat %0d", pass.id, beat), data_now, east_beat(pass.list, beat), beat);
      if (pass.has_vector_list && data_now !== east_beat(pass.vector_list, beat))
        report_entries($sformatf("vector list of query %0d beat %0d", pass.id, beat), data_now,
                       east_beat(pass.vector_list, beat), beat);
    end

    if (beat == 1) begin
      if (valid_now === 1'b1 && last_now === 1'b1) begin
        lists_seen++;
        if (core_cycle - 1 - last_read > list_latency_max)
          list_latency_max = core_cycle - 1 - last_read;
      end
      running_until = last_read + RUNNING_TAIL_CYCLES;
      void'(passes.pop_front());
    end
  endfunction

  function automatic void check_west(logic ready_now, logic credit_now);
    int expected;

    if (ready_release_open && ready_now === 1'b1)
      ready_release_open = 0;
    if (credit_release_open && credit_now === 1'b1)
      credit_release_open = 0;
    if ((ready_release_open || credit_release_open) && core_cycle > release_deadline) begin
      fail($sformatf("west_ready %b west_query_credit %b still low %0d cycles after core_rst_n rose at cycle %0d",
                     ready_now, credit_now, RESET_EXIT_CYCLES, release_cycle));
      ready_release_open = 0;
      credit_release_open = 0;
    end

    expected = ready_expected();
    if (expected != 2 && ready_now !== expected[0])
      fail($sformatf("west_ready %b, expected %0d (swap hold cycles %0d to %0d)", ready_now, expected, hold_from, hold_to));
    expected = credit_expected();
    if (expected != 2 && credit_now !== expected[0])
      fail($sformatf("west_query_credit %b, expected %0d (slot state %s, its first read %0d)",
                     credit_now, expected, slot.name(), slot_first_read));
  endfunction

  // ---------------------------------------------------------------- STATUS and count histories

  realtime status_times[$];
  logic [5:0] status_values[$];
  logic [5:0] status_unknown[$];
  logic [5:0] status_before;
  logic [5:0] status_before2;

  realtime count_times[$];
  int unsigned pass_low[$];
  int unsigned pass_high[$];
  int unsigned list_low[$];
  int unsigned list_high[$];
  int unsigned pass_low_before;
  int unsigned pass_high_before;
  int unsigned list_low_before;
  int unsigned list_high_before;

  function automatic void record_state();
    logic [5:0] value;
    logic [5:0] unknown;
    bit certain_running;
    bit maybe_running;
    int unsigned counts [4];
    longint previous_edge;

    previous_edge = core_cycle - 1;

    certain_running = 0;
    maybe_running = core_cycle <= running_until;
    foreach (passes[i]) begin
      if (passes[i].first_read < core_cycle && core_cycle <= passes[i].first_read + LAST_READ_EDGES)
        certain_running = 1;
      if (passes[i].first_read - PASS_START_CYCLES <= core_cycle)
        maybe_running = 1;
    end

    value[0] = active_half;
    value[1] = active_has_tile;
    value[2] = refill_complete;
    value[3] = certain_running;
    value[4] = core_reset_low;
    value[5] = hold_from <= core_cycle && core_cycle <= hold_to;
    unknown = (value ^ status_before) | (status_before ^ status_before2);
    unknown[3] = maybe_running && !certain_running;
    if (core_cycle <= reset_entry_until || core_cycle <= release_cycle + RESET_EXIT_CYCLES)
      unknown = '1;
    status_before2 = status_before;
    status_before = value;

    if (status_times.size() == 0 || status_values[$] != value || status_unknown[$] != unknown) begin
      status_times.push_back(last_core_edge);
      status_values.push_back(value);
      status_unknown.push_back(unknown);
      while (status_times.size() > 2 && status_times[1] < $realtime - 400.0) begin
        void'(status_times.pop_front());
        void'(status_values.pop_front());
        void'(status_unknown.pop_front());
      end
    end

    // passes started and lists sent, as a range
    counts = '{0, 0, 0, 0};
    foreach (started_reads[i]) begin
      if (started_reads[i] <= previous_edge)
        counts[0]++;
      if (started_reads[i] - PASS_START_CYCLES <= previous_edge)
        counts[1]++;
      if (started_reads[i] + LAST_READ_EDGES + EAST_EDGES + LIST_COUNT_CYCLES <= previous_edge)
        counts[2]++;
      if (started_reads[i] + LAST_READ_EDGES + EAST_EDGES - 1 <= previous_edge)
        counts[3]++;
    end
    if (core_cycle <= reset_entry_until) begin
      counts[0] = 0;
      counts[1] = pass_high_before;
      counts[2] = 0;
      counts[3] = list_high_before;
    end
    if (count_times.size() == 0 || counts[0] != pass_low_before || counts[1] != pass_high_before ||
        counts[2] != list_low_before || counts[3] != list_high_before) begin
      count_times.push_back(last_core_edge);
      pass_low.push_back(counts[0]);
      pass_high.push_back(counts[1]);
      list_low.push_back(counts[2]);
      list_high.push_back(counts[3]);
      pass_low_before = counts[0];
      pass_high_before = counts[1];
      list_low_before = counts[2];
      list_high_before = counts[3];
      while (count_times.size() > 2 && count_times[1] < $realtime - 400.0) begin
        void'(count_times.pop_front());
        void'(pass_low.pop_front());
        void'(pass_high.pop_front());
        void'(list_low.pop_front());
        void'(list_high.pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------- Core cycle

  bit core_checks = 0;

  always @(negedge core_clk) begin : core_step
    logic ready_now;
    logic credit_now;
    logic valid_now;
    logic last_now;
    logic [247:0] data_now;

    core_cycle = edge_count + 1;
    ready_now = west_ready;
    credit_now = west_query_credit;
    valid_now = east_valid;
    last_now = east_last;
    data_now = east_data;

    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed its limit of %0d core cycles", test, cycle_limit));
      finish_run();
    end

    apply_schedule();
    if (core_checks) begin
      check_west(ready_now, credit_now);
      check_east(valid_now, last_now, data_now);
    end
    record_state();
    drive_west(ready_now, credit_now);

    if (failures >= FAILURE_LIMIT)
      finish_run();
  end

  // A register output keeps its value between edges
  logic [3:0] outputs_after_edge;

  always @(posedge core_clk) begin
    #(core_period * 0.25);
    outputs_after_edge = {west_ready, west_query_credit, east_valid, east_last};
    #(core_period * 0.5);
    if (core_checks && core_cycle > reset_entry_until &&
        {west_ready, west_query_credit, east_valid, east_last} !== outputs_after_edge)
      fail($sformatf("west_ready, west_query_credit, east_valid, east_last moved between edges: %b to %b",
                     outputs_after_edge, {west_ready, west_query_credit, east_valid, east_last}));
  end

  // ---------------------------------------------------------------- Core reset

  task automatic core_reset_assert(real offset);
    @(posedge core_clk);
    #(core_period * offset);
    core_rst_n = 0;
    core_reset_low = 1;
    core_reset_times.push_back($realtime);
    reset_entry_until = edge_count + 1 + RESET_ENTRY_CYCLES;
    model_reset();
    slot = SLOT_UNKNOWN;
    slot_unknown_until = longint'(1) << 60;
  endtask

  task automatic core_reset_release(real offset);
    @(posedge core_clk);
    #(core_period * offset);
    core_rst_n = 1;
    core_reset_low = 0;
    release_cycle = edge_count + 1;
    release_deadline = release_cycle + RESET_EXIT_CYCLES;
    ready_release_open = 1;
    credit_release_open = 1;
    slot = SLOT_FREE;
  endtask

  // ---------------------------------------------------------------- AHB master

  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
    logic withdrawn;      // shown while another slave holds HREADY low, then dropped
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic error;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[$];
  int ahb_pending = 0;
  bit ahb_checks = 0;
  bit fabric_reset_request = 1;
  longint fabric_cycle = 0;

  ahb_request_t data_request;
  bit data_phase;
  int data_cycles;
  realtime data_address_time;
  bit data_time_due;
  logic [5:0] wipes_due;
  bit reset_begin_due;
  bit reset_end_due;
  int reset_cycles;

  function automatic bit is_transfer(ahb_request_t request);
    return request.select && request.trans[1] && !request.withdrawn;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address[11:2] <= 10'd4;
  endfunction

  always @(negedge fabric_clk)
    ahb_step();

  function automatic void ahb_step();
    logic ready_now;
    logic response_now;
    logic [31:0] read_now;
    ahb_request_t request;

    fabric_cycle++;
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    read_now = ahb_hrdata;

    // edge times of the edge that ended the last cycle
    if (data_time_due) begin
      data_address_time = last_fabric_edge;
      data_time_due = 0;
    end
    if (wipes_due != 0) begin
      wipe_bits.push_back(wipes_due);
      wipe_clear.push_back(1);
      wipe_times.push_back(last_fabric_edge);
    end
    wipes_due = '0;
    if (reset_begin_due) begin
      fabric_reset_begins.push_back(last_fabric_edge);
      wipe_bits.push_back('1);
      wipe_clear.push_back(0);
      wipe_times.push_back(last_fabric_edge);
      reset_begin_due = 0;
    end
    if (reset_end_due) begin
      fabric_reset_ends.push_back(last_fabric_edge);
      reset_end_due = 0;
    end

    // data phase of the cycle now ending
    if (ahb_hresetn !== 1'b1) begin
      reset_cycles++;
      if (ahb_checks && reset_cycles >= 2 && (ready_now !== 1'b1 || response_now !== 1'b0))
        fail($sformatf("AHB in reset: hreadyout %b hresp %b", ready_now, response_now));
      if (data_phase)
        ahb_pending--;
      data_phase = 0;
    end else if (data_phase) begin
      data_cycles++;
      ahb_hwdata = data_request.data;
      if (ready_now !== 1'b1) begin
        if (is_mapped(data_request.address) || data_cycles > 1 || response_now !== 1'b1)
          fail($sformatf("AHB %s of %03h: wait cycle %0d with hreadyout %b hresp %b",
                         data_request.write ? "write" : "read", data_request.address, data_cycles, ready_now, response_now));
        if (data_cycles > 4)
          ready_now = 1;
      end
      if (ready_now === 1'b1) begin
        ahb_result_t result;
        if (is_mapped(data_request.address)) begin
          if (response_now !== 1'b0 || data_cycles != 1)
            fail($sformatf("AHB %s of %03h: hresp %b after %0d cycles, expected OKAY with no wait",
                           data_request.write ? "write" : "read", data_request.address, response_now, data_cycles));
        end else if (response_now !== 1'b1 || data_cycles != 2) begin
          fail($sformatf("AHB %s of unmapped %03h: hresp %b after %0d cycles, expected the two-cycle ERROR",
                         data_request.write ? "write" : "read", data_request.address, response_now, data_cycles));
        end
        result.data = read_now;
        result.error = response_now;
        ahb_results.push_back(result);
        if (!data_request.write && is_mapped(data_request.address))
          check_register(data_request.address, read_now, data_address_time);
        if (data_request.write && data_request.address[11:2] == ERROR_ADDRESS[11:2])
          wipes_due = data_request.data[5:0];
        data_phase = 0;
        ahb_pending--;
      end
    end else begin
      ahb_hwdata = noise.word();
      if (ahb_checks && (ready_now !== 1'b1 || response_now !== 1'b0))
        fail($sformatf("AHB idle: hreadyout %b hresp %b", ready_now, response_now));
    end

    // reset level for the next edge
    if (fabric_reset_request) begin
      if (ahb_hresetn === 1'b1)
        reset_begin_due = 1;
      ahb_hresetn = 0;
      drive_ahb_idle();
      other_slave_waits = 0;
      return;
    end
    if (ahb_hresetn !== 1'b1) begin
      reset_end_due = 1;
      reset_cycles = 0;
    end
    ahb_hresetn = 1;

    // address phase, held while the data phase waits
    if (data_phase)
      return;
    other_slave_waits = 0;
    if (ahb_queue.size() == 0) begin
      drive_ahb_idle();
      return;
    end
    request = ahb_queue.pop_front();
    ahb_hsel = request.select;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_haddr = request.address;
    if (request.withdrawn)
      other_slave_waits = 1;
    if (is_transfer(request)) begin
      data_request = request;
      data_phase = 1;
      data_cycles = 0;
      data_time_due = 1;
    end else begin
      ahb_pending--;
    end
  endfunction

  // Idle cycles carry IDLE and BUSY to this slave and transfers for another, with noise that must do nothing
  function automatic void drive_ahb_idle();
    logic [63:0] bits;
    bits = noise.next();
    ahb_hsel = bits[0] | bits[1];
    ahb_htrans = ahb_hsel ? {1'b0, bits[2]} : bits[4:3];
    ahb_hwrite = bits[5];
    ahb_hsize = bits[8:6];
    ahb_haddr = bits[9] ? ERROR_ADDRESS : bits[21:10];
  endfunction

  function automatic void ahb_queue_transfer(logic write, logic [11:0] address, logic [31:0] data,
                                             logic [2:0] size = 3'd2, logic select = 1, logic [1:0] trans = HTRANS_NONSEQ,
                                             logic withdrawn = 0);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    request.withdrawn = withdrawn;
    ahb_queue.push_back(request);
    ahb_pending++;
  endfunction

  task automatic ahb_wait();
    while (ahb_pending > 0)
      @(negedge fabric_clk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_results = {};
    ahb_queue_transfer(0, address, 32'h0);
    ahb_wait();
    data = ahb_results[$].data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_queue_transfer(1, address, data);
    ahb_wait();
  endtask

  // Back-to-back reads for a number of fabric cycles
  task automatic ahb_poll(logic [11:0] address, int cycles);
    for (int i = 0; i < cycles; i++)
      ahb_queue_transfer(0, address, 32'h0);
    ahb_wait();
  endtask

  // ---------------------------------------------------------------- Register checks

  function automatic realtime last_before(realtime times[$], realtime limit);
    realtime found;
    found = -NEVER;
    foreach (times[i])
      if (times[i] < limit && times[i] > found)
        found = times[i];
    return found;
  endfunction

  // Last clear or fabric reset of an ERROR bit before a time
  function automatic realtime wipe_before(int class_bit, realtime limit, bit clears_only);
    realtime found;
    found = -NEVER;
    for (int i = 0; i < wipe_times.size(); i++)
      if (wipe_bits[i][class_bit] && (wipe_clear[i] || !clears_only) && wipe_times[i] < limit && wipe_times[i] > found)
        found = wipe_times[i];
    return found;
  endfunction

  function automatic bit core_reset_between(realtime from, realtime to);
    foreach (core_reset_times[i])
      if (core_reset_times[i] >= from && core_reset_times[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic bit in_fabric_reset_tail(realtime read_time, realtime bound);
    realtime ended;
    ended = last_before(fabric_reset_ends, read_time + 0.001);
    return ended > -NEVER && read_time < ended + bound;
  endfunction

  function automatic void check_error_read(logic [31:0] data, realtime read_time);
    realtime bound;
    realtime late_bound;
    bound = 4 * fabric_period + 3 * core_period;
    late_bound = 12 * fabric_period + 12 * core_period;

    if (data[31:6] !== '0)
      fail($sformatf("ERROR read %08h has bits above 5", data));
    for (int b = 0; b < ERROR_CLASSES; b++) begin
      realtime wipe;
      realtime previous_late;
      bit required;
      bit allowed;
      wipe = wipe_before(b, read_time, 0);
      required = 0;
      allowed = 0;
      previous_late = -NEVER;
      for (int i = 0; i < event_class.size(); i++) begin
        realtime effective;
        realtime reset_end;
        bit merged;
        if (event_class[i] != b)
          continue;
        // an event that comes while an earlier one is still being reported waits for the next handshake
        merged = previous_late + late_bound > event_early[i];
        previous_late = event_late[i];
        if (event_early[i] < read_time && event_late[i] + late_bound > wipe)
          allowed = 1;
        if (event_early[i] >= wipe && !core_reset_between(event_early[i], event_late[i] + bound)) begin
          effective = event_late[i];
          // reported after the fabric reset that it met
          for (int r = 0; r < fabric_reset_begins.size(); r++) begin
            reset_end = r < fabric_reset_ends.size() ? fabric_reset_ends[r] : NEVER;
            if (effective >= fabric_reset_begins[r] && effective < reset_end)
              effective = reset_end;
          end
          if (read_time > effective + (merged ? late_bound : bound))
            required = 1;
        end
        // an event in the fabric cycle before a clear can't have been reported by then, so it shows after it
        if (event_late[i] < wipe && wipe <= event_late[i] + fabric_period &&
            wipe == wipe_before(b, read_time, 1) && read_time > wipe + late_bound &&
            !core_reset_between(event_early[i], read_time))
          required = 1;
      end
      if (data[b] !== 1'b1 && required)
        fail($sformatf("ERROR bit %0d clear at %0.3f ns, an event was due by then", b, read_time));
      if (data[b] === 1'b1 && !allowed)
        fail($sformatf("ERROR bit %0d set at %0.3f ns with no event behind it", b, read_time));
      if (data[b] === 1'b1) begin
        error_seen[b] = 1;
        error_seen_time[b] = read_time;
      end else if (error_seen[b]) begin
        if (wipe_before(b, read_time, 0) < error_seen_time[b])
          fail($sformatf("ERROR bit %0d fell between %0.3f and %0.3f ns without a clear", b, error_seen_time[b], read_time));
        error_seen[b] = 0;
      end
    end
  endfunction

  function automatic void check_status_read(logic [31:0] data, realtime read_time);
    realtime bound;
    logic [5:0] may_be_one;
    logic [5:0] may_be_zero;
    bound = 3 * fabric_period + core_period;
    may_be_one = '0;
    may_be_zero = '0;
    if (data[31:6] !== '0)
      fail($sformatf("STATUS read %08h has bits above 5", data));
    foreach (status_times[i]) begin
      realtime ends;
      ends = i + 1 < status_times.size() ? status_times[i+1] : NEVER;
      if (status_times[i] <= read_time && ends > read_time - bound) begin
        may_be_one |= status_values[i] | status_unknown[i];
        may_be_zero |= ~status_values[i] | status_unknown[i];
      end
    end
    // the crossing is refilled after a fabric reset
    if (in_fabric_reset_tail(read_time, bound))
      may_be_zero = '1;
    for (int b = 0; b < 6; b++)
      if ((data[b] === 1'b1 && !may_be_one[b]) || (data[b] !== 1'b1 && !may_be_zero[b]))
        fail($sformatf("STATUS bit %0d read %b at %0.3f ns, the core showed otherwise for the last %0.3f ns",
                       b, data[b], read_time, bound));
  endfunction

  function automatic void check_count_read(string name, logic [31:0] data, realtime read_time, bit lists);
    realtime bound;
    bit matched;
    bound = 8 * fabric_period + 8 * core_period;
    matched = in_fabric_reset_tail(read_time, bound) && data == 0;
    foreach (count_times[i]) begin
      realtime ends;
      int unsigned low;
      int unsigned high;
      ends = i + 1 < count_times.size() ? count_times[i+1] : NEVER;
      low = lists ? list_low[i] : pass_low[i];
      high = lists ? list_high[i] : pass_high[i];
      if (count_times[i] <= read_time && ends > read_time - bound && data >= low && data <= high)
        matched = 1;
    end
    if (!matched)
      fail($sformatf("%s read %0d at %0.3f ns, not a count the core held in the last %0.3f ns",
                     name, data, read_time, bound));
  endfunction

  logic [31:0] register_value [5];

  function automatic void check_register(logic [11:0] address, logic [31:0] data, realtime read_time);
    register_value[address[4:2]] = data;
    case (address[11:2])
      10'd0: if (data !== ID_VALUE) fail($sformatf("ID read %08h", data));
      10'd1: check_status_read(data, read_time);
      10'd2: check_error_read(data, read_time);
      10'd3: check_count_read("PASS_COUNT", data, read_time, 0);
      10'd4: check_count_read("LIST_COUNT", data, read_time, 1);
      default: ;
    endcase
  endfunction

  // Waits until the crossings have settled, then reads and compares
  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    wait_settled();
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_errors(logic [5:0] bits, string what);
    expect_register(ERROR_ADDRESS, {26'h0, bits}, what);
  endtask

  task automatic clear_errors();
    wait_settled();
    ahb_write(ERROR_ADDRESS, 32'h3F);
    expect_errors(6'h00, "ERROR after a clear");
  endtask

  task automatic wait_settled();
    repeat (12) @(negedge fabric_clk);
  endtask

  // ---------------------------------------------------------------- Fabric reset

  task automatic fabric_reset_assert();
    fabric_reset_request = 1;
    while (ahb_hresetn !== 1'b0)
      @(negedge fabric_clk);
    @(posedge fabric_clk);
    #0.01;
  endtask

  // The transfers queued beforehand go out in the first cycle after the reset
  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    fabric_reset_request = 0;
    ahb_wait();
  endtask

  // ---------------------------------------------------------------- Messages

  function automatic logic [QUERY_BEATS-1:0][255:0] query_to_beats(query_t query);
    logic [QUERY_BEATS-1:0][255:0] beats;
    beats[0] = source.word();
    beats[0][37:0] = {query.swap, query.tile, query.weight1, query.weight0};
    beats[1] = query.head0[31:0];
    beats[2] = query.head0[63:32];
    beats[3] = query.head1[31:0];
    beats[4] = query.head1[63:32];
    return beats;
  endfunction

  // Any framing: beats, the beat carrying west_last (-1 none), and the credit rule
  function automatic int queue_message(logic [7:0][255:0] beats, int count, int last_at,
                                       int credit_rule = 0, bit after_keys = 0, bit interleave = 0,
                                       int pause_after = 0);
    message_t message;
    message.beats = beats;
    message.count = count;
    message.last = '0;
    if (last_at >= 0)
      message.last[last_at] = 1;
    message.credit_rule = credit_rule;
    message.after_keys = after_keys;
    message.interleave = interleave;
    message.pause_after = pause_after;
    message.id = next_message_id++;
    query_fifo.push_back(message);
    return message.id;
  endfunction

  function automatic int queue_query(query_t query, bit after_keys = 0, bit interleave = 0, int credit_rule = 0);
    logic [7:0][255:0] beats;
    beats = '0;
    beats[QUERY_BEATS-1:0] = query_to_beats(query);
    return queue_message(beats, QUERY_BEATS, QUERY_BEATS - 1, credit_rule, after_keys, interleave);
  endfunction

  // A query cut short or run long: count beats with west_last on beat last_at
  function automatic int queue_bad_query(int count, int last_at, int credit_rule = 0);
    logic [7:0][255:0] beats;
    for (int i = 0; i < 8; i++)
      beats[i] = source.word();
    return queue_message(beats, count, last_at, credit_rule);
  endfunction

  // Beats first to first + count - 1 of a stored tile, west_last on beat last_at (-1 none)
  function automatic void queue_keys(int slot_index, int first, int count, int last_at);
    key_beat_t beat;
    for (int i = first; i < first + count; i++) begin
      int k;
      k = (i / 2) % TOKENS;
      beat.data = i % 2 == 0 ? source.tiles[slot_index][k][31:0] : source.tiles[slot_index][k][63:32];
      beat.last = i == last_at;
      key_fifo.push_back(beat);
    end
  endfunction

  function automatic void queue_refill(int slot_index);
    queue_keys(slot_index, 0, KEY_BEATS, KEY_BEATS - 1);
  endfunction

  // ---------------------------------------------------------------- Waits

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_judged(int id);
    while (!query_outcome.exists(id))
      @(negedge core_clk);
  endtask

  task automatic expect_outcome(int id, int outcome, string what);
    wait_judged(id);
    if (query_outcome[id] != outcome)
      fail($sformatf("%s: query %0d judged %0d, expected %0d (8 accepted, else the ERROR bit)",
                     what, id, query_outcome[id], outcome));
  endtask

  task automatic wait_keys_sent();
    while (key_fifo.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    while (query_fifo.size() > 0 || query_open || key_fifo.size() > 0 || passes.size() > 0)
      @(negedge core_clk);
    wait_cycles(4);
  endtask

  task automatic wait_until_cycle(longint target);
    while (core_cycle < target)
      @(negedge core_clk);
  endtask

  task automatic wait_refill_complete();
    while (!refill_complete)
      @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------- Common steps

  task automatic start_run();
    model_reset();
    slot = SLOT_UNKNOWN;
    slot_unknown_until = longint'(1) << 60;
    core_reset_low = 1;
    reset_entry_until = 10;
    release_cycle = -100;
    core_reset_times.push_back(0.0);
    wipe_bits.push_back('1);
    wipe_clear.push_back(0);
    wipe_times.push_back(0.0);
    for (int b = 0; b < ERROR_CLASSES; b++)
      error_counts[b] = 0;
    fabric_reset_begins.push_back(0.0);

    wait_cycles(12);
    core_checks = 1;
    ahb_checks = 1;
    fabric_reset_release();
    core_reset_release(0.43);
    wait_cycles(RESET_EXIT_CYCLES + 2);
    source_enable = 1;
  endtask

  // A swap query and more queries on a new tile, the keys sent once the previous swap has started
  task automatic tile_queries(int slot_index, int queries, int first_flavor, output int swap_id, input bit dense = 0);
    int flavor;
    logic [4:0] tile;
    source.generate_tile(slot_index, dense);
    queue_refill(slot_index);
    tile = source.below(32);
    for (int i = 0; i < queries; i++) begin
      int id;
      flavor = (first_flavor + i) % FLAVORS;
      id = queue_query(source.random_query(flavor, tile, i == 0, slot_index), i == 0, source.one_bit());
      if (i == 0)
        swap_id = id;
    end
  endtask

  // The same on a tile of subnormal keys, or on one with large keys
  task automatic range_queries(int slot_index, int queries, bit upper, output int swap_id);
    logic [4:0] tile;
    if (upper)
      source.generate_large_tile(slot_index);
    else
      source.generate_small_tile(slot_index);
    queue_refill(slot_index);
    tile = source.below(32);
    for (int i = 0; i < queries; i++) begin
      int id;
      query_t query;
      query = upper ? source.large_query(tile, i == 0) : source.small_query(tile, i == 0, i % 2);
      id = queue_query(query, i == 0, source.one_bit());
      if (i == 0)
        swap_id = id;
    end
  endtask

  task automatic check_counts(int unsigned passes_started, int unsigned lists_sent);
    expect_register(PASS_COUNT_ADDRESS, passes_started, "PASS_COUNT");
    expect_register(LIST_COUNT_ADDRESS, lists_sent, "LIST_COUNT");
  endtask

  // ---------------------------------------------------------------- Runs

  // Normal traffic: two tiles, every query flavor, keys and queries interleaved; then both ends
  // of the exact sum's range
  task automatic run_random();
    int swap_id;
    tile_queries(0, 6, seed, swap_id);
    expect_outcome(swap_id, ACCEPTED, "first swap");
    expect_register(STATUS_ADDRESS, 32'h0000_000B, "STATUS with the first tile scored");
    tile_queries(1, 6, seed + 6, swap_id, 1);
    expect_outcome(swap_id, ACCEPTED, "second swap");
    wait_quiet();
    expect_register(STATUS_ADDRESS, 32'h0000_0002, "STATUS after the second tile");
    range_queries(2, 4, 0, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap to the subnormal tile");
    range_queries(3, 3, 1, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap to the large tile");
    wait_quiet();
    expect_register(STATUS_ADDRESS, 32'h0000_0002, "STATUS after the fourth tile");
    expect_errors(6'h00, "ERROR after normal traffic");
    check_counts(19, 19);
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
  endtask

  // Refill and swap over three tiles: a swap while a pass runs and a swap on an idle slice
  task automatic run_swap();
    int swap_id;
    int id;
    logic [4:0] tile;

    source.generate_tile(0);
    queue_refill(0);
    wait_refill_complete();
    expect_register(STATUS_ADDRESS, 32'h0000_0004, "STATUS with the first tile refilled");
    tile = source.below(32);
    fork
      ahb_poll(STATUS_ADDRESS, 12);
      swap_id = queue_query(source.random_query(0, tile, 1, 0));
    join
    for (int i = 1; i < 5; i++)
      id = queue_query(source.random_query(i, tile, 0, 0), 0, i == 2);
    expect_outcome(swap_id, ACCEPTED, "idle swap");
    expect_register(STATUS_ADDRESS, 32'h0000_000B, "STATUS with the first tile scored");

    // the second tile arrives while the first is scored, so its swap waits on a running pass
    source.generate_tile(1);
    queue_refill(1);
    tile = source.below(32);
    swap_id = queue_query(source.random_query(5, tile, 1, 1), 1);
    id = queue_query(source.random_query(6, tile, 0, 1));
    wait_keys_sent();
    while (!query_outcome.exists(swap_id))
      ahb_poll(STATUS_ADDRESS, 4);
    if (query_outcome[swap_id] != ACCEPTED || query_first_read[swap_id] <= core_cycle + 100)
      fail("the second swap was not held behind a running pass");
    while (core_cycle < query_first_read[swap_id] + 4)
      ahb_poll(STATUS_ADDRESS, 8);
    expect_outcome(id, ACCEPTED, "query after the second swap");

    // the third tile is refilled on an idle slice
    source.generate_tile(2);
    queue_refill(2);
    wait_quiet();
    expect_register(STATUS_ADDRESS, 32'h0000_0006, "STATUS with the third tile refilled");
    tile = source.below(32);
    swap_id = queue_query(source.random_query(7, tile, 1, 2));
    id = queue_query(source.random_query(8, tile, 0, 2));
    fork
      ahb_poll(STATUS_ADDRESS, 16);
      expect_outcome(swap_id, ACCEPTED, "third swap");
    join
    wait_quiet();
    expect_register(STATUS_ADDRESS, 32'h0000_0003, "STATUS after the third tile");
    expect_errors(6'h00, "ERROR after the swaps");
    check_counts(9, 9);
  endtask

  // Five queries a tile over three tiles with a source that prefers queries
  task automatic run_workload();
    int swap_id [3];
    int accepted;
    longint first_read;
    longint last_read;
    real tokens_per_cycle;

    tile_queries(0, 5, 0, swap_id[0]);
    expect_outcome(swap_id[0], ACCEPTED, "swap to tile 0");
    tile_queries(1, 5, 5, swap_id[1], 1);
    expect_outcome(swap_id[1], ACCEPTED, "swap to tile 1");
    tile_queries(2, 5, 10, swap_id[2]);
    expect_outcome(swap_id[2], ACCEPTED, "swap to tile 2");
    wait_quiet();

    accepted = 0;
    first_read = 0;
    last_read = 0;
    for (int id = 1; id < next_message_id; id++) begin
      if (!query_outcome.exists(id) || query_outcome[id] != ACCEPTED)
        continue;
      if (accepted == 0)
        first_read = query_first_read[id];
      else if (query_first_read[id] != last_read - LAST_READ_EDGES + PASS_EDGES)
        fail($sformatf("reads paused before the pass of query %0d: first read %0d, previous %0d",
                       id, query_first_read[id], last_read - LAST_READ_EDGES));
      last_read = query_first_read[id] + LAST_READ_EDGES;
      accepted++;
    end
    if (accepted != 15 || lists_seen != 15)
      fail($sformatf("%0d passes accepted and %0d lists seen, expected 15", accepted, lists_seen));
    tokens_per_cycle = real'(accepted * TOKENS) / real'(last_read + 4 - first_read);
    $display("FIGURE tokens_per_cycle %0.3f", tokens_per_cycle);
    $display("FIGURE latency_cycles %0d", list_latency_max);
    if (tokens_per_cycle < 2.0)
      fail($sformatf("throughput %0.3f tokens per cycle, below 2.0", tokens_per_cycle));
    if (list_latency_max != EAST_EDGES)
      fail($sformatf("latency %0d cycles, expected %0d", list_latency_max, EAST_EDGES));
    expect_errors(6'h00, "ERROR after the workload");
    check_counts(15, 15);
  endtask

  // Core reset alone in mid-pass and in mid-message, then checked passes
  task automatic run_core_reset();
    int swap_id;
    int id;
    int cut_id;
    logic [4:0] tile;

    // errors set before a reset survive it
    id = queue_bad_query(2, 1);
    expect_outcome(id, QUERY_FRAME, "two-beat query");
    id = queue_query(source.random_query(0, 5'd3, 0));
    expect_outcome(id, EMPTY_HALF, "query before any tile");

    source.generate_tile(0);
    queue_refill(0);
    tile = source.below(32);
    swap_id = queue_query(source.random_query(1, tile, 1, 0), 1);
    id = queue_query(source.random_query(2, tile, 0, 0));
    expect_outcome(swap_id, ACCEPTED, "swap");

    // the next refill stops after 300 key beats, a query after two of its beats
    source.generate_tile(1);
    key_pause_after = 300;
    queue_refill(1);
    expect_outcome(id, ACCEPTED, "second query");
    while (source_enable)
      @(negedge core_clk);
    cut_id = queue_query(source.random_query(3, tile, 0, 1));
    query_fifo[$].pause_after = 2;
    while (west_query_credit !== 1'b1)
      @(negedge core_clk);
    source_enable = 1;
    while (source_enable)
      @(negedge core_clk);
    wait_until_cycle(query_first_read[id] + 250);

    // first reset: mid-pass, mid-query and mid-refill
    core_reset_assert(0.37);
    fork
      begin
        wait_cycles(RESET_ENTRY_CYCLES + 2);
        while (key_fifo.size() > 20)
          void'(key_fifo.pop_back());
        key_fifo[$].last = 1;
        source_enable = 1;
      end
      begin
        expect_register(STATUS_ADDRESS, 32'h0000_0010, "STATUS in a core reset");
        expect_errors(6'h11, "ERROR kept through a core reset");
        ahb_write(ERROR_ADDRESS, 32'h0000_0001);
        expect_errors(6'h10, "ERROR cleared in a core reset");
        check_counts(0, 0);
      end
    join
    wait_cycles(5);

    // a write and reads in the first fabric cycle after the reset ends
    fork
      core_reset_release(0.61);
      begin
        @(posedge core_rst_n);
        ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_0010);
        ahb_queue_transfer(0, STATUS_ADDRESS, 32'h0);
        ahb_queue_transfer(0, ID_ADDRESS, 32'h0);
        ahb_wait();
      end
    join

    // the rest of each message is judged as a new one
    expect_outcome(cut_id, QUERY_FRAME, "rest of the cut query");
    wait_keys_sent();
    wait_cycles(4);
    expect_errors(6'h03, "ERROR after the rest of the cut messages");
    clear_errors();
    expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a core reset");
    check_counts(0, 0);
    id = queue_query(source.random_query(4, tile, 0));
    expect_outcome(id, EMPTY_HALF, "query on the emptied halves");
    clear_errors();

    // checked passes after the reset, the next tile refilled meanwhile
    source.generate_tile(2);
    queue_refill(2);
    tile = source.below(32);
    swap_id = queue_query(source.random_query(5, tile, 1, 2), 1);
    for (int i = 0; i < 4; i++)
      id = queue_query(source.random_query(6 + i, tile, 0, 2));
    expect_outcome(swap_id, ACCEPTED, "swap after the reset");
    source.generate_tile(3);
    queue_refill(3);
    wait_keys_sent();
    swap_id = queue_query(source.random_query(10, tile, 1, 3));
    expect_outcome(swap_id, ACCEPTED, "swap held behind a running pass");
    if (query_first_read[swap_id] < core_cycle + 100)
      fail("the swap before the second reset was not held");
    check_counts(5, 4);

    // second reset: mid-pass in a swap hold
    wait_cycles(40);
    source_enable = 0;
    core_reset_assert(0.83);
    wait_cycles(9);
    core_reset_release(0.12);
    wait_cycles(RESET_EXIT_CYCLES + 4);
    source_enable = 1;
    expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a reset in a swap hold");
    check_counts(0, 0);
    id = queue_query(source.random_query(11, tile, 0));
    expect_outcome(id, EMPTY_HALF, "query after the second reset");
    expect_errors(6'h10, "ERROR at the end");
  endtask

  // Fabric reset alone in mid-traffic, the register map and its responses
  task automatic run_fabric_reset();
    int swap_id;
    int id;
    logic [31:0] data;

    id = queue_query(source.random_query(0, 5'd1, 0));
    expect_outcome(id, EMPTY_HALF, "query before any tile");
    expect_errors(6'h10, "EMPTY_HALF");

    tile_queries(0, 6, seed, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap");
    wait_until_cycle(query_first_read[swap_id] + 300);

    // first reset: an event inside it is reported after it
    fabric_reset_assert();
    wait_cycles(2);
    id = queue_bad_query(2, 1);
    expect_outcome(id, QUERY_FRAME, "two-beat query in a fabric reset");
    wait_cycles(3);
    ahb_queue_transfer(1, 12'h808, 32'h0000_003F);
    ahb_queue_transfer(0, ID_ADDRESS, 32'h0);
    fabric_reset_release();
    if (ahb_results[$].data !== ID_VALUE)
      fail("ID in the first cycles after a fabric reset");
    expect_errors(6'h01, "event of a fabric reset reported after it");
    expect_register(STATUS_ADDRESS, 32'h0000_000B, "STATUS after a fabric reset");

    // second reset: a clear and a read straight after it
    wait_cycles(37);
    fabric_reset_assert();
    repeat (4) @(negedge fabric_clk);
    ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F);
    ahb_queue_transfer(0, STATUS_ADDRESS, 32'h0);
    ahb_queue_transfer(0, PASS_COUNT_ADDRESS, 32'h0);
    fabric_reset_release();
    expect_errors(6'h00, "ERROR after the second fabric reset");

    // a third reset short and straight after a read
    ahb_read(STATUS_ADDRESS, data);
    fabric_reset_assert();
    fabric_reset_release();
    ahb_poll(PASS_COUNT_ADDRESS, 24);

    // the next tile completes while lists go on
    source.generate_tile(1);
    queue_refill(1);
    wait_keys_sent();
    wait_cycles(4);

    // two error bits, cleared one at a time
    id = queue_bad_query(1, 0);
    expect_outcome(id, QUERY_FRAME, "one-beat query");
    queue_keys(1, 0, 1, 0);
    wait_keys_sent();
    expect_errors(6'h09, "QUERY_FRAME and EXTRA_KEY");

    // writes that must change nothing
    ahb_queue_transfer(1, 12'h808, 32'h0000_003F);
    ahb_queue_transfer(1, 12'h408, 32'h0000_003F);
    ahb_queue_transfer(1, 12'h028, 32'h0000_003F);
    ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F, 3'd2, 0);
    ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F, 3'd2, 1, HTRANS_IDLE);
    ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F, 3'd2, 1, HTRANS_BUSY);
    ahb_queue_transfer(1, ERROR_ADDRESS, 32'h0000_003F, 3'd2, 1, HTRANS_NONSEQ, 1);
    ahb_queue_transfer(1, ID_ADDRESS, 32'hFFFF_FFFF);
    ahb_queue_transfer(1, STATUS_ADDRESS, 32'hFFFF_FFFF);
    ahb_queue_transfer(1, PASS_COUNT_ADDRESS, 32'h0);
    ahb_queue_transfer(1, LIST_COUNT_ADDRESS, 32'h0);
    ahb_wait();
    expect_errors(6'h09, "ERROR after writes elsewhere");

    // size and low address bits are ignored; unmapped reads answer ERROR
    ahb_queue_transfer(0, 12'h001, 32'h0, 3'd0);
    ahb_queue_transfer(0, 12'h002, 32'h0, 3'd1);
    ahb_queue_transfer(0, 12'h00B, 32'h0, 3'd0);
    ahb_queue_transfer(0, 12'h014, 32'h0);
    ahb_queue_transfer(0, 12'hFFC, 32'h0);
    ahb_queue_transfer(0, ID_ADDRESS, 32'h0, 3'd2, 1, HTRANS_SEQ);
    ahb_queue_transfer(0, 12'h400, 32'h0);
    ahb_wait();

    ahb_write(ERROR_ADDRESS, 32'h0000_0008);
    expect_errors(6'h01, "ERROR with EXTRA_KEY cleared");
    ahb_write(ERROR_ADDRESS, 32'hFFFF_FFC1);
    expect_errors(6'h00, "ERROR with QUERY_FRAME cleared");

    wait_quiet();
    check_counts(6, 6);
  endtask

  // Every protocol error, each dropped and flagged, with checked lists after
  task automatic run_errors();
    int swap_id;
    int id;
    int waiting_id;
    logic [4:0] tile;

    tile = source.below(32);
    id = queue_query(source.random_query(0, tile, 0));
    expect_outcome(id, EMPTY_HALF, "query on an empty half");
    expect_errors(6'h10, "EMPTY_HALF");
    clear_errors();

    // west_last too early on a refill, then a swap on the incomplete half
    source.generate_tile(0);
    queue_keys(0, 0, 1000, 999);
    wait_keys_sent();
    id = queue_query(source.random_query(1, tile, 1));
    expect_outcome(id, EARLY_SWAP, "swap after a short refill");
    expect_errors(6'h06, "KEY_FRAME and EARLY_SWAP");
    expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a short refill");
    clear_errors();

    // west_last missing on key beat 2047: beats are dropped up to the next west_last. The bit is
    // cleared before the dropped beats, which would set it again if they were counted.
    queue_keys(0, 0, KEY_BEATS, -1);
    wait_keys_sent();
    expect_errors(6'h02, "KEY_FRAME for a missing west_last");
    clear_errors();
    queue_keys(0, 0, 5, 4);
    wait_keys_sent();
    expect_errors(6'h00, "ERROR after the dropped key beats");
    expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS after a refill without west_last");

    // a swap query in the middle of a good refill
    queue_keys(0, 0, 500, -1);
    wait_keys_sent();
    id = queue_query(source.random_query(2, tile, 1));
    queue_keys(0, 500, KEY_BEATS - 500, KEY_BEATS - 1);
    expect_outcome(id, EARLY_SWAP, "swap before the refill completes");
    wait_refill_complete();
    expect_errors(6'h04, "EARLY_SWAP in a refill");
    clear_errors();

    // extra key beats, one with west_last, unlike any key of the tile
    source.generate_tile(1);
    for (int k = 0; k < 2; k++)
      source.tiles[1][k] = {VALUES{8'h7E}};
    queue_keys(1, 0, 3, 2);
    wait_keys_sent();
    expect_errors(6'h08, "EXTRA_KEY");
    expect_register(STATUS_ADDRESS, 32'h0000_0004, "STATUS after extra key beats");
    clear_errors();

    // an accepted swap, a waiting query, then queries without credit
    swap_id = queue_query(source.random_query(3, tile, 1, 0));
    waiting_id = queue_query(source.random_query(4, tile, 0, 0));
    expect_outcome(waiting_id, ACCEPTED, "waiting query");
    id = queue_query(source.random_query(5, tile, 0), 0, 0, 2);
    expect_outcome(id, OVERRUN, "query without credit");
    id = queue_bad_query(3, 2, 2);
    expect_outcome(id, QUERY_FRAME, "short query without credit");
    id = queue_query(source.random_query(6, tile, 1), 0, 1, 2);
    expect_outcome(id, OVERRUN, "swap query without credit");
    expect_errors(6'h21, "OVERRUN and QUERY_FRAME");
    clear_errors();

    // framing errors with credit
    id = queue_bad_query(2, 1);
    expect_outcome(id, QUERY_FRAME, "two-beat query");
    id = queue_bad_query(1, 0);
    expect_outcome(id, QUERY_FRAME, "one-beat query");
    id = queue_bad_query(4, 3);
    expect_outcome(id, QUERY_FRAME, "four-beat query");
    id = queue_bad_query(7, 6);
    expect_outcome(id, QUERY_FRAME, "seven-beat query");
    id = queue_bad_query(5, -1);
    void'(queue_bad_query(3, 2, 1));
    expect_outcome(id, QUERY_FRAME, "query without west_last");
    expect_errors(6'h01, "QUERY_FRAME only");
    clear_errors();

    // the port still works
    id = queue_query(source.random_query(0, tile, 0, 0), 0, 1);
    expect_outcome(id, ACCEPTED, "query after the errors");
    wait_quiet();
    expect_errors(6'h00, "ERROR at the end");
    check_counts(3, 3);
  endtask

  // Error events at drifting phases of the two clocks, pairs one core cycle apart, one-sided resets
  task automatic event_burst(int kind, int delay);
    int id;
    wait_cycles(delay);
    case (kind)
      0: id = queue_bad_query(1, 0, 1);
      1: begin
        id = queue_bad_query(1, 0, 1);
        id = queue_bad_query(1, 0, 1);
      end
      2: begin
        id = queue_query(source.random_query(0, 5'd9, 0), 0, 0, 1);
        id = queue_bad_query(1, 0, 1);
      end
      3: queue_keys(0, 0, 2, -1);
      4: begin
        id = queue_bad_query(1, 0, 1);
        queue_keys(0, 0, 1, -1);
      end
      default: queue_keys(0, 0, 1, -1);
    endcase
    wait_keys_sent();
    while (query_fifo.size() > 0 || query_open)
      @(negedge core_clk);
  endtask

  task automatic run_crossing();
    int swap_id;
    int id;
    logic [4:0] tile;

    // query events while no tile is held
    for (int i = 0; i < 12; i++) begin
      fork
        ahb_poll(ERROR_ADDRESS, 30);
        event_burst(i % 3, 3 + i + source.below(5));
      join
      clear_errors();
    end

    // a core reset alone, with and without an event just before it
    for (int i = 0; i < 3; i++) begin
      fork
        ahb_poll(ERROR_ADDRESS, 40);
        begin
          if (i > 0)
            event_burst(0, 1);
          wait_cycles(i);
          source_enable = 0;
          core_reset_assert(0.2 + 0.3 * i);
          wait_cycles(8);
          core_reset_release(0.55);
          wait_cycles(RESET_EXIT_CYCLES + 2);
          source_enable = 1;
        end
      join
      clear_errors();
      fork
        ahb_poll(ERROR_ADDRESS, 30);
        event_burst(2, 2 + i);
      join
      expect_errors(6'h11, "events after a core reset");
      clear_errors();
    end

    // a fabric reset alone: with an event inside it, just before it, and with none
    fabric_reset_assert();
    event_burst(0, 1);
    repeat (2) @(negedge fabric_clk);
    fabric_reset_release();
    ahb_poll(ERROR_ADDRESS, 24);
    expect_errors(6'h01, "event inside a fabric reset");
    clear_errors();
    event_burst(0, 1);
    fabric_reset_assert();
    repeat (3) @(negedge fabric_clk);
    fabric_reset_release();
    ahb_poll(ERROR_ADDRESS, 24);
    clear_errors();
    fabric_reset_assert();
    repeat (5) @(negedge fabric_clk);
    fabric_reset_release();
    ahb_poll(ERROR_ADDRESS, 24);
    expect_errors(6'h00, "ERROR after a fabric reset with no event");
    fork
      ahb_poll(ERROR_ADDRESS, 30);
      event_burst(1, 2);
    join
    expect_errors(6'h01, "events after the fabric resets");
    clear_errors();

    // key events on a complete refill half
    source.generate_tile(0);
    queue_refill(0);
    wait_refill_complete();
    for (int i = 0; i < 12; i++) begin
      fork
        ahb_poll(ERROR_ADDRESS, 30);
        event_burst(3 + i % 3, 2 + i + source.below(5));
      join
      clear_errors();
    end

    // a second event near a clear, while the first is still being reported
    for (int i = 0; i < 16; i++) begin
      longint first_key;
      first_key = keys_accepted;
      fork
        begin
          queue_keys(0, 0, 1, -1);
          wait_keys_sent();
          wait_cycles(5 + i / 2);
          queue_keys(0, 0, 1, -1);
          wait_keys_sent();
        end
        begin
          while (keys_accepted == first_key)
            @(negedge fabric_clk);
          repeat (2) @(negedge fabric_clk);
          ahb_write(ERROR_ADDRESS, 32'h0000_0008);
        end
      join
      ahb_poll(ERROR_ADDRESS, 24);
      clear_errors();
    end

    tile = source.below(32);
    swap_id = queue_query(source.random_query(seed, tile, 1, 0));
    id = queue_query(source.random_query(seed + 1, tile, 0, 0));
    wait_quiet();
    expect_errors(6'h00, "ERROR at the end");
  endtask

  // Replay of the reference model's cases: scores, then tiles and their lists
  logic [1599:0] score_records [4096];
  logic [255:0] vector_keys [KEY_BEATS];
  logic [255:0] vector_queries [128];
  logic [247:0] vector_list_beats [256];

  // Scores are checked at time 0, outside the main process for the same reason as the class
  initial begin : score_records_check
    string name;
    int count;
    if ($value$plusargs("test=%s", name) && name == "vectors") begin
      for (int i = 0; i < 4096; i++)
        score_records[i] = '1;
      $readmemh("tests/cases/scores.hex", score_records);
      count = check_score_records();
      if (count < 100)
        fail($sformatf("only %0d score records read", count));
      $display("%0d score records agree with the bench model", count);
    end
  end

  function automatic int check_score_records();
    int count;
    count = 0;
    for (int i = 0; i < 4096; i++) begin
      logic [1599:0] record;
      query_t query;
      logic [15:0] score;
      record = score_records[i];
      if (record === '1)
        break;
      query.head0 = record[511:0];
      query.head1 = record[1023:512];
      query.weight0 = record[1551:1536];
      query.weight1 = record[1567:1552];
      query.tile = 0;
      query.swap = 0;
      score = token_score(query, record[1535:1024]);
      if (score !== record[1583:1568] || ordered(score) !== record[1599:1584])
        fail($sformatf("score record %0d: bench %04h ordered %04h, reference %04h ordered %04h",
                       i, score, ordered(score), record[1583:1568], record[1599:1584]));
      count++;
    end
    return count;
  endfunction

  task automatic replay_tile(string name, int slot_index, output int swap_id);
    int lists;
    for (int i = 0; i < 256; i++)
      vector_list_beats[i] = '1;
    $readmemh({"tests/cases/tile_", name, "_keys.hex"}, vector_keys);
    $readmemh({"tests/cases/tile_", name, "_queries.hex"}, vector_queries);
    $readmemh({"tests/cases/tile_", name, "_lists.hex"}, vector_list_beats);
    lists = 0;
    while (lists < 128 && vector_list_beats[2*lists] !== '1)
      lists++;
    if (lists == 0)
      fail($sformatf("no lists read for tile %s", name));

    for (int k = 0; k < TOKENS; k++)
      source.tiles[slot_index][k] = {vector_keys[2*k+1], vector_keys[2*k]};
    queue_refill(slot_index);
    for (int q = 0; q < lists; q++) begin
      logic [7:0][255:0] beats;
      logic [LIST_LENGTH-1:0][30:0] list;
      int id;
      beats = '0;
      for (int b = 0; b < QUERY_BEATS; b++)
        beats[b] = vector_queries[QUERY_BEATS*q + b];
      for (int i = 0; i < LIST_LENGTH; i++)
        list[i] = vector_list_beats[2*q + i/8][31*(i%8) +: 31];
      vector_lists.push_back(list);
      id = queue_message(beats, QUERY_BEATS, QUERY_BEATS - 1, 0, beats[0][37], q % 2);
      if (q == 0)
        swap_id = id;
    end
    $display("tile %s: %0d queries and lists", name, lists);
  endtask

  task automatic run_vectors();
    int swap_id;
    replay_tile("random", 0, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap to the random tile");
    replay_tile("special", 1, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap to the special tile");
    replay_tile("ties", 2, swap_id);
    expect_outcome(swap_id, ACCEPTED, "swap to the ties tile");
    wait_quiet();
    expect_errors(6'h00, "ERROR after the replay");
  endtask

  // ---------------------------------------------------------------- Main

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    read_settings();
    source = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed));
    noise = new(64'hD1B5_4A32_D192_ED03 + longint'(seed));

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    $display("run %s seed %0d: core %0.3f ns, fabric %0.5f ns at %0.3f ns offset",
             test, seed, core_period, fabric_period, fabric_phase);
    start_run();
    case (test)
      "random": begin
        cycle_limit = 20000;
        run_random();
      end
      "swap": begin
        cycle_limit = 14000;
        run_swap();
      end
      "workload": begin
        cycle_limit = 14000;
        run_workload();
      end
      "core_reset": begin
        cycle_limit = 16000;
        run_core_reset();
      end
      "fabric_reset": begin
        cycle_limit = 10000;
        run_fabric_reset();
      end
      "errors": begin
        cycle_limit = 14000;
        run_errors();
      end
      "crossing": begin
        cycle_limit = 16000;
        run_crossing();
      end
      "vectors": begin
        cycle_limit = 16000;
        run_vectors();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet();
    wait_settled();
    finish_run();
  end

endmodule
