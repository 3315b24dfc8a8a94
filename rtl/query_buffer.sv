// Query buffer: the loading and the scored query register, and the chunk sequencer.
// The west port writes a query beat by beat into the loading register. One edge before the
// pass's first key read the whole query moves into the scored register, and the sequencer then
// selects chunk 0, 1, 2 and 3 with the weight of its head, once a cycle, for 128 rows.
module query_buffer (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic [255:0] beat_data,
    input  logic [4:0]   query_write,
    input  logic         transfer,

    output logic [255:0] chunk,
    output logic [15:0]  weight,
    output logic         chunk_valid
);

    // Each copy of the chunk select drives 32 chunk bits and 2 weight bits
    localparam int SELECT_COPIES = 8;
    localparam int COPY_BITS = 32;

    // The loading register is stored inverted. The kit's flops have only an
    // inverted output, so the copy from the input register and on to the
    // scored register then needs no inverter on any of its 1,056 bits.

    // Loading and scored weights

    logic        loading_weight_clock;
    logic        scored_weight_clock;
    logic [31:0] loading_weights_n;
    logic [31:0] scored_weights;

    clock_gate u_loading_weight_gate (
        .clock       (core_clk),
        .enable      (query_write[0] | core_reset),
        .test_enable (scan_en),
        .gated_clock (loading_weight_clock)
    );

    always_ff @(posedge loading_weight_clock) begin
        loading_weights_n <= ~beat_data[31:0];
    end

    clock_gate u_scored_weight_gate (
        .clock       (core_clk),
        .enable      (transfer | core_reset),
        .test_enable (scan_en),
        .gated_clock (scored_weight_clock)
    );

    always_ff @(posedge scored_weight_clock) begin
        scored_weights <= ~loading_weights_n;
    end

    // Loading and scored chunks, chunk c from query beat c + 1

    logic [255:0] scored_chunks [4];

    for (genvar c = 0; c < 4; c++) begin : g_chunk
        logic         loading_clock;
        logic         scored_clock;
        logic [255:0] loading_chunk_n;
        logic [255:0] scored_chunk;

        clock_gate u_loading_gate (
            .clock       (core_clk),
            .enable      (query_write[c + 1] | core_reset),
            .test_enable (scan_en),
            .gated_clock (loading_clock)
        );

        always_ff @(posedge loading_clock) begin
            loading_chunk_n <= ~beat_data;
        end

        clock_gate u_scored_gate (
            .clock       (core_clk),
            .enable      (transfer | core_reset),
            .test_enable (scan_en),
            .gated_clock (scored_clock)
        );

        always_ff @(posedge scored_clock) begin
            scored_chunk <= ~loading_chunk_n;
        end

        assign scored_chunks[c] = scored_chunk;
    end

    // Chunk sequencer

    logic [8:0] chunk_count;
    logic [3:0] chunk_select [SELECT_COPIES];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            chunk_valid <= 1'b0;
            chunk_count <= 9'd0;
        end else if (transfer) begin
            chunk_valid <= 1'b1;
            chunk_count <= 9'd0;
        end else if (chunk_valid) begin
            chunk_count <= chunk_count + 9'd1;
            if (chunk_count == 9'd511) begin
                chunk_valid <= 1'b0;
            end
        end
    end

    // All zero from reset to the first transfer, so that the broadcast
    // register loads zeros in reset and not the unknown scored register.
    // Between passes the select keeps turning, which only the gated
    // broadcast register could see, and that saves an enable on 32 flops.
    always_ff @(posedge core_clk) begin
        for (int i = 0; i < SELECT_COPIES; i++) begin
            if (core_reset) begin
                chunk_select[i] <= 4'b0000;
            end else if (transfer) begin
                chunk_select[i] <= 4'b0001;
            end else begin
                chunk_select[i] <= {chunk_select[i][2:0], chunk_select[i][3]};
            end
        end
    end

    // Chunk multiplexer

    always_comb begin
        for (int i = 0; i < SELECT_COPIES; i++) begin
            chunk[COPY_BITS * i +: COPY_BITS] =
                ({COPY_BITS{chunk_select[i][0]}} & scored_chunks[0][COPY_BITS * i +: COPY_BITS]) |
                ({COPY_BITS{chunk_select[i][1]}} & scored_chunks[1][COPY_BITS * i +: COPY_BITS]) |
                ({COPY_BITS{chunk_select[i][2]}} & scored_chunks[2][COPY_BITS * i +: COPY_BITS]) |
                ({COPY_BITS{chunk_select[i][3]}} & scored_chunks[3][COPY_BITS * i +: COPY_BITS]);
            weight[2 * i +: 2] =
                ({2{chunk_select[i][0] | chunk_select[i][1]}} & scored_weights[2 * i +: 2]) |
                ({2{chunk_select[i][2] | chunk_select[i][3]}} & scored_weights[16 + 2 * i +: 2]);
        end
    end

endmodule
