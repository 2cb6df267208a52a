// March C- memory BIST sequencer

module mbist_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start_rst_n,
    input  logic       scan_enable,
    input  logic       start_toggle,
    input  logic       tap_reset,
    output logic       bist_mode,
    output logic       bist_enable,
    output logic       bist_write,
    output logic [8:0] bist_addr,
    output logic       bist_data,
    output logic       bist_check,
    output logic       bist_expect,
    output logic       bist_clear,
    output logic       bist_active,
    output logic       done
);

    // Name the phases of a run
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] CLEAR = 3'd1;
    localparam logic [2:0] HOLD = 3'd2;
    localparam logic [2:0] ENTER = 3'd3;
    localparam logic [2:0] MARCH = 3'd4;
    localparam logic [2:0] LEAVE = 3'd5;
    localparam logic [2:0] SETTLE = 3'd6;
    localparam logic [2:0] ABORT = 3'd7;

    // Mark the end after the six March C- elements
    localparam logic [2:0] END_ELEMENT = 3'd6;

    // Set done two cycles after the collars' last compare, which lands four
    // cycles after its read, so that done cannot overtake a fail bit on its
    // way to the TAP.
    localparam logic [1:0] SETTLE_LAST = 2'd3;

    logic [1:0] arm_count;
    logic       armed;
    logic       toggle_seen;
    logic       start;
    logic       finish;
    logic       clock_enable;
    logic       gated_clk;
    logic [2:0] phase;
    logic [2:0] phase_next;
    logic [1:0] settle_count;
    logic [2:0] element;
    logic [8:0] address;
    logic       second;
    logic       two_ops;
    logic       write_op;
    logic       descending;
    logic       issue;

    // Arm the start detector only once the synchronizer holds the real toggle,
    // because a toggle that powered up high would otherwise look like a start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_count <= 2'd0;
        end else if (!armed) begin
            arm_count <= arm_count + 2'd1;
        end
    end

    assign armed = (arm_count == 2'd3);

    // Reset the toggle copy together with the start synchronizer, so that
    // jtag_trst_n clears both sides of the crossing at once.
    always_ff @(posedge clk or negedge start_rst_n) begin
        if (!start_rst_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= start_toggle;
        end
    end

    assign start = armed && (start_toggle != toggle_seen);
    assign finish = (phase == SETTLE) && (settle_count == SETTLE_LAST);

    // Set the BIST enable from the next phase, and done at the end of a run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_active <= 1'b0;
            done <= 1'b0;
        end else begin
            bist_active <= (phase_next != IDLE) && (phase_next != ABORT);
            if (tap_reset || (phase_next == CLEAR)) begin
                done <= 1'b0;
            end else if (finish) begin
                done <= 1'b1;
            end
        end
    end

    // Gate the sequencer outside a run, and keep the clock after an abort until bist_mode falls
    assign clock_enable = start || (phase != IDLE) || bist_mode;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // Step through the phases
    always_comb begin
        case (phase)
            IDLE:   phase_next = start ? CLEAR : IDLE;
            CLEAR:  phase_next = HOLD;
            HOLD:   phase_next = ENTER;
            ENTER:  phase_next = MARCH;
            MARCH:  phase_next = (element == END_ELEMENT) ? LEAVE : MARCH;
            LEAVE:  phase_next = SETTLE;
            SETTLE: phase_next = finish ? IDLE : SETTLE;
            ABORT:  phase_next = IDLE;
        endcase
        if (tap_reset && (phase != IDLE) && (phase != ABORT)) begin
            phase_next = ABORT;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            settle_count <= 2'd0;
        end else begin
            phase <= phase_next;
            settle_count <= (phase == SETTLE) ? settle_count + 2'd1 : 2'd0;
        end
    end

    // Decode the current operation
    assign two_ops = (element >= 3'd1) && (element <= 3'd4);
    assign write_op = (element == 3'd0) || (two_ops && second);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign issue = (phase_next == MARCH);

    // Walk elements, addresses and operations
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (phase_next == CLEAR) begin
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (issue) begin
            if (two_ops && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                address <= address + 9'd1;
                if (address == 9'd511) begin
                    element <= element + 3'd1;
                end
            end
        end
    end

    // Register the BIST port. The collars register it once more in front of
    // the macros, so bist_mode stays high for the cycle after LEAVE, and keeps
    // its value for the ABORT cycle and the one after it. It then never
    // changes next to an operation at the macros.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_check <= 1'b0;
            bist_clear <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            if ((phase_next != ABORT) && (phase != ABORT)) begin
                bist_mode <= (phase_next == ENTER) || (phase_next == MARCH) || (phase_next == LEAVE) || (phase == LEAVE);
            end
            bist_enable <= issue;
            bist_write <= issue && write_op;
            bist_check <= issue && !write_op;
            bist_clear <= (phase_next == CLEAR);
            bist_addr <= descending ? ~address : address;
            bist_data <= element[0];
            bist_expect <= !element[0];
        end
    end

endmodule
