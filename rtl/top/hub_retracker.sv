// Leading-edge retracker

module hub_retracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sum_valid,
    input  logic [6:0]  sum_lag,
    input  logic [31:0] sum,
    input  logic        start,
    input  logic        abort,
    input  logic [7:0]  fraction,
    input  logic [7:0]  rise,
    output logic        walk_read,
    output logic [6:0]  walk_lag,
    input  logic [31:0] walk_data,
    output logic        done,
    output logic        found,
    output logic        minimum,
    output logic        reached_edge,
    output logic [6:0]  peak_lag,
    output logic [31:0] peak,
    output logic [13:0] position
);

    typedef enum logic [2:0] {
        IDLE,
        SCALE,
        PREPARE,
        WALK,
        DIVIDE
    } state_t;

    state_t      state;
    logic [2:0]  step;
    logic [7:0]  fraction_bits;
    logic [7:0]  rise_bits;
    logic [39:0] threshold_product;
    logic [39:0] margin_product;
    logic [31:0] threshold;
    logic [31:0] margin;
    logic [31:0] low;
    logic [32:0] low_plus_margin;
    logic [31:0] previous;
    logic        issuing;
    logic        read_pending;
    logic        data_valid;
    logic [6:0]  pending_lag;
    logic [6:0]  data_lag;
    logic [6:0]  crossing_lag;
    logic [32:0] remainder;
    logic [32:0] divisor;
    logic [32:0] candidate;
    logic [6:0]  quotient;
    logic        below_threshold;
    logic        below_low;
    logic        above_margin;

    // Track the peak as the finished sums are written, the lowest lag on a tie
    always_ff @(posedge clk) begin
        if (sum_valid && (sum_lag == 7'd0 || sum > peak)) begin
            peak <= sum;
            peak_lag <= sum_lag;
        end
    end

    assign threshold = threshold_product[39:8];
    assign margin = margin_product[39:8];

    // Compare each power read on the way down
    assign below_threshold = walk_data < threshold;
    assign below_low = walk_data < low;
    assign above_margin = {1'b0, walk_data} > low_plus_margin;

    assign walk_read = state == WALK && issuing;

    // Divide one quotient bit per cycle, the first without a shift
    assign candidate = step == 3'd0 ? remainder : {remainder[31:0], 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            issuing <= 1'b0;
            read_pending <= 1'b0;
            data_valid <= 1'b0;
            done <= 1'b0;
            found <= 1'b0;
            minimum <= 1'b0;
            reached_edge <= 1'b0;
        end else begin
            done <= 1'b0;
            read_pending <= walk_read;
            data_valid <= read_pending && state == WALK;
            if (abort) begin
                state <= IDLE;
                issuing <= 1'b0;
                data_valid <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            found <= 1'b0;
                            minimum <= 1'b0;
                            reached_edge <= 1'b0;
                            step <= '0;
                            state <= SCALE;
                        end
                    end
                    SCALE: begin
                        step <= step + 3'd1;
                        if (step == 3'd7) begin
                            state <= PREPARE;
                        end
                    end
                    // Decide a peak at lag 0 here, since start comes with the last sum,
                    // before the peak has taken it
                    PREPARE: begin
                        if (peak_lag == 7'd0) begin
                            reached_edge <= 1'b1;
                            done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            state <= WALK;
                            issuing <= 1'b1;
                        end
                    end
                    WALK: begin
                        if (walk_lag == 7'd0) begin
                            issuing <= 1'b0;
                        end
                        if (data_valid) begin
                            if (below_threshold) begin
                                found <= 1'b1;
                                state <= DIVIDE;
                                step <= '0;
                                issuing <= 1'b0;
                                data_valid <= 1'b0;
                            end else if (!below_low && above_margin) begin
                                minimum <= 1'b1;
                                done <= 1'b1;
                                state <= IDLE;
                                issuing <= 1'b0;
                                data_valid <= 1'b0;
                            end else if (data_lag == 7'd0) begin
                                reached_edge <= 1'b1;
                                done <= 1'b1;
                                state <= IDLE;
                            end
                        end
                    end
                    DIVIDE: begin
                        step <= step + 3'd1;
                        if (step == 3'd6) begin
                            done <= 1'b1;
                            state <= IDLE;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Scale the peak by fraction and rise from the top bit down, then walk and divide
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                threshold_product <= '0;
                margin_product <= '0;
                fraction_bits <= fraction;
                rise_bits <= rise;
            end
            SCALE: begin
                threshold_product <= {threshold_product[38:0], 1'b0} + (fraction_bits[7] ? {8'd0, peak} : 40'd0);
                margin_product <= {margin_product[38:0], 1'b0} + (rise_bits[7] ? {8'd0, peak} : 40'd0);
                fraction_bits <= {fraction_bits[6:0], 1'b0};
                rise_bits <= {rise_bits[6:0], 1'b0};
            end
            PREPARE: begin
                low <= peak;
                low_plus_margin <= {1'b0, peak} + {1'b0, margin};
                previous <= peak;
                walk_lag <= peak_lag - 7'd1;
            end
            WALK: begin
                if (walk_read) begin
                    walk_lag <= walk_lag - 7'd1;
                end
                if (data_valid) begin
                    previous <= walk_data;
                    if (below_low) begin
                        low <= walk_data;
                        low_plus_margin <= {1'b0, walk_data} + {1'b0, margin};
                    end
                    remainder <= {1'b0, threshold - walk_data};
                    divisor <= {1'b0, previous - walk_data};
                    crossing_lag <= data_lag;
                end
            end
            DIVIDE: begin
                if (candidate >= divisor) begin
                    remainder <= candidate - divisor;
                    quotient <= {quotient[5:0], 1'b1};
                end else begin
                    remainder <= candidate;
                    quotient <= {quotient[5:0], 1'b0};
                end
            end
            default: begin
            end
        endcase
    end

    // Follow each read to its data, two cycles later
    always_ff @(posedge clk) begin
        pending_lag <= walk_lag;
        data_lag <= pending_lag;
    end

    // Report the crossing in 1/64 lag, 0 unless found
    assign position = found ? {crossing_lag, 6'd0} + {7'd0, quotient} : 14'd0;

endmodule
