// Max-log demapper

module demapper #(
    parameter int LANE_BITS = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     in_valid,
    input  logic [LANE_BITS-1:0]     in_lane,
    input  lipari_pkg::lane_symbol_t in_symbol,
    output logic                     busy,
    output logic                     out_valid,
    output logic [LANE_BITS-1:0]     out_lane,
    output logic                     out_last,
    output logic [3:0]               out_tag,
    output logic [1:0]               out_modulation,
    output logic [15:0]              out_llrs
);

    import lipari_pkg::*;

    // 8PSK constants times the gain of 3, from cos and sin of 22.5 degrees
    localparam logic [22:0] TWICE_SIN = 23'd588;
    localparam logic [22:0] COS_MINUS_SIN = 23'd417;
    localparam logic [11:0] QAM_KNEE = 12'd456;

    typedef struct packed {
        logic                 valid;
        logic [LANE_BITS-1:0] lane;
        logic                 last;
        logic [3:0]           tag;
        logic [1:0]           modulation;
    } control_t;

    control_t fold_control;
    control_t metric_control;

    logic [11:0] abs_i;
    logic [11:0] abs_q;
    logic [11:0] fold_i;
    logic [11:0] fold_q;
    logic fold_negative_i;
    logic fold_negative_q;
    logic signed [12:0] fold_spread;

    logic [12:0] spread_abs;
    logic [22:0] spread_magnitude;
    logic [22:0] near_i;
    logic [22:0] near_q;
    logic [13:0] triple_i;
    logic [13:0] triple_q;
    logic [12:0] qam_sign_i;
    logic [12:0] qam_sign_q;
    logic [12:0] qam_level_i;
    logic [12:0] qam_level_q;
    logic [7:0] slice [4];
    logic [3:0] negative;
    logic [3:0] llrs [4];

    // Magnitude of a 16QAM sign metric
    function automatic logic [12:0] qam_sign(input logic [11:0] folded);
        if (folded <= QAM_KNEE) begin
            return 13'(folded);
        end
        return {folded, 1'b0} - 13'(QAM_KNEE);
    endfunction

    // Distance of a folded axis from the 16QAM knee
    function automatic logic [12:0] qam_level(input logic [11:0] folded);
        if (folded < QAM_KNEE) begin
            return 13'(QAM_KNEE - folded);
        end
        return 13'(folded - QAM_KNEE);
    endfunction

    // Round half away from zero and saturate to -8 and +7
    function automatic logic [3:0] round_llr(
        input logic [7:0] value,
        input logic       sign
    );
        logic [6:0] magnitude;
        magnitude = value[7:1] + 7'(value[0]);
        if (sign) begin
            return (magnitude > 7'd8) ? 4'h8 : 4'(-magnitude);
        end
        return (magnitude > 7'd7) ? 4'h7 : magnitude[3:0];
    endfunction

    // Fold both axes into the first quadrant
    assign abs_i = in_symbol.symbol_i[11] ? 12'(-in_symbol.symbol_i) : in_symbol.symbol_i;
    assign abs_q = in_symbol.symbol_q[11] ? 12'(-in_symbol.symbol_q) : in_symbol.symbol_q;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            fold_i <= abs_i;
            fold_q <= abs_q;
            fold_negative_i <= in_symbol.symbol_i[11];
            fold_negative_q <= in_symbol.symbol_q[11];
            fold_spread <= 13'(abs_i) - 13'(abs_q);
        end
    end

    // Pipeline control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_control <= '0;
            metric_control <= '0;
        end else begin
            fold_control.valid <= in_valid;
            if (in_valid) begin
                fold_control.lane <= in_lane;
                fold_control.last <= in_symbol.last;
                fold_control.tag <= in_symbol.tag;
                fold_control.modulation <= in_symbol.modulation;
            end
            metric_control <= fold_control;
        end
    end

    assign busy = fold_control.valid | metric_control.valid;

    // QPSK metrics
    assign triple_i = {1'b0, fold_i, 1'b0} + 14'(fold_i);
    assign triple_q = {1'b0, fold_q, 1'b0} + 14'(fold_q);

    // 8PSK metrics in closed form
    assign spread_abs = fold_spread[12] ? 13'(-fold_spread) : 13'(fold_spread);
    assign spread_magnitude = COS_MINUS_SIN * 23'(spread_abs);
    assign near_i = TWICE_SIN * 23'(fold_i) + (fold_spread[12] ? 23'd0 : spread_magnitude);
    assign near_q = TWICE_SIN * 23'(fold_q) + (fold_spread[12] ? spread_magnitude : 23'd0);

    // 16QAM metrics
    assign qam_sign_i = qam_sign(fold_i);
    assign qam_sign_q = qam_sign(fold_q);
    assign qam_level_i = qam_level(fold_i);
    assign qam_level_q = qam_level(fold_q);

    // Keep the bits from the rounding position up, each magnitude fits 8 bits there
    always_comb begin
        unique case (fold_control.modulation)
            MOD_QPSK: begin
                slice[0] = 8'(triple_i[13:7]);
                slice[1] = 8'(triple_q[13:7]);
                slice[2] = '0;
                slice[3] = '0;
                negative = {fold_negative_i, fold_negative_q, 2'b00};
            end
            MOD_8PSK: begin
                slice[0] = near_q[21:14];
                slice[1] = near_i[21:14];
                slice[2] = spread_magnitude[21:14];
                slice[3] = '0;
                negative = {fold_negative_q, fold_negative_i, fold_spread[12], 1'b0};
            end
            default: begin
                slice[0] = qam_sign_i[12:5];
                slice[1] = qam_sign_q[12:5];
                slice[2] = qam_level_i[12:5];
                slice[3] = qam_level_q[12:5];
                negative = {fold_negative_i, fold_negative_q, fold_i < QAM_KNEE, fold_q < QAM_KNEE};
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (fold_control.valid) begin
            for (int k = 0; k < 4; k++) begin
                llrs[k] <= round_llr(slice[k], negative[3-k]);
            end
        end
    end

    assign out_valid = metric_control.valid;
    assign out_lane = metric_control.lane;
    assign out_last = metric_control.last;
    assign out_tag = metric_control.tag;
    assign out_modulation = metric_control.modulation;
    assign out_llrs = {llrs[0], llrs[1], llrs[2], llrs[3]};

endmodule
