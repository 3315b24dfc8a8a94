// Row buffer on the withdrawn 256x128 macro
module withdrawn_macro (
    input  logic         clk,
    input  logic [7:0]   address,
    output logic [127:0] data
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (1'b1),
        .we_in   (1'b0),
        .addr_in (address),
        .wd_in   (128'd0),
        .rd_out  (data)
    );

endmodule
