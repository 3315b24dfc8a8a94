// Weighted score of a row: ReLU on each head's dot product, the exact
// product with the head's BF16 weight, the exact two-term sum with a single
// round to nearest even BF16, and the ordered code. Head 0 arrives two cycles
// before head 1, so its product is placed early into a 110-bit window in the
// frame of head 1's product, which is never shifted; the window is chosen from
// the weight exponents alone, or around head 0 when head 1's term is zero,
// and always keeps enough of the sum for exact rounding. A leading zero count
// with a marker at the smallest normal exponent then normalizes the sum.
module score_unit
  import selenge_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  chunk_valid,
  input  logic [CHUNK_BITS-1:0] chunk_index,
  input  logic [BF16_BITS-1:0]  weight,
  input  logic                  dot_valid,
  input  logic                  dot_head,
  input  logic                  dot_nan,
  input  logic [DOT_BITS-1:0]   dot_value,
  output logic                  score_valid,
  output logic [BF16_BITS-1:0]  score_value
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

  // Leading zeros of a 128-bit word that is never zero, as a tree of muxes
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [6:0] count [128];
    logic       zero [128];
    for (int node = 0; node < 128; node++) begin
      zero[node] = ~value[node];
      count[node] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (zero[2 * node + 1]) begin
          count[node] = count[2 * node] | (7'd1 << level);
        end else begin
          count[node] = count[2 * node + 1];
        end
        zero[node] = zero[2 * node + 1] & zero[2 * node];
      end
    end
    return count[0];
  endfunction

  localparam int RELU_BITS = DOT_BITS - 1;
  localparam int PRODUCT_BITS = RELU_BITS + 8;
  localparam int WINDOW = 110;
  localparam int SPREAD_BITS = WINDOW + PRODUCT_BITS;

  // Window cases by delta, head 0's weight exponent less head 1's. Near
  // (delta <= 0): head 1's product sits at bit 54 and head 0's is shifted down
  // by -delta; a head 0 term that can cancel head 1's keeps its bits above bit
  // 11, and lower bits only reach the sticky bit 0. Middle (1 to 58): head 1's
  // product at bit 1 and head 0's at bit 1 + delta, both exact. Far (59 and up):
  // head 0's product at bit 60, and head 1's term, below half an ulp of any
  // result, counts as one unit at bit 1.
  localparam int NEAR_OFFSET = 54;
  localparam int MIDDLE_OFFSET = 1;
  localparam int FAR_OFFSET = 60;
  localparam int FAR_DELTA = FAR_OFFSET - MIDDLE_OFFSET;
  localparam int LZC_BITS = 7;
  localparam int EXPONENT_BITS = 11;
  localparam int PP_LEVELS = 4;

  // Window frame: with a term's product LSB at window bit OFFSET, the sum's
  // biased exponent is exponent field + FRAME_BASE - OFFSET - leading zeros
  // (weight significand in units of 2^-7, dot product in units of 2^-18)
  localparam int FRAME_BASE = (WINDOW - 1) - 7 - 18;

  // Weight capture: w_0 with the last chunk of head 0, w_1 with the last chunk
  logic                 weight0_load;
  logic                 weight1_load;
  logic                 weight0_clock;
  logic                 weight1_clock;
  logic [BF16_BITS-1:0] weight0;
  logic [BF16_BITS-1:0] weight1;

  assign weight0_load = chunk_valid & (chunk_index == CHUNK_BITS'(HEAD_CHUNKS - 1));
  assign weight1_load = chunk_valid & (chunk_index == CHUNK_BITS'(CHUNKS - 1));

  clock_gate u_weight0_gate (
    .clock       (clock),
    .enable      (weight0_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (weight0_clock)
  );

  clock_gate u_weight1_gate (
    .clock       (clock),
    .enable      (weight1_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (weight1_clock)
  );

  always_ff @(posedge weight0_clock) begin
    weight0 <= weight;
  end

  always_ff @(posedge weight1_clock) begin
    weight1 <= weight;
  end

  // Weight fields
  logic [7:0] significand0;
  logic [7:0] significand1;
  logic [7:0] exponent0;
  logic [7:0] exponent1;

  assign significand0 = {weight0[14:7] != 8'd0, weight0[6:0]};
  assign significand1 = {weight1[14:7] != 8'd0, weight1[6:0]};
  assign exponent0 = (weight0[14:7] == 8'd0) ? 8'd1 : weight0[14:7];
  assign exponent1 = (weight1[14:7] == 8'd0) ? 8'd1 : weight1[14:7];

  // Window plan from the weights, one cycle after w_1 is captured
  logic                     plan_load;
  logic                     plan_clock;
  logic signed [9:0]        delta;
  logic                     near;
  logic                     far;
  logic [6:0]               spread_next;
  logic [EXPONENT_BITS-1:0] frame_next;
  logic                     plan_near;
  logic                     plan_far;
  logic [6:0]               plan_spread;
  logic [EXPONENT_BITS-1:0] plan_frame;
  logic [EXPONENT_BITS-1:0] plan_alone_frame;
  logic [EXPONENT_BITS-1:0] plan_middle_frame;
  logic                     plan_sign0;
  logic                     plan_sign1;
  logic                     plan_infinite0;
  logic                     plan_infinite1;
  logic                     plan_weight_nan;
  logic                     plan_zero0;
  logic                     plan_zero1;

  assign delta = $signed({2'b00, exponent0}) - $signed({2'b00, exponent1});
  assign near = delta <= 10'sd0;
  assign far = delta >= 10'(FAR_DELTA);

  always_comb begin
    if (near) begin
      spread_next = (delta < -10'(NEAR_OFFSET + PRODUCT_BITS)) ? 7'd0 : 7'(delta + 10'(NEAR_OFFSET + PRODUCT_BITS));
      frame_next = EXPONENT_BITS'(exponent1) + EXPONENT_BITS'(FRAME_BASE - NEAR_OFFSET);
    end else if (far) begin
      spread_next = 7'(FAR_OFFSET + PRODUCT_BITS);
      frame_next = EXPONENT_BITS'(exponent0) + EXPONENT_BITS'(FRAME_BASE - FAR_OFFSET);
    end else begin
      spread_next = 7'(delta + 10'(MIDDLE_OFFSET + PRODUCT_BITS));
      frame_next = EXPONENT_BITS'(exponent1) + EXPONENT_BITS'(FRAME_BASE - MIDDLE_OFFSET);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      plan_load <= 1'b0;
    end else begin
      plan_load <= weight1_load;
    end
  end

  clock_gate u_plan_gate (
    .clock       (clock),
    .enable      (plan_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_near <= near;
    plan_far <= far;
    plan_spread <= spread_next;
    plan_frame <= frame_next;
    plan_alone_frame <= EXPONENT_BITS'(exponent0) + EXPONENT_BITS'(FRAME_BASE - NEAR_OFFSET);
    plan_middle_frame <= EXPONENT_BITS'(exponent1) + EXPONENT_BITS'(FRAME_BASE - MIDDLE_OFFSET);
    plan_sign0 <= weight0[15];
    plan_sign1 <= weight1[15];
    plan_infinite0 <= (weight0[14:7] == 8'hFF) & (weight0[6:0] == 7'd0);
    plan_infinite1 <= (weight1[14:7] == 8'hFF) & (weight1[6:0] == 7'd0);
    plan_weight_nan <= ((weight0[14:7] == 8'hFF) & (weight0[6:0] != 7'd0)) | ((weight1[14:7] == 8'hFF) & (weight1[6:0] != 7'd0));
    plan_zero0 <= significand0 == 8'd0;
    plan_zero1 <= significand1 == 8'd0;
  end

  // ReLU and weight multiply, shared by the heads
  logic [RELU_BITS-1:0]    relu;
  logic                    relu_zero;
  logic [7:0]              multiplier;
  logic [PRODUCT_BITS-1:0] partial [8];

  assign relu = dot_value[DOT_BITS-1] ? '0 : dot_value[RELU_BITS-1:0];
  assign relu_zero = relu == '0;
  assign multiplier = dot_head ? significand1 : significand0;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      partial[row] = PRODUCT_BITS'(relu & {RELU_BITS{multiplier[row]}}) << row;
    end
  end

  for (genvar level = 0; level <= PP_LEVELS; level++) begin : g_multiply
    localparam int COUNT = rows_after(8, level);
    logic [PRODUCT_BITS-1:0] rows [COUNT];

    if (level == 0) begin : g_partial
      assign rows = partial;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(8, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [PRODUCT_BITS-1:0] x;
        logic [PRODUCT_BITS-1:0] y;
        logic [PRODUCT_BITS-1:0] z;

        assign x = g_multiply[level-1].rows[3 * group];
        assign y = g_multiply[level-1].rows[3 * group + 1];
        assign z = g_multiply[level-1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_multiply[level-1].rows[rest];
      end
    end
  end

  logic                    product_clock;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic [PRODUCT_BITS-1:0] product;
  logic                    relu_zero0;
  logic                    relu_zero1;
  logic                    row_nan;

  clock_gate u_product_gate (
    .clock       (clock),
    .enable      (dot_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum <= g_multiply[PP_LEVELS].rows[0];
    product_carry <= g_multiply[PP_LEVELS].rows[1];
    if (dot_head) begin
      relu_zero1 <= relu_zero;
      row_nan <= dot_nan;
    end else begin
      relu_zero0 <= relu_zero;
    end
  end

  assign product = product_sum + product_carry;

  // Head 0 product resolved while head 1 is multiplied
  logic                    stage9_load;
  logic                    stage9_valid;
  logic                    stage9_clock;
  logic [PRODUCT_BITS-1:0] product0;

  assign stage9_load = dot_valid & dot_head;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= stage9_load;
    end
  end

  clock_gate u_stage9_gate (
    .clock       (clock),
    .enable      (stage9_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    product0 <= product;
  end

  // Placement of both terms in the window. The far window only holds when
  // head 0's term is nonzero; otherwise head 1 is placed as in the middle case.
  logic                     alone;
  logic                     far_used;
  logic                     difference;
  logic [SPREAD_BITS-1:0]   spread;
  logic [WINDOW-1:0]        placed0;
  logic [WINDOW-1:0]        term0_next;
  logic [WINDOW-1:0]        term1_next;
  logic [EXPONENT_BITS-1:0] frame;
  logic                     nan_next;

  assign alone = relu_zero1 | plan_zero1;
  assign far_used = plan_far & ~relu_zero0 & ~plan_zero0;
  assign difference = plan_sign0 ^ plan_sign1;
  assign spread = SPREAD_BITS'(product0) << plan_spread;
  assign placed0 = alone ? (WINDOW'(product0) << NEAR_OFFSET) : {spread[SPREAD_BITS-1:PRODUCT_BITS+1], |spread[PRODUCT_BITS:0]};
  assign term0_next = placed0 ^ {WINDOW{difference}};

  always_comb begin
    if (far_used) begin
      term1_next = WINDOW'({~alone, 1'b0});
    end else if (plan_near) begin
      term1_next = WINDOW'(product) << NEAR_OFFSET;
    end else begin
      term1_next = WINDOW'(product) << MIDDLE_OFFSET;
    end
  end

  always_comb begin
    if (alone) begin
      frame = plan_alone_frame;
    end else if (plan_far & ~far_used) begin
      frame = plan_middle_frame;
    end else begin
      frame = plan_frame;
    end
  end

  assign nan_next = row_nan | plan_weight_nan | (plan_infinite0 & relu_zero0) | (plan_infinite1 & relu_zero1) | (plan_infinite0 & plan_infinite1 & difference);

  logic                     stage10_valid;
  logic                     stage10_clock;
  logic [WINDOW-1:0]        term0;
  logic [WINDOW-1:0]        term1;
  logic                     sum_difference;
  logic                     sum_sign0;
  logic                     sum_sign1;
  logic [EXPONENT_BITS-1:0] sum_frame;
  logic                     result_nan;
  logic                     result_infinite;
  logic                     infinite_sign;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage10_valid <= 1'b0;
    end else begin
      stage10_valid <= stage9_valid;
    end
  end

  clock_gate u_stage10_gate (
    .clock       (clock),
    .enable      (stage9_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage10_clock)
  );

  always_ff @(posedge stage10_clock) begin
    term0 <= term0_next;
    term1 <= term1_next;
    sum_difference <= difference;
    sum_sign0 <= plan_sign0;
    sum_sign1 <= plan_sign1;
    sum_frame <= frame;
    result_nan <= nan_next;
    result_infinite <= plan_infinite0 | plan_infinite1;
    infinite_sign <= plan_infinite0 ? plan_sign0 : plan_sign1;
  end

  // Exact sum; a difference is taken with an end-around carry
  logic [WINDOW-1:0] sum_low;
  logic [WINDOW-1:0] sum_high;
  logic              carry;
  logic [WINDOW-1:0] magnitude_next;
  logic              sign_next;

  assign {carry, sum_low} = {1'b0, term1} + {1'b0, term0};
  assign sum_high = term1 + term0 + WINDOW'(1);

  always_comb begin
    if (!sum_difference) begin
      magnitude_next = sum_low;
    end else if (carry) begin
      magnitude_next = sum_high;
    end else begin
      magnitude_next = ~sum_low;
    end
  end

  assign sign_next = (sum_difference & carry) ? sum_sign1 : sum_sign0;

  logic              stage11_valid;
  logic              stage11_clock;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage11_valid <= 1'b0;
    end else begin
      stage11_valid <= stage10_valid;
    end
  end

  clock_gate u_stage11_gate (
    .clock       (clock),
    .enable      (stage10_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage11_clock)
  );

  always_ff @(posedge stage11_clock) begin
    magnitude <= magnitude_next;
    result_sign <= sign_next;
  end

  // Leading zeros; the marker caps the count at the smallest normal exponent
  logic [WINDOW-1:0]  marker;
  logic [127:0]       search;
  logic               stage12_valid;
  logic               stage12_clock;
  logic [LZC_BITS-1:0] shift;

  assign marker = (sum_frame <= EXPONENT_BITS'(WINDOW - 1)) ? (WINDOW'(1) << (EXPONENT_BITS'(WINDOW) - sum_frame)) : '0;
  assign search = {magnitude | marker, 1'b1, 17'd0};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage12_valid <= 1'b0;
    end else begin
      stage12_valid <= stage11_valid;
    end
  end

  clock_gate u_stage12_gate (
    .clock       (clock),
    .enable      (stage11_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage12_clock)
  );

  always_ff @(posedge stage12_clock) begin
    shift <= leading_zeros(search);
  end

  // Normalize, sticky bit and exponent
  logic [WINDOW-1:0]        normalized;
  logic [WINDOW-1:0]        sticky_mask;
  logic signed [EXPONENT_BITS-1:0] biased;
  logic                     hidden;
  logic                     stage13_valid;
  logic                     stage13_clock;
  logic [7:0]               round_exponent;
  logic [6:0]               round_fraction;
  logic                     round_bit;
  logic                     sticky_bit;
  logic                     overflow;

  assign normalized = magnitude << shift;
  assign sticky_mask = {WINDOW{1'b1}} >> (shift + LZC_BITS'(9));
  assign biased = $signed(sum_frame) - $signed(EXPONENT_BITS'(shift));
  assign hidden = normalized[WINDOW-1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage13_valid <= 1'b0;
    end else begin
      stage13_valid <= stage12_valid;
    end
  end

  clock_gate u_stage13_gate (
    .clock       (clock),
    .enable      (stage12_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage13_clock)
  );

  always_ff @(posedge stage13_clock) begin
    round_exponent <= hidden ? biased[7:0] : 8'd0;
    round_fraction <= normalized[WINDOW-2:WINDOW-8];
    round_bit <= normalized[WINDOW-9];
    sticky_bit <= |(magnitude & sticky_mask);
    overflow <= hidden & (biased >= EXPONENT_BITS'(255));
  end

  // Rounding, special cases and the ordered code
  logic                 increment;
  logic [14:0]          rounded;
  logic [14:0]          finite;
  logic [BF16_BITS-1:0] bf16;
  logic [BF16_BITS-1:0] ordered;
  logic                 output_clock;

  assign increment = round_bit & (sticky_bit | round_fraction[0]);
  assign rounded = {round_exponent, round_fraction} + 15'(increment);
  assign finite = overflow ? 15'h7F80 : rounded;

  always_comb begin
    if (result_nan) begin
      bf16 = 16'hFFFF;
    end else if (result_infinite) begin
      bf16 = {infinite_sign, 15'h7F80};
    end else if (finite == 15'd0) begin
      bf16 = 16'h0000;
    end else begin
      bf16 = {result_sign, finite};
    end
  end

  assign ordered = bf16[15] ? ~bf16 : {1'b1, bf16[14:0]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= stage13_valid;
    end
  end

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (stage13_valid | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  // Reset so that the partition outputs are defined before the first score
  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      score_value <= '0;
    end else begin
      score_value <= ordered;
    end
  end

endmodule
