// Output packetizer

module hub_packetizer
    import corr_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      wave_arrive,
    input  logic [1:0]                wave_channel,
    input  logic [15:0]               wave_run_count,
    input  logic [31:0]               wave_end_sample,
    input  logic [31:0]               wave_result,
    input  logic [31:0]               wave_peak,
    input  logic                      wave_macro,
    input  logic [CHANNELS-1:0]       loop_withdraw,
    input  logic [CHANNELS-1:0]       loop_arrive,
    input  logic [CHANNELS-1:0][15:0] loop_index,
    input  logic [CHANNELS-1:0][31:0] loop_end_sample,
    input  logic [CHANNELS-1:0][31:0] loop_apply_sample,
    input  logic [CHANNELS-1:0][31:0] loop_code_word,
    input  logic [CHANNELS-1:0][31:0] loop_carrier_word,
    input  logic [CHANNELS-1:0][31:0] loop_dll_rate,
    input  logic [CHANNELS-1:0][31:0] loop_carrier_rate,
    input  logic [CHANNELS-1:0][31:0] loop_flags,
    output logic [CHANNELS-1:0]       loop_pending,
    output logic [CHANNELS-1:0]       loop_take,
    input  logic                      status_request,
    input  logic [CHANNELS-1:0][7:0]  channel_status,
    input  logic [7:0]                top_flags,
    output logic                      flags_clear,
    input  logic                      sum_write,
    input  logic                      sum_write_macro,
    input  logic [1:0]                sum_write_channel,
    input  logic [6:0]                sum_write_lag,
    output logic                      read_request,
    output logic                      read_macro,
    output logic [8:0]                read_address,
    input  logic                      read_grant,
    input  logic [1:0][31:0]          read_data,
    output logic                      out_valid,
    output logic [31:0]               out_data,
    output logic                      out_last,
    input  logic                      out_ready
);

    localparam int SLOTS = 2 * CHANNELS + 1;
    localparam int STATUS_SLOT = 2 * CHANNELS;
    localparam logic [7:0] WAVE_LAGS = 8'(LAGS);

    typedef enum logic [2:0] {
        IDLE,
        SELECT,
        WAVE_HEAD,
        WAVE_READ,
        WAVE_TAIL,
        LOOP_WORDS,
        STATUS_WORDS
    } state_t;

    // Waveform slots, one waiting packet per channel
    logic [CHANNELS-1:0]       wave_valid;
    logic [CHANNELS-1:0]       wave_overwritten;
    logic [CHANNELS-1:0]       wave_slot_macro;
    logic [CHANNELS-1:0][15:0] wave_slot_run_count;
    logic [CHANNELS-1:0][31:0] wave_slot_end_sample;
    logic [CHANNELS-1:0][31:0] wave_slot_result;
    logic [CHANNELS-1:0][31:0] wave_slot_peak;
    logic [CHANNELS-1:0]       wave_hit;
    logic [CHANNELS-1:0]       wave_arrive_channel;
    logic [CHANNELS-1:0]       wave_take;
    logic                      status_pending;
    logic                      status_take;

    // Packet order
    logic [SLOTS-1:0]          order_arrive;
    logic [SLOTS-1:0]          order_pending;
    logic [SLOTS-1:0]          oldest;
    logic [1:0]                oldest_channel;
    logic [SLOTS-1:0]          chosen;
    logic [1:0]                chosen_channel;
    logic                      take;

    // Current packet
    state_t                    state;
    logic [1:0]                channel;
    logic                      macro;
    logic                      overwritten;
    logic [3:0]                word_index;
    logic [7:0]                issue_index;
    logic [2:0]                in_flight;
    logic [1:0]                returning;
    logic [7:0][31:0]          snapshot;
    logic                      current_hit;

    // Output queue
    logic [3:0][32:0]          queue;
    logic [1:0]                write_pointer;
    logic [1:0]                read_pointer;
    logic [2:0]                queue_count;
    logic                      push;
    logic [31:0]               push_data;
    logic                      push_last;
    logic                      pop;
    logic                      room;
    logic [32:0]               queue_head;

    // Watch stream writes for words of a waiting or current waveform
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            wave_arrive_channel[c] = wave_arrive && wave_channel == 2'(c);
            wave_hit[c] = sum_write && sum_write_channel == 2'(c) && sum_write_macro == wave_slot_macro[c];
        end
    end

    assign current_hit = sum_write && sum_write_channel == channel && sum_write_macro == macro && {1'b0, sum_write_lag} >= issue_index;

    assign order_arrive = {status_request && (!status_pending || status_take), loop_arrive, wave_arrive_channel};
    assign order_pending = {status_pending, loop_pending, wave_valid};

    hub_age_order #(
        .N (SLOTS)
    ) u_order (
        .clk     (clk),
        .rst_n   (rst_n),
        .arrive  (order_arrive),
        .pending (order_pending),
        .oldest  (oldest)
    );

    always_comb begin
        oldest_channel = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (oldest[c] || oldest[CHANNELS + c]) begin
                oldest_channel = 2'(c);
            end
        end
    end

    // Choose the oldest packet in one cycle and take it in the next, if it is still the oldest
    // A packet that replaced the chosen one in between takes the newest place, so it waits.
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            chosen <= oldest;
            chosen_channel <= oldest_channel;
        end
    end

    assign take = state == SELECT && |(chosen & oldest);
    assign wave_take = take ? chosen[CHANNELS-1:0] : '0;
    assign loop_take = take ? chosen[2*CHANNELS-1:CHANNELS] : '0;
    assign status_take = take && chosen[STATUS_SLOT];

    // Keep the pending flags of every slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_valid <= '0;
            wave_overwritten <= '0;
            loop_pending <= '0;
            status_pending <= 1'b0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (wave_arrive_channel[c]) begin
                    wave_valid[c] <= 1'b1;
                    wave_overwritten[c] <= 1'b0;
                end else begin
                    if (wave_take[c]) begin
                        wave_valid[c] <= 1'b0;
                    end
                    if (wave_hit[c]) begin
                        wave_overwritten[c] <= 1'b1;
                    end
                end
                if (loop_arrive[c]) begin
                    loop_pending[c] <= 1'b1;
                end else if (loop_withdraw[c] || loop_take[c]) begin
                    loop_pending[c] <= 1'b0;
                end
            end
            if (status_request) begin
                status_pending <= 1'b1;
            end else if (status_take) begin
                status_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
            if (wave_arrive_channel[c]) begin
                wave_slot_macro[c] <= wave_macro;
                wave_slot_run_count[c] <= wave_run_count;
                wave_slot_end_sample[c] <= wave_end_sample;
                wave_slot_result[c] <= wave_result;
                wave_slot_peak[c] <= wave_peak;
            end
        end
    end

    // Words in flight from the memory keep their room in the output queue
    assign room = {1'b0, queue_count} + {1'b0, in_flight} < 4'd4;
    assign read_request = state == WAVE_READ && issue_index < WAVE_LAGS && room;
    assign read_macro = macro;
    assign read_address = {channel, issue_index[6:0]};

    // Build the current packet one word at a time
    always_comb begin
        push = 1'b0;
        push_data = '0;
        push_last = 1'b0;
        flags_clear = 1'b0;
        case (state)
            WAVE_HEAD: begin
                push = queue_count < 3'd4;
                push_data = snapshot[word_index[2:0]];
            end
            WAVE_READ: begin
                push = returning[1];
                push_data = read_data[macro];
            end
            WAVE_TAIL: begin
                push = queue_count < 3'd4;
                push_data = snapshot[word_index[2:0]];
                if (word_index == 4'd4) begin
                    push_data = {overwritten, 15'd0, channel_status[channel], top_flags};
                    push_last = 1'b1;
                end
            end
            LOOP_WORDS: begin
                push = queue_count < 3'd4;
                push_data = snapshot[word_index[2:0]];
                push_last = word_index == 4'd7;
            end
            STATUS_WORDS: begin
                push = queue_count < 3'd4;
                case (word_index)
                    4'd0: begin
                        push_data = {4'h3, 2'd0, 10'd5, 16'd0};
                    end
                    4'd1, 4'd2, 4'd3, 4'd4: begin
                        push_data = {24'd0, channel_status[word_index[1:0] - 2'd1]};
                    end
                    default: begin
                        push_data = {24'd0, top_flags};
                        push_last = 1'b1;
                        flags_clear = push;
                    end
                endcase
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            word_index <= '0;
            issue_index <= '0;
            in_flight <= '0;
            returning <= '0;
        end else begin
            returning <= {returning[0], read_request && read_grant};
            in_flight <= in_flight + {2'd0, read_request && read_grant} - {2'd0, returning[1]};
            if (read_request && read_grant) begin
                issue_index <= issue_index + 8'd1;
            end
            if (push) begin
                word_index <= word_index + 4'd1;
            end
            case (state)
                IDLE: begin
                    word_index <= '0;
                    issue_index <= '0;
                    if (|oldest) begin
                        state <= SELECT;
                    end
                end
                SELECT: begin
                    if (!take) begin
                        state <= IDLE;
                    end else if (|wave_take) begin
                        state <= WAVE_HEAD;
                    end else if (|loop_take) begin
                        state <= LOOP_WORDS;
                    end else if (status_take) begin
                        state <= STATUS_WORDS;
                    end
                end
                WAVE_HEAD: begin
                    if (push && word_index == 4'd1) begin
                        state <= WAVE_READ;
                    end
                end
                WAVE_READ: begin
                    word_index <= 4'd2;
                    if (issue_index == WAVE_LAGS && in_flight == 3'd0) begin
                        state <= WAVE_TAIL;
                    end
                end
                WAVE_TAIL: begin
                    if (push && word_index == 4'd4) begin
                        state <= IDLE;
                    end
                end
                LOOP_WORDS: begin
                    if (push && word_index == 4'd7) begin
                        state <= IDLE;
                    end
                end
                STATUS_WORDS: begin
                    if (push && word_index == 4'd5) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Copy the taken packet's words, so that a newer update can take its slot at once
    always_ff @(posedge clk) begin
        if (take) begin
            channel <= chosen_channel;
            macro <= wave_slot_macro[chosen_channel];
            overwritten <= wave_overwritten[chosen_channel] || wave_hit[chosen_channel];
            if (|loop_take) begin
                snapshot[0] <= {4'h5, chosen_channel, 10'd7, loop_index[chosen_channel]};
                snapshot[1] <= loop_end_sample[chosen_channel];
                snapshot[2] <= loop_apply_sample[chosen_channel];
                snapshot[3] <= loop_code_word[chosen_channel];
                snapshot[4] <= loop_carrier_word[chosen_channel];
                snapshot[5] <= loop_dll_rate[chosen_channel];
                snapshot[6] <= loop_carrier_rate[chosen_channel];
                snapshot[7] <= loop_flags[chosen_channel];
            end else begin
                snapshot[0] <= {4'hA, chosen_channel, 10'(LAGS), wave_slot_run_count[chosen_channel]};
                snapshot[1] <= wave_slot_end_sample[chosen_channel];
                snapshot[2] <= wave_slot_result[chosen_channel];
                snapshot[3] <= wave_slot_peak[chosen_channel];
            end
        end else if (current_hit && (state == WAVE_HEAD || state == WAVE_READ)) begin
            overwritten <= 1'b1;
        end
    end

    // Output queue into the stream
    assign pop = out_valid && out_ready;
    assign out_valid = queue_count != 3'd0;
    assign queue_head = queue[read_pointer];
    assign out_data = queue_head[31:0];
    assign out_last = queue_head[32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer] <= {push_last, push_data};
        end
    end

endmodule
