// Shift bench for a routed netlist: scan_en held 1, one stimulus word a cycle
// on scan_in, scan_out sampled before every rising edge
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MOST_CYCLES = 16384;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MOST_CYCLES];

`ifdef SLICE
  selenge_idx dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(1'b1),
    .ahb_hresetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  score_partition dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int cycles;
  string stimulus;
  string seen;
  int file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus)
        || !$value$plusargs("seen=%s", seen) || cycles > MOST_CYCLES) begin
      $fatal(1, "scan shift bench: +cycles, +stimulus and +seen are needed");
    end
    $readmemb(stimulus, pattern, 0, cycles - 1);
    file = $fopen(seen, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(file, "%b", scan_out);
      #1;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end
    $fclose(file);
    $finish;
  end

endmodule
