// Top-16 merger. A sorted 16-entry buffer takes one sorted batch every four
// cycles through a loop of four stages: the buffer's lower eight split against
// the reversed batch (keep the larger), the resulting bitonic eight sorted, and
// that merged with the buffer's upper eight, which always survive. Each entry
// carries a valid bit as its most significant rank bit, and the first batch of
// a pass masks the buffer's valid bits so nothing of an earlier pass survives.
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

    function automatic logic [53:0] exchange(input key_t first, input key_t second);
        if (first > second) begin
            return {first, second};
        end
        return {second, first};
    endfunction

    function automatic key_t larger(input key_t first, input key_t second);
        if (first > second) begin
            return first;
        end
        return second;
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
    key_t       level_1 [8];
    key_t       level_2 [8];
    key_t       stage_1_key [8];
    logic [4:0] stage_1_tile;
    logic       stage_1_enable;
    logic       stage_1_clock;

    for (genvar i = 0; i < 8; i++) begin : g_split
        assign lower_key[i] = {buffer_valid[8+i] & ~sorted_first, buffer_data[8+i]};
        assign level_1[i] = larger(lower_key[i], batch_key[7-i]);
    end

    assign {level_2[0], level_2[4]} = exchange(level_1[0], level_1[4]);
    assign {level_2[1], level_2[5]} = exchange(level_1[1], level_1[5]);
    assign {level_2[2], level_2[6]} = exchange(level_1[2], level_1[6]);
    assign {level_2[3], level_2[7]} = exchange(level_1[3], level_1[7]);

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
    key_t       level_3 [8];
    key_t       level_4 [8];
    key_t       stage_2_key [8];
    logic [4:0] stage_2_tile;
    logic       stage_2_enable;
    logic       stage_2_clock;

    assign {level_3[0], level_3[2]} = exchange(stage_1_key[0], stage_1_key[2]);
    assign {level_3[1], level_3[3]} = exchange(stage_1_key[1], stage_1_key[3]);
    assign {level_3[4], level_3[6]} = exchange(stage_1_key[4], stage_1_key[6]);
    assign {level_3[5], level_3[7]} = exchange(stage_1_key[5], stage_1_key[7]);

    assign {level_4[0], level_4[1]} = exchange(level_3[0], level_3[1]);
    assign {level_4[2], level_4[3]} = exchange(level_3[2], level_3[3]);
    assign {level_4[4], level_4[5]} = exchange(level_3[4], level_3[5]);
    assign {level_4[6], level_4[7]} = exchange(level_3[6], level_3[7]);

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
    key_t       level_5 [16];
    key_t       level_6 [16];
    key_t       stage_3_key [16];
    logic [4:0] stage_3_tile;
    logic       stage_3_enable;
    logic       stage_3_clock;

    for (genvar i = 0; i < 8; i++) begin : g_merge
        assign upper_key[i] = {buffer_valid[i] & ~stage_2_first, buffer_data[i]};
        assign {level_5[i], level_5[8+i]} = exchange(upper_key[i], stage_2_key[7-i]);
    end

    assign {level_6[0], level_6[4]} = exchange(level_5[0], level_5[4]);
    assign {level_6[1], level_6[5]} = exchange(level_5[1], level_5[5]);
    assign {level_6[2], level_6[6]} = exchange(level_5[2], level_5[6]);
    assign {level_6[3], level_6[7]} = exchange(level_5[3], level_5[7]);
    assign {level_6[8], level_6[12]} = exchange(level_5[8], level_5[12]);
    assign {level_6[9], level_6[13]} = exchange(level_5[9], level_5[13]);
    assign {level_6[10], level_6[14]} = exchange(level_5[10], level_5[14]);
    assign {level_6[11], level_6[15]} = exchange(level_5[11], level_5[15]);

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
    key_t level_7 [16];
    key_t level_8 [16];
    logic buffer_enable;
    logic buffer_clock;

    assign {level_7[0], level_7[2]} = exchange(stage_3_key[0], stage_3_key[2]);
    assign {level_7[1], level_7[3]} = exchange(stage_3_key[1], stage_3_key[3]);
    assign {level_7[4], level_7[6]} = exchange(stage_3_key[4], stage_3_key[6]);
    assign {level_7[5], level_7[7]} = exchange(stage_3_key[5], stage_3_key[7]);
    assign {level_7[8], level_7[10]} = exchange(stage_3_key[8], stage_3_key[10]);
    assign {level_7[9], level_7[11]} = exchange(stage_3_key[9], stage_3_key[11]);
    assign {level_7[12], level_7[14]} = exchange(stage_3_key[12], stage_3_key[14]);
    assign {level_7[13], level_7[15]} = exchange(stage_3_key[13], stage_3_key[15]);

    assign {level_8[0], level_8[1]} = exchange(level_7[0], level_7[1]);
    assign {level_8[2], level_8[3]} = exchange(level_7[2], level_7[3]);
    assign {level_8[4], level_8[5]} = exchange(level_7[4], level_7[5]);
    assign {level_8[6], level_8[7]} = exchange(level_7[6], level_7[7]);
    assign {level_8[8], level_8[9]} = exchange(level_7[8], level_7[9]);
    assign {level_8[10], level_8[11]} = exchange(level_7[10], level_7[11]);
    assign {level_8[12], level_8[13]} = exchange(level_7[12], level_7[13]);
    assign {level_8[14], level_8[15]} = exchange(level_7[14], level_7[15]);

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
