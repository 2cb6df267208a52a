// Sample port driver

module sample_driver (
    input  wire        sample_clk,
    output logic [7:0] sample_i,
    output logic [7:0] sample_q,
    output logic [3:0] sample_tag,
    output logic       sample_valid,
    output logic       sample_slot
);

    localparam int DEPTH = 1 << 18;
    localparam int MAX_STROBES = 64;
    localparam logic [23:0] EMPTY = 24'hC0_0000;

    // Word types on {sample_slot, sample_valid}
    localparam logic [21:0] IDLE = 22'h00_0000;
    localparam logic [21:0] STROBE = 22'h20_0000;

    logic [23:0] words [DEPTH];
    int count;
    int errors;
    int on_pins;
    int strobes;
    bit halt;
    int strobe_index [MAX_STROBES];
    realtime strobe_time [MAX_STROBES];
    realtime drive_delay;

    initial begin
        sample_i = '0;
        sample_q = '0;
        sample_tag = '0;
        sample_valid = 1'b0;
        sample_slot = 1'b0;
        count = 0;
        errors = 0;
        on_pins = -1;
        strobes = 0;
        halt = 1'b0;
        drive_delay = 20ns;
    end

    // Empty the stimulus memory
    task automatic clear();
        for (int k = 0; k < DEPTH; k++)
            words[k] = EMPTY;
        count = 0;
    endtask

    // Append a stimulus file and return its first word
    task automatic load(input string path, output int first);
        first = count;
        $readmemh(path, words, count);
        while (count < DEPTH && words[count] != EMPTY) begin
            if (words[count][23:22] != 2'b00) begin
                $display("BENCH FAIL %s line %0d: word %06h has bits 23:22 set", path, count - first + 2, words[count]);
                errors++;
            end
            count++;
        end
        if (count == first) begin
            $display("BENCH FAIL %s holds no words", path);
            errors++;
        end
        $display("[%t] driver: %0d words from %s", $realtime, count - first, path);
    endtask

    // Put one word on the pins, launched after the next rising edge
    task automatic put(input logic [21:0] word, input int index);
        @(posedge sample_clk);
        #(drive_delay);
        {sample_slot, sample_valid, sample_tag, sample_i, sample_q} = word;
        on_pins = index;
    endtask

    // Hold the pins at one word without waiting for an edge
    task automatic hold(input logic [21:0] word);
        {sample_slot, sample_valid, sample_tag, sample_i, sample_q} = word;
        on_pins = -1;
    endtask

    task automatic idle(input int cycles);
        for (int k = 0; k < cycles; k++)
            put(IDLE, -1);
    endtask

    task automatic strobe_fill(input int cycles);
        for (int k = 0; k < cycles; k++)
            put(STROBE, -1);
    endtask

    // Play stimulus words first .. last - 1, one per cycle, until halted
    task automatic play(input int first, input int last);
        $display("[%t] driver: playing words %0d to %0d", $realtime, first, last - 1);
        for (int k = first; k < last; k++) begin
            if (halt) begin
                $display("[%t] driver: halted before word %0d", $realtime, k);
                halt = 1'b0;
                return;
            end
            put(words[k][21:0], k);
            if (k > first && k % 4096 == 0)
                $display("[%t] driver: word %0d, %0d strobes", $realtime, k, strobes);
        end
        $display("[%t] driver: words %0d to %0d sent, %0d strobes", $realtime, first, last - 1, strobes);
    endtask

    // Record the capture time of every stimulus strobe
    always @(posedge sample_clk) begin
        if (on_pins >= 0 && sample_slot && !sample_valid) begin
            if (strobes < MAX_STROBES) begin
                strobe_index[strobes] = on_pins;
                strobe_time[strobes] = $realtime;
            end
            strobes++;
        end
    end

endmodule
