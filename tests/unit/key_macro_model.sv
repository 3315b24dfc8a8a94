// Simulation model of the 256x64 key macro for the partition testbench: a
// write replaces the word, and the read port is x after a cycle without enable
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown enable, as before the first reset, only spoils the read port
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0 || ^addr_in === 1'bx) begin
        $error("key macro: write enable %b at address %h", we_in, addr_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
