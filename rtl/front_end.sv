// Front end

module front_end
    import lipari_pkg::*;
(
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_enable,
    input  wire           slot_valid,
    output logic          slot_ready,
    input  slot_config_t  slot_config,
    input  wire  [15:0]   fill_slot,
    input  wire  [3:0]    fill_banks,
    input  wire           slot_release,
    output logic          read_request,
    output logic [3:0]    read_bank,
    output logic [8:0]    read_addr,
    input  wire           read_grant,
    input  wire           read_valid,
    input  wire  [63:0]   read_data,
    output logic          pilot_write,
    output logic          pilot_write_macro,
    output logic [8:0]    pilot_write_addr,
    output logic [31:0]   pilot_write_data,
    output logic          burst_valid,
    input  wire           burst_ready,
    output burst_t        burst,
    output logic          burst_slot_end,
    output logic [15:0]   burst_missed
);

    typedef enum logic [3:0] {
        IDLE,
        UNIT,
        SEARCH_ISSUE,
        SEARCH_WAIT,
        SEARCH_DONE,
        PREAMBLE_ISSUE,
        PREAMBLE_WAIT,
        PILOT_BANK,
        PILOT_UNIT,
        PILOT_RANGE,
        PILOT_ISSUE,
        DRAIN,
        OUTPUT_SCAN,
        OUTPUT_WAIT,
        MARKER,
        MARKER_WAIT
    } state_t;

    state_t        state;
    slot_config_t  settings;
    logic          config_clk;
    logic          take;

    logic [3:0]    tag;
    logic [4:0]    group;
    logic [1:0]    word;
    logic [4:0]    symbol;
    logic [2:0]    bank;
    width_t        pass;
    logic [15:0]   found;
    logic [15:0]   missed;
    logic [15:0]   releases;

    // Unit of the current tag
    logic [15:0]   plan;
    logic [31:0]   modulation;
    logic [1:0]    sector_code;
    logic          unit_first;
    width_t        unit_width;
    logic [1:0]    unit_modulation;
    logic          unit_active;
    logic [1:0]    tag_mask;
    logic [1:0]    last_word;
    logic [4:0]    last_group;

    logic          bank0_ready;
    logic          pilot_bank_ready;
    logic [15:0]   release_margin;
    logic          macro_free;

    // Read request buffer and lane delay line
    logic          buffer_free;
    logic          issue;
    logic [3:0]    issue_bank;
    logic [8:0]    issue_addr;
    logic [1:0]    issue_lane;
    logic [1:0]    request_lane;
    logic [1:0]    lane_delay [READ_LATENCY];
    logic [15:0]   read_sample;

    // Preamble read address
    logic [6:0]    preamble_index;
    logic [6:0]    preamble_sample;
    logic [3:0]    preamble_tag;

    // Pilot iteration
    logic [5:0]    unit_offset;
    width_t        unit_size;
    logic [6:0]    pilot_j;
    logic [6:0]    pilot_end;
    logic          in_flight;
    logic [8:0]    in_flight_addr;
    logic [7:0]    bank_start;
    logic [7:0]    bank_span;
    logic signed [8:0] range_low;
    logic signed [8:0] range_high;
    logic [6:0]    pilot_total;
    logic [6:0]    range_first;
    logic [6:0]    range_end;
    logic [11:0]   pilot_index;
    logic [9:0]    pilot_sample;
    logic [3:0]    pilot_tag;
    logic [4:0]    pilot_bank_sum;
    logic [3:0]    pilot_bank;

    // Detector and estimator
    logic          detect_start;
    logic          group_done;
    logic          search_done;
    logic [5:0]    best_metric;
    logic [5:0]    best_offset;
    logic [1:0]    best_bin;
    logic          estimate_start;
    logic          result_valid;
    logic [15:0]   result_frequency;
    logic [15:0]   result_phase;
    logic [7:0]    result_amplitude;
    logic          pilot_free;
    logic          estimator_idle;
    logic          search_phase;
    logic          preamble_phase;
    logic          pilot_phase;

    // Burst table, one entry per first tag
    logic [15:0]   entry_clk;
    logic [UNITS-1:0][5:0]  entry_offset;
    logic [UNITS-1:0][15:0] entry_frequency;
    logic [UNITS-1:0][15:0] entry_phase;
    logic [UNITS-1:0][7:0]  entry_amplitude;

    // Settings of the slot, held until its marker has left
    assign take = state == IDLE && slot_valid;
    assign slot_ready = state == IDLE;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        settings <= slot_config;
    end

    // Unit on the current tag
    assign plan = settings.plan;
    assign modulation = settings.modulation;
    assign sector_code = plan[2 * tag[3:2] +: 2];
    assign unit_modulation = modulation[2 * tag +: 2];

    always_comb begin
        case (sector_code)
            2'd0: begin
                unit_first = 1'b1;
                unit_width = WIDTH_1;
            end
            2'd1: begin
                unit_first = !tag[0];
                unit_width = WIDTH_2;
            end
            2'd2: begin
                unit_first = tag[1:0] == 2'd0;
                unit_width = WIDTH_4;
            end
            default: begin
                unit_first = tag[1:0] != 2'd1;
                unit_width = WIDTH_1;
                if (tag[1:0] == 2'd0) begin
                    unit_width = WIDTH_2;
                end
            end
        endcase
    end

    assign unit_active = unit_first && unit_modulation != MOD_OFF;

    // Width of the unit being searched or served
    always_comb begin
        case (unit_size)
            WIDTH_2: begin
                tag_mask = 2'b01;
                last_word = 2'd1;
                last_group = 5'd15;
            end
            WIDTH_4: begin
                tag_mask = 2'b11;
                last_word = 2'd3;
                last_group = 5'd7;
            end
            default: begin
                tag_mask = 2'b00;
                last_word = 2'd0;
                last_group = 5'd31;
            end
        endcase
    end

    // Bank b of the slot is complete once the writer is past it
    assign bank0_ready = fill_slot != settings.number || fill_banks != 4'd0;
    assign pilot_bank_ready = fill_slot != settings.number || fill_banks > {1'b0, bank};

    // Pilot macro of slot s is free after s - 1 releases
    assign release_margin = releases - settings.number + 16'd1;
    assign macro_free = !release_margin[15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            releases <= 16'd0;
        end else if (slot_release) begin
            releases <= releases + 16'd1;
        end
    end

    // Preamble sample p + 2m
    assign preamble_sample = 7'(best_offset) + {symbol, 1'b0};
    assign preamble_tag = tag | {2'b00, preamble_sample[1:0] & tag_mask};
    assign preamble_index = preamble_sample >> unit_size;

    // Pilot sample p + 64 + 32j
    assign pilot_index = {pilot_j + 7'd2, 5'd0} + 12'(unit_offset);
    assign pilot_sample = 10'(pilot_index >> unit_size);
    assign pilot_tag = tag | {2'b00, unit_offset[1:0] & tag_mask};
    assign pilot_bank_sum = 5'(settings.base_bank) + 5'(pilot_sample[9:7]);
    assign pilot_bank = (pilot_bank_sum >= 5'd10) ? 4'(pilot_bank_sum - 5'd10) : pilot_bank_sum[3:0];

    // Pilots of the unit whose sample lies in this bank
    assign bank_start = {3'd0, bank, 2'd0} << unit_size;
    assign bank_span = 8'd4 << unit_size;
    assign range_low = signed'({1'b0, bank_start}) - 9'sd2 - 9'(unit_offset[5]);
    assign range_high = signed'({1'b0, bank_start + bank_span}) - 9'sd2 - 9'(unit_offset[5]);

    always_comb begin
        case (unit_size)
            WIDTH_2: pilot_total = 7'd58;
            WIDTH_4: pilot_total = 7'd118;
            default: pilot_total = 7'd28;
        endcase
        range_first = (range_low < 0) ? 7'd0 : range_low[6:0];
        range_end = (range_high > signed'({2'b00, pilot_total})) ? pilot_total : range_high[6:0];
    end

    // Next request
    always_comb begin
        issue = 1'b0;
        issue_bank = settings.base_bank;
        issue_addr = {tag | {2'b00, word}, group};
        issue_lane = 2'd0;
        case (state)
            SEARCH_ISSUE: begin
                issue = 1'b1;
            end
            PREAMBLE_ISSUE: begin
                issue = 1'b1;
                issue_addr = {preamble_tag, preamble_index[6:2]};
                issue_lane = preamble_index[1:0];
            end
            PILOT_ISSUE: begin
                issue = !in_flight && pilot_free;
                issue_bank = pilot_bank;
                issue_addr = {pilot_tag, pilot_sample[6:2]};
                issue_lane = pilot_sample[1:0];
            end
            default: begin
            end
        endcase
    end

    assign buffer_free = !read_request || read_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end else if (buffer_free) begin
            read_request <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_free) begin
            read_bank <= issue_bank;
            read_addr <= issue_addr;
            request_lane <= issue_lane;
        end
    end

    // Lane of each granted read, READ_LATENCY cycles on
    always_ff @(posedge clk) begin
        lane_delay[0] <= request_lane;
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
            lane_delay[stage] <= lane_delay[stage - 1];
        end
    end

    assign read_sample = read_data[16 * lane_delay[READ_LATENCY - 1] +: 16];

    // Where a returning word goes
    assign search_phase = state == SEARCH_ISSUE || state == SEARCH_WAIT;
    assign preamble_phase = state == PREAMBLE_ISSUE || state == PREAMBLE_WAIT;
    assign pilot_phase = state == PILOT_BANK || state == PILOT_UNIT || state == PILOT_RANGE ||
                         state == PILOT_ISSUE || state == DRAIN;

    assign detect_start = state == UNIT && unit_active && bank0_ready;
    assign estimate_start = state == SEARCH_DONE && search_done && 16'({best_metric, 1'b0}) >= settings.sync_min;

    detector u_detector (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .start       (detect_start),
        .width       (unit_size),
        .word_valid  (read_valid && search_phase),
        .word_data   (read_data),
        .group_done  (group_done),
        .done        (search_done),
        .best_metric (best_metric),
        .best_offset (best_offset),
        .best_bin    (best_bin)
    );

    estimator u_estimator (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_enable      (scan_enable),
        .start            (estimate_start),
        .bin              (best_bin),
        .preamble_valid   (read_valid && preamble_phase),
        .pilot_valid      (read_valid && pilot_phase),
        .pilot_addr       (in_flight_addr),
        .sample           (read_sample),
        .result_valid     (result_valid),
        .frequency        (result_frequency),
        .phase            (result_phase),
        .amplitude        (result_amplitude),
        .pilot_free       (pilot_free),
        .idle             (estimator_idle),
        .pilot_write      (pilot_write),
        .pilot_write_addr (pilot_write_addr),
        .pilot_write_data (pilot_write_data)
    );

    assign pilot_write_macro = settings.number[0];

    // Burst table
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_entry
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (state == PREAMBLE_WAIT && result_valid && tag == 4'(unit)),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk[unit])
        );

        always_ff @(posedge entry_clk[unit]) begin
            entry_offset[unit] <= best_offset;
            entry_frequency[unit] <= result_frequency;
            entry_phase[unit] <= result_phase;
            entry_amplitude[unit] <= result_amplitude;
        end
    end

    // Slot sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            tag <= 4'd0;
            group <= 5'd0;
            word <= 2'd0;
            symbol <= 5'd0;
            bank <= 3'd0;
            pass <= WIDTH_4;
            found <= 16'd0;
            missed <= 16'd0;
            in_flight <= 1'b0;
            in_flight_addr <= 9'd0;
            unit_offset <= 6'd0;
            unit_size <= WIDTH_1;
            pilot_j <= 7'd0;
            pilot_end <= 7'd0;
        end else begin
            if (read_valid && pilot_phase) begin
                in_flight <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (slot_valid) begin
                        found <= 16'd0;
                        missed <= 16'd0;
                        tag <= 4'd0;
                        state <= UNIT;
                    end
                end

                UNIT: begin
                    if (!unit_active) begin
                        tag <= tag + 4'd1;
                        if (tag == 4'd15) begin
                            bank <= 3'd0;
                            state <= PILOT_BANK;
                        end
                    end else if (bank0_ready) begin
                        unit_size <= unit_width;
                        group <= 5'd0;
                        word <= 2'd0;
                        state <= SEARCH_ISSUE;
                    end
                end

                SEARCH_ISSUE: begin
                    if (buffer_free) begin
                        word <= (word == last_word) ? 2'd0 : word + 2'd1;
                        if (word == last_word) begin
                            state <= SEARCH_WAIT;
                        end
                    end
                end

                SEARCH_WAIT: begin
                    if (group_done) begin
                        group <= group + 5'd1;
                        state <= SEARCH_DONE;
                        if (group != last_group) begin
                            state <= SEARCH_ISSUE;
                        end
                    end
                end

                SEARCH_DONE: begin
                    if (search_done) begin
                        symbol <= 5'd0;
                        if (estimate_start) begin
                            state <= PREAMBLE_ISSUE;
                        end else begin
                            missed[tag] <= 1'b1;
                            tag <= tag + 4'd1;
                            state <= PILOT_BANK;
                            if (tag != 4'd15) begin
                                state <= UNIT;
                            end
                            bank <= 3'd0;
                        end
                    end
                end

                PREAMBLE_ISSUE: begin
                    if (buffer_free) begin
                        symbol <= symbol + 5'd1;
                        if (symbol == 5'd31) begin
                            state <= PREAMBLE_WAIT;
                        end
                    end
                end

                PREAMBLE_WAIT: begin
                    if (result_valid) begin
                        found[tag] <= 1'b1;
                        tag <= tag + 4'd1;
                        state <= PILOT_BANK;
                        if (tag != 4'd15) begin
                            state <= UNIT;
                        end
                        bank <= 3'd0;
                    end
                end

                PILOT_BANK: begin
                    if (pilot_bank_ready && macro_free) begin
                        tag <= 4'd0;
                        state <= PILOT_UNIT;
                    end
                end

                PILOT_UNIT: begin
                    unit_offset <= entry_offset[tag];
                    unit_size <= unit_width;
                    if (found[tag]) begin
                        state <= PILOT_RANGE;
                    end else begin
                        tag <= tag + 4'd1;
                        if (tag == 4'd15) begin
                            bank <= bank + 3'd1;
                            state <= DRAIN;
                            if (bank != 3'd7) begin
                                state <= PILOT_BANK;
                            end
                        end
                    end
                end

                PILOT_RANGE: begin
                    pilot_j <= range_first;
                    pilot_end <= range_end;
                    if (range_first < range_end) begin
                        state <= PILOT_ISSUE;
                    end else begin
                        tag <= tag + 4'd1;
                        state <= PILOT_UNIT;
                        if (tag == 4'd15) begin
                            bank <= bank + 3'd1;
                            state <= DRAIN;
                            if (bank != 3'd7) begin
                                state <= PILOT_BANK;
                            end
                        end
                    end
                end

                PILOT_ISSUE: begin
                    if (issue && buffer_free) begin
                        in_flight <= 1'b1;
                        in_flight_addr <= {tag, 5'd0} + 9'(pilot_j);
                        pilot_j <= pilot_j + 7'd1;
                        if (pilot_j + 7'd1 == pilot_end) begin
                            tag <= tag + 4'd1;
                            state <= PILOT_UNIT;
                            if (tag == 4'd15) begin
                                bank <= bank + 3'd1;
                                state <= DRAIN;
                                if (bank != 3'd7) begin
                                    state <= PILOT_BANK;
                                end
                            end
                        end
                    end
                end

                DRAIN: begin
                    if (!in_flight && estimator_idle) begin
                        tag <= 4'd0;
                        pass <= WIDTH_4;
                        state <= OUTPUT_SCAN;
                    end
                end

                OUTPUT_SCAN, OUTPUT_WAIT: begin
                    if (state == OUTPUT_SCAN && found[tag] && unit_width == pass) begin
                        state <= OUTPUT_WAIT;
                    end else if (state == OUTPUT_SCAN || burst_ready) begin
                        tag <= tag + 4'd1;
                        state <= OUTPUT_SCAN;
                        if (tag == 4'd15) begin
                            pass <= WIDTH_1;
                            if (pass == WIDTH_4) begin
                                pass <= WIDTH_2;
                            end
                            if (pass == WIDTH_1) begin
                                state <= MARKER;
                            end
                        end
                    end
                end

                MARKER: begin
                    state <= MARKER_WAIT;
                end

                default: begin
                    if (burst_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Output stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_valid <= 1'b0;
            burst_slot_end <= 1'b0;
        end else begin
            if (burst_valid && burst_ready) begin
                burst_valid <= 1'b0;
            end
            if (state == OUTPUT_SCAN && found[tag] && unit_width == pass) begin
                burst_valid <= 1'b1;
                burst_slot_end <= 1'b0;
            end
            if (state == MARKER) begin
                burst_valid <= 1'b1;
                burst_slot_end <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == OUTPUT_SCAN) begin
            burst.slot_parity <= settings.number[0];
            burst.base_bank <= settings.base_bank;
            burst.first_tag <= tag;
            burst.width <= unit_width;
            burst.modulation <= unit_modulation;
            burst.sync_offset <= entry_offset[tag];
            burst.frequency <= entry_frequency[tag];
            burst.phase <= entry_phase[tag];
            burst.amplitude <= entry_amplitude[tag];
        end
    end

    assign burst_missed = missed;

endmodule
