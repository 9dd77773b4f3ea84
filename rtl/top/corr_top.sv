// Correlator block top

module corr_top (
    // West edge
    input  logic        clk_core,
    input  logic        rst_n,
    output logic        adc_clk,
    input  logic [7:0]  adc_data,

    // North edge
    input  logic        clk_fab,
    input  logic        fab_rst_n,
    input  logic [31:0] cfg_data,
    input  logic        cfg_last,
    input  logic        cfg_valid,
    output logic        cfg_ready,
    output logic [31:0] wav_data,
    output logic        wav_last,
    output logic        wav_valid,
    input  logic        wav_ready,

    // South edge
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    // Chains 8 and 9 are stitched through the top's own flops by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // Eight entries per FIFO
    // A pointer takes about eight clk_fab cycles to go round both
    // synchronizers, so eight entries keep either stream at one word per
    // clk_fab cycle.
    localparam int FIFO_ADDRESS_BITS = 3;

    // Clocks and resets
    logic              clk_root;
    logic              clk_fab_root;
    logic              clk_half;
    logic              clk_smp;
    // The phase check below is disabled by this reset as well
    /* verilator lint_off SYNCASYNCNET */
    logic              core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic              core_release_n;
    logic              half_rst_n;
    logic              smp_rst_n;
    logic              fab_sync_rst_n;
    logic              fab_core_rst_n;
    logic [1:0]        phase_count;

    // Samples
    logic              sample_valid;
    logic [3:0]        sample_i;
    logic [3:0]        sample_q;
    logic [31:0]       sample_number;
    logic              sample_phase;

    // Configuration
    logic              fabric_ready;
    logic [33:0]       config_data;
    logic              config_empty;
    logic              config_read;
    logic              write_valid;
    logic [1:0]        write_channel;
    logic [9:0]        write_address;
    logic [31:0]       write_data;
    logic              top_write_valid;
    logic [1:0]        top_write_channel;
    logic [7:0]        top_write_address;
    logic [31:0]       top_write_data;
    logic              channel_write_valid;
    logic [1:0]        channel_write_channel;
    logic [9:0]        channel_write_address;
    logic [31:0]       channel_write_data;
    logic [3:0]        channel_idle;
    logic              status_request;
    logic [7:0]        decoder_flags;
    logic              decoder_flags_clear;
    logic              output_cut;

    // Output stream
    logic              out_valid;
    logic [31:0]       out_data;
    logic              out_last;
    logic              out_ready;

    // Partition ports
    logic [3:0]        channel_rst_n;
    logic [3:0][1:0]   ch_phase;
    logic [3:0]        smp_valid;
    logic [3:0][3:0]   smp_i;
    logic [3:0][3:0]   smp_q;
    logic [3:0]        reg_valid;
    logic [3:0][9:0]   reg_addr;
    logic [3:0][31:0]  reg_wdata;
    logic [3:0]        nco_valid;
    logic [3:0][31:0]  nco_carrier;
    logic [3:0][31:0]  nco_code;
    logic [3:0]        dump_start;
    logic [3:0]        dump_ready;
    logic [3:0]        dump_valid;
    logic [3:0]        dump_last;
    logic [3:0][6:0]   dump_lag;
    logic [3:0][31:0]  dump_i;
    logic [3:0][31:0]  dump_q;
    logic [3:0][7:0]   ch_status;

    // Clock generator
    clock_generator u_clock_generator (
        .clk_core     (clk_core),
        .clk_fab      (clk_fab),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .rst_n        (core_rst_n),
        .clk_root     (clk_root),
        .clk_fab_root (clk_fab_root),
        .clk_half     (clk_half),
        .clk_smp      (clk_smp)
    );

    // Resets
    reset_generator u_reset_generator (
        .clk_core       (clk_root),
        .clk_half       (clk_half),
        .clk_smp        (clk_smp),
        .clk_fab        (clk_fab_root),
        .test_mode      (test_mode),
        .rst_n          (rst_n),
        .fab_rst_n      (fab_rst_n),
        .core_rst_n     (core_rst_n),
        .core_release_n (core_release_n),
        .half_rst_n     (half_rst_n),
        .smp_rst_n      (smp_rst_n),
        .fab_sync_rst_n (fab_sync_rst_n),
        .fab_core_rst_n (fab_core_rst_n)
    );

    // Phase count for the partitions
    phase_counter u_phase_counter (
        .clk_core    (clk_root),
        .rst_n       (core_rst_n),
        .phase_count (phase_count)
    );

    // ADC capture at the west end
    adc_capture u_adc_capture (
        .clk_smp       (clk_smp),
        .clk_half      (clk_half),
        .smp_rst_n     (smp_rst_n),
        .half_rst_n    (half_rst_n),
        .adc_data      (adc_data),
        .adc_clk       (adc_clk),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .sample_number (sample_number),
        .sample_phase  (sample_phase)
    );

    // Fabric FIFOs
    fabric_interface #(
        .ADDRESS_BITS (FIFO_ADDRESS_BITS)
    ) u_fabric_interface (
        .clk_half       (clk_half),
        .half_rst_n     (half_rst_n),
        .clk_fab        (clk_fab_root),
        .fab_rst_n      (fab_sync_rst_n),
        .fab_core_rst_n (fab_core_rst_n),
        .cfg_data       (cfg_data),
        .cfg_last       (cfg_last),
        .cfg_valid      (cfg_valid),
        .cfg_ready      (cfg_ready),
        .wav_data       (wav_data),
        .wav_last       (wav_last),
        .wav_valid      (wav_valid),
        .wav_ready      (wav_ready),
        .fabric_ready   (fabric_ready),
        .config_data    (config_data),
        .config_empty   (config_empty),
        .config_read    (config_read),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_last       (out_last),
        .out_ready      (out_ready),
        .output_cut     (output_cut)
    );

    // Configuration decoder
    config_decoder u_config_decoder (
        .clk_half              (clk_half),
        .rst_n                 (half_rst_n),
        .fabric_ready          (fabric_ready),
        .fifo_data             (config_data),
        .fifo_empty            (config_empty),
        .fifo_read             (config_read),
        .write_valid           (write_valid),
        .write_channel         (write_channel),
        .write_address         (write_address),
        .write_data            (write_data),
        .top_write_valid       (top_write_valid),
        .top_write_channel     (top_write_channel),
        .top_write_address     (top_write_address),
        .top_write_data        (top_write_data),
        .channel_write_valid   (channel_write_valid),
        .channel_write_channel (channel_write_channel),
        .channel_write_address (channel_write_address),
        .channel_write_data    (channel_write_data),
        .channel_idle          (channel_idle),
        .status_request        (status_request),
        .decoder_flags         (decoder_flags),
        .decoder_flags_clear   (decoder_flags_clear),
        .output_cut            (output_cut)
    );

    // Waveform hub
    waveform_hub u_hub (
        .clk_half              (clk_half),
        .rst_n                 (half_rst_n),
        .dump_ready            (dump_ready),
        .dump_valid            (dump_valid),
        .dump_last             (dump_last),
        .dump_lag              (dump_lag),
        .dump_i                (dump_i),
        .dump_q                (dump_q),
        .ch_status             (ch_status),
        .dump_start            (dump_start),
        .nco_valid             (nco_valid),
        .nco_carrier           (nco_carrier),
        .nco_code              (nco_code),
        .top_write_valid       (top_write_valid),
        .top_write_channel     (top_write_channel),
        .top_write_address     (top_write_address),
        .top_write_data        (top_write_data),
        .channel_write_valid   (channel_write_valid),
        .channel_write_channel (channel_write_channel),
        .channel_write_address (channel_write_address),
        .channel_write_data    (channel_write_data),
        .channel_idle          (channel_idle),
        .status_request        (status_request),
        .decoder_flags         (decoder_flags),
        .decoder_flags_clear   (decoder_flags_clear),
        .sample_number         (sample_number),
        .sample_phase          (sample_phase),
        .out_valid             (out_valid),
        .out_data              (out_data),
        .out_last              (out_last),
        .out_ready             (out_ready)
    );

    // Partition input registers, one set below each partition
    channel_port #(
        .CHANNEL (2'd0)
    ) u_channel_port0 (
        .clk_core       (clk_root),
        .clk_half       (clk_half),
        .clk_smp        (clk_smp),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_release_n (core_release_n),
        .half_rst_n     (half_rst_n),
        .smp_rst_n      (smp_rst_n),
        .phase_count    (phase_count),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .write_valid    (write_valid),
        .write_channel  (write_channel),
        .write_address  (write_address),
        .write_data     (write_data),
        .rst_n          (channel_rst_n[0]),
        .ch_phase       (ch_phase[0]),
        .smp_valid      (smp_valid[0]),
        .smp_i          (smp_i[0]),
        .smp_q          (smp_q[0]),
        .reg_valid      (reg_valid[0]),
        .reg_addr       (reg_addr[0]),
        .reg_wdata      (reg_wdata[0])
    );

    channel_port #(
        .CHANNEL (2'd1)
    ) u_channel_port1 (
        .clk_core       (clk_root),
        .clk_half       (clk_half),
        .clk_smp        (clk_smp),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_release_n (core_release_n),
        .half_rst_n     (half_rst_n),
        .smp_rst_n      (smp_rst_n),
        .phase_count    (phase_count),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .write_valid    (write_valid),
        .write_channel  (write_channel),
        .write_address  (write_address),
        .write_data     (write_data),
        .rst_n          (channel_rst_n[1]),
        .ch_phase       (ch_phase[1]),
        .smp_valid      (smp_valid[1]),
        .smp_i          (smp_i[1]),
        .smp_q          (smp_q[1]),
        .reg_valid      (reg_valid[1]),
        .reg_addr       (reg_addr[1]),
        .reg_wdata      (reg_wdata[1])
    );

    channel_port #(
        .CHANNEL (2'd2)
    ) u_channel_port2 (
        .clk_core       (clk_root),
        .clk_half       (clk_half),
        .clk_smp        (clk_smp),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_release_n (core_release_n),
        .half_rst_n     (half_rst_n),
        .smp_rst_n      (smp_rst_n),
        .phase_count    (phase_count),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .write_valid    (write_valid),
        .write_channel  (write_channel),
        .write_address  (write_address),
        .write_data     (write_data),
        .rst_n          (channel_rst_n[2]),
        .ch_phase       (ch_phase[2]),
        .smp_valid      (smp_valid[2]),
        .smp_i          (smp_i[2]),
        .smp_q          (smp_q[2]),
        .reg_valid      (reg_valid[2]),
        .reg_addr       (reg_addr[2]),
        .reg_wdata      (reg_wdata[2])
    );

    channel_port #(
        .CHANNEL (2'd3)
    ) u_channel_port3 (
        .clk_core       (clk_root),
        .clk_half       (clk_half),
        .clk_smp        (clk_smp),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_release_n (core_release_n),
        .half_rst_n     (half_rst_n),
        .smp_rst_n      (smp_rst_n),
        .phase_count    (phase_count),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .write_valid    (write_valid),
        .write_channel  (write_channel),
        .write_address  (write_address),
        .write_data     (write_data),
        .rst_n          (channel_rst_n[3]),
        .ch_phase       (ch_phase[3]),
        .smp_valid      (smp_valid[3]),
        .smp_i          (smp_i[3]),
        .smp_q          (smp_q[3]),
        .reg_valid      (reg_valid[3]),
        .reg_addr       (reg_addr[3]),
        .reg_wdata      (reg_wdata[3])
    );

    // Partitions, chains 2k and 2k+1 through u_channelk
    corr_channel u_channel0 (
        .clk_core    (clk_root),
        .rst_n       (channel_rst_n[0]),
        .ch_phase    (ch_phase[0]),
        .smp_valid   (smp_valid[0]),
        .smp_i       (smp_i[0]),
        .smp_q       (smp_q[0]),
        .reg_valid   (reg_valid[0]),
        .reg_addr    (reg_addr[0]),
        .reg_wdata   (reg_wdata[0]),
        .nco_valid   (nco_valid[0]),
        .nco_carrier (nco_carrier[0]),
        .nco_code    (nco_code[0]),
        .dump_start  (dump_start[0]),
        .dump_ready  (dump_ready[0]),
        .dump_valid  (dump_valid[0]),
        .dump_last   (dump_last[0]),
        .dump_lag    (dump_lag[0]),
        .dump_i      (dump_i[0]),
        .dump_q      (dump_q[0]),
        .ch_status   (ch_status[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0])
    );

    corr_channel u_channel1 (
        .clk_core    (clk_root),
        .rst_n       (channel_rst_n[1]),
        .ch_phase    (ch_phase[1]),
        .smp_valid   (smp_valid[1]),
        .smp_i       (smp_i[1]),
        .smp_q       (smp_q[1]),
        .reg_valid   (reg_valid[1]),
        .reg_addr    (reg_addr[1]),
        .reg_wdata   (reg_wdata[1]),
        .nco_valid   (nco_valid[1]),
        .nco_carrier (nco_carrier[1]),
        .nco_code    (nco_code[1]),
        .dump_start  (dump_start[1]),
        .dump_ready  (dump_ready[1]),
        .dump_valid  (dump_valid[1]),
        .dump_last   (dump_last[1]),
        .dump_lag    (dump_lag[1]),
        .dump_i      (dump_i[1]),
        .dump_q      (dump_q[1]),
        .ch_status   (ch_status[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    corr_channel u_channel2 (
        .clk_core    (clk_root),
        .rst_n       (channel_rst_n[2]),
        .ch_phase    (ch_phase[2]),
        .smp_valid   (smp_valid[2]),
        .smp_i       (smp_i[2]),
        .smp_q       (smp_q[2]),
        .reg_valid   (reg_valid[2]),
        .reg_addr    (reg_addr[2]),
        .reg_wdata   (reg_wdata[2]),
        .nco_valid   (nco_valid[2]),
        .nco_carrier (nco_carrier[2]),
        .nco_code    (nco_code[2]),
        .dump_start  (dump_start[2]),
        .dump_ready  (dump_ready[2]),
        .dump_valid  (dump_valid[2]),
        .dump_last   (dump_last[2]),
        .dump_lag    (dump_lag[2]),
        .dump_i      (dump_i[2]),
        .dump_q      (dump_q[2]),
        .ch_status   (ch_status[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    corr_channel u_channel3 (
        .clk_core    (clk_root),
        .rst_n       (channel_rst_n[3]),
        .ch_phase    (ch_phase[3]),
        .smp_valid   (smp_valid[3]),
        .smp_i       (smp_i[3]),
        .smp_q       (smp_q[3]),
        .reg_valid   (reg_valid[3]),
        .reg_addr    (reg_addr[3]),
        .reg_wdata   (reg_wdata[3]),
        .nco_valid   (nco_valid[3]),
        .nco_carrier (nco_carrier[3]),
        .nco_code    (nco_code[3]),
        .dump_start  (dump_start[3]),
        .dump_ready  (dump_ready[3]),
        .dump_valid  (dump_valid[3]),
        .dump_last   (dump_last[3]),
        .dump_lag    (dump_lag[3]),
        .dump_i      (dump_i[3]),
        .dump_q      (dump_q[3]),
        .ch_status   (ch_status[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

    // Tie off the top's own chains until the flow stitches them
    assign scan_out[9:8] = 2'b00;

`ifndef SYNTHESIS
    // Check ch_phase at every partition against the divided clocks
    // The clocks are sampled before each clk_core edge, so a rise seen there
    // began the cycle whose ch_phase is sampled on the same edge.
    for (genvar channel = 0; channel < corr_pkg::CHANNELS; channel++) begin : g_phase_check
        phase_check: assert property (
            @(posedge clk_root) disable iff (test_mode || !core_rst_n)
            ((ch_phase[channel] == 2'd0) == $rose(clk_smp))
            && ((ch_phase[channel][0] == 1'b0) == $rose(clk_half))
        ) else $error("ch_phase %0d at partition %0d is off the divided clock edges", ch_phase[channel], channel);
    end
`endif

endmodule
