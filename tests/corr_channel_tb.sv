// Partition testbench

`timescale 1ns / 1ps

module corr_channel_tb;

    localparam int LAGS = corr_pkg::LAGS;
    localparam int HISTORY = 512;

    // Limits in clk_core cycles
    // A snapshot must be drained within one 64-sample window, before the next one loads.
    localparam int START_LIMIT = 16;
    localparam int STATUS_LIMIT = 4;
    localparam int DRAIN_LIMIT = 4 * 64;

    // Channel registers
    localparam int CONTROL = 'h100;
    localparam int CODE_LENGTH = 'h101;
    localparam int INTERVAL = 'h102;
    localparam int START_CHIP = 'h103;
    localparam int STATUS_CLEAR = 'h104;

    // ch_status bits
    localparam bit [7:0] DROPPED = 8'h01;
    localparam bit [7:0] OVERRUN = 8'h02;
    localparam bit [7:0] ADDRESS = 8'h04;
    localparam bit [7:0] RUNNING = 8'h08;

    // Wipe-off table, indexed by theta[31:28]
    localparam int COS_TABLE [16] = '{3, 3, 2, 1, -1, -2, -3, -3, -3, -3, -2, -1, 1, 2, 3, 3};
    localparam int SIN_TABLE [16] = '{1, 2, 3, 3, 3, 3, 2, 1, -1, -2, -3, -3, -3, -3, -2, -1};

    // E1 chip rate at 35 MS/s, in 2^-32 chip per sample
    localparam bit [31:0] E1_CODE_WORD = 32'd125535758;

    // Ports
    logic clk_core = 0;
    logic rst_n = 1;
    logic [1:0] ch_phase = 0;
    logic smp_valid = 0;
    logic [3:0] smp_i = 0;
    logic [3:0] smp_q = 0;
    logic reg_valid = 0;
    logic [9:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    logic nco_valid = 0;
    logic [31:0] nco_carrier = 0;
    logic [31:0] nco_code = 0;
    logic dump_start = 0;
    logic dump_ready;
    logic dump_valid;
    logic dump_last;
    logic [6:0] dump_lag;
    logic [31:0] dump_i;
    logic [31:0] dump_q;
    logic [7:0] ch_status;
    logic scan_en = 0;
    logic test_mode = 0;
    logic [1:0] scan_in = 0;
    logic [1:0] scan_out;

    corr_channel dut (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .ch_phase    (ch_phase),
        .smp_valid   (smp_valid),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .reg_valid   (reg_valid),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .nco_valid   (nco_valid),
        .nco_carrier (nco_carrier),
        .nco_code    (nco_code),
        .dump_start  (dump_start),
        .dump_ready  (dump_ready),
        .dump_valid  (dump_valid),
        .dump_last   (dump_last),
        .dump_lag    (dump_lag),
        .dump_i      (dump_i),
        .dump_q      (dump_q),
        .ch_status   (ch_status),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    string test_name = "random";
    int seed = 1;
    real core_period = 7.1428;
    bit failed = 0;

    function automatic void fail(string message);
        if (!failed) begin
            $display("[%0t] BENCH FAIL: %s", $time, message);
        end
        failed = 1;
        $finish;
    endfunction

    // clk_core from +period_ns
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // Sums of one coherent interval
    class interval_sums;
        int run = 0;
        int index = 0;
        longint last_cycle = 0;
        int sum_i [LAGS];
        int sum_q [LAGS];
    endclass

    // A request that the partition has taken
    class dump_request;
        interval_sums bank = null;
        longint take_cycle = 0;
        bit behind = 0;
    endclass

    // Cycle count and reset state
    longint cycle = 0;
    int phase_count = 0;
    bit in_reset = 0;
    longint release_cycle = -1;
    bit reset_seen = 0;

    // Registers as the partition holds them
    bit [31:0] memory [256];
    bit [31:0] control_value = 0;
    bit [31:0] length_value = 0;
    bit [31:0] interval_value = 0;
    bit [31:0] start_value = 0;
    bit [31:0] word_code = 0;
    bit [31:0] word_carrier = 0;
    bit running = 0;
    bit [7:0] sticky = 0;
    int run_count = 0;

    // State of the running channel
    bit boc = 0;
    bit pilot = 0;
    int spacing = 1;
    int code_length = 4096;
    int interval = 1024;
    longint taken = 0;
    bit [31:0] theta = 0;
    bit [31:0] fraction = 0;
    int chip = 0;
    bit replica [HISTORY];
    int accumulator_i [LAGS];
    int accumulator_q [LAGS];

    // Banks between the last sample and the stream
    interval_sums merging [$];
    interval_sums waiting_bank = null;
    longint drain_cycles = -1;
    bit ready_now = 0;
    bit ready_next = 0;
    longint ready_settle = -1;

    // Streams
    dump_request requests [$];
    dump_request streaming = null;
    longint stream_first = 0;
    longint stream_end = -1;
    longint start_cycles = -1;
    int streams = 0;
    int overruns = 0;
    int ignored_requests = 0;
    int swap_requests = 0;
    int queued_streams = 0;

    // ch_status, each change seen a fixed delay after the edge that causes it
    longint status_cycle [$];
    bit [7:0] status_value [$];
    bit [7:0] status_now = 0;
    longint status_delay = -1;

    // Figures
    longint rise_cycles [$];
    longint dump_cycles = 0;

    function automatic int signed_nibble(bit [3:0] value);
        return (value >= 8) ? int'(value) - 16 : int'(value);
    endfunction

    function automatic bit [7:0] status_expected();
        return sticky | (running ? RUNNING : 8'h00);
    endfunction

    function automatic void push_status(longint edge_cycle);
        bit [7:0] last;
        last = (status_value.size() > 0) ? status_value[$] : status_now;
        if (status_expected() != last) begin
            status_cycle.push_back(edge_cycle);
            status_value.push_back(status_expected());
        end
    endfunction

    function automatic void start_run();
        running = 1;
        run_count++;
        boc = control_value[1];
        pilot = control_value[2];
        spacing = int'(control_value[4:3]) + 1;
        code_length = (length_value[12:0] == 0) ? 4096 : int'(length_value[12:0]);
        interval = (interval_value[17:0] < 1024) ? 1024 : int'(interval_value[17:0]);
        chip = int'(start_value[11:0]);
        taken = 0;
        theta = 0;
        fraction = 0;
        foreach (accumulator_i[lag]) begin
            accumulator_i[lag] = 0;
            accumulator_q[lag] = 0;
        end
        merging.delete();
    endfunction

    function automatic void stop_run();
        running = 0;
        merging.delete();
        waiting_bank = null;
        ready_next = 0;
    endfunction

    // Replica bit of the next sample
    function automatic bit replica_now();
        return memory[(pilot ? 128 : 0) + chip / 32][chip % 32] ^ (boc & fraction[31]);
    endfunction

    function automatic bit replica_before(int delay);
        longint earlier;
        earlier = taken - longint'(delay);
        if (earlier < 0) begin
            return 0;
        end
        return (delay == 0) ? replica_now() : replica[earlier % HISTORY];
    endfunction

    // One sample taken by a running channel
    function automatic void take_sample(bit [3:0] raw_i, bit [3:0] raw_q);
        int sample_i;
        int sample_q;
        int phase;
        int base_i;
        int base_q;
        bit [32:0] sum;
        sample_i = signed_nibble(raw_i);
        sample_q = signed_nibble(raw_q);
        phase = int'(theta[31:28]);
        base_i = sample_i * COS_TABLE[phase] + sample_q * SIN_TABLE[phase];
        base_q = sample_q * COS_TABLE[phase] - sample_i * SIN_TABLE[phase];
        replica[taken % HISTORY] = replica_now();
        for (int lag = 0; lag < LAGS; lag++) begin
            longint earlier;
            earlier = taken - longint'(lag * spacing);
            if (earlier >= 0 && replica[earlier % HISTORY]) begin
                accumulator_i[lag] -= base_i;
                accumulator_q[lag] -= base_q;
            end else begin
                accumulator_i[lag] += base_i;
                accumulator_q[lag] += base_q;
            end
        end
        theta = theta + word_carrier;
        sum = {1'b0, fraction} + {1'b0, word_code};
        fraction = sum[31:0];
        if (sum[32]) begin
            chip = (chip + 1 == code_length) ? 0 : chip + 1;
        end
        taken++;
        if (taken % interval == 0) begin
            interval_sums done;
            done = new();
            done.run = run_count;
            done.index = int'(taken / interval) - 1;
            done.last_cycle = cycle;
            done.sum_i = accumulator_i;
            done.sum_q = accumulator_q;
            merging.push_back(done);
            foreach (accumulator_i[lag]) begin
                accumulator_i[lag] = 0;
                accumulator_q[lag] = 0;
            end
        end
    endfunction

    // A register write as the partition takes it
    function automatic void model_write(int address, bit [31:0] data);
        if (address == CONTROL) begin
            if (running) begin
                if (!data[0]) begin
                    stop_run();
                    ready_settle = cycle + STATUS_LIMIT;
                end
            end else begin
                control_value = data;
                if (data[0]) begin
                    start_run();
                end
            end
        end else if (address == STATUS_CLEAR) begin
            sticky = sticky & ~(data[7:0] & (DROPPED | OVERRUN | ADDRESS));
        end else if (address < 'h100 || (address >= CODE_LENGTH && address <= START_CHIP)) begin
            if (running) begin
                sticky = sticky | DROPPED;
            end else if (address < 'h100) begin
                memory[address] = data;
            end else if (address == CODE_LENGTH) begin
                length_value = data;
            end else if (address == INTERVAL) begin
                interval_value = data;
            end else begin
                start_value = data;
            end
        end else begin
            sticky = sticky | ADDRESS;
        end
    endfunction

    // Reset of the whole partition
    function automatic void model_reset();
        control_value = 0;
        length_value = 0;
        interval_value = 0;
        start_value = 0;
        word_code = 0;
        word_carrier = 0;
        running = 0;
        sticky = 0;
        merging.delete();
        waiting_bank = null;
        ready_now = 0;
        ready_next = 0;
        ready_settle = -1;
        requests.delete();
        streaming = null;
        stream_end = -1;
        status_cycle.delete();
        status_value.delete();
        status_now = 0;
    endfunction

    // Requests waiting for their clk_half cycle
    typedef struct {
        int address;
        bit [31:0] data;
    } write_t;

    write_t writes [$];
    bit nco_waiting = 0;
    bit [31:0] next_carrier = 0;
    bit [31:0] next_code = 0;
    bit dump_waiting = 0;
    int dump_hold = 0;
    longint dump_at = -1;
    int gap_percent = 0;
    int junk_percent = 0;
    bit idle_random = 1;

    // Signal of one reflection: a delayed replica on a carrier that follows the NCO
    real path_amplitude = 0.0;
    int path_delay = 0;
    real path_phase = 0.0;
    real path_noise = 1.0;

    function automatic int quantize(real value);
        int level;
        level = int'($floor(value + 0.5));
        if (level > 7) begin
            level = 7;
        end
        if (level < -8) begin
            level = -8;
        end
        return level;
    endfunction

    function automatic void path_sample(output bit [3:0] raw_i, output bit [3:0] raw_q);
        real angle;
        real sign;
        real noise_i;
        real noise_q;
        angle = 6.283185307179586 * (real'(theta) / 4294967296.0) + path_phase;
        sign = replica_before(path_delay) ? -1.0 : 1.0;
        noise_i = path_noise * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
        noise_q = path_noise * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
        raw_i = 4'(quantize(sign * path_amplitude * $cos(angle) + noise_i));
        raw_q = 4'(quantize(sign * path_amplitude * $sin(angle) + noise_q));
    endfunction

    // Inputs as the top holds them in reset
    function automatic void hold_inputs();
        smp_valid = 0;
        smp_i = 0;
        smp_q = 0;
        reg_valid = 0;
        reg_addr = 0;
        reg_wdata = 0;
        nco_valid = 0;
        nco_carrier = 0;
        nco_code = 0;
        dump_start = 0;
    endfunction

    // Predict the bank swap on the edge that ends this cycle
    function automatic bit swap_at(longint edge_cycle);
        return drain_cycles >= 0 && merging.size() > 0 && merging[0].last_cycle + drain_cycles - 1 == edge_cycle;
    endfunction

    function automatic bit swap_near(longint edge_cycle, int margin);
        if (drain_cycles < 0) begin
            return merging.size() > 0;
        end
        foreach (merging[index]) begin
            longint swap_cycle;
            swap_cycle = merging[index].last_cycle + drain_cycles - 1;
            if (swap_cycle >= edge_cycle - margin && swap_cycle <= edge_cycle + margin) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void drive_sample();
        bit valid;
        bit [3:0] raw_i;
        bit [3:0] raw_q;
        valid = $urandom_range(0, 99) >= gap_percent;
        raw_i = 4'($urandom);
        raw_q = 4'($urandom);
        if (valid && running) begin
            path_sample(raw_i, raw_q);
            take_sample(raw_i, raw_q);
        end
        if (valid || idle_random) begin
            smp_i = raw_i;
            smp_q = raw_q;
        end
        smp_valid = valid;
    endfunction

    function automatic void drive_requests();
        bit swap;
        bit take;

        // Idle data lines
        reg_valid = 0;
        nco_valid = 0;
        dump_start = 0;
        if (idle_random) begin
            reg_addr = 10'($urandom);
            reg_wdata = $urandom;
            nco_carrier = $urandom;
            nco_code = $urandom;
        end

        // Dump request, held or placed on one edge
        if (dump_hold > 0 && cycle > ready_settle) begin
            dump_hold--;
            dump_start = 1;
        end else if (dump_waiting && cycle > ready_settle && dump_at < 0) begin
            dump_waiting = 0;
            dump_start = 1;
        end else if (dump_at == cycle) begin
            dump_at = -1;
            dump_waiting = 0;
            dump_start = 1;
        end else if (!dump_ready && $urandom_range(0, 99) < junk_percent) begin
            dump_start = 1;
        end
        if (dump_start && !dump_ready) begin
            ignored_requests++;
        end

        // Swap and request on the same edge: the swap comes first
        swap = swap_at(cycle) && running;
        take = dump_start && dump_ready;
        if (swap) begin
            if (ready_now) begin
                sticky = sticky | OVERRUN;
                push_status(cycle);
                overruns++;
                if (take) begin
                    swap_requests++;
                end
            end
            waiting_bank = merging.pop_front();
            ready_next = 1;
        end
        if (take) begin
            dump_request request;
            if (waiting_bank == null) begin
                fail($sformatf("dump request taken at cycle %0d with no finished bank in the model", cycle));
            end
            request = new();
            request.bank = waiting_bank;
            request.take_cycle = cycle;
            request.behind = streaming != null || requests.size() > 0;
            requests.push_back(request);
            waiting_bank = null;
            ready_next = 0;
        end

        // Register write
        // Stops and status clears wait until no swap is near, where the order of the two is not specified.
        if (writes.size() > 0) begin
            bit hold;
            hold = (writes[0].address == CONTROL && running && !writes[0].data[0] && swap_near(cycle, 6))
                || (writes[0].address == STATUS_CLEAR && swap_near(cycle, 6));
            if (!hold) begin
                write_t entry;
                entry = writes.pop_front();
                reg_valid = 1;
                reg_addr = 10'(entry.address);
                reg_wdata = entry.data;
                model_write(entry.address, entry.data);
                push_status(cycle);
            end
        end

        // NCO words
        if (nco_waiting) begin
            nco_waiting = 0;
            nco_valid = 1;
            nco_carrier = next_carrier;
            nco_code = next_code;
            word_carrier = next_carrier;
            word_code = next_code;
        end
    endfunction

    // Drive the ports 1 ns after each edge
    // The top holds ch_phase at 3 in reset and starts it two cycles before it releases the partition.
    initial begin
        forever begin
            @(posedge clk_core);
            #(1.0);
            cycle++;
            ready_now = ready_next;
            if (in_reset) begin
                ch_phase = 2'd3;
                hold_inputs();
            end else begin
                phase_count = (phase_count + 1) % 4;
                ch_phase = 2'(phase_count);
                if (cycle == release_cycle) begin
                    rst_n = 1;
                end
                if (rst_n) begin
                    if (phase_count == 0) begin
                        drive_sample();
                    end
                    if (phase_count % 2 == 0) begin
                        drive_requests();
                    end
                end
            end
        end
    end

    // Output ports change only at the start of an odd cycle
    logic [110:0] outputs_before = '0;
    bit outputs_known = 0;

    always @(negedge clk_core) begin
        logic [110:0] outputs_now;
        outputs_now = {dump_ready, dump_valid, dump_last, dump_lag, dump_i, dump_q, ch_status};
        if (rst_n && outputs_known && outputs_now != outputs_before && phase_count % 2 == 0) begin
            fail($sformatf("dump_* or ch_status changed at the start of cycle %0d, with ch_phase %0d", cycle, ch_phase));
        end
        outputs_before = outputs_now;
        outputs_known = rst_n && reset_seen;
    end

    // scan_out holds between clk_core edges
    realtime edge_time = 0.0;

    always @(posedge clk_core) begin
        edge_time = $realtime;
    end

    always @(scan_out) begin
        if (rst_n && reset_seen && $realtime != edge_time) begin
            fail($sformatf("scan_out changed to %b between clk_core edges", scan_out));
        end
    end

    // dump_ready against the model
    bit ready_before = 0;

    always @(negedge clk_core) begin
        if (rst_n && reset_seen && dump_ready !== ready_now) begin
            if (drain_cycles < 0 && dump_ready && merging.size() > 0 && phase_count % 2 == 1) begin
                drain_cycles = cycle - merging[0].last_cycle;
                $display("[%0t] dump_ready rose %0d cycles after the last sample of the interval", $time, drain_cycles);
                if (drain_cycles > DRAIN_LIMIT) begin
                    fail($sformatf("dump_ready rose %0d cycles after the last sample, over %0d", drain_cycles,
                                   DRAIN_LIMIT));
                end
                waiting_bank = merging.pop_front();
                ready_now = 1;
                ready_next = 1;
            end else if (cycle > ready_settle) begin
                fail($sformatf("dump_ready %b at cycle %0d, expected %b (%0d intervals merging, %0s bank waiting)",
                               dump_ready, cycle, ready_now, merging.size(), (waiting_bank == null) ? "no" : "a"));
            end
        end
        if (rst_n && dump_ready && !ready_before) begin
            rise_cycles.push_back(cycle);
        end
        ready_before = rst_n && dump_ready;
    end

    // Receive each stream and compare it with the model
    always @(negedge clk_core) begin
        if (!rst_n || !reset_seen) begin
            streaming = null;
        end else begin
            check_stream();
        end
    end

    function automatic void check_stream();
        longint offset;
        int lag;
        if (streaming == null) begin
            if (dump_last) begin
                fail($sformatf("dump_last high outside a stream at cycle %0d", cycle));
            end
            if (dump_valid) begin
                longint ready_at;
                if (requests.size() == 0) begin
                    fail($sformatf("dump stream at cycle %0d without a request taken", cycle));
                    return;
                end
                streaming = requests.pop_front();
                stream_first = cycle;
                ready_at = streaming.take_cycle;
                if (streaming.behind) begin
                    queued_streams++;
                    if (stream_end > ready_at) begin
                        ready_at = stream_end;
                    end
                end
                if (cycle - ready_at > START_LIMIT) begin
                    fail($sformatf("dump began %0d cycles after its request could be served", cycle - ready_at));
                end
                if (!streaming.behind) begin
                    if (start_cycles < 0) begin
                        start_cycles = cycle - streaming.take_cycle;
                    end else if (cycle - streaming.take_cycle != start_cycles) begin
                        fail($sformatf("dump began %0d cycles after its request, where earlier ones took %0d",
                                       cycle - streaming.take_cycle, start_cycles));
                    end
                end
            end else if (requests.size() > 0) begin
                longint ready_at;
                ready_at = requests[0].take_cycle;
                if (stream_end > ready_at) begin
                    ready_at = stream_end;
                end
                if (cycle - ready_at > START_LIMIT) begin
                    fail($sformatf("no dump stream %0d cycles after the request of cycle %0d", cycle - ready_at,
                                   requests[0].take_cycle));
                end
            end
        end
        if (streaming == null) begin
            return;
        end

        // One word per clk_half cycle, lag 0 first
        offset = cycle - stream_first;
        lag = int'(offset / 2);
        if (!dump_valid) begin
            fail($sformatf("dump stream stalled at lag %0d", lag));
            return;
        end
        if (int'(dump_lag) != lag) begin
            fail($sformatf("dump_lag %0d, expected %0d", dump_lag, lag));
        end
        if (dump_last != (lag == LAGS - 1)) begin
            fail($sformatf("dump_last is %0d at lag %0d", dump_last, lag));
        end
        if (dump_i != 32'(streaming.bank.sum_i[lag]) || dump_q != 32'(streaming.bank.sum_q[lag])) begin
            fail($sformatf("run %0d interval %0d lag %0d: dump I %0d Q %0d, expected I %0d Q %0d",
                           streaming.bank.run, streaming.bank.index, lag, $signed(dump_i), $signed(dump_q),
                           streaming.bank.sum_i[lag], streaming.bank.sum_q[lag]));
        end
        if (lag == LAGS - 1 && offset % 2 == 1) begin
            dump_cycles = cycle - streaming.take_cycle + 1;
            streams++;
            streaming = null;
            stream_end = cycle;
        end
    endfunction

    // ch_status against the model
    always @(negedge clk_core) begin
        if (rst_n && reset_seen) begin
            check_status();
        end
    end

    function automatic void check_status();
        if (status_delay < 0 && status_cycle.size() > 0 && ch_status !== status_now) begin
            status_delay = cycle - status_cycle[0];
            $display("[%0t] ch_status follows its cause after %0d cycles", $time, status_delay);
            if (status_delay > STATUS_LIMIT) begin
                fail($sformatf("ch_status changed %0d cycles after its cause", status_delay));
            end
        end
        while (status_delay >= 0 && status_cycle.size() > 0 && status_cycle[0] + status_delay <= cycle) begin
            void'(status_cycle.pop_front());
            status_now = status_value.pop_front();
        end
        if (ch_status !== status_now) begin
            fail($sformatf("ch_status %02x at cycle %0d, expected %02x", ch_status, cycle, status_now));
        end
    endfunction

    // Waits and requests
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_core);
        #(2.0);
    endtask

    task automatic write(int address, bit [31:0] data);
        write_t entry;
        entry.address = address;
        entry.data = data;
        writes.push_back(entry);
    endtask

    task automatic wait_writes();
        while (writes.size() > 0) begin
            wait_cycles(1);
        end
        wait_cycles(2 * STATUS_LIMIT);
    endtask

    task automatic load_words(bit [31:0] carrier_value, bit [31:0] code_value);
        next_carrier = carrier_value;
        next_code = code_value;
        nco_waiting = 1;
        while (nco_waiting) begin
            wait_cycles(1);
        end
    endtask

    task automatic request_dump();
        dump_waiting = 1;
        while (dump_waiting) begin
            wait_cycles(1);
        end
    endtask

    task automatic wait_ready(string what, longint limit);
        longint deadline;
        deadline = cycle + limit;
        while (waiting_bank == null || !ready_now) begin
            wait_cycles(1);
            if (cycle > deadline) begin
                fail($sformatf("dump_ready did not rise %s", what));
                return;
            end
        end
    endtask

    task automatic wait_streams(int count);
        longint deadline;
        deadline = cycle + 8 * LAGS + 400;
        while (streams < count || requests.size() > 0 || streaming != null) begin
            wait_cycles(1);
            if (cycle > deadline) begin
                fail($sformatf("dump stream %0d did not arrive", count));
                return;
            end
        end
    endtask

    task automatic wait_started();
        longint deadline;
        deadline = cycle + 4 * START_LIMIT;
        while (streaming == null) begin
            wait_cycles(1);
            if (cycle > deadline) begin
                fail("the requested stream did not begin");
                return;
            end
        end
    endtask

    // Next interval of the running channel, in cycles
    function automatic longint interval_cycles();
        return 400 * longint'(interval) / (100 - gap_percent) + 1000;
    endfunction

    // One interval dumped soon after dump_ready rises
    task automatic dump_next(string what, int delay_limit);
        int count;
        count = streams;
        wait_ready(what, interval_cycles());
        wait_cycles(2 * $urandom_range(0, delay_limit));
        request_dump();
        wait_streams(count + 1);
    endtask

    // Code memory and run settings, written while stopped
    task automatic load_code();
        for (int address = 0; address < 256; address++) begin
            write(address, $urandom);
        end
    endtask

    task automatic configure(bit boc_value, bit pilot_value, int spacing_value, int length, int samples, int first_chip);
        write(CODE_LENGTH, {$urandom_range(0, 'h7FFFF), 13'(length)});
        write(INTERVAL, {$urandom_range(0, 'h3FFF), 18'(samples)});
        write(START_CHIP, {$urandom_range(0, 'hFFFFF), 12'(first_chip)});
        write(CONTROL, {27'h0, 2'(spacing_value - 1), pilot_value, boc_value, 1'b0});
        wait_writes();
    endtask

    task automatic start();
        write(CONTROL, control_value | 32'h1);
        wait_writes();
    endtask

    task automatic stop();
        while (requests.size() > 0) begin
            wait_cycles(1);
        end
        write(CONTROL, control_value & ~32'h1);
        wait_writes();
    endtask

    task automatic set_path(real amplitude, int delay, real noise);
        path_amplitude = amplitude;
        path_delay = delay;
        path_phase = 6.283185307179586 * real'($urandom_range(0, 999)) / 1000.0;
        path_noise = noise;
    endtask

    // Reset at a random point of a cycle, then release as the top does
    task automatic assert_reset();
        #(real'($urandom_range(0, 6000)) / 1000.0);
        rst_n = 0;
        in_reset = 1;
        ch_phase = 2'd3;
        hold_inputs();
        model_reset();
        writes.delete();
        nco_waiting = 0;
        dump_waiting = 0;
        dump_hold = 0;
        dump_at = -1;
        reset_seen = 1;
    endtask

    task automatic release_reset();
        phase_count = 3;
        release_cycle = cycle + 3;
        in_reset = 0;
        while (cycle < release_cycle) begin
            wait_cycles(1);
        end
    endtask

    task automatic reset_partition(int cycles);
        assert_reset();
        wait_cycles(cycles);
        release_reset();
    endtask

    // Outputs right after a reset
    task automatic check_reset_outputs();
        if (dump_ready !== 1'b0 || dump_valid !== 1'b0 || dump_last !== 1'b0 || ch_status !== 8'h00) begin
            fail($sformatf("after reset dump_ready %b dump_valid %b dump_last %b ch_status %02x", dump_ready,
                           dump_valid, dump_last, ch_status));
        end
    endtask

    function automatic int random_spacing();
        return $urandom_range(1, 4);
    endfunction

    // Sustained workload: every sample, every lag, one bank streamed every interval
    task automatic run_workload();
        longint first_rise;
        int intervals;
        real ratio;
        idle_random = 0;
        load_code();
        configure(1, 0, 1, 4092, 4096, $urandom_range(0, 4091));
        load_words(32'h0012_3456, E1_CODE_WORD);
        set_path(3.0, 40, 2.0);
        start();
        intervals = 6;
        for (int index = 0; index < intervals; index++) begin
            dump_next("in the workload", 8);
            load_words(word_carrier + 32'($urandom_range(0, 4000)) - 32'd2000,
                       E1_CODE_WORD + 32'($urandom_range(0, 2000)) - 32'd1000);
            $display("[%0t] workload: interval %0d dumped", $time, index);
        end
        if (rise_cycles.size() != intervals) begin
            fail($sformatf("workload: %0d banks for %0d intervals", rise_cycles.size(), intervals));
            return;
        end

        // Figures
        first_rise = rise_cycles[0];
        ratio = real'(rise_cycles[$] - first_rise) / real'((rise_cycles.size() - 1) * interval);
        if (ratio > 4.0) begin
            fail($sformatf("workload: %0.3f cycles per sample", ratio));
        end
        $display("FIGURE cycles_per_sample %0.3f", ratio);
        $display("FIGURE drain_cycles %0d", drain_cycles);
        $display("FIGURE dump_cycles %0d", dump_cycles);
    endtask

    // Dump rules: lost banks, a request on the swap edge, a request behind a stream, ignored requests
    task automatic run_dumps();
        longint swap_cycle;
        int count;
        load_code();
        configure(1, 0, 2, 4092, 1024, $urandom_range(0, 4091));
        load_words(32'h1234_5678, E1_CODE_WORD);
        set_path(2.5, 30, 2.0);
        start();
        for (int index = 0; index < 2; index++) begin
            dump_next("for a run of 1,024 samples", 40);
        end
        $display("[%0t] dumps: two intervals of 1,024 samples checked", $time);

        // A bank left waiting is lost at the next swap
        wait_ready("before the overrun", interval_cycles());
        count = overruns;
        while (overruns == count) begin
            wait_cycles(1);
        end
        wait_cycles(2 * STATUS_LIMIT);
        if (!(ch_status & OVERRUN)) begin
            fail("no overrun when a waiting bank was not requested");
        end
        count = streams;
        request_dump();
        wait_streams(count + 1);
        write(STATUS_CLEAR, 32'hFFFF_FF00 | OVERRUN);
        wait_writes();
        $display("[%0t] dumps: bank lost at the next swap with overrun set, newer bank streamed", $time);

        // A request taken on the edge of a swap streams the newer bank
        wait_ready("before the request on the swap edge", interval_cycles());
        while (merging.size() == 0) begin
            wait_cycles(1);
        end
        count = swap_requests;
        dump_at = merging[0].last_cycle + drain_cycles - 1;
        while (dump_at >= 0) begin
            wait_cycles(1);
        end
        wait_streams(streams + 1);
        if (swap_requests != count + 1) begin
            fail("bench: the request did not meet the swap");
        end
        write(STATUS_CLEAR, OVERRUN);
        wait_writes();
        $display("[%0t] dumps: request on the swap edge streamed the newer bank", $time);

        // A request made while the previous bank still streams waits behind it
        wait_ready("before the queued request", interval_cycles());
        while (merging.size() == 0) begin
            wait_cycles(1);
        end
        swap_cycle = merging[0].last_cycle + drain_cycles;
        while (cycle < swap_cycle - 40) begin
            wait_cycles(1);
        end
        count = queued_streams;
        request_dump();
        wait_ready("for the bank after the late request", 400);
        if (streaming == null) begin
            fail("bench: the late request's stream ended before the next swap");
        end
        request_dump();
        wait_streams(streams + 2);
        if (queued_streams != count + 1) begin
            fail("bench: the second request did not wait behind a stream");
        end
        $display("[%0t] dumps: request during a stream served after it", $time);

        // Requests while dump_ready is low are ignored, and a held request is one request per clk_half cycle
        junk_percent = 30;
        dump_next("with requests while dump_ready is low", 40);
        wait_ready("before the held request", interval_cycles());
        count = ignored_requests;
        dump_hold = 6;
        while (dump_hold > 0) begin
            wait_cycles(1);
        end
        wait_streams(streams + 1);
        if (ignored_requests < count + 5) begin
            fail("bench: the held request was not ignored after its first cycle");
        end

        // Stop during a stream: the stream runs to its end
        wait_ready("before the stop", interval_cycles());
        count = streams;
        request_dump();
        wait_started();
        wait_cycles(2 * $urandom_range(2, LAGS - 10));
        stop();
        wait_streams(count + 1);
        junk_percent = 0;
        $display("[%0t] dumps: stream begun before a stop received to its end", $time);
    endtask

    // Register rules: dropped writes, unknown addresses, CONTROL while running, STATUS_CLEAR
    task automatic run_registers();
        int unknown [6] = '{'h105, 'h1FF, 'h200, 'h2A5, 'h300, 'h3FF};
        load_code();
        foreach (unknown[index]) begin
            write(unknown[index], $urandom);
        end
        wait_writes();
        write(STATUS_CLEAR, 32'hFFFF_FFF8);
        wait_writes();
        write(STATUS_CLEAR, ADDRESS);
        wait_writes();

        // Back-to-back writes with an NCO load and a request in the same clk_half cycles
        write(CODE_LENGTH, 1023);
        write(INTERVAL, 1100);
        write(START_CHIP, 17);
        write(CONTROL, {27'h0, 2'd1, 1'b0, 1'b0, 1'b0});
        write(CONTROL, {27'h0, 2'd2, 1'b0, 1'b0, 1'b1});
        next_carrier = $urandom;
        next_code = 32'h0300_0000 + $urandom_range(0, 'hFFFFFF);
        nco_waiting = 1;
        dump_waiting = 1;
        set_path(3.0, 12, 1.5);
        wait_writes();
        while (dump_waiting) begin
            wait_cycles(1);
        end
        dump_next("after the back-to-back writes", 20);

        // Writes to a running channel
        write(5, ~memory[5]);
        write(200, ~memory[200]);
        write(CODE_LENGTH, 4092);
        write(INTERVAL, 2048);
        write(START_CHIP, 3);
        write('h105, 1);
        write('h2FF, 1);
        write(CONTROL, control_value ^ 32'h1E);
        wait_writes();
        dump_next("after writes to a running channel", 20);
        write(STATUS_CLEAR, DROPPED);
        wait_writes();
        write(STATUS_CLEAR, ADDRESS | RUNNING);
        wait_writes();
        dump_next("after STATUS_CLEAR", 20);
        stop();

        // Settings written while stopped take effect at the next start
        write(5, $urandom);
        write(CONTROL, {27'h0, 2'd3, 1'b1, 1'b1, 1'b0});
        configure(1, 1, 4, 4092, 1024, 4091);
        write(CONTROL, control_value | 32'h1);
        write(STATUS_CLEAR, DROPPED);
        write(CODE_LENGTH, 10);
        wait_writes();
        dump_next("for the second run", 20);
        write(CONTROL, control_value | 32'h1);
        wait_writes();
        dump_next("after CONTROL with run set while running", 20);
        stop();
        write(STATUS_CLEAR, 32'hFF);
        wait_writes();
        $display("[%0t] registers: dropped writes, unknown addresses and STATUS_CLEAR checked", $time);
    endtask

    // Interval lengths around the merge rule of the last window, and long sums
    task automatic run_lengths();
        int lengths [8] = '{1030, 1024 + LAGS / 2 - 1, 1024 + LAGS / 2, 1087, 700, 10000, 20000, 1088};
        real amplitudes [8] = '{2.0, 2.0, -2.0, 2.0, 2.0, 4.0, -6.0, 2.0};
        load_code();
        foreach (lengths[index]) begin
            configure(index % 2, index % 3 == 0, random_spacing(), 4092, lengths[index], $urandom_range(0, 4091));
            load_words((index == 6) ? 32'd0 : $urandom, E1_CODE_WORD + 32'($urandom_range(0, 100000)));
            set_path(amplitudes[index], $urandom_range(0, 3 * LAGS), (index == 6) ? 0.5 : 2.0);
            start();
            dump_next($sformatf("for an interval of %0d samples", lengths[index]), 20);
            if (lengths[index] < 5000) begin
                dump_next($sformatf("for a second interval of %0d samples", lengths[index]), 20);
            end
            stop();
            $display("[%0t] lengths: INTERVAL %0d checked", $time, lengths[index]);
        end
    endtask

    // Code lengths, start chips at word ends and code rates
    task automatic run_codes();
        int lengths [9] = '{1023, 0, 1, 32, 33, 4092, 37, 64, 4092};
        int starts [9] = '{1022, 4095, 0, 31, 32, 4091, 36, 63, 127};
        bit [31:0] rates [9] = '{32'd30678337, 32'hFFFF_FFFF, 32'h8000_0000, 32'hC000_0001, 32'h0FFF_FFFF,
                                 32'h7000_0000, 32'd0, 32'hF000_0000, E1_CODE_WORD};
        load_code();
        foreach (lengths[index]) begin
            configure(index != 0, index % 2, 1 + index % 4, lengths[index], 1024, starts[index]);
            load_words($urandom, rates[index]);
            set_path(2.0, $urandom_range(0, 2 * LAGS), 2.0);
            start();
            dump_next($sformatf("for CODE_LENGTH %0d", lengths[index]), 20);
            stop();
            $display("[%0t] codes: CODE_LENGTH %0d from chip %0d checked", $time, lengths[index], starts[index]);
        end
    endtask

    // Sample gaps, NCO loads in the middle of intervals and while stopped
    task automatic run_gaps();
        load_code();
        configure(1, 1, 3, 4092, 1500, $urandom_range(0, 4091));
        load_words($urandom, E1_CODE_WORD);
        set_path(3.0, 50, 2.0);
        gap_percent = 20;
        start();
        for (int index = 0; index < 4; index++) begin
            fork
                dump_next("with gaps in the samples", 40);
                begin
                    wait_cycles(4 * $urandom_range(50, 1200) + $urandom_range(0, 3));
                    load_words($urandom, $urandom);
                end
            join
            $display("[%0t] gaps: interval %0d checked", $time, index);
        end
        stop();
        load_words($urandom, 32'h2000_0000 + $urandom_range(0, 'hFFFFFF));
        configure(0, 0, 1, 1023, 1024, 5);
        gap_percent = 60;
        start();
        dump_next("with most samples missing", 40);
        stop();
        gap_percent = 0;
    endtask

    // Stops at random points, with quick restarts
    task automatic run_stops();
        load_code();
        for (int index = 0; index < 10; index++) begin
            int length;
            length = $urandom_range(1024, 1300);
            configure($urandom_range(0, 1), $urandom_range(0, 1), random_spacing(), 4092, length,
                      $urandom_range(0, 4091));
            load_words($urandom, E1_CODE_WORD + $urandom_range(0, 'hFFFFF));
            set_path(2.0, $urandom_range(0, 2 * LAGS), 2.0);
            start();
            case (index % 5)
                0: begin
                    wait_cycles($urandom_range(10, 4 * length));
                end
                1: begin
                    wait_ready("before a stop with a bank waiting", interval_cycles());
                    wait_cycles($urandom_range(0, 400));
                end
                2: begin
                    dump_next("before a stop in the last drain", 10);
                    while (merging.size() == 0) begin
                        wait_cycles(1);
                    end
                    wait_cycles($urandom_range(20, drain_cycles - 20));
                end
                3: begin
                    wait_ready("before a stop during a stream", interval_cycles());
                    request_dump();
                    wait_started();
                    wait_cycles($urandom_range(0, 2 * LAGS));
                end
                default: begin
                    dump_next("before a stop", 10);
                    wait_cycles($urandom_range(0, 4 * 64));
                end
            endcase
            stop();
            wait_streams(streams);
            $display("[%0t] stops: stop %0d checked", $time, index);
        end
    endtask

    // Resets in the middle of traffic, and a write in the first cycle after each
    task automatic run_resets();
        load_code();
        configure(1, 0, 2, 4092, 1024, 100);
        load_words($urandom, E1_CODE_WORD);
        set_path(2.0, 20, 2.0);
        start();
        dump_next("before the first reset", 20);
        write('h300, 0);
        wait_ready("before the reset in a stream", interval_cycles());
        request_dump();
        wait_started();
        wait_cycles($urandom_range(4, 2 * LAGS - 4));
        reset_partition($urandom_range(1, 6));
        check_reset_outputs();
        $display("[%0t] resets: reset during a stream", $time);

        // Registers read their reset values
        load_code();
        write(CONTROL, 32'h1);
        load_words($urandom, E1_CODE_WORD);
        wait_writes();
        dump_next("on the reset values of the registers", 20);
        wait_cycles($urandom_range(100, 3000));
        reset_partition($urandom_range(1, 6));
        check_reset_outputs();
        $display("[%0t] resets: reset in the middle of an interval", $time);

        // A write in the first cycle after the reset ends
        assert_reset();
        wait_cycles($urandom_range(1, 4));
        write('h1F0, 0);
        release_reset();
        wait_writes();
        if (ch_status !== ADDRESS) begin
            fail($sformatf("ch_status %02x after a write in the first cycle after reset", ch_status));
        end
        load_code();
        configure(0, 1, 1, 4092, 1030, 4000);
        load_words($urandom, E1_CODE_WORD);
        start();
        dump_next("after the third reset", 20);
        wait_ready("before the reset with a bank waiting", interval_cycles());
        reset_partition(2);
        check_reset_outputs();
        write(START_CHIP, 7);
        write(CONTROL, 32'h9);
        load_words($urandom, 32'h4000_0000);
        wait_writes();
        dump_next("after the fourth reset", 20);
        stop();
        $display("[%0t] resets: write in the first cycle after reset, reset with a bank waiting", $time);
    endtask

    // Random mix of requests, stops, settings and NCO loads
    task automatic run_random();
        load_code();
        junk_percent = 20;
        for (int step = 0; step < 24; step++) begin
            if (!running) begin
                if ($urandom_range(0, 3) == 0) begin
                    write($urandom_range(0, 255), $urandom);
                end
                configure($urandom_range(0, 1), $urandom_range(0, 1), random_spacing(), $urandom_range(1, 4096),
                          $urandom_range(0, 1300), 0);
                write(START_CHIP, $urandom_range(0, code_length_setting() - 1));
                gap_percent = $urandom_range(0, 1) * $urandom_range(0, 30);
                set_path(real'($urandom_range(0, 30)) / 10.0, $urandom_range(0, 3 * LAGS), 2.0);
                load_words($urandom, $urandom);
                start();
            end
            case ($urandom_range(0, 7))
                0: begin
                    stop();
                end
                1: begin
                    int address;
                    address = $urandom_range(0, 'h3FF);
                    write((address == CONTROL) ? STATUS_CLEAR : address, $urandom);
                    wait_writes();
                end
                2: begin
                    write(STATUS_CLEAR, $urandom);
                    wait_writes();
                end
                3: begin
                    load_words($urandom, $urandom);
                end
                4: begin
                    wait_ready("in the random run", interval_cycles());
                    wait_cycles($urandom_range(0, 4 * interval));
                    request_dump();
                    wait_streams(streams);
                end
                default: begin
                    dump_next("in the random run", 200);
                end
            endcase
            $display("[%0t] random: step %0d, %0d streams, ch_status %02x", $time, step, streams, ch_status);
        end
        stop();
        junk_percent = 0;
    endtask

    function automatic int code_length_setting();
        return (length_value[12:0] == 0) ? 4096 : int'(length_value[12:0]);
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Reset with a falling edge, as the top's synchronizer makes one
        #(1.0);
        reset_partition(10);
        wait_cycles(2);
        check_reset_outputs();
        $display("[%0t] partition out of reset, %0d lags, test %s, seed %0d", $time, LAGS, test_name, seed);

        case (test_name)
            "workload": run_workload();
            "dumps": run_dumps();
            "registers": run_registers();
            "lengths": run_lengths();
            "codes": run_codes();
            "gaps": run_gaps();
            "stops": run_stops();
            "resets": run_resets();
            "random": run_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_cycles(4 * LAGS);
        if (writes.size() > 0 || requests.size() > 0 || streaming != null) begin
            fail("requests left over at the end");
        end
        $display("[%0t] %0d streams checked, %0d overruns, %0d requests ignored, %0d behind a stream", $time,
                 streams, overruns, ignored_requests, queued_streams);
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(6000000.0);
        fail("watchdog: still going after 6 ms");
    end

endmodule
