// Soft-bit port pin checks

module soft_monitor (
    input  wire        core_clk,
    input  wire        soft_clk,
    input  wire [15:0] soft_data,
    input  wire [3:0]  soft_tag,
    input  wire        soft_valid,
    input  wire        soft_last,
    input  wire        rst_n,
    input  wire        armed
);

    localparam int MAX_REPORTS = 20;

    realtime period;
    realtime last_change;
    realtime last_rise;
    int errors;
    int reports;
    int rises;
    real period_ns;

    initial begin
        errors = 0;
        reports = 0;
        rises = 0;
        last_change = 0;
        last_rise = 0;
        period_ns = 8.68;
        void'($value$plusargs("period_ns=%f", period_ns));
        period = period_ns * 1ns;
    end

    function automatic void fail(input string text);
        errors++;
        if (reports < MAX_REPORTS)
            $display("BENCH FAIL [%t] soft port: %s", $realtime, text);
        else if (reports == MAX_REPORTS)
            $display("[%t] soft port: further failures not shown", $realtime);
        reports++;
    endfunction

    // Check the reset state of the port
    task automatic reset_state();
        if (soft_valid !== 1'b0 || soft_last !== 1'b0 || soft_clk !== 1'b0)
            fail($sformatf("in reset: soft_clk %b soft_valid %b soft_last %b, all must be 0",
                           soft_clk, soft_valid, soft_last));
    endtask

    always @(negedge rst_n) begin
        #(2ns);
        if (armed && !rst_n)
            reset_state();
    end

    // Control outputs known, and low in reset
    always @(posedge core_clk) begin
        if (armed) begin
            if ($isunknown({soft_clk, soft_valid, soft_last}))
                fail($sformatf("unknown value: soft_clk %b soft_valid %b soft_last %b", soft_clk, soft_valid, soft_last));
            else if (!rst_n)
                reset_state();
        end
    end

    // Data may change only away from the rising edge of soft_clk
    always @(soft_data or soft_tag or soft_valid or soft_last) begin
        last_change = $realtime;
        if (armed && rst_n && rises > 0 && $realtime - last_rise < period / 2)
            fail($sformatf("output changed %t after the rising edge of soft_clk", $realtime - last_rise));
    end

    // Rising edge: setup, clock period, known data
    always @(posedge soft_clk) begin
        if (armed && rst_n) begin
            if ($realtime - last_change < period / 2)
                fail($sformatf("output changed %t before the rising edge of soft_clk", $realtime - last_change));
            if (rises > 0 && ($realtime - last_rise < 1.98 * period || $realtime - last_rise > 2.02 * period))
                fail($sformatf("soft_clk period %t, expected two core_clk periods", $realtime - last_rise));
            if ((soft_valid || soft_last) && $isunknown({soft_tag, soft_data}))
                fail($sformatf("unknown word: tag %b data %b", soft_tag, soft_data));
            rises++;
        end
        last_rise = $realtime;
    end

    // Falling edge: high time of one core_clk period
    always @(negedge soft_clk) begin
        if (armed && rst_n && rises > 0 && ($realtime - last_rise < 0.99 * period || $realtime - last_rise > 1.01 * period))
            fail($sformatf("soft_clk high for %t, expected one core_clk period", $realtime - last_rise));
    end

    // Restart the period check after every reset
    always @(negedge rst_n)
        rises = 0;

endmodule
