// Row buffer on the 256x64 macro of the release
module kept_macro (
    input  logic        clk,
    input  logic [7:0]  address,
    output logic [63:0] data
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (1'b1),
        .we_in   (1'b0),
        .addr_in (address),
        .wd_in   (64'd0),
        .rd_out  (data)
    );

endmodule
