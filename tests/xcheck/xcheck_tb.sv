// Four-state reset check at the pins
`timescale 1ns / 10ps

module xcheck_tb;

    localparam realtime CORE_PERIOD = 8.68;
    localparam realtime SAMPLE_PERIOD = 52.08;
    localparam realtime TCK_PERIOD = 50.0;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 4;
    localparam int SAMPLE_SETTLE = 8;
    localparam int SLOT_SAMPLES = 128;
    localparam int STATUS_LIMIT = 4000;
    localparam int REPORT_LIMIT = 10;
    localparam int ERROR_LIMIT = 100;

    // Configuration addresses
    localparam logic [3:0] MOD_LO = 4'd1;
    localparam logic [3:0] MOD_HI = 4'd2;
    localparam logic [3:0] MIN_SLOT = 4'd3;

    // Pins
    logic core_clk = 1'b0;
    logic sample_clk = 1'b0;
    logic jtag_tck = 1'b0;
    logic rst_n;
    logic test_mode = 1'b0;
    logic jtag_tms = 1'b1;
    logic jtag_tdi = 1'b1;
    logic jtag_trst_n;
    logic [7:0] sample_i = '0;
    logic [7:0] sample_q = '0;
    logic [3:0] sample_tag = '0;
    logic sample_valid = 1'b0;
    logic sample_slot = 1'b0;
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

    // Run options
    bit notap;
    bit slot;
    bit chip_reset;
    bit tck_run;
    int cycles;

    // Check state
    bit holding = 1'b0;
    bit checking = 1'b0;
    int errors = 0;
    int checked = 0;
    int idle_unknown = 0;
    int tdo_unknown = 0;
    int soft_clk_edges = 0;
    int status_words = 0;
    logic [15:0] status [4];
    realtime known_at [4] = '{-1.0, -1.0, -1.0, -1.0};

    // Clocks
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;

    // Start jtag_tck 10 ps off the quarter period. Its falling edges, where
    // jtag_tdo moves, then never meet a falling edge of core_clk, where the
    // outputs are sampled.
    initial begin
        #(TCK_PERIOD / 4 + 0.01);
        forever begin
            #(TCK_PERIOD / 2);
            if (tck_run) begin
                jtag_tck = ~jtag_tck;
            end
        end
    end

    // Report an unknown control output
    task automatic flag(input string what);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("[%t] ERROR %s: soft_clk=%b soft_valid=%b soft_last=%b jtag_tdo=%b soft_tag=%h soft_data=%h",
                $realtime, what, soft_clk, soft_valid, soft_last, jtag_tdo, soft_tag, soft_data);
        end
        if (errors == ERROR_LIMIT) begin
            $display("[%t] stopping after %0d errors", $realtime, errors);
            finish_run();
        end
    endtask

    // Note when each control output first becomes known
    always @(soft_clk or soft_valid or soft_last or jtag_tdo) begin
        if (known_at[0] < 0 && !$isunknown(soft_clk)) known_at[0] = $realtime;
        if (known_at[1] < 0 && !$isunknown(soft_valid)) known_at[1] = $realtime;
        if (known_at[2] < 0 && !$isunknown(soft_last)) known_at[2] = $realtime;
        if (known_at[3] < 0 && !$isunknown(jtag_tdo)) known_at[3] = $realtime;
    end

    // Sample the port mid-cycle
    always @(negedge core_clk) begin
        if (holding) begin
            checked++;
            if ({soft_clk, soft_valid, soft_last} !== 3'b000) flag("soft-bit port not held low in reset");
        end
        if (checking) begin
            checked++;
            if ($isunknown(soft_clk)) flag("soft_clk unknown");
            if ($isunknown({soft_valid, soft_last})) flag("soft_valid or soft_last unknown");
            if ($isunknown(jtag_tdo)) begin
                tdo_unknown++;
                if (!notap) flag("jtag_tdo unknown");
            end
            if (soft_valid === 1'b1 || soft_last === 1'b1) begin
                if ($isunknown({soft_tag, soft_data})) flag("soft_tag or soft_data unknown in a word");
            end else if ($isunknown({soft_tag, soft_data})) begin
                idle_unknown++;
            end
        end
    end

    // Count soft_clk edges and catch status words as a receiver would
    always @(posedge soft_clk) begin
        soft_clk_edges++;
        if (soft_valid === 1'b0 && soft_last === 1'b1) begin
            $display("[%t] status word %0d = %h", $realtime, soft_tag, soft_data);
            if (soft_tag < 4 && status_words < 4) begin
                status[soft_tag] = soft_data;
            end
            status_words++;
        end
    end

    // Sample port, one word a sample_clk cycle, driven on the falling edge
    task automatic send(input logic word_slot, input logic word_valid, input logic [3:0] tag, input logic [15:0] data);
        @(negedge sample_clk);
        sample_slot = word_slot;
        sample_valid = word_valid;
        sample_tag = tag;
        {sample_i, sample_q} = data;
    endtask

    task automatic idle(input int words);
        repeat (words) begin
            send(1'b0, 1'b0, 4'd0, 16'h0000);
        end
    endtask

    task automatic configure(input logic [3:0] address, input logic [15:0] value);
        $display("[%t] configuration word %0d = %h", $realtime, address, value);
        send(1'b1, 1'b1, address, value);
    endtask

    task automatic strobe();
        $display("[%t] slot strobe", $realtime);
        send(1'b1, 1'b0, 4'd0, 16'h0000);
    endtask

    // Power-up and reset
    task automatic power_up();
        rst_n = !chip_reset;
        jtag_trst_n = notap;
        if (chip_reset) begin
            $display("[%t] power-up with rst_n low", $realtime);
        end else begin
            $display("[%t] power-up, rst_n never asserted", $realtime);
        end
        if (notap) begin
            $display("[%t] jtag_trst_n never asserted, jtag_tck idle", $realtime);
        end else begin
            $display("[%t] jtag_trst_n low, jtag_tck running", $realtime);
        end
        @(negedge core_clk);
        holding = chip_reset;
        repeat (RESET_CYCLES - 1) @(negedge core_clk);
        holding = 1'b0;
        if (!notap) begin
            jtag_trst_n = 1'b1;
            $display("[%t] jtag_trst_n released", $realtime);
        end
        rst_n = 1'b1;
        $display("[%t] rst_n released", $realtime);
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        checking = 1'b1;
        if (notap) begin
            $display("[%t] checking soft_clk, soft_valid and soft_last", $realtime);
        end else begin
            $display("[%t] checking soft_clk, soft_valid, soft_last and jtag_tdo", $realtime);
        end
    endtask

    // Run core cycles with progress reports
    task automatic run_cycles(input int count);
        for (int cycle = 1; cycle <= count; cycle++) begin
            @(negedge core_clk);
            if (cycle % 1000 == 0) begin
                $display("[%t] %0d cycles, %0d errors", $realtime, cycle, errors);
            end
        end
    endtask

    // Slot 0 with unit 0 alone, so that its samples pass through bank 0 and
    // the detector, and its status packet is all that leaves
    task automatic short_slot();
        int waited;
        idle(SAMPLE_SETTLE);
        configure(MOD_LO, 16'hFFFC);
        configure(MOD_HI, 16'hFFFF);
        configure(MIN_SLOT, 16'(SLOT_SAMPLES));
        strobe();
        $display("[%t] %0d zero samples of unit 0", $realtime, SLOT_SAMPLES);
        repeat (SLOT_SAMPLES) begin
            send(1'b0, 1'b1, 4'd0, 16'h0000);
        end
        strobe();
        idle(1);
        waited = 0;
        while (status_words < 4 && waited < STATUS_LIMIT) begin
            @(negedge core_clk);
            waited++;
        end
        if (status_words < 4) begin
            errors++;
            $display("[%t] ERROR status packet of slot 0 missing after %0d cycles (%0d words)",
                $realtime, STATUS_LIMIT, status_words);
        end else begin
            $display("[%t] status packet after %0d cycles: slot %0d, dropped %0d, ignored %0d, missed %h",
                $realtime, waited, status[0], status[1], status[2], status[3]);
            if (status[0] !== 16'd0 || status[1] !== 16'd0 || status[2] !== 16'd0 || status[3] !== 16'h0001) begin
                errors++;
                $display("[%t] ERROR status packet of slot 0 differs from 0, 0, 0, 0001", $realtime);
            end
        end
    endtask

    // Summary and verdict
    task automatic finish_run();
        $display("first known: soft_clk %t, soft_valid %t, soft_last %t, jtag_tdo %t (negative if never)",
            known_at[0], known_at[1], known_at[2], known_at[3]);
        $display("%0d samples, %0d soft_clk edges", checked, soft_clk_edges);
        if (notap) begin
            $display("%0d samples with jtag_tdo unknown (not checked, the TAP was never reset)", tdo_unknown);
        end
        $display("%0d idle samples with soft_tag or soft_data unknown (allowed: data only)", idle_unknown);
        if (soft_clk_edges == 0) begin
            errors++;
            $display("ERROR soft_clk never rose");
        end
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    initial begin
        $timeformat(-9, 2, " ns", 12);
        notap = $test$plusargs("notap");
        slot = notap || $test$plusargs("slot");
        chip_reset = !$test$plusargs("no_rst");
        tck_run = !notap;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
        if (notap) begin
            $display("[%t] scenario notap, %0d core cycles", $realtime, cycles);
        end else if (slot) begin
            $display("[%t] scenario slot, %0d core cycles", $realtime, cycles);
        end else begin
            $display("[%t] scenario reset, %0d core cycles", $realtime, cycles);
        end

        power_up();
        if (slot) begin
            short_slot();
        end
        run_cycles(cycles);

        finish_run();
    end

endmodule
