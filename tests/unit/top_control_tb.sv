// Unit bench of the top-level control: west framing, credit, ready, pass timing, chunks, refill buses
`timescale 1ns/1ps

module top_control_tb;

    // Clocks and pins

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;

    always #0.5 core_clk = ~core_clk;
    always #1.25 fabric_clk = ~fabric_clk;

    logic         core_rst_n;
    logic         ahb_hresetn;
    logic         west_valid;
    logic         west_kind;
    logic         west_last;
    logic [255:0] west_data;
    logic         west_ready;
    logic         west_query_credit;
    logic         east_valid;
    logic         east_last;
    logic [247:0] east_data;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [21:0]  scan_out;

    selenge_idx dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .fabric_clk        (fabric_clk),
        .ahb_hresetn       (ahb_hresetn),
        .west_valid        (west_valid),
        .west_kind         (west_kind),
        .west_last         (west_last),
        .west_data         (west_data),
        .west_ready        (west_ready),
        .west_query_credit (west_query_credit),
        .east_valid        (east_valid),
        .east_last         (east_last),
        .east_data         (east_data),
        .ahb_hsel          (1'b0),
        .ahb_haddr         (12'd0),
        .ahb_htrans        (2'd0),
        .ahb_hwrite        (1'b0),
        .ahb_hsize         (3'd2),
        .ahb_hready        (1'b1),
        .ahb_hwdata        (32'd0),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .scan_en           (1'b0),
        .scan_in           (22'd0),
        .scan_out          (scan_out)
    );

    // Settings

    localparam int QUERY_FRAME = 0;
    localparam int KEY_FRAME = 1;
    localparam int EARLY_SWAP = 2;
    localparam int EXTRA_KEY = 3;
    localparam int EMPTY_HALF = 4;
    localparam int OVERRUN = 5;

    string  test_name;
    int     seed;
    int     idle_percent;
    int     error_percent;
    int     tiles;
    int     failures;
    longint edge_index;

    // Random numbers (xorshift), the same in every simulator

    longint unsigned random_state;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % longint'(limit));
    endfunction

    function automatic logic [255:0] random_beat();
        logic [255:0] beat;
        for (int i = 0; i < 4; i++) begin
            beat[64 * i +: 64] = next_random();
        end
        return beat;
    endfunction

    task automatic fail(string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL edge %0d: %s", edge_index, message);
        end
    endtask

    // Source messages

    typedef struct packed {
        logic         last;
        logic [255:0] data;
    } beat_t;

    beat_t  key_beats[$];
    int     key_message_length[$];
    int     key_message_gate[$];
    beat_t  query_beats[$];
    int     query_message_length[$];
    int     query_message_gate[$];
    bit     query_message_overrun[$];
    int     query_messages_queued;

    task automatic queue_refill(int gate, int length, int last_at);
        for (int i = 0; i < length; i++) begin
            beat_t beat;
            beat.data = random_beat();
            beat.last = (i == last_at) || (i == length - 1);
            key_beats.push_back(beat);
        end
        key_message_length.push_back(length);
        key_message_gate.push_back(gate);
    endtask

    task automatic queue_query(int gate, bit swap, int length, int last_at, bit overrun);
        for (int i = 0; i < length; i++) begin
            beat_t beat;
            beat.data = random_beat();
            if (i == 0) begin
                beat.data[37] = swap;
            end
            beat.last = (i == last_at) || (i == length - 1);
            query_beats.push_back(beat);
        end
        query_message_length.push_back(length);
        query_message_gate.push_back(gate);
        query_message_overrun.push_back(overrun);
        query_messages_queued++;
    endtask

    // A query, malformed now and then in the error test
    task automatic queue_query_maybe_bad(int gate, bit swap);
        int kind;
        kind = random_below(100) < error_percent ? 1 + random_below(6) : 0;
        case (kind)
            1: queue_query(gate, swap, 1 + random_below(4), 9, 1'b0);
            2: queue_query(gate, swap, 6 + random_below(3), 99, 1'b0);
            3: queue_query(gate, swap, 5, random_below(4), 1'b0);
            4: queue_query(gate, swap, 5, 4, 1'b1);
            5: queue_query(gate, swap, 1 + random_below(6), 99, 1'b1);
            6: queue_query(gate, !swap, 5, 4, 1'b1);
            default: queue_query(gate, swap, 5, 4, 1'b0);
        endcase
    endtask

    task automatic queue_refill_maybe_bad(int gate);
        int kind;
        kind = random_below(100) < error_percent ? 1 + random_below(3) : 0;
        case (kind)
            1: queue_refill(gate, 1 + random_below(2047), 99999);
            2: queue_refill(gate, 2048 + 1 + random_below(5), 99999);
            3: queue_refill(gate, 2048 + 3, 2050);
            default: queue_refill(gate, 2048, 2047);
        endcase
    endtask

    // Driver: holds a beat until it is taken, prefers queries when credit is high

    int     key_remaining;
    int     query_remaining;
    int     key_messages_sent;
    int     query_messages_sent;
    bit     presenting_query;
    bit     taken;
    int     overrun_wait;

    always @(posedge core_clk) begin
        taken <= west_valid & west_ready;
    end

    always @(negedge core_clk) begin
        bit query_continue;
        bit query_start;
        bit key_possible;
        bit send_query;

        if (taken) begin
            if (presenting_query) begin
                void'(query_beats.pop_front());
                query_remaining--;
                if (query_remaining == 0) begin
                    query_messages_sent++;
                end
            end else begin
                void'(key_beats.pop_front());
                key_remaining--;
                if (key_remaining == 0) begin
                    key_messages_sent++;
                end
            end
            west_valid <= 1'b0;
        end

        if (!west_valid || taken) begin
            query_continue = query_remaining > 0;
            query_start = 1'b0;
            if (query_remaining == 0 && query_message_length.size() > 0) begin
                if (key_messages_sent >= query_message_gate[0]) begin
                    if (query_message_overrun[0]) begin
                        query_start = !west_query_credit || overrun_wait > 2000;
                        overrun_wait++;
                    end else begin
                        query_start = west_query_credit;
                    end
                end
            end
            key_possible = key_beats.size() > 0 &&
                (key_remaining > 0 || query_messages_sent >= key_message_gate[0]);
            send_query = query_start || (query_continue && (!key_possible || random_below(2) == 0));

            if (random_below(100) < idle_percent) begin
                west_valid <= 1'b0;
            end else if (send_query) begin
                if (query_start) begin
                    query_remaining = query_message_length.pop_front();
                    void'(query_message_gate.pop_front());
                    void'(query_message_overrun.pop_front());
                    overrun_wait = 0;
                end
                presenting_query = 1'b1;
                west_valid <= 1'b1;
                west_kind <= 1'b1;
                west_last <= query_beats[0].last;
                west_data <= query_beats[0].data;
            end else if (key_possible) begin
                if (key_remaining == 0) begin
                    key_remaining = key_message_length.pop_front();
                    void'(key_message_gate.pop_front());
                end
                presenting_query = 1'b0;
                west_valid <= 1'b1;
                west_kind <= 1'b0;
                west_last <= key_beats[0].last;
                west_data <= key_beats[0].data;
            end else begin
                west_valid <= 1'b0;
            end
        end
    end

    // Reference model of the west port, the halves and the passes

    typedef struct {
        longint       first_read;
        bit           swap;
        bit           half;
        logic [4:0]   tile;
        logic [255:0] chunks [4];
        logic [15:0]  weights [2];
    } pass_t;

    typedef struct packed {
        logic [63:0]  accepted;
        logic [3:0]   select;
        logic [7:0]   address;
        logic [511:0] key;
    } key_write_t;

    // Refill bus monitor state
    int           bus_step [2];
    logic [511:0] written_key [8][256];
    bit           written [8][256];
    longint       last_key_frame;
    int           unknown_scores;
    int           short_after_drop;
    longint       bus_step_edge [2];
    logic [3:0]   bus_select [2];
    logic [7:0]   bus_address [2];
    logic [511:0] bus_key [2];
    longint       partition_start [8];

    pass_t        passes[$];
    key_write_t   bus_expected [2][$];
    longint       latest_first_read;

    int           model_query_count;
    bit           model_query_discard;
    bit           model_query_overrun;
    bit           model_query_swap;
    logic [4:0]   model_query_tile;
    logic [255:0] model_query_beats [5];
    int           model_key_count;
    bit           model_key_discard;
    logic [255:0] model_lower_beat;
    bit           model_refill_complete;
    bit           model_active_half;
    bit           model_has_tile;
    bit           model_loading_busy;
    bit           model_swap_hold;
    logic [5:0]   expected_event;
    bit           model_in_reset;
    bit           checks_armed;

    int           event_count [6];
    int           passes_checked;
    int           passes_accepted;
    int           keys_checked;
    int           back_to_back;
    int           pass_gaps_over;
    longint       previous_first_read;

    task automatic model_reset();
        model_query_count = 0;
        model_query_discard = 1'b0;
        model_query_overrun = 1'b0;
        model_key_count = 0;
        model_key_discard = 1'b0;
        model_refill_complete = 1'b0;
        model_active_half = 1'b0;
        model_has_tile = 1'b0;
        model_loading_busy = 1'b0;
        model_swap_hold = 1'b0;
        expected_event = 6'd0;
        passes.delete();
        bus_expected[0].delete();
        bus_expected[1].delete();
        latest_first_read = -100000;
        previous_first_read = -100000;
        for (int bus = 0; bus < 2; bus++) begin
            bus_step[bus] = 0;
        end
        for (int p = 0; p < 8; p++) begin
            partition_start[p] = -100;
            for (int a = 0; a < 256; a++) begin
                written[p][a] = 1'b0;
            end
        end
    endtask

    // Macro contents, macro m holding key bits 64m+63:64m

    function automatic logic [511:0] stored_row_0(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_0.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_0.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_0.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_0.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_0.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_0.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_0.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_0.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_1(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_1.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_1.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_1.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_1.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_1.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_1.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_1.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_1.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_2(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_2.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_2.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_2.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_2.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_2.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_2.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_2.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_2.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_3(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_3.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_3.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_3.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_3.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_3.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_3.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_3.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_3.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_4(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_4.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_4.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_4.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_4.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_4.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_4.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_4.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_4.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_5(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_5.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_5.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_5.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_5.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_5.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_5.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_5.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_5.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_6(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_6.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_6.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_6.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_6.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_6.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_6.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_6.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_6.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_row_7(int address);
        logic [511:0] key;
        key[63:0] = dut.u_partition_7.u_key_store.u_key_ram_0.u_macro.mem[address];
        key[127:64] = dut.u_partition_7.u_key_store.u_key_ram_1.u_macro.mem[address];
        key[191:128] = dut.u_partition_7.u_key_store.u_key_ram_2.u_macro.mem[address];
        key[255:192] = dut.u_partition_7.u_key_store.u_key_ram_3.u_macro.mem[address];
        key[319:256] = dut.u_partition_7.u_key_store.u_key_ram_4.u_macro.mem[address];
        key[383:320] = dut.u_partition_7.u_key_store.u_key_ram_5.u_macro.mem[address];
        key[447:384] = dut.u_partition_7.u_key_store.u_key_ram_6.u_macro.mem[address];
        key[511:448] = dut.u_partition_7.u_key_store.u_key_ram_7.u_macro.mem[address];
        return key;
    endfunction

    function automatic logic [511:0] stored_key(int partition, int address);
        case (partition)
            0: return stored_row_0(address);
            1: return stored_row_1(address);
            2: return stored_row_2(address);
            3: return stored_row_3(address);
            4: return stored_row_4(address);
            5: return stored_row_5(address);
            6: return stored_row_6(address);
            default: return stored_row_7(address);
        endcase
    endfunction

    // Key memories against every key seen on the buses since the last reset
    task automatic check_key_memories();
        int checked;
        checked = 0;
        for (int p = 0; p < 8; p++) begin
            for (int a = 0; a < 256; a++) begin
                if (written[p][a]) begin
                    checked++;
                    if (stored_key(p, a) !== written_key[p][a]) begin
                        fail($sformatf("partition %0d holds another key at address %h", p, a));
                    end
                end
            end
        end
        $display("key rows checked in the macros %0d", checked);
    endtask

    task automatic model_query_beat(logic last, logic [255:0] data);
        if (model_query_discard) begin
            if (last) begin
                model_query_discard = 1'b0;
            end
            return;
        end
        model_query_beats[model_query_count] = data;
        if (model_query_count == 0) begin
            model_query_overrun = !west_query_credit;
            model_query_swap = data[37];
            model_query_tile = data[36:32];
            if (last) begin
                expected_event[QUERY_FRAME] = 1'b1;
            end else begin
                model_query_count = 1;
                if (west_query_credit) begin
                    model_loading_busy = 1'b1;
                end
            end
            return;
        end
        if (model_query_count < 4) begin
            if (last) begin
                expected_event[QUERY_FRAME] = 1'b1;
                model_query_count = 0;
                if (!model_query_overrun) begin
                    model_loading_busy = 1'b0;
                end
            end else begin
                model_query_count++;
            end
            return;
        end
        model_query_count = 0;
        if (!last) begin
            expected_event[QUERY_FRAME] = 1'b1;
            model_query_discard = 1'b1;
            if (!model_query_overrun) begin
                model_loading_busy = 1'b0;
            end
        end else if (model_query_overrun) begin
            expected_event[OVERRUN] = 1'b1;
        end else if (model_query_swap && !model_refill_complete) begin
            expected_event[EARLY_SWAP] = 1'b1;
            model_loading_busy = 1'b0;
        end else if (!model_query_swap && !model_has_tile) begin
            expected_event[EMPTY_HALF] = 1'b1;
            model_loading_busy = 1'b0;
        end else begin
            pass_t pass;
            longint earliest;
            earliest = edge_index + 6;
            pass.first_read = earliest > latest_first_read + 512 ? earliest : latest_first_read + 512;
            pass.swap = model_query_swap;
            pass.half = model_active_half ^ model_query_swap;
            pass.tile = model_query_tile;
            for (int c = 0; c < 4; c++) begin
                pass.chunks[c] = model_query_beats[c + 1];
            end
            pass.weights[0] = model_query_beats[0][15:0];
            pass.weights[1] = model_query_beats[0][31:16];
            latest_first_read = pass.first_read;
            passes.push_back(pass);
            passes_accepted++;
            if (model_query_swap) begin
                model_swap_hold = 1'b1;
            end
        end
    endtask

    // A dropped refill stops both buses at once. Keys whose second beat came
    // at this edge or the one before are not sent, and the three before them
    // are cut short, so the rows they began to write are no longer known.
    task automatic model_refill_drop();
        key_write_t write;
        for (int bus = 0; bus < 2; bus++) begin
            while (bus_expected[bus].size() > 0 && bus_expected[bus][$].accepted >= edge_index - 4) begin
                write = bus_expected[bus].pop_back();
                for (int i = 0; i < 4; i++) begin
                    if (write.select[i]) begin
                        written[2 * i + bus][write.address] = 1'b0;
                    end
                end
            end
        end
    endtask

    task automatic model_key_beat(logic last, logic [255:0] data);
        int bus;
        key_write_t write;
        if (model_key_discard) begin
            if (last) begin
                model_key_discard = 1'b0;
            end
            return;
        end
        if (model_refill_complete) begin
            expected_event[EXTRA_KEY] = 1'b1;
            return;
        end
        if (model_key_count % 2 == 0) begin
            model_lower_beat = data;
        end else begin
            bus = (model_key_count / 2) % 2;
            write.accepted = edge_index;
            write.select = 4'b0001 << ((model_key_count / 4) % 4);
            write.address = {!model_active_half, 7'(model_key_count / 16)};
            write.key = {data, model_lower_beat};
            bus_expected[bus].push_back(write);
        end
        if (model_key_count == 2047) begin
            model_key_count = 0;
            if (last) begin
                model_refill_complete = 1'b1;
            end else begin
                expected_event[KEY_FRAME] = 1'b1;
                last_key_frame = edge_index;
                model_key_discard = 1'b1;
                model_refill_drop();
            end
        end else if (last) begin
            expected_event[KEY_FRAME] = 1'b1;
            last_key_frame = edge_index;
            model_key_count = 0;
            model_refill_drop();
        end else begin
            model_key_count++;
        end
    endtask

    // Refill bus monitor

    task automatic watch_bus(int bus, logic [3:0] valid, logic [7:0] address, logic [1:0] beat, logic [127:0] data);
        key_write_t write;
        int partition;
        if (valid == 4'd0) begin
            if (bus_step[bus] != 0) begin
                if (edge_index - last_key_frame > 2) begin
                    fail($sformatf("bus %0d stopped after beat %0d", bus, bus_step[bus] - 1));
                end
                bus_step[bus] = 0;
            end
            return;
        end
        if (!$onehot(valid)) begin
            fail($sformatf("bus %0d valid %b not one-hot", bus, valid));
        end
        if (int'(beat) != bus_step[bus]) begin
            fail($sformatf("bus %0d beat %0d where %0d was due", bus, beat, bus_step[bus]));
        end
        if (beat == 2'd0) begin
            bus_select[bus] = valid;
            bus_address[bus] = address;
            for (int i = 0; i < 4; i++) begin
                if (valid[i]) begin
                    partition = 2 * i + bus;
                    if (edge_index - partition_start[partition] < 16) begin
                        if (edge_index - last_key_frame < 40) begin
                            short_after_drop++;
                        end else begin
                            fail($sformatf("partition %0d keys %0d cycles apart", partition, edge_index - partition_start[partition]));
                        end
                    end
                    partition_start[partition] = edge_index;
                end
            end
        end else if (valid != bus_select[bus] || address != bus_address[bus] || edge_index != bus_step_edge[bus] + 1) begin
            fail($sformatf("bus %0d beat %0d not consecutive with its key", bus, beat));
        end
        bus_key[bus][128 * beat +: 128] = data;
        bus_step_edge[bus] = edge_index;
        bus_step[bus] = (bus_step[bus] + 1) % 4;
        if (beat == 2'd3) begin
            if (bus_expected[bus].size() == 0) begin
                fail($sformatf("bus %0d wrote a key that was not due", bus));
            end else begin
                write = bus_expected[bus].pop_front();
                for (int i = 0; i < 4; i++) begin
                    if (bus_select[bus][i]) begin
                        written_key[2 * i + bus][bus_address[bus]] = bus_key[bus];
                        written[2 * i + bus][bus_address[bus]] = 1'b1;
                    end
                end
                if (write.select != bus_select[bus] || write.address != bus_address[bus] || write.key != bus_key[bus]) begin
                    fail($sformatf("bus %0d key to %b at %h differs from the expected one to %b at %h", bus,
                        bus_select[bus], bus_address[bus], write.select, write.address));
                end
                keys_checked++;
            end
        end
    endtask

    // Checker at every edge: compare the cycle just ended, then advance the model

    always @(posedge core_clk) begin
        bit start_due;
        bit running_due;
        edge_index++;

        if (dut.reset_west) begin
            if (west_ready || west_query_credit) begin
                fail("ready or credit high while the west port is in reset");
            end
            model_reset();
            model_in_reset = 1'b1;
        end else if (checks_armed) begin

            // Registered outcomes of the last edge
            if (dut.error_event !== expected_event) begin
                fail($sformatf("error events %b, expected %b", dut.error_event, expected_event));
            end
            for (int i = 0; i < 6; i++) begin
                event_count[i] += int'(expected_event[i]);
            end
            expected_event = 6'd0;

            if (west_query_credit !== !model_loading_busy) begin
                fail($sformatf("credit %b, expected %b", west_query_credit, !model_loading_busy));
            end
            if (west_ready !== !model_swap_hold) begin
                fail($sformatf("ready %b, expected %b", west_ready, !model_swap_hold));
            end
            if (dut.active_half !== model_active_half || dut.active_has_tile !== model_has_tile ||
                dut.refill_complete !== model_refill_complete || dut.swap_hold !== model_swap_hold) begin
                fail("half state differs from the model");
            end

            // Pass running from the start decision through the last key read
            running_due = 1'b0;
            foreach (passes[i]) begin
                if (passes[i].first_read - 3 <= edge_index && edge_index <= passes[i].first_read + 508) begin
                    running_due = 1'b1;
                end
            end
            if (dut.pass_running !== running_due) begin
                fail($sformatf("pass_running %b, expected %b", dut.pass_running, running_due));
            end

            // Broadcast register, sampled here as the partitions' input registers take it
            start_due = 1'b0;
            foreach (passes[i]) begin
                if (passes[i].first_read - 2 == edge_index) begin
                    start_due = 1'b1;
                    if (dut.query_half !== passes[i].half) begin
                        fail($sformatf("query_half %b, expected %b", dut.query_half, passes[i].half));
                    end
                end
            end
            if (dut.query_start !== start_due) begin
                fail($sformatf("query_start %b, expected %b", dut.query_start, start_due));
            end
            if (passes.size() > 0) begin
                if (edge_index == passes[0].first_read && dut.pass_tile !== passes[0].tile) begin
                    fail("pass_tile differs from the query's tile");
                end
                if (edge_index > passes[0].first_read) begin
                    longint offset;
                    int chunk;
                    offset = edge_index - passes[0].first_read - 1;
                    chunk = int'(offset % 4);
                    if (dut.query_chunk !== passes[0].chunks[chunk] || dut.query_weight !== passes[0].weights[chunk / 2]) begin
                        fail($sformatf("chunk %0d of row %0d differs", chunk, offset / 4));
                    end
                    if (offset == 511) begin
                        void'(passes.pop_front());
                        passes_checked++;
                    end
                end
            end

            // Partition outputs are known whenever they are valid
            if ($isunknown(dut.score_valid)) begin
                fail("score_valid unknown");
            end
            for (int p = 0; p < 8; p++) begin
                if (dut.score_valid[p] && $isunknown(dut.score_value[16 * p +: 16])) begin
                    unknown_scores++;
                end
            end

            watch_bus(0, dut.north_valid, dut.north_address, dut.north_beat, dut.north_data);
            watch_bus(1, dut.south_valid, dut.south_address, dut.south_beat, dut.south_data);
        end

        // Beat taken at this edge
        if (!dut.reset_west && west_valid && west_ready) begin
            if (west_kind) begin
                model_query_beat(west_last, west_data);
            end else begin
                model_key_beat(west_last, west_data);
            end
        end

        // First key read at this edge
        foreach (passes[i]) begin
            if (passes[i].first_read == edge_index) begin
                model_loading_busy = 1'b0;
                if (previous_first_read >= 0) begin
                    if (edge_index - previous_first_read == 512) begin
                        back_to_back++;
                    end else begin
                        pass_gaps_over++;
                    end
                end
                previous_first_read = edge_index;
                if (passes[i].swap) begin
                    model_active_half = !model_active_half;
                    model_has_tile = 1'b1;
                    model_refill_complete = 1'b0;
                    model_swap_hold = 1'b0;
                end
            end
        end

        if (!dut.reset_west && model_in_reset) begin
            model_in_reset = 1'b0;
            checks_armed = 1'b1;
        end
    end

    // Scenarios

    task automatic core_reset(int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // A refill may start once the swap query of the tile before has been sent,
    // as the hardware then holds it until the swap.
    task automatic queue_workload();
        int gate;
        int refill_gate;
        // A non-swap query on the empty half, and a swap before any refill
        queue_query(0, 1'b0, 5, 4, 1'b0);
        queue_query(0, 1'b1, 5, 4, 1'b0);
        gate = 0;
        refill_gate = query_messages_queued;
        for (int t = 0; t < tiles; t++) begin
            if (error_percent > 0) begin
                queue_refill_maybe_bad(refill_gate);
            end else begin
                queue_refill(refill_gate, 2048, 2047);
            end
            gate++;
            // Extra keys after a complete refill, now and then
            if (error_percent > 0 && random_below(4) == 0) begin
                queue_refill(refill_gate, 3, 2);
                gate++;
            end
            refill_gate = query_messages_queued + 1;
            for (int q = 0; q < 5; q++) begin
                if (error_percent > 0) begin
                    queue_query_maybe_bad(q == 0 ? gate : 0, q == 0);
                end else begin
                    queue_query(q == 0 ? gate : 0, q == 0, 5, 4, 1'b0);
                end
            end
        end
    endtask

    // Outcome order where two checks apply (credit low against the swap
    // check, framing against credit), extra keys before a swap, and refills
    // dropped one beat after a north key and one beat after partition 1's
    // key, straight before a good one, with a pass reading. Query
    // beats wait out a swap hold too, so an overrun needs a waiting non-swap
    // query.
    task automatic queue_directed();
        queue_query(0, 1'b0, 5, 4, 1'b0);
        queue_query(0, 1'b1, 5, 4, 1'b0);
        queue_refill(query_messages_queued, 2048, 2047);
        queue_refill(query_messages_queued, 3, 2);
        queue_query(2, 1'b1, 5, 4, 1'b0);
        queue_query(0, 1'b0, 5, 4, 1'b0);
        queue_query(0, 1'b0, 5, 4, 1'b1);
        queue_query(0, 1'b1, 5, 4, 1'b1);
        queue_query(0, 1'b0, 1, 0, 1'b1);
        queue_query(0, 1'b0, 7, 99, 1'b1);
        queue_query(0, 1'b1, 5, 4, 1'b0);
        queue_refill(query_messages_queued, 103, 102);
        queue_refill(query_messages_queued, 2, 1);
        queue_refill(query_messages_queued, 20, 19);
        queue_refill(query_messages_queued, 2048, 2047);
        queue_query(6, 1'b1, 5, 4, 1'b0);
        queue_query(0, 1'b0, 5, 4, 1'b0);
    endtask

    function automatic bit directed_counts_match();
        return event_count[QUERY_FRAME] == 2 && event_count[KEY_FRAME] == 3 && event_count[EARLY_SWAP] == 2 &&
            event_count[EXTRA_KEY] == 3 && event_count[EMPTY_HALF] == 1 && event_count[OVERRUN] == 2 &&
            passes_accepted == 4;
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
        idle_percent = 0;
        error_percent = 0;
        tiles = 3;
        if (test_name == "errors") begin
            idle_percent = 10;
            error_percent = 30;
            tiles = 8;
        end else if (test_name == "idle") begin
            idle_percent = 40;
        end else if (test_name == "reset") begin
            idle_percent = 5;
            error_percent = 10;
            tiles = 3;
        end

        edge_index = 0;
        last_key_frame = -100;
        short_after_drop = 0;
        failures = 0;
        west_valid = 1'b0;
        west_kind = 1'b0;
        west_last = 1'b0;
        west_data = '0;
        ahb_hresetn = 1'b0;
        core_rst_n = 1'b0;
        model_reset();
        model_in_reset = 1'b1;
        checks_armed = 1'b0;
        repeat (6) @(negedge core_clk);
        ahb_hresetn = 1'b1;
        core_rst_n = 1'b1;

        if (test_name == "directed") begin
            queue_directed();
        end else begin
            queue_workload();
        end

        if (test_name == "reset") begin
            for (int r = 0; r < 4; r++) begin
                repeat (1000 + random_below(3000)) @(negedge core_clk);
                core_reset(1 + random_below(4));
            end
        end

        do begin
            @(negedge core_clk);
            #0.1;
        end while (key_beats.size() != 0 || query_beats.size() != 0 || west_valid);
        repeat (1200) @(negedge core_clk);

        check_key_memories();
        if (passes.size() != 0) begin
            fail($sformatf("%0d passes never ran", passes.size()));
        end
        if (bus_expected[0].size() + bus_expected[1].size() != 0) begin
            fail("key writes still due on the refill buses");
        end
        if (test_name == "directed" && !directed_counts_match()) begin
            fail("outcome counts of the directed sequence differ");
        end
        if (test_name == "workload" && pass_gaps_over != 0) begin
            fail($sformatf("%0d passes did not follow the previous one at 512 cycles", pass_gaps_over));
        end

        $display("passes accepted %0d, checked %0d, back to back %0d, later %0d", passes_accepted, passes_checked,
            back_to_back, pass_gaps_over);
        $display("unknown scores %0d", unknown_scores);
        $display("keys checked %0d, keys to one partition under 16 cycles apart after a dropped refill %0d",
            keys_checked, short_after_drop);
        $display("events QUERY_FRAME %0d KEY_FRAME %0d EARLY_SWAP %0d EXTRA_KEY %0d EMPTY_HALF %0d OVERRUN %0d",
            event_count[0], event_count[1], event_count[2], event_count[3], event_count[4], event_count[5]);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d failures", failures);
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
