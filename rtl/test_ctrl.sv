// Test unit with TAP and memory BIST

module test_ctrl (
    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    output logic        bist_mode,
    output logic        bist_enable,
    output logic        bist_write,
    output logic [8:0]  bist_addr,
    output logic        bist_data,
    output logic        bist_check,
    output logic        bist_expect,
    output logic        bist_clear,
    input  logic [11:0] fail,
    output logic        bist_active
);

    logic        test_logic_reset;
    logic        capture_dr;
    logic        shift_dr;
    logic        update_dr;
    logic        shift_ir;
    logic [3:0]  instruction;
    logic        instruction_serial;
    logic        start_toggle;
    logic        start_reset_n;
    logic        start_toggle_core;
    logic        tap_reset_core;
    logic        done;
    logic [13:0] status_core;
    logic [13:0] status_tck;

    // Run the TAP on jtag_tck
    tap_controller u_tap_controller (
        .jtag_tck           (jtag_tck),
        .jtag_trst_n        (jtag_trst_n),
        .jtag_tms           (jtag_tms),
        .jtag_tdi           (jtag_tdi),
        .test_logic_reset   (test_logic_reset),
        .capture_dr         (capture_dr),
        .shift_dr           (shift_dr),
        .update_dr          (update_dr),
        .shift_ir           (shift_ir),
        .instruction        (instruction),
        .instruction_serial (instruction_serial)
    );

    tap_registers u_tap_registers (
        .jtag_tck           (jtag_tck),
        .jtag_trst_n        (jtag_trst_n),
        .start_reset_n      (start_reset_n),
        .jtag_tdi           (jtag_tdi),
        .capture_dr         (capture_dr),
        .shift_dr           (shift_dr),
        .update_dr          (update_dr),
        .shift_ir           (shift_ir),
        .instruction        (instruction),
        .instruction_serial (instruction_serial),
        .fail               (status_tck[13:2]),
        .running            (status_tck[1]),
        .done               (status_tck[0]),
        .start_toggle       (start_toggle),
        .jtag_tdo           (jtag_tdo)
    );

    // Carry the start toggle and the TAP reset to core_clk. jtag_trst_n clears
    // the toggle and its synchronizer together, so that a TAP reset cannot
    // show up as a toggle edge. The synchronizer input is then already at its
    // reset value, which makes the release of jtag_trst_n safe on core_clk.
    assign start_reset_n = rst_n && jtag_trst_n;

    sync_cell u_start_sync (
        .clk   (clk),
        .rst_n (start_reset_n),
        .d     (start_toggle),
        .q     (start_toggle_core)
    );

    sync_cell u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (test_logic_reset),
        .q     (tap_reset_core)
    );

    // Run the sequencer on core_clk
    mbist_sequencer u_mbist_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .start_rst_n  (start_reset_n),
        .scan_enable  (scan_enable),
        .start_toggle (start_toggle_core),
        .tap_reset    (tap_reset_core),
        .bist_mode    (bist_mode),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_active  (bist_active),
        .done         (done)
    );

    // Carry the status back to jtag_tck, one synchronizer a bit. The bits are
    // quasi-static, and fail is final before done rises.
    assign status_core = {fail, bist_active, done};

    for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_status_sync
        sync_cell u_status_sync (
            .clk   (jtag_tck),
            .rst_n (jtag_trst_n),
            .d     (status_core[bit_index]),
            .q     (status_tck[bit_index])
        );
    end

endmodule
