// Unit bench of the east datapath against a plain sort of every batch and pass
module datapath_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic         core_clk = 1'b0;
    logic         core_reset;
    logic         scan_en = 1'b0;
    logic [7:0]   score_valid;
    logic [127:0] score_value;
    logic [4:0]   pass_tile;

    logic         batch_valid;
    logic         batch_first;
    logic         batch_last;
    logic [247:0] batch_entries;
    logic         sorted_valid;
    logic         sorted_first;
    logic         sorted_last;
    logic [247:0] sorted_entries;
    logic         list_valid;
    logic [495:0] list_entries;
    logic         east_valid;
    logic         east_last;
    logic [247:0] east_data;
    logic         list_sent;

    always #0.5 core_clk = ~core_clk;

    score_collect u_score_collect (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .score_valid   (score_valid),
        .score_value   (score_value),
        .pass_tile     (pass_tile),
        .batch_valid   (batch_valid),
        .batch_first   (batch_first),
        .batch_last    (batch_last),
        .batch_entries (batch_entries)
    );

    batch_sorter u_batch_sorter (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .batch_valid    (batch_valid),
        .batch_first    (batch_first),
        .batch_last     (batch_last),
        .batch_entries  (batch_entries),
        .sorted_valid   (sorted_valid),
        .sorted_first   (sorted_first),
        .sorted_last    (sorted_last),
        .sorted_entries (sorted_entries)
    );

    topk_merger u_topk_merger (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .sorted_valid   (sorted_valid),
        .sorted_first   (sorted_first),
        .sorted_last    (sorted_last),
        .sorted_entries (sorted_entries),
        .list_valid     (list_valid),
        .list_entries   (list_entries)
    );

    east_port u_east_port (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .list_valid   (list_valid),
        .list_entries (list_entries),
        .east_valid   (east_valid),
        .east_last    (east_last),
        .east_data    (east_data),
        .list_sent    (list_sent)
    );

    // Edge number from the time, since edges fall on the half nanosecond; an
    // output seen at edge n was registered at edge n - 1
    function automatic longint edge_number();
        return longint'($realtime - 0.5);
    endfunction

    int errors = 0;

    // ------------------------------------------------------------ Reference

    // Expected sorted batches: entries and the edge at which they are due
    typedef struct {
        logic [247:0] entries;
        logic         first;
        logic         last;
        longint       due;
    } batch_t;

    typedef struct {
        logic [495:0] entries;
        longint       due;
    } list_t;

    batch_t expected_batches[$];
    list_t  expected_lists[$];

    // Rank key {ordered_score, ~k} above the entry itself
    logic [56:0] pass_keys[$];

    function automatic logic [56:0] ranked(logic [15:0] score, logic [4:0] tile, logic [6:0] row, logic [2:0] p);
        logic [9:0] k;
        k = {row, p};
        return {score, ~k, score, tile, row, p};
    endfunction

    function automatic logic [247:0] sorted_batch(logic [127:0] scores, logic [4:0] tile, logic [6:0] row);
        logic [56:0]  keys[$];
        logic [247:0] result;
        for (int p = 0; p < 8; p++) begin
            keys.push_back(ranked(scores[16*p+:16], tile, row, 3'(p)));
        end
        keys.rsort();
        for (int i = 0; i < 8; i++) begin
            result[31*i+:31] = keys[i][30:0];
        end
        return result;
    endfunction

    function automatic logic [495:0] top_list(logic [56:0] keys[$]);
        logic [495:0] result;
        keys.rsort();
        for (int i = 0; i < 16; i++) begin
            result[31*i+:31] = keys[i][30:0];
        end
        return result;
    endfunction

    // ------------------------------------------------------------ Stimulus

    // Inputs change a little after the edge, as they would from registers
    task automatic step();
        @(posedge core_clk);
        #0.1;
    endtask


    // Score patterns: heavy ties, a few values, all equal, full range
    function automatic logic [15:0] draw_score(int mode);
        logic [15:0] common[4] = '{16'h8000, 16'h8000, 16'h8001, 16'h7FFF};
        case (mode)
            0: return common[$urandom_range(3)];
            1: return 16'($urandom_range(15)) + 16'h8000;
            2: return 16'h8000;
            3: return 16'($urandom_range(2)) * 16'h7FFF;
            default: return 16'($urandom);
        endcase
    endfunction

    int rows_driven;

    // One row: the partition output registers load the scores at this edge,
    // so the sorted batch is due at +5 and the list's beats at +10 and +11.
    task automatic drive_row(int mode, logic [4:0] tile, int row, int gap);
        logic [127:0] scores;
        batch_t       batch;
        list_t        list;
        for (int p = 0; p < 8; p++) begin
            scores[16*p+:16] = draw_score(mode);
            pass_keys.push_back(ranked(scores[16*p+:16], tile, 7'(row), 3'(p)));
        end
        step();
        score_valid <= 8'hFF;
        score_value <= scores;
        batch.entries = sorted_batch(scores, tile, 7'(row));
        batch.first = row == 0;
        batch.last = row == 127;
        batch.due = edge_number() + 5;
        expected_batches.push_back(batch);
        if (row == 127) begin
            list.entries = top_list(pass_keys);
            list.due = edge_number() + 10;
            expected_lists.push_back(list);
        end
        rows_driven++;
        step();
        score_valid <= 8'h00;
        score_value <= 128'($urandom);
        repeat (gap - 2) begin
            step();
        end
    endtask

    // A pass of 128 rows, four cycles apart. pass_tile takes the next pass's
    // tile near row 123, as the pass control does, to check that the tile
    // is held from row 0.
    task automatic drive_pass(int mode, logic [4:0] tile, logic [4:0] next_tile, int stop_row);
        pass_keys.delete();
        for (int row = 0; row < 128; row++) begin
            if (row == stop_row) begin
                return;
            end
            if (row == 124) begin
                pass_tile <= next_tile;
            end
            drive_row(mode, tile, row, 4);
        end
    endtask

    task automatic core_reset_for(int cycles);
        step();
        core_reset <= 1'b1;
        repeat (cycles) begin
            step();
        end
        core_reset <= 1'b0;
        expected_batches.delete();
        expected_lists.delete();
    endtask

    // ------------------------------------------------------------ Checks

    int batches_checked = 0;
    int lists_checked = 0;
    int beats_seen = 0;
    int sent_seen = 0;

    always @(posedge core_clk) begin
        if (!core_reset) begin
            if (expected_batches.size() > 0 && expected_batches[0].due < edge_number() - 1) begin
                $error("sorted batch due at edge %0d never came", expected_batches[0].due);
                errors++;
                void'(expected_batches.pop_front());
            end
            if (sorted_valid) begin
                if (expected_batches.size() == 0) begin
                    $error("unexpected sorted batch at edge %0d", edge_number() - 1);
                    errors++;
                end else begin
                    if (expected_batches[0].due != edge_number() - 1) begin
                        $error("sorted batch at edge %0d, due at %0d", edge_number() - 1, expected_batches[0].due);
                        errors++;
                    end
                    if (sorted_entries !== expected_batches[0].entries) begin
                        $error("sorted batch mismatch at edge %0d: %h expected %h", edge_number() - 1, sorted_entries, expected_batches[0].entries);
                        errors++;
                    end
                    if (sorted_first !== expected_batches[0].first || sorted_last !== expected_batches[0].last) begin
                        $error("sorted flags %b%b expected %b%b", sorted_first, sorted_last, expected_batches[0].first, expected_batches[0].last);
                        errors++;
                    end
                    void'(expected_batches.pop_front());
                    batches_checked++;
                end
            end
        end
    end

    // East beats; beat 0 at +10, beat 1 with east_last at +11
    logic beat_1_due = 1'b0;

    always @(posedge core_clk) begin
        if (list_sent !== (east_valid & east_last)) begin
            $error("list_sent %b with east_valid %b east_last %b", list_sent, east_valid, east_last);
            errors++;
        end
        if (list_sent === 1'b1) begin
            sent_seen++;
        end
        if (!core_reset) begin
            if (expected_lists.size() > 0 && expected_lists[0].due + 1 < edge_number() - 1) begin
                $error("list due at edge %0d never came", expected_lists[0].due);
                errors++;
                void'(expected_lists.pop_front());
            end
            if (beat_1_due) begin
                beat_1_due <= 1'b0;
                if (east_valid !== 1'b1 || east_last !== 1'b1) begin
                    $error("beat 1 missing at edge %0d", edge_number() - 1);
                    errors++;
                end else if (east_data !== expected_lists[0].entries[495:248]) begin
                    $error("beat 1 mismatch at edge %0d: %h expected %h", edge_number() - 1, east_data, expected_lists[0].entries[495:248]);
                    errors++;
                end
                beats_seen++;
                lists_checked++;
                void'(expected_lists.pop_front());
            end else if (east_valid !== 1'b0) begin
                if (expected_lists.size() == 0 || east_last !== 1'b0) begin
                    $error("unexpected east beat at edge %0d", edge_number() - 1);
                    errors++;
                end else begin
                    if (expected_lists[0].due != edge_number() - 1) begin
                        $error("beat 0 at edge %0d, due at %0d", edge_number() - 1, expected_lists[0].due);
                        errors++;
                    end
                    if (east_data !== expected_lists[0].entries[247:0]) begin
                        $error("beat 0 mismatch at edge %0d: %h expected %h", edge_number() - 1, east_data, expected_lists[0].entries[247:0]);
                        errors++;
                    end
                    beats_seen++;
                    beat_1_due <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------ Sequence

    initial begin
        int lists_expected;
        core_reset = 1'b1;
        score_valid = '0;
        score_value = '0;
        pass_tile = 5'd3;
        repeat (5) begin
            step();
        end
        core_reset <= 1'b0;
        repeat (20) begin
            step();
        end

        // Back-to-back passes, each with the next pass's tile set early
        drive_pass(0, 5'd3, 5'd17, 128);
        drive_pass(1, 5'd17, 5'd31, 128);
        drive_pass(2, 5'd31, 5'd0, 128);
        drive_pass(3, 5'd0, 5'd9, 128);
        drive_pass(4, 5'd9, 5'd22, 128);
        lists_expected = 5;

        // Core reset at row 60 with batches in flight, then a clean pass
        repeat (37) begin
            step();
        end
        drive_pass(0, 5'd22, 5'd5, 60);
        repeat (2) begin
            step();
        end
        core_reset_for(3);
        repeat (9) begin
            step();
        end
        pass_tile <= 5'd5;
        repeat (4) begin
            step();
        end
        drive_pass(4, 5'd5, 5'd12, 128);
        lists_expected++;

        // Core reset between the last row and its list, then a clean pass
        repeat (6) begin
            step();
        end
        drive_pass(1, 5'd12, 5'd12, 128);
        repeat (5) begin
            step();
        end
        core_reset_for(2);
        repeat (30) begin
            step();
        end
        drive_pass(0, 5'd12, 5'd30, 128);
        lists_expected++;

        // Random passes
        for (int n = 0; n < 4; n++) begin
            drive_pass(n % 5, 5'd30 - 5'(n), 5'd29 - 5'(n), 128);
            lists_expected++;
        end

        repeat (40) begin
            step();
        end

        if (expected_batches.size() != 0 || expected_lists.size() != 0) begin
            $error("%0d batches and %0d lists still expected", expected_batches.size(), expected_lists.size());
            errors++;
        end
        if (lists_checked != lists_expected || sent_seen != lists_expected) begin
            $error("%0d lists checked and %0d list_sent pulses, %0d expected", lists_checked, sent_seen, lists_expected);
            errors++;
        end
        $display("rows %0d, sorted batches %0d, lists %0d, east beats %0d", rows_driven, batches_checked, lists_checked, beats_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule
