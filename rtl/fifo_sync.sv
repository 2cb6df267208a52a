// Single clock FIFO

module fifo_sync #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_enable,
    input  wire              push,
    input  wire  [WIDTH-1:0] push_data,
    input  wire              pop,
    output logic             valid,
    output logic             full,
    output logic [WIDTH-1:0] data
);

    localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [INDEX_BITS-1:0]       write_index;
    logic [INDEX_BITS-1:0]       read_index;
    logic [INDEX_BITS:0]         count;
    logic                        accept;
    logic                        remove;

    assign accept = push & ~full;
    assign remove = pop & valid;
    assign valid = (count != '0);
    assign full = (count == (INDEX_BITS+1)'(DEPTH));
    assign data = entry[read_index];

    // Store a pushed entry, clocking only the entry written
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (accept & (write_index == INDEX_BITS'(index))),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_data;
        end

        assign entry[index] = stored;
    end

    // Move the pointers and the fill count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
        end else begin
            if (accept) begin
                write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
            end
            if (remove) begin
                read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
            end
            count <= count + accept - remove;
        end
    end

endmodule
