// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire synced_n;

    sync_cell u_sync (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (1'b1),
        .q     (synced_n)
    );

    // Scan test drives the reset straight from the pad
    assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
