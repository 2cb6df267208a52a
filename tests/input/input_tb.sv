// Input unit and burst bank testbench

`timescale 1ps/1ps

module input_tb;

    import lipari_pkg::*;

    localparam int LANES = 2;
    localparam int READERS = LANES + 1;
    localparam int CORE_HALF = 4340;
    localparam int SAMPLE_HALF = 26055;
    localparam int SATURATED = 65535;

    // Clocks, with the sample clock slightly slow so that its phase drifts against the core
    logic core_clk = 1'b0;
    logic sample_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #3100;
        forever #(SAMPLE_HALF) sample_clk = ~sample_clk;
    end

    int cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Reset chain as on the chip. Nothing is checked before the first reset, because a two-state power-up has no defined state.
    logic rst_n = 1'b1;
    bit   powered_up = 1'b0;
    logic core_rst_n;
    logic sample_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_sample_reset (
        .clk       (sample_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (sample_rst_n)
    );

    // Sample port
    logic [7:0] sample_i = '0;
    logic [7:0] sample_q = '0;
    logic [3:0] sample_tag = '0;
    logic       sample_valid = 1'b0;
    logic       sample_slot = 1'b0;

    // Units under test
    logic         word_valid;
    logic [21:0]  word;
    logic         write_valid;
    logic [3:0]   write_bank;
    logic [8:0]   write_addr;
    logic [1:0]   write_position;
    logic [15:0]  write_sample;
    logic         slot_valid;
    logic         slot_ready = 1'b1;
    slot_config_t slot_config;
    logic [15:0]  fill_slot;
    logic [3:0]   fill_banks;
    logic         status_valid;
    slot_status_t status;
    logic         slot_release = 1'b0;

    logic [READERS-1:0]        read_request = '0;
    logic [READERS-1:0][3:0]   read_bank = '0;
    logic [READERS-1:0][8:0]   read_addr = '0;
    logic [READERS-1:0]        read_grant;
    logic [READERS-1:0]        read_valid;
    logic [63:0]               read_data;
    logic                      pilot_write = 1'b0;
    logic                      pilot_write_macro = 1'b0;
    logic [8:0]                pilot_write_addr = '0;
    logic [31:0]               pilot_write_data = '0;
    logic [LANES-1:0]          pilot_request = '0;
    logic [LANES-1:0]          pilot_macro = '0;
    logic [LANES-1:0][8:0]     pilot_addr = '0;
    logic [LANES-1:0]          pilot_grant;
    logic [LANES-1:0]          pilot_valid;
    logic [31:0]               pilot_data;
    logic                      bist_mode = 1'b0;
    logic                      bist_enable = 1'b0;
    logic                      bist_write = 1'b0;
    logic [8:0]                bist_addr = '0;
    logic                      bist_data = 1'b0;
    logic                      bist_check = 1'b0;
    logic                      bist_expect = 1'b0;
    logic                      bist_clear = 1'b0;
    logic [11:0]               fail;

    input_capture u_capture (
        .sample_clk   (sample_clk),
        .sample_rst_n (sample_rst_n),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_tag   (sample_tag),
        .sample_valid (sample_valid),
        .sample_slot  (sample_slot),
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .scan_enable  (1'b0),
        .word_valid   (word_valid),
        .word         (word)
    );

    input_unit u_input (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_enable    (1'b0),
        .word_valid     (word_valid),
        .word           (word),
        .write_valid    (write_valid),
        .write_bank     (write_bank),
        .write_addr     (write_addr),
        .write_position (write_position),
        .write_sample   (write_sample),
        .slot_valid     (slot_valid),
        .slot_ready     (slot_ready),
        .slot_config    (slot_config),
        .fill_slot      (fill_slot),
        .fill_banks     (fill_banks),
        .status_valid   (status_valid),
        .status_ready   (1'b1),
        .status         (status),
        .slot_release   (slot_release)
    );

    bank_ctrl #(
        .LANES (LANES)
    ) u_banks (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .test_mode         (1'b0),
        .scan_enable       (1'b0),
        .write_valid       (write_valid),
        .write_bank        (write_bank),
        .write_addr        (write_addr),
        .write_position    (write_position),
        .write_sample      (write_sample),
        .read_request      (read_request),
        .read_bank         (read_bank),
        .read_addr         (read_addr),
        .read_grant        (read_grant),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .pilot_write       (pilot_write),
        .pilot_write_macro (pilot_write_macro),
        .pilot_write_addr  (pilot_write_addr),
        .pilot_write_data  (pilot_write_data),
        .pilot_request     (pilot_request),
        .pilot_macro       (pilot_macro),
        .pilot_addr        (pilot_addr),
        .pilot_grant       (pilot_grant),
        .pilot_valid       (pilot_valid),
        .pilot_data        (pilot_data),
        .bist_active       (bist_mode),
        .bist_mode         (bist_mode),
        .bist_enable       (bist_enable),
        .bist_write        (bist_write),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_check        (bist_check),
        .bist_expect       (bist_expect),
        .bist_clear        (bist_clear),
        .fail              (fail)
    );

    // Check bookkeeping, one line per group at the end
    string group_names[$];
    int    group_checks[string];
    int    group_failures[string];

    function automatic void check(input string group, input bit ok, input string detail);
        if (!group_checks.exists(group)) begin
            group_names.push_back(group);
            group_checks[group] = 0;
            group_failures[group] = 0;
        end
        group_checks[group] += 1;
        if (!ok) begin
            group_failures[group] += 1;
            if (group_failures[group] <= 5) begin
                $display("  mismatch in %s at cycle %0d: %s", group, cycle, detail);
            end
        end
    endfunction

    // Reference model of the input unit
    bit          model_active = 1'b0;
    int          model_slot = 0;
    int          model_base = 0;
    int          model_released = 0;
    int          model_index [16];
    int          model_count = 0;
    int          model_dropped = 0;
    int          model_ignored = 0;
    int          model_min = 0;
    logic [7:0]  pending_plan = 8'h00;
    logic [31:0] pending_modulation = 32'h0;
    logic [15:0] pending_min = 16'h3C00;
    logic [15:0] pending_sync = 16'h0034;
    bit          front_end_blocked = 1'b0;
    int          model_waiting = 0;
    logic [7:0]  held_plan;
    logic [31:0] held_modulation;
    logic [15:0] held_sync;

    slot_config_t expected_configs[$];
    slot_status_t expected_statuses[$];

    logic [63:0] reference [10][512];
    logic [3:0]  reference_lanes [10][512];

    // The banks keep their words through a reset, except those still on the way to them
    typedef struct {
        int bank;
        int addr;
        int lane;
    } lane_write_t;

    lane_write_t recent_writes[$];

    function automatic bit held_by_older(input int bank);
        for (int slot = model_released; slot < model_slot; slot++) begin
            for (int offset = 0; offset < 8; offset++) begin
                if ((8 * slot + offset) % 10 == bank) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic void model_drop();
        if (model_dropped < SATURATED) begin
            model_dropped += 1;
        end
    endfunction

    function automatic void model_sample(input int tag, input logic [15:0] data);
        int index;
        int bank;
        int addr;
        int lane;
        if (!model_active) begin
            return;
        end
        if (model_count < SATURATED) begin
            model_count += 1;
        end
        index = model_index[tag];
        if (index >= 1024) begin
            model_drop();
            return;
        end
        model_index[tag] = index + 1;
        bank = (model_base + index / 128) % 10;
        if (held_by_older(bank)) begin
            model_drop();
            return;
        end
        addr = 32 * tag + (index % 128) / 4;
        lane = index % 4;
        reference[bank][addr][16*lane +: 16] = data;
        reference_lanes[bank][addr][lane] = 1'b1;
        recent_writes.push_back('{bank, addr, lane});
        if (recent_writes.size() > 8) begin
            void'(recent_writes.pop_front());
        end
    endfunction

    function automatic void model_strobe();
        slot_config_t record;
        slot_status_t ended;
        if (model_active && model_count < model_min) begin
            if (model_ignored < SATURATED) begin
                model_ignored += 1;
            end
            return;
        end
        if (model_active) begin
            ended.number = 16'(model_slot);
            ended.dropped = 16'(model_dropped);
            ended.ignored = 16'(model_ignored);
            ended.sync_missed = '0;
            expected_statuses.push_back(ended);
            model_slot += 1;
            model_base = (model_base + 8) % 10;
        end
        model_active = 1'b1;
        model_min = int'(pending_min);
        model_count = 0;
        model_dropped = 0;
        model_ignored = 0;
        foreach (model_index[tag]) begin
            model_index[tag] = 0;
        end
        record.number = 16'(model_slot);
        record.base_bank = 4'(model_base);
        record.plan = {8'h00, pending_plan};
        record.modulation = pending_modulation;
        record.sync_min = pending_sync;
        // While the front end takes no record, three wait in the queue and the fourth in the holding stage,
        // which a fifth would share
        if (front_end_blocked) begin
            if (model_waiting == 3) begin
                held_plan = pending_plan;
                held_modulation = pending_modulation;
                held_sync = pending_sync;
            end
            if (model_waiting >= 3) begin
                record.plan = {8'h00, held_plan};
                record.modulation = held_modulation;
                record.sync_min = held_sync;
            end
            model_waiting += 1;
        end
        expected_configs.push_back(record);
    endfunction

    function automatic void model_config(input int address, input logic [15:0] data);
        case (address)
            0: pending_plan = data[7:0];
            1: pending_modulation[15:0] = data;
            2: pending_modulation[31:16] = data;
            3: pending_min = data;
            4: pending_sync = data;
            default: ;
        endcase
    endfunction

    function automatic void model_reset();
        model_active = 1'b0;
        model_slot = 0;
        model_base = 0;
        model_released = 0;
        model_count = 0;
        model_dropped = 0;
        model_ignored = 0;
        pending_plan = 8'h00;
        pending_modulation = 32'h0;
        pending_min = 16'h3C00;
        pending_sync = 16'h0034;
        model_waiting = 0;
        expected_configs.delete();
        expected_statuses.delete();
        foreach (recent_writes[position]) begin
            reference_lanes[recent_writes[position].bank][recent_writes[position].addr][recent_writes[position].lane] = 1'b0;
        end
        recent_writes.delete();
    endfunction

    // Sample port driver, one word a sample_clk cycle
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] SAMPLE = 2'b01;
    localparam logic [1:0] STROBE = 2'b10;
    localparam logic [1:0] CONFIG = 2'b11;

    task automatic drive_word(input logic [1:0] kind, input int tag, input logic [15:0] data);
        {sample_slot, sample_valid} = kind;
        sample_tag = 4'(tag);
        {sample_i, sample_q} = data;
        // The word is captured at the next rising edge and taken only if the sample domain is out of reset then
        if (sample_rst_n && rst_n) begin
            case (kind)
                SAMPLE: model_sample(tag, data);
                STROBE: model_strobe();
                CONFIG: model_config(tag, data);
                default: ;
            endcase
        end
    endtask

    task automatic send_word(input logic [1:0] kind, input int tag, input logic [15:0] data);
        @(negedge sample_clk);
        drive_word(kind, tag, data);
    endtask

    task automatic send_idle(input int words);
        repeat (words) begin
            send_word(IDLE, 0, 16'h0000);
        end
    endtask

    task automatic send_sample(input int tag, input logic [15:0] data);
        send_word(SAMPLE, tag, data);
    endtask

    task automatic send_strobe();
        send_word(STROBE, 0, 16'h0000);
    endtask

    task automatic send_config(input int address, input logic [15:0] data);
        send_word(CONFIG, address, data);
    endtask

    function automatic logic [15:0] sample_value(input int slot, input int tag, input int index);
        return 16'((slot * 40503 + tag * 7919 + index * 131 + 17) % 65536);
    endfunction

    // Send sample indices first to last of every tag, interleaved in time order
    task automatic send_slot_samples(input int slot, input int first, input int last);
        for (int index = first; index <= last; index++) begin
            for (int tag = 0; tag < 16; tag++) begin
                send_sample(tag, sample_value(slot, tag, index));
            end
        end
    endtask

    // Let every word pass the FIFO and the writer
    task automatic settle();
        send_idle(4);
        repeat (40) @(negedge core_clk);
    endtask

    task automatic release_slot();
        settle();
        @(negedge core_clk);
        slot_release = 1'b1;
        @(negedge core_clk);
        slot_release = 1'b0;
        model_released += 1;
    endtask

    // Front end and output ends of the queues
    always @(negedge core_clk) begin
        #1;
        if (powered_up && core_rst_n && slot_valid && slot_ready) begin
            if (expected_configs.size() == 0) begin
                check("config promotion", 1'b0, $sformatf("unexpected record for slot %0d", slot_config.number));
            end else begin
                slot_config_t expected;
                expected = expected_configs.pop_front();
                check("config promotion", slot_config == expected, $sformatf("slot %0d base %0d plan %h mod %h sync %h, expected slot %0d base %0d plan %h mod %h sync %h", slot_config.number, slot_config.base_bank, slot_config.plan, slot_config.modulation, slot_config.sync_min, expected.number, expected.base_bank, expected.plan, expected.modulation, expected.sync_min));
            end
        end
        if (powered_up && core_rst_n && status_valid) begin
            if (expected_statuses.size() == 0) begin
                check("status counts", 1'b0, $sformatf("unexpected status for slot %0d", status.number));
            end else begin
                slot_status_t expected;
                expected = expected_statuses.pop_front();
                check("status counts", status == expected, $sformatf("slot %0d dropped %0d ignored %0d missed %h, expected slot %0d dropped %0d ignored %0d", status.number, status.dropped, status.ignored, status.sync_missed, expected.number, expected.dropped, expected.ignored));
            end
        end
    end

    // Fill progress never leads the samples sent and never steps back within a slot
    int last_fill_slot = -1;
    int last_fill_banks = 0;

    always @(negedge core_clk) begin
        #1;
        if (powered_up && core_rst_n && model_active) begin
            if (int'(fill_slot) == last_fill_slot) begin
                check("fill progress", int'(fill_banks) >= last_fill_banks, $sformatf("fill_banks fell from %0d to %0d", last_fill_banks, fill_banks));
            end
            if (int'(fill_slot) == model_slot) begin
                int lowest;
                lowest = 8;
                foreach (model_index[tag]) begin
                    if (model_index[tag] / 128 < lowest) begin
                        lowest = model_index[tag] / 128;
                    end
                end
                check("fill progress", int'(fill_banks) <= lowest, $sformatf("fill_banks %0d ahead of %0d", fill_banks, lowest));
            end
            last_fill_slot = int'(fill_slot);
            last_fill_banks = int'(fill_banks);
        end else begin
            last_fill_slot = -1;
        end
    end

    task automatic check_fill(input string when);
        int lowest;
        settle();
        lowest = 8;
        foreach (model_index[tag]) begin
            if (model_index[tag] / 128 < lowest) begin
                lowest = model_index[tag] / 128;
            end
        end
        check("fill progress", int'(fill_slot) == model_slot && int'(fill_banks) == lowest, $sformatf("%s: fill_slot %0d fill_banks %0d, expected %0d and %0d", when, fill_slot, fill_banks, model_slot, lowest));
    endtask

    // FIFO occupancy, which must stay below its four entries at the full port rate
    int fifo_peak = 0;

    always @(negedge core_clk) begin
        int occupancy;
        #1;
        if (powered_up && core_rst_n && sample_rst_n) begin
            occupancy = int'(3'(u_capture.u_fifo.write_binary - u_capture.u_fifo.read_binary));
            check("fifo occupancy", occupancy < 4, $sformatf("%0d words held", occupancy));
            if (occupancy > fifo_peak) begin
                fifo_peak = occupancy;
            end
        end
    end

    // Arbitration rules seen at the bank ports
    int starved [READERS];

    always @(negedge core_clk) begin
        #1;
        if (powered_up && core_rst_n) begin
            check("read arbitration", !(write_valid && (read_grant != '0)), "a reader was granted beside a write");
            check("read arbitration", $countones(read_grant) <= 1, $sformatf("grants %b", read_grant));
            check("read arbitration", $countones(read_valid) <= 1, $sformatf("read_valid %b", read_valid));
            for (int reader = 0; reader < READERS; reader++) begin
                if (read_grant[reader]) begin
                    starved[reader] = 0;
                end else if (read_request[reader] && !write_valid && !bist_mode) begin
                    starved[reader] += 1;
                    check("read arbitration", starved[reader] < READERS, $sformatf("reader %0d waited %0d free cycles", reader, starved[reader]));
                end
            end
        end
    end

    // Bank reads through the shared read port, several in flight per reader
    typedef struct {
        int bank;
        int addr;
    } read_job_t;

    typedef struct {
        int          reader;
        int          due;
        int          bank;
        int          addr;
        logic [63:0] expected;
        logic [3:0]  lanes;
    } read_check_t;

    read_job_t   read_jobs[$];
    read_check_t in_flight[$];

    task automatic run_reader(input int reader);
        while (read_jobs.size() > 0) begin
            read_job_t   job;
            read_check_t entry;
            job = read_jobs.pop_front();
            forever begin
                @(negedge core_clk);
                read_request[reader] = 1'b1;
                read_bank[reader] = 4'(job.bank);
                read_addr[reader] = 9'(job.addr);
                #1;
                if (read_grant[reader]) begin
                    break;
                end
            end
            entry.reader = reader;
            entry.due = cycle + READ_LATENCY;
            entry.bank = job.bank;
            entry.addr = job.addr;
            entry.expected = reference[job.bank][job.addr];
            entry.lanes = reference_lanes[job.bank][job.addr];
            in_flight.push_back(entry);
        end
        @(negedge core_clk);
        read_request[reader] = 1'b0;
    endtask

    // Grants come one a cycle, so read data returns in grant order
    always @(negedge core_clk) begin
        #1;
        if (powered_up && core_rst_n) begin
            if (read_valid != '0) begin
                if (in_flight.size() == 0) begin
                    check("read latency", 1'b0, $sformatf("read_valid %b with nothing in flight", read_valid));
                end else begin
                    read_check_t entry;
                    bit          same;
                    entry = in_flight.pop_front();
                    check("read latency", cycle == entry.due && read_valid == READERS'(1 << entry.reader), $sformatf("read_valid %b at cycle %0d, expected reader %0d at cycle %0d", read_valid, cycle, entry.reader, entry.due));
                    same = 1'b1;
                    for (int lane = 0; lane < 4; lane++) begin
                        if (entry.lanes[lane] && read_data[16*lane +: 16] !== entry.expected[16*lane +: 16]) begin
                            same = 1'b0;
                        end
                    end
                    check("bank contents", same, $sformatf("bank %0d word %0d read %h, expected %h lanes %b", entry.bank, entry.addr, read_data, entry.expected, entry.lanes));
                end
            end else if (in_flight.size() > 0 && cycle >= in_flight[0].due) begin
                check("read latency", 1'b0, $sformatf("reader %0d data missing at cycle %0d", in_flight[0].reader, cycle));
                void'(in_flight.pop_front());
            end
        end
    end

    // Read back every word written in a list of banks
    task automatic read_banks(input int banks[$]);
        read_job_t job;
        foreach (banks[position]) begin
            for (int addr = 0; addr < 512; addr++) begin
                if (reference_lanes[banks[position]][addr] != 4'h0) begin
                    job.bank = banks[position];
                    job.addr = addr;
                    read_jobs.push_back(job);
                end
            end
        end
        check("bank contents", read_jobs.size() > 0, "nothing to read");
        fork
            run_reader(0);
            run_reader(1);
            run_reader(2);
        join
        while (in_flight.size() > 0) begin
            @(negedge core_clk);
        end
    endtask

    // Pilot macros
    task automatic pilot_test();
        logic [31:0] entries [2][8];
        int          grant_cycle [LANES];
        for (int macro = 0; macro < 2; macro++) begin
            for (int addr = 0; addr < 8; addr++) begin
                entries[macro][addr] = 32'(macro * 32'h0101_0000 + addr * 32'h0000_1357 + 32'h2468_0000);
                @(negedge core_clk);
                pilot_write = 1'b1;
                pilot_write_macro = 1'(macro);
                pilot_write_addr = 9'(32 + addr);
                pilot_write_data = entries[macro][addr];
            end
        end
        @(negedge core_clk);
        pilot_write = 1'b0;
        for (int addr = 0; addr < 8; addr++) begin
            // Both lanes ask at once, and macro 0 is written in the same cycle, so lane 0 must wait
            @(negedge core_clk);
            pilot_request = 2'b11;
            pilot_macro = 2'b10;
            pilot_addr[0] = 9'(32 + addr);
            pilot_addr[1] = 9'(32 + addr);
            pilot_write = 1'b1;
            pilot_write_macro = 1'b0;
            pilot_write_addr = 9'(100 + addr);
            pilot_write_data = 32'hDEAD_0000;
            #1;
            check("pilot access", pilot_grant == 2'b10, $sformatf("grant %b beside a write to macro 0", pilot_grant));
            grant_cycle[1] = cycle;
            @(negedge core_clk);
            pilot_write = 1'b0;
            pilot_request = 2'b01;
            #1;
            check("pilot access", pilot_grant == 2'b01, $sformatf("grant %b for lane 0", pilot_grant));
            grant_cycle[0] = cycle;
            @(negedge core_clk);
            pilot_request = 2'b00;
            #1;
            check("pilot access", pilot_valid == 2'b00, "early pilot data");
            @(negedge core_clk);
            #1;
            check("pilot access", pilot_valid == 2'b10 && cycle == grant_cycle[1] + PILOT_LATENCY && pilot_data == entries[1][addr], $sformatf("lane 1 valid %b data %h, expected %h", pilot_valid, pilot_data, entries[1][addr]));
            @(negedge core_clk);
            #1;
            check("pilot access", pilot_valid == 2'b01 && cycle == grant_cycle[0] + PILOT_LATENCY && pilot_data == entries[0][addr], $sformatf("lane 0 valid %b data %h, expected %h", pilot_valid, pilot_data, entries[0][addr]));
        end
    endtask

    // Memory BIST through the collars, as the test unit drives it
    task automatic bist_operation(input bit write, input int addr, input bit value, input bit compare);
        @(negedge core_clk);
        bist_enable = 1'b1;
        bist_write = write;
        bist_addr = 9'(addr);
        bist_data = value;
        bist_check = compare;
        bist_expect = value;
    endtask

    task automatic bist_idle(input int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
            bist_enable = 1'b0;
            bist_write = 1'b0;
            bist_check = 1'b0;
        end
    endtask

    task automatic bist_pass(input string when, input logic [11:0] expected);
        // Alternate the pattern by address, so that a compare one cycle off fails
        for (int addr = 0; addr < 16; addr++) begin
            bist_operation(1'b1, addr, 1'(addr), 1'b0);
        end
        for (int addr = 0; addr < 16; addr++) begin
            bist_operation(1'b0, addr, 1'(addr), 1'b1);
        end
        bist_idle(4);
        #1;
        check("mbist compare", fail == expected, $sformatf("%s: fail %b, expected %b", when, fail, expected));
    endtask

    task automatic bist_test();
        settle();
        @(negedge core_clk);
        bist_mode = 1'b1;
        bist_idle(2);

        // Functional access must wait while BIST owns the macros
        @(negedge core_clk);
        read_request[1] = 1'b1;
        read_bank[1] = 4'd2;
        read_addr[1] = 9'd5;
        pilot_request = 2'b01;
        #1;
        check("mbist compare", read_grant == '0 && pilot_grant == '0, "functional access granted in BIST mode");
        @(negedge core_clk);
        read_request[1] = 1'b0;
        pilot_request = 2'b00;

        bist_pass("clean macros", 12'h000);

        // Flip one bit in bank 4 and one in pilot macro 1
        u_banks.g_bank[4].u_collar.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7][37] = 1'b0;
        u_banks.g_pilot[1].u_collar.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7][5] = 1'b0;
        for (int addr = 0; addr < 16; addr++) begin
            bist_operation(1'b0, addr, 1'(addr), 1'b1);
        end
        bist_idle(4);
        #1;
        check("mbist compare", fail == 12'b1000_0001_0000, $sformatf("injected faults: fail %b, expected 100000010000", fail));

        // Clear the sticky bits
        @(negedge core_clk);
        bist_clear = 1'b1;
        @(negedge core_clk);
        bist_clear = 1'b0;
        #1;
        check("mbist compare", fail == 12'h000, $sformatf("after clear: fail %b", fail));
        bist_pass("rewritten macros", 12'h000);

        bist_idle(2);
        @(negedge core_clk);
        bist_mode = 1'b0;
    endtask

    // Reset with words on the port, and the first word after reset
    task automatic reset_test(input string when, input int first_address, input logic [15:0] first_data);
        bit released;
        int words;
        @(negedge sample_clk);
        rst_n = 1'b0;
        powered_up = 1'b1;
        model_reset();
        front_end_blocked = 1'b0;
        slot_ready = 1'b1;
        words = 0;
        released = 1'b0;
        // Keep the port busy until the sample domain leaves reset, and let rst_n rise after a few words
        forever begin
            @(negedge sample_clk);
            if (sample_rst_n && released) begin
                break;
            end
            case (words % 3)
                0: drive_word(CONFIG, 0, 16'h00AA);
                1: drive_word(STROBE, 0, 16'h0000);
                default: drive_word(SAMPLE, words % 16, 16'(words));
            endcase
            words += 1;
            if (words == 9) begin
                #1000;
                rst_n = 1'b1;
                released = 1'b1;
            end
        end
        // Send the first word in the first sample_clk cycle out of reset
        drive_word(CONFIG, first_address, first_data);
        send_config(1, 16'h1234);

        // Samples ahead of the first strobe are neither stored nor counted
        for (int tag = 0; tag < 5; tag++) begin
            send_sample(tag, 16'hBAD0 + 16'(tag));
        end
        send_idle(2);
        send_strobe();
        settle();
        check("reset", model_active && expected_configs.size() == 0, $sformatf("%s: first slot record missing", when));
        check("reset", int'(fill_slot) == 0 && fill_banks == 4'd0, $sformatf("%s: fill_slot %0d fill_banks %0d", when, fill_slot, fill_banks));
        check("reset", u_input.u_config.plan == 8'h00, $sformatf("%s: a word sent in reset reached PLAN", when));

        // The samples ahead of the strobe must have left bank 0 as it was
        for (int tag = 0; tag < 5; tag++) begin
            if (reference_lanes[0][32 * tag] != 4'h0) begin
                read_jobs.push_back('{0, 32 * tag});
            end
        end
        if (read_jobs.size() > 0) begin
            run_reader(0);
            while (in_flight.size() > 0) begin
                @(negedge core_clk);
            end
        end
        check("reset", expected_configs.size() == 0 && pending_modulation[31:16] == u_input.u_config.modulation[31:16] && pending_sync == u_input.u_config.sync_min, $sformatf("%s: first word after reset lost", when));
    endtask

    // Slot 0, a full slot with early strobes, extra samples and new settings
    task automatic full_slot_test();
        send_slot_samples(0, 0, 5);
        send_strobe();
        send_config(0, 16'hFF1B);
        send_config(7, 16'h7777);
        send_config(2, 16'hBEEF);
        send_config(3, 16'd2000);
        send_slot_samples(0, 6, 958);
        for (int tag = 0; tag < 15; tag++) begin
            send_sample(tag, sample_value(0, tag, 959));
        end
        send_strobe();
        send_sample(15, sample_value(0, 15, 959));
        send_slot_samples(0, 960, 1023);
        for (int extra = 0; extra < 6; extra++) begin
            send_sample(3, 16'hEEEE);
        end
        check_fill("slot 0 complete");
        send_strobe();
    endtask

    // Slot 1, written while slot 0 is read back and before slot 0 is released
    task automatic overlap_test();
        int banks[$];
        fork
            begin
                send_slot_samples(1, 0, 123);
                send_strobe();
                send_config(3, 16'd300);
                send_slot_samples(1, 124, 383);
            end
            begin
                repeat (200) @(negedge core_clk);
                banks = '{0, 1, 2, 3, 4, 5, 6, 7};
                read_banks(banks);
            end
        join
        check_fill("slot 1 at bank 3");
        release_slot();
        send_slot_samples(1, 384, 1023);
        check_fill("slot 1 complete");
        send_strobe();
        settle();
        banks = '{8, 9, 0, 1, 2, 3, 4, 5};
        read_banks(banks);
    endtask

    // Slots 2 and 3, the MIN_SLOT boundary and three live slots
    task automatic boundary_test();
        int banks[$];
        for (int sent = 0; sent < 299; sent++) begin
            send_sample(sent % 16, sample_value(2, sent % 16, sent / 16));
        end
        send_strobe();
        send_sample(299 % 16, sample_value(2, 299 % 16, 299 / 16));
        send_config(3, 16'd0);
        send_strobe();
        send_slot_samples(3, 0, 9);
        check_fill("slot 3 before release");
        release_slot();
        send_slot_samples(3, 10, 19);
        check_fill("slot 3 after release");
        settle();
        banks = '{4, 6};
        read_banks(banks);
    endtask

    // Four strobes while the front end takes no record, each slot with its own settings
    task automatic queue_test();
        @(negedge core_clk);
        front_end_blocked = 1'b1;
        model_waiting = expected_configs.size();
        slot_ready = 1'b0;
        send_strobe();
        send_config(0, 16'h0001);
        send_strobe();
        send_config(0, 16'h0002);
        send_strobe();
        send_config(0, 16'h0003);
        send_strobe();
        settle();
        @(negedge core_clk);
        slot_ready = 1'b1;
        front_end_blocked = 1'b0;
        model_waiting = 0;
        settle();
        check("config promotion", expected_configs.size() == 0, $sformatf("%0d records never arrived", expected_configs.size()));
        check("status counts", expected_statuses.size() == 0, $sformatf("%0d status records never arrived", expected_statuses.size()));
        repeat (5) begin
            release_slot();
        end
    endtask

    // One tag behind the others holds fill_banks back
    task automatic lagging_tag_test();
        int banks[$];
        send_slot_samples(0, 0, 31);
        for (int index = 32; index < 160; index++) begin
            for (int tag = 0; tag < 15; tag++) begin
                send_sample(tag, sample_value(0, tag, index));
            end
        end
        check_fill("tag 15 behind");
        for (int index = 32; index < 160; index++) begin
            send_sample(15, sample_value(0, 15, index));
        end
        check_fill("tag 15 caught up");
        banks = '{0, 1, 6};
        read_banks(banks);
    endtask

    // Drop and ignore counts stop at 65,535
    task automatic saturation_test();
        for (int strobe = 0; strobe < 65540; strobe++) begin
            send_strobe();
        end
        for (int index = 160; index < 1024 + 65540; index++) begin
            send_sample(15, 16'(index));
        end
        send_strobe();
        settle();
        check("status counts", expected_statuses.size() == 0 && model_dropped == 0, "saturated status record missing");
        check("config promotion", expected_configs.size() == 0, "records missing after reset");
    endtask

    task automatic report();
        int failed;
        $display("fifo peak occupancy %0d of 4 words", fifo_peak);
        failed = 0;
        foreach (group_names[position]) begin
            string name;
            name = group_names[position];
            if (group_failures[name] == 0) begin
                $display("PASS %s (%0d checks)", name, group_checks[name]);
            end else begin
                $display("FAIL %s (%0d of %0d checks)", name, group_failures[name], group_checks[name]);
                failed += 1;
            end
        end
        if (failed == 0) begin
            $display("input bench: PASS");
        end else begin
            $display("input bench: FAIL");
        end
    endtask

    // Test sequence
    initial begin
        foreach (reference_lanes[bank, addr]) begin
            reference_lanes[bank][addr] = 4'h0;
        end
        foreach (model_index[tag]) begin
            model_index[tag] = 0;
        end
        $display("reset at power-up");
        reset_test("power-up", 4, 16'h0055);
        $display("slot 0: full slot with early strobes, extra samples and new settings");
        full_slot_test();
        $display("slot 1: writes while slot 0 is read back");
        overlap_test();
        $display("slots 2 and 3: MIN_SLOT boundary and three live slots");
        boundary_test();
        $display("queue full: four strobes while the front end waits");
        queue_test();
        $display("pilot macros");
        pilot_test();
        $display("reset in mid-traffic");
        send_slot_samples(7, 0, 20);
        reset_test("mid-traffic", 2, 16'h0066);
        $display("fill progress with one tag behind");
        lagging_tag_test();
        $display("saturating counts");
        saturation_test();
        $display("memory BIST");
        bist_test();
        report();
        $finish;
    end

    // Stop a hung run
    initial begin
        #(64'd40_000_000_000);
        $display("FAIL timeout");
        $display("input bench: FAIL");
        $finish;
    end

endmodule
