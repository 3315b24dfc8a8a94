// Bitonic sort of one batch of eight, best first, in six compare-exchange
// levels with a register after every second level. All entries of a batch
// share their tile and row, so we sort on {ordered_score, ~p} alone and carry
// tile and row once per stage. That ranks exactly as {ordered_score, ~k}. A
// stage's two compare levels cost one comparator delay, since each group of
// four keys is compared pairwise at once.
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

    // Two compare-exchange levels on four keys. The first level exchanges
    // (x0, x1) and (x2, x3). The second exchanges the two uppers and the two
    // lowers or, when crossed, the upper of the first pair with the lower of
    // the second and the other two. Its comparisons are picked from the four
    // comparisons across the pairs, which run beside the first level's, and
    // the result is that of the two levels in series, ties included. It
    // returns the larger and the smaller of the pair that holds the first
    // pair's upper, then those of the other pair.
    function automatic logic [75:0] exchange_twice(input key_t x0, input key_t x1, input key_t x2, input key_t x3, input logic crossed);
        logic        first_over;
        logic        second_over;
        logic        x0_over_x2;
        logic        x0_over_x3;
        logic        x1_over_x2;
        logic        x1_over_x3;
        logic        upper_over_upper;
        logic        upper_over_lower;
        logic        lower_over_upper;
        logic        lower_over_lower;
        logic        upper_wins;
        logic        lower_wins;
        key_t        upper_1;
        key_t        lower_1;
        key_t        upper_2;
        key_t        lower_2;
        key_t        upper_partner;
        key_t        lower_partner;
        logic [75:0] result;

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
                upper_over_upper = x0_over_x2;
                upper_over_lower = x0_over_x3;
                lower_over_upper = x1_over_x2;
                lower_over_lower = x1_over_x3;
            end else begin
                upper_over_upper = x0_over_x3;
                upper_over_lower = x0_over_x2;
                lower_over_upper = x1_over_x3;
                lower_over_lower = x1_over_x2;
            end
        end else begin
            if (second_over) begin
                upper_over_upper = x1_over_x2;
                upper_over_lower = x1_over_x3;
                lower_over_upper = x0_over_x2;
                lower_over_lower = x0_over_x3;
            end else begin
                upper_over_upper = x1_over_x3;
                upper_over_lower = x1_over_x2;
                lower_over_upper = x0_over_x3;
                lower_over_lower = x0_over_x2;
            end
        end

        // Second level
        if (crossed) begin
            upper_partner = lower_2;
            lower_partner = upper_2;
            upper_wins = upper_over_lower;
            lower_wins = lower_over_upper;
        end else begin
            upper_partner = upper_2;
            lower_partner = lower_2;
            upper_wins = upper_over_upper;
            lower_wins = lower_over_lower;
        end
        if (upper_wins) begin
            result[75:38] = {upper_1, upper_partner};
        end else begin
            result[75:38] = {upper_partner, upper_1};
        end
        if (lower_wins) begin
            result[37:0] = {lower_1, lower_partner};
        end else begin
            result[37:0] = {lower_partner, lower_1};
        end
        return result;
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
    key_t       level_2 [8];
    key_t       stage_1_key [8];
    logic [4:0] stage_1_tile;
    logic [6:0] stage_1_row;
    logic       stage_1_enable;
    logic       stage_1_clock;

    // Pairs of the first level sort down in 0-1 and 4-5 and up in 2-3 and
    // 6-7, so the second level meets each upper with the other pair's lower
    assign {level_2[0], level_2[2], level_2[1], level_2[3]} =
        exchange_twice(batch_key[0], batch_key[1], batch_key[2], batch_key[3], 1'b1);
    assign {level_2[6], level_2[4], level_2[7], level_2[5]} =
        exchange_twice(batch_key[4], batch_key[5], batch_key[6], batch_key[7], 1'b1);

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
    key_t       level_4 [8];
    key_t       stage_2_key [8];
    logic [4:0] stage_2_tile;
    logic [6:0] stage_2_row;
    logic       stage_2_enable;
    logic       stage_2_clock;

    // Here 0-1 and 2-3 sort down and 4-5 and 6-7 up
    assign {level_4[0], level_4[4], level_4[1], level_4[5]} =
        exchange_twice(stage_1_key[0], stage_1_key[1], stage_1_key[4], stage_1_key[5], 1'b1);
    assign {level_4[2], level_4[6], level_4[3], level_4[7]} =
        exchange_twice(stage_1_key[2], stage_1_key[3], stage_1_key[6], stage_1_key[7], 1'b1);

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
    key_t       level_6 [8];
    key_t       sorted_key [8];
    logic [4:0] sorted_tile;
    logic [6:0] sorted_row;
    logic       stage_3_enable;
    logic       stage_3_clock;

    assign {level_6[0], level_6[1], level_6[2], level_6[3]} =
        exchange_twice(stage_2_key[0], stage_2_key[2], stage_2_key[1], stage_2_key[3], 1'b0);
    assign {level_6[4], level_6[5], level_6[6], level_6[7]} =
        exchange_twice(stage_2_key[4], stage_2_key[6], stage_2_key[5], stage_2_key[7], 1'b0);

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
