// Refill router: key beats onto the north (even partitions) and south (odd) refill buses.
// A key is two 256-bit west beats and four 128-bit bus beats, which a partition must receive on
// consecutive cycles. Each bus therefore keeps both west beats of its current key, and sends the
// four bus beats from the second edge after the key's second beat has reached the input register.
module refill_router (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic [255:0] beat_data,
    input  logic         key_write,
    input  logic [10:0]  key_index,
    input  logic         refill_half,
    input  logic         refill_drop,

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
        logic [255:0] lower_beat_n;
        logic [255:0] upper_beat_n;
        logic [3:0]   key_select;
        logic [7:0]   key_address;
        logic [3:0]   step;
        logic [3:0]   valid_n;
        logic [7:0]   address_n;
        logic [1:0]   beat_n;
        logic [127:0] data_n;

        assign lower_load = key_write & ~key_index[0] & (key_index[1] == b[0]);
        assign key_start = key_write & key_index[0] & (key_index[1] == b[0]);

        // Key buffer. It and the bus registers are stored inverted: the
        // kit's flops have only an inverted output, and the copies from the
        // input register to the buffer and from the buffer to the partition
        // pins then need no inverter.

        clock_gate u_lower_gate (
            .clock       (core_clk),
            .enable      (lower_load | core_reset),
            .test_enable (scan_en),
            .gated_clock (lower_clock)
        );

        always_ff @(posedge lower_clock) begin
            lower_beat_n <= ~beat_data;
        end

        clock_gate u_upper_gate (
            .clock       (core_clk),
            .enable      (key_start | core_reset),
            .test_enable (scan_en),
            .gated_clock (upper_clock)
        );

        always_ff @(posedge upper_clock) begin
            upper_beat_n <= ~beat_data;
            key_select <= partition_select;
            key_address <= {refill_half, key_index[10:4]};
        end

        // Beat sequence. Within a refill the next key of a bus comes at
        // least four cycles later, so its upper beat is loaded no earlier
        // than the edge that sends this key's last bus beat.
        //
        // A dropped refill stops at once on both buses: keys it has begun are
        // cut short and keys it has not begun are not sent. Its writes are
        // never read, and the next refill's first key can otherwise reach
        // partition 0 on the cycle after an aborted key's last beat, where
        // the partition's hold register would write it to the aborted row.
        always_ff @(posedge core_clk) begin
            if (core_reset | refill_drop) begin
                step <= 4'b0000;
            end else begin
                step <= {step[2:0], key_start};
            end
        end

        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                valid_n <= 4'b1111;
                address_n <= 8'hFF;
            end else if (refill_drop) begin
                valid_n <= 4'b1111;
            end else if (step[0]) begin
                valid_n <= ~key_select;
                address_n <= ~key_address;
            end else if (~|step[3:1]) begin
                valid_n <= 4'b1111;
            end
        end

        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                beat_n <= 2'b11;
            end else begin
                beat_n <= ~{step[3] | step[2], step[3] | step[1]};
            end
        end

        assign bus_valid[b] = ~valid_n;
        assign bus_address[b] = ~address_n;
        assign bus_beat[b] = ~beat_n;

        // Bus data, every select a register

        clock_gate u_data_gate (
            .clock       (core_clk),
            .enable      ((|step) | core_reset),
            .test_enable (scan_en),
            .gated_clock (data_clock)
        );

        always_ff @(posedge data_clock) begin
            data_n <= ~(
                ({128{step[0]}} & ~lower_beat_n[127:0]) |
                ({128{step[1]}} & ~lower_beat_n[255:128]) |
                ({128{step[2]}} & ~upper_beat_n[127:0]) |
                ({128{step[3]}} & ~upper_beat_n[255:128]));
        end

        assign bus_data[b] = ~data_n;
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
