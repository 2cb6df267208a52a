// Slot strobes, settings records and status records

module slot_control
    import lipari_pkg::*;
(
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,

    // Decoded words
    input  wire          sample,
    input  wire          strobe,
    input  wire          drop,

    // Pending configuration
    input  wire  [7:0]   plan,
    input  wire  [31:0]  modulation,
    input  wire  [15:0]  min_slot,
    input  wire  [15:0]  sync_min,

    // Writer
    output logic         active,
    output logic         slot_start,
    output logic [3:0]   base_bank,
    output logic [1:0]   older_slots,
    output logic [15:0]  fill_slot,

    // Settings queue to the front end
    output logic         slot_valid,
    input  wire          slot_ready,
    output slot_config_t slot_config,

    // Status queue to the output
    output logic         status_valid,
    input  wire          status_ready,
    output slot_status_t status,

    input  wire          slot_release
);

    logic [15:0] number;
    logic [15:0] sample_count;
    logic [15:0] dropped;
    logic [15:0] ignored;
    logic [15:0] older;
    logic [15:0] slot_min;

    // Take the first strobe, and later ones after the slot's own MIN_SLOT sample words while
    // the status queue has room for the record of the slot that the strobe ends
    logic status_full;

    assign slot_start = strobe & (~active | ((sample_count >= slot_min) & ~status_full));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            number <= '0;
            base_bank <= '0;
            slot_min <= '0;
        end else if (slot_start) begin
            active <= 1'b1;
            slot_min <= min_slot;
            if (active) begin
                number <= number + 1'b1;
                base_bank <= (base_bank >= 4'd2) ? base_bank - 4'd2 : base_bank + 4'd8;
            end
        end
    end

    assign fill_slot = number;

    // Count sample words, drops and ignored strobes of the slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
            dropped <= '0;
            ignored <= '0;
        end else if (slot_start) begin
            sample_count <= '0;
            dropped <= '0;
            ignored <= '0;
        end else begin
            if (sample && sample_count != 16'hFFFF) begin
                sample_count <= sample_count + 1'b1;
            end
            if (drop && dropped != 16'hFFFF) begin
                dropped <= dropped + 1'b1;
            end
            if (strobe && ignored != 16'hFFFF) begin
                ignored <= ignored + 1'b1;
            end
        end
    end

    // Track the older slots that still hold banks
    logic slot_end;
    logic older_release;

    assign slot_end = slot_start & active;
    assign older_release = slot_release & (older != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= '0;
        end else begin
            older <= older + slot_end - older_release;
        end
    end

    assign older_slots = (older >= 16'd2) ? 2'd2 : older[1:0];

    // Hold the settings of a record that waits for room in the queue
    logic [15:0]  owed;
    logic [7:0]   owed_plan;
    logic [31:0]  owed_modulation;
    logic [15:0]  owed_sync_min;
    logic [15:0]  record_number;
    logic [3:0]   record_base;
    logic         record_push;
    logic         record_full;
    slot_config_t record;

    assign record_push = (owed != '0) & ~record_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= '0;
            record_number <= '0;
            record_base <= '0;
        end else begin
            owed <= owed + slot_start - record_push;
            if (record_push) begin
                record_number <= record_number + 1'b1;
                record_base <= (record_base >= 4'd2) ? record_base - 4'd2 : record_base + 4'd8;
            end
        end
    end

    // The holding stage keeps the settings of the oldest record not yet in the queue. The
    // front end, the three queue entries and the holding stage give five places, one for each
    // slot that can be unfinished in the front end: the four ended slots that the status queue
    // allows and the slot in progress. A record therefore never waits behind another one.
    logic owed_clk;

    clock_gate u_owed_gate (
        .clk         (clk),
        .enable      (slot_start & ((owed == '0) | ((owed == 16'd1) & record_push))),
        .test_enable (scan_enable),
        .gated_clk   (owed_clk)
    );

    always_ff @(posedge owed_clk) begin
        owed_plan <= plan;
        owed_modulation <= modulation;
        owed_sync_min <= sync_min;
    end

    assign record.number = record_number;
    assign record.base_bank = record_base;
    assign record.plan = {8'h00, owed_plan};
    assign record.modulation = owed_modulation;
    assign record.sync_min = owed_sync_min;

    fifo_sync #(
        .WIDTH ($bits(slot_config_t)),
        .DEPTH (3)
    ) u_slot_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .push        (record_push),
        .push_data   (record),
        .pop         (slot_ready),
        .valid       (slot_valid),
        .full        (record_full),
        .data        (slot_config)
    );

    // Push the status of the slot that a taken strobe ends. A strobe is taken only while
    // one of the four entries is free, so every ended slot keeps its record.
    slot_status_t ended;

    assign ended.number = number;
    assign ended.dropped = dropped;
    assign ended.ignored = ignored;
    assign ended.sync_missed = '0;

    fifo_sync #(
        .WIDTH ($bits(slot_status_t)),
        .DEPTH (4)
    ) u_status_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .push        (slot_end),
        .push_data   (ended),
        .pop         (status_ready),
        .valid       (status_valid),
        .full        (status_full),
        .data        (status)
    );

endmodule
