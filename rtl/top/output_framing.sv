// Output stream, fabric side

module output_framing (
    input  logic        clk_fab,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        core_running,
    output logic        output_open,

    // FIFO read side: last, word
    input  logic [32:0] fifo_data,
    input  logic        fifo_empty,
    output logic        fifo_read,

    // Fabric port
    output logic [31:0] wav_data,
    output logic        wav_last,
    output logic        wav_valid,
    input  logic        wav_ready
);

    localparam logic [31:0] ABORT_WORD = 32'hF000_0000;

    logic transfer;
    logic open_next;
    logic abort_pending;
    logic load;

    assign transfer = wav_valid && wav_ready;

    // Track the packet at the port
    // rst_n never clears this bit, so a packet that the core's reset cut can
    // be closed afterwards.
    assign open_next = transfer ? !wav_last : output_open;

    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            output_open <= 1'b0;
        end else begin
            output_open <= open_next;
        end
    end

    // Close a cut packet with the abort word once the core is back
    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            abort_pending <= 1'b0;
        end else if (!core_running && open_next) begin
            abort_pending <= 1'b1;
        end else if (core_running && load) begin
            abort_pending <= 1'b0;
        end
    end

    // Load the output register
    assign load = !wav_valid || wav_ready;
    assign fifo_read = core_running && load && !abort_pending && !fifo_empty;

    // Withdraw the offered word at once when either domain enters reset
    always_ff @(posedge clk_fab or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wav_valid <= 1'b0;
        end else if (!core_running) begin
            wav_valid <= 1'b0;
        end else if (load) begin
            wav_valid <= abort_pending || !fifo_empty;
        end
    end

    // Load the offered word
    always_ff @(posedge clk_fab or negedge rst_n) begin
        if (!rst_n) begin
            wav_data <= 32'd0;
            wav_last <= 1'b0;
        end else if (core_running && load) begin
            if (abort_pending) begin
                wav_data <= ABORT_WORD;
                wav_last <= 1'b1;
            end else if (!fifo_empty) begin
                wav_data <= fifo_data[31:0];
                wav_last <= fifo_data[32];
            end
        end
    end

endmodule
