// Output pad

module pad_out (
    output wire pad,
    input  wire core
);

    sg13g2_IOPadOut16mA u_pad (
        .pad (pad),
        .c2p (core)
    );

endmodule
