// Burst bank writer

module bank_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    // Decoded samples and slot state
    input  wire         sample,
    input  wire  [3:0]  tag,
    input  wire  [15:0] data,
    input  wire         active,
    input  wire         slot_start,
    input  wire  [3:0]  base_bank,
    input  wire  [1:0]  older_slots,
    output logic        drop,
    output logic [3:0]  fill_banks,

    // Bank write port
    output logic        write_valid,
    output logic [3:0]  write_bank,
    output logic [8:0]  write_addr,
    output logic [1:0]  write_position,
    output logic [15:0] write_sample
);

    localparam int TAGS = 16;

    // Sample index of every tag in the slot, 1,024 when the tag is full
    logic [TAGS-1:0][10:0] index;
    logic [TAGS-1:0]       index_clk;
    logic [10:0]           current;
    logic [10:0]           index_next;
    logic                  tag_full;
    logic [2:0]            bank_offset;
    logic [3:0]            bank_sum;
    logic                  bank_free;
    logic                  store;

    assign current = index[tag];
    assign tag_full = current[10];
    assign bank_offset = current[9:7];

    // Bank offset 0 and 1 are shared with the slot before the last, the others with the last slot
    assign bank_free = (bank_offset < 3'd2) ? (older_slots < 2'd2) : (older_slots == 2'd0);

    assign store = sample & active & ~tag_full & bank_free;
    assign drop = sample & active & (tag_full | ~bank_free);

    // Step the index of the sample's tag, or clear them all at a new slot
    assign index_next = slot_start ? '0 : current + 1'b1;

    for (genvar tag_index = 0; tag_index < TAGS; tag_index++) begin : g_index
        clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_start | (sample & active & ~tag_full & (tag == 4'(tag_index)))),
            .test_enable (scan_enable),
            .gated_clk   (index_clk[tag_index])
        );

        logic [10:0] count;

        always_ff @(posedge index_clk[tag_index] or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= index_next;
            end
        end

        assign index[tag_index] = count;
    end

    // Map the sample to its bank, word and position
    assign bank_sum = base_bank + 4'(bank_offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= store;
        end
    end

    always_ff @(posedge clk) begin
        write_bank <= (bank_sum >= 4'd10) ? bank_sum - 4'd10 : bank_sum;
        write_addr <= {tag, current[6:2]};
        write_position <= current[1:0];
        write_sample <= data;
    end

    // Scan the tags one a cycle for the lowest completed bank count, which lags but never leads the true minimum
    logic [3:0]  scan_tag;
    logic [10:0] scan_index;
    logic [3:0]  scan_value;
    logic [3:0]  running;
    logic [3:0]  lowest;

    assign scan_index = index[scan_tag];
    assign scan_value = scan_index[10:7];
    assign lowest = (scan_value < running) ? scan_value : running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_tag <= '0;
            running <= 4'd8;
            fill_banks <= '0;
        end else if (slot_start) begin
            scan_tag <= '0;
            running <= 4'd8;
            fill_banks <= '0;
        end else begin
            scan_tag <= scan_tag + 1'b1;
            if (scan_tag == 4'd15) begin
                running <= 4'd8;
                fill_banks <= lowest;
            end else begin
                running <= lowest;
            end
        end
    end

endmodule
