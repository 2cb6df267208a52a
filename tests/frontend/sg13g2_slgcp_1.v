// Integrated clock gate, simulation model

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Open the latch while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
