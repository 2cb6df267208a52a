// Scheduler testbench

`timescale 1ns / 1ps

module tb_scheduler;

    import lipari_pkg::*;

    localparam int LANES = 2;
    localparam int SLOTS = 40;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic burst_valid;
    logic burst_ready;
    burst_t burst;
    logic burst_slot_end;
    logic [15:0] burst_missed;
    logic [LANES-1:0] desc_valid;
    logic [LANES-1:0] desc_ready;
    burst_t [LANES-1:0] desc;
    logic [LANES-1:0] desc_slot_end;
    logic missed_valid;
    logic missed_ready;
    logic [15:0] missed;

    scheduler #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_enable    (1'b0),
        .burst_valid    (burst_valid),
        .burst_ready    (burst_ready),
        .burst          (burst),
        .burst_slot_end (burst_slot_end),
        .burst_missed   (burst_missed),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc           (desc),
        .desc_slot_end  (desc_slot_end),
        .missed_valid   (missed_valid),
        .missed_ready   (missed_ready),
        .missed         (missed)
    );

    always #4.34 clk = ~clk;

    // Reference: least work of the slot, lowest lane on a tie
    logic [59:0] expected [LANES][$];
    int work [LANES];
    int failures = 0;
    int items = 0;
    int taken [LANES];
    int masks = 0;
    int held = 0;
    int full_seen = 0;
    int missed_space = 2;

    task automatic fail(input string message);
        failures++;
        if (failures <= 10) begin
            $display("  mismatch: %s", message);
        end
    endtask

    function automatic burst_t random_burst();
        burst_t value;
        value = 59'({$urandom(), $urandom()});
        value.width = width_t'($urandom_range(2));
        return value;
    endfunction

    // Front end: bursts of a slot, then the marker, held until taken
    int slot_items;
    int slot = 0;
    always @(posedge clk) begin
        if (!rst_n) begin
            burst_valid <= 1'b0;
            slot_items = $urandom_range(16);
        end else begin
            if (burst_valid && burst_ready) begin
                items++;
                if (burst_slot_end) begin
                    for (int l = 0; l < LANES; l++) begin
                        expected[l].push_back({1'b1, burst});
                        work[l] = 0;
                    end
                    slot++;
                    slot_items = $urandom_range(16);
                end else begin
                    int best;
                    best = 0;
                    for (int l = 1; l < LANES; l++) begin
                        if (work[l] < work[best]) begin
                            best = l;
                        end
                    end
                    work[best] += 1 << int'(burst.width);
                    expected[best].push_back({1'b0, burst});
                    slot_items--;
                end
            end
            if (burst_valid && !burst_ready) begin
                held++;
            end
            if (burst_valid && !burst_ready) begin
                burst_valid <= 1'b1;
            end else if (slot < SLOTS && $urandom_range(3) != 0) begin
                burst_valid <= 1'b1;
                burst <= random_burst();
                burst_slot_end <= slot_items == 0;
                burst_missed <= 16'($urandom());
            end else begin
                burst_valid <= 1'b0;
            end
        end
    end

    // Lanes: take descriptors at random, rarely in some stretches
    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (rst_n && desc_valid[l] && desc_ready[l]) begin
                logic [59:0] want;
                taken[l]++;
                if (expected[l].size() == 0) begin
                    fail($sformatf("lane %0d: descriptor %0d not expected", l, taken[l]));
                end else begin
                    want = expected[l].pop_front();
                    if ({desc_slot_end[l], desc[l]} != want) begin
                        fail($sformatf("lane %0d descriptor %0d: got %015h, want %015h",
                            l, taken[l], {desc_slot_end[l], desc[l]}, want));
                    end
                end
            end
            desc_ready[l] <= ($urandom_range(99) < ((($time / 20000) % 2 == 0) ? 5 : 60));
        end
        if (rst_n && (dut.g_lane[0].u_queue.filled == 5'd17 || dut.g_lane[1].u_queue.filled == 5'd17)) begin
            full_seen++;
        end
    end

    // Output unit: two masks at most, released at random
    assign missed_ready = missed_space > 0;

    always @(posedge clk) begin
        int space;
        space = missed_space;
        if (rst_n && missed_valid && missed_ready) begin
            masks++;
            space--;
            if (!(burst_valid && burst_slot_end && burst_ready)) begin
                fail("mask handed over without a marker being taken");
            end
            if (missed != burst_missed) begin
                fail($sformatf("mask %04h, want %04h", missed, burst_missed));
            end
        end
        if (space < 2 && $urandom_range(200) == 0) begin
            space++;
        end
        missed_space <= space;
    end

    initial begin
        int cycles;
        burst_valid = 1'b0;
        desc_ready = '0;
        for (int l = 0; l < LANES; l++) begin
            work[l] = 0;
            taken[l] = 0;
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        cycles = 0;
        while ((slot < SLOTS || expected[0].size() != 0 || expected[1].size() != 0) && cycles < 200000) begin
            @(posedge clk);
            cycles++;
            if (cycles % 20000 == 0) begin
                $display("  %0d cycles: slot %0d, %0d and %0d descriptors taken", cycles, slot, taken[0], taken[1]);
            end
        end
        $display("  %0d items in %0d cycles, %0d and %0d descriptors, %0d masks, front end held %0d cycles, a queue full on %0d",
            items, cycles, taken[0], taken[1], masks, held, full_seen);
        if (slot < SLOTS || expected[0].size() != 0 || expected[1].size() != 0) begin
            fail("timeout");
        end
        if (masks != SLOTS) begin
            fail($sformatf("%0d masks for %0d markers", masks, SLOTS));
        end
        if (full_seen == 0) begin
            fail("no queue ever filled, the stall case went unchecked");
        end
        if (failures == 0) begin
            $display("PASS scheduler");
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL scheduler, %0d mismatches", failures);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
