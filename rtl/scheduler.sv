// Burst scheduler

module scheduler #(
    parameter int LANES = 2
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_enable,
    input  logic                             burst_valid,
    output logic                             burst_ready,
    input  lipari_pkg::burst_t               burst,
    input  logic                             burst_slot_end,
    input  logic [15:0]                      burst_missed,
    output logic [LANES-1:0]                 desc_valid,
    input  logic [LANES-1:0]                 desc_ready,
    output lipari_pkg::burst_t [LANES-1:0]   desc,
    output logic [LANES-1:0]                 desc_slot_end,
    output logic                             missed_valid,
    input  logic                             missed_ready,
    output logic [15:0]                      missed
);

    import lipari_pkg::*;

    logic [LANES-1:0] space;
    logic [LANES-1:0] push;
    logic [4:0] work [LANES];
    logic [LANES-1:0] least;
    logic [4:0] burst_work;
    logic take;

    // Take an item only when every lane queue has room
    assign burst_ready = (&space) & missed_ready;
    assign take = burst_valid & burst_ready;

    // Hand the missed-unit mask to the output with the marker
    assign missed_valid = burst_valid & burst_slot_end & (&space);
    assign missed = burst_missed;

    // Burst length in units of 480 symbols
    always_comb begin
        unique case (burst.width)
            WIDTH_1: burst_work = 5'd1;
            WIDTH_2: burst_work = 5'd2;
            default: burst_work = 5'd4;
        endcase
    end

    // Lane with the least work, lowest first
    always_comb begin
        logic [4:0] best;
        least = '0;
        best = work[0];
        least[0] = 1'b1;
        for (int l = 1; l < LANES; l++) begin
            if (work[l] < best) begin
                best = work[l];
                least = '0;
                least[l] = 1'b1;
            end
        end
    end

    // Work of the slot so far
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                work[l] <= '0;
            end
        end else if (take) begin
            for (int l = 0; l < LANES; l++) begin
                if (burst_slot_end) begin
                    work[l] <= '0;
                end else if (least[l]) begin
                    work[l] <= work[l] + burst_work;
                end
            end
        end
    end

    // Lane queues
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign push[l] = take & (burst_slot_end | least[l]);

        lane_queue u_queue (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_enable   (scan_enable),
            .push          (push[l]),
            .push_burst    (burst),
            .push_slot_end (burst_slot_end),
            .space         (space[l]),
            .valid         (desc_valid[l]),
            .ready         (desc_ready[l]),
            .burst         (desc[l]),
            .slot_end      (desc_slot_end[l])
        );
    end

endmodule
