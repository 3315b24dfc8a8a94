// East list output: two beats of eight entries from registers at the pins
module east_port (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         list_valid,
    input  logic [495:0] list_entries,
    output logic         east_valid,
    output logic         east_last,
    output logic [247:0] east_data,
    output logic         list_sent
);

    logic second_beat;

    assign second_beat = east_valid & ~east_last;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            east_valid <= 1'b0;
            east_last <= 1'b0;
            list_sent <= 1'b0;
        end else begin
            east_valid <= list_valid | second_beat;
            east_last <= second_beat;
            list_sent <= second_beat;
        end
    end

    // Beat data
    logic data_enable;
    logic data_clock;

    assign data_enable = list_valid | second_beat | core_reset;

    clock_gate u_data_gate (
        .clock       (core_clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clock (data_clock)
    );

    // Entries 8 to 15 are still in the merger's buffer for beat 1
    always_ff @(posedge data_clock) begin
        if (list_valid) begin
            east_data <= list_entries[247:0];
        end else begin
            east_data <= list_entries[495:248];
        end
    end

endmodule
