// Score collection at the east end of the array. The eight partition scores of
// a row are taken into the top input register and then into the batch register
// with their token indices. We count rows per pass by counting batches modulo
// 128 from reset, since every pass is exactly 128 rows and only a core reset
// abandons one. The tile is taken from pass_tile with row 0 and held for the pass.
module score_collect (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic [7:0]   score_valid,
    input  logic [127:0] score_value,
    input  logic [4:0]   pass_tile,
    output logic         batch_valid,
    output logic         batch_first,
    output logic         batch_last,
    output logic [247:0] batch_entries
);

    // Input register, one clock gate per partition
    logic [7:0]   input_valid;
    logic [127:0] input_score;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            input_valid <= '0;
        end else begin
            input_valid <= score_valid;
        end
    end

    for (genvar p = 0; p < 8; p++) begin : g_input
        logic        input_enable;
        logic        input_clock;
        logic [15:0] partition_score;

        assign input_enable = score_valid[p] | core_reset;

        clock_gate u_input_gate (
            .clock       (core_clk),
            .enable      (input_enable),
            .test_enable (scan_en),
            .gated_clock (input_clock)
        );

        always_ff @(posedge input_clock) begin
            partition_score <= score_value[16*p+15:16*p];
        end

        assign input_score[16*p+15:16*p] = partition_score;
    end

    // Row count and tile of the pass
    logic       row_valid;
    logic [6:0] row_count;
    logic       row_first;
    logic       row_last;

    assign row_valid = |input_valid;
    assign row_first = row_count == 7'd0;
    assign row_last = row_count == 7'd127;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            row_count <= '0;
        end else if (row_valid) begin
            row_count <= row_count + 7'd1;
        end
    end

    // Batch register
    logic         batch_enable;
    logic         batch_clock;
    logic [127:0] batch_score;
    logic [6:0]   batch_row;
    logic [4:0]   batch_tile;
    logic [4:0]   row_tile;

    assign batch_enable = row_valid | core_reset;
    assign row_tile = row_first ? pass_tile : batch_tile;

    clock_gate u_batch_gate (
        .clock       (core_clk),
        .enable      (batch_enable),
        .test_enable (scan_en),
        .gated_clock (batch_clock)
    );

    always_ff @(posedge batch_clock) begin
        batch_score <= input_score;
        batch_row <= row_count;
        batch_tile <= row_tile;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            batch_valid <= 1'b0;
            batch_first <= 1'b0;
            batch_last <= 1'b0;
        end else begin
            batch_valid <= row_valid;
            batch_first <= row_valid & row_first;
            batch_last <= row_valid & row_last;
        end
    end

    // Entry p is partition p, {ordered_score, tile, row, p}
    for (genvar p = 0; p < 8; p++) begin : g_entry
        assign batch_entries[31*p+30:31*p] = {batch_score[16*p+15:16*p], batch_tile, batch_row, 3'(p)};
    end

endmodule
