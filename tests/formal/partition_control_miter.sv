// Two partition controls side by side, every output compared in every cycle.
// With ADDRESS_WITH_REQUEST the read address is compared only with a read
// request, the only cycles in which the key store takes it.
module partition_control_miter
  import selenge_pkg::*;
(
  input logic clock,
  input logic reset_n,
  input logic start,
  input logic half
);

  logic                        request_a;
  logic                        request_b;
  logic [KEY_ADDRESS_BITS-1:0] address_a;
  logic [KEY_ADDRESS_BITS-1:0] address_b;
  logic                        valid_a;
  logic                        valid_b;
  logic [CHUNK_BITS-1:0]       index_a;
  logic [CHUNK_BITS-1:0]       index_b;
  logic [HEAD_CHUNK_BITS-1:0]  select_a [COLUMN_GROUPS];
  logic [HEAD_CHUNK_BITS-1:0]  select_b [COLUMN_GROUPS];
  logic                        next_a;
  logic                        next_b;

  partition_control original (
    .clock            (clock),
    .reset_n          (reset_n),
    .start            (start),
    .half             (half),
    .read_request     (request_a),
    .read_address     (address_a),
    .chunk_valid      (valid_a),
    .chunk_index      (index_a),
    .key_select       (select_a),
    .chunk_valid_next (next_a)
  );

  `MUTANT mutant (
    .clock            (clock),
    .reset_n          (reset_n),
    .start            (start),
    .half             (half),
    .read_request     (request_b),
    .read_address     (address_b),
    .chunk_valid      (valid_b),
    .chunk_index      (index_b),
    .key_select       (select_b),
    .chunk_valid_next (next_b)
  );

  always_comb begin
    assert (request_a == request_b);
`ifdef ADDRESS_WITH_REQUEST
    assert (!request_a || address_a == address_b);
`else
    assert (address_a == address_b);
`endif
    assert (valid_a == valid_b);
    assert (index_a == index_b);
    assert (next_a == next_b);
    for (int group = 0; group < COLUMN_GROUPS; group++) begin
      assert (select_a[group] == select_b[group]);
    end
  end

endmodule
