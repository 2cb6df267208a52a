// Lipari-DEMOD shared types

package lipari_pkg;

    // Slot and bank geometry
    localparam int UNITS = 16;
    localparam int BANKS = 10;
    localparam int SLOT_BANKS = 8;
    localparam int BANK_WORDS = 512;
    localparam int TAG_SAMPLES = 1024;
    localparam int BANK_SAMPLES = 128;
    localparam int SEARCH_SAMPLES = 64;

    // Burst layout in symbols
    localparam int PREAMBLE_SYMBOLS = 32;
    localparam int BLOCK_SYMBOLS = 16;
    localparam int BURST_SYMBOLS = 480;

    // Bank read pipeline, grant to data
    localparam int READ_LATENCY = 5;

    // Pilot read pipeline, grant to data
    localparam int PILOT_LATENCY = 3;

    // Preamble, one bit of each symbol, symbol 0 in bit 31
    localparam logic [31:0] PREAMBLE_I = 32'h74D6_6217;
    localparam logic [31:0] PREAMBLE_Q = 32'hD56D_EF1F;

    // Modulation codes
    localparam logic [1:0] MOD_QPSK = 2'd0;
    localparam logic [1:0] MOD_8PSK = 2'd1;
    localparam logic [1:0] MOD_16QAM = 2'd2;
    localparam logic [1:0] MOD_OFF = 2'd3;

    // Channel width in tags: 1, 2 or 4
    typedef enum logic [1:0] {
        WIDTH_1 = 2'd0,
        WIDTH_2 = 2'd1,
        WIDTH_4 = 2'd2
    } width_t;

    // Settings of one slot, taken at its starting strobe
    typedef struct packed {
        logic [15:0] number;
        logic [3:0]  base_bank;
        logic [15:0] plan;
        logic [31:0] modulation;
        logic [15:0] sync_min;
    } slot_config_t;

    // One burst, from the estimator to a lane
    typedef struct packed {
        logic        slot_parity;
        logic [3:0]  base_bank;
        logic [3:0]  first_tag;
        width_t      width;
        logic [1:0]  modulation;
        logic [5:0]  sync_offset;
        logic [15:0] frequency;
        logic [15:0] phase;
        logic [7:0]  amplitude;
    } burst_t;

    // One equalized data symbol, from a lane to the output
    typedef struct packed {
        logic        slot_end;
        logic        last;
        logic [3:0]  tag;
        logic [1:0]  modulation;
        logic [11:0] symbol_i;
        logic [11:0] symbol_q;
    } lane_symbol_t;

    // Status of one slot, reported after its last soft bits
    typedef struct packed {
        logic [15:0] number;
        logic [15:0] dropped;
        logic [15:0] ignored;
        logic [15:0] sync_missed;
    } slot_status_t;

endpackage
