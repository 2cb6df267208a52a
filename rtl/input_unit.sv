// Input unit, core side

module input_unit
    import lipari_pkg::*;
(
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,

    // Words from the capture FIFO
    input  wire          word_valid,
    input  wire  [21:0]  word,

    // Bank write port
    output logic         write_valid,
    output logic [3:0]   write_bank,
    output logic [8:0]   write_addr,
    output logic [1:0]   write_position,
    output logic [15:0]  write_sample,

    // Front end
    output logic         slot_valid,
    input  wire          slot_ready,
    output slot_config_t slot_config,
    output logic [15:0]  fill_slot,
    output logic [3:0]   fill_banks,

    // Output
    output logic         status_valid,
    input  wire          status_ready,
    output slot_status_t status,
    input  wire          slot_release
);

    logic        sample;
    logic        strobe;
    logic        config_write;
    logic [3:0]  tag;
    logic [15:0] data;
    logic [7:0]  plan;
    logic [31:0] modulation;
    logic [15:0] min_slot;
    logic [15:0] sync_min;
    logic        active;
    logic        slot_start;
    logic [3:0]  base_bank;
    logic [1:0]  older_slots;
    logic        drop;

    word_decoder u_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .word_valid   (word_valid),
        .word         (word),
        .sample       (sample),
        .strobe       (strobe),
        .config_write (config_write),
        .tag          (tag),
        .data         (data)
    );

    config_regs u_config (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .config_write (config_write),
        .config_addr  (tag),
        .config_data  (data),
        .plan         (plan),
        .modulation   (modulation),
        .min_slot     (min_slot),
        .sync_min     (sync_min)
    );

    slot_control u_slot (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .sample       (sample),
        .strobe       (strobe),
        .drop         (drop),
        .plan         (plan),
        .modulation   (modulation),
        .min_slot     (min_slot),
        .sync_min     (sync_min),
        .active       (active),
        .slot_start   (slot_start),
        .base_bank    (base_bank),
        .older_slots  (older_slots),
        .fill_slot    (fill_slot),
        .slot_valid   (slot_valid),
        .slot_ready   (slot_ready),
        .slot_config  (slot_config),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status       (status),
        .slot_release (slot_release)
    );

    bank_writer u_writer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_enable    (scan_enable),
        .sample         (sample),
        .tag            (tag),
        .data           (data),
        .active         (active),
        .slot_start     (slot_start),
        .base_bank      (base_bank),
        .older_slots    (older_slots),
        .drop           (drop),
        .fill_banks     (fill_banks),
        .write_valid    (write_valid),
        .write_bank     (write_bank),
        .write_addr     (write_addr),
        .write_position (write_position),
        .write_sample   (write_sample)
    );

endmodule
