// Testbench reference model

package corr_tb_model;

    import corr_tb_stimulus::*;

    localparam int LAGS = corr_pkg::LAGS;
    localparam int MAX_LAGS = 128;
    localparam int CHANNELS = 4;
    localparam longint unsigned W_LIMIT = 64'hFFFF_FFFF;
    localparam int LATENCY_LIMIT = 3000;
    localparam int MINIMUM_INTERVAL = 1024;

    // Wipe-off table, indexed by theta[31:28]
    localparam int COS_TABLE [16] = '{3, 3, 2, 1, -1, -2, -3, -3, -3, -3, -2, -1, 1, 2, 3, 3};
    localparam int SIN_TABLE [16] = '{1, 2, 3, 3, 3, 3, 2, 1, -1, -2, -3, -3, -3, -3, -2, -1};

    // Top registers of a channel
    localparam int INCOH_COUNT = 0;
    localparam int POWER_SHIFT = 1;
    localparam int RETRACK = 2;
    localparam int TRACK_POINT = 3;
    localparam int DLL_GAIN = 4;
    localparam int FLL_GAIN = 5;
    localparam int CODE_AID = 6;
    localparam int CARRIER_AID = 7;
    localparam int LOOP_CONTROL = 8;
    localparam int LOOP_LOAD = 9;
    localparam string TOP_NAMES [10] = '{"INCOH_COUNT", "POWER_SHIFT", "RETRACK", "TRACK_POINT", "DLL_GAIN",
                                         "FLL_GAIN", "CODE_AID", "CARRIER_AID", "LOOP_CONTROL", "LOOP_LOAD"};

    // Channel registers
    localparam int CONTROL = 'h100;
    localparam int CODE_LENGTH = 'h101;
    localparam int INTERVAL = 'h102;
    localparam int START_CHIP = 'h103;
    localparam int STATUS_CLEAR = 'h104;

    // ch_status bits and top flags
    localparam bit [7:0] STATUS_DROPPED = 8'h01;
    localparam bit [7:0] STATUS_OVERRUN = 8'h02;
    localparam bit [7:0] STATUS_ADDRESS = 8'h04;
    localparam bit [7:0] STATUS_RUNNING = 8'h08;
    localparam bit [7:0] FLAG_TRUNCATED = 8'h01;
    localparam bit [7:0] FLAG_OVERLONG = 8'h02;
    localparam bit [7:0] FLAG_MALFORMED = 8'h04;
    localparam bit [7:0] FLAG_ADDRESS = 8'h08;
    localparam bit [7:0] FLAG_CUT = 8'h10;

    localparam bit [31:0] ABORT_WORD = 32'hF000_0000;

    bit verbose = 0;
    bit failed = 0;

    function automatic void fail(string message);
        if (!failed) begin
            $display("BENCH FAIL: %s", message);
        end
        failed = 1;
        $finish;
    endfunction

    // Bench-wide results
    int latency_max = 0;
    int latency_at_end [longint];
    int last_lag_peaks [longint];
    int count_found = 0;
    int count_minimum = 0;
    int count_edge = 0;
    int count_margin_found = 0;
    int count_boc_minimum = 0;
    int count_overwritten = 0;
    int count_replaced_waves = 0;
    int count_lost = 0;
    int count_dll_updates = 0;
    int count_fll_mid_run = 0;
    int count_waveforms = 0;
    int count_loop_packets = 0;
    int count_load_packets = 0;
    int count_loads_passed = 0;
    int count_order_ties = 0;
    int count_order_reversed = 0;
    int count_clipped_sums = 0;
    int count_saturated_sums = 0;

    // Waveform order across channels
    longint order_sample [$];
    int order_channel [$];

    // Clear the results before each test of a run
    function automatic void clear_results();
        latency_max = 0;
        latency_at_end.delete();
        last_lag_peaks.delete();
        count_found = 0;
        count_minimum = 0;
        count_edge = 0;
        count_margin_found = 0;
        count_boc_minimum = 0;
        count_overwritten = 0;
        count_replaced_waves = 0;
        count_lost = 0;
        count_dll_updates = 0;
        count_fll_mid_run = 0;
        count_waveforms = 0;
        count_loop_packets = 0;
        count_load_packets = 0;
        count_loads_passed = 0;
        count_order_ties = 0;
        count_order_reversed = 0;
        count_clipped_sums = 0;
        count_saturated_sums = 0;
        order_sample.delete();
        order_channel.delete();
    endfunction

    function automatic int scale16(int sum, int shift);
        int scaled;
        scaled = sum >>> shift;
        if (scaled > 32767) begin
            return 32767;
        end
        if (scaled < -32768) begin
            return -32768;
        end
        return scaled;
    endfunction

    function automatic longint unsigned power(int sum_i, int sum_q, int shift);
        longint scaled_i;
        longint scaled_q;
        scaled_i = scale16(sum_i, shift);
        scaled_q = scale16(sum_q, shift);
        return longint'(scaled_i * scaled_i + scaled_q * scaled_q);
    endfunction

    // Values of a flag byte over time
    class flag_history;
        real stamp [$];
        bit [7:0] value [$];

        function new();
            stamp.push_back(0.0);
            value.push_back(8'h00);
        endfunction

        function void set(real now, bit [7:0] new_value);
            if (new_value == value[$]) begin
                return;
            end
            stamp.push_back(now);
            value.push_back(new_value);
        endfunction

        function bit [7:0] current();
            return value[$];
        endfunction

        // True when the value held at some time between from and to
        function bit allows(real from, real to, bit [7:0] seen);
            for (int index = 0; index < value.size(); index++) begin
                real ends;
                ends = (index + 1 < value.size()) ? stamp[index + 1] : 1.0e30;
                if (ends >= from && stamp[index] <= to && value[index] == seen) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        function string held(real from, real to);
            string text;
            text = "";
            for (int index = 0; index < value.size(); index++) begin
                real ends;
                ends = (index + 1 < value.size()) ? stamp[index + 1] : 1.0e30;
                if (ends >= from && stamp[index] <= to) begin
                    text = {text, $sformatf(" %02x", value[index])};
                end
            end
            return text;
        endfunction
    endclass

    flag_history top_flags = new();

    // Writes of one top register, stamped with the global sample count
    class reg_history;
        string name = "";
        longint stamp [$];
        bit [31:0] value [$];

        function new(string register_name);
            name = register_name;
        endfunction

        function void write(longint sample, bit [31:0] new_value);
            stamp.push_back(sample);
            value.push_back(new_value);
        endfunction

        function bit known();
            return value.size() > 0;
        endfunction

        function bit [31:0] latest();
            return value[$];
        endfunction

        // Value used by the work that follows an interval ending at sample last. That work ends within
        // the 750-sample loop latency limit, so a write later than that cannot reach it.
        function bit [31:0] at_interval_end(int channel, longint last);
            int chosen;
            chosen = -1;
            for (int index = 0; index < value.size(); index++) begin
                if (stamp[index] > last - 16 && stamp[index] <= last + 760) begin
                    fail($sformatf("bench: channel %0d %s written at sample %0d, too close to the interval end at %0d",
                                   channel, name, stamp[index], last));
                    return 0;
                end
                if (stamp[index] <= last - 16) begin
                    chosen = index;
                end
            end
            if (chosen < 0) begin
                fail($sformatf("bench: channel %0d %s used at sample %0d before it was written", channel, name, last));
                return 0;
            end
            return value[chosen];
        endfunction
    endclass

    // Times and clk_core cycles of the samples of one reset epoch
    class timeline;
        real time_of [$];
        longint cycle_of [$];
    endclass

    class interval_record;
        int index = 0;
        longint last_sample = 0;
        bit run_end = 0;
        int run = 0;
        int sum_i [MAX_LAGS];
        int sum_q [MAX_LAGS];
        longint unsigned incoherent [MAX_LAGS];
    endclass

    class run_record;
        int index = 0;
        longint last_sample = 0;
        longint unsigned power_sum [MAX_LAGS];
        longint unsigned peak;
        int peak_lag = 0;
        bit found = 0;
        bit minimum = 0;
        bit at_edge = 0;
        int position = 0;
        int margin_passes = 0;
    endclass

    // Leading-edge retracker
    function automatic void retrack(run_record run, int fraction, int rise);
        longint unsigned threshold;
        longint unsigned margin;
        longint unsigned low;
        int lag;
        run.peak = 0;
        run.peak_lag = 0;
        for (int index = 0; index < LAGS; index++) begin
            if (run.power_sum[index] > run.peak) begin
                run.peak = run.power_sum[index];
                run.peak_lag = index;
            end
        end
        threshold = (run.peak * longint'(fraction)) >> 8;
        margin = (run.peak * longint'(rise)) >> 8;
        low = run.power_sum[run.peak_lag];
        run.found = 0;
        run.minimum = 0;
        run.at_edge = 0;
        run.position = 0;
        run.margin_passes = 0;
        lag = run.peak_lag - 1;
        while (lag >= 0) begin
            if (run.power_sum[lag] < threshold) begin
                run.found = 1;
                break;
            end else if (run.power_sum[lag] < low) begin
                low = run.power_sum[lag];
            end else if (run.power_sum[lag] > low + margin) begin
                run.minimum = 1;
                break;
            end else if (run.power_sum[lag] > low) begin
                run.margin_passes++;
            end
            lag--;
        end
        if (!run.found && !run.minimum) begin
            run.at_edge = 1;
        end
        if (run.found) begin
            longint unsigned rise_over;
            longint unsigned step;
            rise_over = threshold - run.power_sum[lag];
            step = run.power_sum[lag + 1] - run.power_sum[lag];
            run.position = 64 * lag + int'((64 * rise_over) / step);
        end
    endfunction

    typedef class chan_model;

    // One run of a channel, from its start to its stop
    class run_context;
        chan_model owner;
        int channel = 0;
        bit [31:0] memory [256];
        bit memory_known [256];
        bit boc = 0;
        bit pilot = 0;
        int spacing = 0;
        int code_length = 0;
        int interval = 0;
        int start_chip = 0;
        int incoh = 0;
        longint start_stamp = 0;
        longint stop_stamp = 0;
        bit stopped = 0;
        bit fixed_words = 0;

        // Partition state
        bit anchored = 0;
        longint s0 = 0;
        longint next_n = 0;
        bit [31:0] theta = 0;
        bit [31:0] fraction = 0;
        int chip = 0;
        bit [31:0] word_code = 0;
        bit [31:0] word_carrier = 0;
        int event_next = 0;
        bit replica [1024];
        int accumulator_i [MAX_LAGS];
        int accumulator_q [MAX_LAGS];
        longint unsigned incoherent [MAX_LAGS];
        interval_record intervals [$];
        run_record runs [$];

        // Loop engine state
        bit engine_started = 0;
        int dll_rate = 0;
        int carrier_rate = 0;
        int code_word = 0;
        int carrier_word = 0;
        bit held = 0;
        int held_i = 0;
        int held_q = 0;
        int next_update = 0;
        int skipped = 0;
        int next_wave = 0;
        longint packet_samples [$];

        function void anchor(longint first_sample);
            bit known;
            s0 = first_sample;
            anchored = 1;
            next_n = 0;
            theta = 0;
            fraction = 0;
            chip = start_chip;
            foreach (replica[index]) begin
                replica[index] = 0;
            end
            foreach (accumulator_i[index]) begin
                accumulator_i[index] = 0;
                accumulator_q[index] = 0;
                incoherent[index] = 0;
            end
            known = 0;
            event_next = 0;
            while (event_next < owner.event_sample.size() && owner.event_sample[event_next] <= s0) begin
                word_code = owner.event_code[event_next];
                word_carrier = owner.event_carrier[event_next];
                known = 1;
                event_next++;
            end
            if (!known) begin
                fail($sformatf("bench: channel %0d started at sample %0d before any loop load reached it", channel, s0));
            end
            if (verbose) begin
                $display("START %0d sample0=%0d", channel, s0);
            end
        endfunction

        function void process_sample(longint n);
            longint sample;
            logic [7:0] raw;
            int sample_i;
            int sample_q;
            int phase;
            int base_i;
            int base_q;
            int word_index;
            bit bit_now;
            bit [32:0] sum;
            sample = s0 + n;
            raw = adc_sample(sample);
            sample_i = signed_nibble(raw[7:4]);
            sample_q = signed_nibble(raw[3:0]);
            phase = int'(theta[31:28]);
            base_i = sample_i * COS_TABLE[phase] + sample_q * SIN_TABLE[phase];
            base_q = sample_q * COS_TABLE[phase] - sample_i * SIN_TABLE[phase];
            word_index = (pilot ? 128 : 0) + chip / 32;
            if (!memory_known[word_index]) begin
                fail($sformatf("bench: channel %0d read code word %0d, which the bench never loaded", channel, word_index));
                return;
            end
            bit_now = memory[word_index][chip % 32] ^ (boc & fraction[31]);
            replica[n % 1024] = bit_now;
            for (int lag = 0; lag < LAGS; lag++) begin
                longint earlier;
                bit bit_then;
                earlier = n - longint'(lag * spacing);
                bit_then = (earlier >= 0) ? replica[earlier % 1024] : 1'b0;
                if (bit_then) begin
                    accumulator_i[lag] -= base_i;
                    accumulator_q[lag] -= base_q;
                end else begin
                    accumulator_i[lag] += base_i;
                    accumulator_q[lag] += base_q;
                end
            end

            // Take the words that step this sample to the next
            while (event_next < owner.event_sample.size() && owner.event_sample[event_next] <= sample) begin
                word_code = owner.event_code[event_next];
                word_carrier = owner.event_carrier[event_next];
                event_next++;
            end
            theta = theta + word_carrier;
            sum = {1'b0, fraction} + {1'b0, word_code};
            fraction = sum[31:0];
            if (sum[32]) begin
                chip = (chip + 1 == code_length) ? 0 : chip + 1;
            end
            if ((n + 1) % interval == 0) begin
                finish_interval(int'((n + 1) / interval) - 1, sample);
            end
        endfunction

        function void finish_interval(int index, longint last);
            interval_record record;
            int shift;
            record = new();
            record.index = index;
            record.last_sample = last;
            record.run_end = (index % incoh) == incoh - 1;
            record.run = index / incoh;
            shift = int'(owner.top[POWER_SHIFT].at_interval_end(channel, last) & 31);
            for (int lag = 0; lag < LAGS; lag++) begin
                longint unsigned lag_power;
                record.sum_i[lag] = accumulator_i[lag];
                record.sum_q[lag] = accumulator_q[lag];
                lag_power = power(accumulator_i[lag], accumulator_q[lag], shift);
                if ((accumulator_i[lag] >>> shift) != scale16(accumulator_i[lag], shift)
                    || (accumulator_q[lag] >>> shift) != scale16(accumulator_q[lag], shift)) begin
                    count_clipped_sums++;
                end
                if (index % incoh == 0) begin
                    incoherent[lag] = lag_power;
                end else begin
                    incoherent[lag] = incoherent[lag] + lag_power;
                    if (incoherent[lag] > W_LIMIT) begin
                        incoherent[lag] = W_LIMIT;
                        count_saturated_sums++;
                    end
                end
                record.incoherent[lag] = incoherent[lag];
                accumulator_i[lag] = 0;
                accumulator_q[lag] = 0;
            end
            intervals.push_back(record);
            if (record.run_end) begin
                run_record run;
                bit [31:0] settings;
                run = new();
                run.index = record.run;
                run.last_sample = last;
                run.power_sum = incoherent;
                settings = owner.top[RETRACK].at_interval_end(channel, last);
                retrack(run, int'(settings[7:0]), int'(settings[15:8]));
                runs.push_back(run);
            end
        endfunction

        // Process samples through interval index; 0 when a loop update or sample is still missing
        function string advance_through(int index);
            longint last_n;
            last_n = longint'(index + 1) * interval - 1;
            while (next_n <= last_n) begin
                int current;
                current = int'(next_n / interval);
                if (current > 0 && next_update < current && !fixed_words) begin
                    return $sformatf("loop update of interval %0d", current - 1);
                end
                if (owner.load_stamp.size() > 0 && s0 + next_n >= owner.load_stamp[0] - 2) begin
                    return "loop-state packet of a LOOP_LOAD";
                end
                if (s0 + next_n >= owner.clock.time_of.size()) begin
                    return $sformatf("sample %0d, which has not been driven", s0 + next_n);
                end
                process_sample(next_n);
                if (failed) begin
                    return "";
                end
                next_n++;
            end
            return "";
        endfunction

        // Process every interval that has ended by the given sample, where the words allow it
        function void advance_available(longint now_sample);
            while (!failed) begin
                int index;
                index = intervals.size();
                if (s0 + longint'(index + 1) * interval + 4 > now_sample) begin
                    return;
                end
                if (advance_through(index) != "") begin
                    return;
                end
            end
        endfunction

        // Loop engine, one coherent interval
        function void loop_update(int index, output bit [31:0] code_out, output bit [31:0] carrier_out,
                                  output bit dll_updated, output bit fll_updated, output int error);
            interval_record record;
            longint last;
            bit [31:0] control;
            bit [31:0] dll_gains;
            bit [31:0] fll_gains;
            bit [31:0] track;
            int code_aid;
            int carrier_aid;
            int shift;
            int tracked;
            int current_i;
            int current_q;
            record = intervals[index];
            last = record.last_sample;
            control = owner.top[LOOP_CONTROL].at_interval_end(channel, last);
            dll_gains = owner.top[DLL_GAIN].at_interval_end(channel, last);
            fll_gains = owner.top[FLL_GAIN].at_interval_end(channel, last);
            track = owner.top[TRACK_POINT].at_interval_end(channel, last);
            code_aid = int'(owner.top[CODE_AID].at_interval_end(channel, last));
            carrier_aid = int'(owner.top[CARRIER_AID].at_interval_end(channel, last));
            shift = int'(owner.top[POWER_SHIFT].at_interval_end(channel, last) & 31);
            if (!engine_started) begin
                engine_started = 1;
                dll_rate = 0;
                carrier_rate = 0;
                held = 0;
                code_word = int'(owner.event_code[$]);
                carrier_word = int'(owner.event_carrier[$]);
            end
            dll_updated = 0;
            fll_updated = 0;
            error = 0;

            // DLL at the end of an incoherent run
            if (record.run_end) begin
                run_record run;
                run = runs[record.run];
                if (control[0] && run.found) begin
                    int proportional;
                    int integral;
                    proportional = int'(dll_gains[15:0]);
                    integral = int'(dll_gains[31:16]);
                    error = run.position - int'(track[12:0]);
                    dll_rate = dll_rate - ((error * integral) >>> 8);
                    code_word = code_aid + dll_rate - ((error * proportional) >>> 8);
                    dll_updated = 1;
                end else begin
                    code_word = code_aid + dll_rate;
                end
            end

            // FLL on the tracked lag
            tracked = int'(track[12:0]) >> 6;
            if (tracked > LAGS - 1) begin
                tracked = LAGS - 1;
            end
            current_i = scale16(record.sum_i[tracked], shift);
            current_q = scale16(record.sum_q[tracked], shift);
            if (control[1] && held) begin
                int cross_product;
                int dot_product;
                int discriminator;
                int proportional;
                int integral;
                proportional = int'(fll_gains[15:0]);
                integral = int'(fll_gains[31:16]);
                cross_product = held_i * current_q - held_q * current_i;
                dot_product = held_i * current_i + held_q * current_q;
                discriminator = (dot_product >= 0 ? cross_product : -cross_product) >>> 16;
                carrier_rate = carrier_rate + ((discriminator * integral) >>> 8);
                carrier_word = carrier_aid + carrier_rate + ((discriminator * proportional) >>> 8);
                fll_updated = 1;
            end else begin
                carrier_word = carrier_aid + carrier_rate;
            end
            held = 1;
            held_i = current_i;
            held_q = current_q;
            code_out = code_word;
            carrier_out = carrier_word;
        endfunction

        // A loop update whose packet is known to be lost
        function void skip_update();
            bit [31:0] code_out;
            bit [31:0] carrier_out;
            bit dll_updated;
            bit fll_updated;
            int error;
            string missing;
            missing = advance_through(next_update);
            if (missing != "") begin
                fail($sformatf("bench: channel %0d cannot skip the lost update of interval %0d before the %s",
                               channel, next_update, missing));
                return;
            end
            loop_update(next_update, code_out, carrier_out, dll_updated, fll_updated, error);
            if (code_out != owner.event_code[$] || carrier_out != owner.event_carrier[$]) begin
                fail($sformatf("bench: channel %0d changed its NCO words in the lost update of interval %0d",
                               channel, next_update));
                return;
            end
            next_update++;
            skipped++;
        endfunction

        function void load(bit [31:0] code_aid, bit [31:0] carrier_aid);
            engine_started = 1;
            dll_rate = 0;
            carrier_rate = 0;
            held = 0;
            code_word = int'(code_aid);
            carrier_word = int'(carrier_aid);
        endfunction
    endclass

    // A channel as the bench has configured it, within one reset epoch
    class chan_model;
        int channel = 0;
        timeline clock;
        bit [31:0] memory [256];
        bit memory_known [256];
        bit [31:0] control = 0;
        bit [31:0] code_length = 0;
        bit [31:0] interval = 0;
        bit [31:0] start_chip = 0;
        bit [3:0] registers_known = 0;
        bit running = 0;
        string code_name = "";
        reg_history top [9];
        flag_history status;
        bit [7:0] sticky = 0;
        longint event_sample [$];
        bit [31:0] event_code [$];
        bit [31:0] event_carrier [$];
        longint load_stamp [$];
        bit [31:0] load_code [$];
        bit [31:0] load_carrier [$];
        run_context context_now;
        run_context context_before;
        bit skip_loop_ok = 0;
        bit skip_wave_ok = 0;
        bit check_lost = 0;
        bit fixed_words = 0;

        function new(int index, timeline samples);
            channel = index;
            clock = samples;
            foreach (memory_known[word]) begin
                memory_known[word] = 0;
            end
            status = new();
            for (int register = 0; register < 9; register++) begin
                top[register] = new(TOP_NAMES[register]);
            end
            check_lost = 1;
        endfunction

        function void set_status(real now);
            status.set(now, sticky | (running ? STATUS_RUNNING : 8'h00));
        endfunction

        // A channel register write as the decoder delivers it
        function void channel_write(int address, bit [31:0] data, longint stamp, real now);
            if (address == CONTROL) begin
                if (running) begin
                    if (!data[0]) begin
                        stop(stamp, now);
                    end
                end else begin
                    control = data;
                    if (data[0]) begin
                        start(stamp, now);
                    end
                end
            end else if (address == STATUS_CLEAR) begin
                sticky = sticky & ~(data[7:0] & (STATUS_DROPPED | STATUS_OVERRUN | STATUS_ADDRESS));
            end else if (address < 'h100 || (address >= CODE_LENGTH && address <= START_CHIP)) begin
                if (running) begin
                    sticky = sticky | STATUS_DROPPED;
                end else if (address < 'h100) begin
                    memory[address] = data;
                    memory_known[address] = 1;
                end else begin
                    case (address)
                        CODE_LENGTH: code_length = data;
                        INTERVAL: interval = data;
                        default: start_chip = data;
                    endcase
                    registers_known[address - CODE_LENGTH] = 1;
                end
            end else begin
                sticky = sticky | STATUS_ADDRESS;
            end
            set_status(now);
        endfunction

        // A top register write; returns 0 for an unknown address
        function bit top_write(int address, bit [31:0] data, longint stamp);
            if (address < LOOP_LOAD) begin
                top[address].write(stamp, data);
                return 1;
            end
            if (address == LOOP_LOAD) begin
                if (!top[CODE_AID].known() || !top[CARRIER_AID].known()) begin
                    fail($sformatf("bench: LOOP_LOAD of channel %0d before its aiding words", channel));
                    return 1;
                end
                load_stamp.push_back(stamp);
                load_code.push_back(top[CODE_AID].latest());
                load_carrier.push_back(top[CARRIER_AID].latest());
                return 1;
            end
            return 0;
        endfunction

        function void start(longint stamp, real now);
            run_context run;
            bit [31:0] incoh_value;
            if (registers_known != 4'b0111) begin
                fail($sformatf("bench: channel %0d started before CODE_LENGTH, INTERVAL and START_CHIP were written", channel));
                return;
            end
            if (!top[INCOH_COUNT].known()) begin
                fail($sformatf("bench: channel %0d started before INCOH_COUNT was written", channel));
                return;
            end
            run = new();
            run.owner = this;
            run.channel = channel;
            run.memory = memory;
            run.memory_known = memory_known;
            run.boc = control[1];
            run.pilot = control[2];
            run.spacing = int'(control[4:3]) + 1;
            run.code_length = (code_length[12:0] == 0) ? 4096 : int'(code_length[12:0]);
            run.interval = (interval[17:0] < 1024) ? 1024 : int'(interval[17:0]);
            run.start_chip = int'(start_chip[11:0]);
            incoh_value = top[INCOH_COUNT].latest();
            run.incoh = (incoh_value[15:0] == 0) ? 1 : int'(incoh_value[15:0]);
            run.start_stamp = stamp;
            run.fixed_words = fixed_words;
            context_before = context_now;
            context_now = run;
            running = 1;
            if (verbose) begin
                $display("CHANNEL %0d code=%s control=0x%02x code_length=%0d interval=%0d start_chip=%0d",
                         channel, code_name, control[4:0], code_length, interval, start_chip);
                $display("TOP %0d incoh_count=%0d power_shift=%0d retrack=0x%04x track_point=%0d dll_gain=0x%08x fll_gain=0x%08x code_aid=0x%08x carrier_aid=0x%08x loop_control=%0d",
                         channel, top[INCOH_COUNT].latest(), top[POWER_SHIFT].latest(), top[RETRACK].latest(),
                         top[TRACK_POINT].latest(), top[DLL_GAIN].latest(), top[FLL_GAIN].latest(),
                         top[CODE_AID].latest(), top[CARRIER_AID].latest(), top[LOOP_CONTROL].latest());
            end
        endfunction

        function void stop(longint stamp, real now);
            running = 0;
            if (context_now != null) begin
                context_now.stopped = 1;
                context_now.stop_stamp = stamp;
            end
            if (verbose) begin
                $display("STOP %0d sample=%0d", channel, stamp);
            end
        endfunction

        function run_context context_of(longint last);
            if (context_now != null) begin
                if (last >= context_now.start_stamp - 1) begin
                    return context_now;
                end
            end
            if (context_before != null) begin
                if (last >= context_before.start_stamp - 1) begin
                    return context_before;
                end
            end
            return null;
        endfunction

        // Words the partition already took past, which a late update would contradict
        function bit passed(longint sample);
            if (context_now == null) begin
                return 0;
            end
            if (!context_now.anchored || context_now.fixed_words) begin
                return 0;
            end
            return sample < context_now.s0 + context_now.next_n;
        endfunction

        // Anchor a run at its first packet, which ends interval first_index
        function void anchor(run_context run, longint last, int first_index);
            longint first_sample;
            first_sample = last - longint'(first_index + 1) * run.interval + 1;
            if (first_sample < run.start_stamp - 1 || first_sample > run.start_stamp + 600) begin
                fail($sformatf("channel %0d: first packet puts sample 0 at %0d, but the start was written at sample %0d",
                               channel, first_sample, run.start_stamp));
                return;
            end
            run.anchor(first_sample);
        endfunction

        function void add_event(longint sample, bit [31:0] code_value, bit [31:0] carrier_value);
            if (event_sample.size() > 0 && sample < event_sample[$]) begin
                fail($sformatf("channel %0d: NCO words take effect at sample %0d, before the previous update at %0d",
                               channel, sample, event_sample[$]));
                return;
            end
            if (passed(sample)) begin
                fail($sformatf("channel %0d: NCO words take effect at sample %0d, which the packets of later intervals had already covered",
                               channel, sample));
                return;
            end
            event_sample.push_back(sample);
            event_code.push_back(code_value);
            event_carrier.push_back(carrier_value);
        endfunction

        // Loop-state packet
        function void check_loop(bit [31:0] words [$]);
            bit [31:0] expected [8];
            bit [31:0] mask [8];
            run_context run;
            longint last;
            longint apply;
            longint delta;
            int index;
            bit dll_updated;
            bit fll_updated;
            int error;
            bit [31:0] code_out;
            bit [31:0] carrier_out;
            string missing;

            count_loop_packets++;
            apply = longint'(words[2]);
            if (words[7][29]) begin
                int answered;
                if (load_stamp.size() == 0) begin
                    fail($sformatf("channel %0d: loop-state packet with load set, but no LOOP_LOAD was sent", channel));
                    return;
                end

                // Find the LOOP_LOAD that the packet answers. Only one with lost set may pass over older ones.
                answered = 0;
                while (answered < load_stamp.size()
                       && (words[3] != load_code[answered] || words[4] != load_carrier[answered])) begin
                    answered++;
                end
                if (answered == load_stamp.size()) begin
                    answered = 0;
                end
                if (answered > 0 && !words[7][28]) begin
                    fail($sformatf("channel %0d: load packet carries the aiding words of LOOP_LOAD %0d of the %0d waiting, with lost clear, so the %0d before it went unanswered",
                                   channel, answered + 1, load_stamp.size(), answered));
                    return;
                end
                count_load_packets++;
                count_loads_passed += answered;
                repeat (answered) begin
                    void'(load_stamp.pop_front());
                    void'(load_code.pop_front());
                    void'(load_carrier.pop_front());
                end
                expected = '{{4'h5, channel[1:0], 10'd7, 16'h0}, 32'h0, 32'h0, load_code[0], load_carrier[0], 32'h0, 32'h0,
                             32'h2000_0000};
                mask = '{32'hFFFF_0000, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                         32'hE000_0000};
                for (int word = 0; word < 8; word++) begin
                    if (((words[word] ^ expected[word]) & mask[word]) != 0) begin
                        fail($sformatf("channel %0d: load packet word %0d is %08x, expected %08x under mask %08x",
                                       channel, word, words[word], expected[word], mask[word]));
                        return;
                    end
                end
                if (apply < load_stamp[0] - 1 || apply > load_stamp[0] + 750) begin
                    fail($sformatf("channel %0d: loaded words take effect at sample %0d, for a LOOP_LOAD written at sample %0d",
                                   channel, apply, load_stamp[0]));
                    return;
                end
                add_event(apply, load_code[0], load_carrier[0]);
                if (context_now != null) begin
                    if (!context_now.stopped) begin
                        context_now.load(load_code[0], load_carrier[0]);
                    end
                end
                void'(load_stamp.pop_front());
                void'(load_code.pop_front());
                void'(load_carrier.pop_front());
                return;
            end

            last = longint'(words[1]);
            run = context_of(last);
            if (run == null) begin
                fail($sformatf("channel %0d: loop-state packet for sample %0d, but the channel was not started", channel, last));
                return;
            end
            if (!run.anchored) begin
                anchor(run, last, 0);
                if (failed) begin
                    return;
                end
            end
            if (run.stopped && last > run.stop_stamp + 2) begin
                fail($sformatf("channel %0d: loop-state packet for an interval ending at %0d, after the stop at %0d",
                               channel, last, run.stop_stamp));
                return;
            end
            delta = last - run.s0 + 1;
            if (delta <= 0 || delta % run.interval != 0) begin
                fail($sformatf("channel %0d: loop-state packet names sample %0d, which ends no interval from sample 0 at %0d",
                               channel, last, run.s0));
                return;
            end
            index = int'(delta / run.interval) - 1;
            if (index < run.next_update) begin
                fail($sformatf("channel %0d: loop-state packet of interval %0d repeated or out of order", channel, index));
                return;
            end
            while (run.next_update < index && !failed) begin
                if (!skip_loop_ok) begin
                    fail($sformatf("channel %0d: loop-state packet of interval %0d is missing", channel, run.next_update));
                    return;
                end
                run.skip_update();
            end
            missing = run.advance_through(index);
            if (failed) begin
                return;
            end
            if (missing != "") begin
                fail($sformatf("channel %0d: interval %0d cannot be computed without the %s", channel, index, missing));
                return;
            end
            run.loop_update(index, code_out, carrier_out, dll_updated, fll_updated, error);
            expected = '{{4'h5, channel[1:0], 10'd7, index[15:0]}, last[31:0], words[2], code_out, carrier_out,
                         run.dll_rate, run.carrier_rate,
                         {dll_updated, fll_updated, 1'b0, run.skipped > 0, 12'h0, error[15:0]}};
            mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                     32'hE000_0000};
            if (check_lost) begin
                mask[7][28] = 1;
            end
            if (dll_updated) begin
                mask[7][15:0] = 16'hFFFF;
            end
            for (int word = 0; word < 8; word++) begin
                if (((words[word] ^ expected[word]) & mask[word]) != 0) begin
                    fail($sformatf("channel %0d: loop-state packet of interval %0d (last sample %0d), word %0d is %08x, expected %08x under mask %08x",
                                   channel, index, last, word, words[word], expected[word], mask[word]));
                    return;
                end
            end
            if (apply <= last || (apply - last) * 4 > LATENCY_LIMIT) begin
                fail($sformatf("channel %0d: words of interval %0d take effect at sample %0d, %0d samples after its last sample %0d (limit %0d cycles)",
                               channel, index, apply, apply - last, last, LATENCY_LIMIT));
                return;
            end
            if (int'(apply - last) * 4 > latency_max) begin
                latency_max = int'(apply - last) * 4;
            end
            if (!latency_at_end.exists(last) || latency_at_end[last] < int'(apply - last) * 4) begin
                latency_at_end[last] = int'(apply - last) * 4;
            end
            add_event(apply, code_out, carrier_out);
            if (words[7][28]) begin
                count_lost++;
            end
            if (dll_updated) begin
                count_dll_updates++;
            end
            if (fll_updated && !dll_updated && !run.intervals[index].run_end) begin
                count_fll_mid_run++;
            end
            run.skipped = 0;
            run.next_update = index + 1;
            run.packet_samples.push_back(last);
        endfunction

        // Waveform packet, complete or cut short by a reset
        function void check_waveform(bit [31:0] words [$], bit complete, real arrival, longint now_sample);
            run_context run;
            run_record record;
            longint last;
            longint delta;
            int index;
            int last_interval;
            bit overwritten;
            bit [31:0] expected;
            bit [31:0] mask;
            interval_record later [$];
            run_record later_runs [$];
            string missing;

            expected = {4'hA, channel[1:0], 10'(LAGS), 16'h0};
            if (((words[0] ^ expected) & 32'hFFFF_0000) != 0) begin
                fail($sformatf("channel %0d: waveform header %08x, expected %08x in bits 31:16", channel, words[0], expected));
                return;
            end
            if (words.size() < 2) begin
                return;
            end
            last = longint'(words[1]);
            run = context_of(last);
            if (run == null) begin
                fail($sformatf("channel %0d: waveform packet for sample %0d, but the channel was not started", channel, last));
                return;
            end
            if (!run.anchored) begin
                anchor(run, last, run.incoh - 1);
                if (failed) begin
                    return;
                end
            end
            if (run.stopped && last > run.stop_stamp + 2) begin
                fail($sformatf("channel %0d: waveform packet for a run ending at %0d, after the stop at %0d",
                               channel, last, run.stop_stamp));
                return;
            end
            delta = last - run.s0 + 1;
            if (delta <= 0 || delta % (longint'(run.interval) * run.incoh) != 0) begin
                fail($sformatf("channel %0d: waveform packet names sample %0d, which ends no run from sample 0 at %0d",
                               channel, last, run.s0));
                return;
            end
            index = int'(delta / (longint'(run.interval) * run.incoh)) - 1;
            if (index < run.next_wave) begin
                fail($sformatf("channel %0d: waveform packet of run %0d repeated or out of order", channel, index));
                return;
            end
            if (index > run.next_wave && !skip_wave_ok) begin
                fail($sformatf("channel %0d: waveform packet of run %0d is missing", channel, run.next_wave));
                return;
            end
            if (words[0][15:0] != index[15:0]) begin
                fail($sformatf("channel %0d: waveform packet of run %0d carries run count %0d", channel, index, words[0][15:0]));
                return;
            end
            if (index > run.next_wave) begin
                count_replaced_waves += index - run.next_wave;
            end
            run.next_wave = index + 1;
            last_interval = (index + 1) * run.incoh - 1;
            missing = run.advance_through(last_interval);
            while (missing != "" && !failed && skip_loop_ok && run.next_update < last_interval) begin
                run.skip_update();
                missing = run.advance_through(last_interval);
            end
            if (failed) begin
                return;
            end
            if (missing != "") begin
                fail($sformatf("channel %0d: waveform of run %0d (last sample %0d) arrived before the %s",
                               channel, index, last, missing));
                return;
            end
            record = run.runs[index];
            overwritten = complete && words[LAGS + 4][31];

            // No later interval, of this run or of a restarted one, can end within the shortest interval
            // after the run's last sample, so none can have written these words before then
            if (overwritten && now_sample <= last + MINIMUM_INTERVAL) begin
                fail($sformatf("channel %0d: waveform of run %0d (last sample %0d) flagged overwritten at sample %0d, before a later run could write it",
                               channel, index, last, now_sample));
                return;
            end

            // Later contents that may have overwritten this run
            if (overwritten) begin
                run.advance_available(now_sample);
                for (int later_index = last_interval + 1; later_index < run.intervals.size(); later_index++) begin
                    later.push_back(run.intervals[later_index]);
                end
                for (int later_index = index + 1; later_index < run.runs.size(); later_index++) begin
                    later_runs.push_back(run.runs[later_index]);
                end
            end

            if (words[0][15:0] != index[15:0]) begin
                fail($sformatf("channel %0d: waveform run count %0d, expected %0d", channel, words[0][15:0], index));
                return;
            end
            for (int word = 2; word < words.size() && word < LAGS + 2; word++) begin
                bit matched;
                matched = words[word] == record.power_sum[word - 2][31:0];
                foreach (later[later_index]) begin
                    matched |= words[word] == later[later_index].incoherent[word - 2][31:0];
                end
                if (!matched) begin
                    fail($sformatf("channel %0d: waveform of run %0d (last sample %0d, overwritten %0d), W[%0d] is %0d, expected %0d",
                                   channel, index, last, overwritten, word - 2, words[word],
                                   record.power_sum[word - 2]));
                    return;
                end
            end
            if (words.size() > LAGS + 2) begin
                bit matched;
                matched = retrack_matches(words[LAGS + 2], record);
                foreach (later_runs[later_index]) begin
                    matched |= retrack_matches(words[LAGS + 2], later_runs[later_index]);
                end
                if (!matched) begin
                    fail($sformatf("channel %0d: waveform of run %0d (last sample %0d), retracker word %08x, expected found %0d minimum %0d edge %0d peak lag %0d position %0d",
                                   channel, index, last, words[LAGS + 2], record.found, record.minimum, record.at_edge,
                                   record.peak_lag, record.position));
                    return;
                end
            end
            if (words.size() > LAGS + 3) begin
                bit matched;
                matched = words[LAGS + 3] == record.peak[31:0];
                foreach (later_runs[later_index]) begin
                    matched |= words[LAGS + 3] == later_runs[later_index].peak[31:0];
                end
                if (!matched) begin
                    fail($sformatf("channel %0d: waveform of run %0d, peak %0d, expected %0d", channel, index,
                                   words[LAGS + 3], record.peak));
                    return;
                end
            end
            if (words.size() > LAGS + 4) begin
                real from;
                from = clock.time_of[last];
                if (!status.allows(from, arrival, words[LAGS + 4][15:8])) begin
                    fail($sformatf("channel %0d: waveform of run %0d carries ch_status %02x, expected one of%s",
                                   channel, index, words[LAGS + 4][15:8], status.held(from, arrival)));
                    return;
                end
                if (!top_flags.allows(from, arrival, words[LAGS + 4][7:0])) begin
                    fail($sformatf("channel %0d: waveform of run %0d carries top flags %02x, expected one of%s",
                                   channel, index, words[LAGS + 4][7:0], top_flags.held(from, arrival)));
                    return;
                end
            end
            if (!complete) begin
                return;
            end

            // Results seen
            count_waveforms++;
            run.packet_samples.push_back(last);
            if (overwritten) begin
                count_overwritten++;
            end
            if (record.found) begin
                count_found++;
                if (record.margin_passes > 0) begin
                    count_margin_found++;
                end
            end
            if (record.minimum) begin
                count_minimum++;
                if (run.boc) begin
                    count_boc_minimum++;
                end
            end
            if (record.at_edge) begin
                count_edge++;
            end
            if (record.peak_lag == LAGS - 1) begin
                if (!last_lag_peaks.exists(last)) begin
                    last_lag_peaks[last] = 0;
                end
                last_lag_peaks[last]++;
            end
            order_check(last);
        endfunction

        function bit retrack_matches(bit [31:0] word, run_record record);
            bit [31:0] expected;
            bit [31:0] mask;
            expected = {record.found, record.minimum, record.at_edge, 6'h0, 7'(record.peak_lag), 2'h0, 14'(record.position)};
            mask = record.found ? 32'hE07F_3FFF : 32'hE07F_0000;
            return ((word ^ expected) & mask) == 0;
        endfunction

        // Runs are dumped in the order they ended, ties by channel number, and their waveforms leave in that order
        function void order_check(longint last);
            for (int index = 0; index < order_sample.size(); index++) begin
                if (order_sample[index] > last
                    || (order_sample[index] == last && order_channel[index] > channel)) begin
                    fail($sformatf("waveform order: channel %0d's run ending at sample %0d left after channel %0d's run ending at sample %0d",
                                   channel, last, order_channel[index], order_sample[index]));
                    return;
                end
            end
            if (order_sample.size() > 0) begin
                if (order_sample[$] == last && order_channel[$] < channel) begin
                    count_order_ties++;
                end
                if (order_sample[$] < last && last - order_sample[$] < 64 && order_channel[$] > channel) begin
                    count_order_reversed++;
                end
            end
            order_sample.push_back(last);
            order_channel.push_back(channel);
            if (order_sample.size() > 64) begin
                void'(order_sample.pop_front());
                void'(order_channel.pop_front());
            end
        endfunction
    endclass

endpackage
