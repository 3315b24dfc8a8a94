// Scoring reference for the Selenge-IDX testbench, written from the specification
package selenge_idx_score_model;

  localparam int VALUES = 64;
  localparam int TOKENS = 1024;
  localparam int LIST_LENGTH = 16;

  localparam logic [15:0] BF16_NAN = 16'hFFFF;
  localparam logic [15:0] BF16_POSITIVE_INFINITY = 16'h7F80;
  localparam logic [15:0] BF16_NEGATIVE_INFINITY = 16'hFF80;

  // Exponent of the smallest subnormal BF16 step (2^-133)
  localparam int SUBNORMAL_QUANTUM = -133;

  // Wide enough for two aligned weighted terms: 50-bit products shifted by up to 253
  localparam int WIDE = 320;

  typedef logic [VALUES-1:0][7:0] vector_t;
  typedef logic [WIDE-1:0] wide_t;

  typedef struct packed {
    logic swap;
    logic [4:0] tile;
    logic [15:0] weight1;
    logic [15:0] weight0;
    vector_t head1;
    vector_t head0;
  } query_t;

  // E4M3

  function automatic bit e4m3_is_nan(logic [7:0] code);
    return code[6:0] == 7'h7F;
  endfunction

  // Signed value in units of 2^-9
  function automatic longint e4m3_units(logic [7:0] code);
    longint magnitude;
    int exponent;
    exponent = int'(code[6:3]);
    if (exponent == 0)
      magnitude = longint'(code[2:0]);
    else
      magnitude = longint'(8 + int'(code[2:0])) << (exponent - 1);
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic bit vector_has_nan(vector_t values);
    for (int j = 0; j < VALUES; j++)
      if (e4m3_is_nan(values[j]))
        return 1;
    return 0;
  endfunction

  // Exact dot product in units of 2^-18
  function automatic longint dot_product(vector_t query, vector_t key);
    longint sum;
    sum = 0;
    for (int j = 0; j < VALUES; j++)
      sum += e4m3_units(query[j]) * e4m3_units(key[j]);
    return sum;
  endfunction

  // BF16

  function automatic bit bf16_is_nan(logic [15:0] code);
    return code[14:7] == 8'hFF && code[6:0] != 0;
  endfunction

  function automatic bit bf16_is_infinity(logic [15:0] code);
    return code[14:7] == 8'hFF && code[6:0] == 0;
  endfunction

  function automatic int highest_bit(wide_t value);
    for (int i = WIDE - 1; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  // Round magnitude * 2^exponent once to BF16, nearest even; every zero is +0
  function automatic logic [15:0] round_bf16(wide_t magnitude, int exponent, bit negative);
    int quantum;
    int drop;
    int code;
    wide_t kept;
    wide_t rest;
    wide_t half;

    if (magnitude == 0)
      return 16'h0000;

    quantum = highest_bit(magnitude) + 1 + exponent - 8;
    if (quantum < SUBNORMAL_QUANTUM)
      quantum = SUBNORMAL_QUANTUM;
    drop = quantum - exponent;

    if (drop > 0) begin
      kept = magnitude >> drop;
      rest = magnitude - (kept << drop);
      half = wide_t'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
    end else begin
      kept = magnitude << (-drop);
    end

    if (kept == 0)
      return 16'h0000;
    if (kept == 256) begin
      kept = 128;
      quantum++;
    end

    // A subnormal result has quantum -133 and kept below 128, so it falls out of the same sum
    code = ((quantum - SUBNORMAL_QUANTUM) << 7) + int'(kept[8:0]);
    if (code > int'(BF16_POSITIVE_INFINITY))
      code = int'(BF16_POSITIVE_INFINITY);
    return {negative, code[14:0]};
  endfunction

  // Score from the two weights and the two ReLU outputs (units of 2^-18)
  function automatic logic [15:0] weigh(logic [15:0] weight0, logic [15:0] weight1,
                                        longint relu0, longint relu1);
    logic [15:0] weight [2];
    longint relu [2];
    bit positive_infinity;
    bit negative_infinity;
    int exponent [2];
    wide_t term [2];
    int lowest;
    wide_t total;
    bit negative;

    weight[0] = weight0;
    weight[1] = weight1;
    relu[0] = relu0;
    relu[1] = relu1;

    if (bf16_is_nan(weight0) || bf16_is_nan(weight1))
      return BF16_NAN;

    // infinities
    positive_infinity = 0;
    negative_infinity = 0;
    for (int h = 0; h < 2; h++)
      if (bf16_is_infinity(weight[h])) begin
        if (relu[h] == 0)
          return BF16_NAN;
        if (weight[h][15])
          negative_infinity = 1;
        else
          positive_infinity = 1;
      end
    if (positive_infinity && negative_infinity)
      return BF16_NAN;
    if (positive_infinity)
      return BF16_POSITIVE_INFINITY;
    if (negative_infinity)
      return BF16_NEGATIVE_INFINITY;

    // exact terms, significand times ReLU at 2^(exponent)
    for (int h = 0; h < 2; h++) begin
      int field;
      int significand;
      field = int'(weight[h][14:7]);
      significand = field == 0 ? int'(weight[h][6:0]) : 128 + int'(weight[h][6:0]);
      exponent[h] = (field == 0 ? 1 : field) - 127 - 7 - 18;
      term[h] = wide_t'(significand) * wide_t'(relu[h]);
    end

    // exact sum at the finer exponent
    lowest = exponent[0] < exponent[1] ? exponent[0] : exponent[1];
    for (int h = 0; h < 2; h++)
      term[h] = term[h] << (exponent[h] - lowest);
    if (weight0[15] == weight1[15]) begin
      total = term[0] + term[1];
      negative = weight0[15];
    end else if (term[0] >= term[1]) begin
      total = term[0] - term[1];
      negative = weight0[15];
    end else begin
      total = term[1] - term[0];
      negative = weight1[15];
    end

    return round_bf16(total, lowest, negative);
  endfunction

  function automatic logic [15:0] token_score(query_t query, vector_t key);
    longint relu0;
    longint relu1;
    if (vector_has_nan(key) || vector_has_nan(query.head0) || vector_has_nan(query.head1))
      return BF16_NAN;
    relu0 = dot_product(query.head0, key);
    relu1 = dot_product(query.head1, key);
    if (relu0 < 0)
      relu0 = 0;
    if (relu1 < 0)
      relu1 = 0;
    return weigh(query.weight0, query.weight1, relu0, relu1);
  endfunction

  function automatic logic [15:0] ordered(logic [15:0] code);
    return code[15] ? ~code : code ^ 16'h8000;
  endfunction

endpackage
