// Output unit testbench

`timescale 1ns / 1ps

module tb_output;

    import lipari_pkg::*;

    localparam int LANES = 2;
    localparam int RUNS = 4;
    localparam int RESET_RUN = 2;
    localparam int RESET_AFTER = 3000;

    `include "output_bench.svh"

    // Header and stall odds of the current run
    logic [31:0] info [5];
    int stall;

    task automatic load_run(input string directory, input int run);
        string prefix;
        prefix = $sformatf("%s/run%0d_", directory, run);
        $readmemh({prefix, "info.hex"}, info);
        slots = info[0];
        lane_count[0] = info[1];
        lane_count[1] = info[2];
        expect_count = info[3];
        stall = info[4];
        load_items(prefix);
    endtask

    // Lanes: hold a symbol until taken, stall at random
    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            int next;
            next = lane_next[l];
            if (symbol_valid[l] && symbol_ready[l]) begin
                next++;
            end
            lane_next[l] = next;
            if (!running || !rst_n) begin
                symbol_valid[l] <= 1'b0;
            end else if (next < lane_count[l] && ((symbol_valid[l] && !symbol_ready[l]) || $urandom_range(255) >= stall)) begin
                symbol_valid[l] <= 1'b1;
                symbol[l] <= lane_items[l][next];
            end else begin
                symbol_valid[l] <= 1'b0;
            end
        end
    end

    initial begin
        string directory;
        int cycles;
        start_bench(directory);

        for (int run = 0; run < RUNS; run++) begin
            load_run(directory, run);
            clear_state();
            $display("run %0d: %0d slots, %0d and %0d lane items, %0d words expected",
                run, slots, lane_count[0], lane_count[1], expect_count);
            reset_chip();
            run_slots(run == RESET_RUN ? RESET_AFTER : MAX_CYCLES, cycles);

            if (run == RESET_RUN) begin
                // Reset in the middle of a slot, the words so far must be right
                $display("  reset after %0d cycles with %0d words out", cycles, words);
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
            end else begin
                check_totals();
            end
            end_run($sformatf("run %0d", run), cycles);
        end

        end_bench();
    end

endmodule
