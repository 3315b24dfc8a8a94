// Two-stage synchronizer for one level from another clock domain
module sync_bit (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;
    logic second_stage;

    // No reset: the first stage takes the foreign signal alone and feeds
    // only the second.
    always_ff @(posedge clock) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
