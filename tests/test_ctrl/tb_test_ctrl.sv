// TAP and memory BIST testbench

`timescale 1ns/1ps

module tb_test_ctrl;

    localparam realtime CORE_HALF = 4.34;
    localparam realtime TCK_HALF = 25.0;
    localparam int OPERATIONS = 5120;
    localparam int STUCK_MACRO = 7;
    localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_0001;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST = 4'b1000;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       jtag_tck = 1'b0;
    logic       jtag_trst_n = 1'b1;
    logic       jtag_tms = 1'b1;
    logic       jtag_tdi = 1'b0;
    logic       scan_enable = 1'b0;
    wire        jtag_tdo;
    wire        bist_mode;
    wire        bist_enable;
    wire        bist_write;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        bist_check;
    wire        bist_expect;
    wire        bist_clear;
    wire        bist_active;
    wire [11:0] fail;
    wire        done = u_dut.done;

    always #(CORE_HALF) clk = !clk;

    test_ctrl u_dut (
        .jtag_tck    (jtag_tck),
        .jtag_trst_n (jtag_trst_n),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_tdo    (jtag_tdo),
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .bist_mode   (bist_mode),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .fail        (fail),
        .bist_active (bist_active)
    );

    // Model ten bank collars and two pilot collars
    for (genvar macro = 0; macro < 12; macro++) begin : g_macro
        bist_collar_model #(
            .WIDTH (macro < 10 ? 64 : 32)
        ) u_collar (
            .clk         (clk),
            .bist_mode   (bist_mode),
            .bist_enable (bist_enable),
            .bist_write  (bist_write),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_check  (bist_check),
            .bist_expect (bist_expect),
            .bist_clear  (bist_clear),
            .fail        (fail[macro])
        );
    end

    // Build the reference March C- operations
    logic       expected_write [0:OPERATIONS-1];
    logic [8:0] expected_addr [0:OPERATIONS-1];
    logic       expected_value [0:OPERATIONS-1];
    integer     reference_count = 0;

    task automatic add_operation(input logic write, input integer address, input logic value);
        expected_write[reference_count] = write;
        expected_addr[reference_count] = address[8:0];
        expected_value[reference_count] = value;
        reference_count = reference_count + 1;
    endtask

    initial begin
        for (int address = 0; address < 512; address++) begin
            add_operation(1'b1, address, 1'b0);
        end
        for (int address = 0; address < 512; address++) begin
            add_operation(1'b0, address, 1'b0);
            add_operation(1'b1, address, 1'b1);
        end
        for (int address = 0; address < 512; address++) begin
            add_operation(1'b0, address, 1'b1);
            add_operation(1'b1, address, 1'b0);
        end
        for (int address = 511; address >= 0; address--) begin
            add_operation(1'b0, address, 1'b0);
            add_operation(1'b1, address, 1'b1);
        end
        for (int address = 511; address >= 0; address--) begin
            add_operation(1'b0, address, 1'b1);
            add_operation(1'b1, address, 1'b0);
        end
        for (int address = 0; address < 512; address++) begin
            add_operation(1'b0, address, 1'b0);
        end
    end

    // Keep counts and times of the run
    integer  cycle = 0;
    integer  errors = 0;
    integer  test_errors = 0;
    string   test_name;
    integer  operation_index = 0;
    integer  clear_pulses = 0;
    integer  active_rises = 0;
    integer  active_rise_cycle = 0;
    integer  active_fall_cycle = 0;
    integer  mode_fall_cycle = 0;
    integer  done_cycle = 0;
    integer  last_operation_cycle = 0;
    realtime done_time = 0.0;
    logic    abort_allowed = 1'b0;
    logic    mode_previous = 1'b0;
    logic    active_previous = 1'b0;
    logic    active_previous2 = 1'b0;
    logic    done_previous = 1'b0;
    integer  update_cycle = 0;
    integer  measured_run = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input logic condition, input string message);
        if (condition !== 1'b1) begin
            errors = errors + 1;
            $display("  error: %s (time %0.1f ns)", message, $realtime);
        end
    endtask

    task automatic test_begin(input string name);
        test_name = name;
        test_errors = errors;
        $display("RUN  %s", name);
    endtask

    task automatic test_end;
        if (errors == test_errors) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
        end
    endtask

    // Check every cycle of the BIST port against the reference
    always @(posedge clk) begin
        if (bist_clear) begin
            clear_pulses = clear_pulses + 1;
            operation_index = 0;
            check(!bist_enable, "bist_clear with an operation");
        end
        if ((bist_write || bist_check) && !bist_enable) begin
            check(1'b0, "bist_write or bist_check without bist_enable");
        end
        if (bist_enable) begin
            last_operation_cycle = cycle;
            if (operation_index >= OPERATIONS) begin
                check(1'b0, "operation after the last March C- step");
            end else begin
                check(bist_write === expected_write[operation_index], $sformatf("operation %0d: read and write swapped", operation_index));
                check(bist_addr === expected_addr[operation_index], $sformatf("operation %0d: address %0d, expected %0d", operation_index, bist_addr, expected_addr[operation_index]));
                if (expected_write[operation_index]) begin
                    check(bist_data === expected_value[operation_index], $sformatf("operation %0d: write data", operation_index));
                    check(!bist_check, $sformatf("operation %0d: check on a write", operation_index));
                end else begin
                    check(bist_check === 1'b1, $sformatf("operation %0d: read without check", operation_index));
                    check(bist_expect === expected_value[operation_index], $sformatf("operation %0d: expected value", operation_index));
                end
                operation_index = operation_index + 1;
            end
        end
        if (bist_mode && !mode_previous) begin
            check(active_previous && active_previous2, "bist_mode rose less than two cycles after bist_active");
        end
        if (!bist_mode && mode_previous) begin
            mode_fall_cycle = cycle;
            check(bist_active || abort_allowed, "bist_active fell before the idle cycle after bist_mode");
        end
        if (bist_mode && !bist_active) begin
            check(abort_allowed, "bist_mode high without bist_active");
        end
        if (bist_active && !active_previous) begin
            active_rises = active_rises + 1;
            active_rise_cycle = cycle;
        end
        if (!bist_active && active_previous) begin
            active_fall_cycle = cycle;
        end
        if (done && !done_previous) begin
            done_cycle = cycle;
            done_time = $realtime - 2.0 * CORE_HALF;
        end
        mode_previous = bist_mode;
        active_previous2 = active_previous;
        active_previous = bist_active;
        done_previous = done;
    end

    // Check that TDO only moves on the falling edge of TCK or in a TAP reset
    always @(jtag_tdo) begin
        if ($realtime > 0.0) begin
            check((jtag_tck === 1'b0) || (jtag_trst_n === 1'b0), "TDO changed while TCK was high");
        end
    end

    // Drive TMS and TDI from the falling edge and sample TDO before the rising edge
    task automatic tck_pulse(input logic tms, input logic tdi, output logic tdo);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF);
        tdo = jtag_tdo;
        jtag_tck = 1'b1;
        #(TCK_HALF);
        jtag_tck = 1'b0;
    endtask

    task automatic tap_idle(input integer count);
        logic tdo;
        for (int index = 0; index < count; index++) begin
            tck_pulse(1'b0, 1'b0, tdo);
            check(tdo === 1'b0, "TDO not low in Run-Test/Idle");
        end
    endtask

    task automatic tap_reset_tms;
        logic tdo;
        for (int index = 0; index < 5; index++) begin
            tck_pulse(1'b1, 1'b0, tdo);
        end
        tck_pulse(1'b0, 1'b0, tdo);
    endtask

    task automatic quiet_pulse(input logic tms);
        logic tdo;
        tck_pulse(tms, 1'b0, tdo);
        check(tdo === 1'b0, "TDO not low outside Shift-IR and Shift-DR");
    endtask

    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic tdo;
        quiet_pulse(1'b1);
        quiet_pulse(1'b1);
        quiet_pulse(1'b0);
        quiet_pulse(1'b0);
        for (int index = 0; index < 4; index++) begin
            tck_pulse(index == 3, code[index], tdo);
            captured[index] = tdo;
        end
        quiet_pulse(1'b1);
        quiet_pulse(1'b0);
    endtask

    task automatic shift_dr(input logic [31:0] data, input integer length, output logic [31:0] captured);
        logic tdo;
        captured = '0;
        quiet_pulse(1'b1);
        quiet_pulse(1'b0);
        quiet_pulse(1'b0);
        for (int index = 0; index < length; index++) begin
            tck_pulse(index == length - 1, data[index], tdo);
            captured[index] = tdo;
        end
        quiet_pulse(1'b1);
        update_cycle = cycle;
        quiet_pulse(1'b0);
    endtask

    task automatic select(input logic [3:0] code);
        logic [3:0] captured;
        shift_ir(code, captured);
        check(captured === 4'b0101, $sformatf("IR captured %b, expected 0101", captured));
    endtask

    task automatic read_status(output logic [15:0] status);
        logic [31:0] captured;
        shift_dr(32'h0, 16, captured);
        status = captured[15:0];
    endtask

    task automatic request_start;
        logic [31:0] captured;
        shift_dr(32'h1, 16, captured);
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_done(input integer limit);
        integer waited;
        waited = 0;
        while (!done && (waited < limit)) begin
            @(posedge clk);
            waited = waited + 1;
        end
        wait_cycles(2);
        check(done === 1'b1, "done not set in time");
    endtask

    function automatic realtime last_compare;
        realtime latest;
        latest = g_macro[0].u_collar.last_compare;
        if (g_macro[1].u_collar.last_compare > latest) latest = g_macro[1].u_collar.last_compare;
        if (g_macro[2].u_collar.last_compare > latest) latest = g_macro[2].u_collar.last_compare;
        if (g_macro[3].u_collar.last_compare > latest) latest = g_macro[3].u_collar.last_compare;
        if (g_macro[4].u_collar.last_compare > latest) latest = g_macro[4].u_collar.last_compare;
        if (g_macro[5].u_collar.last_compare > latest) latest = g_macro[5].u_collar.last_compare;
        if (g_macro[6].u_collar.last_compare > latest) latest = g_macro[6].u_collar.last_compare;
        if (g_macro[7].u_collar.last_compare > latest) latest = g_macro[7].u_collar.last_compare;
        if (g_macro[8].u_collar.last_compare > latest) latest = g_macro[8].u_collar.last_compare;
        if (g_macro[9].u_collar.last_compare > latest) latest = g_macro[9].u_collar.last_compare;
        if (g_macro[10].u_collar.last_compare > latest) latest = g_macro[10].u_collar.last_compare;
        if (g_macro[11].u_collar.last_compare > latest) latest = g_macro[11].u_collar.last_compare;
        return latest;
    endfunction

    function automatic integer collar_protocol_errors;
        return g_macro[0].u_collar.protocol_errors + g_macro[1].u_collar.protocol_errors
             + g_macro[2].u_collar.protocol_errors + g_macro[3].u_collar.protocol_errors
             + g_macro[4].u_collar.protocol_errors + g_macro[5].u_collar.protocol_errors
             + g_macro[6].u_collar.protocol_errors + g_macro[7].u_collar.protocol_errors
             + g_macro[8].u_collar.protocol_errors + g_macro[9].u_collar.protocol_errors
             + g_macro[10].u_collar.protocol_errors + g_macro[11].u_collar.protocol_errors;
    endfunction

    // Start a run from the TAP and check it to the end
    task automatic full_run(input logic [11:0] expected_fail, input logic poll);
        logic [15:0] status;
        integer      clears_before;
        integer      rises_before;
        integer      start_cycle;
        clears_before = clear_pulses;
        rises_before = active_rises;
        select(IR_MBIST);
        request_start;
        start_cycle = update_cycle;
        if (poll) begin
            wait_cycles(600);
            read_status(status);
            check(status === 16'h0004, $sformatf("status %h during the run, expected 0004", status));
            wait_cycles(900);
            request_start;
            $display("  start request during the run at %0d cycles", cycle - start_cycle);
            wait_cycles(400);
            read_status(status);
            check(status === 16'h0004, $sformatf("status %h during the run, expected 0004", status));
            @(negedge clk);
            u_dut.u_tap_registers.start_toggle = !u_dut.u_tap_registers.start_toggle;
            $display("  start toggle flipped behind the TAP at %0d cycles", cycle - start_cycle);
            wait_cycles(1200);
            read_status(status);
            check(status === 16'h0004, $sformatf("status %h during the run, expected 0004", status));
        end
        wait_done(6000);
        check(clear_pulses == clears_before + 1, $sformatf("%0d bist_clear pulses in one run", clear_pulses - clears_before));
        check(active_rises == rises_before + 1, $sformatf("%0d BIST enable rises in one run", active_rises - rises_before));
        check(operation_index == OPERATIONS, $sformatf("%0d operations, expected %0d", operation_index, OPERATIONS));
        check(done_time - last_compare() > 3.0 * CORE_HALF, "done set less than two cycles after the last compare landed");
        check(!bist_active && !bist_mode, "BIST still active after done");
        measured_run = done_cycle - active_rise_cycle;
        $display("  Update-DR to BIST enable %0d cycles, BIST enable to done %0d cycles, Update-DR to done %0d cycles",
                 active_rise_cycle - start_cycle, measured_run, done_cycle - start_cycle);
        check(measured_run == 5128, $sformatf("run of %0d cycles, expected 5128", measured_run));
        check((active_rise_cycle - start_cycle >= 3) && (active_rise_cycle - start_cycle <= 4), "start took more than two synchronizer stages and one cycle");
        wait_cycles(20);
        read_status(status);
        check(status === {expected_fail, 4'b0010}, $sformatf("status %h after the run, expected %h", status, {expected_fail, 4'b0010}));
        check(fail === expected_fail, $sformatf("collar fail %b, expected %b", fail, expected_fail));
        check(collar_protocol_errors() == 0, "collar saw an SRAM protocol violation");
    endtask

    // Abort a run with a TAP reset: jtag_trst_n with TCK stopped (0), TMS (1),
    // or a 20 ns jtag_trst_n pulse just before TCK leaves Test-Logic-Reset (2)
    task automatic aborted_run(input integer method);
        logic [15:0] status;
        integer      reset_cycle;
        integer      operations_after;
        integer      waited;
        select(IR_MBIST);
        request_start;
        wait_cycles(2000);
        check(bist_active === 1'b1, "run not active before the TAP reset");
        abort_allowed = 1'b1;
        if (method == 0) begin
            #(3.1);
            jtag_trst_n = 1'b0;
            reset_cycle = cycle;
            #(40.0);
            jtag_trst_n = 1'b1;
        end else if (method == 2) begin
            fork
                tap_idle(3);
                begin
                    #(2.0 * TCK_HALF + TCK_HALF - 21.0);
                    jtag_trst_n = 1'b0;
                    reset_cycle = cycle;
                    #(20.0);
                    jtag_trst_n = 1'b1;
                end
            join
        end else begin
            logic tdo;
            tck_pulse(1'b1, 1'b0, tdo);
            tck_pulse(1'b1, 1'b0, tdo);
            jtag_tms = 1'b1;
            #(TCK_HALF);
            jtag_tck = 1'b1;
            reset_cycle = cycle;
            #(TCK_HALF);
            jtag_tck = 1'b0;
        end
        waited = 0;
        while (bist_active && (waited < 20)) begin
            @(posedge clk);
            waited = waited + 1;
        end
        wait_cycles(8);
        $display("  TAP reset to BIST enable low %0d cycles, to bist_mode low %0d cycles, last operation %0d cycles",
                 active_fall_cycle - reset_cycle, mode_fall_cycle - reset_cycle, last_operation_cycle - reset_cycle);
        check(active_fall_cycle - reset_cycle <= 4, "BIST enable not cleared within four cycles");
        check(mode_fall_cycle == active_fall_cycle + 2, "bist_mode did not fall two cycles after the BIST enable");
        check(last_operation_cycle - reset_cycle <= 3, "operations after the TAP reset reached the core");
        check(!bist_mode && !bist_enable && !done, "BIST port not idle after the TAP reset");
        operations_after = operation_index;
        wait_cycles(6000);
        check(operation_index == operations_after, "operations continued after the abort");
        check(!done, "done set after an aborted run");
        abort_allowed = 1'b0;
        tap_reset_tms;
        select(IR_MBIST);
        read_status(status);
        check(status === 16'h0000, $sformatf("status %h after the abort, expected 0000", status));
        check(collar_protocol_errors() == 0, "collar saw an SRAM protocol violation");
    endtask

    // Pulse jtag_trst_n while TCK leaves Test-Logic-Reset at once, with the
    // start toggle high on both sides as after a run
    task automatic trst_against_toggle(input realtime width, input realtime offset);
        integer rises_before;
        rises_before = active_rises;
        @(negedge clk);
        u_dut.u_tap_registers.start_toggle = 1'b1;
        u_dut.u_start_sync.u_stage1.Q = 1'b1;
        u_dut.u_start_sync.u_stage2.Q = 1'b1;
        u_dut.u_mbist_sequencer.toggle_seen = 1'b1;
        wait_cycles(10);
        fork
            tap_idle(3);
            begin
                #(TCK_HALF + offset);
                jtag_trst_n = 1'b0;
                #(width);
                jtag_trst_n = 1'b1;
            end
        join
        wait_cycles(20);
        check(active_rises == rises_before, $sformatf("jtag_trst_n pulse of %0.1f ns started a run", width));
        check(u_dut.u_tap_registers.start_toggle === 1'b0, "start toggle not cleared by jtag_trst_n");
    endtask

    // Power up the TAP without a reset, with random registers and a core reset only
    task automatic power_up_without_tap_reset(input integer trial, input logic clock_tck, input logic all_ones);
        logic [3:0] state;
        logic       tdo;
        integer     rises_before;
        integer     clears_before;
        integer     operations_before;
        rises_before = active_rises;
        clears_before = clear_pulses;
        operations_before = last_operation_cycle;
        rst_n = 1'b0;
        jtag_tms = 1'b0;
        #(20.0);
        state = $urandom();
        u_dut.u_tap_controller.state = state;
        u_dut.u_tap_controller.test_logic_reset = $urandom();
        u_dut.u_tap_controller.instruction_shift = $urandom();
        u_dut.u_tap_controller.instruction = (trial % 2 == 0) ? IR_MBIST : $urandom();
        u_dut.u_tap_registers.data_shift = {$urandom(), 1'b1};
        u_dut.u_tap_registers.start_toggle = (trial % 2 == 0) ? 1'b1 : $urandom();
        u_dut.u_tap_registers.jtag_tdo = $urandom();
        if (all_ones) begin
            state = 4'hF;
            u_dut.u_tap_controller.state = state;
            u_dut.u_tap_controller.test_logic_reset = 1'b1;
            u_dut.u_tap_controller.instruction_shift = 4'hF;
            u_dut.u_tap_controller.instruction = 4'hF;
            u_dut.u_tap_registers.data_shift = 32'hFFFF_FFFF;
            u_dut.u_tap_registers.start_toggle = 1'b1;
            u_dut.u_tap_registers.jtag_tdo = 1'b1;
        end
        $display("  trial %0d: state %h, instruction %b, start toggle %b", trial, state,
                 u_dut.u_tap_controller.instruction, u_dut.u_tap_registers.start_toggle);
        @(negedge clk);
        rst_n = 1'b1;
        if (clock_tck) begin
            for (int index = 0; index < 40; index++) begin
                tck_pulse(1'b0, 1'b0, tdo);
            end
        end
        wait_cycles(3000);
        check(active_rises == rises_before, "BIST enable set without a start request");
        check(clear_pulses == clears_before, "bist_clear without a start request");
        check(last_operation_cycle == operations_before, "BIST operation without a start request");
        check(!bist_mode && !bist_active, "BIST port active without a start request");
    endtask

    initial begin
        logic [3:0]  captured_ir;
        logic [31:0] captured;
        logic [15:0] status;
        integer      runs;

        g_macro[STUCK_MACRO].u_collar.stuck_on = 1'b1;
        g_macro[STUCK_MACRO].u_collar.stuck_address = 9'd341;
        g_macro[STUCK_MACRO].u_collar.stuck_bit = 42;
        g_macro[STUCK_MACRO].u_collar.stuck_value = 1'b1;

        test_begin("reset");
        #(1.0);
        rst_n = 1'b0;
        jtag_trst_n = 1'b0;
        #(100.0);
        check(jtag_tdo === 1'b0, "TDO not low in reset");
        check(!bist_mode && !bist_enable && !bist_active && !bist_clear, "BIST port not idle in reset");
        @(negedge clk);
        rst_n = 1'b1;
        #(31.7);
        jtag_trst_n = 1'b1;
        tap_idle(4);
        shift_ir(IR_BYPASS, captured_ir);
        check(captured_ir === 4'b0101, $sformatf("IR captured %b, expected 0101", captured_ir));
        tap_idle(2);
        check(!bist_active && (clear_pulses == 0), "BIST started after reset");
        test_end;

        test_begin("IDCODE");
        tap_reset_tms;
        shift_dr(32'h0, 32, captured);
        check(captured === IDCODE_VALUE, $sformatf("IDCODE %h after Test-Logic-Reset", captured));
        select(IR_BYPASS);
        select(IR_IDCODE);
        shift_dr(32'hFFFF_FFFF, 32, captured);
        check(captured === IDCODE_VALUE, $sformatf("IDCODE %h with the IDCODE instruction", captured));
        shift_dr(32'h0, 32, captured);
        check(captured === IDCODE_VALUE, $sformatf("IDCODE %h recaptured", captured));
        test_end;

        test_begin("BYPASS");
        for (int code = 0; code < 16; code++) begin
            if ((code != IR_IDCODE) && (code != IR_MBIST)) begin
                select(code[3:0]);
                shift_dr(32'h0000_00B3, 9, captured);
                check(captured[8:0] === 9'h166, $sformatf("code %b: bypass returned %h, expected 166", code[3:0], captured[8:0]));
            end
        end
        test_end;

        test_begin("status read without side effect");
        select(IR_MBIST);
        read_status(status);
        check(status === 16'h0000, $sformatf("status %h before any run", status));
        wait_cycles(200);
        read_status(status);
        check(status === 16'h0000, $sformatf("status %h on a second read", status));
        check(!bist_active && (clear_pulses == 0), "status read started a run");
        test_end;

        test_begin("run with polls, a second start request and a stuck bit");
        full_run(12'h1 << STUCK_MACRO, 1'b1);
        test_end;

        test_begin("run without faults clears the old fail bits");
        g_macro[STUCK_MACRO].u_collar.stuck_on = 1'b0;
        full_run(12'h000, 1'b0);
        g_macro[STUCK_MACRO].u_collar.stuck_on = 1'b1;
        test_end;

        test_begin("jtag_trst_n clears done");
        full_run(12'h1 << STUCK_MACRO, 1'b0);
        jtag_trst_n = 1'b0;
        #(30.0);
        jtag_trst_n = 1'b1;
        tap_reset_tms;
        select(IR_MBIST);
        read_status(status);
        check(status === 16'h0000, $sformatf("status %h after jtag_trst_n, expected 0000", status));
        check(!done, "done still set after jtag_trst_n");
        test_end;

        test_begin("jtag_trst_n in mid-run");
        aborted_run(0);
        test_end;

        test_begin("Test-Logic-Reset by TMS in mid-run");
        aborted_run(1);
        test_end;

        test_begin("20 ns jtag_trst_n pulse in mid-run with TCK running");
        aborted_run(2);
        test_end;

        test_begin("run after an abort");
        full_run(12'h1 << STUCK_MACRO, 1'b0);
        test_end;

        test_begin("short jtag_trst_n pulses against a high start toggle");
        for (int trial = 0; trial < 24; trial++) begin
            trst_against_toggle(4.0 + 2.0 * trial, 0.37 * trial);
        end
        full_run(12'h1 << STUCK_MACRO, 1'b0);
        test_end;

        test_begin("scan enable opens the clock gate without side effect");
        scan_enable = 1'b1;
        wait_cycles(200);
        check(!bist_mode && !bist_enable && !bist_active && !bist_clear, "BIST port moved with scan_enable");
        scan_enable = 1'b0;
        select(IR_MBIST);
        read_status(status);
        check(status === {12'h1 << STUCK_MACRO, 4'b0010}, $sformatf("status %h after scan_enable, expected the last result", status));
        test_end;

        test_begin("rst_n clears done and hides fail");
        runs = active_rises;
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(10);
        read_status(status);
        check(status === 16'h0000, $sformatf("status %h after rst_n, expected 0000", status));
        check(active_rises == runs, "rst_n started a run");
        test_end;

        test_begin("power-up without TAP reset, TCK stopped");
        for (int trial = 1; trial <= 8; trial++) begin
            power_up_without_tap_reset(trial, 1'b0, 1'b0);
        end
        test_end;

        test_begin("power-up without TAP reset, all TAP registers high");
        power_up_without_tap_reset(17, 1'b0, 1'b1);
        power_up_without_tap_reset(18, 1'b1, 1'b1);
        test_end;

        test_begin("power-up without TAP reset, TCK running with TMS low");
        for (int trial = 9; trial <= 16; trial++) begin
            power_up_without_tap_reset(trial, 1'b1, 1'b0);
        end
        test_end;

        test_begin("start after the power-up tests");
        jtag_trst_n = 1'b0;
        #(30.0);
        jtag_trst_n = 1'b1;
        tap_idle(2);
        full_run(12'h1 << STUCK_MACRO, 1'b0);
        test_end;

        if (errors == 0) begin
            $display("PASS all tests");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
