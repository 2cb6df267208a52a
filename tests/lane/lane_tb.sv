// Lane unit testbench

module lane_tb;

    import lipari_pkg::*;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Test settings. The rate margin covers the reciprocal and the first four bank reads of a wide burst.
    localparam int RATE_MARGIN = 64;
    bit check_rate = 1'b0;
    int grant_percent = 50;
    int pilot_percent = 50;
    int ready_percent = 70;
    int grant_period = 0;
    int seed = 1;
    string manifest = "tests/cases/lane/manifest";

    // Lane ports
    logic         desc_valid = 1'b0;
    logic         desc_ready;
    burst_t       desc = '0;
    logic         desc_slot_end = 1'b0;
    logic         read_request;
    logic [3:0]   read_bank;
    logic [8:0]   read_addr;
    logic         read_grant;
    logic         read_valid;
    logic [63:0]  read_data;
    logic         pilot_request;
    logic         pilot_macro;
    logic [8:0]   pilot_addr;
    logic         pilot_grant;
    logic         pilot_valid;
    logic [31:0]  pilot_data;
    logic         symbol_valid;
    logic         symbol_ready = 1'b0;
    lane_symbol_t symbol;

    lane u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_enable   (1'b0),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc          (desc),
        .desc_slot_end (desc_slot_end),
        .read_request  (read_request),
        .read_bank     (read_bank),
        .read_addr     (read_addr),
        .read_grant    (read_grant),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .pilot_request (pilot_request),
        .pilot_macro   (pilot_macro),
        .pilot_addr    (pilot_addr),
        .pilot_grant   (pilot_grant),
        .pilot_valid   (pilot_valid),
        .pilot_data    (pilot_data),
        .symbol_valid  (symbol_valid),
        .symbol_ready  (symbol_ready),
        .symbol        (symbol)
    );

    // Cases read from the vector files
    burst_t      bursts [$];
    int          sample_base [$];
    int          sample_count [$];
    int          pilot_base [$];
    int          pilot_total [$];
    string       case_names [$];
    logic [15:0] samples [$];
    logic [31:0] pilots [$];

    // Expected output in order: {slot_end, last, tag, modulation, i, q}
    logic [31:0] expected [$];
    int          expected_case [$];

    task automatic read_case(input string name);
        int file;
        int count;
        int value;
        int width_code;
        int modulation;
        int offset;
        int frequency;
        int phase;
        int amplitude;
        int region;
        string line;
        string word;
        burst_t burst;

        file = $fopen({manifest_dir(), name}, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", name);
            $finish;
        end
        void'($fgets(line, file));
        void'($fscanf(file, "%s %d %d %d %h %h %d", word, width_code, modulation, offset, frequency, phase, amplitude));
        region = bursts.size() % 2;
        burst = '0;
        burst.slot_parity = 1'(region);
        burst.base_bank = region ? 4'd5 : 4'd0;
        burst.first_tag = region ? 4'd8 : 4'd0;
        burst.width = width_t'(width_code);
        burst.modulation = 2'(modulation);
        burst.sync_offset = 6'(offset);
        burst.frequency = 16'(frequency);
        burst.phase = 16'(phase);
        burst.amplitude = 8'(amplitude);

        void'($fscanf(file, "%s %d", word, count));
        sample_base.push_back(samples.size());
        sample_count.push_back(count);
        for (int k = 0; k < count; k++) begin
            void'($fscanf(file, "%h", value));
            samples.push_back(16'(value));
        end

        void'($fscanf(file, "%s %d", word, count));
        pilot_base.push_back(pilots.size());
        pilot_total.push_back(count);
        for (int j = 0; j < count; j++) begin
            void'($fscanf(file, "%h", value));
            pilots.push_back(32'(value));
        end

        void'($fscanf(file, "%s %d", word, count));
        for (int n = 0; n < count; n++) begin
            void'($fscanf(file, "%h", value));
            expected.push_back({1'b0, n == count - 1, burst.first_tag, burst.modulation, 24'(value)});
            expected_case.push_back(bursts.size());
        end
        $fclose(file);
        bursts.push_back(burst);
        case_names.push_back(name);
        $display("read %s: %0d samples, %0d pilots, %0d symbols", name, sample_count[$], pilot_total[$], count);
    endtask

    function automatic string manifest_dir();
        int slash;
        slash = -1;
        for (int i = 0; i < manifest.len(); i++) begin
            if (manifest[i] == "/") begin
                slash = i;
            end
        end
        return manifest.substr(0, slash);
    endfunction

    // Bank and pilot memories
    logic [63:0] bank_memory [10][512];
    logic [31:0] pilot_memory [2][512];

    task automatic load_case(input int c);
        burst_t burst;
        int width;
        int tag;
        int tag_sample;
        int bank;
        int address;
        burst = bursts[c];
        width = 1 << burst.width;
        for (int k = 0; k < sample_count[c]; k++) begin
            tag = burst.first_tag + k % width;
            tag_sample = k / width;
            bank = (burst.base_bank + tag_sample / 128) % 10;
            address = 32 * tag + (tag_sample % 128) / 4;
            bank_memory[bank][address][16 * (tag_sample % 4) +: 16] = samples[sample_base[c] + k];
        end
        for (int j = 0; j < pilot_total[c]; j++) begin
            pilot_memory[burst.slot_parity][32 * burst.first_tag + j] = pilots[pilot_base[c] + j];
        end
    endtask

    // Bank read port, grant in the request cycle, data READ_LATENCY later
    logic        grant_open = 1'b0;
    logic [READ_LATENCY-1:0] read_pipe = '0;
    logic [63:0] read_word [READ_LATENCY];
    logic        held_request = 1'b0;
    logic [3:0]  held_bank;
    logic [8:0]  held_addr;
    int          cycle_count = 0;
    int          errors = 0;

    assign read_grant = read_request && grant_open;
    assign read_valid = read_pipe[READ_LATENCY-1];
    assign read_data = read_word[READ_LATENCY-1];

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        read_pipe <= {read_pipe[READ_LATENCY-2:0], read_grant};
        read_word[0] <= read_grant ? bank_memory[read_bank][read_addr] : 64'hx;
        for (int s = 1; s < READ_LATENCY; s++) begin
            read_word[s] <= read_word[s - 1];
        end
        if (held_request && (read_bank != held_bank || read_addr != held_addr || !read_request)) begin
            $display("FAIL read request changed before its grant at cycle %0d", cycle_count);
            errors <= errors + 1;
        end
        held_request <= read_request && !read_grant;
        held_bank <= read_bank;
        held_addr <= read_addr;
    end

    // Pilot read port
    logic        pilot_open = 1'b0;
    logic [PILOT_LATENCY-1:0] pilot_pipe = '0;
    logic [31:0] pilot_word [PILOT_LATENCY];

    assign pilot_grant = pilot_request && pilot_open;
    assign pilot_valid = pilot_pipe[PILOT_LATENCY-1];
    assign pilot_data = pilot_word[PILOT_LATENCY-1];

    always @(posedge clk) begin
        pilot_pipe <= {pilot_pipe[PILOT_LATENCY-2:0], pilot_grant};
        pilot_word[0] <= pilot_grant ? pilot_memory[pilot_macro][pilot_addr] : 32'hx;
        for (int s = 1; s < PILOT_LATENCY; s++) begin
            pilot_word[s] <= pilot_word[s - 1];
        end
    end

    // Random grants and output stalls, changed on the falling edge
    always @(negedge clk) begin
        if (grant_period > 0) begin
            grant_open <= (cycle_count % grant_period) == 0;
        end else begin
            grant_open <= ($urandom_range(99) < grant_percent);
        end
        pilot_open <= ($urandom_range(99) < pilot_percent);
        symbol_ready <= ($urandom_range(99) < ready_percent);
    end

    // Optional trace of the loop, one line a symbol
    bit trace = 1'b0;

    always @(posedge clk) begin
        if (trace && u_lane.advance && u_lane.cycle == 2'd2 && u_lane.active) begin
            $display("trace %0d z %0d %0d y %0d %0d e %b %b", u_lane.step, u_lane.z_i, u_lane.z_q, u_lane.y_i, u_lane.y_q, u_lane.error_i, u_lane.error_q);
        end
    end

    // Output checker
    int received = 0;
    int case_start [$];
    int case_end [$];

    always @(posedge clk) begin
        if (symbol_valid && symbol_ready) begin
            if (expected.size() == 0) begin
                $display("FAIL unexpected symbol %h at cycle %0d", symbol, cycle_count);
                errors <= errors + 1;
            end else begin
                if (symbol != expected[0]) begin
                    if (errors < 10) begin
                        $display("FAIL symbol %0d: got %h expected %h", received, symbol, expected[0]);
                    end
                    errors <= errors + 1;
                end
                if (expected[0][30] && !expected[0][31]) begin
                    case_end.push_back(cycle_count);
                end
                void'(expected.pop_front());
                void'(expected_case.pop_front());
            end
            received <= received + 1;
        end
    end

    // Descriptor driver, with a slot-end marker after every second burst
    task automatic send(input burst_t burst, input logic slot_end);
        @(negedge clk);
        desc = burst;
        desc_slot_end = slot_end;
        desc_valid = 1'b1;
        #1;
        while (!desc_ready) begin
            @(negedge clk);
        end
        @(posedge clk);
        #1;
        desc_valid = 1'b0;
    endtask

    initial begin
        int file;
        int total;
        int insert;
        string line;
        logic [31:0] token;

        void'($value$plusargs("grant_percent=%d", grant_percent));
        void'($value$plusargs("pilot_percent=%d", pilot_percent));
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("grant_period=%d", grant_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("manifest=%s", manifest));
        trace = $test$plusargs("trace");
        check_rate = $test$plusargs("check_rate");
        void'($urandom(seed));
        $display("settings: grant %0d%%, period %0d, pilot %0d%%, ready %0d%%, seed %0d",
                 grant_percent, grant_period, pilot_percent, ready_percent, seed);

        // Read every case
        file = $fopen(manifest, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", manifest);
            $finish;
        end
        void'($fgets(line, file));
        while ($fgets(line, file)) begin
            if (line.len() > 1) begin
                read_case(line.substr(0, line.len() - 2));
            end
        end
        $fclose(file);

        // Put a slot-end token after every second burst
        token = '0;
        token[31] = 1'b1;
        insert = 0;
        for (int c = 0; c < bursts.size(); c++) begin
            int symbols;
            symbols = 0;
            for (int i = 0; i < expected_case.size(); i++) begin
                if (expected_case[i] == c) begin
                    symbols++;
                end
            end
            insert += symbols;
            if (c % 2 == 1 || c == bursts.size() - 1) begin
                expected.insert(insert, token);
                expected_case.insert(insert, -1);
                insert++;
            end
        end
        total = expected.size();
        $display("expecting %0d symbols and tokens", total);

        // Reset
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Bursts back to back, each loaded while the one before runs
        load_case(0);
        for (int c = 0; c < bursts.size(); c++) begin
            send(bursts[c], 1'b0);
            case_start.push_back(cycle_count);
            $display("burst %0d (%s) taken at cycle %0d", c, case_names[c], cycle_count);
            if (c + 1 < bursts.size()) begin
                load_case(c + 1);
            end
            if (c % 2 == 1 || c == bursts.size() - 1) begin
                send('0, 1'b1);
            end
        end

        // Drain
        fork
            begin
                wait (expected.size() == 0);
            end
            begin
                repeat (200000) @(posedge clk);
                $display("FAIL timeout with %0d items outstanding", expected.size());
                errors++;
            end
        join_any
        repeat (20) @(posedge clk);

        // Report the rate, and check it against four cycles a symbol when asked to
        for (int c = 0; c < case_end.size(); c++) begin
            int symbols;
            symbols = 480 << bursts[c].width;
            $display("burst %0d (%s): %0d cycles, %.3f cycles a symbol", c, case_names[c],
                     case_end[c] - case_start[c], real'(case_end[c] - case_start[c]) / symbols);
            if (check_rate && case_end[c] - case_start[c] > 4 * (symbols + 4) + RATE_MARGIN) begin
                $display("FAIL burst %0d took more than %0d cycles", c, 4 * (symbols + 4) + RATE_MARGIN);
                errors++;
            end
        end
        $display("received %0d symbols and tokens of %0d", received, total);
        if (errors == 0 && expected.size() == 0) begin
            $display("PASS lane");
        end else begin
            $display("FAIL lane: %0d errors", errors);
        end
        $finish;
    end

endmodule
