// Sample clock crossing FIFO

module sample_fifo #(
    parameter int WIDTH = 22
) (
    // Sample domain
    input  wire              write_clk,
    input  wire              write_rst_n,
    input  wire              write,
    input  wire  [WIDTH-1:0] write_word,

    // Core domain
    input  wire              read_clk,
    input  wire              read_rst_n,
    input  wire              scan_enable,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_word
);

    // Four entries are enough with no full flag, because the core pops a word within four core cycles, well inside one sample_clk period
    localparam int DEPTH = 4;
    localparam int POINTER_BITS = 3;

    logic [POINTER_BITS-1:0]     write_binary;
    logic [POINTER_BITS-1:0]     write_gray;
    logic [POINTER_BITS-1:0]     write_binary_next;
    logic [DEPTH-1:0]            entry_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entry;

    // Advance the write pointer
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Store the word in the entry under the write pointer
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic [WIDTH-1:0] stored;

        clock_gate u_gate (
            .clk         (write_clk),
            .enable      (write & (write_binary[1:0] == 2'(index))),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk[index])
        );

        always_ff @(posedge entry_clk[index]) begin
            stored <= write_word;
        end

        assign entry[index] = stored;
    end

    // Bring the write pointer into the core domain
    logic [POINTER_BITS-1:0] write_gray_synced;

    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_sync
        sync_cell u_sync (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_synced[bit_index])
        );
    end

    // Pop one word a cycle while the FIFO holds any
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic                    pop;
    logic                    read_word_clk;

    assign pop = (read_gray != write_gray_synced);
    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= pop;
            if (pop) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
        end
    end

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (pop),
        .test_enable (scan_enable),
        .gated_clk   (read_word_clk)
    );

    always_ff @(posedge read_word_clk) begin
        read_word <= entry[read_binary[1:0]];
    end

endmodule
