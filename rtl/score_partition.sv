// Score partition of Selenge-IDX: key memory, query input registers, the
// dot product and the score unit. Every input is registered at the pin and
// both outputs come from the score unit's output register.
module score_partition
  import selenge_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        query_start,
  input  logic                        query_half,
  input  logic [COLUMNS*8-1:0]        query_chunk,
  input  logic [BF16_BITS-1:0]        query_weight,
  input  logic                        refill_valid,
  input  logic [KEY_ADDRESS_BITS-1:0] refill_address,
  input  logic [BEAT_BITS-1:0]        refill_beat,
  input  logic [REFILL_BITS-1:0]      refill_data,
  output logic                        score_valid,
  output logic [BF16_BITS-1:0]        score_value,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out
);

  // Input registers
  logic                        reset_n;
  logic                        start;
  logic                        half;
  logic [COLUMNS*8-1:0]        chunk;
  logic [BF16_BITS-1:0]        weight;
  logic                        refill;
  logic [KEY_ADDRESS_BITS-1:0] address;
  logic [BEAT_BITS-1:0]        beat;
  logic [REFILL_BITS-1:0]      data;

  logic                        read_request;
  logic [KEY_ADDRESS_BITS-1:0] read_address;
  logic                        chunk_valid;
  logic [CHUNK_BITS-1:0]       chunk_index;
  logic [HEAD_CHUNK_BITS-1:0]  key_select [COLUMN_GROUPS];
  logic                        chunk_valid_next;
  logic [KEY_BITS-1:0]         key;
  logic                        dot_valid;
  logic                        dot_head;
  logic                        dot_nan;
  logic [DOT_BITS-1:0]         dot_value;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      refill <= 1'b0;
    end else begin
      start <= query_start;
      refill <= refill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    half <= query_half;
    address <= refill_address;
    beat <= refill_beat;
    data <= refill_data;
  end

  // The chunk and weight registers only clock while a row's chunks are due
  logic query_clock;

  clock_gate u_query_gate (
    .clock       (core_clk),
    .enable      (chunk_valid_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (query_clock)
  );

  always_ff @(posedge query_clock) begin
    chunk <= query_chunk;
    weight <= query_weight;
  end

  // Chains are stitched in layout
  assign scan_out = 2'b00;

  partition_control u_partition_control (
    .clock            (core_clk),
    .reset_n          (reset_n),
    .start            (start),
    .half             (half),
    .read_request     (read_request),
    .read_address     (read_address),
    .chunk_valid      (chunk_valid),
    .chunk_index      (chunk_index),
    .key_select       (key_select),
    .chunk_valid_next (chunk_valid_next)
  );

  key_store u_key_store (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .scan_enable    (scan_en),
    .read_request   (read_request),
    .read_address   (read_address),
    .refill_valid   (refill),
    .refill_address (address),
    .refill_beat    (beat),
    .refill_data    (data),
    .key            (key)
  );

  dot_product u_dot_product (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .scan_enable (scan_en),
    .chunk_valid (chunk_valid),
    .chunk_index (chunk_index),
    .key_select  (key_select),
    .query_chunk (chunk),
    .key         (key),
    .dot_valid   (dot_valid),
    .dot_head    (dot_head),
    .dot_nan     (dot_nan),
    .dot_value   (dot_value)
  );

  score_unit u_score_unit (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .scan_enable (scan_en),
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

endmodule
