// Descriptor queue of one lane

module lane_queue (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_enable,
    input  logic               push,
    input  lipari_pkg::burst_t push_burst,
    input  logic               push_slot_end,
    output logic               space,
    output logic               valid,
    input  logic               ready,
    output lipari_pkg::burst_t burst,
    output logic               slot_end
);

    import lipari_pkg::*;

    localparam int DEPTH = 17;

    typedef struct packed {
        logic   slot_end;
        burst_t burst;
    } entry_t;

    entry_t entries [DEPTH];
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [4:0] filled;
    logic [4:0] filled_next;
    logic pop;

    assign pop = valid & ready;
    assign filled_next = filled + 5'(push) - 5'(pop);

    // Gate the clock of each entry, so that it needs no hold mux
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic entry_clk;
        entry_t stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 5'(k)),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {push_slot_end, push_burst};
        end

        assign entries[k] = stored;
    end

    // Pointers wrap at the depth
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            filled <= '0;
            space <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            filled <= filled_next;
            space <= filled_next != 5'(DEPTH);
        end
    end

    assign valid = filled != '0;
    assign burst = entries[read_pointer].burst;
    assign slot_end = entries[read_pointer].slot_end;

endmodule
