// Partition testbench

`timescale 1ns / 1ps

module corr_channel_tb;

    localparam int LAGS = corr_pkg::LAGS;
    localparam int HISTORY = 512;
    localparam int START_LIMIT = 16;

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

    real core_period = 7.1428;
    int seed = 1;
    bit failed = 0;

    function automatic void fail(string message);
        if (!failed) begin
            $display("BENCH FAIL: %s", message);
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
        int sum_i [LAGS];
        int sum_q [LAGS];
    endclass

    // Model of the channel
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
    interval_sums finished [$];
    interval_sums waiting_bank;

    function automatic int signed_nibble(bit [3:0] value);
        return (value >= 8) ? int'(value) - 16 : int'(value);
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
        finished.delete();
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
        replica[taken % HISTORY] = memory[(pilot ? 128 : 0) + chip / 32][chip % 32] ^ (boc & fraction[31]);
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
            done.sum_i = accumulator_i;
            done.sum_q = accumulator_q;
            finished.push_back(done);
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
                running = data[0];
                if (!running) begin
                    waiting_bank = null;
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
    int gap_percent = 0;

    // Dump bookkeeping
    interval_sums expected [$];
    longint cycle = 0;
    longint request_taken_cycle = -1;
    longint stream_end_cycle = -1;
    int streams = 0;
    int ignored_requests = 0;

    // Drive the ports at the start of each cycle
    // Samples change at the start of phase 0 and requests at the start of an even cycle,
    // each 1 ns after the edge, so the partition takes them at the end of that cycle.
    initial begin
        forever begin
            @(posedge clk_core);
            #(1.0);
            cycle++;
            ch_phase = 2'(cycle % 4);
            if (cycle % 4 == 0) begin
                bit [3:0] raw_i;
                bit [3:0] raw_q;
                raw_i = 4'($urandom);
                raw_q = 4'($urandom);
                smp_valid = rst_n && ($urandom_range(0, 99) >= gap_percent);
                smp_i = raw_i;
                smp_q = raw_q;
                if (running && smp_valid) begin
                    take_sample(raw_i, raw_q);
                end
            end
            if (cycle % 2 == 0) begin
                reg_valid = 0;
                nco_valid = 0;
                dump_start = 0;
                if (writes.size() > 0) begin
                    write_t entry;
                    entry = writes.pop_front();
                    reg_valid = 1;
                    reg_addr = 10'(entry.address);
                    reg_wdata = entry.data;
                    model_write(entry.address, entry.data);
                end
                if (nco_waiting) begin
                    nco_waiting = 0;
                    nco_valid = 1;
                    nco_carrier = next_carrier;
                    nco_code = next_code;
                    word_carrier = next_carrier;
                    word_code = next_code;
                end
                if (dump_waiting) begin
                    dump_waiting = 0;
                    dump_start = 1;
                    if (!dump_ready) begin
                        ignored_requests++;
                    end else if (waiting_bank != null) begin
                        expected.push_back(waiting_bank);
                        waiting_bank = null;
                        request_taken_cycle = cycle;
                    end else begin
                        fail("bench: dump requested with no finished interval in the model");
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
        if (rst_n && outputs_known && outputs_now != outputs_before && cycle % 2 == 0) begin
            fail($sformatf("dump_* or ch_status changed at the start of cycle %0d, with ch_phase %0d", cycle, ch_phase));
        end
        outputs_before = outputs_now;
        outputs_known = rst_n;
    end

    // dump_ready falls in the cycle after a request is taken, and a new bank waits at each rise
    logic ready_before = 0;

    always @(negedge clk_core) begin
        if (rst_n) begin
            if (request_taken_cycle >= 0 && cycle == request_taken_cycle + 1 && dump_ready) begin
                fail($sformatf("dump_ready still high in the cycle after the request of cycle %0d was taken",
                               request_taken_cycle));
            end
            if (dump_ready && !ready_before) begin
                if (finished.size() == 0) begin
                    fail("dump_ready rose, but the model has finished no interval");
                end else begin
                    waiting_bank = finished[$];
                end
            end
            ready_before = dump_ready;
        end
    end

    // Receive each stream and compare it with the model
    interval_sums streaming;
    interval_sums unrequested = new();
    int stream_lag = 0;
    int lag_cycles = 0;

    always @(negedge clk_core) begin
        if (rst_n && dump_valid) begin
            if (streaming == null) begin
                if (expected.size() == 0) begin
                    fail($sformatf("dump stream at cycle %0d without a request taken", cycle));
                    streaming = unrequested;
                end else begin
                    streaming = expected.pop_front();
                end
                stream_lag = 0;
                lag_cycles = 0;
                if (stream_end_cycle > request_taken_cycle && cycle - stream_end_cycle > START_LIMIT) begin
                    fail($sformatf("queued dump began %0d cycles after the stream before it", cycle - stream_end_cycle));
                end
                if (stream_end_cycle < request_taken_cycle && cycle - request_taken_cycle > START_LIMIT) begin
                    fail($sformatf("dump began %0d cycles after its request", cycle - request_taken_cycle));
                end
            end
            if (lag_cycles == 2) begin
                stream_lag++;
                lag_cycles = 0;
            end
            lag_cycles++;
            if (int'(dump_lag) != stream_lag) begin
                fail($sformatf("dump_lag %0d, expected %0d", dump_lag, stream_lag));
            end
            if (dump_last != (stream_lag == LAGS - 1)) begin
                fail($sformatf("dump_last is %0d at lag %0d", dump_last, stream_lag));
            end
            if (dump_i != 32'(streaming.sum_i[stream_lag]) || dump_q != 32'(streaming.sum_q[stream_lag])) begin
                fail($sformatf("run %0d interval %0d lag %0d: dump I %0d Q %0d, expected I %0d Q %0d",
                               streaming.run, streaming.index, stream_lag, $signed(dump_i), $signed(dump_q),
                               streaming.sum_i[stream_lag], streaming.sum_q[stream_lag]));
            end
            if (stream_lag == LAGS - 1 && lag_cycles == 2) begin
                streams++;
                streaming = null;
                stream_end_cycle = cycle;
            end
        end else if (rst_n && streaming != null) begin
            fail($sformatf("dump stream stalled at lag %0d", stream_lag));
        end
    end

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
        wait_cycles(8);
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
        while (waiting_bank == null) begin
            wait_cycles(1);
            if (cycle > deadline) begin
                fail($sformatf("dump_ready did not rise %s", what));
                return;
            end
        end
    endtask

    task automatic wait_streams(int count);
        longint deadline;
        deadline = cycle + 4 * LAGS + 200;
        while (streams < count) begin
            wait_cycles(1);
            if (cycle > deadline) begin
                fail($sformatf("dump stream %0d did not arrive", count));
                return;
            end
        end
    endtask

    task automatic check_status(string what);
        bit [7:0] wanted;
        wait_cycles(8);
        wanted = sticky | (running ? RUNNING : 8'h00);
        if (ch_status !== wanted) begin
            fail($sformatf("ch_status %02x, expected %02x %s", ch_status, wanted, what));
        end
    endtask

    // One interval dumped soon after dump_ready rises
    task automatic dump_next(string what);
        int count;
        count = streams;
        wait_ready(what, 4 * longint'(interval) + 1000);
        wait_cycles(2 * $urandom_range(0, 40));
        request_dump();
        wait_streams(count + 1);
    endtask

    // Start a run on the registers written so far
    task automatic configure(bit boc_value, bit pilot_value, int spacing_value, int length, int samples, int first_chip);
        write(CODE_LENGTH, length);
        write(INTERVAL, samples);
        write(START_CHIP, first_chip);
        write(CONTROL, {27'h0, 2'(spacing_value - 1), pilot_value, boc_value, 1'b0});
        wait_writes();
    endtask

    task automatic start();
        write(CONTROL, control_value | 32'h1);
        wait_writes();
    endtask

    task automatic stop();
        write(CONTROL, control_value & ~32'h1);
        wait_writes();
    endtask

    initial begin
        longint swap_cycle;
        int count;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        waiting_bank = null;

        // Reset with a falling edge, as the top's synchronizer makes one
        #(1.0);
        rst_n = 0;
        wait_cycles(10);
        rst_n = 1;
        wait_cycles(4);
        if (dump_ready !== 1'b0 || dump_valid !== 1'b0 || ch_status !== 8'h00) begin
            fail($sformatf("after reset dump_ready %b dump_valid %b ch_status %02x", dump_ready, dump_valid, ch_status));
        end
        $display("[%0t] partition out of reset, %0d lags", $time, LAGS);

        // First run on an E1 code length at spacing 2 with BOC
        for (int address = 0; address < 256; address++) begin
            write(address, $urandom);
        end
        configure(1, 0, 2, 4092, 1024, 4000);
        load_words(32'h1234_5678, 32'd125535758);
        start();
        check_status("after the start");
        for (int index = 0; index < 3; index++) begin
            dump_next("for a run of 1,024 samples");
        end
        $display("[%0t] dumps: three intervals of 1,024 samples checked", $time);

        // A bank left waiting is lost at the next swap
        wait_ready("before the overrun", 4 * 1024 + 1000);
        wait_cycles(4 * 1024 - 400);
        if (ch_status & OVERRUN) begin
            fail("overrun set before the next swap");
        end
        count = 0;
        while (!(ch_status & OVERRUN)) begin
            wait_cycles(1);
            if (++count > 1000) begin
                fail("no overrun when a waiting bank was not requested");
            end
        end
        if (!dump_ready) begin
            fail("dump_ready fell at an overrun");
        end
        waiting_bank = finished[$];
        sticky = sticky | OVERRUN;
        check_status("after the overrun");
        count = streams;
        request_dump();
        wait_streams(count + 1);
        write(STATUS_CLEAR, OVERRUN);
        wait_writes();
        check_status("after STATUS_CLEAR");
        $display("[%0t] dumps: bank lost at the next swap with overrun set, newer bank streamed", $time);

        // A request made while the previous bank still streams waits behind it
        wait_ready("before the queued request", 4 * 1024 + 1000);
        swap_cycle = cycle + 4 * 1024;
        while (cycle < swap_cycle - 40) begin
            wait_cycles(1);
        end
        count = streams;
        request_dump();
        wait_ready("for the bank after the late request", 400);
        if (streaming == null) begin
            fail("bench: the late request's stream ended before the next swap");
        end
        request_dump();
        wait_streams(count + 2);
        check_status("after the queued request");
        $display("[%0t] dumps: request during a stream served after it", $time);

        // Requests while dump_ready is low are ignored
        count = ignored_requests;
        request_dump();
        wait_cycles(4 * LAGS);
        if (ignored_requests != count + 1) begin
            fail("bench: the request was not made while dump_ready was low");
        end

        // Writes while running are dropped, unknown addresses flagged, CONTROL takes only run
        write(5, ~memory[5]);
        write(INTERVAL, 2048);
        write('h105, 1);
        write('h300, 1);
        write(CONTROL, control_value ^ 32'h6);
        wait_writes();
        check_status("after writes to a running channel");
        write(STATUS_CLEAR, DROPPED | ADDRESS);
        wait_writes();
        check_status("after STATUS_CLEAR");

        // New NCO words in the middle of an interval, then a stop during a stream
        gap_percent = 3;
        wait_cycles(4 * $urandom_range(100, 600) + $urandom_range(0, 3));
        load_words(32'hF000_1234, 32'd130000000);
        dump_next("after new NCO words");
        wait_ready("before the stop", 4 * 1100 + 1000);
        count = streams;
        request_dump();
        while (streaming == null) begin
            wait_cycles(1);
        end
        wait_cycles(20);
        stop();
        wait_streams(count + 1);
        check_status("after the stop");
        if (dump_ready) begin
            fail("dump_ready high after the stop");
        end
        $display("[%0t] dumps: new NCO words mid-interval, stream begun before a stop received to its end", $time);

        // Short code, INTERVAL over 1,024, spacing 4, pilot words, gaps in the samples
        configure(1, 1, 4, 37, 1030, 35);
        load_words(32'h0765_4321, 32'h3000_0000);
        start();
        for (int index = 0; index < 2; index++) begin
            dump_next("for a run of 1,030 samples");
        end
        stop();
        check_status("after the second run");
        $display("[%0t] dumps: 37-chip code at spacing 4 over 1,030 samples checked", $time);

        // INTERVAL below 1,024, CODE_LENGTH 0 and spacing 1 without BOC
        gap_percent = 0;
        configure(0, 0, 1, 0, 700, 4095);
        start();
        dump_next("for INTERVAL 700 read as 1,024");
        stop();
        $display("[%0t] dumps: INTERVAL 700 and CODE_LENGTH 0 read as 1,024 and 4,096", $time);

        $display("[%0t] %0d streams checked, %0d requests ignored", $time, streams, ignored_requests);
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(2000000.0);
        fail("watchdog: still going after 2 ms");
    end

endmodule
