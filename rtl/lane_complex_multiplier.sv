// Lane complex multiplier

module lane_complex_multiplier (
    input  logic signed [11:0] operand_i,
    input  logic signed [11:0] operand_q,
    input  logic signed [9:0]  factor_i,
    input  logic signed [9:0]  factor_q,
    input  logic signed [22:0] rounding,
    output logic signed [22:0] real_part,
    output logic signed [22:0] imaginary_part
);

    // Sign bits of the ten rows of one output moved into one constant,
    // -2 * 2^12 * (1 + 4 + 16 + 64 + 256) modulo 2^23
    localparam logic [22:0] SIGN_CORRECTION = 23'h556000;

    // Radix-4 Booth rows of each factor, all summed in one carry-save tree per output. Each row
    // is kept to 13 bits with its sign bit flipped instead of sign-extended.
    logic [22:0] row_ii [5];
    logic [22:0] row_qq [5];
    logic [22:0] row_iq [5];
    logic [22:0] row_qi [5];
    logic [22:0] carry_ii;
    logic [22:0] carry_qq;
    logic [22:0] carry_iq;
    logic [22:0] carry_qi;
    logic [10:0] digits_i;
    logic [10:0] digits_q;
    logic [4:0]  negative_ii;
    logic [4:0]  negative_qq;
    logic [4:0]  negative_iq;
    logic [4:0]  negative_qi;

    assign digits_i = {factor_i, 1'b0};
    assign digits_q = {factor_q, 1'b0};

    // The subtracted product takes each Booth digit with the opposite sign
    for (genvar k = 0; k < 5; k++) begin : g_row
        assign negative_ii[k] = digits_i[2 * k + 2];
        assign negative_qq[k] = !digits_q[2 * k + 2];
        assign negative_iq[k] = digits_q[2 * k + 2];
        assign negative_qi[k] = digits_i[2 * k + 2];
        assign row_ii[k] = 23'(booth_row(operand_i, digits_i[2 * k +: 3], negative_ii[k])) << (2 * k);
        assign row_qq[k] = 23'(booth_row(operand_q, digits_q[2 * k +: 3], negative_qq[k])) << (2 * k);
        assign row_iq[k] = 23'(booth_row(operand_i, digits_q[2 * k +: 3], negative_iq[k])) << (2 * k);
        assign row_qi[k] = 23'(booth_row(operand_q, digits_i[2 * k +: 3], negative_qi[k])) << (2 * k);
    end

    // Negative rows are inverted, the ones are added here
    always_comb begin
        carry_ii = '0;
        carry_qq = '0;
        carry_iq = '0;
        carry_qi = '0;
        for (int k = 0; k < 5; k++) begin
            carry_ii[2 * k] = negative_ii[k];
            carry_qq[2 * k] = negative_qq[k];
            carry_iq[2 * k] = negative_iq[k];
            carry_qi[2 * k] = negative_qi[k];
        end
    end

    assign real_part = $signed(row_ii[0] + row_ii[1] + row_ii[2] + row_ii[3] + row_ii[4] + row_qq[0] + row_qq[1] + row_qq[2] + row_qq[3] + row_qq[4] + carry_ii + carry_qq + SIGN_CORRECTION + rounding);
    assign imaginary_part = $signed(row_iq[0] + row_iq[1] + row_iq[2] + row_iq[3] + row_iq[4] + row_qi[0] + row_qi[1] + row_qi[2] + row_qi[3] + row_qi[4] + carry_iq + carry_qi + SIGN_CORRECTION + rounding);

    // Digit in {-2, -1, 0, 1, 2} times the operand, inverted when negative, sign bit flipped
    function automatic logic [12:0] booth_row(input logic signed [11:0] operand, input logic [2:0] bits, input logic negative);
        logic signed [12:0] magnitude;
        logic [12:0]        row;
        if (bits[0] ^ bits[1]) begin
            magnitude = 13'(operand);
        end else if (bits == 3'b011 || bits == 3'b100) begin
            magnitude = 13'(operand) <<< 1;
        end else begin
            magnitude = 13'sd0;
        end
        row = negative ? ~magnitude : magnitude;
        return {~row[12], row[11:0]};
    endfunction

endmodule
