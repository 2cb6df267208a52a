// Collar and SRAM model for the BIST port

`timescale 1ns/1ps

module bist_collar_model #(
    parameter int WIDTH = 64
) (
    input  wire       clk,
    input  wire       bist_mode,
    input  wire       bist_enable,
    input  wire       bist_write,
    input  wire [8:0] bist_addr,
    input  wire       bist_data,
    input  wire       bist_check,
    input  wire       bist_expect,
    input  wire       bist_clear,
    output reg        fail
);

    // Set by the testbench for a stuck cell
    reg       stuck_on = 1'b0;
    reg [8:0] stuck_address = 9'd0;
    integer   stuck_bit = 0;
    reg       stuck_value = 1'b0;

    // Count for the testbench
    integer   protocol_errors = 0;
    integer   writes = 0;
    integer   reads = 0;
    realtime  last_compare = 0.0;

    reg [WIDTH-1:0] memory [0:511];
    reg [WIDTH-1:0] sram_out;
    reg [WIDTH-1:0] read_register;
    reg [WIDTH-1:0] stored;
    reg             port_enable = 1'b0;
    reg             port_write = 1'b0;
    reg [8:0]       port_addr = 9'd0;
    reg             port_data = 1'b0;
    reg             port_check = 1'b0;
    reg             port_expect = 1'b0;
    reg             check_delay1 = 1'b0;
    reg             check_delay2 = 1'b0;
    reg             expect_delay1 = 1'b0;
    reg             expect_delay2 = 1'b0;
    reg             mode_last = 1'b0;
    reg             enable_last = 1'b0;
    integer         index;

    // Fill the array with power-up noise
    initial begin
        fail = 1'b0;
        for (index = 0; index < 512; index = index + 1) begin
            memory[index] = {$urandom(), $urandom()};
        end
    end

    // Register the port in front of the macro, as the collars do
    always @(posedge clk) begin
        port_enable <= bist_enable;
        port_write <= bist_write;
        port_addr <= bist_addr;
        port_data <= bist_data;
        port_check <= bist_check;
        port_expect <= bist_expect;
    end

    // Apply the stuck cell to a written word
    // Evaluate it at time 0 as well, because the port registers can keep their initial value.
    always_comb begin
        stored = {WIDTH{port_data}};
        if (stuck_on && (port_addr == stuck_address)) begin
            stored[stuck_bit] = stuck_value;
        end
    end

    // Run the macro with a one-cycle read through the BIST port
    always @(posedge clk) begin
        if (bist_mode && port_enable) begin
            if (port_write) begin
                memory[port_addr] <= stored;
                writes = writes + 1;
            end else begin
                sram_out <= memory[port_addr];
                reads = reads + 1;
            end
        end
    end

    // Line the check up with the read register and compare
    always @(posedge clk) begin
        check_delay1 <= port_check;
        expect_delay1 <= port_expect;
        check_delay2 <= check_delay1;
        expect_delay2 <= expect_delay1;
        read_register <= sram_out;
        if (check_delay2) begin
            last_compare = $realtime;
        end
        if (bist_clear) begin
            fail <= 1'b0;
        end else if (check_delay2 && (read_register !== {WIDTH{expect_delay2}})) begin
            fail <= 1'b1;
        end
    end

    // Flag what the SRAM datasheet forbids at the macro pins
    always @(posedge clk) begin
        if ((bist_mode !== mode_last) && (port_enable || enable_last)) begin
            protocol_errors = protocol_errors + 1;
            $display("  collar %m: A_BIST_EN changed next to an operation at %0t", $time);
        end
        if (port_enable && !bist_mode) begin
            protocol_errors = protocol_errors + 1;
            $display("  collar %m: BIST operation with A_BIST_EN low at %0t", $time);
        end
        mode_last = bist_mode;
        enable_last = port_enable;
    end

endmodule
