// Pass control: pass start, half select and swap, tile number.
// An accepted query waits as pending until the pass slot is free, which is at once when the slice
// is idle and 512 cycles after the previous start otherwise. A start is followed by a fixed
// sequence: the transfer into the scored register three edges later and the first key read at
// the fourth, where a swap pass also exchanges the halves and ends the swap hold.
module pass_control (
    input  logic       core_clk,
    input  logic       core_reset,

    input  logic       query_accept,
    input  logic       query_swap,
    input  logic [4:0] query_tile,

    output logic       pass_start,
    output logic       pass_half,
    output logic [4:0] pass_tile,
    output logic       transfer,
    output logic       first_read,
    output logic       swap_start,

    output logic       active_half,
    output logic       active_has_tile,
    output logic       pass_running
);

    // Pending query

    logic       pending;
    logic       pending_swap;
    logic [4:0] pending_tile;
    logic       start_now;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pending <= 1'b0;
        end else if (query_accept) begin
            pending <= 1'b1;
        end else if (start_now) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pending_swap <= 1'b0;
            pending_tile <= 5'd0;
        end else if (query_accept) begin
            pending_swap <= query_swap;
            pending_tile <= query_tile;
        end
    end

    // Pass slot of 512 cycles from each start

    logic       slot_free;
    logic [8:0] slot_count;

    assign start_now = pending & slot_free;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            slot_free <= 1'b1;
            slot_count <= 9'd0;
        end else if (start_now) begin
            slot_free <= 1'b0;
            slot_count <= 9'd1;
        end else if (~slot_free) begin
            slot_count <= slot_count + 9'd1;
            if (slot_count == 9'd511) begin
                slot_free <= 1'b1;
            end
        end
    end

    // Running from the start through the last key read, 512 edges later
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pass_running <= 1'b0;
        end else if (start_now) begin
            pass_running <= 1'b1;
        end else if (slot_free) begin
            pass_running <= 1'b0;
        end
    end

    // Start and its sequence

    logic start_delayed;
    logic pass_swap;
    logic start_delayed_swap;
    logic transfer_swap;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pass_start <= 1'b0;
            start_delayed <= 1'b0;
            transfer <= 1'b0;
            first_read <= 1'b0;
            pass_swap <= 1'b0;
            start_delayed_swap <= 1'b0;
            transfer_swap <= 1'b0;
            swap_start <= 1'b0;
        end else begin
            pass_start <= start_now;
            start_delayed <= pass_start;
            transfer <= start_delayed;
            first_read <= transfer;
            pass_swap <= start_now & pending_swap;
            start_delayed_swap <= pass_swap;
            transfer_swap <= start_delayed_swap;
            swap_start <= transfer_swap;
        end
    end

    // Half and tile of the pass, held until the next start
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pass_half <= 1'b0;
            pass_tile <= 5'd0;
        end else if (start_now) begin
            pass_half <= active_half ^ pending_swap;
            pass_tile <= pending_tile;
        end
    end

    // Halves

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            active_half <= 1'b0;
            active_has_tile <= 1'b0;
        end else if (swap_start) begin
            active_half <= ~active_half;
            active_has_tile <= 1'b1;
        end
    end

endmodule
