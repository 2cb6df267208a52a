// Centre tap reciprocal

module lane_reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  amplitude,
    output logic        done,
    output logic [17:0] centre_tap
);

    localparam int STEPS = 23;
    localparam logic [17:0] TAP_MAX = 18'h1FFFF;

    logic [22:0] numerator;
    logic [8:0]  divisor;
    logic [8:0]  remainder;
    logic [22:0] quotient;
    logic [4:0]  count;
    logic        busy;
    logic [9:0]  trial;
    logic        fits;

    // One restoring step a cycle
    assign trial = {remainder, numerator[22]};
    assign fits = trial >= {1'b0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator <= '0;
            divisor <= '0;
            remainder <= '0;
            quotient <= '0;
            count <= '0;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            numerator <= 23'h400000 + {15'd0, amplitude};
            divisor <= {amplitude, 1'b0};
            remainder <= '0;
            quotient <= '0;
            count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            numerator <= {numerator[21:0], 1'b0};
            remainder <= fits ? 9'(trial - {1'b0, divisor}) : trial[8:0];
            quotient <= {quotient[21:0], fits};
            count <= count + 5'd1;
            if (count == 5'(STEPS - 1)) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Round(2^21 / amplitude), saturated
    assign centre_tap = (quotient > 23'(TAP_MAX)) ? TAP_MAX : quotient[17:0];

endmodule
