// Core reset synchronizer: both edges of the pin are taken through two flops
module reset_sync (
    input  logic core_clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage_1_n;
    logic stage_2_n;

    // No reset on either stage, because the scan flops have no asynchronous
    // reset and the pin itself is what we synchronize.
    always_ff @(posedge core_clk) begin
        stage_1_n <= reset_in_n;
        stage_2_n <= stage_1_n;
    end

    assign reset_out_n = stage_2_n;

endmodule
