// Unit bench of the core-to-fabric crossings and the ERROR register
module crossing_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Fabric period in picoseconds; 2501 drifts 1 ps a cycle against the core
    int fabric_ps = 2501;
    int phase_ps = 300;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_reset;
    logic ahb_hresetn;
    logic scan_en = 1'b0;

    logic [5:0]  error_event;
    logic [5:0]  status_core;
    logic        pass_started;
    logic        list_sent;
    logic [5:0]  status;
    logic [5:0]  error_set;
    logic [31:0] pass_count;
    logic [31:0] list_count;

    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic        ahb_hready;
    logic [31:0] ahb_hwdata;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    always #0.5 core_clk = ~core_clk;

    initial begin
        void'($value$plusargs("fabric_ps=%d", fabric_ps));
        void'($value$plusargs("phase_ps=%d", phase_ps));
        #(phase_ps * 1ps);
        forever begin
            #(fabric_ps * 0.5ps);
            fabric_clk = ~fabric_clk;
        end
    end

    register_sync u_register_sync (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .fabric_clk   (fabric_clk),
        .ahb_hresetn  (ahb_hresetn),
        .scan_en      (scan_en),
        .error_event  (error_event),
        .status_core  (status_core),
        .pass_started (pass_started),
        .list_sent    (list_sent),
        .status       (status),
        .error_set    (error_set),
        .pass_count   (pass_count),
        .list_count   (list_count)
    );

    ahb_regs u_ahb_regs (
        .fabric_clk    (fabric_clk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .status        (status),
        .error_set     (error_set),
        .pass_count    (pass_count),
        .list_count    (list_count)
    );

    int errors = 0;

    // Bounds in nanoseconds
    real fabric_ns;
    real error_bound;
    real busy_bound;
    real justify_bound;
    real count_bound;
    real status_bound;

    initial begin
        fabric_ns = fabric_ps / 1000.0;
        error_bound = 4 * fabric_ns + 3.0;
        busy_bound = 7 * fabric_ns + 7.0;
        justify_bound = 15 * fabric_ns + 15.0;
        count_bound = 8 * fabric_ns + 8.0;
        status_bound = 2 * fabric_ns + 1.0;
    end

    // ------------------------------------------------------------ Core side

    // Drive a little after the edge; an input set here is taken at the next edge
    task automatic core_step();
        @(posedge core_clk);
        #0.1;
    endtask

    real  core_reset_end = 0.0;
    real  fabric_reset_start = 0.0;
    real  fabric_reset_end = 0.0;
    logic quiet_window = 1'b0;
    int   events_total[6];
    int   sets_total[6];
    int   events_left[6];
    int   strict_checked = 0;
    int   events_reported = 0;
    int   count_checks = 0;

    // Core count history: value and the time it was taken
    real         count_time[$];
    logic [31:0] pass_history[$];
    logic [31:0] list_history[$];
    logic [31:0] pass_model = 0;
    logic [31:0] list_model = 0;

    // Status history
    real        status_time[$];
    logic [5:0] status_history[$];

    // Record counts and status at every core edge
    always @(posedge core_clk) begin
        real now;
        now = $realtime;
        if (core_reset === 1'b1) begin
            pass_model = 0;
            list_model = 0;
        end else begin
            pass_model = pass_model + 32'(pass_started);
            list_model = list_model + 32'(list_sent);
        end
        count_time.push_back(now);
        pass_history.push_back(pass_model);
        list_history.push_back(list_model);
        status_time.push_back(now);
        status_history.push_back(status_core);
        while (count_time.size() > 0 && now - count_time[0] > count_bound + 3.0) begin
            void'(count_time.pop_front());
            void'(pass_history.pop_front());
            void'(list_history.pop_front());
        end
        while (status_time.size() > 1 && now - status_time[1] > status_bound + 2.0) begin
            void'(status_time.pop_front());
            void'(status_history.pop_front());
        end
    end

    // ------------------------------------------------------------ Error checks

    // Per class: events that must be reported, lone events held to the
    // tighter bound, and every event (times of the core edge that takes them)
    for (genvar c = 0; c < 6; c++) begin : g_class
        real owed[$];
        real strict[$];
        real seen[$];
        real last_event = -1000.0;

        // A core reset returns the request to zero, so events not yet seen
        // by the fabric may go; whatever is set later must still be justified
        always @(posedge core_clk) begin
            real now;
            now = $realtime;
            if (core_reset === 1'b1) begin
                owed.delete();
                strict.delete();
            end else if (error_event[c] === 1'b1) begin
                if (!quiet_window) begin
                    owed.push_back(now);
                    if (now - last_event > justify_bound && now - core_reset_end > justify_bound && now - fabric_reset_end > justify_bound) begin
                        strict.push_back(now);
                    end
                end
                seen.push_back(now);
                events_total[c]++;
                last_event = now;
            end
            events_left[c] = owed.size();
        end

        // A fabric reset holds back the report past the lone-event bound
        always @(negedge ahb_hresetn) begin
            strict.delete();
        end

        always @(posedge fabric_clk) begin
            real  now;
            real  window_start;
            logic found;
            now = $realtime;
            if (ahb_hresetn === 1'b1) begin
                if (error_set[c] === 1'b1) begin
                    sets_total[c]++;

                    // A set must follow some event of its class. A fabric
                    // reset holds back the report, so the window then reaches
                    // back from the reset's start.
                    found = 1'b0;
                    window_start = now - justify_bound;
                    if (now - fabric_reset_end < justify_bound && fabric_reset_start - justify_bound < window_start) begin
                        window_start = fabric_reset_start - justify_bound;
                    end
                    foreach (seen[i]) begin
                        if (seen[i] < now && seen[i] >= window_start) begin
                            found = 1'b1;
                        end
                    end
                    if (!found || quiet_window) begin
                        $error("false set of class %0d at %0.3f ns", c, now);
                        errors++;
                    end

                    // It reports every event taken before it
                    while (owed.size() > 0 && owed[0] < now) begin
                        if (now - owed[0] > busy_bound && now - fabric_reset_end > busy_bound) begin
                            $error("class %0d event at %0.3f reported at %0.3f, over %0.3f", c, owed[0], now, busy_bound);
                            errors++;
                        end
                        void'(owed.pop_front());
                        events_reported++;
                    end
                    while (strict.size() > 0 && strict[0] < now) begin
                        if (now - strict[0] > error_bound) begin
                            $error("class %0d lone event at %0.3f reported at %0.3f, over %0.3f", c, strict[0], now, error_bound);
                            errors++;
                        end
                        void'(strict.pop_front());
                        strict_checked++;
                    end
                end
                if (owed.size() > 0 && now - owed[0] > busy_bound + fabric_ns && now - fabric_reset_end > busy_bound + fabric_ns) begin
                    $error("class %0d event at %0.3f not reported by %0.3f", c, owed[0], now);
                    errors++;
                    void'(owed.pop_front());
                end
                if (strict.size() > 0 && now - strict[0] > error_bound + fabric_ns) begin
                    $error("class %0d lone event at %0.3f not reported by %0.3f", c, strict[0], now);
                    errors++;
                    void'(strict.pop_front());
                end
            end
        end
    end

    // The sticky bit is set at the edge that sees error_set, whatever the write
    always @(posedge fabric_clk) begin
        logic [5:0] set_now;
        set_now = error_set & {6{ahb_hresetn}};
        #0.01;
        if ((u_ahb_regs.error & set_now) !== set_now) begin
            $error("ERROR %b after a set of %b", u_ahb_regs.error, set_now);
            errors++;
        end
    end

    // Counts and status equal a core value within their bounds
    always @(posedge fabric_clk) begin
        real  now;
        logic pass_found;
        logic list_found;
        logic status_found;
        now = $realtime;
        if (ahb_hresetn === 1'b1 && now - fabric_reset_end > count_bound && now > 100.0) begin
            pass_found = 1'b0;
            list_found = 1'b0;
            foreach (count_time[i]) begin
                if (now - count_time[i] <= count_bound + 1.0) begin
                    pass_found |= pass_history[i] === pass_count;
                    list_found |= list_history[i] === list_count;
                end
            end
            if (!pass_found || !list_found) begin
                $error("counts %0d %0d at %0.3f ns match no core count of the last %0.3f ns", pass_count, list_count, now, count_bound);
                errors++;
            end
            count_checks++;
        end
        if (now > 100.0) begin
            status_found = 1'b0;
            foreach (status_time[i]) begin
                if (now - status_time[i] <= status_bound + 1.0) begin
                    status_found |= status_history[i] === status;
                end
            end
            if (!status_found) begin
                $error("status %b at %0.3f ns matches no core status of the last %0.3f ns", status, now, status_bound);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------ Snapshot and gates

    // The count snapshot must not change at a core edge taken while its
    // request is high, outside a core reset. Every gate must clock at the
    // edges where its domain's reset acts.
    logic        core_reset_before;
    logic        request_before;
    logic [31:0] pass_snapshot_before;
    logic [31:0] list_snapshot_before;
    logic [2:0]  core_gates_fired = '0;
    logic        count_gate_fired = 1'b0;
    logic        fabric_reset_before;
    bit          snapshot_armed = 1'b0;
    int          snapshot_holds = 0;
    int          gate_resets = 0;

    always @(posedge u_register_sync.pass_clock) core_gates_fired[0] = 1'b1;
    always @(posedge u_register_sync.list_clock) core_gates_fired[1] = 1'b1;
    always @(posedge u_register_sync.snapshot_clock) core_gates_fired[2] = 1'b1;
    always @(posedge u_register_sync.count_clock) count_gate_fired = 1'b1;

    always @(negedge core_clk) begin
        core_reset_before = core_reset;
        request_before = u_register_sync.count_request;
        pass_snapshot_before = u_register_sync.pass_snapshot;
        list_snapshot_before = u_register_sync.list_snapshot;
    end

    always @(posedge core_clk) begin
        #0.01;
        if (core_reset_before === 1'b1) begin
            snapshot_armed = 1'b1;
            gate_resets++;
            if (core_gates_fired !== 3'b111) begin
                $error("core gates %b did not clock in a core reset at %0.3f ns", ~core_gates_fired, $realtime);
                errors++;
            end
        end else if (snapshot_armed && request_before === 1'b1) begin
            snapshot_holds++;
            if (u_register_sync.pass_snapshot !== pass_snapshot_before ||
                u_register_sync.list_snapshot !== list_snapshot_before) begin
                $error("count snapshot changed while its request was high at %0.3f ns", $realtime);
                errors++;
            end
        end
        core_gates_fired = '0;
    end

    always @(negedge fabric_clk) begin
        fabric_reset_before = ahb_hresetn;
    end

    always @(posedge fabric_clk) begin
        #0.01;
        if (fabric_reset_before === 1'b0 && count_gate_fired !== 1'b1) begin
            $error("count gate did not clock in a fabric reset at %0.3f ns", $realtime);
            errors++;
        end
        count_gate_fired = 1'b0;
    end

    // ------------------------------------------------------------ Stimulus

    task automatic pulse_event(int class_index);
        error_event[class_index] <= 1'b1;
    endtask

    task automatic core_reset_for(int cycles);
        core_step();
        core_reset <= 1'b1;
        status_core[4] <= 1'b1;
        repeat (cycles) begin
            core_step();
        end
        core_reset <= 1'b0;
        status_core[4] <= 1'b0;
        core_reset_end = $realtime + 0.9;
    endtask

    task automatic fabric_reset_for(int cycles);
        @(posedge fabric_clk);
        #0.1;
        ahb_hresetn <= 1'b0;
        fabric_reset_start = $realtime;
        repeat (cycles) begin
            @(posedge fabric_clk);
            #0.1;
        end
        ahb_hresetn <= 1'b1;
        fabric_reset_end = $realtime + fabric_ns;
    endtask

    // Every core cycle: clear last cycle's pulses, then maybe new ones
    int pulse_rate = 0;
    int count_rate = 0;

    always @(posedge core_clk) begin
        #0.05;
        error_event <= '0;
        pass_started <= 1'b0;
        list_sent <= 1'b0;
        if (pulse_rate > 0 && $urandom_range(pulse_rate - 1) == 0) begin
            error_event[$urandom_range(5)] <= 1'b1;
        end
        if (count_rate > 0 && $urandom_range(count_rate - 1) == 0) begin
            pass_started <= 1'b1;
        end
        if (count_rate > 0 && $urandom_range(count_rate - 1) == 0) begin
            list_sent <= 1'b1;
        end
        if ($urandom_range(199) == 0) begin
            status_core[3:0] <= 4'($urandom);
            status_core[5] <= 1'($urandom);
        end
    end

    // ERROR clears from the bus, now and then
    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel <= 1'b1;
        ahb_haddr <= address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= data;
    endtask

    logic clearing = 1'b0;

    initial begin
        forever begin
            repeat ($urandom_range(40, 5)) begin
                @(posedge fabric_clk);
            end
            if (clearing && ahb_hresetn === 1'b1) begin
                ahb_write(12'h008, 32'($urandom));
            end
        end
    end

    // ------------------------------------------------------------ Sequence

    initial begin
        core_reset = 1'b1;
        ahb_hresetn = 1'b0;
        error_event = '0;
        status_core = 6'b010000;
        pass_started = 1'b0;
        list_sent = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hready = 1'b1;
        ahb_hwdata = '0;
        #20;
        fabric_reset_end = $realtime;
        @(posedge fabric_clk);
        #0.1;
        ahb_hresetn <= 1'b1;
        core_reset_for(3);
        repeat (50) begin
            core_step();
        end

        // Lone events of each class, one at a time
        for (int n = 0; n < 24; n++) begin
            error_event[n % 6] <= 1'b1;
            repeat ($urandom_range(120, 60)) begin
                core_step();
            end
        end

        // Two events one core cycle apart, and longer bursts, per class
        for (int n = 0; n < 24; n++) begin
            error_event[n % 6] <= 1'b1;
            core_step();
            error_event[n % 6] <= 1'b1;
            if (n >= 12) begin
                repeat ($urandom_range(30, 2)) begin
                    core_step();
                    error_event[n % 6] <= 1'($urandom);
                end
            end
            repeat ($urandom_range(120, 60)) begin
                core_step();
            end
        end

        // Random traffic with clears, counts and status changes
        clearing = 1'b1;
        pulse_rate = 7;
        count_rate = 5;
        repeat (6000) begin
            core_step();
        end

        // Back-to-back count pulses
        pulse_rate = 0;
        count_rate = 1;
        repeat (40) begin
            core_step();
        end
        count_rate = 0;
        repeat (100) begin
            core_step();
        end

        // One-sided resets after an odd number of events, in mid-handshake
        for (int n = 0; n < 24; n++) begin
            error_event[n % 6] <= 1'b1;
            if (n % 2 == 1) begin
                core_step();
                error_event[n % 6] <= 1'b1;
                core_step();
                error_event[n % 6] <= 1'b1;
            end
            repeat ($urandom_range(12, 1)) begin
                core_step();
            end
            if (n % 3 == 0) begin
                core_reset_for($urandom_range(60, 1));
            end else if (n % 3 == 1) begin
                fabric_reset_for($urandom_range(6, 1));
            end else begin
                fork
                    core_reset_for($urandom_range(60, 1));
                    fabric_reset_for($urandom_range(6, 1));
                join
            end
            repeat ($urandom_range(150, 100)) begin
                core_step();
            end
        end

        // Quiet resets: nothing may be set after them
        clearing = 1'b0;
        count_rate = 3;
        quiet_window = 1'b1;
        for (int n = 0; n < 12; n++) begin
            if (n % 2 == 0) begin
                core_reset_for($urandom_range(60, 1));
            end else begin
                fabric_reset_for($urandom_range(6, 1));
            end
            repeat ($urandom_range(150, 100)) begin
                core_step();
            end
        end
        count_rate = 0;
        repeat (100) begin
            core_step();
        end

        for (int c = 0; c < 6; c++) begin
            if (events_left[c] != 0) begin
                $error("class %0d: %0d events never reported", c, events_left[c]);
                errors++;
            end
            if (sets_total[c] > events_total[c]) begin
                $error("class %0d: %0d sets for %0d events", c, sets_total[c], events_total[c]);
                errors++;
            end
        end
        if (snapshot_holds == 0 || gate_resets == 0) begin
            $error("snapshot hold or gates in reset never checked");
            errors++;
        end
        $display("events %0d, reported %0d, lone events within bound %0d, count checks %0d",
                 events_total.sum(), events_reported, strict_checked, count_checks);
        $display("snapshot held at %0d edges, gates checked at %0d core reset edges", snapshot_holds, gate_resets);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400us;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule
