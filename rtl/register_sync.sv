// Crossings between the core and the register file. Status levels go through
// sync_bit. Each error class has a four-phase request and acknowledge, and
// events that come while it is busy are kept pending and raise the request
// again once the acknowledge has fallen. The pass and list counts cross
// together as a snapshot that is held while its request is high.
module register_sync (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        fabric_clk,
    input  logic        ahb_hresetn,
    input  logic        scan_en,
    input  logic [5:0]  error_event,
    input  logic [5:0]  status_core,
    input  logic        pass_started,
    input  logic        list_sent,
    output logic [5:0]  status,
    output logic [5:0]  error_set,
    output logic [31:0] pass_count,
    output logic [31:0] list_count
);

    // ------------------------------------------------------------ Status levels

    for (genvar i = 0; i < 6; i++) begin : g_status
        sync_bit u_status_sync (
            .clock    (fabric_clk),
            .data_in  (status_core[i]),
            .data_out (status[i])
        );
    end

    // ------------------------------------------------------------ Error events

    logic [5:0] error_request;
    logic [5:0] error_pending;
    logic [5:0] error_acknowledge;
    logic [5:0] error_acknowledge_core;
    logic [5:0] error_request_fabric;
    logic [5:0] error_raise;

    // Core side: raise only when the previous acknowledge has fallen
    assign error_raise = ~error_request & ~error_acknowledge_core & (error_pending | error_event);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            error_request <= '0;
            error_pending <= '0;
        end else begin
            error_request <= error_raise | (error_request & ~error_acknowledge_core);
            error_pending <= ~error_raise & (error_pending | error_event);
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_error
        sync_bit u_request_sync (
            .clock    (fabric_clk),
            .data_in  (error_request[i]),
            .data_out (error_request_fabric[i])
        );

        sync_bit u_acknowledge_sync (
            .clock    (core_clk),
            .data_in  (error_acknowledge[i]),
            .data_out (error_acknowledge_core[i])
        );
    end

    // Fabric side: error_set is high for the one cycle before the acknowledge
    // rises, and the sticky bit is set at that edge. The acknowledge stays low
    // during a fabric reset, so a request still high then is reported once the
    // reset ends.
    always_ff @(posedge fabric_clk) begin
        if (!ahb_hresetn) begin
            error_acknowledge <= '0;
        end else begin
            error_acknowledge <= error_request_fabric;
        end
    end

    assign error_set = error_request_fabric & ~error_acknowledge;

    // ------------------------------------------------------------ Counts

    logic [31:0] pass_total;
    logic [31:0] list_total;
    logic        pass_enable;
    logic        pass_clock;
    logic        list_enable;
    logic        list_clock;

    assign pass_enable = pass_started | core_reset;
    assign list_enable = list_sent | core_reset;

    clock_gate u_pass_gate (
        .clock       (core_clk),
        .enable      (pass_enable),
        .test_enable (scan_en),
        .gated_clock (pass_clock)
    );

    clock_gate u_list_gate (
        .clock       (core_clk),
        .enable      (list_enable),
        .test_enable (scan_en),
        .gated_clock (list_clock)
    );

    always_ff @(posedge pass_clock) begin
        if (core_reset) begin
            pass_total <= '0;
        end else begin
            pass_total <= pass_total + 32'd1;
        end
    end

    always_ff @(posedge list_clock) begin
        if (core_reset) begin
            list_total <= '0;
        end else begin
            list_total <= list_total + 32'd1;
        end
    end

    // Core side of the count handshake. The request follows the inverted
    // acknowledge, so a new snapshot is taken at every rising request.
    logic        count_request;
    logic        count_acknowledge_core;
    logic        count_request_fabric;
    logic        snapshot_load;
    logic        snapshot_enable;
    logic        snapshot_clock;
    logic [31:0] pass_snapshot;
    logic [31:0] list_snapshot;

    assign snapshot_load = ~count_request & ~count_acknowledge_core;
    assign snapshot_enable = snapshot_load | core_reset;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            count_request <= 1'b0;
        end else begin
            count_request <= ~count_acknowledge_core;
        end
    end

    clock_gate u_snapshot_gate (
        .clock       (core_clk),
        .enable      (snapshot_enable),
        .test_enable (scan_en),
        .gated_clock (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        pass_snapshot <= pass_total;
        list_snapshot <= list_total;
    end

    sync_bit u_count_request_sync (
        .clock    (fabric_clk),
        .data_in  (count_request),
        .data_out (count_request_fabric)
    );

    // The synchronized request is itself the acknowledge. The snapshot stays
    // unchanged until the core has seen it fall, so the fabric may take the
    // snapshot at the edge after it rises.
    sync_bit u_count_acknowledge_sync (
        .clock    (core_clk),
        .data_in  (count_request_fabric),
        .data_out (count_acknowledge_core)
    );

    // Fabric side: take the snapshot once per request, and show zero while
    // the core reset is seen through its status bit.
    logic count_seen;
    logic count_capture;
    logic count_clear;
    logic count_enable;
    logic count_clock;

    always_ff @(posedge fabric_clk) begin
        if (!ahb_hresetn) begin
            count_seen <= 1'b0;
        end else begin
            count_seen <= count_request_fabric;
        end
    end

    assign count_capture = count_request_fabric & ~count_seen;
    assign count_clear = ~ahb_hresetn | status[4];
    assign count_enable = count_capture | count_clear;

    clock_gate u_count_gate (
        .clock       (fabric_clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (count_clear) begin
            pass_count <= '0;
            list_count <= '0;
        end else begin
            pass_count <= pass_snapshot;
            list_count <= list_snapshot;
        end
    end

endmodule
