// Fabric interface

module fabric_interface #(
    parameter int ADDRESS_BITS = 3
) (
    input  logic        clk_half,
    input  logic        half_rst_n,
    input  logic        clk_fab,
    input  logic        fab_rst_n,
    input  logic        fab_core_rst_n,

    // Fabric ports
    input  logic [31:0] cfg_data,
    input  logic        cfg_last,
    input  logic        cfg_valid,
    output logic        cfg_ready,
    output logic [31:0] wav_data,
    output logic        wav_last,
    output logic        wav_valid,
    input  logic        wav_ready,

    // Configuration words to the decoder: marker, last, word
    output logic        fabric_ready,
    output logic [33:0] config_data,
    output logic        config_empty,
    input  logic        config_read,

    // Output stream from the hub
    input  logic        out_valid,
    input  logic [31:0] out_data,
    input  logic        out_last,
    output logic        out_ready,
    output logic        output_cut
);

    logic                  core_running;
    logic                  config_write;
    logic [33:0]           config_write_data;
    logic [ADDRESS_BITS:0] config_count;
    logic                  output_open;
    logic [32:0]           output_read_data;
    logic                  output_empty;
    logic                  output_read;
    logic [ADDRESS_BITS:0] output_count;
    logic                  half_running;
    logic                  output_write;
    logic                  hub_accept;
    logic                  hub_open;
    logic                  hub_open_next;
    logic                  drop;

    // Flag clk_half out of reset
    always_ff @(posedge clk_half or negedge half_rst_n) begin
        if (!half_rst_n) begin
            half_running <= 1'b0;
        end else begin
            half_running <= 1'b1;
        end
    end

    // See the core's reset from clk_fab
    // Either reset clears this view at once, so that cfg_ready and wav_valid
    // fall with rst_n at any clk_fab rate.
    synchronizer u_core_running_sync (
        .clk   (clk_fab),
        .rst_n (fab_core_rst_n),
        .d     (half_running),
        .q     (core_running)
    );

    // See the fabric side running from clk_half
    // core_running is low from the start of either reset until clk_fab has
    // seen the core leave it, and clears the clk_fab side's FIFO pointers at
    // each clk_fab edge meanwhile. clk_half therefore restarts its own
    // pointers only after both sides are empty.
    synchronizer u_fabric_ready_sync (
        .clk   (clk_half),
        .rst_n (half_rst_n),
        .d     (core_running),
        .q     (fabric_ready)
    );

    // Configuration stream
    config_framing #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_config_framing (
        .clk_fab      (clk_fab),
        .rst_n        (fab_rst_n),
        .core_rst_n   (fab_core_rst_n),
        .core_running (core_running),
        .output_open  (output_open),
        .cfg_data     (cfg_data),
        .cfg_last     (cfg_last),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .fifo_write   (config_write),
        .fifo_data    (config_write_data),
        .fifo_count   (config_count)
    );

    async_fifo #(
        .WIDTH        (34),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_config_fifo (
        .write_clk    (clk_fab),
        .write_rst_n  (fab_rst_n),
        .write_clear  (!core_running),
        .write_enable (config_write),
        .write_data   (config_write_data),
        .write_count  (config_count),
        .read_clk     (clk_half),
        .read_rst_n   (half_rst_n),
        .read_clear   (!fabric_ready),
        .read_enable  (config_read),
        .read_data    (config_data),
        .read_empty   (config_empty)
    );

    // Track the hub's packet
    assign hub_accept = out_valid && out_ready;
    assign hub_open_next = hub_accept ? !out_last : hub_open;

    always_ff @(posedge clk_half or negedge half_rst_n) begin
        if (!half_rst_n) begin
            hub_open <= 1'b0;
        end else begin
            hub_open <= hub_open_next;
        end
    end

    // Drop the rest of a packet cut by fab_rst_n
    // The hub is not reset, so it runs on to out_last. Hold a new packet
    // back until the fabric side is ready again.
    always_ff @(posedge clk_half or negedge half_rst_n) begin
        if (!half_rst_n) begin
            drop <= 1'b0;
        end else if (!fabric_ready && hub_open_next) begin
            drop <= 1'b1;
        end else if (hub_accept && out_last) begin
            drop <= 1'b0;
        end
    end

    assign output_cut = !drop && !fabric_ready && hub_open_next;
    assign out_ready = drop || (fabric_ready && !output_count[ADDRESS_BITS]);
    assign output_write = hub_accept && !drop;

    // Output stream
    async_fifo #(
        .WIDTH        (33),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_output_fifo (
        .write_clk    (clk_half),
        .write_rst_n  (half_rst_n),
        .write_clear  (!fabric_ready),
        .write_enable (output_write),
        .write_data   ({out_last, out_data}),
        .write_count  (output_count),
        .read_clk     (clk_fab),
        .read_rst_n   (fab_rst_n),
        .read_clear   (!core_running),
        .read_enable  (output_read),
        .read_data    (output_read_data),
        .read_empty   (output_empty)
    );

    output_framing u_output_framing (
        .clk_fab      (clk_fab),
        .rst_n        (fab_rst_n),
        .core_rst_n   (fab_core_rst_n),
        .core_running (core_running),
        .output_open  (output_open),
        .fifo_data    (output_read_data),
        .fifo_empty   (output_empty),
        .fifo_read    (output_read),
        .wav_data     (wav_data),
        .wav_last     (wav_last),
        .wav_valid    (wav_valid),
        .wav_ready    (wav_ready)
    );

endmodule
