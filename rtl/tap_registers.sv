// JTAG data registers

module tap_registers (
    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic        start_reset_n,
    input  logic        jtag_tdi,
    input  logic        capture_dr,
    input  logic        shift_dr,
    input  logic        update_dr,
    input  logic        shift_ir,
    input  logic [3:0]  instruction,
    input  logic        instruction_serial,
    input  logic [11:0] fail,
    input  logic        running,
    input  logic        done,
    output logic        start_toggle,
    output logic        jtag_tdo
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_0001;
    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] MBIST = 4'b1000;

    logic        select_idcode;
    logic        select_mbist;
    logic        select_bypass;
    logic [15:0] status;
    logic [31:0] data_shift;

    // Decode the selected register
    assign select_idcode = (instruction == IDCODE);
    assign select_mbist = (instruction == MBIST);
    assign select_bypass = !select_idcode && !select_mbist;

    // Mask fail with done, so that a TAP reset or a new start also hides the old result
    assign status = {fail & {12{done}}, 1'b0, running, done, 1'b0};

    // Share one shift register between IDCODE (bits 31:0), MBIST (bits 15:0) and
    // BYPASS (bit 0). TDI enters at the top of the selected register. The bypass
    // bit captures status bit 0, which is always 0.
    always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            data_shift <= '0;
        end else if (capture_dr) begin
            data_shift <= select_idcode ? IDCODE_VALUE : {16'h0000, status};
        end else if (shift_dr) begin
            data_shift[31] <= jtag_tdi;
            data_shift[30:16] <= data_shift[31:17];
            data_shift[15] <= select_mbist ? jtag_tdi : data_shift[16];
            data_shift[14:1] <= data_shift[15:2];
            data_shift[0] <= select_bypass ? jtag_tdi : data_shift[1];
        end
    end

    // Toggle the start request on the falling edge in Update-DR. The core
    // ignores a request during a run. Either reset clears the toggle together
    // with its synchronizer in the core, so a TAP that never saw jtag_trst_n
    // still leaves the core with a known, equal pair after rst_n.
    always_ff @(negedge jtag_tck or negedge start_reset_n) begin
        if (!start_reset_n) begin
            start_toggle <= 1'b0;
        end else if (update_dr && select_mbist && data_shift[0]) begin
            start_toggle <= !start_toggle;
        end
    end

    // Drive TDO from the falling edge, low outside the shift states
    always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            jtag_tdo <= 1'b0;
        end else if (shift_ir) begin
            jtag_tdo <= instruction_serial;
        end else if (shift_dr) begin
            jtag_tdo <= data_shift[0];
        end else begin
            jtag_tdo <= 1'b0;
        end
    end

endmodule
