// Refill router: key beats onto the north (even partitions) and south (odd) refill buses.
// A key is two 256-bit west beats and four 128-bit bus beats, which a partition must receive on
// consecutive cycles. Each bus therefore keeps the key's first west beat, and sends the four bus
// beats from the edge after the second one has reached the input register.
module refill_router (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic [255:0] beat_data,
    input  logic         key_write,
    input  logic [10:0]  key_index,
    input  logic         refill_half,

    output logic [3:0]   north_valid,
    output logic [7:0]   north_address,
    output logic [1:0]   north_beat,
    output logic [127:0] north_data,

    output logic [3:0]   south_valid,
    output logic [7:0]   south_address,
    output logic [1:0]   south_beat,
    output logic [127:0] south_data
);

    // West beat 2k + u of key k = 8 * row + p: u = index[0], p = index[3:1], row = index[10:4].
    // Bus 0 is north (p even) and bus 1 south, and p[2:1] picks the partition on the bus.
    logic [3:0] partition_select;

    always_comb begin
        partition_select = 4'd0;
        partition_select[key_index[3:2]] = 1'b1;
    end

    logic [3:0]   bus_valid [2];
    logic [7:0]   bus_address [2];
    logic [1:0]   bus_beat [2];
    logic [127:0] bus_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bus
        logic         lower_load;
        logic         key_start;
        logic         lower_clock;
        logic         upper_clock;
        logic         data_clock;
        logic [255:0] lower_beat;
        logic [255:0] upper_beat;
        logic [2:0]   step;

        assign lower_load = key_write & ~key_index[0] & (key_index[1] == b[0]);
        assign key_start = key_write & key_index[0] & (key_index[1] == b[0]);

        // Key buffer

        clock_gate u_lower_gate (
            .clock       (core_clk),
            .enable      (lower_load | core_reset),
            .test_enable (scan_en),
            .gated_clock (lower_clock)
        );

        always_ff @(posedge lower_clock) begin
            lower_beat <= beat_data;
        end

        clock_gate u_upper_gate (
            .clock       (core_clk),
            .enable      (key_start | core_reset),
            .test_enable (scan_en),
            .gated_clock (upper_clock)
        );

        always_ff @(posedge upper_clock) begin
            upper_beat <= beat_data;
        end

        // Beat sequence: beat 0 at the start, then beats 1 to 3

        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                step <= 3'b000;
            end else begin
                step <= {step[1:0], key_start};
            end
        end

        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                bus_valid[b] <= 4'd0;
            end else if (key_start) begin
                bus_valid[b] <= partition_select;
            end else if (~|step) begin
                bus_valid[b] <= 4'd0;
            end
        end

        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                bus_beat[b] <= 2'd0;
                bus_address[b] <= 8'd0;
            end else if (key_start) begin
                bus_beat[b] <= 2'd0;
                bus_address[b] <= {refill_half, key_index[10:4]};
            end else if (|step) begin
                bus_beat[b] <= bus_beat[b] + 2'd1;
            end
        end

        // Bus data

        clock_gate u_data_gate (
            .clock       (core_clk),
            .enable      (key_start | (|step) | core_reset),
            .test_enable (scan_en),
            .gated_clock (data_clock)
        );

        always_ff @(posedge data_clock) begin
            bus_data[b] <=
                ({128{key_start}} & lower_beat[127:0]) |
                ({128{step[0]}} & lower_beat[255:128]) |
                ({128{step[1]}} & upper_beat[127:0]) |
                ({128{step[2]}} & upper_beat[255:128]);
        end
    end

    assign north_valid = bus_valid[0];
    assign north_address = bus_address[0];
    assign north_beat = bus_beat[0];
    assign north_data = bus_data[0];

    assign south_valid = bus_valid[1];
    assign south_address = bus_address[1];
    assign south_beat = bus_beat[1];
    assign south_data = bus_data[1];

endmodule
