// Soft-bit output unit

module output_unit #(
    parameter int LANES = 2
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic [LANES-1:0]                     symbol_valid,
    output logic [LANES-1:0]                     symbol_ready,
    input  lipari_pkg::lane_symbol_t [LANES-1:0] symbol,
    input  logic                                 missed_valid,
    output logic                                 missed_ready,
    input  logic [15:0]                          missed,
    input  logic                                 status_valid,
    output logic                                 status_ready,
    input  lipari_pkg::slot_status_t             status,
    output logic                                 slot_release,
    output logic                                 soft_clk,
    output logic [15:0]                          soft_data,
    output logic [3:0]                           soft_tag,
    output logic                                 soft_valid,
    output logic                                 soft_last
);

    import lipari_pkg::*;

    // Width of a lane index
    function automatic int index_bits(input int count);
        int bits;
        bits = 1;
        while ((1 << bits) < count) begin
            bits++;
        end
        return bits;
    endfunction

    localparam int LANE_BITS = index_bits(LANES);

    // Word queue depth. Each data symbol holds one entry while it passes the two-stage
    // demapper, so a third lane, offered the port every third cycle, needs the deeper queue
    // to keep its turns at one symbol every four cycles.
    localparam int DEPTH = (LANES > 2) ? 8 : 4;
    localparam int POINTER_BITS = index_bits(DEPTH);

    logic [LANE_BITS-1:0] turn;
    logic [LANES-1:0] done;
    logic open;
    lane_symbol_t offered;
    logic taken;
    logic taken_data;

    logic demapper_busy;
    logic llr_valid;
    logic [LANE_BITS-1:0] llr_lane;
    logic llr_last;
    logic [3:0] llr_tag;
    logic [1:0] llr_modulation;
    logic [15:0] llr_data;
    logic [1:0] push_count;
    logic [20:0] first_word;
    logic [20:0] second_word;

    logic [20:0] queue [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0] filled;
    logic [POINTER_BITS:0] reserved;
    logic [POINTER_BITS:0] reserved_next;
    logic [1:0] item_reserve;
    logic pop;

    logic load;
    logic status_send;
    logic [1:0] status_index;
    logic [15:0] missed_queue [2];
    logic [1:0] missed_count;
    logic missed_pop;

    // Offer the port to one lane a cycle, in turn
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= '0;
        end else if (turn == LANE_BITS'(LANES - 1)) begin
            turn <= '0;
        end else begin
            turn <= turn + 1'b1;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_ready
        assign symbol_ready[l] = open & (turn == LANE_BITS'(l)) & ~done[l];
    end

    assign offered = symbol[turn];
    assign taken = symbol_valid[turn] & symbol_ready[turn];
    assign taken_data = taken & ~offered.slot_end;

    // Demap and pack
    demapper #(
        .LANE_BITS (LANE_BITS)
    ) u_demapper (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (taken_data),
        .in_lane        (turn),
        .in_symbol      (offered),
        .busy           (demapper_busy),
        .out_valid      (llr_valid),
        .out_lane       (llr_lane),
        .out_last       (llr_last),
        .out_tag        (llr_tag),
        .out_modulation (llr_modulation),
        .out_llrs       (llr_data)
    );

    word_packer #(
        .LANES     (LANES),
        .LANE_BITS (LANE_BITS)
    ) u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .llr_valid      (llr_valid),
        .llr_lane       (llr_lane),
        .llr_last       (llr_last),
        .llr_tag        (llr_tag),
        .llr_modulation (llr_modulation),
        .llr_data       (llr_data),
        .push_count     (push_count),
        .first_word     (first_word),
        .second_word    (second_word)
    );

    // Word queue, two writes and one read a cycle
    always_ff @(posedge clk) begin
        if (push_count != 2'd0) begin
            queue[write_pointer] <= first_word;
        end
        if (push_count == 2'd2) begin
            queue[write_pointer + 1'b1] <= second_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            filled <= '0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(push_count);
            read_pointer <= read_pointer + POINTER_BITS'(pop);
            filled <= filled + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop);
        end
    end

    // Reserve two entries for a last symbol and one for any other, so the
    // queue cannot overflow whatever is still in the demapper.
    assign item_reserve = llr_valid ? {llr_last, ~llr_last} : 2'd0;
    assign reserved_next = reserved
        + (taken_data ? (POINTER_BITS+1)'({offered.last, ~offered.last}) : '0)
        - (POINTER_BITS+1)'(item_reserve - push_count)
        - (POINTER_BITS+1)'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            open <= 1'b0;
        end else begin
            reserved <= reserved_next;
            open <= (reserved_next <= (POINTER_BITS+1)'(DEPTH - 2));
        end
    end

    // Load the port on the edge where soft_clk falls
    assign load = soft_clk;
    assign pop = load & ~status_send & (filled != '0);

    // Status packet once every lane has passed the slot end and its words left
    assign status_send = (&done) & ~demapper_busy & (filled == '0) & status_valid & (missed_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_clk <= 1'b0;
            soft_data <= '0;
            soft_tag <= '0;
            soft_valid <= 1'b0;
            soft_last <= 1'b0;
            status_index <= '0;
        end else begin
            soft_clk <= ~soft_clk;
            if (load) begin
                if (status_send) begin
                    soft_valid <= 1'b0;
                    soft_last <= 1'b1;
                    soft_tag <= {2'b00, status_index};
                    status_index <= status_index + 1'b1;
                    unique case (status_index)
                        2'd0: soft_data <= status.number;
                        2'd1: soft_data <= status.dropped;
                        2'd2: soft_data <= status.ignored;
                        default: soft_data <= missed_queue[0];
                    endcase
                end else if (pop) begin
                    soft_valid <= 1'b1;
                    soft_last <= queue[read_pointer][20];
                    soft_tag <= queue[read_pointer][19:16];
                    soft_data <= queue[read_pointer][15:0];
                end else begin
                    soft_valid <= 1'b0;
                    soft_last <= 1'b0;
                end
            end
        end
    end

    // Slot end flags and release
    assign status_ready = load & status_send & (status_index == 2'd3);
    assign missed_pop = status_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= '0;
            slot_release <= 1'b0;
        end else begin
            slot_release <= status_ready;
            if (status_ready) begin
                done <= '0;
            end else if (taken & offered.slot_end) begin
                done[turn] <= 1'b1;
            end
        end
    end

    // Missed-unit masks, one per slot
    assign missed_ready = missed_count != 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missed_count <= '0;
        end else begin
            missed_count <= missed_count + 2'(missed_valid & missed_ready) - 2'(missed_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (missed_pop) begin
            missed_queue[0] <= missed_queue[1];
        end
        if (missed_valid & missed_ready) begin
            missed_queue[(missed_count == 2'd1) & ~missed_pop] <= missed;
        end
    end

endmodule
