// LLR word packer

module word_packer #(
    parameter int LANES = 2,
    parameter int LANE_BITS = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 llr_valid,
    input  logic [LANE_BITS-1:0] llr_lane,
    input  logic                 llr_last,
    input  logic [3:0]           llr_tag,
    input  logic [1:0]           llr_modulation,
    input  logic [15:0]          llr_data,
    output logic [1:0]           push_count,
    output logic [20:0]          first_word,
    output logic [20:0]          second_word
);

    import lipari_pkg::*;

    logic [11:0] held [LANES];
    logic [1:0] held_count [LANES];
    logic [11:0] lane_held;
    logic [1:0] lane_count;
    logic [11:0] held_next;
    logic [1:0] held_count_next;

    logic [2:0] symbol_count;
    logic [2:0] total;
    logic [27:0] joined;
    logic first_last;

    // LLRs per symbol
    always_comb begin
        unique case (llr_modulation)
            MOD_QPSK: symbol_count = 3'd2;
            MOD_8PSK: symbol_count = 3'd3;
            default:  symbol_count = 3'd4;
        endcase
    end

    // Append the new LLRs to those held for the lane
    assign lane_held = held[llr_lane];
    assign lane_count = held_count[llr_lane];
    assign joined = {lane_held, 16'h0000} | ({llr_data, 12'h000} >> {lane_count, 2'b00});
    assign total = {1'b0, lane_count} + symbol_count;

    // Cut the stream into words and fill the last one with zeros
    always_comb begin
        push_count = 2'd0;
        first_last = 1'b0;
        held_next = lane_held;
        held_count_next = lane_count;
        if (total >= 3'd4) begin
            push_count = 2'd1;
            held_next = joined[11:0];
            held_count_next = 2'(total - 3'd4);
            if (llr_last) begin
                held_next = '0;
                held_count_next = '0;
                if (total == 3'd4) begin
                    first_last = 1'b1;
                end else begin
                    push_count = 2'd2;
                end
            end
        end else if (llr_last) begin
            push_count = 2'd1;
            first_last = 1'b1;
            held_next = '0;
            held_count_next = '0;
        end else begin
            held_next = joined[27:16];
            held_count_next = total[1:0];
        end
        if (!llr_valid) begin
            push_count = 2'd0;
        end
    end

    assign first_word = {first_last, llr_tag, joined[27:12]};
    assign second_word = {1'b1, llr_tag, joined[11:0], 4'h0};

    // Partial word of each lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                held[l] <= '0;
                held_count[l] <= '0;
            end
        end else if (llr_valid) begin
            held[llr_lane] <= held_next;
            held_count[llr_lane] <= held_count_next;
        end
    end

endmodule
