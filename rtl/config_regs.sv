// Pending configuration registers

module config_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         config_write,
    input  wire  [3:0]  config_addr,
    input  wire  [15:0] config_data,
    output logic [7:0]  plan,
    output logic [31:0] modulation,
    output logic [15:0] min_slot,
    output logic [15:0] sync_min
);

    localparam int REGISTERS = 5;

    logic [REGISTERS-1:0] register_clk;

    // Clock only the addressed register, and ignore addresses 5 to 15
    for (genvar address = 0; address < REGISTERS; address++) begin : g_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (config_write & (config_addr == 4'(address))),
            .test_enable (scan_enable),
            .gated_clk   (register_clk[address])
        );
    end

    always_ff @(posedge register_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            plan <= 8'h00;
        end else begin
            plan <= config_data[7:0];
        end
    end

    logic [15:0] modulation_low;
    logic [15:0] modulation_high;

    always_ff @(posedge register_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            modulation_low <= 16'h0000;
        end else begin
            modulation_low <= config_data;
        end
    end

    always_ff @(posedge register_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            modulation_high <= 16'h0000;
        end else begin
            modulation_high <= config_data;
        end
    end

    assign modulation = {modulation_high, modulation_low};

    always_ff @(posedge register_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            min_slot <= 16'h3C00;
        end else begin
            min_slot <= config_data;
        end
    end

    always_ff @(posedge register_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            sync_min <= 16'h0034;
        end else begin
            sync_min <= config_data;
        end
    end

endmodule
