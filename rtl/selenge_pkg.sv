// Selenge-IDX shared parameters and helpers
package selenge_pkg;

  // Partition geometry
  localparam int COLUMNS = 32;
  localparam int HEADS = 2;
  localparam int KEY_VALUES = 64;
  localparam int QUERY_VALUES = HEADS * KEY_VALUES;
  localparam int CHUNKS = QUERY_VALUES / COLUMNS;
  localparam int HEAD_CHUNKS = CHUNKS / HEADS;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int HEAD_CHUNK_BITS = $clog2(HEAD_CHUNKS);
  localparam int COLUMN_GROUPS = COLUMNS / 8;
  localparam int ROWS = 128;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int KEY_ADDRESS_BITS = ROW_BITS + 1;
  localparam int KEY_MACROS = 8;
  localparam int MACRO_BITS = 64;
  localparam int KEY_BITS = KEY_MACROS * MACRO_BITS;
  localparam int REFILL_BEATS = 4;
  localparam int REFILL_BITS = KEY_BITS / REFILL_BEATS;
  localparam int BEAT_BITS = $clog2(REFILL_BEATS);

  // Arithmetic widths
  localparam int DOT_BITS = 43;
  localparam int BF16_BITS = 16;

  // E4M3 fields of the magnitude bits 6:0
  function automatic logic [3:0] e4m3_significand(input logic [6:0] magnitude);
    return {magnitude[6:3] != 4'd0, magnitude[2:0]};
  endfunction

  function automatic logic [3:0] e4m3_shift(input logic [3:0] exponent);
    return (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;
  endfunction

  function automatic logic e4m3_nan(input logic [6:0] magnitude);
    return magnitude == 7'h7F;
  endfunction

endpackage
