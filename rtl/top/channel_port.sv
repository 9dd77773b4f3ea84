// Partition input registers

module channel_port #(
    parameter logic [1:0] CHANNEL = 2'd0
) (
    input  logic        clk_core,
    input  logic        clk_half,
    input  logic        clk_smp,
    input  logic        test_mode,
    input  logic        core_rst_n,
    input  logic        core_release_n,
    input  logic        half_rst_n,
    input  logic        smp_rst_n,

    // From the top's own units
    input  logic [1:0]  phase_count,
    input  logic        sample_valid,
    input  logic [3:0]  sample_i,
    input  logic [3:0]  sample_q,
    input  logic        write_valid,
    input  logic [1:0]  write_channel,
    input  logic [9:0]  write_address,
    input  logic [31:0] write_data,

    // To the partition
    output logic        rst_n,
    output logic [1:0]  ch_phase,
    output logic        smp_valid,
    output logic [3:0]  smp_i,
    output logic [3:0]  smp_q,
    output logic        reg_valid,
    output logic [9:0]  reg_addr,
    output logic [31:0] reg_wdata
);

    logic selected;

    // Release the partition two cycles after core_release_n
    reset_synchronizer u_reset (
        .clk         (clk_core),
        .async_rst_n (core_release_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    // Register the phase
    // Reset to one behind the counter's reset value, so ch_phase reads 3 in
    // reset and 0 in the cycle of the first divided edge. The phase, sample and
    // reset registers are kept apart in each copy, because synthesis would
    // otherwise merge the four copies into one set below u_channel0 that
    // drives every partition over up to 3.3 mm.
    (* keep *)
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ch_phase <= 2'd3;
        end else begin
            ch_phase <= phase_count;
        end
    end

    // Register the sample
    (* keep *)
    always_ff @(posedge clk_smp or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            smp_valid <= 1'b0;
            smp_i     <= 4'd0;
            smp_q     <= 4'd0;
        end else begin
            smp_valid <= sample_valid;
            smp_i     <= sample_i;
            smp_q     <= sample_q;
        end
    end

    // Register the channel write
    assign selected = write_valid && (write_channel == CHANNEL);

    always_ff @(posedge clk_half or negedge half_rst_n) begin
        if (!half_rst_n) begin
            reg_valid <= 1'b0;
            reg_addr  <= 10'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_valid <= selected;
            if (selected) begin
                reg_addr  <= write_address;
                reg_wdata <= write_data;
            end
        end
    end

endmodule
