// JTAG TAP controller

module tap_controller (
    input  logic       jtag_tck,
    input  logic       jtag_trst_n,
    input  logic       jtag_tms,
    input  logic       jtag_tdi,
    output logic       test_logic_reset,
    output logic       capture_dr,
    output logic       shift_dr,
    output logic       update_dr,
    output logic       shift_ir,
    output logic [3:0] instruction,
    output logic       instruction_serial
);

    // Encode the states as in IEEE 1149.1
    localparam logic [3:0] EXIT2_DR = 4'h0;
    localparam logic [3:0] EXIT1_DR = 4'h1;
    localparam logic [3:0] SHIFT_DR = 4'h2;
    localparam logic [3:0] PAUSE_DR = 4'h3;
    localparam logic [3:0] SELECT_IR = 4'h4;
    localparam logic [3:0] UPDATE_DR = 4'h5;
    localparam logic [3:0] CAPTURE_DR = 4'h6;
    localparam logic [3:0] SELECT_DR = 4'h7;
    localparam logic [3:0] EXIT2_IR = 4'h8;
    localparam logic [3:0] EXIT1_IR = 4'h9;
    localparam logic [3:0] SHIFT_IR = 4'hA;
    localparam logic [3:0] PAUSE_IR = 4'hB;
    localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
    localparam logic [3:0] UPDATE_IR = 4'hD;
    localparam logic [3:0] CAPTURE_IR = 4'hE;
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;

    logic [3:0] state;
    logic [3:0] state_next;
    logic [3:0] instruction_shift;

    // Step the TAP state
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // Hold the state, Test-Logic-Reset on jtag_trst_n
    always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Register the reset flag for the core domain on its own, because a decode
    // of the state bits can glitch on its way into a synchronizer.
    always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            test_logic_reset <= 1'b1;
        end else begin
            test_logic_reset <= (state_next == TEST_LOGIC_RESET);
        end
    end

    // Decode the states the data registers need
    assign capture_dr = (state == CAPTURE_DR);
    assign shift_dr = (state == SHIFT_DR);
    assign update_dr = (state == UPDATE_DR);
    assign shift_ir = (state == SHIFT_IR);

    // Capture and shift the instruction
    always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            instruction_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        end
    end

    assign instruction_serial = instruction_shift[0];

    // Update the instruction on the falling edge
    always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

endmodule
