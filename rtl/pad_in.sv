// Input pad

module pad_in (
    input  wire pad,
    output wire core
);

    sg13g2_IOPadIn u_pad (
        .pad (pad),
        .p2c (core)
    );

endmodule
