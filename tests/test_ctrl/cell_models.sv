// Behavioural cell models for the testbench

`timescale 1ns/1ps

module sg13g2_dfrbpq_1 (
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    output reg  Q
);

    // Resolve a data change close to the edge either way, as a metastable
    // first stage would, so that the crossings see their cycle of jitter
    localparam realtime WINDOW = 2.0;

    realtime last_change = -100.0;
    reg      value_before = 1'b0;
    reg      value_now = 1'b0;

    always @(D) begin
        value_before = value_now;
        value_now = D;
        last_change = $realtime;
    end

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else if ((($realtime - last_change) < WINDOW) && ($urandom() % 2 == 1)) begin
            Q <= value_before;
        end else begin
            Q <= D;
        end
    end

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Latch the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule
