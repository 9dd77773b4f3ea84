// Configuration stream, fabric side

module config_framing #(
    parameter int ADDRESS_BITS = 3
) (
    input  logic                  clk_fab,
    input  logic                  rst_n,
    input  logic                  core_rst_n,
    input  logic                  core_running,
    input  logic                  output_open,

    // Fabric port
    input  logic [31:0]           cfg_data,
    input  logic                  cfg_last,
    input  logic                  cfg_valid,
    output logic                  cfg_ready,

    // FIFO write side: marker, last, word
    output logic                  fifo_write,
    output logic [33:0]           fifo_data,
    input  logic [ADDRESS_BITS:0] fifo_count
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic accept;
    logic packet_open;
    logic packet_open_next;
    logic discard;
    logic cut_pending;
    logic marker_write;
    logic [ADDRESS_BITS:0] count_next;

    assign accept = cfg_valid && cfg_ready;

    // Track the packet at the port
    // rst_n never clears this bit, so a packet that the core's reset cut can
    // be discarded to its end afterwards.
    assign packet_open_next = accept ? !cfg_last : packet_open;

    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
        end else begin
            packet_open <= packet_open_next;
        end
    end

    // Discard the rest of a packet cut by rst_n
    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (!core_running && packet_open_next) begin
            discard <= 1'b1;
        end else if (accept && cfg_last) begin
            discard <= 1'b0;
        end
    end

    // Send a cut marker to the decoder once the core is back
    // The marker takes the FIFO while cfg_ready is low, ahead of any new word.
    assign marker_write = core_running && cut_pending && (fifo_count < DEPTH[ADDRESS_BITS:0]);

    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            cut_pending <= 1'b0;
        end else if (!core_running && (packet_open_next || output_open)) begin
            cut_pending <= 1'b1;
        end else if (marker_write) begin
            cut_pending <= 1'b0;
        end
    end

    // Write accepted words and the marker
    assign fifo_write = (accept && !discard && core_running) || marker_write;
    assign fifo_data = marker_write ? {1'b1, 1'b0, 32'd0} : {1'b0, cfg_last, cfg_data};

    // Offer room for one word in the next cycle, never while either domain is in reset
    assign count_next = fifo_count + {{ADDRESS_BITS{1'b0}}, fifo_write};

    always_ff @(posedge clk_fab or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= core_running && !cut_pending && (count_next < DEPTH[ADDRESS_BITS:0]);
        end
    end

endmodule
