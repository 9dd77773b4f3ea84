// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Keep each copy, since copies on one clock and reset would be merged
    (* keep *)
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Hold the distributed reset inactive in test mode, so that shifting a chain
    // through the synchronizer never resets the registers behind it.
    assign rst_n = stage2 | test_mode;

endmodule
