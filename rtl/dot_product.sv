// Exact dot product of each head, one query chunk per cycle. Each column
// multiplies the E4M3 significands of its query and key values and shifts
// the product to fixed point in units of 2^-18. The signed products and a
// correction row go through a carry-save tree split over two stages; the
// second stage also folds in the running sum of the head's earlier chunks,
// and a carry-propagate adder resolves the head's sum after its last chunk.
module dot_product
  import selenge_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  chunk_valid,
  input  logic [CHUNK_BITS-1:0] chunk_index,
  input  logic [HEAD_CHUNK_BITS-1:0] key_select [COLUMN_GROUPS],
  input  logic [COLUMNS*8-1:0]  query_chunk,
  input  logic [KEY_BITS-1:0]   key,
  output logic                  dot_valid,
  output logic                  dot_head,
  output logic                  dot_nan,
  output logic [DOT_BITS-1:0]   dot_value
);

  // Rows left after some levels of 3:2 compression
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Levels of 3:2 compression that bring rows down to two
  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int MAGNITUDE_BITS = 36;
  localparam int SHIFT_BITS = 5;
  localparam int FINE_BITS = 2;
  localparam int PRODUCT_BITS = 8 + (1 << FINE_BITS) - 1;
  localparam int COUNT_BITS = $clog2(COLUMNS + 1);
  localparam int TERMS = COLUMNS + 1;
  localparam int LEVELS_A = 4;
  localparam int ROWS_A = rows_after(TERMS, LEVELS_A);
  localparam int ROWS_B = ROWS_A + 2;
  localparam int LEVELS_B = levels_to_two(ROWS_B);

  // Sign extension of every negative term folded into one constant
  localparam logic [DOT_BITS-1:0] SIGN_CONSTANT = DOT_BITS'(0) - (DOT_BITS'(COLUMNS) << MAGNITUDE_BITS);

  logic                  product_clock;
  logic                  stage_a_clock;
  logic                  stage_b_clock;
  logic                  stage_c_clock;

  // Column operands for the chunk in the input register
  logic [7:0]                      query_value [COLUMNS];
  logic [7:0]                      key_value [COLUMNS];
  logic [7:0]                      significand_product [COLUMNS];
  logic [SHIFT_BITS-1:0]           shift_sum [COLUMNS];
  logic [PRODUCT_BITS-1:0]         product_next [COLUMNS];
  logic [SHIFT_BITS-FINE_BITS-1:0] shift_next [COLUMNS];
  logic [COLUMNS-1:0]              sign_next;
  logic [COUNT_BITS-1:0]           sign_count [HEAD_CHUNKS];
  logic [COUNT_BITS-1:0]           sign_count_next;
  logic [COLUMNS-1:0]              nan_column;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      query_value[column] = query_chunk[8 * column +: 8];
      key_value[column] = '0;
      for (int part = 0; part < HEAD_CHUNKS; part++) begin
        if (key_select[column / 8] == HEAD_CHUNK_BITS'(part)) begin
          key_value[column] = key[8 * (COLUMNS * part + column) +: 8];
        end
      end
    end
  end

  // Multipliers, with the low bits of the shift applied here to shorten the
  // alignment stage
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      significand_product[column] = 8'(e4m3_significand(query_value[column][6:0])) * 8'(e4m3_significand(key_value[column][6:0]));
      shift_sum[column] = SHIFT_BITS'(e4m3_shift(query_value[column][6:3])) + SHIFT_BITS'(e4m3_shift(key_value[column][6:3]));
      product_next[column] = PRODUCT_BITS'(significand_product[column]) << shift_sum[column][FINE_BITS-1:0];
      shift_next[column] = shift_sum[column][SHIFT_BITS-1:FINE_BITS];
      sign_next[column] = query_value[column][7] ^ key_value[column][7];
      nan_column[column] = e4m3_nan(query_value[column][6:0]) | e4m3_nan(key_value[column][6:0]);
    end
  end

  // Negative products, counted for the two's complement correction. Each
  // key part has its own count, so that the key select only picks the result.
  always_comb begin
    sign_count_next = '0;
    for (int part = 0; part < HEAD_CHUNKS; part++) begin
      sign_count[part] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        sign_count[part] = sign_count[part] + COUNT_BITS'(query_value[column][7] ^ key[8 * (COLUMNS * part + column) + 7]);
      end
      if (key_select[0] == HEAD_CHUNK_BITS'(part)) begin
        sign_count_next = sign_count[part];
      end
    end
  end

  // Product registers
  logic                            product_valid;
  logic [CHUNK_BITS-1:0]           product_index;
  logic [PRODUCT_BITS-1:0]         product [COLUMNS];
  logic [SHIFT_BITS-FINE_BITS-1:0] product_shift [COLUMNS];
  logic [COLUMNS-1:0]              product_sign;
  logic [COUNT_BITS-1:0]           product_sign_count;
  logic                            product_nan;

  clock_gate u_product_gate (
    .clock       (clock),
    .enable      (chunk_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= chunk_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    product_index <= chunk_index;
    product <= product_next;
    product_shift <= shift_next;
    product_sign <= sign_next;
    product_sign_count <= sign_count_next;
    product_nan <= |nan_column;
  end

  // Alignment: magnitude in units of 2^-18, ones' complement for negative
  // products, and the inverted sign bit in place of the sign extension
  logic [MAGNITUDE_BITS-1:0] magnitude [COLUMNS];
  logic [DOT_BITS-1:0]       terms [TERMS];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      magnitude[column] = MAGNITUDE_BITS'(product[column]) << {product_shift[column], FINE_BITS'(0)};
      terms[column] = {{(DOT_BITS - MAGNITUDE_BITS - 1){1'b0}}, ~product_sign[column], magnitude[column] ^ {MAGNITUDE_BITS{product_sign[column]}}};
    end
    terms[COLUMNS] = SIGN_CONSTANT | DOT_BITS'(product_sign_count);
  end

  // Carry-save tree, first stage
  for (genvar level = 0; level <= LEVELS_A; level++) begin : g_tree_a
    localparam int COUNT = rows_after(TERMS, level);
    logic [DOT_BITS-1:0] rows [COUNT];

    if (level == 0) begin : g_terms
      assign rows = terms;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(TERMS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [DOT_BITS-1:0] x;
        logic [DOT_BITS-1:0] y;
        logic [DOT_BITS-1:0] z;

        assign x = g_tree_a[level-1].rows[3 * group];
        assign y = g_tree_a[level-1].rows[3 * group + 1];
        assign z = g_tree_a[level-1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_tree_a[level-1].rows[rest];
      end
    end
  end

  logic                  stage_a_valid;
  logic [CHUNK_BITS-1:0] stage_a_index;
  logic                  stage_a_nan;
  logic [DOT_BITS-1:0]   stage_a_rows [ROWS_A];

  clock_gate u_stage_a_gate (
    .clock       (clock),
    .enable      (product_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage_a_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= product_valid;
    end
  end

  always_ff @(posedge stage_a_clock) begin
    stage_a_index <= product_index;
    stage_a_nan <= product_nan;
    stage_a_rows <= g_tree_a[LEVELS_A].rows;
  end

  // Carry-save tree, second stage, with the head's running sum
  logic                accumulate;
  logic [DOT_BITS-1:0] running_sum;
  logic [DOT_BITS-1:0] running_carry;
  logic [DOT_BITS-1:0] inputs_b [ROWS_B];

  assign accumulate = stage_a_index[HEAD_CHUNK_BITS-1:0] != '0;

  always_comb begin
    for (int row = 0; row < ROWS_A; row++) begin
      inputs_b[row] = stage_a_rows[row];
    end
    inputs_b[ROWS_A] = running_sum & {DOT_BITS{accumulate}};
    inputs_b[ROWS_A + 1] = running_carry & {DOT_BITS{accumulate}};
  end

  for (genvar level = 0; level <= LEVELS_B; level++) begin : g_tree_b
    localparam int COUNT = rows_after(ROWS_B, level);
    logic [DOT_BITS-1:0] rows [COUNT];

    if (level == 0) begin : g_inputs
      assign rows = inputs_b;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS_B, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [DOT_BITS-1:0] x;
        logic [DOT_BITS-1:0] y;
        logic [DOT_BITS-1:0] z;

        assign x = g_tree_b[level-1].rows[3 * group];
        assign y = g_tree_b[level-1].rows[3 * group + 1];
        assign z = g_tree_b[level-1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_tree_b[level-1].rows[rest];
      end
    end
  end

  logic                  stage_b_valid;
  logic [CHUNK_BITS-1:0] stage_b_index;
  logic                  row_nan;

  clock_gate u_stage_b_gate (
    .clock       (clock),
    .enable      (stage_a_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage_b_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge stage_b_clock) begin
    stage_b_index <= stage_a_index;
    row_nan <= stage_a_nan | (row_nan & (stage_a_index != '0));
    running_sum <= g_tree_b[LEVELS_B].rows[0];
    running_carry <= g_tree_b[LEVELS_B].rows[1];
  end

  // Head sum after the head's last chunk
  logic head_done;

  assign head_done = stage_b_valid & (stage_b_index[HEAD_CHUNK_BITS-1:0] == HEAD_CHUNK_BITS'(HEAD_CHUNKS - 1));

  clock_gate u_stage_c_gate (
    .clock       (clock),
    .enable      (head_done | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage_c_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= head_done;
    end
  end

  always_ff @(posedge stage_c_clock) begin
    dot_head <= stage_b_index[CHUNK_BITS-1];
    dot_nan <= row_nan;
    dot_value <= running_sum + running_carry;
  end

endmodule
