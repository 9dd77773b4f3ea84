// Top-level testbench

`timescale 1ns / 1ps

module corr_tb;

    import corr_tb_stimulus::*;
    import corr_tb_model::*;

    // Starts clk_fab 50 ps after a clk_core rising edge. The two grids slide past each other by
    // 8 ps per us, so no fabric edge crosses a clk_core edge for the first 170 us of a run, which
    // is where the workload times its calibrated starts.
    localparam real FAB_START = 3.62;
    localparam real ADC_DELAY_MIN = 1.5;
    localparam real ADC_DELAY_MAX = 13.0;

    // Ports
    logic clk_core = 0;
    logic rst_n = 1;
    logic adc_clk;
    logic [7:0] adc_data = 0;
    logic clk_fab = 0;
    logic fab_rst_n = 1;
    logic [31:0] cfg_data = 0;
    logic cfg_last = 0;
    logic cfg_valid = 0;
    logic cfg_ready;
    logic [31:0] wav_data;
    logic wav_last;
    logic wav_valid;
    logic wav_ready = 0;
    logic scan_clk = 0;
    logic scan_en = 0;
    logic test_mode = 1;
    logic [9:0] scan_in = 0;
    logic [9:0] scan_out;

    corr_top dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .adc_clk   (adc_clk),
        .adc_data  (adc_data),
        .clk_fab   (clk_fab),
        .fab_rst_n (fab_rst_n),
        .cfg_data  (cfg_data),
        .cfg_last  (cfg_last),
        .cfg_valid (cfg_valid),
        .cfg_ready (cfg_ready),
        .wav_data  (wav_data),
        .wav_last  (wav_last),
        .wav_valid (wav_valid),
        .wav_ready (wav_ready),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    string test_name = "workload";
    int seed = 1;
    real core_period = 7.1428;
    real watchdog_us = 2000.0;
    real watchdog_end = 0.0;

    // clk_fab period from +fab_period_ns. A test may change it, and the clock takes the new period at
    // a rising edge so that the fabric tick keeps its place in the cycle.
    real fab_period = 20.0;
    real fab_period_next = 20.0;
    real run_fab_period = 20.0;

    // Scan held off in every run
    initial begin
        scan_clk = 0;
        scan_en = 0;
        scan_in = '0;
    end

    // clk_core from +period_ns, placed on absolute times so the period does not drift
    longint core_cycles = 0;

    initial begin
        longint half_periods;
        void'($value$plusargs("period_ns=%f", core_period));
        clk_core = 0;
        half_periods = 0;
        forever begin
            real next_edge;
            next_edge = real'(half_periods + 1) * core_period / 2.0;
            #(next_edge - $realtime);
            clk_core = ~clk_core;
            half_periods++;
        end
    end

    always @(posedge clk_core) begin
        core_cycles <= core_cycles + 1;
    end

    // clk_fab, asynchronous, started off the clk_core grid
    initial begin
        void'($value$plusargs("fab_period_ns=%f", fab_period));
        fab_period_next = fab_period;
        run_fab_period = fab_period;
        clk_fab = 0;
        #(FAB_START);
        forever begin
            fab_period = fab_period_next;
            clk_fab = 1;
            #(fab_period / 2.0);
            clk_fab = 0;
            #(fab_period / 2.0);
        end
    end

    // Models of the current reset epoch
    chan_model models [$];
    timeline samples_now;
    int epoch = 0;

    function automatic chan_model channel_model(int channel);
        return models[epoch * CHANNELS + channel];
    endfunction

    function automatic void new_epoch();
        epoch = models.size() / CHANNELS;
        samples_now = new();
        last_read = -1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            chan_model model;
            model = new(channel, samples_now);
            models.push_back(model);
        end
        order_sample.delete();
        order_channel.delete();
    endfunction

    // ADC: sample k is driven after adc_clk edge k, within the input delay window
    longint sample_count = 0;
    bit core_in_reset = 1;
    bit fab_in_reset = 1;

    initial begin
        adc_data = 8'h00;
        forever begin
            @(posedge adc_clk);
            if (!rst_n) begin
                if ($realtime > core_reset_time) begin
                    fail("adc_clk toggled while rst_n was low");
                end
            end else if (!core_in_reset) begin
                longint index;
                real delay;
                index = sample_count;
                sample_count++;
                samples_now.time_of.push_back($realtime);
                samples_now.cycle_of.push_back(core_cycles);
                delay = ADC_DELAY_MIN + 0.01 + real'($urandom_range(0, 11480)) / 1000.0;
                #(delay);
                adc_data = adc_sample(index);
            end
        end
    end

    // Configuration words, with what each one does once it is taken
    typedef enum int {OP_NONE, OP_CHANNEL, OP_TOP, OP_STATUS} operation_t;

    typedef struct {
        bit [31:0] data;
        bit last;
        operation_t operation;
        int channel;
        int address;
        bit [7:0] flags;
        bit no_stall;
        int packet;
    } cfg_word_t;

    cfg_word_t cfg_queue [$];
    int cfg_stall_percent = 0;
    bit cfg_in_packet = 0;
    bit cfg_discard = 0;
    int cfg_accepted_count = 0;
    int cfg_packets = 0;
    real status_requests [$];

    // Output back-pressure
    typedef enum int {WAV_RANDOM, WAV_HELD_LOW, WAV_STALL_IN_WAVEFORM} wav_mode_t;

    wav_mode_t wav_mode = WAV_RANDOM;
    int wav_ready_percent = 0;
    int wav_stall_after = 0;
    bit wav_stalled = 0;
    bit [31:0] rx_words [$];
    int rx_epoch = 0;
    bit rx_cut_allowed = 0;
    int count_aborts = 0;
    int count_status = 0;

    // Reset requests, carried out on the fabric's own tick
    bit request_core_reset = 0;
    bit request_core_release = 0;
    bit request_fab_reset = 0;
    bit request_fab_release = 0;
    real core_reset_time = 0.0;
    bit cut_pending = 0;

    // Calibrated start bursts
    int burst_packet = 0;
    bit burst_waiting = 0;
    real burst_edge_time = 0.0;
    longint burst_sample = 0;
    real burst_phase = 0.0;
    bit place_paths = 0;
    longint path_offset [CHANNELS];
    int path_spacing [CHANNELS];

    event fabric_tick;
    logic cfg_ready_seen = 0;
    logic wav_valid_seen = 0;
    logic wav_last_seen = 0;
    logic [31:0] wav_data_seen = 0;

    function automatic void push_word(bit [31:0] data, bit last, operation_t operation, int channel, int address,
                                      bit [7:0] flags = 8'h00, bit no_stall = 0);
        cfg_word_t word;
        word.data = data;
        word.last = last;
        word.operation = operation;
        word.channel = channel;
        word.address = address;
        word.flags = flags;
        word.no_stall = no_stall;
        word.packet = cfg_packets;
        cfg_queue.push_back(word);
    endfunction

    function automatic bit [31:0] header(int kind, int channel, int address, int count);
        return {kind[3:0], channel[1:0], address[9:0], count[15:0]};
    endfunction

    function automatic void channel_packet(int channel, int address, bit [31:0] data [$], bit no_stall = 0);
        cfg_packets++;
        push_word(header(1, channel, address, data.size()), data.size() == 0, OP_NONE, channel, 0, 8'h00, no_stall);
        foreach (data[index]) begin
            push_word(data[index], index == data.size() - 1, OP_CHANNEL, channel, address + index, 8'h00, no_stall);
        end
    endfunction

    function automatic void top_packet(int channel, int address, bit [31:0] data [$]);
        cfg_packets++;
        push_word(header(2, channel, address, data.size()), data.size() == 0, OP_NONE, channel, 0);
        foreach (data[index]) begin
            push_word(data[index], index == data.size() - 1, OP_TOP, channel, address + index);
        end
    endfunction

    function automatic void status_packet();
        cfg_packets++;
        push_word(header(3, 0, 0, 0), 1, OP_STATUS, 0, 0);
    endfunction

    // A configuration word taken at the edge just passed
    function automatic void cfg_accepted();
        cfg_word_t word;
        real now;
        word = cfg_queue.pop_front();
        now = $realtime;
        cfg_accepted_count++;
        cfg_in_packet = !word.last;
        if (word.packet == burst_packet && burst_waiting) begin
            burst_waiting = 0;
            burst_edge_time = now - 1.0;
            burst_sample = sample_count;
            burst_phase = burst_edge_time - samples_now.time_of[$];
            if (place_paths) begin
                place_workload_paths();
            end
        end
        // Words taken in or after an rst_n that cut their packet never reach the decoder
        if (cfg_discard || core_in_reset) begin
            cfg_discard = !word.last;
            return;
        end
        case (word.operation)
            OP_CHANNEL: channel_model(word.channel).channel_write(word.address, word.data, sample_count, now);
            OP_TOP: begin
                if (!channel_model(word.channel).top_write(word.address, word.data, sample_count)) begin
                    top_flags.set(now, top_flags.current() | FLAG_ADDRESS);
                end
            end
            OP_STATUS: status_requests.push_back(now);
            default: ;
        endcase
        if (word.flags != 0) begin
            top_flags.set(now, top_flags.current() | word.flags);
        end
    endfunction

    // An output word taken at the edge just passed
    function automatic void wav_accepted(bit [31:0] data, bit last);
        if (rx_words.size() == 0) begin
            rx_epoch = epoch;
            rx_cut_allowed = 0;
        end
        rx_words.push_back(data);
        if (last) begin
            finish_packet();
            rx_words.delete();
        end
    endfunction

    function automatic void finish_packet();
        int kind;
        int length;
        bit aborted;
        bit [31:0] words [$];
        string text;
        chan_model model;
        bit [31:0] first;
        int slot;
        first = rx_words[0];
        kind = int'(first[31:28]);
        if (verbose) begin
            text = "PACKET";
            foreach (rx_words[index]) begin
                text = {text, $sformatf(" %08x", rx_words[index])};
            end
            $display("%s", text);
        end
        case (kind)
            'hA: length = LAGS + 5;
            'h5: length = 8;
            'h3: length = 6;
            default: begin
                fail($sformatf("output packet with unknown header %08x", rx_words[0]));
                return;
            end
        endcase
        words = rx_words;
        aborted = words.size() < length && words[$] == ABORT_WORD;
        if (aborted) begin
            if (!rx_cut_allowed) begin
                fail($sformatf("output packet closed by the abort word after %0d words without a reset", words.size() - 1));
                return;
            end
            void'(words.pop_back());
            count_aborts++;
            $display("[%0t] abort word closed a packet cut after %0d words", $time, words.size());
        end else if (words.size() != length) begin
            fail($sformatf("output packet %08x has %0d words, expected %0d", words[0], words.size(), length));
            return;
        end else begin
            check_expectations(words);
        end
        first = words[0];
        slot = rx_epoch * CHANNELS + int'(first[27:26]);
        model = models[slot];
        case (kind)
            'hA: model.check_waveform(words, !aborted, $realtime, sample_count);
            'h5: begin
                if (!aborted) begin
                    model.check_loop(words);
                end
            end
            default: begin
                if (!aborted) begin
                    check_status(words);
                end
            end
        endcase
    endfunction

    // Words that a test expects in one packet, checked ahead of the model
    typedef struct {
        int kind;
        int channel;
        longint last;
        int word;
        bit [31:0] value;
        bit [31:0] mask;
        string what;
        bit seen;
    } expectation_t;

    expectation_t expectations [$];

    function automatic void expect_word(int kind, int channel, longint last, int word, bit [31:0] value, bit [31:0] mask,
                                        string what);
        expectation_t wanted;
        wanted.kind = kind;
        wanted.channel = channel;
        wanted.last = last;
        wanted.word = word;
        wanted.value = value;
        wanted.mask = mask;
        wanted.what = what;
        wanted.seen = 0;
        expectations.push_back(wanted);
    endfunction

    function automatic string retrack_text(bit [31:0] word);
        return $sformatf("found %0d minimum %0d edge %0d, Lp %0d, pos %0d", word[31], word[30], word[29], word[22:16],
                         word[13:0]);
    endfunction

    function automatic void check_expectations(bit [31:0] words [$]);
        foreach (expectations[index]) begin
            expectation_t wanted;
            string detail;
            wanted = expectations[index];
            if (int'(words[0][31:28]) != wanted.kind || int'(words[0][27:26]) != wanted.channel
                || words.size() <= wanted.word || longint'(words[1]) != wanted.last) begin
                continue;
            end

            // Skip load packets, which carry the sample of the latest update
            if (wanted.kind == 'h5 && words[7][29]) begin
                continue;
            end
            expectations[index].seen = 1;
            if (((words[wanted.word] ^ wanted.value) & wanted.mask) != 0) begin
                detail = "";
                if (wanted.kind == 'hA && wanted.word == LAGS + 2) begin
                    detail = $sformatf(", that is %s against %s", retrack_text(words[wanted.word]),
                                       retrack_text(wanted.value));
                end
                fail($sformatf("%s: channel %0d, packet %08x for sample %0d: word %0d is %08x, expected %08x under mask %08x (%s)%s",
                               test_name, wanted.channel, words[0], wanted.last, wanted.word, words[wanted.word],
                               wanted.value, wanted.mask, wanted.what, detail));
                return;
            end
        end
    endfunction

    function automatic void check_status(bit [31:0] words [$]);
        real from;
        real now;
        now = $realtime;
        if (status_requests.size() == 0) begin
            fail("status packet without a status request");
            return;
        end
        from = status_requests.pop_front();
        if (words[0][31:28] != 4'h3 || words[0][25:16] != 10'd5) begin
            fail($sformatf("status header %08x", words[0]));
            return;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (!channel_model(channel).status.allows(from, now, words[1 + channel][7:0])) begin
                fail($sformatf("status packet: channel %0d ch_status %02x, expected one of%s", channel,
                               words[1 + channel][7:0], channel_model(channel).status.held(from, now)));
                return;
            end
        end
        if (!top_flags.allows(from, now, words[5][7:0])) begin
            fail($sformatf("status packet: top flags %02x, expected one of%s", words[5][7:0], top_flags.held(from, now)));
            return;
        end
        top_flags.set(now, 8'h00);
        count_status++;
    endfunction

    // rst_n as the outside world applies it, on the fabric tick or at any other time
    function automatic void assert_core_reset();
        real now;
        now = $realtime;
        rst_n = 0;
        core_in_reset = 1;
        core_reset_time = now;
        cut_pending = 0;
        if (cfg_in_packet) begin
            cfg_discard = 1;
            cut_pending = 1;
        end
        if (rx_words.size() > 0) begin
            rx_cut_allowed = 1;
            cut_pending = 1;
        end
        status_requests.delete();
        top_flags.set(now, 8'h00);
        $display("[%0t] rst_n asserted, cutting %0d configuration and %0d output packets", $time, cfg_in_packet,
                 rx_words.size() > 0);
    endfunction

    function automatic void release_core_reset();
        rst_n = 1;
        core_in_reset = 0;
        sample_count = 0;
        new_epoch();
        if (cut_pending) begin
            top_flags.set($realtime, FLAG_CUT);
        end
        $display("[%0t] rst_n released", $time);
    endfunction

    // Resets as the outside world applies them
    function automatic void apply_resets();
        real now;
        now = $realtime;
        if (request_core_reset) begin
            request_core_reset = 0;
            assert_core_reset();
        end
        if (request_core_release) begin
            request_core_release = 0;
            release_core_reset();
        end
        if (request_fab_reset) begin
            request_fab_reset = 0;
            fab_rst_n = 0;
            fab_in_reset = 1;
            if (cfg_in_packet) begin
                top_flags.set(now, top_flags.current() | FLAG_CUT);
                if (cfg_queue.size() > 0 && cfg_queue[0].operation == OP_CHANNEL && cfg_queue[0].address < 'h100) begin
                    chan_model model;
                    model = channel_model(cfg_queue[0].channel);
                    foreach (model.memory_known[index]) begin
                        model.memory_known[index] = 0;
                    end
                end
            end
            cfg_queue.delete();
            cfg_in_packet = 0;
            cfg_discard = 0;
            cfg_valid = 0;
            rx_words.delete();
            for (int channel = 0; channel < CHANNELS; channel++) begin
                channel_model(channel).skip_loop_ok = 1;
                channel_model(channel).skip_wave_ok = 1;
                channel_model(channel).check_lost = 0;
            end
            $display("[%0t] fab_rst_n asserted", $time);
        end
        if (request_fab_release) begin
            request_fab_release = 0;
            fab_rst_n = 1;
            fab_in_reset = 0;
            $display("[%0t] fab_rst_n released", $time);
        end
    endfunction

    function automatic void drive_fabric();
        if (fab_in_reset) begin
            cfg_valid = 0;
            wav_ready = 0;
            return;
        end

        // Offer the next word, with random idle cycles between words
        if (!cfg_valid) begin
            if (cfg_queue.size() > 0
                && (cfg_queue[0].no_stall || $urandom_range(0, 99) >= cfg_stall_percent)) begin
                cfg_valid = 1;
                cfg_data = cfg_queue[0].data;
                cfg_last = cfg_queue[0].last;
            end
        end

        // Output back-pressure
        case (wav_mode)
            WAV_RANDOM: wav_ready = $urandom_range(0, 99) < wav_ready_percent;
            WAV_HELD_LOW: wav_ready = 0;
            default: begin
                if (rx_words.size() >= wav_stall_after && rx_words.size() > 0 && rx_words[0][31:28] == 4'hA) begin
                    wav_stalled = 1;
                end
                wav_ready = !wav_stalled;
            end
        endcase
    endfunction

    function automatic void sample_fabric();
        cfg_ready_seen = cfg_ready;
        wav_valid_seen = wav_valid;
        wav_last_seen = wav_last;
        wav_data_seen = wav_data;
        if (!core_in_reset && !fab_in_reset) begin
            if ($isunknown(cfg_ready) || $isunknown(wav_valid)) begin
                fail("cfg_ready or wav_valid unknown after reset");
            end
            if (wav_valid && ($isunknown(wav_data) || $isunknown(wav_last))) begin
                fail("wav_data or wav_last unknown while wav_valid is high");
            end
        end
        if (fab_in_reset && (cfg_ready !== 1'b0 || wav_valid !== 1'b0)) begin
            fail("cfg_ready or wav_valid high while fab_rst_n is low");
        end
        if (rst_n === 1'b0 && (cfg_ready !== 1'b0 || wav_valid !== 1'b0)) begin
            fail($sformatf("%s at a clk_fab edge %0.2f ns after rst_n fell (clk_fab %0.2f ns)",
                           (cfg_ready !== 1'b0 && wav_valid !== 1'b0) ? "cfg_ready and wav_valid high"
                           : (cfg_ready !== 1'b0) ? "cfg_ready high" : "wav_valid high",
                           $realtime + 1.0 - core_reset_time, fab_period));
        end
    endfunction

    initial begin
        cfg_valid = 0;
        cfg_data = '0;
        cfg_last = 0;
        wav_ready = 0;
        cfg_ready_seen = 0;
        wav_valid_seen = 0;
        forever begin
            @(posedge clk_fab);
            #1;
            if (cfg_valid && cfg_ready_seen) begin
                cfg_valid = 0;
                cfg_accepted();
            end
            if (wav_ready && wav_valid_seen) begin
                wav_accepted(wav_data_seen, wav_last_seen);
            end
            apply_resets();
            drive_fabric();
            ->fabric_tick;
            #(fab_period - 2.0);
            sample_fabric();
        end
    end

    // Watchdog, about twice each test's own length
    initial begin
        forever begin
            #(5000.0);
            if (watchdog_end > 0.0 && $realtime > watchdog_end) begin
                fail($sformatf("watchdog: test %s still going after %0.0f us", test_name, watchdog_us));
            end
        end
    end

    // Waits
    task automatic wait_fab(int cycles);
        repeat (cycles) @(fabric_tick);
    endtask

    task automatic wait_sample(longint target);
        while (sample_count < target) begin
            @(fabric_tick);
        end
    endtask

    task automatic wait_cfg_idle();
        while (cfg_queue.size() > 0 || cfg_valid) begin
            @(fabric_tick);
        end
        wait_fab(8);
    endtask

    function automatic bit interval_done(chan_model model, int index);
        if (model.context_now == null) begin
            return 0;
        end
        return model.context_now.next_update > index;
    endfunction

    // Wait until the channel has sent loop-state packets through the given interval
    task automatic wait_interval(int channel, int index, string what = "");
        longint limit;
        chan_model model;
        wait_cfg_idle();
        model = channel_model(channel);
        limit = sample_count + 2000;
        while (!interval_done(model, index)) begin
            @(fabric_tick);
            if (model.context_now != null) begin
                if (model.context_now.anchored) begin
                    limit = model.context_now.s0 + longint'(index + 1) * model.context_now.interval + 1500;
                end else begin
                    limit = model.context_now.start_stamp + longint'(index + 1) * model.context_now.interval + 2100;
                end
            end
            if (sample_count > limit) begin
                fail($sformatf("channel %0d: no loop-state packet for interval %0d by sample %0d %s", channel, index,
                               sample_count, what));
                return;
            end
        end
    endtask

    task automatic wait_waveforms(int channel, int count);
        chan_model model;
        longint limit;
        wait_cfg_idle();
        model = channel_model(channel);
        limit = sample_count + 4000;
        while (model.context_now.next_wave < count) begin
            @(fabric_tick);
            if (model.context_now.anchored) begin
                limit = model.context_now.s0 + longint'(count) * model.context_now.interval * model.context_now.incoh + 2500;
            end
            if (sample_count > limit) begin
                fail($sformatf("channel %0d: waveform packet of run %0d did not arrive", channel, count - 1));
                return;
            end
        end
    endtask

    task automatic wait_loads(int channel);
        longint limit;
        limit = sample_count + 800;
        while (channel_model(channel).load_stamp.size() > 0) begin
            @(fabric_tick);
            if (sample_count > limit) begin
                fail($sformatf("channel %0d: no loop-state packet answered LOOP_LOAD", channel));
                return;
            end
        end
    endtask

    task automatic wait_status(int count);
        real limit;
        limit = $realtime + 20000.0;
        while (count_status < count) begin
            @(fabric_tick);
            if ($realtime > limit) begin
                fail("no status packet answered the status request");
                return;
            end
        end
    endtask

    // Channel set-up
    typedef struct {
        string code;
        bit ca;
        bit boc;
        bit pilot;
        int spacing;
        int interval;
        int start_chip;
        int code_length;
        int incoh;
        int shift;
        int fraction;
        int rise;
        int track_point;
        bit [31:0] dll_gain;
        bit [31:0] fll_gain;
        bit [31:0] code_aid;
        bit [31:0] carrier_aid;
        bit [1:0] loop_control;
        real target_lag;
    } setup_t;

    setup_t setups [CHANNELS];

    function automatic setup_t default_setup(string code, bit ca, bit [31:0] carrier_aid);
        setup_t setup;
        setup.code = code;
        setup.ca = ca;
        setup.boc = !ca;
        setup.pilot = 0;
        setup.spacing = 1;
        setup.interval = 1024;
        setup.start_chip = 0;
        setup.code_length = ca ? CA_LENGTH : E1_LENGTH;
        setup.incoh = 1;
        setup.shift = 0;
        setup.fraction = 128;
        setup.rise = 0;
        setup.track_point = 64 * 40;
        setup.dll_gain = {16'd256, 16'd2048};
        setup.fll_gain = {16'd128, 16'd1024};
        setup.code_aid = NOMINAL_CODE_WORD;
        setup.carrier_aid = carrier_aid;
        setup.loop_control = 2'b11;
        setup.target_lag = 40.0;
        return setup;
    endfunction

    function automatic bit [31:0] control_word(int channel, bit run);
        return {27'h0, 2'(setups[channel].spacing - 1), setups[channel].pilot, setups[channel].boc, run};
    endfunction

    // START_CHIP that puts a case path's peak at a lag, as the case folder's README derives it
    function automatic int start_chip_for(longint first_sample, longint delay, int spacing, real lag, int code_length);
        real chips;
        longint chip;
        chips = (real'(first_sample - delay) * 1023.0 + lag * real'(spacing) * 1023.0) / 35000.0;
        chip = longint'($ceil(chips));
        chip = chip % code_length;
        if (chip < 0) begin
            chip += code_length;
        end
        return int'(chip);
    endfunction

    task automatic send_code(int channel);
        bit [31:0] words [$];
        int count;
        if (!corr_tb_stimulus::load_code(setups[channel].code)) begin
            fail(stimulus_error);
            return;
        end
        count = setups[channel].ca ? 32 : 256;
        for (int index = 0; index < count; index++) begin
            words.push_back(code_images[setups[channel].code][index]);
        end
        channel_model(channel).code_name = setups[channel].code;
        channel_packet(channel, 'h000, words);
    endtask

    task automatic write_channel_registers(int channel);
        bit [31:0] words [$];
        words = '{setups[channel].code_length, setups[channel].interval, setups[channel].start_chip};
        channel_packet(channel, CODE_LENGTH, words);
    endtask

    task automatic write_top_registers(int channel, bit with_load);
        bit [31:0] words [$];
        words = '{setups[channel].incoh, setups[channel].shift,
                  {16'h0, 8'(setups[channel].rise), 8'(setups[channel].fraction)},
                  setups[channel].track_point, setups[channel].dll_gain, setups[channel].fll_gain,
                  setups[channel].code_aid, setups[channel].carrier_aid, setups[channel].loop_control};
        if (with_load) begin
            words.push_back(0);
        end
        top_packet(channel, INCOH_COUNT, words);
    endtask

    task automatic configure(int channel, bit with_code = 1);
        if (with_code) begin
            send_code(channel);
        end
        write_channel_registers(channel);
        write_top_registers(channel, 1);
    endtask

    task automatic start(int channel, bit no_stall = 0);
        bit [31:0] words [$];

        // Place the case path's peak near the target lag for a start a few samples from now
        if (setups[channel].target_lag >= 0.0 && case_delay.exists(stream_name)) begin
            setups[channel].start_chip = start_chip_for(sample_count + 8, case_delay[stream_name][channel],
                                                        setups[channel].spacing, setups[channel].target_lag,
                                                        setups[channel].code_length);
            words.push_back(setups[channel].start_chip);
            channel_packet(channel, START_CHIP, words, no_stall);
            words.delete();
        end
        words.push_back(control_word(channel, 1));
        channel_packet(channel, CONTROL, words, no_stall);
    endtask

    task automatic stop(int channel);
        bit [31:0] words [$];
        words.push_back(control_word(channel, 0));
        channel_packet(channel, CONTROL, words);
    endtask

    task automatic configure_all(bit with_code = 1);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            configure(channel, with_code);
        end
        wait_cfg_idle();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_loads(channel);
        end
    endtask

    task automatic status_check(string what);
        int count;
        count = count_status;
        wait_cfg_idle();
        wait_fab(100);
        status_packet();
        wait_status(count + 1);
        $display("[%0t] status packet checked %s", $time, what);
    endtask

    // Power up in test_mode, assert both resets, then leave test_mode 1 ns later. test_mode holds every
    // synchronized reset inactive, so each one falls when it drops. Registers on clk_half and clk_smp
    // need that edge in simulation because their clocks stop in reset, and a synchronizer that starts
    // low would never make one.
    task automatic reset_both();
        core_in_reset = 1;
        fab_in_reset = 1;
        #(1.0);
        rst_n = 0;
        fab_rst_n = 0;
        #(1.0);
        core_reset_time = $realtime;
        test_mode = 0;
        #(99.3);
        request_core_release = 1;
        wait_fab(3);
        request_fab_release = 1;
        wait_fab(2);
    endtask

    task automatic core_reset_pulse(int cycles);
        request_core_reset = 1;
        wait_fab(1);
        wait_fab(cycles);
        request_core_release = 1;
        wait_fab(1);
    endtask

    task automatic print_case(string stream);
        if (verbose) begin
            $display("CASE stream=%s lags=%0d", stream, LAGS);
        end
        $display("[%0t] case %s, %0d lags, test %s, seed %0d", $time, stream, LAGS, test_name, seed);
    endtask

    function automatic void require(bit condition, string message);
        if (!condition) begin
            fail(message);
        end
    endfunction

    // Case paths, from the case folder's cases.json (delay in samples, Doppler in Hz)
    longint case_delay [string][CHANNELS];
    real case_doppler [string][CHANNELS];

    initial begin
        case_delay["e1_four"] = '{2100, 37433, 71250, 104917};
        case_doppler["e1_four"] = '{1250.0, -2500.0, 3750.0, -750.0};
        case_delay["ca_four"] = '{1500, 9812, 18070, 26345};
        case_doppler["ca_four"] = '{-1000.0, 2250.0, -3500.0, 500.0};
        case_delay["ca_dip"] = '{3000, 11800, 20300, 29050};
        case_doppler["ca_dip"] = '{750.0, -1500.0, 2750.0, -250.0};
        case_delay["e1_sidelobe"] = '{5000, 0, 0, 0};
        case_doppler["e1_sidelobe"] = '{-2000.0, 0.0, 0.0, 0.0};
    end

    // Sustained workload: four channels, loops closed, one update with every interval ending together
    localparam int ALIGNED_LENGTH = 4096;
    real calibrated_phase = 0.0;

    function automatic void place_workload_paths();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            path_t path;
            longint first;
            first = burst_sample + path_offset[channel];
            end_paths(setups[channel].code, sample_count);
            path.code = setups[channel].code;
            path.amplitude = 1.2;
            path.delay = real'(first) + (real'(LAGS - 1) + 0.25) * real'(path_spacing[channel]);
            path.doppler_hz = case_doppler["e1_four"][channel];
            path.phase_deg = 40.0 * channel;
            path.first_sample = sample_count;
            path.end_sample = 64'h7FFF_FFFF_FFFF_FFFF;
            add_path(path);
        end
        if (stimulus_failed) begin
            fail(stimulus_error);
        end
    endfunction

    // Send the four starts back to back; with match set, at the fabric phase of the calibration
    task automatic burst_start(bit match);
        real period4;
        wait_cfg_idle();
        period4 = 4.0 * core_period;
        if (match) begin
            forever begin
                real next_edge;
                real phase;
                real difference;
                @(fabric_tick);
                next_edge = $realtime - 1.0 + 2.0 * fab_period;
                phase = next_edge - samples_now.time_of[$];
                phase = phase - $floor(phase / period4) * period4;
                difference = phase - calibrated_phase;
                if (difference > period4 / 2.0) begin
                    difference -= period4;
                end
                if (difference < -period4 / 2.0) begin
                    difference += period4;
                end
                if (difference < 1.4 && difference > -1.4) begin
                    break;
                end
            end
        end
        burst_packet = cfg_packets + 1;
        burst_waiting = 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            bit [31:0] words [$];
            words.push_back(control_word(channel, 1));
            channel_packet(channel, CONTROL, words, 1);
        end
        while (burst_waiting) begin
            @(fabric_tick);
        end
        $display("[%0t] start burst taken at sample %0d, fabric edge %0.3f ns after adc_clk", $time, burst_sample,
                 burst_phase);
    endtask

    task automatic run_workload();
        longint offsets [CHANNELS];
        longint largest;
        longint aligned_end;
        real worst_ratio;
        bit aligned;
        if (!select_stream("ca_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("workload (ca_four with four synthesized E1 paths)");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            path_t path;
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].pilot = channel % 2;
            setups[channel].spacing = channel + 1;
            setups[channel].shift = 1;
            setups[channel].fraction = 0;
            setups[channel].rise = 255;
            setups[channel].track_point = 64 * (LAGS - 3);
            setups[channel].target_lag = -1.0;
            path_spacing[channel] = channel + 1;
            if (!corr_tb_stimulus::load_code(setups[channel].code)) begin
                fail(stimulus_error);
                return;
            end
            path.code = setups[channel].code;
            path.amplitude = 1.2;
            path.delay = 3000.0 + 20000.0 * channel;
            path.doppler_hz = case_doppler["e1_four"][channel];
            path.phase_deg = 40.0 * channel;
            path.first_sample = 0;
            path.end_sample = 64'h7FFF_FFFF_FFFF_FFFF;
            add_path(path);
        end
        configure_all();
        $display("[%0t] workload: four channels configured", $time);

        // Calibrate the start offsets of the four channels
        burst_start(0);
        calibrated_phase = burst_phase;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 0, "(calibration)");
            offsets[channel] = channel_model(channel).context_now.s0 - burst_sample;
        end
        largest = 0;
        foreach (offsets[channel]) begin
            if (offsets[channel] > largest) begin
                largest = offsets[channel];
            end
        end
        $display("[%0t] workload: start offsets %0d %0d %0d %0d samples", $time, offsets[0], offsets[1], offsets[2],
                 offsets[3]);

        // Restart with lengths that end the first intervals together, peaks just past the last lag.
        // The aligned interval is 4,096 samples long because over 1,024 samples (30 chips) the
        // cross-correlation of the other channels' paths can outgrow the wanted peak.
        aligned = 0;
        for (int attempt = 0; attempt < 4 && !aligned && !failed; attempt++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                stop(channel);
            end
            wait_cfg_idle();
            wait_fab(200);
            for (int channel = 0; channel < CHANNELS; channel++) begin
                setups[channel].interval = ALIGNED_LENGTH + int'(largest - offsets[channel]);
                path_offset[channel] = offsets[channel];
                write_channel_registers(channel);
                write_top_registers(channel, 1);
            end
            wait_cfg_idle();
            for (int channel = 0; channel < CHANNELS; channel++) begin
                wait_loads(channel);
            end
            place_paths = 1;
            burst_start(1);
            place_paths = 0;
            aligned = 1;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                wait_interval(channel, 0, "(aligned start)");
                if (channel_model(channel).context_now.s0 != burst_sample + offsets[channel]) begin
                    aligned = 0;
                end
            end

            // Take a start that missed as the new calibration
            if (!aligned) begin
                largest = 0;
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    offsets[channel] = channel_model(channel).context_now.s0 - burst_sample;
                    if (offsets[channel] > largest) begin
                        largest = offsets[channel];
                    end
                end
                calibrated_phase = burst_phase;
                $display("[%0t] workload: start offsets %0d %0d %0d %0d did not repeat the calibration, trying again",
                         $time, offsets[0], offsets[1], offsets[2], offsets[3]);
            end
        end
        require(aligned, "bench: the four interval ends could not be aligned");
        if (failed) begin
            return;
        end
        aligned_end = burst_sample + largest + ALIGNED_LENGTH - 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_waveforms(channel, 1);
        end
        require(count_order_ties >= CHANNELS - 1, "workload: the tied interval ends were not dumped in channel order");
        require(last_lag_peaks.exists(aligned_end) && last_lag_peaks[aligned_end] == CHANNELS,
                $sformatf("workload: not every peak of the intervals ending at sample %0d is at lag %0d", aligned_end,
                          LAGS - 1));
        $display("[%0t] workload: four intervals ended at sample %0d with peaks at lag %0d, latency %0d cycles",
                 $time, aligned_end, LAGS - 1, latency_at_end[aligned_end]);

        // Track with the leading-edge retracker
        for (int channel = 0; channel < CHANNELS; channel++) begin
            bit [31:0] words [$];
            words.push_back({16'h0, 8'd32, 8'd128});
            top_packet(channel, RETRACK, words);
        end
        for (int index = 1; index <= 4; index++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                wait_interval(channel, index, "(tracking)");
            end
            $display("[%0t] workload: interval %0d of four channels checked", $time, index);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_waveforms(channel, 5);
        end
        require(count_dll_updates >= CHANNELS, "workload: the DLL never updated");

        // Figures
        worst_ratio = 0.0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            run_context run;
            longint last;
            real ratio;
            run = channel_model(channel).context_now;
            last = run.s0 + longint'(run.next_update) * run.interval - 1;
            ratio = real'(samples_now.cycle_of[last + 1] - samples_now.cycle_of[run.s0]) / real'(last - run.s0 + 1);
            if (ratio > worst_ratio) begin
                worst_ratio = ratio;
            end
        end
        $display("FIGURE cycles_per_sample %0.3f", worst_ratio);
        $display("FIGURE loop_latency_cycles %0d", latency_max);
    endtask

    // Interval lengths: 1,024, 1,030, 10,000 and 140,000 samples together
    task automatic run_intervals();
        int lengths [CHANNELS] = '{1024, 1030, 10000, 140000};
        int shifts [CHANNELS] = '{0, 0, 0, 7};
        path_t path;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].pilot = channel % 2;
            setups[channel].spacing = channel + 1;
            setups[channel].interval = lengths[channel];
            setups[channel].shift = shifts[channel];
            setups[channel].track_point = 64 * 45;
        end
        setups[0].incoh = 4;
        setups[3].boc = 0;

        // Strengthen channel 2's path until its sums saturate to 16 bits and its incoherent sum to 32.
        // The phase puts both I and Q of the main lobe and of its negative side lobes past the limits.
        setups[2].incoh = 5;
        path.code = setups[2].code;
        path.amplitude = 6.0;
        path.delay = real'(case_delay["e1_four"][2]);
        path.doppler_hz = case_doppler["e1_four"][2];
        path.phase_deg = 10.0;
        path.first_sample = 0;
        path.end_sample = 64'h7FFF_FFFF_FFFF_FFFF;
        add_path(path);
        configure_all();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        wait_cfg_idle();
        $display("[%0t] intervals: started at 1024, 1030, 10000 and 140000 samples", $time);
        wait_interval(2, 0, "(10,000 samples)");
        $display("[%0t] intervals: first 10,000-sample interval checked", $time);
        wait_interval(3, 0, "(140,000 samples)");
        wait_waveforms(3, 1);
        $display("[%0t] intervals: 140,000-sample interval checked", $time);
        wait_interval(0, 135);
        wait_interval(1, 134);
        wait_interval(2, 13);
        require(count_fll_mid_run > 0, "intervals: no FLL update inside an incoherent run");
        require(count_dll_updates > 0, "intervals: the DLL never updated");
        require(count_clipped_sums > 0, "intervals: no coherent sum was clipped to 16 bits");
        require(count_saturated_sums > 0, "intervals: no incoherent sum saturated");
        $display("[%0t] intervals: %0d lags clipped to 16 bits, %0d incoherent sums saturated", $time, count_clipped_sums,
                 count_saturated_sums);
        $display("[%0t] intervals: DLL once per run and FLL every interval seen", $time);
    endtask

    // Every spacing with C/A codes, BOC on and off, and a short INTERVAL read as 1,024
    task automatic run_codes();
        if (!select_stream("ca_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("ca_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("ca_prn%0d", channel + 1), 1,
                                            carrier_word(case_doppler["ca_four"][channel]));
            setups[channel].spacing = channel + 1;
            setups[channel].track_point = 64 * 45;
        end
        configure_all();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 2);
            wait_waveforms(channel, 3);
        end
        $display("[%0t] codes: C/A at spacings 1 to 4 checked", $time);

        // Second pass: spacings reversed, BOC on two channels
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stop(channel);
        end
        wait_cfg_idle();
        wait_fab(100);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel].spacing = CHANNELS - channel;
            setups[channel].boc = channel % 2 == 0;
        end
        setups[3].interval = 700;
        setups[3].track_point = 64 * (LAGS + 20);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            write_channel_registers(channel);
            write_top_registers(channel, 1);
        end
        wait_cfg_idle();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_loads(channel);
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 2);
            wait_waveforms(channel, 3);
        end
        $display("[%0t] codes: C/A with BOC, reversed spacings, INTERVAL 700 read as 1,024 and TRACK_POINT past the last lag checked",
                 $time);
    endtask

    // Leading-edge dips, with and without a rise margin
    task automatic run_retrack();
        if (!select_stream("ca_dip")) begin
            fail(stimulus_error);
            return;
        end
        print_case("ca_dip");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("ca_prn%0d", channel + 1), 1,
                                            carrier_word(case_doppler["ca_dip"][channel]));
            setups[channel].incoh = 8;
            setups[channel].rise = (channel % 2 == 0) ? 0 : 40;
            setups[channel].track_point = 64 * 40;
        end
        configure_all();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_waveforms(channel, 2);
            wait_interval(channel, 15);
        end
        require(count_minimum > 0, "retrack: no walk ended at a minimum with a rise margin of 0");
        require(count_margin_found > 0, "retrack: no walk passed a dip within the rise margin");
        require(count_fll_mid_run > 0, "retrack: no FLL update inside an incoherent run");
        $display("[%0t] retrack: %0d found (%0d past a dip), %0d minimum", $time, count_found, count_margin_found,
                 count_minimum);
    endtask

    // BOC side lobe ahead of the main lobe
    task automatic run_sidelobe();
        if (!select_stream("e1_sidelobe")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_sidelobe");
        case_delay["e1_sidelobe"] = '{5000, 40100, 75333, 110777};
        case_doppler["e1_sidelobe"] = '{-2000.0, 1000.0, -3250.0, 2500.0};
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_sidelobe"][channel]));
            setups[channel].pilot = channel >= 2;
            setups[channel].incoh = 4;
            setups[channel].fraction = 8;
            setups[channel].track_point = 64 * 40;
        end
        configure_all();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_waveforms(channel, 2);
            wait_interval(channel, 7);
        end
        require(count_boc_minimum > 0, "sidelobe: no walk stopped at the null before a BOC side lobe");
        $display("[%0t] sidelobe: %0d walks stopped before the side lobe, %0d found", $time, count_boc_minimum,
                 count_found);
    endtask

    // Each reset alone in mid-traffic, and an access in the first cycle after each
    task automatic wait_words(int first, int count);
        while (cfg_accepted_count < first + count) begin
            @(fabric_tick);
        end
    endtask

    // Stop the output stream inside a waveform packet, long enough for the hub to stall behind it
    task automatic stall_waveform();
        wav_stalled = 0;
        wav_stall_after = 20;
        wav_mode = WAV_STALL_IN_WAVEFORM;
        while (!wav_stalled) begin
            @(fabric_tick);
        end
        wait_fab(40);
    endtask

    task automatic run_resets();
        bit [31:0] words [$];
        int first;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].loop_control = 2'b00;
            setups[channel].track_point = 64 * 45;
        end
        channel_model(0).fixed_words = 1;
        channel_model(1).fixed_words = 1;
        configure(0);
        configure(1);
        wait_cfg_idle();
        wait_loads(0);
        wait_loads(1);
        start(0);
        start(1);
        wait_interval(0, 1);
        wait_interval(1, 1);

        // rst_n while a code load and a waveform packet are both half done. The code words are status
        // request headers, so any of them that the decoder takes after the reset answers with a packet.
        stall_waveform();
        first = cfg_accepted_count;
        words.delete();
        repeat (256) begin
            words.push_back(header(3, 0, 0, 0));
        end
        channel_packet(3, 'h000, words);
        wait_words(first, 100);
        require(cfg_in_packet && wav_stalled, "resets: the code load or the waveform packet ended before rst_n");
        $display("[%0t] resets: rst_n with a code load and a waveform packet in progress", $time);
        core_reset_pulse(20);
        wait_fab(10);
        wav_stalled = 0;
        wav_mode = WAV_RANDOM;
        wait_cfg_idle();
        wait_fab(50);
        require(count_aborts == 1, "resets: the packet cut by rst_n was not closed with the abort word");
        status_check("after rst_n: cut flag set, channels reset");

        // Recover, then fab_rst_n in the middle of a code load
        channel_model(0).fixed_words = 1;
        channel_model(1).fixed_words = 1;
        configure(0);
        configure(1);
        write_channel_registers(3);
        write_top_registers(3, 1);
        wait_cfg_idle();
        wait_loads(0);
        wait_loads(1);
        wait_loads(3);
        start(0);
        start(1);
        wait_interval(0, 0);
        wait_interval(1, 0);
        $display("[%0t] resets: channels recovered after rst_n", $time);

        // The hub is left in the middle of a waveform packet, which the top must drop after the reset
        stall_waveform();
        first = cfg_accepted_count;
        send_code(3);
        wait_words(first, 100);
        require(cfg_in_packet && wav_stalled, "resets: the code load or the waveform packet ended before fab_rst_n");
        $display("[%0t] resets: fab_rst_n with a code load and a waveform packet in progress", $time);
        request_fab_reset = 1;
        wav_stalled = 0;
        wav_mode = WAV_RANDOM;
        wait_fab(10);
        status_packet();
        request_fab_release = 1;
        wait_status(count_status + 1);
        $display("[%0t] resets: status request in the first cycle after fab_rst_n answered", $time);

        // Reload the cut code and run it
        configure(3);
        wait_cfg_idle();
        wait_loads(3);
        start(3);
        wait_interval(3, 1);
        wait_interval(0, 3);
        wait_interval(1, 3);
        $display("[%0t] resets: code reloaded after fab_rst_n and checked", $time);

        // rst_n between packets, with a status request waiting for the first cycle after it
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel != 2) begin
                stop(channel);
            end
        end
        wait_cfg_idle();
        wait_fab(150);
        request_core_reset = 1;
        wait_fab(15);
        status_packet();
        wait_fab(5);
        request_core_release = 1;
        wait_status(count_status + 1);
        $display("[%0t] resets: status request offered through rst_n answered after it", $time);
    endtask

    // Back-pressure long enough to overwrite waveforms and replace loop-state packets
    task automatic run_backpressure();
        longint hold_end;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].loop_control = 2'b00;
            setups[channel].spacing = 2;
            setups[channel].track_point = 64 * 45;
            channel_model(channel).fixed_words = 1;
            channel_model(channel).skip_loop_ok = 1;
            channel_model(channel).skip_wave_ok = 1;
        end
        configure_all();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 1);
        end
        wav_mode = WAV_HELD_LOW;
        hold_end = sample_count + 2500;
        $display("[%0t] backpressure: wav_ready held low until sample %0d", $time, hold_end);
        wait_sample(hold_end);
        wav_mode = WAV_RANDOM;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 7);
            wait_waveforms(channel, 7);
        end
        require(count_overwritten > 0, "backpressure: no waveform packet was flagged overwritten");
        require(count_lost > 0, "backpressure: no loop-state packet was flagged lost");
        require(count_replaced_waves > 0, "backpressure: no waiting waveform packet was replaced by a newer run");
        $display("[%0t] backpressure: %0d waveforms overwritten, %0d replaced, %0d loop-state packets after a lost one", $time,
                 count_overwritten, count_replaced_waves, count_lost);
    endtask

    // Unknown channel addresses one bit away from CONTROL and from INTERVAL
    localparam int CONTROL_NEIGHBOURS [6] = '{'h108, 'h110, 'h120, 'h140, 'h180, 'h300};
    localparam int INTERVAL_NEIGHBOURS [7] = '{'h106, 'h10A, 'h112, 'h122, 'h142, 'h182, 'h302};

    // Malformed, truncated and overlong packets, unknown addresses and status requests
    task automatic run_packets();
        bit [31:0] words [$];
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].spacing = 2;
            setups[channel].track_point = 64 * 45;
        end
        status_check("after reset");
        configure_all();

        // Unknown kinds
        cfg_packets++;
        push_word(header(0, 1, 'h100, 2), 0, OP_NONE, 1, 0);
        push_word(32'h1, 0, OP_NONE, 1, 0);
        push_word(32'h1, 1, OP_NONE, 1, 0, FLAG_MALFORMED);
        cfg_packets++;
        push_word(header(7, 0, 0, 0), 1, OP_NONE, 0, 0, FLAG_MALFORMED);

        // Truncated: two of three channel registers, and a top write with no data at all
        setups[1].code_length = 0;
        setups[1].interval = 700;
        cfg_packets++;
        push_word(header(1, 1, CODE_LENGTH, 3), 0, OP_NONE, 1, 0);
        push_word(32'h0, 0, OP_CHANNEL, 1, CODE_LENGTH);
        push_word(32'd700, 1, OP_CHANNEL, 1, INTERVAL, FLAG_TRUNCATED);
        cfg_packets++;
        push_word(header(2, 1, RETRACK, 2), 1, OP_NONE, 1, 0, FLAG_TRUNCATED);

        // Overlong: two top registers written, the rest discarded
        setups[1].incoh = 2;
        setups[1].shift = 1;
        cfg_packets++;
        push_word(header(2, 1, INCOH_COUNT, 2), 0, OP_NONE, 1, 0);
        push_word(32'd2, 0, OP_TOP, 1, INCOH_COUNT);
        push_word(32'd1, 0, OP_TOP, 1, POWER_SHIFT);
        push_word(32'hFFFF, 0, OP_NONE, 1, 0);
        push_word(32'h3FFF, 1, OP_NONE, 1, 0, FLAG_OVERLONG);

        // Overlong: a channel write with no data words, not marked last
        cfg_packets++;
        push_word(header(1, 2, CONTROL, 0), 0, OP_NONE, 2, 0, FLAG_OVERLONG);
        push_word(32'h1, 1, OP_NONE, 2, 0);

        // Unknown addresses, among them those one bit away from INTERVAL, to a stopped channel
        words = '{32'h1};
        top_packet(2, 'h0A, words);
        channel_packet(2, 'h105, words);
        words = '{32'd2000};
        foreach (INTERVAL_NEIGHBOURS[index]) begin
            channel_packet(2, INTERVAL_NEIGHBOURS[index], words);
        end

        // A channel write without data
        words.delete();
        channel_packet(0, CONTROL, words);
        status_check("with every top flag and ch_status.address set");
        status_check("with the top flags cleared by the last status packet");
        words = '{{24'h0, STATUS_ADDRESS}};
        channel_packet(2, STATUS_CLEAR, words);
        status_check("after STATUS_CLEAR");

        // Run the channels on what the packets left behind
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 1);
        end

        // CONTROL while running takes only the run bit
        words = '{control_word(0, 1) ^ 32'h2};
        channel_packet(0, CONTROL, words);

        // Stops at the unknown addresses one bit away from CONTROL, to a running channel
        words = '{32'h0};
        foreach (CONTROL_NEIGHBOURS[index]) begin
            channel_packet(3, CONTROL_NEIGHBOURS[index], words);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 3);
            wait_waveforms(channel, 2);
        end
        status_check("with four channels running");
        $display("[%0t] packets: truncated, overlong and malformed packets left the expected registers", $time);
    endtask

    // Requests that meet on one resource
    task automatic run_contention();
        bit [31:0] words [$];
        int order [CHANNELS] = '{2, 0, 3, 1};
        int more_orders [3][CHANNELS] = '{'{0, 1, 2, 3}, '{1, 3, 0, 2}, '{3, 2, 1, 0}};
        int index;
        longint last;
        run_context before_stop;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].spacing = 2;
            setups[channel].track_point = 64 * 45;
        end
        configure_all();

        // Staggered starts, so the intervals end in the order 2, 0, 3, 1
        foreach (order[position]) begin
            start(order[position]);
            wait_cfg_idle();
            wait_fab(2);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, 1);
            wait_waveforms(channel, 2);
        end
        require(count_order_reversed > 0, "contention: no dump came before a lower-numbered channel's");
        $display("[%0t] contention: staggered interval ends dumped in the order 2, 0, 3, 1", $time);

        // Code load and register write to a running channel
        words = '{32'h0, 32'h0, 32'h0, 32'h0};
        channel_packet(3, 'h000, words);
        words = '{32'd2048};
        channel_packet(3, INTERVAL, words);
        status_check("with writes to a running channel dropped");
        words = '{{24'h0, STATUS_DROPPED}};
        channel_packet(3, STATUS_CLEAR, words);

        // Processor override during tracking, written between two updates
        index = channel_model(0).context_now.next_update;
        last = channel_model(0).context_now.s0 + longint'(index + 1) * 1024 - 1;
        wait_sample(last + 780);
        setups[0].code_aid = NOMINAL_CODE_WORD + 32'd4000;
        setups[0].carrier_aid = setups[0].carrier_aid + 32'd900;
        words = '{setups[0].code_aid, setups[0].carrier_aid, 32'd3, 32'd0};
        top_packet(0, CODE_AID, words);
        wait_loads(0);
        $display("[%0t] contention: LOOP_LOAD override of channel 0 during tracking", $time);

        // Stop and restart channel 1 while its dump waits behind the others
        index = channel_model(1).context_now.next_update;
        last = channel_model(1).context_now.s0 + longint'(index + 1) * 1024 - 1;
        wait_sample(last + 120);
        before_stop = channel_model(1).context_now;
        stop(1);
        start(1);
        wait_interval(1, 1, "(after restart)");
        foreach (before_stop.packet_samples[position]) begin
            require(before_stop.packet_samples[position] != last,
                    "contention: channel 1 sent a packet for the interval cancelled by its stop");
        end
        require(before_stop.next_update == index && before_stop.next_wave == index,
                "contention: channel 1 sent a packet for the interval cancelled by its stop");
        $display("[%0t] contention: stop with a waiting dump cancelled interval %0d of channel 1", $time, index);

        // Stop and restart channel 2 while its dump streams
        index = channel_model(2).context_now.next_update;
        last = channel_model(2).context_now.s0 + longint'(index + 1) * 1024 - 1;
        wait_sample(last + 70);
        before_stop = channel_model(2).context_now;
        stop(2);
        start(2);
        wait_interval(2, 1, "(after restart)");
        require(before_stop.next_update == index && before_stop.next_wave == index,
                "contention: channel 2 sent a packet for the interval cancelled by its stop");
        $display("[%0t] contention: stop during a dump cancelled interval %0d of channel 2", $time, index);

        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, channel_model(channel).context_now.next_update + 1);
        end
        status_check("after the contention cases");

        // Restart in three more orders. With the first order, each pair of channels has then waited
        // for a dump grant behind the first channel both ways round.
        foreach (more_orders[round]) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                stop(channel);
            end
            wait_cfg_idle();
            wait_fab(200);
            for (int position = 0; position < CHANNELS; position++) begin
                start(more_orders[round][position]);
                wait_cfg_idle();
                wait_fab(2);
            end
            for (int channel = 0; channel < CHANNELS; channel++) begin
                wait_interval(channel, 0);
                wait_waveforms(channel, 1);
            end
            $display("[%0t] contention: staggered interval ends dumped in the order %0d, %0d, %0d, %0d", $time,
                     more_orders[round][0], more_orders[round][1], more_orders[round][2], more_orders[round][3]);
        end
    endtask

    // Stops swept through the work that follows an interval end, on four staggered channels. The
    // offsets run from 20 to 176 samples after the interval's last sample, across the drain, dump,
    // walk-back and loop update of a lone channel, which take about 130 samples. The first round of
    // each channel measures how far sample 0 lies after the start is taken, so the later rounds can
    // stop behind interval 0 without waiting for its packets.
    localparam int STOP_ROUNDS = 10;
    run_context stopped_runs [$];
    int stopped_intervals [$];

    task automatic stop_sweep(int channel);
        longint delay;
        delay = 0;

        // Stagger the channels, so that each one's work after an interval end has the hub to itself
        wait_sample(sample_count + 300 * channel);
        for (int round = 0; round < STOP_ROUNDS && !failed; round++) begin
            run_context run;
            longint last;
            int target;
            int offset;
            offset = 20 + 4 * (CHANNELS * round + channel);
            start(channel, 1);
            while (!channel_model(channel).running) begin
                @(fabric_tick);
            end
            run = channel_model(channel).context_now;
            if (round == 0) begin
                wait_interval(channel, 0, "(stop sweep)");
                delay = run.s0 - run.start_stamp;
                target = 1;
                last = run.s0 + 2 * longint'(run.interval) - 1;
            end else begin
                target = 0;
                last = run.start_stamp + delay + longint'(run.interval) - 1;
            end
            wait_sample(last + offset);
            stop(channel);
            stopped_runs.push_back(run);
            stopped_intervals.push_back(target);
            wait_sample(last + offset + 160);
        end
        $display("[%0t] stops: channel %0d stopped %0d to %0d samples after an interval end", $time, channel,
                 20 + 4 * channel, 20 + 4 * (CHANNELS * (STOP_ROUNDS - 1) + channel));
    endtask

    task automatic run_stops();
        int cancelled;
        int completed;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].spacing = 2;
            setups[channel].track_point = 64 * 45;
        end
        configure_all();
        fork
            stop_sweep(0);
            stop_sweep(1);
            stop_sweep(2);
            stop_sweep(3);
        join
        if (failed) begin
            return;
        end

        // Every stopped run either finished its last interval or sent nothing for it
        wait_fab(500);
        cancelled = 0;
        completed = 0;
        foreach (stopped_runs[index]) begin
            if (stopped_runs[index].next_update > stopped_intervals[index]) begin
                completed++;
            end else begin
                cancelled++;
            end
        end
        $display("[%0t] stops: %0d stops cancelled the interval's update, %0d came after it", $time, cancelled,
                 completed);
        require(cancelled > 0 && completed > 0, "stops: the sweep did not reach both sides of the loop update");
        status_check("after the stop sweep");
    endtask

    // Four channels at the shortest interval, started together, with every walk-back running to lag 0.
    // The hub must request each bank within the 4,096 cycles before the next swap, so the status
    // packet must show no overrun.
    localparam int SHORTEST_INTERVALS = 8;

    task automatic run_shortest();
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].pilot = channel % 2;
            setups[channel].spacing = 2;
            setups[channel].fraction = 0;
            setups[channel].rise = 255;
            setups[channel].track_point = 64 * 45;
            setups[channel].target_lag = LAGS - 4;
        end
        configure_all();

        // Start back to back, so the four interval ends fall within a few samples of each other
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel, 1);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_interval(channel, SHORTEST_INTERVALS - 1);
            wait_waveforms(channel, SHORTEST_INTERVALS);
        end
        require(count_edge >= CHANNELS * SHORTEST_INTERVALS,
                $sformatf("shortest: only %0d walk-backs reached lag 0", count_edge));
        status_check("with four channels at the shortest interval, no overrun");
        $display("[%0t] shortest: %0d intervals of four channels at 1,024 samples, worst loop latency %0d of 4,096 cycles",
                 $time, SHORTEST_INTERVALS, latency_max);
    endtask

    // Peak at the last lag with the largest lower sum at lag 0. With START_CHIP 0 and a code word of
    // 2^32 - 1, sample n >= 1 uses chip n - 1, and the code holds two -1 chips that interval 2 reaches at
    // samples 100 and 300 of the interval. A sample (3k, k) gives the baseband (10k, 0) at carrier phase 0,
    // so lag L sums 10 (S - 2 t(L)), where S sums k over the interval and t(L) sums the two samples that
    // meet a -1 chip at lag L.
    localparam int LAST_LAG_INTERVAL = 2;
    localparam int LAST_LAG_SUM = 12;
    localparam int LAST_LAG_CHIP_SAMPLES [2] = '{100, 300};
    localparam int LAST_LAG_FILL = 500;

    function automatic int last_lag_amplitude(int lag);
        case (lag)
            0: return 18;
            1: return 14;
            2: return 10;
            LAGS - 4: return 8;
            LAGS - 3: return 12;
            LAGS - 2: return 16;
            LAGS - 1: return 20;
            default: return 6;
        endcase
    endfunction

    task automatic run_last_lag();
        bit [31:0] code [$];
        int pattern [1024];
        int total;
        longint first;
        longint last;
        longint unsigned peak;
        longint unsigned threshold;
        longint unsigned below;
        longint unsigned above;
        int position;
        bit [31:0] retrack_word;
        run_context run;
        string missing;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four, silenced, with set samples in interval 2");
        silence_from(last_read + 1);

        // Set up channel 0 with the DLL alone, carrier word 0 and a chip per sample
        setups[0] = default_setup("two_chips", 0, 32'h0);
        setups[0].boc = 0;
        setups[0].code_length = 4096;
        setups[0].fraction = 100;
        setups[0].rise = 255;
        setups[0].track_point = 64 * (LAGS - 3);
        setups[0].code_aid = 32'hFFFF_FFFF;
        setups[0].loop_control = 2'b01;
        setups[0].target_lag = -1.0;
        for (int index = 0; index < 128; index++) begin
            code.push_back(32'h0);
        end
        foreach (LAST_LAG_CHIP_SAMPLES[index]) begin
            int chip;
            chip = LAST_LAG_INTERVAL * 1024 + LAST_LAG_CHIP_SAMPLES[index] - 1;
            code[chip / 32][chip % 32] = 1'b1;
        end
        channel_packet(0, 'h000, code);
        write_channel_registers(0);
        write_top_registers(0, 1);
        wait_cfg_idle();
        wait_loads(0);
        start(0);
        wait_interval(0, 0, "(last lag)");
        run = channel_model(0).context_now;
        first = run.s0 + LAST_LAG_INTERVAL * 1024;
        last = first + 1023;
        require(first > last_read + 100, "bench: interval 2 began before its samples could be set");
        if (failed) begin
            return;
        end

        // Build the samples of interval 2, t(L) at the two chips and then a fill that brings the sum to S
        foreach (pattern[index]) begin
            pattern[index] = 0;
        end
        total = 0;
        for (int lag = 0; lag < LAGS; lag++) begin
            int share;
            share = (LAST_LAG_SUM - last_lag_amplitude(lag)) / 2;
            pattern[LAST_LAG_CHIP_SAMPLES[0] + lag] = share >>> 1;
            pattern[LAST_LAG_CHIP_SAMPLES[1] + lag] = share - (share >>> 1);
            total += share;
        end
        for (int index = LAST_LAG_FILL; total != LAST_LAG_SUM; index++) begin
            pattern[index] = (LAST_LAG_SUM - total > 0) ? 2 : -2;
            total += pattern[index];
        end
        foreach (pattern[index]) begin
            int level_i;
            int level_q;
            level_i = 3 * pattern[index];
            level_q = pattern[index];
            set_sample(first + index, {level_i[3:0], level_q[3:0]});
        end
        if (stimulus_failed) begin
            fail(stimulus_error);
            return;
        end

        // Work out the retracker word that the stated sums give
        peak = 100 * last_lag_amplitude(LAGS - 1) * last_lag_amplitude(LAGS - 1);
        threshold = (peak * longint'(setups[0].fraction)) >> 8;
        below = 100 * last_lag_amplitude(LAGS - 3) * last_lag_amplitude(LAGS - 3);
        above = 100 * last_lag_amplitude(LAGS - 2) * last_lag_amplitude(LAGS - 2);
        position = 64 * (LAGS - 3) + int'((64 * (threshold - below)) / (above - below));
        retrack_word = {1'b1, 2'b00, 6'h0, 7'(LAGS - 1), 2'h0, 14'(position)};
        expect_word('hA, 0, last, LAGS + 2, retrack_word, 32'hE07F_3FFF,
                    $sformatf("found, Lp %0d, pos %0d", LAGS - 1, position));
        expect_word('h5, 0, last, 7, 32'h8000_0000, 32'h8000_0000, "DLL updated");
        $display("[%0t] last_lag: samples %0d to %0d set, expecting found, Lp %0d, pos %0d", $time, first, last,
                 LAGS - 1, position);

        // Check the sums that the samples give before the packets arrive
        wait_sample(last + 8);
        missing = run.advance_through(LAST_LAG_INTERVAL);
        if (missing != "") begin
            fail($sformatf("bench: interval %0d of channel 0 cannot be computed without the %s", LAST_LAG_INTERVAL,
                           missing));
            return;
        end
        for (int lag = 0; lag < LAGS; lag++) begin
            longint unsigned wanted;
            wanted = 100 * last_lag_amplitude(lag) * last_lag_amplitude(lag);
            if (run.runs[LAST_LAG_INTERVAL].power_sum[lag] != wanted) begin
                fail($sformatf("bench: the set samples give W[%0d] = %0d, not %0d", lag,
                               run.runs[LAST_LAG_INTERVAL].power_sum[lag], wanted));
                return;
            end
        end
        $display("[%0t] last_lag: W[%0d] = %0d, W[%0d] = %0d, W[0] = %0d as built", $time, LAGS - 1,
                 run.runs[LAST_LAG_INTERVAL].power_sum[LAGS - 1], LAGS - 2, run.runs[LAST_LAG_INTERVAL].power_sum[LAGS - 2],
                 run.runs[LAST_LAG_INTERVAL].power_sum[0]);

        wait_interval(0, LAST_LAG_INTERVAL, "(last lag)");
        wait_waveforms(0, LAST_LAG_INTERVAL + 1);
        foreach (expectations[index]) begin
            require(expectations[index].seen, $sformatf("last_lag: no packet carried the %s word for sample %0d",
                                                        expectations[index].what, last));
        end
        $display("[%0t] last_lag: peak at lag %0d found at pos %0d and the DLL updated", $time, LAGS - 1, position);
    endtask

    // Switch clk_fab to another period at its next rising edge
    task automatic set_fab_period(real period);
        if (period == fab_period) begin
            return;
        end
        fab_period_next = period;
        wait_fab(2);
        $display("[%0t] clk_fab period %0.2f ns", $time, period);
    endtask

    // rst_n alone, seen at the fabric ports, at several clk_fab periods
    task automatic run_core_reset();
        bit [31:0] words [$];
        int first;
        int count;
        real periods [2] = '{50.0, 40.0};
        int cycles [2] = '{9, 8};
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four, no channel running");
        cfg_stall_percent = 0;

        // Send status requests back to back through rst_n, which falls 5.78 ns after a clk_fab edge
        set_fab_period(20.05);
        wav_ready_percent = 70;
        first = cfg_accepted_count;
        repeat (120) begin
            status_packet();
        end
        wait_words(first, 40);
        @(fabric_tick);
        #(4.78);
        assert_core_reset();
        #(10.0 * core_period);
        release_core_reset();
        count = count_status;
        wait_cfg_idle();
        wait_fab(200);
        require(count_status > count, "core_reset: no status request was answered after rst_n");
        $display("[%0t] core_reset: status requests through rst_n at 20.05 ns, %0d answered after it", $time,
                 count_status - count);

        // Drop the requests that were merged with others, so the next flags are judged from their own request
        status_requests.delete();

        // Offer a top write to an unknown address and a status request in the cycle in which rst_n falls
        wav_ready_percent = 100;
        foreach (periods[index]) begin
            set_fab_period(periods[index]);
            wait_cfg_idle();
            wait_fab(50);
            count = count_status;
            words = '{32'h1};
            top_packet(0, 'h0A, words);
            status_packet();
            request_core_reset = 1;
            @(fabric_tick);
            #(cycles[index] * core_period);
            release_core_reset();
            wait_status(count + 1);
            $display("[%0t] core_reset: top write offered as rst_n fell for %0d clk_core cycles at %0.0f ns answered with the address flag",
                     $time, cycles[index], periods[index]);
        end

        // Pulse rst_n between two clk_fab edges with the output drained, after which nothing may leave
        set_fab_period(100.0);
        wait_cfg_idle();
        count = count_status;
        words = '{32'h1};
        top_packet(0, 'h0A, words);
        status_packet();
        wait_status(count + 1);
        wait_fab(20);
        @(fabric_tick);
        #(14.0);
        assert_core_reset();
        #(10.0 * core_period);
        release_core_reset();
        wait_fab(100);
        require(count_status == count + 1 && rx_words.size() == 0, "core_reset: output after rst_n with nothing requested");
        $display("[%0t] core_reset: rst_n between two edges at 100 ns left nothing to send", $time);

        set_fab_period(run_fab_period);
        status_check("after rst_n alone at 20.05, 50, 40 and 100 ns");
    endtask

    // LOOP_LOADs to a stopped channel that meet while another channel's dump, walk and update are under way.
    // A load waits only while the engine serves an earlier request, so the rounds step the writes across the
    // 32 samples before the running channel's new words take effect. The pairs rotate the running and the
    // stopped channel, so that every channel has its loads merged once. The first pair steps by 4 samples,
    // the others by 8.
    localparam int LOAD_PAIRS = 4;
    localparam int LOAD_WINDOW = 32;

    task automatic run_loop_loads();
        int running_channels [LOAD_PAIRS] = '{1, 2, 3, 0};
        int target_channels [LOAD_PAIRS] = '{3, 0, 1, 2};
        int pair_rounds [LOAD_PAIRS] = '{8, 4, 4, 4};
        int loads;
        int latency;
        int packets;
        int passed_over;
        run_context run;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].track_point = 64 * 45;
        end
        configure_all();
        loads = 0;
        for (int pair = 0; pair < LOAD_PAIRS; pair++) begin
            int running;
            int target;
            int pair_passed;
            running = running_channels[pair];
            target = target_channels[pair];
            pair_passed = count_loads_passed;

            // Start the running channel and measure its update latency
            start(running);
            wait_interval(running, 0);
            run = channel_model(running).context_now;
            latency = latency_at_end[run.s0 + run.interval - 1] / 4;
            $display("[%0t] loop_loads: channel %0d's words take effect %0d samples after its interval end", $time,
                     running, latency);
            cfg_stall_percent = 0;
            wav_ready_percent = 100;

            for (int round = 0; round < pair_rounds[pair]; round++) begin
                longint last;
                int offset;
                last = run.s0 + longint'(round + 2) * run.interval - 1;
                offset = latency - LOAD_WINDOW + round * LOAD_WINDOW / pair_rounds[pair];
                wait_sample(last + offset);
                packets = count_load_packets;
                passed_over = count_loads_passed;

                // Write CODE_AID, CARRIER_AID, LOOP_CONTROL and LOOP_LOAD four times, each time with other aiding words
                for (int write = 0; write < 4; write++) begin
                    bit [31:0] words [$];
                    loads++;
                    setups[target].code_aid = NOMINAL_CODE_WORD + 32'd1000 * loads;
                    setups[target].carrier_aid = carrier_word(100.0 * loads);
                    words = '{setups[target].code_aid, setups[target].carrier_aid, 32'd0, 32'd0};
                    top_packet(target, CODE_AID, words);
                end
                wait_cfg_idle();
                wait_loads(target);
                $display("[%0t] loop_loads: four LOOP_LOADs of channel %0d written from %0d samples after channel %0d's interval end at %0d answered by %0d packets, %0d passed over with lost set",
                         $time, target, offset, running, last, count_load_packets - packets,
                         count_loads_passed - passed_over);
            end
            wait_interval(running, pair_rounds[pair] + 1);
            require(count_loads_passed > pair_passed,
                    $sformatf("loop_loads: no LOOP_LOAD of channel %0d arrived while another of its channel waited", target));

            // Stop the running channel, which is a target in a later pair
            if (pair < LOAD_PAIRS - 1) begin
                stop(running);
                wait_cfg_idle();
                wait_fab(200);
            end
        end
    endtask

    // Four channels a quarter interval apart, with the output too slow for their packets, so that waiting
    // waveform packets are replaced. The packets need about 30% of the clk_fab cycles.
    localparam int ORDER_INTERVALS = 80;
    localparam int ORDER_READY_PERCENT = 18;

    task automatic run_packet_order();
        longint finish;
        if (!select_stream("e1_four")) begin
            fail(stimulus_error);
            return;
        end
        print_case("e1_four");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            setups[channel] = default_setup($sformatf("e1_standin%0d", channel + 1), 0,
                                            carrier_word(case_doppler["e1_four"][channel]));
            setups[channel].loop_control = 2'b00;
            setups[channel].spacing = 2;
            setups[channel].track_point = 64 * 45;
            channel_model(channel).fixed_words = 1;
            channel_model(channel).skip_loop_ok = 1;
            channel_model(channel).skip_wave_ok = 1;
        end
        configure_all();

        // Start a quarter interval apart
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start(channel, 1);
            wait_cfg_idle();
            wait_sample(sample_count + 240);
        end
        wav_ready_percent = ORDER_READY_PERCENT;
        finish = sample_count + longint'(ORDER_INTERVALS) * 1024;
        $display("[%0t] packet_order: wav_ready high in %0d%% of the cycles until sample %0d", $time,
                 ORDER_READY_PERCENT, finish);
        for (int step = 1; step <= 4; step++) begin
            wait_sample(finish - longint'(4 - step) * ORDER_INTERVALS * 256);
            $display("[%0t] packet_order: %0d waveforms checked, %0d replaced", $time, count_waveforms,
                     count_replaced_waves);
        end

        // Wait for an update of the interval now running, since replaced loop-state packets leave gaps
        wav_ready_percent = 100;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            run_context run;
            run = channel_model(channel).context_now;
            wait_interval(channel, int'((sample_count - run.s0) / run.interval));
        end
        require(count_replaced_waves >= CHANNELS, "packet_order: too few waiting waveform packets were replaced");
        $display("[%0t] packet_order: %0d waveforms left in the order their runs ended, %0d replaced", $time,
                 count_waveforms, count_replaced_waves);
    endtask

    // Stop every channel, drain the output and reset both domains, so that the next test of a run starts
    // as after power-up
    task automatic restart();
        int quiet;
        set_fab_period(run_fab_period);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stop(channel);
        end
        wait_cfg_idle();
        wav_mode = WAV_RANDOM;
        wav_ready_percent = 100;
        quiet = 0;
        while (quiet < 300) begin
            @(fabric_tick);
            quiet = (wav_valid_seen || rx_words.size() > 0) ? 0 : quiet + 1;
        end
        request_core_reset = 1;
        request_fab_reset = 1;
        wait_fab(12);
        request_core_release = 1;
        wait_fab(3);
        request_fab_release = 1;
        wait_fab(2);
    endtask

    task automatic run_test(string name);
        case (name)
            "workload": run_workload();
            "intervals": run_intervals();
            "codes": run_codes();
            "retrack": run_retrack();
            "sidelobe": run_sidelobe();
            "resets": run_resets();
            "backpressure": run_backpressure();
            "packets": run_packets();
            "contention": run_contention();
            "stops": run_stops();
            "shortest": run_shortest();
            "last_lag": run_last_lag();
            "core_reset": run_core_reset();
            "loop_loads": run_loop_loads();
            "packet_order": run_packet_order();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // A run holds one test, or several separated by commas, each after a reset of both domains
    initial begin
        string list;
        string names [$];
        int from;
        list = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", list));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        from = 0;
        for (int index = 0; index <= list.len(); index++) begin
            if (index == list.len() || list[index] == ",") begin
                names.push_back(list.substr(from, index - 1));
                from = index + 1;
            end
        end
        new_epoch();
        foreach (names[position]) begin
            test_name = names[position];
            watchdog_us = (test_name == "intervals") ? 8000.0 : (test_name == "packet_order") ? 5000.0 : 2000.0;
            void'($value$plusargs("watchdog_us=%f", watchdog_us));
            watchdog_end = $realtime + watchdog_us * 1000.0;
            if (position == 0) begin
                cfg_stall_percent = 20;
                wav_mode = WAV_RANDOM;
                wav_ready_percent = 85;
                reset_both();
            end else begin
                restart();
                cfg_stall_percent = 20;
                wav_mode = WAV_RANDOM;
                wav_ready_percent = 85;
                count_aborts = 0;
                expectations.delete();
                clear_results();
            end
            $display("[%0t] reset released, test %s", $time, test_name);
            run_test(test_name);
            if (failed) begin
                break;
            end
            $display("[%0t] %0d waveform and %0d loop-state packets checked, worst loop latency %0d cycles",
                     $time, count_waveforms, count_loop_packets, latency_max);
            $display("[%0t] walks ended %0d found, %0d minimum, %0d edge", $time, count_found, count_minimum,
                     count_edge);
            $display("[%0t] test %s passed", $time, test_name);
        end
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
