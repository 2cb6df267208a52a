// Sample port capture

module input_capture (
    // Sample domain
    input  wire         sample_clk,
    input  wire         sample_rst_n,
    input  wire  [7:0]  sample_i,
    input  wire  [7:0]  sample_q,
    input  wire  [3:0]  sample_tag,
    input  wire         sample_valid,
    input  wire         sample_slot,

    // Core domain
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    output logic        word_valid,
    output logic [21:0] word
);

    logic        captured_valid;
    logic        captured_slot;
    logic [3:0]  captured_tag;
    logic [15:0] captured_data;
    logic        push;

    // Register the pins, and hold the word type at idle in reset so that nothing is taken
    always_ff @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            captured_valid <= 1'b0;
            captured_slot <= 1'b0;
        end else begin
            captured_valid <= sample_valid;
            captured_slot <= sample_slot;
        end
    end

    always_ff @(posedge sample_clk) begin
        captured_tag <= sample_tag;
        captured_data <= {sample_i, sample_q};
    end

    // Pass every word but idle
    assign push = captured_valid | captured_slot;

    sample_fifo #(
        .WIDTH (22)
    ) u_fifo (
        .write_clk   (sample_clk),
        .write_rst_n (sample_rst_n),
        .write       (push),
        .write_word  ({captured_slot, captured_valid, captured_tag, captured_data}),
        .read_clk    (core_clk),
        .read_rst_n  (rst_n),
        .scan_enable (scan_enable),
        .read_valid  (word_valid),
        .read_word   (word)
    );

endmodule
