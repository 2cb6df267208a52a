// Lipari-DEMOD chip with its pad ring

module lipari_demod #(
    parameter int LANES = 2
) (
    input  wire core_clk,
    input  wire sample_clk,
    input  wire jtag_tck,
    input  wire rst_n,
    input  wire test_mode,
    input  wire jtag_tms,
    input  wire jtag_tdi,
    input  wire jtag_trst_n,
    input  wire [7:0] sample_i,
    input  wire [7:0] sample_q,
    input  wire [3:0] sample_tag,
    input  wire sample_valid,
    input  wire sample_slot,
    output wire soft_clk,
    output wire [15:0] soft_data,
    output wire [3:0] soft_tag,
    output wire soft_valid,
    output wire soft_last,
    output wire jtag_tdo
);

    wire core_clk_core;
    wire sample_clk_core;
    wire jtag_tck_core;
    wire rst_n_core;
    wire test_mode_core;
    wire jtag_tms_core;
    wire jtag_tdi_core;
    wire jtag_trst_n_core;
    wire [7:0] sample_i_core;
    wire [7:0] sample_q_core;
    wire [3:0] sample_tag_core;
    wire sample_valid_core;
    wire sample_slot_core;
    wire soft_clk_core;
    wire [15:0] soft_data_core;
    wire [3:0] soft_tag_core;
    wire soft_valid_core;
    wire soft_last_core;
    wire jtag_tdo_core;

    // Signal pads
    pad_in u_pad_core_clk (.pad (core_clk), .core (core_clk_core));
    pad_in u_pad_sample_clk (.pad (sample_clk), .core (sample_clk_core));
    pad_in u_pad_jtag_tck (.pad (jtag_tck), .core (jtag_tck_core));
    pad_in u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
    pad_in u_pad_test_mode (.pad (test_mode), .core (test_mode_core));
    pad_in u_pad_jtag_tms (.pad (jtag_tms), .core (jtag_tms_core));
    pad_in u_pad_jtag_tdi (.pad (jtag_tdi), .core (jtag_tdi_core));
    pad_in u_pad_jtag_trst_n (.pad (jtag_trst_n), .core (jtag_trst_n_core));
    pad_in u_pad_sample_i_0 (.pad (sample_i[0]), .core (sample_i_core[0]));
    pad_in u_pad_sample_i_1 (.pad (sample_i[1]), .core (sample_i_core[1]));
    pad_in u_pad_sample_i_2 (.pad (sample_i[2]), .core (sample_i_core[2]));
    pad_in u_pad_sample_i_3 (.pad (sample_i[3]), .core (sample_i_core[3]));
    pad_in u_pad_sample_i_4 (.pad (sample_i[4]), .core (sample_i_core[4]));
    pad_in u_pad_sample_i_5 (.pad (sample_i[5]), .core (sample_i_core[5]));
    pad_in u_pad_sample_i_6 (.pad (sample_i[6]), .core (sample_i_core[6]));
    pad_in u_pad_sample_i_7 (.pad (sample_i[7]), .core (sample_i_core[7]));
    pad_in u_pad_sample_q_0 (.pad (sample_q[0]), .core (sample_q_core[0]));
    pad_in u_pad_sample_q_1 (.pad (sample_q[1]), .core (sample_q_core[1]));
    pad_in u_pad_sample_q_2 (.pad (sample_q[2]), .core (sample_q_core[2]));
    pad_in u_pad_sample_q_3 (.pad (sample_q[3]), .core (sample_q_core[3]));
    pad_in u_pad_sample_q_4 (.pad (sample_q[4]), .core (sample_q_core[4]));
    pad_in u_pad_sample_q_5 (.pad (sample_q[5]), .core (sample_q_core[5]));
    pad_in u_pad_sample_q_6 (.pad (sample_q[6]), .core (sample_q_core[6]));
    pad_in u_pad_sample_q_7 (.pad (sample_q[7]), .core (sample_q_core[7]));
    pad_in u_pad_sample_tag_0 (.pad (sample_tag[0]), .core (sample_tag_core[0]));
    pad_in u_pad_sample_tag_1 (.pad (sample_tag[1]), .core (sample_tag_core[1]));
    pad_in u_pad_sample_tag_2 (.pad (sample_tag[2]), .core (sample_tag_core[2]));
    pad_in u_pad_sample_tag_3 (.pad (sample_tag[3]), .core (sample_tag_core[3]));
    pad_in u_pad_sample_valid (.pad (sample_valid), .core (sample_valid_core));
    pad_in u_pad_sample_slot (.pad (sample_slot), .core (sample_slot_core));
    pad_out u_pad_soft_clk (.pad (soft_clk), .core (soft_clk_core));
    pad_out u_pad_soft_data_0 (.pad (soft_data[0]), .core (soft_data_core[0]));
    pad_out u_pad_soft_data_1 (.pad (soft_data[1]), .core (soft_data_core[1]));
    pad_out u_pad_soft_data_2 (.pad (soft_data[2]), .core (soft_data_core[2]));
    pad_out u_pad_soft_data_3 (.pad (soft_data[3]), .core (soft_data_core[3]));
    pad_out u_pad_soft_data_4 (.pad (soft_data[4]), .core (soft_data_core[4]));
    pad_out u_pad_soft_data_5 (.pad (soft_data[5]), .core (soft_data_core[5]));
    pad_out u_pad_soft_data_6 (.pad (soft_data[6]), .core (soft_data_core[6]));
    pad_out u_pad_soft_data_7 (.pad (soft_data[7]), .core (soft_data_core[7]));
    pad_out u_pad_soft_data_8 (.pad (soft_data[8]), .core (soft_data_core[8]));
    pad_out u_pad_soft_data_9 (.pad (soft_data[9]), .core (soft_data_core[9]));
    pad_out u_pad_soft_data_10 (.pad (soft_data[10]), .core (soft_data_core[10]));
    pad_out u_pad_soft_data_11 (.pad (soft_data[11]), .core (soft_data_core[11]));
    pad_out u_pad_soft_data_12 (.pad (soft_data[12]), .core (soft_data_core[12]));
    pad_out u_pad_soft_data_13 (.pad (soft_data[13]), .core (soft_data_core[13]));
    pad_out u_pad_soft_data_14 (.pad (soft_data[14]), .core (soft_data_core[14]));
    pad_out u_pad_soft_data_15 (.pad (soft_data[15]), .core (soft_data_core[15]));
    pad_out u_pad_soft_tag_0 (.pad (soft_tag[0]), .core (soft_tag_core[0]));
    pad_out u_pad_soft_tag_1 (.pad (soft_tag[1]), .core (soft_tag_core[1]));
    pad_out u_pad_soft_tag_2 (.pad (soft_tag[2]), .core (soft_tag_core[2]));
    pad_out u_pad_soft_tag_3 (.pad (soft_tag[3]), .core (soft_tag_core[3]));
    pad_out u_pad_soft_valid (.pad (soft_valid), .core (soft_valid_core));
    pad_out u_pad_soft_last (.pad (soft_last), .core (soft_last_core));
    pad_out u_pad_jtag_tdo (.pad (jtag_tdo), .core (jtag_tdo_core));

    // Supply pads
    pad_supply #(.KIND(0)) u_pad_vdd_0 ();
    pad_supply #(.KIND(0)) u_pad_vdd_1 ();
    pad_supply #(.KIND(0)) u_pad_vdd_2 ();
    pad_supply #(.KIND(0)) u_pad_vdd_3 ();
    pad_supply #(.KIND(0)) u_pad_vdd_4 ();
    pad_supply #(.KIND(0)) u_pad_vdd_5 ();
    pad_supply #(.KIND(1)) u_pad_vss_0 ();
    pad_supply #(.KIND(1)) u_pad_vss_1 ();
    pad_supply #(.KIND(1)) u_pad_vss_2 ();
    pad_supply #(.KIND(1)) u_pad_vss_3 ();
    pad_supply #(.KIND(1)) u_pad_vss_4 ();
    pad_supply #(.KIND(1)) u_pad_vss_5 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_0 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_1 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_2 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_3 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_4 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_5 ();
    pad_supply #(.KIND(3)) u_pad_iovss_0 ();
    pad_supply #(.KIND(3)) u_pad_iovss_1 ();
    pad_supply #(.KIND(3)) u_pad_iovss_2 ();
    pad_supply #(.KIND(3)) u_pad_iovss_3 ();
    pad_supply #(.KIND(3)) u_pad_iovss_4 ();
    pad_supply #(.KIND(3)) u_pad_iovss_5 ();

    lipari_core #(
        .LANES (LANES)
    ) u_core (
        .core_clk     (core_clk_core),
        .sample_clk   (sample_clk_core),
        .jtag_tck     (jtag_tck_core),
        .rst_n        (rst_n_core),
        .test_mode    (test_mode_core),
        .jtag_tms     (jtag_tms_core),
        .jtag_tdi     (jtag_tdi_core),
        .jtag_trst_n  (jtag_trst_n_core),
        .sample_i     (sample_i_core),
        .sample_q     (sample_q_core),
        .sample_tag   (sample_tag_core),
        .sample_valid (sample_valid_core),
        .sample_slot  (sample_slot_core),
        .soft_clk     (soft_clk_core),
        .soft_data    (soft_data_core),
        .soft_tag     (soft_tag_core),
        .soft_valid   (soft_valid_core),
        .soft_last    (soft_last_core),
        .jtag_tdo     (jtag_tdo_core)
    );

endmodule
