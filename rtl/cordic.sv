// Vectoring CORDIC

module cordic (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,
    input  wire                start,
    input  wire signed [17:0]  x_in,
    input  wire signed [17:0]  y_in,
    output logic               done,
    output logic [15:0]        angle,
    output logic signed [17:0] magnitude
);

    localparam int ITERATIONS = 14;

    logic               busy;
    logic [3:0]         iteration;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [15:0]        step;
    logic               gated_clk;

    // Run the datapath clock only while a vector is in flight
    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // Arctangent of 2^-i, 2^16 to a full turn
    always_comb begin
        case (iteration)
            4'd0:    step = 16'd8192;
            4'd1:    step = 16'd4836;
            4'd2:    step = 16'd2555;
            4'd3:    step = 16'd1297;
            4'd4:    step = 16'd651;
            4'd5:    step = 16'd326;
            4'd6:    step = 16'd163;
            4'd7:    step = 16'd81;
            4'd8:    step = 16'd41;
            4'd9:    step = 16'd20;
            4'd10:   step = 16'd10;
            4'd11:   step = 16'd5;
            4'd12:   step = 16'd3;
            default: step = 16'd1;
        endcase
    end

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && (iteration == 4'(ITERATIONS - 1));

            if (start) begin
                busy <= 1'b1;
            end else if (busy && iteration == 4'(ITERATIONS - 1)) begin
                busy <= 1'b0;
            end
        end
    end

    // Load into the right half plane, then rotate y toward zero
    always_ff @(posedge gated_clk) begin
        if (start) begin
            iteration <= 4'd0;
            if (x_in < 0) begin
                x <= -x_in;
                y <= -y_in;
                angle <= 16'h8000;
            end else begin
                x <= x_in;
                y <= y_in;
                angle <= 16'h0000;
            end
        end else begin
            iteration <= iteration + 4'd1;
            if (y >= 0) begin
                x <= x + (y >>> iteration);
                y <= y - (x >>> iteration);
                angle <= angle + step;
            end else begin
                x <= x - (y >>> iteration);
                y <= y + (x >>> iteration);
                angle <= angle - step;
            end
        end
    end

    assign magnitude = x;

endmodule
