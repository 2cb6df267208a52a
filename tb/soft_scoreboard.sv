// Soft-bit port scoreboard

module soft_scoreboard (
    input  wire        soft_clk,
    input  wire [15:0] soft_data,
    input  wire [3:0]  soft_tag,
    input  wire        soft_valid,
    input  wire        soft_last,
    input  wire        rst_n,
    input  wire        armed
);

    localparam int DEPTH = 1 << 17;
    localparam int MAX_SLOTS = 32;
    localparam int MAX_REPORTS = 20;
    localparam logic [23:0] EMPTY = 24'hC0_0000;
    localparam logic [23:0] SKIP = 24'h3F_FFFF;

    logic [23:0] expected [DEPTH];
    string line_file [DEPTH];
    int line_number [DEPTH];
    int count;
    int slots;
    bit skip [MAX_SLOTS];
    int status_line [MAX_SLOTS][4];
    int queue [MAX_SLOTS][16][$];
    int words_expected [MAX_SLOTS];
    int words_seen [MAX_SLOTS];
    int status_seen [MAX_SLOTS];
    realtime last_word_time [MAX_SLOTS];
    int oldest;
    int errors;
    int reports;
    int received;
    int unexpected [16];
    int mismatched [16];
    int matched [16];
    int status_received;
    bit all_closed;

    initial begin
        count = 0;
        slots = 0;
        oldest = 0;
        errors = 0;
        reports = 0;
        received = 0;
        status_received = 0;
        all_closed = 1'b0;
        for (int k = 0; k < DEPTH; k++)
            expected[k] = EMPTY;
        for (int tag = 0; tag < 16; tag++) begin
            unexpected[tag] = 0;
            mismatched[tag] = 0;
            matched[tag] = 0;
        end
        for (int s = 0; s < MAX_SLOTS; s++) begin
            skip[s] = 1'b0;
            words_expected[s] = 0;
            words_seen[s] = 0;
            status_seen[s] = 0;
            last_word_time[s] = 0;
        end
    end

    function automatic void fail(input string text, input bit always_show = 1'b0);
        errors++;
        if (always_show)
            $display("BENCH FAIL [%t] scoreboard: %s", $realtime, text);
        else if (reports < MAX_REPORTS)
            $display("BENCH FAIL [%t] scoreboard: %s", $realtime, text);
        else if (reports == MAX_REPORTS)
            $display("[%t] scoreboard: further failures not shown", $realtime);
        reports++;
    endfunction

    // Append an expected file, split into slots and per-tag streams
    task automatic load(input string path);
        int first;
        int status_count;
        first = count;
        $readmemh(path, expected, count);
        while (count < DEPTH && expected[count] != EMPTY)
            count++;
        status_count = 0;
        for (int k = first; k < count; k++) begin
            logic [23:0] word;
            word = expected[k];
            if (slots >= MAX_SLOTS) begin
                fail($sformatf("%s holds more than %0d slots", path, MAX_SLOTS));
                break;
            end
            line_file[k] = path;
            line_number[k] = k - first + 2;
            if (word == SKIP)
                skip[slots] = 1'b1;
            else if (word[23:22] != 2'b00)
                fail($sformatf("%s line %0d: bad word %06h", path, k - first + 2, word));
            else if (word[21]) begin
                queue[slots][word[19:16]].push_back(k);
                words_expected[slots]++;
            end else if (word[20]) begin
                status_line[slots][status_count] = k;
                status_count++;
                if (status_count == 4) begin
                    status_count = 0;
                    slots++;
                end
            end else
                fail($sformatf("%s line %0d: idle word %06h", path, k - first + 2, word));
        end
        if (status_count != 0)
            fail($sformatf("%s ends inside a status packet", path));
        all_closed = oldest >= slots;
        $display("[%t] scoreboard: %0d expected lines from %s, %0d slots in all", $realtime, count - first, path, slots);
        for (int s = 0; s < slots; s++)
            $display("[%t] scoreboard: slot %0d, %0s", $realtime, s,
                     skip[s] ? "soft bits not predicted" : $sformatf("%0d soft-bit words", words_expected[s]));
    endtask

    // Soft-bit word: first open slot that still expects this tag
    task automatic take_soft(input logic [21:0] seen);
        int tag;
        bit taken;
        tag = seen[19:16];
        taken = 1'b0;
        for (int s = oldest; s < slots && !taken; s++) begin
            if (skip[s]) begin
                words_seen[s]++;
                last_word_time[s] = $realtime;
                taken = 1'b1;
            end else if (queue[s][tag].size() != 0) begin
                int line;
                line = queue[s][tag].pop_front();
                words_seen[s]++;
                last_word_time[s] = $realtime;
                taken = 1'b1;
                if (seen == expected[line][21:0])
                    matched[tag]++;
                else begin
                    mismatched[tag]++;
                    fail($sformatf("slot %0d tag %0d (%s line %0d): expected data %04h last %0d, seen data %04h last %0d",
                                   s, tag, line_file[line], line_number[line], expected[line][15:0], expected[line][20],
                                   seen[15:0], seen[20]), mismatched[tag] == 1);
                end
            end
        end
        if (!taken) begin
            fail($sformatf("unexpected soft-bit word: tag %0d data %04h last %0d", tag, seen[15:0], seen[20]),
                 unexpected[tag] < 4);
            unexpected[tag]++;
        end
    endtask

    // Status word: oldest open slot, words 0 to 3 in order
    task automatic take_status(input logic [21:0] seen);
        int index;
        int line;
        logic [15:0] want;
        if (oldest >= slots) begin
            fail($sformatf("unexpected status word: index %0d data %04h", seen[19:16], seen[15:0]), 1'b1);
            return;
        end
        index = status_seen[oldest];
        line = status_line[oldest][index];
        want = expected[line][15:0];
        if (index == 0)
            missing_report(oldest);
        if (seen[19:16] != 4'(index))
            fail($sformatf("slot %0d: status word %0d expected, seen index %0d data %04h",
                           oldest, index, seen[19:16], seen[15:0]), 1'b1);
        else if (!skip[oldest] && seen[15:0] != want)
            fail($sformatf("slot %0d status word %0d: expected %04h, seen %04h", oldest, index, want, seen[15:0]), 1'b1);
        else if (skip[oldest] && index == 0 && seen[15:0] != want)
            fail($sformatf("slot %0d status word 0: expected slot number %04h, seen %04h", oldest, want, seen[15:0]), 1'b1);
        else if (skip[oldest] && index == 1 && (seen[15:0] == 16'h0 || seen[15:0] > want))
            fail($sformatf("slot %0d status word 1: dropped count %04h, expected 0001 to %04h", oldest, seen[15:0], want), 1'b1);
        status_seen[oldest]++;
        if (status_seen[oldest] == 4) begin
            $display("[%t] scoreboard: slot %0d closed, %0d soft-bit words", $realtime, oldest, words_seen[oldest]);
            oldest++;
            all_closed = oldest >= slots;
        end
    endtask

    // Report expected words of one slot that never came
    function automatic void missing_report(input int s);
        if (skip[s])
            return;
        for (int tag = 0; tag < 16; tag++) begin
            if (queue[s][tag].size() != 0) begin
                int line;
                line = queue[s][tag][0];
                fail($sformatf("slot %0d tag %0d: %0d words missing, first expected %04h (%s line %0d)",
                               s, tag, queue[s][tag].size(), expected[line][15:0], line_file[line], line_number[line]), 1'b1);
                queue[s][tag].delete();
            end
        end
    endfunction

    // Capture on the rising edge of soft_clk
    always @(posedge soft_clk) begin
        if (armed && rst_n) begin
            if (soft_valid === 1'b1) begin
                take_soft({soft_valid, soft_last, soft_tag, soft_data});
                received++;
                if (received % 2048 == 0)
                    $display("[%t] scoreboard: %0d soft-bit words received", $realtime, received);
            end else if (soft_valid === 1'b0 && soft_last === 1'b1) begin
                take_status({soft_valid, soft_last, soft_tag, soft_data});
                status_received++;
            end
        end
    end

    // Everything expected must have come
    task automatic final_check();
        for (int tag = 0; tag < 16; tag++) begin
            if (mismatched[tag] != 0)
                $display("[%t] scoreboard: tag %0d, %0d words differ and %0d match", $realtime, tag, mismatched[tag], matched[tag]);
            if (unexpected[tag] != 0)
                $display("[%t] scoreboard: tag %0d, %0d unexpected soft-bit words", $realtime, tag, unexpected[tag]);
        end
        for (int s = oldest; s < slots; s++) begin
            missing_report(s);
            fail($sformatf("slot %0d: %0d of 4 status words seen", s, status_seen[s]), 1'b1);
        end
        $display("[%t] scoreboard: %0d soft-bit words and %0d status words received, %0d failures",
                 $realtime, received, status_received, errors);
    endtask

endmodule
