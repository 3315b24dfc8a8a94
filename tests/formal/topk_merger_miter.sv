// Two mergers side by side on the same inputs, both outputs compared in every cycle
module topk_merger_miter (
  input logic         core_clk,
  input logic         core_reset,
  input logic         scan_en,
  input logic         sorted_valid,
  input logic         sorted_first,
  input logic         sorted_last,
  input logic [247:0] sorted_entries
);

  logic         valid_a;
  logic         valid_b;
  logic [495:0] entries_a;
  logic [495:0] entries_b;

  topk_merger original (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .sorted_valid   (sorted_valid),
    .sorted_first   (sorted_first),
    .sorted_last    (sorted_last),
    .sorted_entries (sorted_entries),
    .list_valid     (valid_a),
    .list_entries   (entries_a)
  );

  `MUTANT mutant (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .sorted_valid   (sorted_valid),
    .sorted_first   (sorted_first),
    .sorted_last    (sorted_last),
    .sorted_entries (sorted_entries),
    .list_valid     (valid_b),
    .list_entries   (entries_b)
  );

  always_comb begin
    assert (valid_a == valid_b);
    assert (entries_a == entries_b);
  end

endmodule
