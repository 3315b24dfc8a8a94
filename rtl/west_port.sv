// West port: input register, separate query and key framing, ready, credit and protocol checks.
// We take every framing decision at the edge that accepts a beat, from the pins and registered
// state, so that west_ready and west_query_credit can change at that same edge. The beat itself
// waits one cycle in the input register and is then written into the loading query register or
// handed to the refill router, with the slot or key count that the framers gave it.
module west_port (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         reset_ahead,
    input  logic         scan_en,

    input  logic         west_valid,
    input  logic         west_kind,
    input  logic         west_last,
    input  logic [255:0] west_data,
    output logic         west_ready,
    output logic         west_query_credit,

    input  logic         active_has_tile,
    input  logic         first_read,
    input  logic         swap_start,
    output logic         refill_complete,
    output logic         swap_hold,

    output logic         query_accept,
    output logic         query_swap,
    output logic [4:0]   query_tile,

    output logic [255:0] beat_data,
    output logic [4:0]   query_write,
    output logic         key_write,
    output logic [10:0]  key_index,

    output logic [5:0]   error_event
);

    logic accept;
    logic query_beat;
    logic key_beat;

    assign accept = west_valid & west_ready;
    assign query_beat = accept & west_kind;
    assign key_beat = accept & ~west_kind;

    // Query framing

    logic [4:0] query_expect;
    logic       query_overrun;
    logic       query_head;
    logic       query_frame_error;
    logic       query_judged;
    logic       query_fits;
    logic       query_taken;
    logic       query_overrun_error;
    logic       early_swap_error;
    logic       empty_half_error;
    logic       query_drop;
    logic       query_claim;
    logic       swap_taken;

    assign query_head = query_beat & query_expect[0];
    assign query_frame_error = query_beat & ((west_last & (|query_expect[3:0])) | (~west_last & query_expect[4]));
    assign query_judged = query_beat & west_last & query_expect[4];

    // Outcome order: framing and overrun, then the swap check, then the empty half
    assign query_fits = query_swap ? refill_complete : active_has_tile;
    assign query_taken = query_judged & ~query_overrun & query_fits;
    assign query_overrun_error = query_judged & query_overrun;
    assign early_swap_error = query_judged & ~query_overrun & query_swap & ~refill_complete;
    assign empty_half_error = query_judged & ~query_overrun & ~query_swap & ~active_has_tile;
    assign swap_taken = query_taken & query_swap;

    // A one-beat query takes and frees the register at the same edge, so
    // only a head without west_last claims it.
    assign query_claim = query_head & ~west_last & west_query_credit;
    assign query_drop = (query_frame_error & ~query_expect[0] & ~query_overrun) | early_swap_error | empty_half_error;

    // After beat 4 without west_last no bit is set, and beats are discarded
    // up to and including the next one with west_last.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_expect <= 5'b00001;
        end else if (query_beat) begin
            if (west_last) begin
                query_expect <= 5'b00001;
            end else begin
                query_expect <= {query_expect[3:0], 1'b0};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_overrun <= 1'b0;
            query_swap <= 1'b0;
            query_tile <= 5'd0;
        end else if (query_head) begin
            query_overrun <= ~west_query_credit;
            query_swap <= west_data[37];
            query_tile <= west_data[36:32];
        end
    end

    // Credit and swap hold

    // Ready and credit take their reset from reset_ahead, one register ahead
    // of core_reset, so that they are low in every cycle in which the framers
    // are in reset and no beat is accepted then.
    logic loading_busy;
    logic loading_busy_next;
    logic swap_hold_next;

    always_comb begin
        loading_busy_next = loading_busy;
        if (core_reset) begin
            loading_busy_next = 1'b0;
        end else if (query_claim) begin
            loading_busy_next = 1'b1;
        end else if (query_drop | first_read) begin
            loading_busy_next = 1'b0;
        end
    end

    always_comb begin
        swap_hold_next = swap_hold;
        if (core_reset) begin
            swap_hold_next = 1'b0;
        end else if (swap_taken) begin
            swap_hold_next = 1'b1;
        end else if (swap_start) begin
            swap_hold_next = 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        loading_busy <= loading_busy_next;
        swap_hold <= swap_hold_next;
        west_query_credit <= ~reset_ahead & ~loading_busy_next;
        west_ready <= ~reset_ahead & ~swap_hold_next;
    end

    // Key framing

    logic [10:0] key_count;
    logic        key_at_end;
    logic        key_discard;
    logic        key_counted;
    logic        key_frame_error;
    logic        extra_key_error;
    logic        refill_done;

    assign key_counted = key_beat & ~key_discard & ~refill_complete;
    assign extra_key_error = key_beat & ~key_discard & refill_complete;
    assign key_frame_error = key_counted & (west_last ^ key_at_end);
    assign refill_done = key_counted & west_last & key_at_end;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            key_count <= 11'd0;
            key_at_end <= 1'b0;
        end else if (key_counted) begin
            if (west_last | key_at_end) begin
                key_count <= 11'd0;
            end else begin
                key_count <= key_count + 11'd1;
            end
            key_at_end <= ~west_last & (key_count == 11'd2046);
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            key_discard <= 1'b0;
        end else if (key_counted & key_at_end & ~west_last) begin
            key_discard <= 1'b1;
        end else if (key_beat & west_last) begin
            key_discard <= 1'b0;
        end
    end

    // The swap clears it while key beats are held, so the two never meet
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            refill_complete <= 1'b0;
        end else if (refill_done) begin
            refill_complete <= 1'b1;
        end else if (swap_start) begin
            refill_complete <= 1'b0;
        end
    end

    // Input register

    logic beat_clock;

    clock_gate u_beat_gate (
        .clock       (core_clk),
        .enable      (west_valid | core_reset),
        .test_enable (scan_en),
        .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_data <= west_data;
    end

    always_ff @(posedge core_clk) begin
        key_index <= key_count;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_write <= 5'd0;
            key_write <= 1'b0;
        end else begin
            query_write[0] <= query_head & west_query_credit;
            query_write[4:1] <= {4{query_beat & ~query_overrun}} & query_expect[4:1];
            key_write <= key_counted;
        end
    end

    // Outcomes

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            query_accept <= 1'b0;
            error_event <= 6'd0;
        end else begin
            query_accept <= query_taken;
            error_event[0] <= query_frame_error;
            error_event[1] <= key_frame_error;
            error_event[2] <= early_swap_error;
            error_event[3] <= extra_key_error;
            error_event[4] <= empty_half_error;
            error_event[5] <= query_overrun_error;
        end
    end

endmodule
