// Lipari-DEMOD top-level testbench

// Stuck-at cells for the memory BIST fault run, applied by the SRAM macro
// models while active is set. The pilot cell sticks only from the first
// operation of M5 and is the last word that M5 reads, so its fail bit is set
// by the last compare of the run, just ahead of done.
package sram_fault;
    localparam int BANK = 3;
    localparam int BANK_ADDRESS = 301;
    localparam int BANK_BIT = 45;
    localparam bit BANK_VALUE = 1'b0;
    localparam int PILOT = 1;
    localparam int PILOT_ADDRESS = 511;
    localparam int PILOT_BIT = 19;
    localparam bit PILOT_VALUE = 1'b1;
    localparam int PILOT_FROM = 9 * 512;

    bit active = 1'b0;
    int stuck_cells = 0;
    int reads[12] = '{default: 0};
    int writes[12] = '{default: 0};
    int clashes[12] = '{default: 0};
endpackage

module lipari_tb;

    localparam realtime SAMPLE_PERIOD = 52.08ns;
    localparam realtime TCK_PERIOD = 50.0ns;
    localparam int DRAIN_LIMIT = 23040;
    localparam int MBIST_LIMIT = 5200;
    localparam int MARCH_OPERATIONS = 10 * 512;
    localparam logic [31:0] IDCODE = 32'h1A5D_0001;
    localparam logic [21:0] STROBE = 22'h20_0000;

    // Pins
    logic core_clk = 1'b0;
    logic sample_clk = 1'b0;
    logic jtag_tck = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    wire [7:0] sample_i;
    wire [7:0] sample_q;
    wire [3:0] sample_tag;
    wire sample_valid;
    wire sample_slot;
    wire jtag_tms;
    wire jtag_tdi;
    wire jtag_trst_n;
    wire soft_clk;
    wire [15:0] soft_data;
    wire [3:0] soft_tag;
    wire soft_valid;
    wire soft_last;
    wire jtag_tdo;

    lipari_demod dut (
        .core_clk     (core_clk),
        .sample_clk   (sample_clk),
        .jtag_tck     (jtag_tck),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .jtag_tms     (jtag_tms),
        .jtag_tdi     (jtag_tdi),
        .jtag_trst_n  (jtag_trst_n),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_tag   (sample_tag),
        .sample_valid (sample_valid),
        .sample_slot  (sample_slot),
        .soft_clk     (soft_clk),
        .soft_data    (soft_data),
        .soft_tag     (soft_tag),
        .soft_valid   (soft_valid),
        .soft_last    (soft_last),
        .jtag_tdo     (jtag_tdo)
    );

    // Bench parts
    bit armed = 1'b0;

    sample_driver driver (
        .sample_clk   (sample_clk),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_tag   (sample_tag),
        .sample_valid (sample_valid),
        .sample_slot  (sample_slot)
    );

    jtag_driver tap (
        .jtag_tck    (jtag_tck),
        .jtag_tdo    (jtag_tdo),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_trst_n (jtag_trst_n)
    );

    soft_monitor monitor (
        .core_clk   (core_clk),
        .soft_clk   (soft_clk),
        .soft_data  (soft_data),
        .soft_tag   (soft_tag),
        .soft_valid (soft_valid),
        .soft_last  (soft_last),
        .rst_n      (rst_n),
        .armed      (armed)
    );

    soft_scoreboard scoreboard (
        .soft_clk   (soft_clk),
        .soft_data  (soft_data),
        .soft_tag   (soft_tag),
        .soft_valid (soft_valid),
        .soft_last  (soft_last),
        .rst_n      (rst_n),
        .armed      (armed)
    );

    // Run settings
    string test = "";
    string cases = "tests/cases";
    real period_ns = 8.68;
    realtime core_period = 8.68ns;
    realtime deadline = 0;
    bit core_run = 1'b1;
    bit tck_run = 1'b0;
    longint core_cycles = 0;
    int errors = 0;

    // Clocks; core_clk stops low when core_run drops
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_period = period_ns * 1ns;
        forever begin
            #(core_period / 2);
            if (core_run || core_clk)
                core_clk = ~core_clk;
        end
    end

    initial begin
        #(3.1ns);
        forever begin
            #(SAMPLE_PERIOD / 2);
            sample_clk = ~sample_clk;
        end
    end

    initial begin
        #(11.3ns);
        forever begin
            #(TCK_PERIOD / 2);
            if (tck_run || jtag_tck)
                jtag_tck = ~jtag_tck;
        end
    end

    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    // Watchdog
    initial begin
        forever begin
            #(10us);
            if (deadline > 0 && $realtime > deadline) begin
                $display("BENCH FAIL [%t] watchdog: run did not finish in time", $realtime);
                finish_run();
            end
        end
    end

    function automatic void fail(input string text);
        errors++;
        $display("BENCH FAIL [%t] %s", $realtime, text);
    endfunction

    function automatic int cycles_between(input realtime start, input realtime stop);
        return int'((stop - start) / core_period);
    endfunction

    task automatic finish_run();
        int total;
        total = errors + driver.errors + scoreboard.errors + monitor.errors + tap.errors;
        $display("[%t] %s: %0d bench, %0d driver, %0d scoreboard, %0d pin and %0d TAP failures",
                 $realtime, test, errors, driver.errors, scoreboard.errors, monitor.errors, tap.errors);
        $display("[%t] %0d core cycles, %0d soft_clk cycles since the last reset", $realtime, core_cycles, monitor.rises);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", total);
        $finish;
    endtask

    // Load the stimulus and expected words of one case
    task automatic load_case(input string name);
        int first;
        driver.clear();
        driver.load({cases, "/", name, "/stimulus.hex"}, first);
        scoreboard.load({cases, "/", name, "/expected.hex"});
    endtask

    // Find the word number that follows a phrase in a case description
    task automatic info_number(input string path, input string phrase, output int value);
        int file;
        string text;
        value = -1;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        while (value < 0 && $fgets(text, file) != 0) begin
            for (int k = 0; k + phrase.len() <= text.len() && value < 0; k++) begin
                if (text.substr(k, k + phrase.len() - 1) == phrase)
                    void'($sscanf(text.substr(k + phrase.len(), text.len() - 1), "%d", value));
            end
        end
        $fclose(file);
        if (value < 0)
            fail($sformatf("no '%s' in %s", phrase, path));
    endtask

    // Allow the words of a case and a full drain
    task automatic extend_deadline(input int words);
        deadline = $realtime + words * SAMPLE_PERIOD + 100000 * core_period;
    endtask

    // Assert rst_n (and jtag_trst_n when asked) and hold it for a few sample cycles
    task automatic reset_assert(input bit with_tap);
        rst_n = 1'b0;
        if (with_tap)
            tap.trst_drive(1'b0);
        #(4 * SAMPLE_PERIOD);
        armed = 1'b1;
    endtask

    // Release rst_n between core_clk edges and wait until the sample domain has left reset
    task automatic reset_release(input bit with_tap);
        if (with_tap)
            tap.trst_drive(1'b1);
        @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2)
            @(posedge core_clk);
        @(posedge sample_clk);
        $display("[%t] rst_n released, core domain out of reset", $realtime);
    endtask

    task automatic power_up(input bit with_tap);
        // Let the reset synchronizers settle high first, so that asserting rst_n is an edge for every register
        repeat (4)
            @(posedge core_clk);
        if (with_tap)
            $display("[%t] power-up reset with jtag_trst_n", $realtime);
        else
            $display("[%t] power-up reset, jtag_trst_n held high", $realtime);
        reset_assert(with_tap);
        reset_release(with_tap);
        driver.idle(4);
    endtask

    // Wait for every expected status packet, then for stray words
    task automatic drain();
        realtime limit;
        limit = $realtime + 40000 * core_period;
        while (!scoreboard.all_closed && $realtime < limit)
            #(100 * core_period);
        $display("[%t] drain ended, %0s", $realtime, scoreboard.all_closed ? "all slots closed" : "slots still open");
        #(2000 * core_period);
        scoreboard.final_check();
    endtask

    task automatic run_case(input string name);
        load_case(name);
        extend_deadline(driver.count);
        power_up(1'b1);
        driver.play(0, driver.count);
        driver.idle(1);
        drain();
    endtask

    // Full 16QAM slot: every word, and the drain time of slot 0
    task automatic run_workload();
        int drain_cycles;
        run_case("workload");
        if (driver.strobes < 2)
            fail($sformatf("workload stimulus has %0d strobes, two needed", driver.strobes));
        else if (scoreboard.slots < 1 || scoreboard.words_seen[0] == 0)
            fail("no soft-bit word of slot 0 received");
        else begin
            drain_cycles = cycles_between(driver.strobe_time[1], scoreboard.last_word_time[0]);
            $display("[%t] slot 0 ended by the strobe of word %0d at %t, last soft-bit word at %t",
                     $realtime, driver.strobe_index[1], driver.strobe_time[1], scoreboard.last_word_time[0]);
            $display("FIGURE drain_cycles %0d", drain_cycles);
            $display("FIGURE drain_start_ns %0d", int'(driver.strobe_time[1] / 1ns));
            $display("FIGURE drain_end_ns %0d", int'(scoreboard.last_word_time[0] / 1ns));
            if (drain_cycles > DRAIN_LIMIT)
                fail($sformatf("slot 0 drained in %0d core cycles, limit %0d", drain_cycles, DRAIN_LIMIT));
        end
    endtask

    // Read the MBIST register and compare it
    task automatic mbist_read(input logic [15:0] want, input string when);
        logic [63:0] data_out;
        tap.scan_dr(16, 64'h0, data_out);
        $display("[%t] MBIST register %04h %s", $realtime, data_out[15:0], when);
        if (data_out[15:0] !== want)
            fail($sformatf("MBIST register %s: expected %04h, seen %04h", when, want, data_out[15:0]));
    endtask

    // IDCODE, BYPASS, MBIST through the TAP, then the datapath after rst_n
    task automatic run_mbist(input string name);
        logic [63:0] data_out;
        logic [3:0] captured;
        logic [15:0] pattern;
        realtime start;
        int elapsed;
        int polls;
        bit requested;
        bit done;

        load_case(name);
        deadline = $realtime + 40000 * core_period;
        tck_run = 1'b1;
        power_up(1'b1);

        // IDCODE after a TMS reset
        tap.tms_reset();
        tap.scan_dr(32, 64'h0, data_out);
        $display("[%t] IDCODE %08h after reset", $realtime, data_out[31:0]);
        if (data_out[31:0] !== IDCODE)
            fail($sformatf("IDCODE after reset: expected %08h, seen %08h", IDCODE, data_out[31:0]));

        // IDCODE by instruction
        tap.write_ir(4'b0001, captured);
        if (captured !== 4'b0101)
            fail($sformatf("Capture-IR: expected 0101, seen %b", captured));
        tap.scan_dr(32, 64'h0, data_out);
        if (data_out[31:0] !== IDCODE)
            fail($sformatf("IDCODE instruction: expected %08h, seen %08h", IDCODE, data_out[31:0]));

        // BYPASS and an unused code delay TDI by one cycle
        pattern = 16'hB38D;
        for (int code = 0; code < 2; code++) begin
            logic [3:0] instruction;
            instruction = code == 0 ? 4'b1111 : 4'b0101;
            tap.write_ir(instruction, captured);
            tap.scan_dr(17, {48'h0, pattern}, data_out);
            $display("[%t] instruction %b shifts %05h for %04h", $realtime, instruction, data_out[16:0], pattern);
            if (data_out[16:0] !== {pattern, 1'b0})
                fail($sformatf("instruction %b: expected bypass output %05h, seen %05h",
                               instruction, {pattern, 1'b0}, data_out[16:0]));
        end

        // Idle MBIST register, and status reads start nothing
        tap.write_ir(4'b1000, captured);
        mbist_read(16'h0000, "after reset");
        mbist_read(16'h0000, "after a status read");
        tap.idle(20);
        mbist_read(16'h0000, "while idle");

        // Start, then poll bits 2:0 until done
        tap.scan_dr(16, 64'h1, data_out);
        start = tap.update_time;
        $display("[%t] MBIST started by Update-DR at %t", $realtime, start);
        polls = 0;
        requested = 1'b0;
        done = 1'b0;
        elapsed = 0;
        while (!done && elapsed < 3 * MBIST_LIMIT) begin
            tap.poll_dr(3, data_out);
            polls++;
            elapsed = cycles_between(start, tap.capture_time);
            done = data_out[1];
            if (!done && data_out[2] !== 1'b1)
                fail($sformatf("poll %0d, %0d cycles after the start: running %b done %b", polls, elapsed, data_out[2], data_out[1]));
            if (!done && !requested && elapsed > 1500) begin
                mbist_read(16'h0004, "while running");
                tap.scan_dr(16, 64'h1, data_out);
                $display("[%t] start requested again during the run", $realtime);
                requested = 1'b1;
            end
            if (polls % 25 == 0)
                $display("[%t] MBIST poll %0d, %0d cycles", $realtime, polls, elapsed);
        end
        tap.idle(1);
        $display("FIGURE mbist_cycles %0d", elapsed);
        $display("FIGURE mbist_start_ns %0d", int'(start / 1ns));
        $display("FIGURE mbist_end_ns %0d", int'(tap.capture_time / 1ns));
        if (!done)
            fail($sformatf("MBIST not done %0d cycles after the start", elapsed));
        else if (elapsed >= MBIST_LIMIT)
            fail($sformatf("MBIST done after %0d core cycles, limit %0d", elapsed, MBIST_LIMIT));
        else if (elapsed < MARCH_OPERATIONS)
            fail($sformatf("MBIST done after %0d core cycles, before the %0d operations of March C-", elapsed, MARCH_OPERATIONS));
        mbist_read(16'h0002, "after the run");
        mbist_read(16'h0002, "again after the run");

        // rst_n clears done and leaves the instruction
        reset_assert(1'b0);
        reset_release(1'b0);
        mbist_read(16'h0000, "after rst_n");

        // jtag_trst_n stops a run
        tap.scan_dr(16, 64'h1, data_out);
        tap.idle(20);
        mbist_read(16'h0004, "early in a second run");
        tap.trst_pulse();
        tap.idle(2);
        tap.scan_dr(32, 64'h0, data_out);
        if (data_out[31:0] !== IDCODE)
            fail($sformatf("IDCODE after jtag_trst_n: expected %08h, seen %08h", IDCODE, data_out[31:0]));
        tap.write_ir(4'b1000, captured);
        mbist_read(16'h0000, "after jtag_trst_n in a run");
        tap.idle(120);
        mbist_read(16'h0000, "later after jtag_trst_n");

        // Test-Logic-Reset reached with TMS stops a run too
        tap.scan_dr(16, 64'h1, data_out);
        tap.idle(20);
        mbist_read(16'h0004, "early in a third run");
        tap.tms_reset();
        tap.write_ir(4'b1000, captured);
        mbist_read(16'h0000, "after a TMS reset in a run");
        tap.idle(120);
        mbist_read(16'h0000, "later after the TMS reset");

        // Datapath again after rst_n
        $display("[%t] datapath restart with case %s", $realtime, name);
        extend_deadline(driver.count);
        reset_assert(1'b0);
        reset_release(1'b0);
        driver.idle(4);
        driver.play(0, driver.count);
        driver.idle(1);
        drain();
    endtask

    // Name the macros of a fail field
    function automatic string macro_names(input logic [11:0] bits);
        string text;
        text = "";
        for (int b = 0; b < 12; b++) begin
            if (bits[b] !== 1'b0)
                text = {text, text == "" ? "" : ", ", b < 10 ? $sformatf("bank %0d", b) : $sformatf("pilot %0d", b - 10),
                        bits[b] === 1'b1 ? "" : " (X)"};
        end
        return text == "" ? "none" : text;
    endfunction

    // Check that every macro saw the whole March C- at its BIST pins
    task automatic check_operations(input string when);
        for (int b = 0; b < 12; b++) begin
            if (sram_fault::reads[b] != MARCH_OPERATIONS / 2 || sram_fault::writes[b] != MARCH_OPERATIONS / 2)
                fail($sformatf("%s: %s saw %0d reads and %0d writes, expected %0d each",
                               when, macro_names(12'(1 << b)), sram_fault::reads[b], sram_fault::writes[b], MARCH_OPERATIONS / 2));
            if (sram_fault::clashes[b] != 0)
                fail($sformatf("%s: %s saw %0d BIST operations with both write and read enable", when,
                               macro_names(12'(1 << b)), sram_fault::clashes[b]));
        end
    endtask

    // Start March C-, poll the whole MBIST register until done and check it against want
    task automatic mbist_march(input logic [15:0] want, input string label);
        logic [63:0] data_out;
        logic [15:0] status;
        logic [15:0] at_done;
        realtime start;
        int elapsed;
        int previous;
        int polls;

        for (int b = 0; b < 12; b++) begin
            sram_fault::reads[b] = 0;
            sram_fault::writes[b] = 0;
            sram_fault::clashes[b] = 0;
        end
        tap.scan_dr(16, 64'h1, data_out);
        start = tap.update_time;
        $display("[%t] %s: MBIST started by Update-DR at %t, expecting %04h (failing: %s)",
                 $realtime, label, start, want, macro_names(want[15:4]));
        polls = 0;
        elapsed = 0;
        previous = 0;
        status = '0;
        while (status[1] !== 1'b1 && elapsed < 3 * MBIST_LIMIT) begin
            tap.poll_dr(16, data_out);
            status = data_out[15:0];
            polls++;
            elapsed = cycles_between(start, tap.capture_time);
            if (status[1] !== 1'b1)
                previous = elapsed;
            if (status[1] !== 1'b1 && status !== 16'h0004)
                fail($sformatf("%s: poll %0d, %0d cycles after the start: register %04h, expected 0004 while running",
                               label, polls, elapsed, status));
            if (polls % 10 == 0)
                $display("[%t] %s: MBIST poll %0d, %0d cycles, register %04h", $realtime, label, polls, elapsed, status);
        end

        // Result at the first poll that reads done
        at_done = status;
        $display("[%t] %s: register %04h after %0d core cycles, %0d at the last poll before, failing: %s",
                 $realtime, label, at_done, elapsed, previous, macro_names(at_done[15:4]));
        if (status[1] !== 1'b1)
            fail($sformatf("%s: MBIST not done %0d cycles after the start", label, elapsed));
        else if (previous >= MBIST_LIMIT)
            fail($sformatf("%s: MBIST not done %0d core cycles after the start, limit %0d", label, previous, MBIST_LIMIT));
        else if (elapsed < MARCH_OPERATIONS)
            fail($sformatf("%s: MBIST done after %0d core cycles, before the %0d operations of March C-",
                           label, elapsed, MARCH_OPERATIONS));
        if (at_done !== want)
            fail($sformatf("%s: register at done %04h (failing: %s), expected %04h (failing: %s)",
                           label, at_done, macro_names(at_done[15:4]), want, macro_names(want[15:4])));
        check_operations({label, " at done"});

        // Fail bits are final once done reads 1
        for (int k = 1; k <= 6; k++) begin
            tap.idle(40);
            tap.poll_dr(16, data_out);
            status = data_out[15:0];
            if ((status[15:4] & ~at_done[15:4]) !== 12'h000)
                fail($sformatf("%s: poll %0d after done: fail bits of %s set after done", label, k,
                               macro_names(status[15:4] & ~at_done[15:4])));
            else if (status !== at_done)
                fail($sformatf("%s: poll %0d after done: register %04h, %04h at done", label, k, status, at_done));
        end
        $display("[%t] %s: register %04h at six polls after done", $realtime, label, status);
        tap.idle(1);
        check_operations({label, " after done"});
    endtask

    // March C- with a stuck-at cell in one bank and one pilot macro, then again without faults
    task automatic run_mbist_fault();
        logic [63:0] data_out;
        logic [3:0] captured;
        logic [11:0] failing;

        deadline = $realtime + 40000 * core_period;
        tck_run = 1'b1;
        power_up(1'b1);
        failing = 12'(1 << sram_fault::BANK) | 12'(1 << (10 + sram_fault::PILOT));

        // Stick the bank cell before the first write
        sram_fault::active = 1'b1;
        tap.tms_reset();
        if (sram_fault::stuck_cells != 1)
            fail($sformatf("%0d cells stuck before the start, expected 1", sram_fault::stuck_cells));

        tap.write_ir(4'b1000, captured);
        if (captured !== 4'b0101)
            fail($sformatf("Capture-IR: expected 0101, seen %b", captured));
        mbist_read(16'h0000, "after reset");
        mbist_march({failing, 4'b0010}, "faulty run");
        if (sram_fault::stuck_cells != 2)
            fail($sformatf("%0d cells stuck at the end of the run, expected 2", sram_fault::stuck_cells));

        // Release the cells, then expect the next start to clear the old fail bits
        sram_fault::active = 1'b0;
        tap.idle(2);
        if (sram_fault::stuck_cells != 0)
            fail($sformatf("%0d cells still stuck after release", sram_fault::stuck_cells));
        mbist_march(16'h0002, "clean run");
    endtask

    // No TAP reset at all: jtag_trst_n high and TCK idle throughout
    task automatic run_notap(input string name);
        load_case(name);
        extend_deadline(driver.count);
        power_up(1'b0);
        driver.play(0, driver.count);
        driver.idle(1);
        drain();
    endtask

    // Resets: rst_n with core_clk held off, jtag_trst_n and rst_n in mid-traffic
    task automatic run_resets(input string name);
        string path;
        int first_b;
        int split;
        int slots_a;
        bit part_a_sent;

        path = {cases, "/", name};
        driver.clear();
        driver.load({path, "/stimulus_a.hex"}, first_b);
        driver.load({path, "/stimulus_b.hex"}, first_b);
        scoreboard.load({path, "/expected_a.hex"});
        slots_a = scoreboard.slots;
        scoreboard.load({path, "/expected_b.hex"});
        info_number({path, "/info.txt"}, "assert rst_n at word ", split);
        if (split <= 0 || split >= first_b) begin
            fail($sformatf("reset word %0d outside stimulus_a.hex", split));
            return;
        end
        extend_deadline(driver.count);
        tck_run = 1'b1;

        // Reset with core_clk running, then stop core_clk and release rst_n, strobes on the sample port
        $display("[%t] power-up reset, then core_clk held off", $realtime);
        driver.hold(STROBE);
        repeat (4)
            @(posedge core_clk);
        reset_assert(1'b1);
        @(negedge core_clk);
        core_run = 1'b0;
        #(4 * SAMPLE_PERIOD);
        monitor.reset_state();
        tap.trst_drive(1'b1);
        rst_n = 1'b1;
        $display("[%t] rst_n released while core_clk is held off", $realtime);
        driver.strobe_fill(16);
        monitor.reset_state();

        // First word of part A in the first cycle after the sample domain leaves reset
        $display("[%t] core_clk started", $realtime);
        core_run = 1'b1;
        repeat (2)
            @(posedge core_clk);
        @(posedge sample_clk);

        // Part A, with a jtag_trst_n pulse while slot 0 drains
        part_a_sent = 1'b0;
        fork
            begin
                driver.play(0, split);
                part_a_sent = 1'b1;
            end
            begin
                while (scoreboard.received < 64 && !part_a_sent)
                    #(100 * core_period);
                if (scoreboard.received < 64)
                    fail("no soft-bit words while part A was sent");
                $display("[%t] jtag_trst_n pulse", $realtime);
                tap.trst_pulse();
            end
        join
        if (scoreboard.oldest < slots_a)
            fail($sformatf("expected_a.hex not complete before the rst_n pulse: %0d of %0d slots closed",
                           scoreboard.oldest, slots_a));

        // rst_n in mid-traffic while soft_clk is high; part A goes on until part B can start
        $display("[%t] rst_n pulse at word %0d", $realtime, split);
        fork
            driver.play(split, first_b);
            begin
                @(posedge soft_clk);
                #(1ns);
                reset_assert(1'b0);
                reset_release(1'b0);
                driver.halt = 1'b1;
            end
        join
        if (driver.halt) begin
            fail("stimulus_a.hex ended before the sample domain left reset");
            driver.halt = 1'b0;
        end

        // Part B from its first word
        driver.play(first_b, driver.count);
        driver.idle(1);
        drain();
    endtask

    // Test selection
    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test))
            test = "";
        void'($value$plusargs("cases=%s", cases));
        #(1ns);
        $display("[%t] test %s, core_clk period %.3f ns, cases in %s", $realtime, test, period_ns, cases);
        case (test)
            "workload": run_workload();
            "mbist": run_mbist("mixed");
            "mbist_fault": run_mbist_fault();
            "resets": run_resets("reset_mid");
            "notap": run_notap("wide");
            "plans", "wide", "mixed", "early_strobe", "outrun", "wrap", "lead": run_case(test);
            default: fail($sformatf("unknown test '%s'", test));
        endcase
        finish_run();
    end

endmodule
