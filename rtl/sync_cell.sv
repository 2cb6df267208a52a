// Two-stage synchronizer

module sync_cell (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    wire stage1;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (stage1)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (stage1),
        .Q       (q)
    );

endmodule
