// Supply pads

module pad_supply #(
    parameter int KIND = 0
) ();

    // Select one supply pad per instance: 0 VDD, 1 VSS, 2 IOVDD, 3 IOVSS
    if (KIND == 0) begin : g_vdd
        (* keep *) sg13g2_IOPadVdd u_pad ();
    end else if (KIND == 1) begin : g_vss
        (* keep *) sg13g2_IOPadVss u_pad ();
    end else if (KIND == 2) begin : g_iovdd
        (* keep *) sg13g2_IOPadIOVdd u_pad ();
    end else begin : g_iovss
        (* keep *) sg13g2_IOPadIOVss u_pad ();
    end

endmodule
