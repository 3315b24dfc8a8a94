// Unit testbench of dot_product and score_unit against a bit-exact score
`timescale 1ns / 1ps

module score_tb;
  import selenge_pkg::*;
  import score_reference::*;

  typedef struct {
    vector_t     head0;
    vector_t     head1;
    vector_t     key;
    logic [15:0] weight0;
    logic [15:0] weight1;
    logic [15:0] expected;
    logic        check_model;
    logic [15:0] model_ordered;
    int          number;
  } case_t;

  localparam logic [7:0] E4M3_ONE = 8'h38;

  // Clock, reset and the signals of the partition input register stage
  logic                  clock = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  chunk_valid = 1'b0;
  logic [CHUNK_BITS-1:0] chunk_index = '0;
  logic [HEAD_CHUNK_BITS-1:0] key_select [COLUMN_GROUPS];
  logic [COLUMNS*8-1:0]  query_chunk = '0;
  logic [KEY_BITS-1:0]   key = '0;
  logic [15:0]           weight = '0;
  logic                  dot_valid;
  logic                  dot_head;
  logic                  dot_nan;
  logic [DOT_BITS-1:0]   dot_value;
  logic                  score_valid;
  logic [15:0]           score_value;

  always #0.5 clock = ~clock;

  always_comb begin
    for (int group = 0; group < COLUMN_GROUPS; group++) begin
      key_select[group] = chunk_index[HEAD_CHUNK_BITS-1:0];
    end
  end

  dot_product u_dot_product (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (1'b0),
    .chunk_valid (chunk_valid),
    .chunk_index (chunk_index),
    .key_select  (key_select),
    .query_chunk (query_chunk),
    .key         (key),
    .dot_valid   (dot_valid),
    .dot_head    (dot_head),
    .dot_nan     (dot_nan),
    .dot_value   (dot_value)
  );

  score_unit u_score_unit (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (1'b0),
    .chunk_valid (chunk_valid),
    .chunk_index (chunk_index),
    .weight      (weight),
    .dot_valid   (dot_valid),
    .dot_head    (dot_head),
    .dot_nan     (dot_nan),
    .dot_value   (dot_value),
    .score_valid (score_valid),
    .score_value (score_value)
  );

  // Stimulus helpers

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

  function automatic vector_t random_vector(input int top_exponent, input int density);
    vector_t vector;
    for (int value = 0; value < KEY_VALUES; value++) begin
      vector[value] = random_e4m3(top_exponent, density);
    end
    return vector;
  endfunction

  function automatic logic [15:0] random_weight(input int exponent_low, input int exponent_high);
    logic [15:0] value;
    value = 16'($urandom);
    value[14:7] = 8'($urandom_range(exponent_high, exponent_low));
    if (value[14:7] == 8'hFF) begin
      value[14:7] = 8'hFE;
    end
    return value;
  endfunction

  function automatic int clamp_exponent(input int exponent);
    if (exponent < 0) begin
      return 0;
    end
    if (exponent > 254) begin
      return 254;
    end
    return exponent;
  endfunction

  // Weight exponent differences around the window's case borders
  int deltas [] = '{-200, -120, -104, -103, -60, -56, -55, -54, -53, -52, -51, -50, -49, -48, -20,
                    -9, -8, -1, 0, 1, 2, 8, 9, 30, 50, 51, 57, 58, 59, 60, 61, 70, 100, 150, 200};

  // Products of two positive E4M3 codes, ascending and without repeats,
  // for building a dot product of a chosen value
  typedef struct {
    longint     value;
    logic [7:0] query;
    logic [7:0] key;
  } pair_t;

  pair_t pairs [$];

  initial begin
    pair_t all [$];
    for (int query = 1; query < 127; query++) begin
      for (int key = 1; key < 127; key++) begin
        all.push_back('{e4m3_units(8'(query)) * e4m3_units(8'(key)), 8'(query), 8'(key)});
      end
    end
    all.sort(pair) with (pair.value);
    foreach (all[index]) begin
      if (pairs.size() == 0 || pairs[$].value != all[index].value) begin
        pairs.push_back(all[index]);
      end
    end
  end

  // Greedy split of a dot product into positive pairs, leaving one position free
  function automatic bit decompose(input pair_t products [$], input longint target, input int skip, ref vector_t head,
                                  ref vector_t key_values);
    longint rest;
    int     low;
    int     high;
    int     middle;
    rest = target;
    for (int value = 0; value < KEY_VALUES; value++) begin
      head[value] = 8'h00;
      key_values[value] = random_e4m3(15, 100);
      if (value != skip && rest > 0) begin
        low = 0;
        high = products.size() - 1;
        while (low < high) begin
          middle = (low + high + 1) / 2;
          if (products[middle].value <= rest) begin
            low = middle;
          end else begin
            high = middle - 1;
          end
        end
        head[value] = products[low].query;
        key_values[value] = products[low].key;
        rest = rest - products[low].value;
      end
    end
    return rest == 0;
  endfunction

  function automatic case_t random_case(input int kind);
    case_t test;
    int top_exponent;
    int base;
    int delta;
    top_exponent = $urandom_range(15);
    test.check_model = 1'b0;
    test.model_ordered = '0;
    test.head0 = random_vector(top_exponent, $urandom_range(100));
    test.head1 = random_vector(top_exponent, $urandom_range(100));
    test.key = random_vector(top_exponent, $urandom_range(100));
    case (kind)
      0: begin
        // anything finite
        test.weight0 = random_weight(0, 254);
        test.weight1 = random_weight(0, 254);
      end
      1: begin
        // exponent differences at the borders of the window cases
        delta = deltas[$urandom_range(deltas.size() - 1)];
        base = $urandom_range(254);
        test.weight0 = random_weight(clamp_exponent(base), clamp_exponent(base));
        test.weight1 = random_weight(clamp_exponent(base - delta), clamp_exponent(base - delta));
      end
      2: begin
        // equal heads and nearly opposite weights: deep cancellation
        test.head1 = test.head0;
        if ($urandom_range(1) == 1) begin
          test.head1[$urandom_range(KEY_VALUES - 1)] = random_e4m3(top_exponent, 100);
        end
        test.weight0 = random_weight(0, 254);
        test.weight1 = test.weight0 ^ 16'h8000;
        if ($urandom_range(2) != 0) begin
          test.weight1[6:0] = test.weight1[6:0] ^ 7'(1 << $urandom_range(6));
        end
      end
      3: begin
        // results near the smallest normal and in the subnormal range
        test.weight0 = random_weight(0, 30);
        test.weight1 = random_weight(0, 30);
      end
      4: begin
        // results near overflow
        test.head0 = random_vector(15, 100);
        test.head1 = random_vector(15, 100);
        test.key = random_vector(15, 100);
        test.weight0 = random_weight(200, 254);
        test.weight1 = random_weight(200, 254);
      end
      5: begin
        // zero weights, zero heads, positive dot products
        test.weight0 = random_weight(0, 254);
        test.weight1 = random_weight(0, 254);
        if ($urandom_range(1) == 1) begin
          test.weight0[14:0] = '0;
        end else begin
          test.weight1[14:0] = '0;
        end
        if ($urandom_range(3) == 0) begin
          test.head1 = test.key;
        end
        if ($urandom_range(3) == 0) begin
          test.head0 = test.key;
        end
      end
      6: begin
        // infinite and NaN weights, NaN codes
        test.weight0 = random_weight(0, 254);
        test.weight1 = random_weight(0, 254);
        case ($urandom_range(5))
          0: test.weight0[14:0] = 15'h7F80;
          1: test.weight1[14:0] = 15'h7F80;
          2: begin
            test.weight0[14:0] = 15'h7F80;
            test.weight1[14:0] = 15'h7F80;
          end
          3: test.weight1[14:0] = 15'h7F80 | 15'($urandom_range(127, 1));
          4: test.head1[$urandom_range(KEY_VALUES - 1)] = {1'($urandom), 7'h7F};
          default: test.key[$urandom_range(KEY_VALUES - 1)] = {1'($urandom), 7'h7F};
        endcase
        if ($urandom_range(1) == 1) begin
          test.head0 = test.key;
        end
      end
      7: begin
        // heads equal but for one small value, opposite weights of one
        // magnitude: the terms cancel down to a few bits
        test.head0 = random_vector(15, 100);
        test.key = random_vector(15, 100);
        test.head1 = test.head0;
        base = $urandom_range(KEY_VALUES - 1);
        test.head0[base] = random_e4m3(2, 100);
        test.head1[base] = random_e4m3(2, 100);
        test.weight0 = random_weight(0, 254);
        test.weight1 = test.weight0 ^ 16'h8000;
      end
      8: begin
        // far border: head 0's term is a few bits, head 1's as wide as it
        // gets, and the exponent difference keeps head 1 within reach of the
        // rounding position
        base = $urandom_range(KEY_VALUES - 1);
        test.key = '{default: 8'h7E};
        test.head0 = '{default: 8'h00};
        test.head1 = '{default: 8'h7E};
        test.key[base] = 8'h01;
        test.head0[base] = 8'h01 + 8'($urandom_range(1));
        test.head1[base] = 8'h00;
        delta = $urandom_range(62, 44);
        top_exponent = $urandom_range(254, delta + 1);
        test.weight0 = random_weight(top_exponent, top_exponent);
        test.weight1 = random_weight(top_exponent - delta, top_exponent - delta);
        if ($urandom_range(1) == 1) begin
          test.weight0[6:0] = 7'd0;
          test.weight1[15] = ~test.weight0[15];
        end
      end
      9: begin
        // near border: head 1's term is one unit times its weight and head
        // 0's 50-bit term cancels it 42 bits further down, leaving a few
        // low bits of head 0's product
        longint product0;
        int     significand1;
        int     residue;
        base = $urandom_range(KEY_VALUES - 1);
        significand1 = 128 + $urandom_range(22);
        delta = 42;
        top_exponent = $urandom_range(254 - delta, 1);
        test.weight0 = {1'($urandom), 8'(top_exponent), 7'h7F};
        test.weight1 = {~test.weight0[15], 8'(top_exponent + delta), 7'(significand1)};
        residue = $urandom_range(8191) - 4096;
        product0 = (longint'(significand1) << delta) + longint'(residue);
        product0 = product0 - (product0 % 255);
        test.head1 = '{default: 8'h00};
        test.head1[base] = 8'h01;
        if (!decompose(pairs, product0 / 255, base, test.head0, test.key)) begin
          $fatal(1, "no decomposition of %0d", product0 / 255);
        end
        test.key[base] = 8'h01;
        test.head0[base] = 8'h00;
      end
      default: begin
        // one-hot heads against a unit key: small exact products
        test.key = '{default: E4M3_ONE};
        test.head0 = '{default: 8'h00};
        test.head1 = '{default: 8'h00};
        test.head0[$urandom_range(KEY_VALUES - 1)] = random_e4m3(15, 100);
        test.head1[$urandom_range(KEY_VALUES - 1)] = random_e4m3(15, 100);
        delta = deltas[$urandom_range(deltas.size() - 1)];
        base = $urandom_range(254);
        test.weight0 = random_weight(clamp_exponent(base), clamp_exponent(base));
        test.weight1 = random_weight(clamp_exponent(base - delta), clamp_exponent(base - delta));
      end
    endcase
    test.expected = ordered_code(reference_bf16(test.head0, test.head1, test.key, test.weight0, test.weight1));
    return test;
  endfunction

  // Head whose dot product with a key of unit values (code 01) is the given
  // number of units of 2^-18: codes 0 to 15 stand for that many units
  function automatic vector_t unit_head(input int units);
    vector_t head;
    int      left;
    head = '{default: 8'h00};
    left = units;
    for (int value = 0; value < KEY_VALUES && left > 0; value++) begin
      head[value] = 8'((left > 15) ? 15 : left);
      left = left - int'(head[value]);
    end
    return head;
  endfunction

  // Middle case (weight exponents one apart) in which the terms cancel down
  // to 2 * units in the window: head 1's product is 129 * relu1 at bit 1 and
  // head 0's 128 * relu0 at bit 2, with opposite signs, and 129 * relu1 - 256
  // * relu0 = units. The sum's leading one then sits at window bit
  // $clog2(units + 1), low in the leading zero count.
  function automatic case_t low_sum_case(input int units);
    case_t test;
    int    relu0;
    int    relu1;
    int    exponent;
    bit    negative;
    relu1 = (units * 129) % 256;
    while (relu1 == 0 || 129 * relu1 < units) begin
      relu1 = relu1 + 256;
    end
    relu0 = (129 * relu1 - units) / 256;
    exponent = $urandom_range(150, 100);
    negative = 1'($urandom);
    test.key = '{default: 8'h01};
    test.head0 = unit_head(relu0);
    test.head1 = unit_head(relu1);
    test.weight0 = {negative, 8'(exponent + 1), 7'h00};
    test.weight1 = {~negative, 8'(exponent), 7'h01};
    test.expected = ordered_code(reference_bf16(test.head0, test.head1, test.key, test.weight0, test.weight1));
    return test;
  endfunction

  // Cases of the reference model, one record of 1,600 bits a line
  logic [1599:0] records [0:4095];
  int            record_count;

  function automatic case_t model_case(input logic [1599:0] record);
    case_t test;
    for (int value = 0; value < KEY_VALUES; value++) begin
      test.head0[value] = record[8 * value +: 8];
      test.head1[value] = record[512 + 8 * value +: 8];
      test.key[value] = record[1024 + 8 * value +: 8];
    end
    test.weight0 = record[1551:1536];
    test.weight1 = record[1567:1552];
    test.check_model = 1'b1;
    test.model_ordered = record[1599:1584];
    test.expected = ordered_code(reference_bf16(test.head0, test.head1, test.key, test.weight0, test.weight1));
    return test;
  endfunction

  // Expected scores in flight
  case_t   pending [$];
  int      due [$];
  longint  cycle = 0;
  int      checked = 0;
  int      failed = 0;
  int      model_disagreements = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Outputs are compared just after each edge
  always @(posedge clock) begin
    #0.1;
    if (score_valid) begin
      if (pending.size() == 0) begin
        failed++;
        $error("score_valid with no row in flight at cycle %0d", cycle);
      end else begin
        case_t test;
        int when;
        test = pending.pop_front();
        when = due.pop_front();
        checked++;
        if (when != cycle) begin
          failed++;
          $error("case %0d: score at cycle %0d, expected at cycle %0d", test.number, cycle, when);
        end
        if (score_value !== test.expected) begin
          failed++;
          $error("case %0d: score %04h, expected %04h (weights %04h %04h)", test.number, score_value, test.expected,
                 test.weight0, test.weight1);
        end
      end
    end else if (pending.size() != 0 && due[0] < cycle) begin
      case_t test;
      test = pending.pop_front();
      void'(due.pop_front());
      failed++;
      $error("case %0d: no score by cycle %0d", test.number, cycle);
    end
  end

  // Coverage of the score unit's window cases and rounding, sampled inside
  // the unit between edges; every bin must be hit or the run fails
  typedef enum int {
    NEAR_CASE, MIDDLE_CASE, FAR_CASE, FAR_FALLBACK, ALONE_CASE, NEAR_STICKY, DEEP_CANCEL, EXACT_CANCEL,
    SUBNORMAL, ROUND_TO_NORMAL, ROUND_TO_INFINITY, TIE_EVEN, TIE_UP, ROUND_UP, NAN_SCORE, INFINITE_SCORE,
    ZERO_SCORE, LOW_SUM, BINS
  } bin_t;

  int coverage [BINS];

  function automatic int top_bit(input logic [109:0] value);
    for (int position = 109; position >= 0; position--) begin
      if (value[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  always @(negedge clock) begin
    if (reset_n && u_score_unit.stage9_valid) begin
      if (u_score_unit.alone) begin
        coverage[ALONE_CASE]++;
      end else if (u_score_unit.far_used) begin
        coverage[FAR_CASE]++;
      end else if (u_score_unit.plan_far) begin
        coverage[FAR_FALLBACK]++;
      end else if (u_score_unit.plan_near) begin
        coverage[NEAR_CASE]++;
        if (u_score_unit.placed0[0]) begin
          coverage[NEAR_STICKY]++;
        end
      end else begin
        coverage[MIDDLE_CASE]++;
      end
    end
    if (reset_n && u_score_unit.stage11_valid && u_score_unit.sum_difference) begin
      logic [109:0] term0;
      term0 = ~u_score_unit.term0;
      if (term0 != '0 && u_score_unit.term1 != '0) begin
        if (u_score_unit.magnitude != '0 && top_bit(u_score_unit.magnitude) <= 4) begin
          coverage[LOW_SUM]++;
        end
        if (u_score_unit.magnitude == '0) begin
          coverage[EXACT_CANCEL]++;
        end else if (top_bit(u_score_unit.magnitude) + 16 < top_bit(u_score_unit.term1)) begin
          coverage[DEEP_CANCEL]++;
        end
      end
    end
    if (reset_n && u_score_unit.stage13_valid && !u_score_unit.result_nan && !u_score_unit.result_infinite) begin
      if (u_score_unit.round_exponent == 8'd0 && u_score_unit.round_fraction != 7'd0) begin
        coverage[SUBNORMAL]++;
      end
      if (u_score_unit.increment) begin
        coverage[ROUND_UP]++;
        if (u_score_unit.round_exponent == 8'd0 && u_score_unit.round_fraction == 7'h7F) begin
          coverage[ROUND_TO_NORMAL]++;
        end
        if (u_score_unit.round_exponent == 8'hFE && u_score_unit.round_fraction == 7'h7F) begin
          coverage[ROUND_TO_INFINITY]++;
        end
      end
      if (u_score_unit.round_bit && !u_score_unit.sticky_bit) begin
        if (u_score_unit.round_fraction[0]) begin
          coverage[TIE_UP]++;
        end else begin
          coverage[TIE_EVEN]++;
        end
      end
    end
    if (reset_n && score_valid) begin
      if (score_value == 16'h0000) begin
        coverage[NAN_SCORE]++;
      end
      if (score_value == 16'hFF80 || score_value == 16'h007F) begin
        coverage[INFINITE_SCORE]++;
      end
      if (score_value == 16'h8000) begin
        coverage[ZERO_SCORE]++;
      end
    end
  end

  // Drivers change inputs a little after an edge, clear of the edge itself
  task automatic next_cycle();
    @(posedge clock);
    #0.2;
  endtask

  // Drive one row: chunk c in the input register on the edge c cycles after
  // the first; the key register holds the row from the first chunk on. Chunk
  // 0 stands for the input register loaded at edge R+1, so the score is due
  // 13 edges later at 32 columns, and one more for each further chunk.
  task automatic send_row(input case_t test);
    logic [7:0] query [QUERY_VALUES];
    for (int value = 0; value < KEY_VALUES; value++) begin
      query[value] = test.head0[value];
      query[KEY_VALUES + value] = test.head1[value];
    end
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      next_cycle();
      chunk_valid <= 1'b1;
      chunk_index <= CHUNK_BITS'(chunk);
      for (int column = 0; column < COLUMNS; column++) begin
        query_chunk[8 * column +: 8] <= query[COLUMNS * chunk + column];
      end
      weight <= (chunk < HEAD_CHUNKS) ? test.weight0 : test.weight1;
      if (chunk == 0) begin
        for (int value = 0; value < KEY_VALUES; value++) begin
          key[8 * value +: 8] <= test.key[value];
        end
        pending.push_back(test);
        due.push_back(int'(cycle) + 13 + CHUNKS - 4);
      end
    end
  endtask

  task automatic idle(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      next_cycle();
      chunk_valid <= 1'b0;
      query_chunk <= {(COLUMNS * 8){1'bx}};
      weight <= 16'hxxxx;
    end
  endtask

  initial begin
    string  path;
    string  line;
    int     file;
    int     randoms;
    int     number;
    case_t  test;

    if (!$value$plusargs("scores=%s", path)) begin
      path = "tests/cases/scores.hex";
    end
    if (!$value$plusargs("randoms=%d", randoms)) begin
      randoms = 20000;
    end
    record_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file) && record_count < 4096) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h", records[record_count]) != 1) begin
          $fatal(1, "unreadable record line in %s: %s", path, line);
        end
        record_count++;
      end
    end
    $fclose(file);
    if (record_count == 0) begin
      $fatal(1, "no score records in %s", path);
    end

    repeat (4) next_cycle();
    reset_n <= 1'b1;
    repeat (2) next_cycle();

    // Reference model cases, back to back
    number = 0;
    for (int record = 0; record < record_count; record++) begin
      test = model_case(records[record]);
      test.number = number++;
      if (test.model_ordered !== test.expected) begin
        model_disagreements++;
        $error("record %0d: bench reference %04h, model %04h", record, test.expected, test.model_ordered);
      end
      send_row(test);
    end

    // Random cases, with gaps between some rows
    for (int step = 0; step < randoms; step++) begin
      test = random_case($urandom_range(10));
      test.number = number++;
      send_row(test);
      if ($urandom_range(15) == 0) begin
        idle($urandom_range(9));
      end
    end
    idle(20);

    // Cancellations that leave 1 to 32,767 units, three for each leading bit
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      int sums [3];
      sums = '{1 << bit_index, (2 << bit_index) - 1, $urandom_range((2 << bit_index) - 1, 1 << bit_index)};
      foreach (sums[step]) begin
        test = low_sum_case(sums[step]);
        test.number = number++;
        send_row(test);
      end
    end
    idle(20);

    // A reset drops the rows in flight and nothing comes out after it
    for (int step = 0; step < 3; step++) begin
      test = random_case(0);
      test.number = number++;
      send_row(test);
    end
    reset_n <= 1'b0;
    chunk_valid <= 1'b0;
    pending.delete();
    due.delete();
    repeat (3) next_cycle();
    reset_n <= 1'b1;
    idle(20);
    for (int step = 0; step < 8; step++) begin
      test = random_case(0);
      test.number = number++;
      send_row(test);
    end
    idle(20);

    if (pending.size() != 0) begin
      failed++;
      $error("%0d rows never scored", pending.size());
    end
    for (int bin = 0; bin < BINS; bin++) begin
      bin_t name;
      name = bin_t'(bin);
      $display("coverage %s %0d", name.name(), coverage[bin]);
      if (coverage[bin] == 0) begin
        failed++;
        $error("coverage bin %s never hit", name.name());
      end
    end
    $display("score_tb: %0d model records, %0d random rows, %0d scores checked, %0d failures, %0d model disagreements",
             record_count, randoms, checked, failed, model_disagreements);
    if (failed != 0 || model_disagreements != 0) begin
      $display("BENCH FAIL %0d", failed + model_disagreements);
      $fatal(1, "score_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
