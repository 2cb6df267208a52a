// Lane sample fetch and window

module lane_fetch (
    input  logic              clk,
    input  logic              core_clk,
    input  logic              rst_n,
    input  logic              scan_enable,
    input  logic              start,
    input  logic [5:0]        sync_offset,
    input  logic [1:0]        width_log,
    input  logic [3:0]        first_tag,
    input  logic [3:0]        base_bank,
    input  logic              advance,
    input  logic [3:0]        cycle,
    output logic              sample_ready,
    output logic [9:0][15:0]  window,
    output logic              read_request,
    output logic [3:0]        read_bank,
    output logic [8:0]        read_addr,
    input  logic              read_grant,
    input  logic              read_valid,
    input  logic [63:0]       read_data
);

    // Stream indices are signed, because the window starts at p - 2
    logic signed [13:0] next_sample;
    logic signed [13:0] following_sample;
    logic [10:0]        request_word;
    logic [10:0]        arrival_word;
    logic [10:0]        end_word;
    logic signed [13:0] last_sample;
    logic [1:0]         width_code;
    logic [3:0]         tag_base;
    logic [3:0]         bank_base;
    logic [2:0]         tag_mask;
    logic [15:0]        stage;

    assign tag_mask = (3'd1 << width_code) - 3'd1;

    // Burst limits, from p - 2 to p + 960w + 1 inside the slot stream
    logic signed [13:0] first_needed;
    logic [13:0]        first_clamped;
    logic [13:0]        stream_last;
    logic [13:0]        burst_last;
    logic [13:0]        limit;
    logic [7:0]         first_group;
    logic [7:0]         last_group;

    assign first_needed = $signed({8'd0, sync_offset}) - 14'sd2;
    assign first_clamped = first_needed[13] ? 14'd0 : first_needed;
    assign first_group = 8'(first_clamped >> (2 + width_log));
    assign stream_last = (14'd1024 << width_log) - 14'd1;
    assign burst_last = {8'd0, sync_offset} + (14'd960 << width_log) + 14'd1;
    assign limit = (burst_last > stream_last) ? stream_last : burst_last;
    assign last_group = 8'(limit >> (2 + width_log));

    // Word in request order: group g, tag t
    function automatic logic can_request(input logic [10:0] word, input logic [10:0] last_word,
                                         input logic signed [13:0] consumed, input logic [1:0] code,
                                         input logic [2:0] mask);
        logic [7:0]         group;
        logic [2:0]         tag;
        logic signed [13:0] top;
        group = 8'(word >> code);
        tag = 3'(word) & mask;
        top = $signed({4'd0, group, 2'd0} << code) + $signed({11'd0, tag}) + $signed(14'd3 << code);
        return (word < last_word) && (top < consumed + 14'sd32);
    endfunction

    logic [7:0] request_group;
    logic [2:0] request_tag;

    assign request_group = 8'(request_word >> width_code);
    assign request_tag = 3'(request_word) & tag_mask;

    // Bank and address of the word
    logic [4:0] bank_sum;

    assign bank_sum = {1'b0, bank_base} + {2'b00, request_group[7:5]};
    assign read_bank = (bank_sum >= 5'd10) ? 4'(bank_sum - 5'd10) : bank_sum[3:0];
    assign read_addr = {tag_base + {1'b0, request_tag}, request_group[4:0]};

    // Slot and word position of stream sample k
    function automatic logic [4:0] slot_position(input logic [12:0] k, input logic [1:0] code);
        case (code)
            2'd0: return k[4:0];
            2'd1: return {k[4:3], k[0], k[2:1]};
            default: return {k[4], k[1:0], k[3:2]};
        endcase
    endfunction

    // Word index of stream sample k in request order
    function automatic logic [10:0] word_of(input logic [12:0] k, input logic [1:0] code);
        case (code)
            2'd0: return 11'(k >> 2);
            2'd1: return 11'({k[12:3], k[0]});
            default: return 11'({k[12:4], k[1:0]});
        endcase
    endfunction

    // Ready when it has arrived or lies outside the burst
    function automatic logic ready_for(input logic signed [13:0] k, input logic signed [13:0] last,
                                       input logic [10:0] arrived, input logic arriving,
                                       input logic [1:0] code);
        logic [10:0] word;
        word = word_of(k[12:0], code);
        if (k[13] || k > last) begin
            return 1'b1;
        end
        return (arrived > word) || (arriving && arrived == word);
    endfunction

    // Next window sample, zero outside the burst
    logic [63:0] slots [8];
    logic [4:0]  position;
    logic [15:0] word_samples [4];
    logic [15:0] sample_value;
    logic        sample_outside;
    logic        consume;
    logic [10:0] arrival_next;
    logic        ready_now;
    logic        ready_after;

    assign position = slot_position(next_sample[12:0], width_code);

    for (genvar i = 0; i < 4; i++) begin : g_word
        assign word_samples[i] = slots[position[4:2]][16 * i +: 16];
    end

    assign sample_outside = next_sample[13] || (next_sample > last_sample);
    assign sample_value = sample_outside ? 16'd0 : word_samples[position[1:0]];

    // Register the request, taking the grant of this cycle into account, so that it leaves from a flop
    logic request_now;
    logic request_after;
    logic request_next;

    assign request_now = can_request(request_word, end_word, next_sample, width_code, tag_mask);
    assign request_after = can_request(request_word + 11'd1, end_word, next_sample, width_code, tag_mask);
    assign request_next = (read_request && read_grant) ? request_after : request_now;

    // Register the ready flag, since it gates the whole lane
    assign consume = advance && (cycle[2] || cycle[3]);
    assign arrival_next = arrival_word + {10'd0, read_valid};
    assign ready_now = ready_for(next_sample, last_sample, arrival_word, read_valid, width_code);
    assign ready_after = ready_for(following_sample, last_sample, arrival_word, read_valid, width_code);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_sample <= '0;
            following_sample <= '0;
            request_word <= '0;
            arrival_word <= '0;
            end_word <= '0;
            last_sample <= '0;
            width_code <= '0;
            tag_base <= '0;
            bank_base <= '0;
            stage <= '0;
            sample_ready <= 1'b0;
            read_request <= 1'b0;
        end else if (start) begin
            next_sample <= first_needed;
            following_sample <= first_needed + 14'sd1;
            request_word <= 11'(first_group) << width_log;
            arrival_word <= 11'(first_group) << width_log;
            end_word <= 11'((11'(last_group) + 11'd1) << width_log);
            last_sample <= $signed(limit);
            width_code <= width_log;
            tag_base <= first_tag;
            bank_base <= base_bank;
            sample_ready <= 1'b0;
            read_request <= 1'b0;
        end else begin
            if (read_request && read_grant) begin
                request_word <= request_word + 11'd1;
            end
            read_request <= request_next;
            arrival_word <= arrival_next;
            sample_ready <= consume ? ready_after : ready_now;
            if (consume) begin
                next_sample <= following_sample;
                following_sample <= following_sample + 14'sd1;
            end
            if (advance && cycle[2]) begin
                stage <= sample_value;
            end
        end
    end

    // Window, on its own clock gate since it moves once a step. The gates below take the core
    // clock, because their enables are only ever high while the lane clock runs.
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (core_clk),
        .enable      (start || (advance && cycle[3])),
        .test_enable (scan_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else if (start) begin
            window <= '0;
        end else begin
            window <= {sample_value, stage, window[9:2]};
        end
    end

    // Word slots, one word each, in request order
    for (genvar u = 0; u < 8; u++) begin : g_slot
        logic slot_clk;

        clock_gate u_slot_gate (
            .clk         (core_clk),
            .enable      (read_valid && arrival_word[2:0] == 3'(u)),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk)
        );

        logic [63:0] word;

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= read_data;
            end
        end

        assign slots[u] = word;
    end

endmodule
