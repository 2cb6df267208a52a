// Scan lockup latch

module lockup_latch (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Transparent while the launching clock is low, so the next domain sees the bit half a cycle late
    sg13g2_dllrq_1 u_cell (
        .GATE_N  (clk),
        .RESET_B (1'b1),
        .D       (d),
        .Q       (q)
    );

endmodule
