// Broadcast register at the west end of the spine, driving all eight partitions
module query_broadcast (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic         pass_start,
    input  logic         pass_half,
    input  logic [255:0] chunk,
    input  logic [15:0]  weight,
    input  logic         chunk_valid,

    output logic         query_start,
    output logic         query_half,
    output logic [255:0] query_chunk,
    output logic [15:0]  query_weight
);

    // Every flop here is stored inverted, so that its own inverted output
    // drives the spine with no inverter behind it.

    // Start and half

    logic query_start_n;
    logic query_half_n;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_start_n <= 1'b1;
            query_half_n <= 1'b1;
        end else begin
            query_start_n <= ~pass_start;
            query_half_n <= ~pass_half;
        end
    end

    assign query_start = ~query_start_n;
    assign query_half = ~query_half_n;

    // Chunk and weight, idle between passes

    logic         chunk_clock;
    logic [255:0] query_chunk_n;
    logic [15:0]  query_weight_n;

    clock_gate u_chunk_gate (
        .clock       (core_clk),
        .enable      (chunk_valid | core_reset),
        .test_enable (scan_en),
        .gated_clock (chunk_clock)
    );

    always_ff @(posedge chunk_clock) begin
        query_chunk_n <= ~chunk;
        query_weight_n <= ~weight;
    end

    assign query_chunk = ~query_chunk_n;
    assign query_weight = ~query_weight_n;

endmodule
