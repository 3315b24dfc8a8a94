// Top-16 merger. A sorted 16-entry buffer takes one sorted batch every four
// cycles through a loop of four stages: the buffer's lower eight split against
// the reversed batch (keep the larger), the resulting bitonic eight sorted, and
// that merged with the buffer's upper eight, which always survive. A stage's
// two compare levels cost one comparator delay, since each group of four keys
// is compared pairwise at once. Each entry carries a valid bit as its most
// significant rank bit, and the first batch of a pass masks the buffer's valid
// bits so nothing of an earlier pass survives.
// The list is the buffer after the merge of the batch flagged last.
module topk_merger (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         sorted_valid,
    input  logic         sorted_first,
    input  logic         sorted_last,
    // The tile is read from entry 0 only
    // verilator lint_off UNUSEDSIGNAL
    input  logic [247:0] sorted_entries,
    // verilator lint_on UNUSEDSIGNAL
    output logic         list_valid,
    output logic [495:0] list_entries
);

    // A key is {valid, ordered_score, ~row, ~p}; one tile per pass is kept apart
    typedef logic [26:0] key_t;

    // Two compare-exchange levels on four keys. The first level exchanges
    // (x0, x1) and (x2, x3), and the second the two uppers and the two
    // lowers. Both comparisons of the second level are picked from the four
    // comparisons across the pairs, which run beside the first level's, and
    // the result is that of the two levels in series, ties included.
    function automatic logic [107:0] exchange_twice(input key_t x0, input key_t x1, input key_t x2, input key_t x3);
        logic         first_over;
        logic         second_over;
        logic         x0_over_x2;
        logic         x0_over_x3;
        logic         x1_over_x2;
        logic         x1_over_x3;
        logic         upper_wins;
        logic         lower_wins;
        key_t         upper_1;
        key_t         lower_1;
        key_t         upper_2;
        key_t         lower_2;
        logic [107:0] result;

        first_over = x0 > x1;
        second_over = x2 > x3;
        x0_over_x2 = x0 > x2;
        x0_over_x3 = x0 > x3;
        x1_over_x2 = x1 > x2;
        x1_over_x3 = x1 > x3;

        // First level
        if (first_over) begin
            upper_1 = x0;
            lower_1 = x1;
        end else begin
            upper_1 = x1;
            lower_1 = x0;
        end
        if (second_over) begin
            upper_2 = x2;
            lower_2 = x3;
        end else begin
            upper_2 = x3;
            lower_2 = x2;
        end

        // Second level comparisons from the cross terms
        if (first_over) begin
            if (second_over) begin
                upper_wins = x0_over_x2;
                lower_wins = x1_over_x3;
            end else begin
                upper_wins = x0_over_x3;
                lower_wins = x1_over_x2;
            end
        end else begin
            if (second_over) begin
                upper_wins = x1_over_x2;
                lower_wins = x0_over_x3;
            end else begin
                upper_wins = x1_over_x3;
                lower_wins = x0_over_x2;
            end
        end

        // Second level
        if (upper_wins) begin
            result[107:54] = {upper_1, upper_2};
        end else begin
            result[107:54] = {upper_2, upper_1};
        end
        if (lower_wins) begin
            result[53:0] = {lower_1, lower_2};
        end else begin
            result[53:0] = {lower_2, lower_1};
        end
        return result;
    endfunction

    // Keys of the batch
    key_t       batch_key [8];
    logic [4:0] batch_tile;

    for (genvar i = 0; i < 8; i++) begin : g_key
        assign batch_key[i] = {1'b1, sorted_entries[31*i+30:31*i+15], ~sorted_entries[31*i+9:31*i]};
    end

    assign batch_tile = sorted_entries[14:10];

    // Buffer, entry 0 best
    logic        buffer_valid [16];
    logic [25:0] buffer_data [16];
    logic [4:0]  buffer_tile;

    // Control pipeline
    logic stage_1_valid;
    logic stage_1_first;
    logic stage_1_last;
    logic stage_2_valid;
    logic stage_2_first;
    logic stage_2_last;
    logic stage_3_valid;
    logic stage_3_last;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            stage_1_valid <= 1'b0;
            stage_1_first <= 1'b0;
            stage_1_last <= 1'b0;
            stage_2_valid <= 1'b0;
            stage_2_first <= 1'b0;
            stage_2_last <= 1'b0;
            stage_3_valid <= 1'b0;
            stage_3_last <= 1'b0;
            list_valid <= 1'b0;
        end else begin
            stage_1_valid <= sorted_valid;
            stage_1_first <= sorted_first;
            stage_1_last <= sorted_last;
            stage_2_valid <= stage_1_valid;
            stage_2_first <= stage_1_first;
            stage_2_last <= stage_1_last;
            stage_3_valid <= stage_2_valid;
            stage_3_last <= stage_2_last;
            list_valid <= stage_3_valid & stage_3_last;
        end
    end

    // Stage 1: split the lower eight against the reversed batch, then the
    // first level of sorting that bitonic eight
    key_t       lower_key [8];
    key_t       level_2 [8];
    key_t       stage_1_key [8];
    logic [4:0] stage_1_tile;
    logic       stage_1_enable;
    logic       stage_1_clock;

    for (genvar i = 0; i < 8; i++) begin : g_lower
        assign lower_key[i] = {buffer_valid[8+i] & ~sorted_first, buffer_data[8+i]};
    end

    // Group j: lower j and batch 7-j, lower j+4 and batch 3-j; the smaller of
    // each split pair is dropped
    for (genvar j = 0; j < 4; j++) begin : g_split
        key_t unused_1;
        key_t unused_2;

        assign {level_2[j], level_2[j+4], unused_1, unused_2} =
            exchange_twice(lower_key[j], batch_key[7-j], lower_key[j+4], batch_key[3-j]);
    end

    assign stage_1_enable = sorted_valid | core_reset;

    clock_gate u_stage_1_gate (
        .clock       (core_clk),
        .enable      (stage_1_enable),
        .test_enable (scan_en),
        .gated_clock (stage_1_clock)
    );

    always_ff @(posedge stage_1_clock) begin
        stage_1_key <= level_2;
        stage_1_tile <= batch_tile;
    end

    // Stage 2: the bitonic eight sorted
    key_t       level_4 [8];
    key_t       stage_2_key [8];
    logic [4:0] stage_2_tile;
    logic       stage_2_enable;
    logic       stage_2_clock;

    for (genvar b = 0; b < 8; b += 4) begin : g_sort
        assign {level_4[b], level_4[b+1], level_4[b+2], level_4[b+3]} =
            exchange_twice(stage_1_key[b], stage_1_key[b+2], stage_1_key[b+1], stage_1_key[b+3]);
    end

    assign stage_2_enable = stage_1_valid | core_reset;

    clock_gate u_stage_2_gate (
        .clock       (core_clk),
        .enable      (stage_2_enable),
        .test_enable (scan_en),
        .gated_clock (stage_2_clock)
    );

    always_ff @(posedge stage_2_clock) begin
        stage_2_key <= level_4;
        stage_2_tile <= stage_1_tile;
    end

    // Stage 3: the upper eight against the reversed sorted eight, then the
    // first level of each half
    key_t       upper_key [8];
    key_t       level_6 [16];
    key_t       stage_3_key [16];
    logic [4:0] stage_3_tile;
    logic       stage_3_enable;
    logic       stage_3_clock;

    for (genvar i = 0; i < 8; i++) begin : g_upper
        assign upper_key[i] = {buffer_valid[i] & ~stage_2_first, buffer_data[i]};
    end

    // Group j: upper j and sorted 7-j, upper j+4 and sorted 3-j
    for (genvar j = 0; j < 4; j++) begin : g_merge
        assign {level_6[j], level_6[j+4], level_6[8+j], level_6[12+j]} =
            exchange_twice(upper_key[j], stage_2_key[7-j], upper_key[j+4], stage_2_key[3-j]);
    end

    assign stage_3_enable = stage_2_valid | core_reset;

    clock_gate u_stage_3_gate (
        .clock       (core_clk),
        .enable      (stage_3_enable),
        .test_enable (scan_en),
        .gated_clock (stage_3_clock)
    );

    always_ff @(posedge stage_3_clock) begin
        stage_3_key <= level_6;
        stage_3_tile <= stage_2_tile;
    end

    // Stage 4: last two levels into the buffer
    key_t level_8 [16];
    logic buffer_enable;
    logic buffer_clock;

    for (genvar b = 0; b < 16; b += 4) begin : g_final
        assign {level_8[b], level_8[b+1], level_8[b+2], level_8[b+3]} =
            exchange_twice(stage_3_key[b], stage_3_key[b+2], stage_3_key[b+1], stage_3_key[b+3]);
    end

    assign buffer_enable = stage_3_valid | core_reset;

    clock_gate u_buffer_gate (
        .clock       (core_clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gated_clock (buffer_clock)
    );

    for (genvar i = 0; i < 16; i++) begin : g_buffer
        always_ff @(posedge buffer_clock) begin
            if (core_reset) begin
                buffer_valid[i] <= 1'b0;
            end else begin
                buffer_valid[i] <= level_8[i][26];
            end
        end

        always_ff @(posedge buffer_clock) begin
            buffer_data[i] <= level_8[i][25:0];
        end
    end

    always_ff @(posedge buffer_clock) begin
        buffer_tile <= stage_3_tile;
    end

    // The buffer holds at least three cycles after list_valid, because
    // batches come four cycles apart, so the east port reads beat 1 from it.
    for (genvar i = 0; i < 16; i++) begin : g_list
        assign list_entries[31*i+30:31*i] = {buffer_data[i][25:10], buffer_tile, ~buffer_data[i][9:0]};
    end

endmodule
