// Output unit bench common to the lane counts

    // The including bench imports lipari_pkg, sets LANES and drives the lanes from its case files.
    localparam int MAX_ITEMS = 8192;
    localparam int MAX_SLOTS = 8;
    localparam int MAX_CYCLES = 400000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic [LANES-1:0] symbol_valid;
    logic [LANES-1:0] symbol_ready;
    lane_symbol_t [LANES-1:0] symbol;
    logic missed_valid;
    logic missed_ready;
    logic [15:0] missed;
    logic status_valid;
    logic status_ready;
    slot_status_t status;
    logic slot_release;
    logic soft_clk;
    logic [15:0] soft_data;
    logic [3:0] soft_tag;
    logic soft_valid;
    logic soft_last;

    output_unit #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .symbol_valid (symbol_valid),
        .symbol_ready (symbol_ready),
        .symbol       (symbol),
        .missed_valid (missed_valid),
        .missed_ready (missed_ready),
        .missed       (missed),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status       (status),
        .slot_release (slot_release),
        .soft_clk     (soft_clk),
        .soft_data    (soft_data),
        .soft_tag     (soft_tag),
        .soft_valid   (soft_valid),
        .soft_last    (soft_last)
    );

    always #4.34 clk = ~clk;

    // Case data of the current run
    logic [31:0] lane_items [LANES][MAX_ITEMS];
    logic [31:0] lane_file [MAX_ITEMS];
    logic [31:0] expect_items [4 * MAX_ITEMS];
    logic [47:0] status_items [MAX_SLOTS];
    logic [15:0] missed_items [MAX_SLOTS];
    int lane_count [LANES];
    int slots;
    int expect_count;
    int start [MAX_SLOTS * 16];
    int count [MAX_SLOTS * 16];

    // Bench state
    logic running = 1'b0;
    int lane_next [LANES];
    int status_pushed;
    int status_next;
    int missed_next;
    int released;
    int slot;
    int position [16];
    int status_word;
    int words;
    int run_failures;
    int passed_runs = 0;
    int failed_runs = 0;
    int loads;
    int loads_busy;

    task automatic fail(input string message);
        run_failures++;
        if (run_failures <= 10) begin
            $display("  mismatch: %s", message);
        end
    endtask

    // Read the lane items, expected words, status records and masks of a run
    task automatic load_items(input string prefix);
        for (int l = 0; l < LANES; l++) begin
            $readmemh($sformatf("%slane%0d.hex", prefix, l), lane_file, 0, lane_count[l] - 1);
            for (int n = 0; n < lane_count[l]; n++) begin
                lane_items[l][n] = lane_file[n];
            end
        end
        $readmemh({prefix, "expect.hex"}, expect_items, 0, expect_count - 1);
        $readmemh({prefix, "status.hex"}, status_items, 0, slots - 1);
        $readmemh({prefix, "missed.hex"}, missed_items, 0, slots - 1);

        // Index the expected words by slot and tag
        for (int k = 0; k < MAX_SLOTS * 16; k++) begin
            count[k] = 0;
            start[k] = 0;
        end
        for (int n = expect_count - 1; n >= 0; n--) begin
            int key;
            key = int'(expect_items[n][31:24]) * 16 + int'(expect_items[n][19:16]);
            start[key] = n;
            count[key]++;
        end
    endtask

    task automatic clear_state();
        for (int l = 0; l < LANES; l++) begin
            lane_next[l] = 0;
        end
        for (int t = 0; t < 16; t++) begin
            position[t] = 0;
        end
        status_pushed = 0;
        status_next = 0;
        missed_next = 0;
        released = 0;
        slot = 0;
        status_word = 0;
        words = 0;
        run_failures = 0;
        loads = 0;
        loads_busy = 0;
    endtask

    // Writer: push status records late and at random
    always @(posedge clk) begin
        if (status_valid && status_ready) begin
            status_next <= status_next + 1;
        end
        if (running && status_pushed < slots && $urandom_range(63) == 0) begin
            status_pushed <= status_pushed + 1;
        end
    end

    assign status_valid = running && status_next < status_pushed;
    assign status = {status_items[status_next], 16'h0000};

    // Scheduler: a mask per slot, at most two ahead of the release
    always @(posedge clk) begin
        if (missed_valid && missed_ready) begin
            missed_next++;
        end
        if (!running || !rst_n) begin
            missed_valid <= 1'b0;
        end else if (missed_valid && !missed_ready) begin
            missed_valid <= 1'b1;
        end else begin
            missed_valid <= missed_next < slots && missed_next < released + 2 && $urandom_range(7) == 0;
            missed <= missed_items[missed_next];
        end
    end

    // Receiver on the rising edge of soft_clk
    always @(posedge soft_clk) begin
        if (running && soft_valid) begin
            int key;
            int tag;
            logic [31:0] want;
            tag = int'(soft_tag);
            key = slot * 16 + tag;
            words++;
            if (slot >= slots || position[tag] >= count[key]) begin
                fail($sformatf("slot %0d: unexpected word %04h on tag %0d", slot, soft_data, tag));
            end else begin
                want = expect_items[start[key] + position[tag]];
                if (soft_data != want[15:0] || soft_last != want[20]) begin
                    fail($sformatf("slot %0d tag %0d word %0d: got %04h last %0d, want %04h last %0d",
                        slot, tag, position[tag], soft_data, soft_last, want[15:0], want[20]));
                end
                position[tag]++;
            end
        end else if (running && soft_last) begin
            logic [15:0] want;
            if (int'(soft_tag) != status_word) begin
                fail($sformatf("slot %0d: status word %0d arrived as %0d", slot, status_word, soft_tag));
            end
            if (status_word == 0) begin
                for (int t = 0; t < 16; t++) begin
                    if (position[t] != count[slot * 16 + t]) begin
                        fail($sformatf("slot %0d: status after %0d of %0d words on tag %0d",
                            slot, position[t], count[slot * 16 + t], t));
                    end
                end
            end
            unique case (status_word)
                0: want = status_items[slot][47:32];
                1: want = status_items[slot][31:16];
                2: want = status_items[slot][15:0];
                default: want = missed_items[slot];
            endcase
            if (soft_data != want) begin
                fail($sformatf("slot %0d: status word %0d is %04h, want %04h", slot, status_word, soft_data, want));
            end
            if (status_word == 3) begin
                if (released != slot + 1) begin
                    fail($sformatf("slot %0d: %0d releases with its status packet", slot, released));
                end
                $display("  slot %0d: %0d words so far, status packet done", slot, words);
                status_word = 0;
                slot++;
                for (int t = 0; t < 16; t++) begin
                    position[t] = 0;
                end
            end else begin
                status_word++;
            end
        end
    end

    // Port timing: outputs change only where soft_clk falls, reset holds them low
    logic [22:0] port_before;
    logic soft_clk_before;

    always @(negedge clk) begin
        if (!rst_n) begin
            if (soft_clk || soft_valid || soft_last) begin
                fail("port not idle in reset");
            end
        end else if ({soft_data, soft_tag, soft_valid, soft_last} != port_before && !(soft_clk_before && !soft_clk)) begin
            fail("port changed away from a falling soft_clk");
        end
        port_before = {soft_data, soft_tag, soft_valid, soft_last};
        soft_clk_before = soft_clk;
    end

    // Release follows the last status word
    always @(posedge clk) begin
        if (rst_n && slot_release) begin
            released++;
            if (!(soft_last && !soft_valid && soft_tag == 4'd3)) begin
                fail("slot_release without status word 3 on the port");
            end
        end
        if (rst_n && running && soft_clk) begin
            loads++;
            if (dut.filled != 0 || dut.status_send) begin
                loads_busy++;
            end
        end
    end

    task automatic reset_chip();
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
    endtask

    // Take the case folder and idle the feeds
    task automatic start_bench(output string directory);
        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases/output";
        end
        symbol_valid = '0;
        missed_valid = 1'b0;
    endtask

    // Run the lanes until every slot is released or limit cycles have passed
    task automatic run_slots(input int limit, output int cycles);
        running = 1'b1;
        cycles = 0;
        while (released < slots && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
    endtask

    // Check that every slot and word came out
    task automatic check_totals();
        if (released < slots) begin
            fail($sformatf("timeout, %0d of %0d slots released", released, slots));
        end else if (words != expect_count) begin
            fail($sformatf("%0d words, want %0d", words, expect_count));
        end
    endtask

    // Stop the lanes and report the run
    task automatic end_run(input string name, input int cycles);
        running = 1'b0;
        repeat (4) @(posedge clk);
        $display("  %0d cycles, port busy on %0d of %0d loads", cycles, loads_busy, loads);
        if (run_failures == 0) begin
            passed_runs++;
            $display("PASS %s", name);
        end else begin
            failed_runs++;
            $display("FAIL %s, %0d mismatches", name, run_failures);
        end
    endtask

    // Report the runs and stop
    task automatic end_bench();
        $display("%0d passed, %0d failed", passed_runs, failed_runs);
        $finish;
    endtask
