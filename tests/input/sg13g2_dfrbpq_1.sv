// Flip-flop with active-low reset, testbench model

module sg13g2_dfrbpq_1 (
    input  wire CLK,
    input  wire RESET_B,
    input  wire D,
    output reg  Q
);

    // Power up high, so that the first reset arrives as an edge in a two-state simulator
    initial begin
        Q = 1'b1;
    end

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

endmodule
