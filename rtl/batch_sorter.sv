// Bitonic sort of one batch of eight, best first, in six compare-exchange
// levels with a register after every second level. All entries of a batch
// share their tile and row, so we sort on {ordered_score, ~p} alone and carry
// tile and row once per stage. That ranks exactly as {ordered_score, ~k}.
module batch_sorter (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         batch_valid,
    input  logic         batch_first,
    input  logic         batch_last,
    // Tile and row are read from entry 0 only
    // verilator lint_off UNUSEDSIGNAL
    input  logic [247:0] batch_entries,
    // verilator lint_on UNUSEDSIGNAL
    output logic         sorted_valid,
    output logic         sorted_first,
    output logic         sorted_last,
    output logic [247:0] sorted_entries
);

    typedef logic [18:0] key_t;

    // Larger key first
    function automatic logic [37:0] exchange(input key_t first, input key_t second);
        if (first > second) begin
            return {first, second};
        end
        return {second, first};
    endfunction

    // Keys of the batch
    key_t       batch_key [8];
    logic [4:0] batch_tile;
    logic [6:0] batch_row;

    for (genvar i = 0; i < 8; i++) begin : g_key
        assign batch_key[i] = {batch_entries[31*i+30:31*i+15], ~batch_entries[31*i+2:31*i]};
    end

    assign batch_tile = batch_entries[14:10];
    assign batch_row = batch_entries[9:3];

    // Control pipeline
    logic stage_1_valid;
    logic stage_1_first;
    logic stage_1_last;
    logic stage_2_valid;
    logic stage_2_first;
    logic stage_2_last;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            stage_1_valid <= 1'b0;
            stage_1_first <= 1'b0;
            stage_1_last <= 1'b0;
            stage_2_valid <= 1'b0;
            stage_2_first <= 1'b0;
            stage_2_last <= 1'b0;
            sorted_valid <= 1'b0;
            sorted_first <= 1'b0;
            sorted_last <= 1'b0;
        end else begin
            stage_1_valid <= batch_valid;
            stage_1_first <= batch_first;
            stage_1_last <= batch_last;
            stage_2_valid <= stage_1_valid;
            stage_2_first <= stage_1_first;
            stage_2_last <= stage_1_last;
            sorted_valid <= stage_2_valid;
            sorted_first <= stage_2_first;
            sorted_last <= stage_2_last;
        end
    end

    // Stage 1: sort pairs, then the first level of the four-merge
    key_t       level_1 [8];
    key_t       level_2 [8];
    key_t       stage_1_key [8];
    logic [4:0] stage_1_tile;
    logic [6:0] stage_1_row;
    logic       stage_1_enable;
    logic       stage_1_clock;

    assign {level_1[0], level_1[1]} = exchange(batch_key[0], batch_key[1]);
    assign {level_1[3], level_1[2]} = exchange(batch_key[2], batch_key[3]);
    assign {level_1[4], level_1[5]} = exchange(batch_key[4], batch_key[5]);
    assign {level_1[7], level_1[6]} = exchange(batch_key[6], batch_key[7]);

    assign {level_2[0], level_2[2]} = exchange(level_1[0], level_1[2]);
    assign {level_2[1], level_2[3]} = exchange(level_1[1], level_1[3]);
    assign {level_2[6], level_2[4]} = exchange(level_1[4], level_1[6]);
    assign {level_2[7], level_2[5]} = exchange(level_1[5], level_1[7]);

    assign stage_1_enable = batch_valid | core_reset;

    clock_gate u_stage_1_gate (
        .clock       (core_clk),
        .enable      (stage_1_enable),
        .test_enable (scan_en),
        .gated_clock (stage_1_clock)
    );

    always_ff @(posedge stage_1_clock) begin
        stage_1_key <= level_2;
        stage_1_tile <= batch_tile;
        stage_1_row <= batch_row;
    end

    // Stage 2: end of the four-merge, then the first level of the eight-merge
    key_t       level_3 [8];
    key_t       level_4 [8];
    key_t       stage_2_key [8];
    logic [4:0] stage_2_tile;
    logic [6:0] stage_2_row;
    logic       stage_2_enable;
    logic       stage_2_clock;

    assign {level_3[0], level_3[1]} = exchange(stage_1_key[0], stage_1_key[1]);
    assign {level_3[2], level_3[3]} = exchange(stage_1_key[2], stage_1_key[3]);
    assign {level_3[5], level_3[4]} = exchange(stage_1_key[4], stage_1_key[5]);
    assign {level_3[7], level_3[6]} = exchange(stage_1_key[6], stage_1_key[7]);

    assign {level_4[0], level_4[4]} = exchange(level_3[0], level_3[4]);
    assign {level_4[1], level_4[5]} = exchange(level_3[1], level_3[5]);
    assign {level_4[2], level_4[6]} = exchange(level_3[2], level_3[6]);
    assign {level_4[3], level_4[7]} = exchange(level_3[3], level_3[7]);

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
        stage_2_row <= stage_1_row;
    end

    // Stage 3: end of the eight-merge
    key_t       level_5 [8];
    key_t       level_6 [8];
    key_t       sorted_key [8];
    logic [4:0] sorted_tile;
    logic [6:0] sorted_row;
    logic       stage_3_enable;
    logic       stage_3_clock;

    assign {level_5[0], level_5[2]} = exchange(stage_2_key[0], stage_2_key[2]);
    assign {level_5[1], level_5[3]} = exchange(stage_2_key[1], stage_2_key[3]);
    assign {level_5[4], level_5[6]} = exchange(stage_2_key[4], stage_2_key[6]);
    assign {level_5[5], level_5[7]} = exchange(stage_2_key[5], stage_2_key[7]);

    assign {level_6[0], level_6[1]} = exchange(level_5[0], level_5[1]);
    assign {level_6[2], level_6[3]} = exchange(level_5[2], level_5[3]);
    assign {level_6[4], level_6[5]} = exchange(level_5[4], level_5[5]);
    assign {level_6[6], level_6[7]} = exchange(level_5[6], level_5[7]);

    assign stage_3_enable = stage_2_valid | core_reset;

    clock_gate u_stage_3_gate (
        .clock       (core_clk),
        .enable      (stage_3_enable),
        .test_enable (scan_en),
        .gated_clock (stage_3_clock)
    );

    always_ff @(posedge stage_3_clock) begin
        sorted_key <= level_6;
        sorted_tile <= stage_2_tile;
        sorted_row <= stage_2_row;
    end

    // Entry 0 best, {ordered_score, tile, row, p}
    for (genvar i = 0; i < 8; i++) begin : g_sorted
        assign sorted_entries[31*i+30:31*i] = {sorted_key[i][18:3], sorted_tile, sorted_row, ~sorted_key[i][2:0]};
    end

endmodule
