// Three-term dot product for the FIR

module lane_dot_product (
    input  logic signed [11:0] tap [3],
    input  logic signed [7:0]  sample [3],
    output logic signed [22:0] sum
);

    // Sign bits of all twelve rows moved into one constant, -3 * 2^12 * (1 + 4 + 16 + 64)
    // modulo 2^23
    localparam logic [22:0] SIGN_CORRECTION = 23'h701000;

    // Radix-4 Booth rows of each sample, all summed in one carry-save tree. Each row is kept
    // to 13 bits with its sign bit flipped instead of sign-extended.
    logic [22:0] rows [3][4];
    logic [22:0] carries [3];

    for (genvar j = 0; j < 3; j++) begin : g_term
        logic [8:0] digits;

        assign digits = {sample[j], 1'b0};

        for (genvar k = 0; k < 4; k++) begin : g_row
            assign rows[j][k] = 23'(booth_row(tap[j], digits[2 * k +: 3])) << (2 * k);
        end

        always_comb begin
            carries[j] = '0;
            for (int k = 0; k < 4; k++) begin
                carries[j][2 * k] = digits[2 * k + 2];
            end
        end
    end

    assign sum = $signed(rows[0][0] + rows[0][1] + rows[0][2] + rows[0][3] + rows[1][0] + rows[1][1] + rows[1][2] + rows[1][3] + rows[2][0] + rows[2][1] + rows[2][2] + rows[2][3] + carries[0] + carries[1] + carries[2] + SIGN_CORRECTION);

    // Digit in {-2, -1, 0, 1, 2} times the tap, inverted when negative, sign bit flipped
    function automatic logic [12:0] booth_row(input logic signed [11:0] value, input logic [2:0] bits);
        logic signed [12:0] magnitude;
        logic [12:0]        row;
        if (bits[0] ^ bits[1]) begin
            magnitude = 13'(value);
        end else if (bits == 3'b011 || bits == 3'b100) begin
            magnitude = 13'(value) <<< 1;
        end else begin
            magnitude = 13'sd0;
        end
        row = bits[2] ? ~magnitude : magnitude;
        return {~row[12], row[11:0]};
    endfunction

endmodule
