// Reset generator

module reset_generator (
    input  logic clk_core,
    input  logic clk_half,
    input  logic clk_smp,
    input  logic clk_fab,
    input  logic test_mode,
    input  logic rst_n,
    input  logic fab_rst_n,
    output logic core_rst_n,
    output logic core_release_n,
    output logic half_rst_n,
    output logic smp_rst_n,
    output logic fab_sync_rst_n,
    output logic fab_core_rst_n
);

    logic release_stage;
    logic half_release_stage;
    logic half_release_n;

    // Synchronize rst_n to clk_core
    // Its output releases the dividers and the phase counter, which start
    // clk_half and clk_smp on the next edge (phase 0).
    reset_synchronizer u_core_reset (
        .clk         (clk_core),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    // Delay the release by one and two cycles
    // The partitions release two cycles after the first. clk_half takes the
    // second on its second edge and releases on its third, together with
    // clk_smp and two cycles after the partitions. The second changes on a
    // falling clk_half edge, so a zero-delay netlist simulation, which lets
    // clk_half see clk_core data launched on the same edge, releases alike.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_stage      <= 1'b0;
            half_release_stage <= 1'b0;
        end else begin
            release_stage      <= 1'b1;
            half_release_stage <= release_stage;
        end
    end

    // Hold both releases inactive in test mode, because they clear other synchronizers
    assign core_release_n = release_stage | test_mode;
    assign half_release_n = half_release_stage | test_mode;

    // Release clk_half and clk_smp on the same phase 0 edge
    // clk_smp takes core_rst_n on its first edge, before which no divided
    // edge exists, and releases on its second.
    reset_synchronizer u_half_reset (
        .clk         (clk_half),
        .async_rst_n (half_release_n),
        .test_mode   (test_mode),
        .rst_n       (half_rst_n)
    );

    reset_synchronizer u_smp_reset (
        .clk         (clk_smp),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (smp_rst_n)
    );

    // Synchronize fab_rst_n to clk_fab
    reset_synchronizer u_fab_reset (
        .clk         (clk_fab),
        .async_rst_n (fab_rst_n),
        .test_mode   (test_mode),
        .rst_n       (fab_sync_rst_n)
    );

    // Synchronize either reset to clk_fab for the fabric side's view of the core
    // It asserts with rst_n itself, since the clk_fab side must close its ports
    // before the core's own reset could reach it through a synchronizer.
    reset_synchronizer u_fab_core_reset (
        .clk         (clk_fab),
        .async_rst_n (rst_n && fab_rst_n),
        .test_mode   (test_mode),
        .rst_n       (fab_core_rst_n)
    );

endmodule
