// Loop engine

module hub_loop_engine
    import corr_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      request_write,
    input  logic [1:0]                request_channel,
    input  logic                      request_run_end,
    input  logic                      request_found,
    input  logic [13:0]               request_position,
    input  logic [15:0]               request_index,
    input  logic [31:0]               request_end_sample,
    input  logic [15:0]               request_i,
    input  logic [15:0]               request_q,
    output logic                      request_free,
    input  logic [CHANNELS-1:0]       loop_load,
    input  logic [CHANNELS-1:0]       stop,
    input  logic [CHANNELS-1:0]       start,
    input  logic [31:0]               sample_number,
    input  logic [CHANNELS-1:0][12:0] track_point,
    input  logic [CHANNELS-1:0][15:0] dll_kp,
    input  logic [CHANNELS-1:0][15:0] dll_ki,
    input  logic [CHANNELS-1:0][15:0] fll_kp,
    input  logic [CHANNELS-1:0][15:0] fll_ki,
    input  logic [CHANNELS-1:0][31:0] code_aid,
    input  logic [CHANNELS-1:0][31:0] carrier_aid,
    input  logic [CHANNELS-1:0]       dll_enable,
    input  logic [CHANNELS-1:0]       fll_enable,
    output logic [CHANNELS-1:0]       nco_valid,
    output logic [CHANNELS-1:0][31:0] nco_carrier,
    output logic [CHANNELS-1:0][31:0] nco_code,
    output logic [CHANNELS-1:0][15:0] record_index,
    output logic [CHANNELS-1:0][31:0] record_end_sample,
    output logic [CHANNELS-1:0][31:0] record_apply_sample,
    output logic [CHANNELS-1:0][31:0] dll_rate,
    output logic [CHANNELS-1:0][31:0] carrier_rate,
    output logic [CHANNELS-1:0][31:0] record_flags,
    output logic [CHANNELS-1:0]       record_withdraw,
    output logic [CHANNELS-1:0]       record_arrive,
    input  logic [CHANNELS-1:0]       record_pending,
    input  logic [CHANNELS-1:0]       record_take,
    output logic [CHANNELS-1:0]       interval_work
);

    typedef enum logic [2:0] {
        IDLE,
        INTERVAL,
        COMMIT,
        LOAD,
        APPLY
    } state_t;

    state_t                    state;
    logic [3:0]                step;
    logic                      second_cycle;
    logic [1:0]                channel;
    logic                      aborted;

    // Held interval request
    logic                      request_held;
    logic                      request_started;
    logic [1:0]                held_channel;
    logic                      held_run_end;
    logic                      held_found;
    logic [13:0]               held_position;
    logic [15:0]               held_index;
    logic [31:0]               held_end_sample;
    logic [15:0]               held_i;
    logic [15:0]               held_q;

    // Request order: slot 0 is the interval request, slot 1 + c a load of channel c
    logic [CHANNELS-1:0]       load_pending;
    logic [CHANNELS-1:0]       load_merged;
    logic                      load_lost;
    logic [CHANNELS:0]         order_arrive;
    logic [CHANNELS:0]         order_pending;
    logic [CHANNELS:0]         oldest;
    logic [1:0]                oldest_load;

    // Per-channel loop state
    logic [CHANNELS-1:0][15:0] previous_i;
    logic [CHANNELS-1:0][15:0] previous_q;
    logic [CHANNELS-1:0]       previous_valid;
    logic [CHANNELS-1:0][3:0]  record_status;
    logic [CHANNELS-1:0][15:0] record_error;

    // Datapath
    logic [17:0]               multiplicand;
    logic [17:0]               multiplier;
    logic [35:0]               product;
    logic [31:0]               scaled_product;
    logic [31:0]               adder_a;
    logic [31:0]               adder_b;
    logic                      subtract;
    logic [31:0]               operand_a;
    logic [31:0]               operand_b;
    logic                      operand_subtract;
    logic [31:0]               adder_sum;
    logic [31:0]               accumulator;
    logic [31:0]               cross_product;
    logic                      dot_negative;
    logic [17:0]               error;
    logic [31:0]               new_carrier_rate;
    logic [31:0]               new_carrier_word;
    logic [31:0]               new_dll_rate;
    logic [31:0]               new_code_word;
    logic                      fll_active;
    logic                      dll_active;
    logic [17:0]               discriminator;
    logic [17:0]               dll_error;
    logic                      lost;
    logic                      commit_interval;
    logic [15:0]               channel_previous_i;
    logic [15:0]               channel_previous_q;

    assign request_free = !request_held && !request_started;
    assign order_arrive = {loop_load & ~load_pending, request_write};
    assign order_pending = {load_pending, request_held && !request_started};

    hub_age_order #(
        .N (CHANNELS + 1)
    ) u_order (
        .clk     (clk),
        .rst_n   (rst_n),
        .arrive  (order_arrive),
        .pending (order_pending),
        .oldest  (oldest)
    );

    always_comb begin
        oldest_load = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (oldest[c + 1]) begin
                oldest_load = 2'(c);
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            interval_work[c] = request_held && held_channel == 2'(c);
        end
    end

    // Hold one interval request until the engine has finished with it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_held <= 1'b0;
        end else if (request_write) begin
            request_held <= 1'b1;
        end else if (state == COMMIT) begin
            request_held <= 1'b0;
        end else if (!request_started && stop[held_channel]) begin
            request_held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_write) begin
            held_channel <= request_channel;
            held_run_end <= request_run_end;
            held_found <= request_found;
            held_position <= request_position;
            held_index <= request_index;
            held_end_sample <= request_end_sample;
            held_i <= request_i;
            held_q <= request_q;
        end
    end

    // Loop updates apply the FLL every interval and the DLL at a run end
    assign fll_active = fll_enable[channel] && previous_valid[channel];
    assign dll_active = held_run_end && held_found && dll_enable[channel];
    assign discriminator = fll_active ? {{2{accumulator[31]}}, accumulator[31:16]} : 18'd0;
    assign dll_error = dll_active ? error : 18'd0;
    assign scaled_product = {{4{product[35]}}, product[35:8]};

    // Each step takes two cycles: operands are registered in the first and the
    // sum is stored at the end of the second, because the per-channel operand
    // selection and a 32-bit adder do not fit one cycle together.

    assign channel_previous_i = previous_i[channel];
    assign channel_previous_q = previous_q[channel];

    // Select multiplier operands; each product is ready two steps later
    always_comb begin
        multiplicand = '0;
        multiplier = '0;
        if (state == INTERVAL) begin
            case (step)
                4'd0: begin
                    multiplicand = {{2{channel_previous_i[15]}}, channel_previous_i};
                    multiplier = {{2{held_q[15]}}, held_q};
                end
                4'd1: begin
                    multiplicand = {{2{channel_previous_q[15]}}, channel_previous_q};
                    multiplier = {{2{held_i[15]}}, held_i};
                end
                4'd2: begin
                    multiplicand = {{2{channel_previous_i[15]}}, channel_previous_i};
                    multiplier = {{2{held_i[15]}}, held_i};
                end
                4'd3: begin
                    multiplicand = {{2{channel_previous_q[15]}}, channel_previous_q};
                    multiplier = {{2{held_q[15]}}, held_q};
                end
                4'd7: begin
                    multiplicand = discriminator;
                    multiplier = {2'd0, fll_ki[channel]};
                end
                4'd8: begin
                    multiplicand = discriminator;
                    multiplier = {2'd0, fll_kp[channel]};
                end
                4'd11: begin
                    multiplicand = dll_error;
                    multiplier = {2'd0, dll_ki[channel]};
                end
                4'd12: begin
                    multiplicand = dll_error;
                    multiplier = {2'd0, dll_kp[channel]};
                end
                default: begin
                end
            endcase
        end
    end

    hub_multiplier u_multiplier (
        .clk          (clk),
        .advance      (second_cycle),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // Select adder operands. Steps 0 to 6 form the error, the cross product and
    // the discriminator, 9 to 11 the carrier rate and word, 13 to 15 the code rate and word.
    always_comb begin
        adder_a = '0;
        adder_b = '0;
        subtract = 1'b0;
        if (state == APPLY) begin
            adder_a = sample_number;
            adder_b = 32'd1;
        end else begin
            case (step)
                4'd0: begin
                    adder_a = {18'd0, held_position};
                    adder_b = {19'd0, track_point[channel]};
                    subtract = 1'b1;
                end
                4'd2: begin
                    adder_a = product[31:0];
                end
                4'd3: begin
                    adder_a = accumulator;
                    adder_b = product[31:0];
                    subtract = 1'b1;
                end
                4'd4: begin
                    adder_a = product[31:0];
                end
                4'd5: begin
                    adder_a = accumulator;
                    adder_b = product[31:0];
                end
                4'd6: begin
                    if (dot_negative) begin
                        adder_b = cross_product;
                        subtract = 1'b1;
                    end else begin
                        adder_a = cross_product;
                    end
                end
                4'd9: begin
                    adder_a = carrier_rate[channel];
                    adder_b = scaled_product;
                end
                4'd10: begin
                    adder_a = new_carrier_rate;
                    adder_b = scaled_product;
                end
                4'd11: begin
                    adder_a = carrier_aid[channel];
                    adder_b = accumulator;
                end
                4'd13: begin
                    adder_a = dll_rate[channel];
                    adder_b = scaled_product;
                    subtract = 1'b1;
                end
                4'd14: begin
                    adder_a = new_dll_rate;
                    adder_b = scaled_product;
                    subtract = 1'b1;
                end
                4'd15: begin
                    adder_a = code_aid[channel];
                    adder_b = accumulator;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!second_cycle) begin
            operand_a <= adder_a;
            operand_b <= subtract ? ~adder_b : adder_b;
            operand_subtract <= subtract;
        end
    end

    assign adder_sum = operand_a + operand_b + {31'd0, operand_subtract};

    // Store each step's sum
    always_ff @(posedge clk) begin
        if (state == INTERVAL && second_cycle) begin
            case (step)
                4'd0: begin
                    error <= adder_sum[17:0];
                end
                4'd2, 4'd4, 4'd6, 4'd10, 4'd14: begin
                    accumulator <= adder_sum;
                end
                4'd3: begin
                    cross_product <= adder_sum;
                end
                4'd5: begin
                    dot_negative <= adder_sum[31];
                end
                4'd9: begin
                    new_carrier_rate <= adder_sum;
                end
                4'd11: begin
                    new_carrier_word <= adder_sum;
                end
                4'd13: begin
                    new_dll_rate <= adder_sum;
                end
                4'd15: begin
                    new_code_word <= adder_sum;
                end
                default: begin
                end
            endcase
        end
    end

    // Serve requests one at a time in the order they arrived
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            channel <= '0;
            aborted <= 1'b0;
            request_started <= 1'b0;
            load_pending <= '0;
            load_merged <= '0;
            load_lost <= 1'b0;
            second_cycle <= 1'b0;
        end else begin
            load_pending <= load_pending | loop_load;
            // Mark a load that arrives while one of its channel waits, since the
            // two are served as one and the processor must see that one went unanswered
            load_merged <= load_merged | (load_pending & loop_load);
            second_cycle <= (state == INTERVAL || state == APPLY) && !second_cycle;
            case (state)
                IDLE: begin
                    step <= '0;
                    aborted <= 1'b0;
                    if (oldest[0]) begin
                        state <= INTERVAL;
                        channel <= held_channel;
                        request_started <= 1'b1;
                        aborted <= stop[held_channel];
                    end else if (|oldest) begin
                        state <= LOAD;
                        channel <= oldest_load;
                        load_pending[oldest_load] <= loop_load[oldest_load];
                        load_merged[oldest_load] <= 1'b0;
                        load_lost <= load_merged[oldest_load];
                    end
                end
                INTERVAL: begin
                    if (second_cycle) begin
                        step <= step + 4'd1;
                    end
                    if (stop[channel]) begin
                        aborted <= 1'b1;
                    end
                    if (second_cycle && step == 4'd15) begin
                        state <= COMMIT;
                    end
                end
                COMMIT: begin
                    request_started <= 1'b0;
                    if (commit_interval) begin
                        state <= APPLY;
                    end else begin
                        state <= IDLE;
                    end
                end
                LOAD: begin
                    state <= APPLY;
                end
                APPLY: begin
                    if (second_cycle) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Replace a loop-state packet that is still waiting, and mark the new one
    assign commit_interval = state == COMMIT && !aborted && !stop[channel];
    assign lost = record_pending[channel] && !record_take[channel];

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            record_withdraw[c] = (commit_interval || state == LOAD) && channel == 2'(c);
            record_arrive[c] = state == APPLY && second_cycle && channel == 2'(c);
            record_flags[c] = {record_status[c], 12'd0, record_error[c]};
        end
    end

    // Write the loop state; a stop in the same cycle wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid <= '0;
            nco_carrier <= '0;
            nco_code <= '0;
            dll_rate <= '0;
            carrier_rate <= '0;
            previous_i <= '0;
            previous_q <= '0;
            previous_valid <= '0;
            record_index <= '0;
            record_end_sample <= '0;
            record_apply_sample <= '0;
            record_status <= '0;
            record_error <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                nco_valid[c] <= 1'b0;
                if (channel == 2'(c)) begin
                    if (commit_interval) begin
                        nco_valid[c] <= 1'b1;
                        nco_carrier[c] <= new_carrier_word;
                        if (held_run_end) begin
                            nco_code[c] <= new_code_word;
                        end
                        dll_rate[c] <= new_dll_rate;
                        carrier_rate[c] <= new_carrier_rate;
                        previous_i[c] <= held_i;
                        previous_q[c] <= held_q;
                        previous_valid[c] <= 1'b1;
                        record_index[c] <= held_index;
                        record_end_sample[c] <= held_end_sample;
                        record_status[c] <= {dll_active, fll_active, 1'b0, lost};
                        record_error[c] <= dll_active ? error[15:0] : 16'd0;
                    end
                    if (state == LOAD) begin
                        nco_valid[c] <= 1'b1;
                        nco_carrier[c] <= carrier_aid[c];
                        nco_code[c] <= code_aid[c];
                        dll_rate[c] <= '0;
                        carrier_rate[c] <= '0;
                        previous_valid[c] <= 1'b0;
                        record_status[c] <= {3'b001, lost || load_lost};
                        record_error[c] <= '0;
                    end
                    if (state == APPLY && second_cycle) begin
                        record_apply_sample[c] <= adder_sum;
                    end
                end
                // Clear the rates at the restart, not at the stop, so that a
                // loop-state packet committed before a stop still reports them.
                if (stop[c]) begin
                    previous_valid[c] <= 1'b0;
                end
                if (start[c]) begin
                    dll_rate[c] <= '0;
                    carrier_rate[c] <= '0;
                end
            end
        end
    end

endmodule
