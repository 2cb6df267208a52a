// Lane taps, FIR and LMS update

module lane_fir (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [17:0]        centre_tap,
    input  logic [3:0]         cycle,
    input  logic [9:0][15:0]   window,
    input  logic [3:0]         training_shift,
    input  logic [3:0]         tracking_shift,
    input  logic [11:0]        error_i,
    input  logic [11:0]        error_q,
    input  logic               error_valid,
    input  logic               error_training,
    output logic signed [11:0] z_i,
    output logic signed [11:0] z_q
);

    // Taps in four groups: real 0-2, real 3-5, imaginary 0-2, imaginary 3-5
    logic signed [17:0] taps [4][3];

    // Window samples
    logic signed [7:0] sample_i [10];
    logic signed [7:0] sample_q [10];

    for (genvar k = 0; k < 10; k++) begin : g_sample
        assign sample_i[k] = window[k][15:8];
        assign sample_q[k] = window[k][7:0];
    end

    // Select the operands of the next group one cycle ahead
    logic [3:0] next_base;
    logic       next_imaginary;

    assign next_imaginary = cycle[1] || cycle[2];

    // Group 0 is taken in cycle 3, before the window moves on by two samples
    always_comb begin
        if (cycle[1]) begin
            next_base = 4'd4;
        end else if (cycle[3]) begin
            next_base = 4'd6;
        end else begin
            next_base = 4'd7;
        end
    end

    logic signed [17:0] next_tap [3];
    logic signed [11:0] operand_tap [3];

    for (genvar j = 0; j < 3; j++) begin : g_next
        assign next_tap[j] = select_group(cycle, taps[2][j], taps[3][j], taps[0][j], taps[1][j]);
    end

    logic signed [7:0]  operand_first [3];
    logic signed [7:0]  operand_second [3];
    logic               operand_negate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 3; j++) begin
                operand_tap[j] <= '0;
                operand_first[j] <= '0;
                operand_second[j] <= '0;
            end
            operand_negate <= 1'b0;
        end else begin
            for (int j = 0; j < 3; j++) begin
                operand_tap[j] <= next_tap[j][17:6];
                operand_first[j] <= next_imaginary ? sample_q[next_base + 4'(j)] : sample_i[next_base + 4'(j)];
                operand_second[j] <= next_imaginary ? sample_i[next_base + 4'(j)] : sample_q[next_base + 4'(j)];
            end
            operand_negate <= next_imaginary;
        end
    end

    // FIR products of one group for z of the next symbol
    logic signed [22:0] fir_sum_first;
    logic signed [22:0] fir_sum_second;

    lane_dot_product u_first (
        .tap    (operand_tap),
        .sample (operand_first),
        .sum    (fir_sum_first)
    );

    lane_dot_product u_second (
        .tap    (operand_tap),
        .sample (operand_second),
        .sum    (fir_sum_second)
    );

    // Accumulate, round and saturate z
    logic signed [22:0] partial_i;
    logic signed [22:0] partial_q;
    logic               partial_negate;
    logic signed [23:0] signed_partial_i;
    logic signed [23:0] accumulator_i;
    logic signed [23:0] accumulator_q;
    logic signed [23:0] total_i;
    logic signed [23:0] total_q;

    // Subtract the imaginary-tap products by inversion and a carry
    assign signed_partial_i = partial_negate ? ~24'(partial_i) : 24'(partial_i);
    assign total_i = accumulator_i + signed_partial_i + 24'(partial_negate);
    assign total_q = accumulator_q + 24'(partial_q);
    assign z_i = saturate_12(18'((total_i + 24'sd32) >>> 6));
    assign z_q = saturate_12(18'((total_q + 24'sd32) >>> 6));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i <= '0;
            partial_q <= '0;
            partial_negate <= 1'b0;
            accumulator_i <= '0;
            accumulator_q <= '0;
        end else begin
            partial_i <= fir_sum_first;
            partial_q <= fir_sum_second;
            partial_negate <= operand_negate;
            if (cycle[1]) begin
                accumulator_i <= signed_partial_i + 24'(partial_negate);
                accumulator_q <= 24'(partial_q);
            end else begin
                accumulator_i <= total_i;
                accumulator_q <= total_q;
            end
        end
    end

    // LMS terms for the previous symbol, one group behind the FIR, with the samples of the next
    // group taken one cycle ahead. Group 3 runs after the window has moved on by two samples.
    logic [1:0]         lms_group;
    logic [3:0]         lms_base;
    logic [4:0]         lms_first;
    logic [4:0]         lms_second;
    logic signed [16:0] lms_sum [3];
    logic signed [7:0]  lms_sample_i [3];
    logic signed [7:0]  lms_sample_q [3];

    assign lms_group = {cycle[3] || cycle[0], cycle[2] || cycle[0]};
    assign lms_base = (cycle[1] || cycle[3]) ? 4'd3 : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 3; j++) begin
                lms_sample_i[j] <= '0;
                lms_sample_q[j] <= '0;
            end
        end else begin
            for (int j = 0; j < 3; j++) begin
                lms_sample_i[j] <= sample_i[lms_base + 4'(j)];
                lms_sample_q[j] <= sample_q[lms_base + 4'(j)];
            end
        end
    end

    // Reduce each error to its sign and highest power of two
    logic [4:0] level_i;
    logic [4:0] level_q;

    assign level_i = power_of_two(error_i);
    assign level_q = power_of_two(error_q);
    assign lms_first = (cycle[3] || cycle[0]) ? level_q : level_i;
    assign lms_second = (cycle[3] || cycle[0]) ? {~level_i[4], level_i[3:0]} : level_q;

    // Negate by inversion and a carry, so each step is one adder
    for (genvar j = 0; j < 3; j++) begin : g_lms
        logic signed [15:0] shifted_first;
        logic signed [15:0] shifted_second;
        logic signed [15:0] term_first;
        logic signed [15:0] term_second;
        logic               carry_first;
        logic               carry_second;

        assign shifted_first = lms_first[3] ? 16'(lms_sample_i[j]) <<< lms_first[2:0] : 16'sd0;
        assign shifted_second = lms_second[3] ? 16'(lms_sample_q[j]) <<< lms_second[2:0] : 16'sd0;
        assign term_first = lms_first[4] ? ~shifted_first : shifted_first;
        assign term_second = lms_second[4] ? ~shifted_second : shifted_second;
        assign carry_first = lms_first[4];
        assign carry_second = lms_second[4];
        assign lms_sum[j] = 17'(term_first) + 17'(term_second) + 17'(carry_first) + 17'(carry_second);
    end

    // Step registers and the taps they change, written back one cycle later
    logic signed [16:0] step_sum [3];
    logic signed [17:0] step_tap [3];
    logic [1:0]         step_group;
    logic               step_valid;
    logic [3:0]         step_size;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 3; j++) begin
                step_sum[j] <= '0;
                step_tap[j] <= '0;
            end
            step_group <= '0;
            step_valid <= 1'b0;
            step_size <= '0;
        end else if (load) begin
            step_valid <= 1'b0;
        end else begin
            for (int j = 0; j < 3; j++) begin
                step_sum[j] <= lms_sum[j];
                step_tap[j] <= select_group(cycle, taps[0][j], taps[1][j], taps[2][j], taps[3][j]);
            end
            step_group <= lms_group;
            step_valid <= error_valid;
            step_size <= error_training ? training_shift : tracking_shift;
        end
    end

    // Round half up as the floor plus the first bit shifted out
    logic signed [16:0] step_floor [3];
    logic               step_round [3];
    logic signed [18:0] tap_sum [3];

    for (genvar j = 0; j < 3; j++) begin : g_step
        assign step_floor[j] = step_sum[j] >>> step_size;
        assign step_round[j] = (step_size != 4'd0) && step_sum[j][5'(step_size) - 5'd1];
        assign tap_sum[j] = 19'(step_tap[j]) + 19'(step_floor[j]) + 19'(step_round[j]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < 4; g++) begin
                for (int j = 0; j < 3; j++) begin
                    taps[g][j] <= '0;
                end
            end
        end else if (load) begin
            for (int g = 0; g < 4; g++) begin
                for (int j = 0; j < 3; j++) begin
                    taps[g][j] <= '0;
                end
            end
            taps[0][2] <= centre_tap;
        end else if (step_valid) begin
            for (int j = 0; j < 3; j++) begin
                taps[step_group][j] <= saturate_18(tap_sum[j]);
            end
        end
    end

    // Tap of the group picked by the one-hot cycle
    function automatic logic signed [17:0] select_group(input logic [3:0] one_hot, input logic signed [17:0] in_cycle_1,
                                                        input logic signed [17:0] in_cycle_2, input logic signed [17:0] in_cycle_3,
                                                        input logic signed [17:0] in_cycle_0);
        return ({18{one_hot[1]}} & in_cycle_1) | ({18{one_hot[2]}} & in_cycle_2) | ({18{one_hot[3]}} & in_cycle_3) | ({18{one_hot[0]}} & in_cycle_0);
    endfunction

    // Sign, nonzero flag and exponent of the one's complement magnitude, held at 2^6
    function automatic logic [4:0] power_of_two(input logic [11:0] bits);
        logic [10:0] magnitude;
        logic [2:0]  exponent;
        magnitude = bits[11] ? ~bits[10:0] : bits[10:0];
        exponent = 3'd0;
        for (int b = 1; b < 11; b++) begin
            if (magnitude[b]) begin
                exponent = (b > 6) ? 3'd6 : 3'(b);
            end
        end
        return {bits[11], magnitude != 11'd0, exponent};
    endfunction

    function automatic logic signed [11:0] saturate_12(input logic signed [17:0] value);
        if (value > 18'sd2047) begin
            return 12'sd2047;
        end
        if (value < -18'sd2048) begin
            return -12'sd2048;
        end
        return value[11:0];
    endfunction

    function automatic logic signed [17:0] saturate_18(input logic signed [18:0] value);
        if (value > 19'sd131071) begin
            return 18'sd131071;
        end
        if (value < -19'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

endmodule
