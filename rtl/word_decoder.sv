// Sample port word decoder

module word_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         word_valid,
    input  wire  [21:0] word,
    output logic        sample,
    output logic        strobe,
    output logic        config_write,
    output logic [3:0]  tag,
    output logic [15:0] data
);

    logic word_slot;
    logic word_sample;

    assign word_slot = word[21];
    assign word_sample = word[20];

    // Split by word type
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 1'b0;
            strobe <= 1'b0;
            config_write <= 1'b0;
        end else begin
            sample <= word_valid & ~word_slot & word_sample;
            strobe <= word_valid & word_slot & ~word_sample;
            config_write <= word_valid & word_slot & word_sample;
        end
    end

    // Load the fields every cycle, because the FIFO holds its output between words
    always_ff @(posedge clk) begin
        tag <= word[19:16];
        data <= word[15:0];
    end

endmodule
