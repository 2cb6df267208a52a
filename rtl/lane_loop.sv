// Lane derotator, slicer and phase loop

module lane_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [15:0]        phase_start,
    input  logic [15:0]        frequency_start,
    input  logic [3:0]         cycle,
    input  logic               active,
    input  logic               preamble,
    input  logic               pilot,
    input  logic [1:0]         preamble_bits,
    input  logic [2:0]         turn,
    input  logic               previous_valid,
    input  logic               previous_training,
    input  logic [1:0]         modulation,
    input  logic [15:0]        theta,
    input  logic signed [11:0] z_i,
    input  logic signed [11:0] z_q,
    output logic signed [11:0] y_i,
    output logic signed [11:0] y_q,
    output logic [11:0]        error_i,
    output logic [11:0]        error_q,
    output logic               error_valid,
    output logic               error_training
);

    import lipari_pkg::*;

    localparam int PHASE_BITS = 28;
    localparam logic signed [11:0] LEVEL_QPSK = 12'sd512;
    localparam logic signed [11:0] LEVEL_NEAR = 12'sd669;
    localparam logic signed [11:0] LEVEL_FAR = 12'sd277;
    localparam logic signed [11:0] LEVEL_OUTER = 12'sd684;
    localparam logic signed [11:0] LEVEL_INNER = 12'sd228;
    localparam logic signed [12:0] QAM_THRESHOLD = 13'sd456;
    localparam logic signed [9:0] WEIGHT_QPSK = 10'sd81;
    localparam logic signed [9:0] WEIGHT_NEAR = 10'sd106;
    localparam logic signed [9:0] WEIGHT_FAR = 10'sd44;
    localparam logic signed [9:0] WEIGHT_OUTER = 10'sd109;
    localparam logic signed [9:0] WEIGHT_INNER = 10'sd36;

    logic [PHASE_BITS-1:0] phase;
    logic [PHASE_BITS-1:0] frequency;
    logic signed [9:0]     phasor_i;
    logic signed [9:0]     phasor_q;
    logic signed [12:0]    phase_error;
    logic signed [11:0]    residual_i;
    logic signed [11:0]    residual_q;

    // Loop filter, with phase plus frequency added ahead, then the phasor of the new phase
    logic [PHASE_BITS-1:0] phase_base;
    logic [PHASE_BITS-1:0] integral_step;
    logic [PHASE_BITS-1:0] proportional_step;
    logic [PHASE_BITS-1:0] frequency_next;
    logic [PHASE_BITS-1:0] phase_next;
    logic [PHASE_BITS-1:0] phase_used;
    logic [8:0]            table_index;
    logic signed [9:0]     table_i;
    logic signed [9:0]     table_q;

    assign integral_step = PHASE_BITS'({{(PHASE_BITS-13){phase_error[12]}}, phase_error} <<< 5);
    assign proportional_step = PHASE_BITS'({{(PHASE_BITS-13){phase_error[12]}}, phase_error} <<< 9);
    assign frequency_next = frequency + integral_step;
    assign phase_next = phase_base + integral_step + proportional_step;
    assign phase_used = previous_valid ? phase_next : phase;
    assign table_index = phase_used[PHASE_BITS-1 -: 9] + {turn, 6'd0};

    phasor_rom u_phasor_rom (
        .index    (table_index),
        .phasor_i (table_i),
        .phasor_q (table_q)
    );

    // Complex multiplier on its own operand and rounding registers: residual back in cycle 0,
    // derotation in cycle 1, phase error in cycle 3. A pilot's own error enters through the
    // rounding term, with both factors zero.
    logic signed [11:0] operand_i;
    logic signed [11:0] operand_q;
    logic signed [9:0]  factor_i;
    logic signed [9:0]  factor_q;
    logic signed [22:0] rounding;
    logic signed [22:0] real_part;
    logic signed [22:0] imaginary_part;

    lane_complex_multiplier u_multiplier (
        .operand_i      (operand_i),
        .operand_q      (operand_q),
        .factor_i       (factor_i),
        .factor_q       (factor_q),
        .rounding       (rounding),
        .real_part      (real_part),
        .imaginary_part (imaginary_part)
    );

    // Scale the multiplier results, and saturate y only in the slicing cycle
    logic signed [14:0] derotated_i;
    logic signed [14:0] derotated_q;
    logic signed [14:0] raw_i;
    logic signed [14:0] raw_q;
    logic signed [17:0] directed_error;
    logic signed [15:0] pilot_error;
    logic signed [12:0] next_error;

    assign derotated_i = 15'(real_part >>> 8);
    assign derotated_q = 15'(imaginary_part >>> 8);
    assign y_i = saturate_12(raw_i);
    assign y_q = saturate_12(raw_q);
    assign directed_error = 18'(imaginary_part >>> 3);
    assign pilot_error = theta - phase[PHASE_BITS-1 -: 16];
    assign next_error = saturate_13(directed_error);

    // Decision
    logic signed [12:0] magnitude_i;
    logic signed [12:0] magnitude_q;
    logic signed [11:0] level_i;
    logic signed [11:0] level_q;
    logic signed [9:0]  level_weight_i;
    logic signed [9:0]  level_weight_q;
    logic               negative_i;
    logic               negative_q;
    logic signed [11:0] decision_i;
    logic signed [11:0] decision_q;
    logic signed [12:0] difference_i;
    logic signed [12:0] difference_q;

    assign magnitude_i = y_i[11] ? -13'(y_i) : 13'(y_i);
    assign magnitude_q = y_q[11] ? -13'(y_q) : 13'(y_q);

    always_comb begin
        level_i = LEVEL_QPSK;
        level_q = LEVEL_QPSK;
        level_weight_i = WEIGHT_QPSK;
        level_weight_q = WEIGHT_QPSK;
        negative_i = y_i[11];
        negative_q = y_q[11];
        if (preamble) begin
            negative_i = preamble_bits[1];
            negative_q = preamble_bits[0];
        end else if (pilot) begin
            negative_i = 1'b0;
            negative_q = 1'b0;
        end else if (modulation == MOD_8PSK) begin
            if (magnitude_i >= magnitude_q) begin
                level_i = LEVEL_NEAR;
                level_q = LEVEL_FAR;
                level_weight_i = WEIGHT_NEAR;
                level_weight_q = WEIGHT_FAR;
            end else begin
                level_i = LEVEL_FAR;
                level_q = LEVEL_NEAR;
                level_weight_i = WEIGHT_FAR;
                level_weight_q = WEIGHT_NEAR;
            end
        end else if (modulation == MOD_16QAM) begin
            level_i = (magnitude_i >= QAM_THRESHOLD) ? LEVEL_OUTER : LEVEL_INNER;
            level_q = (magnitude_q >= QAM_THRESHOLD) ? LEVEL_OUTER : LEVEL_INNER;
            level_weight_i = (magnitude_i >= QAM_THRESHOLD) ? WEIGHT_OUTER : WEIGHT_INNER;
            level_weight_q = (magnitude_q >= QAM_THRESHOLD) ? WEIGHT_OUTER : WEIGHT_INNER;
        end
    end

    assign decision_i = negative_i ? -level_i : level_i;
    assign decision_q = negative_q ? -level_q : level_q;
    assign difference_i = 13'(decision_i) - 13'(y_i);
    assign difference_q = 13'(decision_q) - 13'(y_q);

    // Weights as factors, so that the imaginary output is yq W(dI) - yi W(dQ)
    logic signed [9:0] weight_i;
    logic signed [9:0] weight_q;

    assign weight_i = negative_i ? -level_weight_i : level_weight_i;
    assign weight_q = negative_q ? level_weight_q : -level_weight_q;

    // Stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            frequency <= '0;
            phase_base <= '0;
            phasor_i <= '0;
            phasor_q <= '0;
            operand_i <= '0;
            operand_q <= '0;
            factor_i <= '0;
            factor_q <= '0;
            residual_i <= '0;
            residual_q <= '0;
            rounding <= '0;
            error_i <= '0;
            error_q <= '0;
            error_valid <= 1'b0;
            error_training <= 1'b0;
        end else if (load) begin
            phase <= {phase_start, 12'd0};
            frequency <= {frequency_start, 12'd0};
            error_valid <= 1'b0;
        end else begin
            if (cycle[0]) begin
                if (previous_valid) begin
                    frequency <= frequency_next;
                    phase <= phase_next;
                end
                if (active) begin
                    phasor_i <= table_i;
                    phasor_q <= table_q;
                    factor_i <= table_i;
                    factor_q <= table_q;
                    operand_i <= z_i;
                    operand_q <= z_q;
                    rounding <= 23'sd128;
                end
                error_i <= real_part[22:11];
                error_q <= imaginary_part[22:11];
                error_valid <= previous_valid;
                error_training <= previous_training;
            end else if (cycle[1]) begin
                phase_base <= phase + frequency;
            end else if (cycle[2]) begin
                if (active) begin
                    operand_i <= y_i;
                    operand_q <= y_q;
                    factor_i <= pilot ? 10'sd0 : weight_i;
                    factor_q <= pilot ? 10'sd0 : weight_q;
                    rounding <= pilot ? $signed({{4{pilot_error[15]}}, pilot_error, 3'b100}) : 23'sd4;
                    residual_i <= saturate_12(15'(difference_i));
                    residual_q <= saturate_12(15'(difference_q));
                end
            end else begin
                if (active) begin
                    operand_i <= residual_i;
                    operand_q <= residual_q;
                    factor_i <= phasor_i;
                    factor_q <= -phasor_q;
                    rounding <= 23'sd0;
                end
            end
        end
    end

    // Multiplier results, taken at every edge. Only y in cycle 2 and the phase error in cycle 0
    // are used, so these registers need no cycle enable in front of them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_i <= '0;
            raw_q <= '0;
            phase_error <= '0;
        end else begin
            raw_i <= derotated_i;
            raw_q <= derotated_q;
            phase_error <= next_error;
        end
    end

    function automatic logic signed [11:0] saturate_12(input logic signed [14:0] value);
        if (value > 15'sd2047) begin
            return 12'sd2047;
        end
        if (value < -15'sd2048) begin
            return -12'sd2048;
        end
        return value[11:0];
    endfunction

    function automatic logic signed [12:0] saturate_13(input logic signed [17:0] value);
        if (value > 18'sd4095) begin
            return 13'sd4095;
        end
        if (value < -18'sd4096) begin
            return -13'sd4096;
        end
        return value[12:0];
    endfunction

endmodule
