// Preamble and pilot estimator

module estimator
    import lipari_pkg::*;
(
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,
    input  wire          start,
    input  wire  [1:0]   bin,
    input  wire          preamble_valid,
    input  wire          pilot_valid,
    input  wire  [8:0]   pilot_addr,
    input  wire  [15:0]  sample,
    output logic         result_valid,
    output logic [15:0]  frequency,
    output logic [15:0]  phase,
    output logic [7:0]   amplitude,
    output logic         pilot_free,
    output logic         idle,
    output logic         pilot_write,
    output logic [8:0]   pilot_write_addr,
    output logic [31:0]  pilot_write_data
);

    typedef enum logic [1:0] {
        VECTOR_H0,
        VECTOR_H1,
        VECTOR_Z,
        VECTOR_PILOT
    } vector_t;

    logic               accumulate_clk;
    logic [1:0]         bin_held;
    logic [4:0]         symbol;
    logic               term_valid;
    logic               term_half;
    logic               term_last;
    logic signed [9:0]  term_re;
    logic signed [9:0]  term_im;
    logic signed [13:0] half0_re;
    logic signed [13:0] half0_im;
    logic signed [13:0] half1_re;
    logic signed [13:0] half1_im;
    logic signed [14:0] total_re;
    logic signed [14:0] total_im;

    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic               symbol_i;
    logic               symbol_q;
    logic signed [9:0]  product_re;
    logic signed [9:0]  product_im;
    logic [1:0]         quarters;
    logic signed [9:0]  turned_re;
    logic signed [9:0]  turned_im;

    logic               hold_full;
    logic [8:0]         hold_addr;
    logic signed [9:0]  hold_re;
    logic signed [9:0]  hold_im;

    logic               cordic_start;
    logic               cordic_done;
    logic               cordic_owned;
    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic [15:0]        cordic_angle;
    logic signed [17:0] cordic_magnitude;
    vector_t            vector;
    vector_t            next_vector;
    logic [8:0]         vector_addr;
    logic               preamble_pending;

    logic [15:0]        theta0;
    logic signed [16:0] delta;
    logic               delta_ready;
    logic [15:0]        frequency_next;
    logic [15:0]        correction;
    logic signed [16:0] fine;
    logic signed [16:0] back;
    logic [15:0]        bin_step;
    logic [15:0]        bin_centre;

    logic               post1_valid;
    logic               post1_pilot;
    logic [15:0]        post1_angle;
    logic [8:0]         post1_addr;
    logic [24:0]        post1_high;
    logic [20:0]        post1_low;
    logic               post2_valid;
    logic               post2_pilot;
    logic [15:0]        post2_angle;
    logic [8:0]         post2_addr;
    logic [25:0]        post2_product;
    logic [25:0]        rounded;

    assign sample_i = signed'(sample[15:8]);
    assign sample_q = signed'(sample[7:0]);

    // Gate the accumulators between units
    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | preamble_valid | term_valid),
        .test_enable (scan_enable),
        .gated_clk   (accumulate_clk)
    );

    // Preamble point of the symbol, 1 for a minus sign
    assign symbol_i = PREAMBLE_I[5'd31 - symbol];
    assign symbol_q = PREAMBLE_Q[5'd31 - symbol];

    // x times the conjugate of the preamble point
    always_comb begin
        product_re = (symbol_i ? -10'(sample_i) : 10'(sample_i)) + (symbol_q ? -10'(sample_q) : 10'(sample_q));
        product_im = (symbol_i ? -10'(sample_q) : 10'(sample_q)) - (symbol_q ? -10'(sample_i) : 10'(sample_i));
    end

    // Remove the bin, segment by segment
    assign quarters = 2'(-(symbol[4:3] * bin_held));

    always_comb begin
        case (quarters)
            2'd1: begin
                turned_re = -product_im;
                turned_im = product_re;
            end
            2'd2: begin
                turned_re = -product_re;
                turned_im = -product_im;
            end
            2'd3: begin
                turned_re = product_im;
                turned_im = -product_re;
            end
            default: begin
                turned_re = product_re;
                turned_im = product_im;
            end
        endcase
    end

    // Preamble accumulation
    always_ff @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol <= 5'd0;
            term_valid <= 1'b0;
            term_last <= 1'b0;
        end else if (start) begin
            symbol <= 5'd0;
            term_valid <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_valid <= preamble_valid;
            term_last <= preamble_valid && symbol == 5'd31;
            if (preamble_valid) begin
                symbol <= symbol + 5'd1;
            end
        end
    end

    always_ff @(posedge accumulate_clk) begin
        if (start) begin
            bin_held <= bin;
            half0_re <= 14'sd0;
            half0_im <= 14'sd0;
            half1_re <= 14'sd0;
            half1_im <= 14'sd0;
        end else begin
            if (preamble_valid) begin
                term_re <= turned_re;
                term_im <= turned_im;
                term_half <= symbol[4];
            end
            if (term_valid && !term_half) begin
                half0_re <= half0_re + 14'(term_re);
                half0_im <= half0_im + 14'(term_im);
            end
            if (term_valid && term_half) begin
                half1_re <= half1_re + 14'(term_re);
                half1_im <= half1_im + 14'(term_im);
            end
        end
    end

    assign total_re = 15'(half0_re) + 15'(half1_re);
    assign total_im = 15'(half0_im) + 15'(half1_im);

    // Pilot hold register, x times (1 - j)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
        end else if (pilot_valid) begin
            hold_full <= 1'b1;
        end else if (cordic_start && next_vector == VECTOR_PILOT) begin
            hold_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pilot_valid) begin
            hold_addr <= pilot_addr;
            hold_re <= 10'(sample_i) + 10'(sample_q);
            hold_im <= 10'(sample_q) - 10'(sample_i);
        end
    end

    assign pilot_free = !hold_full;

    // CORDIC sequence: H0, H1 and z after the preamble, pilots as they come
    always_comb begin
        cordic_start = 1'b0;
        next_vector = VECTOR_PILOT;
        cordic_x = 18'(hold_re) <<< 7;
        cordic_y = 18'(hold_im) <<< 7;
        if (term_last) begin
            cordic_start = 1'b1;
            next_vector = VECTOR_H0;
            cordic_x = 18'(half0_re) <<< 2;
            cordic_y = 18'(half0_im) <<< 2;
        end else if (cordic_done && vector == VECTOR_H0) begin
            cordic_start = 1'b1;
            next_vector = VECTOR_H1;
            cordic_x = 18'(half1_re) <<< 2;
            cordic_y = 18'(half1_im) <<< 2;
        end else if (cordic_done && vector == VECTOR_H1) begin
            cordic_start = 1'b1;
            next_vector = VECTOR_Z;
            cordic_x = 18'(total_re) <<< 2;
            cordic_y = 18'(total_im) <<< 2;
        end else if (hold_full && (!cordic_owned || cordic_done) && !preamble_pending) begin
            cordic_start = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_owned <= 1'b0;
            preamble_pending <= 1'b0;
            vector <= VECTOR_PILOT;
        end else begin
            if (cordic_start) begin
                cordic_owned <= 1'b1;
                vector <= next_vector;
            end else if (cordic_done) begin
                cordic_owned <= 1'b0;
            end
            if (start) begin
                preamble_pending <= 1'b1;
            end else if (cordic_done && vector == VECTOR_Z) begin
                preamble_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cordic_start) begin
            vector_addr <= hold_addr;
        end
    end

    cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .start       (cordic_start),
        .x_in        (cordic_x),
        .y_in        (cordic_y),
        .done        (cordic_done),
        .angle       (cordic_angle),
        .magnitude   (cordic_magnitude)
    );

    // Bin step and its offset to symbol 3.5 of a segment
    always_comb begin
        case (bin_held)
            2'd1: begin
                bin_step = 16'd2048;
                bin_centre = 16'd7168;
            end
            2'd2: begin
                bin_step = 16'd4096;
                bin_centre = 16'd14336;
            end
            2'd3: begin
                bin_step = -16'd2048;
                bin_centre = -16'd7168;
            end
            default: begin
                bin_step = 16'd0;
                bin_centre = 16'd0;
            end
        endcase
    end

    // Fine frequency from the halves, and the phase moved back to symbol 0
    assign fine = (delta + 17'sd8) >>> 4;
    assign back = (delta + 17'sd16) >>> 5;

    always_ff @(posedge clk) begin
        if (cordic_done && vector == VECTOR_H0) begin
            theta0 <= cordic_angle;
        end
        if (cordic_done && vector == VECTOR_H1) begin
            delta <= 17'(signed'(cordic_angle - theta0));
        end
        if (delta_ready) begin
            frequency_next <= bin_step + 16'(fine);
            correction <= 16'(back) - 16'(delta) - bin_centre;
        end
        if (cordic_done && vector == VECTOR_Z) begin
            frequency <= frequency_next;
            phase <= cordic_angle + correction;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_ready <= 1'b0;
        end else begin
            delta_ready <= cordic_done && vector == VECTOR_H1;
        end
    end

    // Gain correction by 311/512, then rounding
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post1_valid <= 1'b0;
            post2_valid <= 1'b0;
            result_valid <= 1'b0;
            pilot_write <= 1'b0;
        end else begin
            post1_valid <= cordic_done && (vector == VECTOR_Z || vector == VECTOR_PILOT);
            post2_valid <= post1_valid;
            result_valid <= post2_valid && !post2_pilot;
            pilot_write <= post2_valid && post2_pilot;
        end
    end

    assign rounded = post2_product + (post2_pilot ? 26'h0008000 : 26'h0010000);

    always_ff @(posedge clk) begin
        post1_pilot <= vector == VECTOR_PILOT;
        post1_angle <= cordic_angle;
        post1_addr <= vector_addr;
        post1_high <= (25'(cordic_magnitude[16:0]) << 8) + (25'(cordic_magnitude[16:0]) << 6);
        post1_low <= (21'(cordic_magnitude[16:0]) << 3) + 21'(cordic_magnitude[16:0]);
        post2_pilot <= post1_pilot;
        post2_angle <= post1_angle;
        post2_addr <= post1_addr;
        post2_product <= 26'(post1_high) - 26'(post1_low);
        if (post2_valid && post2_pilot) begin
            pilot_write_addr <= post2_addr;
            pilot_write_data <= {post2_angle, 7'd0, rounded[24:16]};
        end
        if (post2_valid && !post2_pilot) begin
            amplitude <= rounded[24:17];
        end
    end

    assign idle = !hold_full && !cordic_owned && !post1_valid && !post2_valid && !pilot_write;

endmodule
