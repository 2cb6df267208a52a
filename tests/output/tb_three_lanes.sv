// Output unit testbench at three lanes

`timescale 1ns / 1ps

module tb_three_lanes;

    import lipari_pkg::*;

    localparam int LANES = 3;
    localparam int RUNS = 4;
    localparam int HEADER = 5;
    localparam int STEP = 4;

    `include "output_bench.svh"

    // Header and lane timing of the current run
    logic [31:0] info [HEADER + LANES];
    int paced;
    int gap;
    int spread;

    // Lane pacing state
    longint cycle = 0;
    longint lane_due [LANES];
    longint lane_loaded [LANES];
    longint burst_first [LANES];
    int burst_symbols [LANES];
    bit in_burst [LANES];
    int tokens [LANES];
    bit slot_open [LANES];
    bit from_second [LANES];
    int held [LANES];
    int longest_step [LANES];

    // Check that a case file is there
    function automatic bit present(input string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("  missing case file %s", path);
            return 1'b0;
        end
        $fclose(file);
        return 1'b1;
    endfunction

    task automatic load_run(input string directory, input int run, output bit loaded);
        string prefix;
        prefix = $sformatf("%s/three%0d_", directory, run);
        loaded = present({prefix, "info.hex"}) && present({prefix, "expect.hex"})
            && present({prefix, "status.hex"}) && present({prefix, "missed.hex"});
        for (int l = 0; l < LANES; l++) begin
            loaded &= present($sformatf("%slane%0d.hex", prefix, l));
        end
        if (!loaded) begin
            return;
        end

        // Header: slots, words, paced, gap, spread, then the item count of every lane
        for (int k = 0; k < HEADER + LANES; k++) begin
            info[k] = 32'hFFFF_FFFF;
        end
        $readmemh({prefix, "info.hex"}, info);
        slots = info[0];
        expect_count = info[1];
        paced = info[2];
        gap = info[3];
        spread = info[4];
        for (int l = 0; l < LANES; l++) begin
            lane_count[l] = info[HEADER + l];
        end
        if (slots < 1 || slots > MAX_SLOTS || expect_count < 1 || expect_count > 4 * MAX_ITEMS
                || paced < 0 || paced > 1 || gap < 1 || gap > 1000 || spread < 0 || spread > 100) begin
            $display("  unreadable header in %sinfo.hex", prefix);
            loaded = 1'b0;
            return;
        end
        for (int l = 0; l < LANES; l++) begin
            if (lane_count[l] < 1 || lane_count[l] > MAX_ITEMS) begin
                $display("  unreadable item count of lane %0d in %sinfo.hex", l, prefix);
                loaded = 1'b0;
                return;
            end
        end
        load_items(prefix);
    endtask

    task automatic clear_pacing();
        for (int l = 0; l < LANES; l++) begin
            lane_due[l] = 0;
            lane_loaded[l] = 0;
            burst_first[l] = 0;
            burst_symbols[l] = 0;
            in_burst[l] = 1'b0;
            tokens[l] = 0;
            slot_open[l] = 1'b0;
            from_second[l] = 1'b0;
            held[l] = 0;
            longest_step[l] = 0;
        end
    endtask

    // Lanes: a step every four cycles, holding while the output register is full and not read
    always @(posedge clk) begin
        cycle++;
        for (int l = 0; l < LANES; l++) begin
            bit taken;
            bit free;
            lane_symbol_t item;
            taken = symbol_valid[l] && symbol_ready[l];
            free = !symbol_valid[l] || taken;
            if (!running || !rst_n) begin
                symbol_valid[l] <= 1'b0;
            end else if (lane_next[l] < lane_count[l] && cycle >= lane_due[l]) begin
                if (free) begin
                    item = lane_items[l][lane_next[l]];
                    symbol_valid[l] <= 1'b1;
                    symbol[l] <= item;
                    lane_next[l]++;
                    note_load(l, item);
                end else if (in_burst[l]) begin
                    held[l]++;
                end
            end else if (taken) begin
                symbol_valid[l] <= 1'b0;
            end
        end
    end

    // Time every symbol of a burst against the previous one of its lane. The first
    // burst of a lane in a later slot is timed from its second symbol, because the
    // output offers no symbol_ready to a done lane until the previous status packet has gone.
    task automatic note_load(input int l, input lane_symbol_t item);
        int step_cycles;
        bit data;
        data = !item.slot_end;
        if (in_burst[l]) begin
            burst_symbols[l]++;
            if (burst_symbols[l] == 2 && from_second[l]) begin
                burst_first[l] = cycle;
            end else begin
                step_cycles = int'(cycle - lane_loaded[l]);
                if (step_cycles > longest_step[l]) begin
                    longest_step[l] = step_cycles;
                end
            end
        end else if (data) begin
            burst_first[l] = cycle;
            burst_symbols[l] = 1;
            from_second[l] = tokens[l] > 0 && !slot_open[l];
            slot_open[l] = 1'b1;
        end else begin
            tokens[l]++;
            slot_open[l] = 1'b0;
        end
        lane_loaded[l] = cycle;
        if (data && item.last) begin
            burst_done(l, int'(item.tag));
        end
        in_burst[l] = data && !item.last;
        lane_due[l] = cycle + (in_burst[l] ? STEP : gap);
    endtask

    // Pace of a whole burst from its first or second symbol to its last
    task automatic burst_done(input int l, input int tag);
        int span;
        int steps;
        steps = burst_symbols[l] - (from_second[l] ? 2 : 1);
        span = int'(cycle - burst_first[l]);
        $display("  lane %0d tag %0d: %0d symbols, %0s to last %0d cycles (%0.3f a symbol), %0d held cycles, longest step %0d",
            l, tag, burst_symbols[l], from_second[l] ? "second" : "first", span, real'(span) / real'(steps),
            held[l], longest_step[l]);
        if (paced && span != STEP * steps) begin
            fail($sformatf("lane %0d tag %0d took %0d cycles for %0d steps, %0d at one symbol every %0d cycles",
                l, tag, span, steps, STEP * steps, STEP));
        end
        held[l] = 0;
        longest_step[l] = 0;
    endtask

    initial begin
        string directory;
        int cycles;
        bit loaded;
        start_bench(directory);

        for (int run = 0; run < RUNS; run++) begin
            clear_state();
            clear_pacing();
            load_run(directory, run, loaded);
            if (!loaded) begin
                failed_runs++;
                $display("FAIL three-lane run %0d, case files unreadable", run);
                continue;
            end
            $display("three-lane run %0d: %0d slots, %0d, %0d and %0d lane items, %0d words expected, lanes %0d cycles apart, %0s",
                run, slots, lane_count[0], lane_count[1], lane_count[2], expect_count, spread,
                paced ? "one symbol every four cycles checked" : "lanes at full rate");
            reset_chip();

            // Start the lanes spread cycles apart
            for (int l = 0; l < LANES; l++) begin
                lane_due[l] = cycle + 8 + spread * l;
            end
            run_slots(MAX_CYCLES, cycles);

            check_totals();
            for (int l = 0; l < LANES; l++) begin
                if (lane_next[l] != lane_count[l]) begin
                    fail($sformatf("lane %0d: %0d of %0d items sent", l, lane_next[l], lane_count[l]));
                end
            end
            end_run($sformatf("three-lane run %0d", run), cycles);
        end

        end_bench();
    end

endmodule
