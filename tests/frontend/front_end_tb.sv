// Front end unit testbench

`timescale 1ns / 1ps

module front_end_tb;
    import lipari_pkg::*;

    parameter int SLOTS = 6;
    parameter int ITEMS = 58;
    parameter int TIMEOUT = 800000;

    // One sample every six cycles fills a bank in 128 x 16 x 6 cycles
    localparam int BANK_CYCLES = 12288;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          slot_valid;
    logic          slot_ready;
    slot_config_t  slot_config;
    logic [15:0]   fill_slot = 16'd0;
    logic [3:0]    fill_banks = 4'd0;
    logic          slot_release = 1'b0;
    logic          read_request;
    logic [3:0]    read_bank;
    logic [8:0]    read_addr;
    logic          read_grant;
    logic          read_valid;
    logic [63:0]   read_data;
    logic          pilot_write;
    logic          pilot_write_macro;
    logic [8:0]    pilot_write_addr;
    logic [31:0]   pilot_write_data;
    logic          burst_valid;
    logic          burst_ready = 1'b0;
    burst_t        burst;
    logic          burst_slot_end;
    logic [15:0]   burst_missed;

    always #4.34 clk = ~clk;

    front_end dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .slot_valid        (slot_valid),
        .slot_ready        (slot_ready),
        .slot_config       (slot_config),
        .fill_slot         (fill_slot),
        .fill_banks        (fill_banks),
        .slot_release      (slot_release),
        .read_request      (read_request),
        .read_bank         (read_bank),
        .read_addr         (read_addr),
        .read_grant        (read_grant),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .pilot_write       (pilot_write),
        .pilot_write_macro (pilot_write_macro),
        .pilot_write_addr  (pilot_write_addr),
        .pilot_write_data  (pilot_write_data),
        .burst_valid       (burst_valid),
        .burst_ready       (burst_ready),
        .burst             (burst),
        .burst_slot_end    (burst_slot_end),
        .burst_missed      (burst_missed)
    );

    // Vectors from the model
    logic [83:0]   configs [SLOTS];
    logic [63:0]   images [SLOTS * 4096];
    logic [75:0]   items [ITEMS];
    logic [32:0]   pilots [SLOTS * 512];
    string         prefix;

    initial begin
        if (!$value$plusargs("cases=%s", prefix)) begin
            prefix = "tests/cases/frontend/slots";
        end
        $readmemh({prefix, "_config.hex"}, configs);
        $readmemh({prefix, "_banks.hex"}, images);
        $readmemh({prefix, "_bursts.hex"}, items);
        $readmemh({prefix, "_pilots.hex"}, pilots);
    end

    // Bench state
    logic [63:0]   banks [10 * 512];
    int            owner [10];
    int            releases = 0;
    int            markers = 0;
    int            errors = 0;
    int            item = 0;
    int            cycle = 0;
    int            first_bank_cycle [SLOTS + 1];
    int            last_bank_cycle [SLOTS + 1];
    int            first_pilot_cycle = 0;
    int            tail_worst = 0;
    int            slot_bursts = 0;
    int            slot_pilots = 0;
    logic          written [512];
    int            pending_release = 0;
    int            physical;
    int            relative;
    int            missing;
    logic [32:0]   expected_pilot;
    logic [75:0]   expected_item;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int base_of(input int slot);
        return (8 * slot) % 10;
    endfunction

    // Settings queue, depth two
    slot_config_t  queue [2];
    int            queue_count = 0;

    assign slot_valid = queue_count > 0;
    assign slot_config = queue[0];

    task automatic push_config(input int slot);
        while (queue_count == 2) begin
            @(posedge clk);
        end
        @(negedge clk);
        queue[queue_count] = configs[slot];
        queue_count = queue_count + 1;
    endtask

    always @(posedge clk) begin
        if (slot_valid && slot_ready) begin
            queue[0] <= queue[1];
            queue_count <= queue_count - 1;
        end
    end

    // Writer: fill each bank of a slot, then strobe
    initial begin
        for (int b = 0; b < 10; b++) begin
            owner[b] = -1;
        end
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
            push_config(s);
            @(posedge clk);
            fill_slot <= 16'(s);
            fill_banks <= 4'd0;
            for (int b = 0; b < 8; b++) begin
                physical = (base_of(s) + b) % 10;
                while (owner[physical] >= 0 && releases <= owner[physical]) begin
                    @(posedge clk);
                end
                for (int a = 0; a < 512; a++) begin
                    banks[physical * 512 + a] = images[s * 4096 + b * 512 + a];
                end
                owner[physical] = s;
                if (s % 2 == 0) begin
                    repeat (BANK_CYCLES) @(posedge clk);
                end else begin
                    repeat (100 + $urandom % 1500) @(posedge clk);
                end
                fill_banks <= 4'(b + 1);
                if (b == 0) begin
                    first_bank_cycle[s] = cycle;
                end
                if (b == 7) begin
                    last_bank_cycle[s] = cycle;
                end
            end
            repeat ($urandom % 400) @(posedge clk);
            $display("[%0d] strobe ends slot %0d", cycle, s);
        end
        @(posedge clk);
        fill_slot <= 16'(SLOTS);
        fill_banks <= 4'd0;
    end

    // Bank read port: random grant, data READ_LATENCY cycles later
    logic          grant_roll = 1'b0;
    logic [64:0]   read_pipe [READ_LATENCY];

    always @(negedge clk) begin
        grant_roll <= ($urandom % 100) < 60;
    end

    assign read_grant = read_request && grant_roll;
    assign read_valid = read_pipe[READ_LATENCY - 1][64];
    assign read_data = read_valid ? read_pipe[READ_LATENCY - 1][63:0] : {$urandom, $urandom};

    initial begin
        for (int i = 0; i < READ_LATENCY; i++) begin
            read_pipe[i] = 65'd0;
        end
    end

    always @(posedge clk) begin
        for (int i = READ_LATENCY - 1; i > 0; i--) begin
            read_pipe[i] <= read_pipe[i - 1];
        end
        read_pipe[0] <= read_grant ? {1'b1, banks[read_bank * 512 + read_addr]} : 65'd0;
        if (read_grant) begin
            relative = (int'(read_bank) - base_of(markers) + 10) % 10;
            if (read_bank > 4'd9 || relative > 7 || owner[read_bank] != markers ||
                (fill_slot == 16'(markers) && fill_banks <= 4'(relative))) begin
                $display("[%0d] FAIL read of bank %0d before slot %0d filled it", cycle, read_bank, markers);
                errors = errors + 1;
            end
        end
    end

    // Pilot entries against the model
    initial begin
        for (int a = 0; a < 512; a++) begin
            written[a] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pilot_write) begin
            expected_pilot = pilots[markers * 512 + pilot_write_addr];
            if (pilot_write_macro != markers[0] || releases < markers - 1) begin
                $display("[%0d] FAIL pilot macro %0d written for slot %0d after %0d releases",
                         cycle, pilot_write_macro, markers, releases);
                errors = errors + 1;
            end
            if (!expected_pilot[32] || written[pilot_write_addr]) begin
                $display("[%0d] FAIL unexpected pilot write at %0d", cycle, pilot_write_addr);
                errors = errors + 1;
            end else if (pilot_write_data != expected_pilot[31:0]) begin
                $display("[%0d] FAIL pilot %0d: got %08h, model %08h", cycle, pilot_write_addr,
                         pilot_write_data, expected_pilot[31:0]);
                errors = errors + 1;
            end
            written[pilot_write_addr] = 1'b1;
            if (slot_pilots == 0) begin
                first_pilot_cycle = cycle;
            end
            slot_pilots = slot_pilots + 1;
        end
    end

    // Burst stream against the model
    always @(negedge clk) begin
        burst_ready <= ($urandom % 100) < 75;
    end

    always @(posedge clk) begin
        if (burst_valid && burst_slot_end && markers % 2 == 0 && cycle - last_bank_cycle[markers] > tail_worst) begin
            tail_worst = cycle - last_bank_cycle[markers];
        end
        if (burst_valid && burst_ready) begin
            expected_item = items[item];
            item = item + 1;
            if (burst_slot_end) begin
                missing = 0;
                if (!expected_item[75] || burst_missed != expected_item[74:59]) begin
                    $display("[%0d] FAIL marker of slot %0d: missed %04h, model %04h end %0d",
                             cycle, markers, burst_missed, expected_item[74:59], expected_item[75]);
                    errors = errors + 1;
                end
                for (int a = 0; a < 512; a++) begin
                    if (pilots[markers * 512 + a][32] && !written[a]) begin
                        missing = missing + 1;
                    end
                    written[a] = 1'b0;
                end
                if (missing != 0) begin
                    $display("[%0d] FAIL slot %0d: %0d pilot entries never written", cycle, markers, missing);
                    errors = errors + 1;
                end
                $display("[%0d] slot %0d done: %0d bursts, %0d pilot entries, missed %04h, first pilot %0d and marker %0d cycles after its first and last banks, errors so far %0d",
                         cycle, markers, slot_bursts, slot_pilots, burst_missed,
                         first_pilot_cycle - first_bank_cycle[markers], cycle - last_bank_cycle[markers], errors);
                markers = markers + 1;
                slot_bursts = 0;
                slot_pilots = 0;
                pending_release = pending_release + 1;
            end else begin
                if (expected_item[75] || burst !== expected_item[58:0]) begin
                    $display("[%0d] FAIL burst of slot %0d: got %015h, model %015h", cycle, markers,
                             burst, expected_item[58:0]);
                    errors = errors + 1;
                end
                slot_bursts = slot_bursts + 1;
            end
        end
    end

    // Release each slot some time after its marker
    initial begin
        forever begin
            while (pending_release == 0) begin
                @(posedge clk);
            end
            repeat (200 + $urandom % 3000) @(posedge clk);
            slot_release <= 1'b1;
            @(posedge clk);
            slot_release <= 1'b0;
            releases = releases + 1;
            pending_release = pending_release - 1;
        end
    end

    // Finish
    initial begin
        while (markers < SLOTS && cycle < TIMEOUT) begin
            @(posedge clk);
        end
        if (markers < SLOTS) begin
            $display("FAIL timeout after %0d cycles with %0d of %0d slots done", cycle, markers, SLOTS);
            errors = errors + 1;
        end
        if (item != ITEMS) begin
            $display("FAIL %0d output items left unsent", ITEMS - item);
            errors = errors + 1;
        end
        $display("worst time from last bank to marker, banks filled at one sample every six cycles: %0d cycles", tail_worst);
        if (errors == 0) begin
            $display("PASS front_end: %0d slots, %0d items", SLOTS, item);
        end else begin
            $display("FAIL front_end: %0d errors", errors);
        end
        $finish;
    end

endmodule
