// Equalizer lane

module lane
    import lipari_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_enable,

    input  logic          desc_valid,
    output logic          desc_ready,
    input  burst_t        desc,
    input  logic          desc_slot_end,

    output logic          read_request,
    output logic [3:0]    read_bank,
    output logic [8:0]    read_addr,
    input  logic          read_grant,
    input  logic          read_valid,
    input  logic [63:0]   read_data,

    output logic          pilot_request,
    output logic          pilot_macro,
    output logic [8:0]    pilot_addr,
    input  logic          pilot_grant,
    input  logic          pilot_valid,
    input  logic [31:0]   pilot_data,

    output logic          symbol_valid,
    input  logic          symbol_ready,
    output lane_symbol_t  symbol
);

    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        RUN
    } state_t;

    state_t state;

    // Clock gate, off while idle and empty
    logic lane_clk;
    logic clock_enable;
    logic taken;

    assign clock_enable = (state != IDLE) || desc_valid || taken || symbol_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clk   (lane_clk)
    );

    // Pipeline clock, running only on lane steps and on the loads before a burst. The taps,
    // FIR and phase loop hold through any stall this way, without enables on their registers.
    logic pipeline_clk;
    logic pipeline_enable;

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_enable),
        .gated_clk   (pipeline_clk)
    );

    // Descriptor handshake
    logic accept;
    logic start;
    logic slot_end_taken;

    assign desc_ready = (state == IDLE) && !symbol_valid && !taken;
    assign accept = desc_valid && desc_ready;

    // Take the descriptor into a register and start one cycle later. This keeps the queue read
    // mux out of the burst setup logic.
    burst_t burst;
    logic   burst_slot_end;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst <= '0;
            burst_slot_end <= 1'b0;
            taken <= 1'b0;
        end else begin
            if (accept) begin
                burst <= desc;
                burst_slot_end <= desc_slot_end;
            end
            taken <= accept;
        end
    end

    assign start = taken && !burst_slot_end;
    assign slot_end_taken = taken && burst_slot_end;

    // Step shifts from the amplitude octave
    logic [2:0] octave;
    logic [3:0] training_next;
    logic [3:0] tracking_next;

    always_comb begin
        octave = 3'd0;
        for (int b = 1; b < 8; b++) begin
            if (burst.amplitude[b]) begin
                octave = 3'(b);
            end
        end
    end

    logic signed [5:0] training_raw;
    logic signed [5:0] tracking_raw;

    assign training_raw = $signed({2'b00, octave, 1'b0}) - 6'sd9;
    assign tracking_raw = $signed({2'b00, octave, 1'b0}) - 6'sd8;
    assign training_next = training_raw[5] ? 4'd0 : training_raw[3:0];
    assign tracking_next = tracking_raw[5] ? 4'd0 : tracking_raw[3:0];

    // Burst registers
    logic [1:0]         modulation;
    logic [3:0]         tag;
    logic [3:0]         training_shift;
    logic [3:0]         tracking_shift;
    logic signed [11:0] last_step;
    logic [6:0]         pilot_count;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            training_shift <= '0;
            tracking_shift <= '0;
            last_step <= '0;
        end else if (start) begin
            training_shift <= training_next;
            tracking_shift <= tracking_next;
            last_step <= 12'((12'd480 << burst.width) - 12'd1);
        end
    end

    assign modulation = burst.modulation;
    assign tag = burst.first_tag;
    assign pilot_count = 7'((7'd30 << burst.width) - 7'd2);

    // Step, and the cycle within it as a one-hot code, which keeps the many selects by cycle shallow
    logic signed [11:0] step;
    logic signed [11:0] step_next;
    logic [3:0]         cycle;
    logic               advance;
    logic               reciprocal_done;
    logic               tap_load;
    logic               sample_ready;
    logic               pilot_ready;
    logic               stall;
    logic               finish;
    logic               step_load;

    assign tap_load = (state == SETUP) && reciprocal_done;

    // Symbol kind of the step, registered with it
    logic        active;
    logic        preamble;
    logic        pilot_step;
    logic        data_step;
    logic        last_data;
    logic        previous_valid;
    logic        previous_training;
    logic [2:0]  turn;
    logic [1:0]  preamble_bits;
    logic [4:0]  preamble_index;

    assign step_load = (state == RUN) && advance && cycle[3];
    assign step_next = tap_load ? -12'sd4 : step + 12'sd1;
    assign preamble_index = 5'd31 - step_next[4:0];

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            preamble <= 1'b0;
            pilot_step <= 1'b0;
            data_step <= 1'b0;
            last_data <= 1'b0;
            previous_valid <= 1'b0;
            previous_training <= 1'b0;
            turn <= '0;
            preamble_bits <= '0;
        end else if (tap_load || step_load) begin
            active <= !step_next[11];
            preamble <= !step_next[11] && (step_next < 12'sd32);
            pilot_step <= (step_next >= 12'sd32) && (step_next[3:0] == 4'd0);
            data_step <= (step_next >= 12'sd32) && (step_next[3:0] != 4'd0);
            last_data <= (step_next == last_step);
            previous_valid <= (step_next >= 12'sd1);
            previous_training <= (step_next <= 12'sd32);
            turn <= (step_next >= 12'sd32 && step_next[3:0] != 4'd0 && modulation == MOD_QPSK) ? step_next[2:0] : 3'd0;
            preamble_bits <= {PREAMBLE_I[preamble_index], PREAMBLE_Q[preamble_index]};
        end
    end

    // Stall on a missing sample, a full output or a missing pilot
    assign stall = ((cycle[2] || cycle[3]) && !sample_ready)
                 || (cycle[2] && data_step && symbol_valid && !symbol_ready)
                 || (cycle[2] && pilot_step && !pilot_ready);
    assign advance = (state == RUN) && !stall;
    assign pipeline_enable = advance || start || tap_load;
    assign finish = advance && cycle[2] && last_data;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            cycle <= 4'b0001;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    if (reciprocal_done) begin
                        state <= RUN;
                        step <= step_next;
                        cycle <= 4'b0001;
                    end
                end
                default: begin
                    if (advance) begin
                        cycle <= {cycle[2:0], cycle[3]};
                    end
                    if (step_load) begin
                        step <= step_next;
                    end
                    if (finish) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Units
    logic [17:0]        centre_tap;
    logic [9:0][15:0]   window;
    logic signed [11:0] z_i;
    logic signed [11:0] z_q;
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic [11:0]        error_i;
    logic [11:0]        error_q;
    logic               error_valid;
    logic               error_training;
    logic [15:0]        theta;

    lane_reciprocal u_reciprocal (
        .clk        (lane_clk),
        .rst_n      (rst_n),
        .start      (start),
        .amplitude  (burst.amplitude),
        .done       (reciprocal_done),
        .centre_tap (centre_tap)
    );

    lane_fetch u_fetch (
        .clk          (lane_clk),
        .core_clk     (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .start        (start),
        .sync_offset  (burst.sync_offset),
        .width_log    (burst.width),
        .first_tag    (burst.first_tag),
        .base_bank    (burst.base_bank),
        .advance      (advance),
        .cycle        (cycle),
        .sample_ready (sample_ready),
        .window       (window),
        .read_request (read_request),
        .read_bank    (read_bank),
        .read_addr    (read_addr),
        .read_grant   (read_grant),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    lane_pilot u_pilot (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .start         (start),
        .slot_parity   (burst.slot_parity),
        .first_tag     (burst.first_tag),
        .pilot_count   (pilot_count),
        .consume       (advance && cycle[2] && pilot_step),
        .pilot_ready   (pilot_ready),
        .theta         (theta),
        .pilot_request (pilot_request),
        .pilot_macro   (pilot_macro),
        .pilot_addr    (pilot_addr),
        .pilot_grant   (pilot_grant),
        .pilot_valid   (pilot_valid),
        .pilot_data    (pilot_data)
    );

    lane_fir u_fir (
        .clk            (pipeline_clk),
        .rst_n          (rst_n),
        .load           (tap_load),
        .centre_tap     (centre_tap),
        .cycle          (cycle),
        .window         (window),
        .training_shift (training_shift),
        .tracking_shift (tracking_shift),
        .error_i        (error_i),
        .error_q        (error_q),
        .error_valid    (error_valid),
        .error_training (error_training),
        .z_i            (z_i),
        .z_q            (z_q)
    );

    lane_loop u_loop (
        .clk             (pipeline_clk),
        .rst_n           (rst_n),
        .load            (start),
        .phase_start     (burst.phase),
        .frequency_start (burst.frequency),
        .cycle           (cycle),
        .active          (active),
        .preamble        (preamble),
        .pilot           (pilot_step),
        .preamble_bits   (preamble_bits),
        .turn            (turn),
        .previous_valid  (previous_valid),
        .previous_training (previous_training),
        .modulation      (modulation),
        .theta           (theta),
        .z_i             (z_i),
        .z_q             (z_q),
        .y_i             (y_i),
        .y_q             (y_q),
        .error_i         (error_i),
        .error_q         (error_q),
        .error_valid     (error_valid),
        .error_training  (error_training)
    );

    // Output register
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
            symbol <= '0;
        end else if (slot_end_taken) begin
            symbol_valid <= 1'b1;
            symbol <= '0;
            symbol.slot_end <= 1'b1;
        end else if (advance && cycle[2] && data_step) begin
            symbol_valid <= 1'b1;
            symbol.slot_end <= 1'b0;
            symbol.last <= last_data;
            symbol.tag <= tag;
            symbol.modulation <= modulation;
            symbol.symbol_i <= y_i;
            symbol.symbol_q <= y_q;
        end else if (symbol_ready) begin
            symbol_valid <= 1'b0;
        end
    end

endmodule
