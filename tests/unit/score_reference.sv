// Bit-exact score of one token for the unit testbenches, written from the
// specification's arithmetic with wide integers
package score_reference;
  import selenge_pkg::*;

  typedef logic [7:0] vector_t [KEY_VALUES];

  function automatic longint e4m3_units(input logic [7:0] value);
    longint magnitude;
    if (value[6:3] == 4'd0) begin
      magnitude = longint'(value[2:0]);
    end else begin
      magnitude = longint'({1'b1, value[2:0]}) << (value[6:3] - 1);
    end
    return value[7] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] reference_bf16(input vector_t head0, input vector_t head1,
                                                 input vector_t key_values, input logic [15:0] weight0,
                                                 input logic [15:0] weight1);
    longint          relu [2];
    logic [15:0]     weights [2];
    logic            infinite [2];
    logic [639:0]    total;
    logic [639:0]    magnitude;
    logic [639:0]    term;
    logic [639:0]    rest;
    logic [639:0]    half;
    logic [639:0]    kept;
    logic            negative;
    int              top;
    int              quantum;
    int              code;
    longint          dot;

    for (int value = 0; value < KEY_VALUES; value++) begin
      if (key_values[value][6:0] == 7'h7F || head0[value][6:0] == 7'h7F || head1[value][6:0] == 7'h7F) begin
        return 16'hFFFF;
      end
    end

    for (int head = 0; head < 2; head++) begin
      dot = 0;
      for (int value = 0; value < KEY_VALUES; value++) begin
        dot += e4m3_units(head == 0 ? head0[value] : head1[value]) * e4m3_units(key_values[value]);
      end
      relu[head] = dot > 0 ? dot : 0;
    end

    weights[0] = weight0;
    weights[1] = weight1;
    for (int head = 0; head < 2; head++) begin
      if (weights[head][14:7] == 8'hFF && weights[head][6:0] != 7'd0) begin
        return 16'hFFFF;
      end
      infinite[head] = weights[head][14:7] == 8'hFF;
      if (infinite[head] && relu[head] == 0) begin
        return 16'hFFFF;
      end
    end
    if (infinite[0] && infinite[1]) begin
      return (weight0[15] != weight1[15]) ? 16'hFFFF : {weight0[15], 15'h7F80};
    end
    if (infinite[0] || infinite[1]) begin
      return infinite[0] ? {weight0[15], 15'h7F80} : {weight1[15], 15'h7F80};
    end

    // Exact sum in units of 2^-320
    total = '0;
    for (int head = 0; head < 2; head++) begin
      int exponent;
      longint significand;
      exponent = (weights[head][14:7] == 8'd0) ? 1 : int'(weights[head][14:7]);
      significand = longint'({weights[head][14:7] != 8'd0, weights[head][6:0]});
      term = 640'(relu[head] * significand) << (exponent - 152 + 320);
      total = weights[head][15] ? total - term : total + term;
    end

    negative = total[639];
    magnitude = negative ? -total : total;
    if (magnitude == '0) begin
      return 16'h0000;
    end
    top = 0;
    for (int position = 0; position < 640; position++) begin
      if (magnitude[position]) begin
        top = position;
      end
    end

    // Eight significant bits, never below the subnormal step 2^-133
    quantum = (top - 7 > 187) ? top - 7 : 187;
    kept = magnitude >> quantum;
    rest = magnitude - (kept << quantum);
    half = 640'(1) << (quantum - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 1;
    end
    if (kept == '0) begin
      return 16'h0000;
    end
    if (kept == 640'd256) begin
      kept = 640'd128;
      quantum = quantum + 1;
    end
    code = ((quantum - 187) << 7) + int'(kept[8:0]);
    if (code >= 'h7F80) begin
      code = 'h7F80;
    end
    return {negative, code[14:0]};
  endfunction

  function automatic logic [15:0] ordered_code(input logic [15:0] bf16);
    return bf16[15] ? ~bf16 : {1'b1, bf16[14:0]};
  endfunction

endpackage
