// Hard-limited preamble search

module detector
    import lipari_pkg::*;
(
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         start,
    input  width_t      width,
    input  wire         word_valid,
    input  wire [63:0]  word_data,
    output logic        group_done,
    output logic        done,
    output logic [5:0]  best_metric,
    output logic [5:0]  best_offset,
    output logic [1:0]  best_bin
);

    localparam int WINDOW = 2 * PREAMBLE_SYMBOLS - 1;

    logic        gated_clk;
    logic        active;
    logic [1:0]  word_index;
    logic [1:0]  last_word;
    logic [3:0]  last_shift;
    logic        shifting;
    logic [3:0]  shift_index;
    logic [6:0]  sample_count;
    logic [1:0]  staging [16];
    logic [1:0]  window [WINDOW];

    logic        valid0;
    logic        valid1;
    logic        valid2;
    logic        valid3;
    logic [5:0]  offset0;
    logic [5:0]  offset1;
    logic [5:0]  offset2;
    logic [5:0]  offset3;

    logic [4:0]  pop_ab [4];
    logic [3:0]  pop_c [4];
    logic [3:0]  pop_d [4];
    logic [4:0]  count_ab [4];
    logic [3:0]  count_c [4];
    logic [3:0]  count_d [4];

    logic signed [6:0] sum_re [4];
    logic signed [6:0] sum_im [4];
    logic signed [6:0] bin_re [4];
    logic signed [6:0] bin_im [4];

    logic [5:0]  metric [4];
    logic [5:0]  top_metric;
    logic [1:0]  top_bin;
    logic [5:0]  metric3;
    logic [1:0]  bin3;

    // Run only from start to the end of the search
    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | active),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // Group size in words and samples
    always_comb begin
        case (width)
            WIDTH_2: begin
                last_word = 2'd1;
                last_shift = 4'd7;
            end
            WIDTH_4: begin
                last_word = 2'd3;
                last_shift = 4'd15;
            end
            default: begin
                last_word = 2'd0;
                last_shift = 4'd3;
            end
        endcase
    end

    // Collect the words of a group, then shift its samples in stream order
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            word_index <= 2'd0;
            shifting <= 1'b0;
            shift_index <= 4'd0;
            sample_count <= 7'd0;
            group_done <= 1'b0;
            valid0 <= 1'b0;
            offset0 <= 6'd0;
        end else if (start) begin
            active <= 1'b1;
            word_index <= 2'd0;
            shifting <= 1'b0;
            shift_index <= 4'd0;
            sample_count <= 7'd0;
            group_done <= 1'b0;
            valid0 <= 1'b0;
        end else begin
            group_done <= 1'b0;
            valid0 <= shifting && sample_count >= 7'd62 && sample_count <= 7'd125;
            offset0 <= 6'(sample_count - 7'd62);

            if (word_valid) begin
                word_index <= (word_index == last_word) ? 2'd0 : word_index + 2'd1;
                if (word_index == last_word) begin
                    shifting <= 1'b1;
                end
            end

            if (shifting) begin
                sample_count <= sample_count + 7'd1;
                shift_index <= shift_index + 4'd1;
                if (shift_index == last_shift) begin
                    shifting <= 1'b0;
                    shift_index <= 4'd0;
                    group_done <= 1'b1;
                end
            end

            if (valid3 && offset3 == 6'd63) begin
                active <= 1'b0;
            end
        end
    end

    // Stream position w*lane + word_index within the group
    always_ff @(posedge gated_clk) begin
        if (word_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
                case (width)
                    WIDTH_2: staging[2 * lane + int'(word_index[0])] <= {word_data[16 * lane + 15], word_data[16 * lane + 7]};
                    WIDTH_4: staging[4 * lane + int'(word_index)] <= {word_data[16 * lane + 15], word_data[16 * lane + 7]};
                    default: staging[lane] <= {word_data[16 * lane + 15], word_data[16 * lane + 7]};
                endcase
            end
        end
    end

    // Newest sample in window[0]
    always_ff @(posedge gated_clk) begin
        if (shifting) begin
            window[0] <= staging[shift_index];
            for (int d = 1; d < WINDOW; d++) begin
                window[d] <= window[d - 1];
            end
        end
    end

    // Count sign disagreements per segment
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            count_ab[g] = 5'd0;
            count_c[g] = 4'd0;
            count_d[g] = 4'd0;
            for (int k = 0; k < 8; k++) begin
                count_ab[g] = count_ab[g] + 5'(window[WINDOW - 1 - 2 * (8 * g + k)][1] ^ PREAMBLE_I[31 - (8 * g + k)]);
                count_ab[g] = count_ab[g] + 5'(window[WINDOW - 1 - 2 * (8 * g + k)][0] ^ PREAMBLE_Q[31 - (8 * g + k)]);
                count_c[g] = count_c[g] + 4'(window[WINDOW - 1 - 2 * (8 * g + k)][0] ^ PREAMBLE_I[31 - (8 * g + k)]);
                count_d[g] = count_d[g] + 4'(window[WINDOW - 1 - 2 * (8 * g + k)][1] ^ PREAMBLE_Q[31 - (8 * g + k)]);
            end
        end
    end

    // Segment sums in halves, turned back per bin
    always_comb begin
        logic signed [6:0] segment_re;
        logic signed [6:0] segment_im;
        for (int b = 0; b < 4; b++) begin
            sum_re[b] = 7'sd0;
            sum_im[b] = 7'sd0;
            for (int g = 0; g < 4; g++) begin
                segment_re = 7'sd8 - signed'({2'b00, pop_ab[g]});
                segment_im = signed'({3'b000, pop_d[g]}) - signed'({3'b000, pop_c[g]});
                case ((4 - (g * b) % 4) % 4)
                    1: begin
                        sum_re[b] = sum_re[b] - segment_im;
                        sum_im[b] = sum_im[b] + segment_re;
                    end
                    2: begin
                        sum_re[b] = sum_re[b] - segment_re;
                        sum_im[b] = sum_im[b] - segment_im;
                    end
                    3: begin
                        sum_re[b] = sum_re[b] + segment_im;
                        sum_im[b] = sum_im[b] - segment_re;
                    end
                    default: begin
                        sum_re[b] = sum_re[b] + segment_re;
                        sum_im[b] = sum_im[b] + segment_im;
                    end
                endcase
            end
        end
    end

    // Metric per bin, lowest bin on a tie
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            metric[b] = 6'((bin_re[b] < 0 ? -bin_re[b] : bin_re[b]) + (bin_im[b] < 0 ? -bin_im[b] : bin_im[b]));
        end
        top_metric = metric[0];
        top_bin = 2'd0;
        for (int b = 1; b < 4; b++) begin
            if (metric[b] > top_metric) begin
                top_metric = metric[b];
                top_bin = 2'(b);
            end
        end
    end

    // Correlator pipeline
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else if (start) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= valid0;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    always_ff @(posedge gated_clk) begin
        offset1 <= offset0;
        offset2 <= offset1;
        offset3 <= offset2;
        for (int g = 0; g < 4; g++) begin
            pop_ab[g] <= count_ab[g];
            pop_c[g] <= count_c[g];
            pop_d[g] <= count_d[g];
        end
        for (int b = 0; b < 4; b++) begin
            bin_re[b] <= sum_re[b];
            bin_im[b] <= sum_im[b];
        end
        metric3 <= top_metric;
        bin3 <= top_bin;
    end

    // Keep the first best candidate, lowest offset on a tie
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            best_metric <= 6'd0;
            best_offset <= 6'd0;
            best_bin <= 2'd0;
        end else if (start) begin
            done <= 1'b0;
            best_metric <= 6'd0;
            best_offset <= 6'd0;
            best_bin <= 2'd0;
        end else if (valid3) begin
            if (metric3 > best_metric) begin
                best_metric <= metric3;
                best_offset <= offset3;
                best_bin <= bin3;
            end
            if (offset3 == 6'd63) begin
                done <= 1'b1;
            end
        end
    end

endmodule
