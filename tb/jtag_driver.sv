// TAP driver

module jtag_driver (
    input  wire  jtag_tck,
    input  wire  jtag_tdo,
    output logic jtag_tms,
    output logic jtag_tdi,
    output logic jtag_trst_n
);

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    localparam int MAX_REPORTS = 20;

    tap_state_t state;
    bit known;
    int errors;
    int reports;
    realtime drive_delay;
    realtime capture_time;
    realtime update_time;

    initial begin
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
        jtag_trst_n = 1'b1;
        state = TEST_LOGIC_RESET;
        known = 1'b0;
        errors = 0;
        reports = 0;
        drive_delay = 5ns;
        capture_time = 0;
        update_time = 0;
    end

    function automatic void fail(input string text);
        errors++;
        if (reports < MAX_REPORTS)
            $display("BENCH FAIL [%t] tap: %s", $realtime, text);
        reports++;
    endfunction

    function automatic tap_state_t next_state(input tap_state_t now, input logic tms);
        case (now)
            TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
            default: return tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // One TCK cycle: drive after the falling edge, sample TDO on the rising edge
    task automatic step(input logic tms, input logic tdi, output logic tdo);
        @(negedge jtag_tck);
        if (known && state == UPDATE_DR)
            update_time = $realtime;
        #(drive_delay);
        jtag_tms = tms;
        jtag_tdi = tdi;
        @(posedge jtag_tck);
        tdo = jtag_tdo;
        if (known && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
            fail($sformatf("jtag_tdo is %b outside Shift-DR and Shift-IR", tdo));
        if (known && state == CAPTURE_DR)
            capture_time = $realtime;
        state = next_state(state, tms);
    endtask

    task automatic move(input logic tms);
        logic ignored;
        step(tms, 1'b0, ignored);
    endtask

    // Asynchronous TAP reset, away from TCK edges
    task automatic trst_pulse();
        @(negedge jtag_tck);
        #(drive_delay);
        jtag_trst_n = 1'b0;
        jtag_tms = 1'b1;
        @(negedge jtag_tck);
        #(drive_delay);
        jtag_trst_n = 1'b1;
        state = TEST_LOGIC_RESET;
        known = 1'b1;
    endtask

    // Drive jtag_trst_n directly; a release leaves the TAP in Test-Logic-Reset
    task automatic trst_drive(input logic level);
        jtag_trst_n = level;
        if (level) begin
            state = TEST_LOGIC_RESET;
            known = 1'b1;
        end
    endtask

    // Five cycles with TMS high reach Test-Logic-Reset from any state
    task automatic tms_reset();
        for (int k = 0; k < 5; k++)
            move(1'b1);
        state = TEST_LOGIC_RESET;
        known = 1'b1;
        move(1'b0);
    endtask

    // Walk from Run-Test/Idle or an Update state to Select-DR-Scan
    task automatic to_select_dr();
        if (state == RUN_TEST_IDLE || state == UPDATE_DR || state == UPDATE_IR)
            move(1'b1);
        else if (state == TEST_LOGIC_RESET) begin
            move(1'b0);
            move(1'b1);
        end else
            fail("to_select_dr called outside an idle or update state");
    endtask

    // Shift count bits through the selected register, least significant first
    task automatic shift(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
        data_out = '0;
        for (int k = 0; k < count; k++) begin
            logic bit_out;
            step(k == count - 1, data_in[k], bit_out);
            data_out[k] = bit_out;
        end
    endtask

    // Load the instruction register and return what it captured
    task automatic write_ir(input logic [3:0] code, output logic [3:0] captured);
        logic [63:0] data_out;
        to_select_dr();
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift(4, {60'h0, code}, data_out);
        captured = data_out[3:0];
        move(1'b1);
        move(1'b0);
    endtask

    // Capture, shift and update the selected data register, end in Run-Test/Idle
    task automatic scan_dr(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
        to_select_dr();
        move(1'b0);
        move(1'b0);
        shift(count, data_in, data_out);
        move(1'b1);
        move(1'b0);
    endtask

    // Short scan that ends in Update-DR, for fast status polls
    task automatic poll_dr(input int count, output logic [63:0] data_out);
        to_select_dr();
        move(1'b0);
        move(1'b0);
        shift(count, 64'h0, data_out);
        move(1'b1);
    endtask

    task automatic idle(input int cycles);
        if (state == UPDATE_DR || state == UPDATE_IR)
            move(1'b0);
        for (int k = 0; k < cycles; k++)
            move(1'b0);
    endtask

endmodule
