// AHB-Lite slave and register file on the fabric clock. Mapped registers answer
// with zero wait states and unmapped addresses with the two-cycle ERROR
// response. Read data is registered at the edge that ends the address phase,
// and write data is taken at the end of the data phase.
module ahb_regs (
    input  logic        fabric_clk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    // Every access is a word access, SEQ and NONSEQ are alike, and ERROR has
    // six bits, so parts of these are not read
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    input  logic [5:0]  status,
    input  logic [5:0]  error_set,
    input  logic [31:0] pass_count,
    input  logic [31:0] list_count
);

    localparam logic [31:0] IDENTIFIER = 32'h5E1D_0001;

    localparam logic [9:0] ID_WORD = 10'h000;
    localparam logic [9:0] STATUS_WORD = 10'h001;
    localparam logic [9:0] ERROR_WORD = 10'h002;
    localparam logic [9:0] PASS_COUNT_WORD = 10'h003;
    localparam logic [9:0] LIST_COUNT_WORD = 10'h004;

    // Address phase. Every access is a word access, whatever the size.
    logic [9:0]  word;
    logic        transfer;
    logic        mapped;
    logic [31:0] read_value;
    logic [5:0]  error;

    assign word = ahb_haddr[11:2];
    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

    always_comb begin
        mapped = 1'b1;
        read_value = '0;
        case (word)
            ID_WORD: read_value = IDENTIFIER;
            STATUS_WORD: read_value = {26'd0, status};
            ERROR_WORD: read_value = {26'd0, error};
            PASS_COUNT_WORD: read_value = pass_count;
            LIST_COUNT_WORD: read_value = list_count;
            default: mapped = 1'b0;
        endcase
    end

    // Data phase and response
    logic error_write;
    logic error_first_cycle;

    always_ff @(posedge fabric_clk) begin
        if (!ahb_hresetn) begin
            error_write <= 1'b0;
            error_first_cycle <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
        end else begin
            error_write <= transfer & ahb_hwrite & (word == ERROR_WORD);
            error_first_cycle <= transfer & ~mapped;
            ahb_hreadyout <= ~(transfer & ~mapped);
            ahb_hresp <= (transfer & ~mapped) | error_first_cycle;
            if (transfer & ~ahb_hwrite) begin
                ahb_hrdata <= read_value;
            end
        end
    end

    // Sticky errors, write one to clear; a new event wins over the clear
    logic [5:0] error_clear;

    assign error_clear = error_write ? ahb_hwdata[5:0] : 6'd0;

    always_ff @(posedge fabric_clk) begin
        if (!ahb_hresetn) begin
            error <= '0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

endmodule
