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

    // Start and half

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_start <= 1'b0;
            query_half <= 1'b0;
        end else begin
            query_start <= pass_start;
            query_half <= pass_half;
        end
    end

    // Chunk and weight, idle between passes

    logic chunk_clock;

    clock_gate u_chunk_gate (
        .clock       (core_clk),
        .enable      (chunk_valid | core_reset),
        .test_enable (scan_en),
        .gated_clock (chunk_clock)
    );

    always_ff @(posedge chunk_clock) begin
        query_chunk <= chunk;
        query_weight <= weight;
    end

endmodule
