`timescale 1ns/1ps

module kf_tile_tb;

`include "kf_tile_schedule.vh"

    localparam int MAX_CYCLES   = 40000;
    localparam int MAX_SLOTS    = 400;
    localparam int MAX_WRITES   = 400;
    localparam int MAX_PHASES   = 8;
    localparam int RESET_CYCLES = 80;     // 80 ns at the block pins is at least 80 clk cycles here
    localparam int RING_LATENCY = 2;      // ring input register, then ring output register
    localparam int WRITE_LEAD   = 2;      // a write on the ring pins in cycle c is used from the slot of a marker in c + 2 on
    localparam int DOWNSTREAM   = 7;      // seeds for the tiles east of this one, ahead of its own on the seed chain
    localparam int UPSTREAM     = 7;      // tracks of the tiles west of this one, on the track chain
    localparam int MAX_ERRORS   = 30;

    // CLOCK
    real period_ns;
    logic clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.998;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // DUT
    logic           rst_n;
    logic           hin_frame;
    logic [5:0]     hin_valid;
    logic [17:0]    hin_index;
    logic [191:0]   hin_data;
    logic           sin_valid;
    logic [27:0]    sin_data;
    logic           tin_valid;
    logic [106:0]   tin_data;
    logic           ring_in_valid;
    logic [47:0]    ring_in_data;
    wire            hout_frame;
    wire  [5:0]     hout_valid;
    wire  [17:0]    hout_index;
    wire  [191:0]   hout_data;
    wire            sout_valid;
    wire  [27:0]    sout_data;
    wire            tout_valid;
    wire  [106:0]   tout_data;
    wire            ring_out_valid;
    wire  [47:0]    ring_out_data;
    wire  [95:0]    scan_out;

    kf_tile dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .hin_frame      (hin_frame),
        .hin_valid      (hin_valid),
        .hin_index      (hin_index),
        .hin_data       (hin_data),
        .hout_frame     (hout_frame),
        .hout_valid     (hout_valid),
        .hout_index     (hout_index),
        .hout_data      (hout_data),
        .sin_valid      (sin_valid),
        .sin_data       (sin_data),
        .sout_valid     (sout_valid),
        .sout_data      (sout_data),
        .tin_valid      (tin_valid),
        .tin_data       (tin_data),
        .tout_valid     (tout_valid),
        .tout_data      (tout_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_in        (96'd0),
        .scan_out       (scan_out)
    );

    // ERRORS
    int errors = 0;
    int now = -1;              // cycle number, counted at each rising clk edge
    bit plan_ready = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("ERROR cycle %0d: %s", now, message);
        end
    endfunction

    // CASE FILES
    string case_name;
    string test_name;
    logic [31:0]   case_count  [0:2];
    logic [1615:0] case_slots  [0:MAX_SLOTS-1];
    logic [59:0]   case_writes [0:MAX_WRITES-1];
    logic [107:0]  case_expect [0:MAX_SLOTS-1];
    int num_slots;
    int num_writes;
    int num_window_hits;

    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 0;
        end
        $fclose(fd);
        return 1;
    endfunction

    task automatic read_case();
        string folder;
        folder = {"tests/cases/", case_name, "/"};
        if (!file_exists({folder, "tile_count.hex"})) begin
            $display("ERROR case %s has no tile_count.hex", case_name);
            $display("BENCH FAIL");
            $finish;
        end
        case_count[2] = 'x;
        $readmemh({folder, "tile_count.hex"}, case_count);
        if ($isunknown(case_count[2])) begin
            $display("ERROR case %s: tile_count.hex is short", case_name);
            $display("BENCH FAIL");
            $finish;
        end
        num_slots = case_count[0];
        num_writes = case_count[1];
        num_window_hits = case_count[2];
        if (num_slots < 1 || num_slots > MAX_SLOTS || num_writes < 0 || num_writes > MAX_WRITES) begin
            $display("ERROR case %s: %0d slots and %0d writes do not fit the testbench", case_name, num_slots, num_writes);
            $display("BENCH FAIL");
            $finish;
        end
        for (int i = 0; i < MAX_SLOTS; i++) begin
            case_slots[i] = 'x;
            case_expect[i] = 'x;
        end
        for (int i = 0; i < MAX_WRITES; i++) begin
            case_writes[i] = 'x;
        end
        $readmemh({folder, "tile_slots.hex"}, case_slots);
        $readmemh({folder, "tile_expect.hex"}, case_expect);
        if (num_writes > 0) begin
            $readmemh({folder, "tile_writes.hex"}, case_writes);
        end
        for (int i = 0; i < num_slots; i++) begin
            if ($isunknown(case_slots[i]) || $isunknown(case_expect[i])) begin
                $display("ERROR case %s: slot %0d missing from tile_slots.hex or tile_expect.hex", case_name, i);
                $display("BENCH FAIL");
                $finish;
            end
        end
        for (int i = 0; i < num_writes; i++) begin
            if ($isunknown(case_writes[i])) begin
                $display("ERROR case %s: write %0d missing from tile_writes.hex", case_name, i);
                $display("BENCH FAIL");
                $finish;
            end
            if (i > 0 && case_writes[i][56:41] < case_writes[i-1][56:41]) begin
                $display("ERROR case %s: writes out of slot order at line %0d", case_name, i);
                $display("BENCH FAIL");
                $finish;
            end
            if (case_writes[i][56:41] >= num_slots) begin
                $display("ERROR case %s: write %0d names slot %0d past the last slot", case_name, i, case_writes[i][56:41]);
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    // PIN PLAN
    // Every input pin value and every expected output is planned per cycle before the clock starts.
    logic         plan_reset     [0:MAX_CYCLES-1];
    logic         plan_frame     [0:MAX_CYCLES-1];
    logic [5:0]   plan_hit_valid [0:MAX_CYCLES-1];
    logic [17:0]  plan_hit_index [0:MAX_CYCLES-1];
    logic [191:0] plan_hit_data  [0:MAX_CYCLES-1];
    logic         plan_seed_valid[0:MAX_CYCLES-1];
    logic [27:0]  plan_seed_data [0:MAX_CYCLES-1];
    logic         plan_chain_valid[0:MAX_CYCLES-1];
    logic [106:0] plan_chain_data[0:MAX_CYCLES-1];
    logic         plan_ring_valid[0:MAX_CYCLES-1];
    logic [47:0]  plan_ring_data [0:MAX_CYCLES-1];

    logic         own_due        [0:MAX_CYCLES-1];   // an own track slot ends in this cycle
    int           own_marker     [0:MAX_CYCLES-1];
    logic         own_valid      [0:MAX_CYCLES-1];
    logic [106:0] own_track      [0:MAX_CYCLES-1];
    int           own_slot       [0:MAX_CYCLES-1];
    logic [47:0]  ring_expect    [0:MAX_CYCLES-1];   // response to the word on the pins in this cycle
    logic [47:0]  ring_mask      [0:MAX_CYCLES-1];   // response bits that are checked

    int end_cycle;

    // Table shadow of one phase: writes applied so far, newest last.
    int       shadow_count;
    int       readback_cycle [0:MAX_WRITES-1];
    int       shadow_cycle   [0:MAX_WRITES-1];
    logic [8:0]  shadow_address [0:MAX_WRITES-1];
    logic [31:0] shadow_value   [0:MAX_WRITES-1];

    function automatic logic [31:0] reset_value(logic [8:0] address);
        if (address < 9'h018) begin
            return address[0] ? 32'd64 : 32'd1024;
        end
        if (address >= 9'h020 && address < 9'h050) begin
            case (address[1:0])
                2'd0: return 32'd16;
                2'd1: return 32'd64;
                2'd2: return 32'd32;
                default: return 32'd16;
            endcase
        end
        if (address >= 9'h060 && address < 9'h066) begin
            return address[0] ? 32'd64 : 32'd256;
        end
        return 32'd0;
    endfunction

    function automatic bit writable(logic [8:0] address);
        return address < 9'h018 || (address >= 9'h020 && address < 9'h050) || (address >= 9'h060 && address < 9'h066);
    endfunction

    function automatic bit readable(logic [8:0] address);
        return writable(address) || (address >= 9'h080 && address < 9'h083);
    endfunction

    // value held by the table in cycle "cycle"
    function automatic logic [31:0] shadow_read(logic [8:0] address, int cycle);
        logic [31:0] value;
        value = reset_value(address);
        for (int i = 0; i < shadow_count; i++) begin
            if (shadow_address[i] == address && shadow_cycle[i] <= cycle) begin
                value = shadow_value[i];
            end
        end
        return value;
    endfunction

    // A read in the cycle right after a write to the same entry may see either value, so none is placed there.
    function automatic bit read_is_ambiguous(logic [8:0] address, int cycle);
        for (int i = 0; i < shadow_count; i++) begin
            if (shadow_address[i] == address && shadow_cycle[i] == cycle + 1) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic logic [47:0] ring_word(bit op, bit done, bit status, logic [3:0] node, logic [8:0] address, logic [31:0] data);
        return {op, done, status, node, address, data};
    endfunction

    function automatic void place_ring(int cycle, logic [47:0] word, logic [47:0] response, logic [47:0] mask);
        plan_ring_valid[cycle] = 1'b1;
        plan_ring_data[cycle] = word;
        ring_expect[cycle] = response;
        ring_mask[cycle] = mask;
    endfunction

    function automatic int free_ring_cycle(int from);
        int cycle;
        cycle = from;
        while (plan_ring_valid[cycle]) begin
            cycle++;
        end
        return cycle;
    endfunction

    // Ring words that pass through the node: other nodes' requests and answered words.
    function automatic void place_passing_word(int cycle);
        logic [47:0] word;
        logic [3:0] node;
        word = {$urandom, $urandom};
        if ($urandom_range(1, 0) == 1) begin
            node = 4'($urandom_range(15, 1));
            word[46] = 1'b0;
            word[44:41] = node;
            place_ring(cycle, word, {word[47:45], node - 4'd1, word[40:0]}, '1);
        end else begin
            word[46] = 1'b1;
            place_ring(cycle, word, word, '1);
        end
    endfunction

    function automatic void place_read(int cycle, logic [8:0] address, logic [31:0] value, logic [31:0] data_mask);
        logic [47:0] request;
        request = ring_word(1'b1, 1'b0, 1'b0, 4'd0, address, 32'($urandom));
        place_ring(cycle, request, ring_word(1'b1, 1'b1, 1'b0, 4'd0, address, value), {16'hffff, data_mask});
    endfunction

    // Reads of every table entry, in free ring cycles from "from" on; returns the cycle after the last.
    function automatic int place_table_reads(int from);
        int cycle;
        cycle = from;
        for (int a = 0; a < 9'h066; a++) begin
            if (writable(9'(a))) begin
                cycle = free_ring_cycle(cycle);
                while (read_is_ambiguous(9'(a), cycle)) begin
                    cycle = free_ring_cycle(cycle + 1);
                end
                place_read(cycle, 9'(a), shadow_read(9'(a), cycle + 1), '1);
                cycle++;
                if ($urandom_range(3, 0) == 0) begin
                    cycle = free_ring_cycle(cycle);
                    place_passing_word(cycle);
                    cycle++;
                end
            end
        end
        return cycle;
    endfunction

    // Random values on every west pin, valid bits low.
    function automatic void fill_idle(int from, int to);
        for (int c = from; c <= to && c < MAX_CYCLES; c++) begin
            plan_frame[c] = 1'b0;
            plan_hit_valid[c] = 6'd0;
            plan_hit_index[c] = 18'($urandom);
            plan_hit_data[c] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            plan_seed_valid[c] = 1'b0;
            plan_seed_data[c] = 28'($urandom);
            plan_chain_valid[c] = 1'b0;
            plan_chain_data[c] = {$urandom, $urandom, $urandom, $urandom};
            plan_ring_valid[c] = 1'b0;
            plan_ring_data[c] = {$urandom, $urandom};
            own_due[c] = 1'b0;
            own_valid[c] = 1'b0;
            ring_expect[c] = '0;
            ring_mask[c] = '0;
        end
    endfunction

    // Valid junk on the west pins while rst_n is low: none of it may come out.
    function automatic void fill_reset_junk(int from, int to);
        for (int c = from; c <= to && c < MAX_CYCLES; c++) begin
            if ($urandom_range(3, 0) == 0) begin
                plan_frame[c] = 1'b1;
                plan_hit_valid[c] = 6'($urandom);
                plan_seed_valid[c] = 1'b1;
                plan_chain_valid[c] = 1'b1;
                place_read(c, 9'h000, 32'd0, '0);
            end
        end
    endfunction

    function automatic logic [31:0] entry_value(logic [8:0] address, logic [31:0] data);
        if (address < 9'h018) begin
            return {20'd0, data[11:0]};
        end
        return {{14{data[17]}}, data[17:0]};
    endfunction

    // A write to every entry and then a read of every entry. Returns the cycle after the last read.
    function automatic int place_write_sweep(int from);
        logic [31:0] written [0:9'h065];
        int cycle;
        cycle = from;
        for (int a = 0; a < 9'h066; a++) begin
            if (writable(9'(a))) begin
                written[a] = $urandom;
                cycle = free_ring_cycle(cycle);
                place_ring(cycle, ring_word(1'b0, 1'b0, 1'b0, 4'd0, 9'(a), written[a]),
                           ring_word(1'b0, 1'b1, 1'b0, 4'd0, 9'(a), written[a]), '1);
                cycle++;
            end
        end
        cycle = cycle + 1;
        for (int a = 0; a < 9'h066; a++) begin
            if (writable(9'(a))) begin
                cycle = free_ring_cycle(cycle);
                place_read(cycle, 9'(a), entry_value(9'(a), written[a]), '1);
                cycle++;
            end
        end
        return cycle;
    endfunction

    localparam logic [8:0] unmapped [0:5] = '{9'h018, 9'h01f, 9'h050, 9'h066, 9'h083, 9'h1ff};
    localparam logic [8:0] wide_address [0:4] = '{9'h002, 9'h013, 9'h02d, 9'h046, 9'h061};
    localparam logic [31:0] wide_data [0:4] = '{32'hffff_f123, 32'h8000_0fff, 32'h0003_ffff, 32'hfff2_0000, 32'h1234_5678};
    localparam logic [31:0] wide_read [0:4] = '{32'h0000_0123, 32'h0000_0fff, 32'hffff_ffff, 32'hfffe_0000, 32'h0000_5678};

    // Phase statistics
    int phase_count;
    int phase_first_marker [0:MAX_PHASES-1];
    int phase_valid_seeds  [0:MAX_PHASES-1];
    int phase_tail_read    [0:MAX_PHASES-1];

    // One replay of the case, starting in cycle "start" (the first cycle after rst_n is released).
    function automatic void plan_phase(int phase, int start);
        int first_marker;
        int marker;
        int write_index;
        int group_start;
        int group_size;
        int group_cycle;
        int slot;
        int last_track;
        int cycle;
        int valid_seeds;
        int tracks;
        logic [1615:0] line;
        logic [191:0] bus_data;
        logic [5:0] bus_valid;

        shadow_count = 0;

        // first marker leaves room for the slot 0 writes, so the first access after reset lands in cycle start
        group_size = 0;
        while (group_size < num_writes && case_writes[group_size][56:41] == 0) begin
            group_size++;
        end
        first_marker = start + WRITE_LEAD - 1 + group_size;

        fill_idle(start, first_marker + 25 * num_slots + TRACK_OFFSET + 400);

        // seeds, hit bus, track chain
        valid_seeds = 0;
        tracks = 0;
        last_track = first_marker;
        for (slot = 0; slot < num_slots; slot++) begin
            marker = first_marker + 25 * slot;
            line = case_slots[slot];

            plan_frame[marker - 1] = 1'b1;
            plan_seed_valid[marker - 2] = line[1612];
            plan_seed_data[marker - 2] = line[1611:1584];
            if (line[1612]) begin
                valid_seeds++;
            end

            for (int d = 1; d <= DOWNSTREAM; d++) begin
                plan_seed_valid[marker - 2 - d] = 1'($urandom);
                plan_seed_data[marker - 2 - d] = 28'($urandom);
            end

            for (int s = 1; s <= 3; s++) begin
                int hit_offset;
                hit_offset = (s == 1) ? HIT_OFFSET_1 : (s == 2) ? HIT_OFFSET_2 : HIT_OFFSET_3;
                for (int k = 0; k < 8; k++) begin
                    int own_field;
                    int neighbour_field;
                    int bus_cycle;
                    own_field = 16 * (s - 1) + k;
                    neighbour_field = own_field + 8;
                    bus_cycle = marker + hit_offset + k - 1;
                    bus_valid = plan_hit_valid[bus_cycle];
                    bus_data = plan_hit_data[bus_cycle];
                    bus_valid[2 * (s - 1)] = line[1583 - 33 * own_field];
                    bus_valid[2 * (s - 1) + 1] = line[1583 - 33 * neighbour_field];
                    bus_data[64 * (s - 1) +: 32] = line[1582 - 33 * own_field -: 32];
                    bus_data[64 * (s - 1) + 32 +: 32] = line[1582 - 33 * neighbour_field -: 32];
                    plan_hit_valid[bus_cycle] = bus_valid;
                    plan_hit_data[bus_cycle] = bus_data;
                    plan_hit_index[bus_cycle][6 * (s - 1) +: 6] = {3'(k), 3'(k)};
                end
            end

            own_due[marker + TRACK_OFFSET] = 1'b1;
            own_marker[marker + TRACK_OFFSET] = marker;
            own_valid[marker + TRACK_OFFSET] = case_expect[slot][107];
            own_track[marker + TRACK_OFFSET] = case_expect[slot][106:0];
            own_slot[marker + TRACK_OFFSET] = slot;
            if (case_expect[slot][107]) begin
                tracks++;
            end
            last_track = marker + TRACK_OFFSET;

            for (int u = 1; u <= UPSTREAM; u++) begin
                int chain_cycle;
                chain_cycle = marker + TRACK_OFFSET + 2 * u - 3;
                plan_chain_valid[chain_cycle] = 1'($urandom);
                plan_chain_data[chain_cycle] = {$urandom, $urandom, $urandom, $urandom};
            end
        end

        // table writes, groups alternately as late and as early as the marker rule allows
        for (int i = 0; i < num_writes; i++) begin
            readback_cycle[i] = -1;
        end
        write_index = 0;
        while (write_index < num_writes) begin
            slot = case_writes[write_index][56:41];
            group_start = write_index;
            while (write_index < num_writes && case_writes[write_index][56:41] == slot) begin
                write_index++;
            end
            group_size = write_index - group_start;
            if (group_size > 22) begin
                $display("ERROR case %s: %0d writes for slot %0d do not fit in one crossing", case_name, group_size, slot);
                $display("BENCH FAIL");
                $finish;
            end
            marker = first_marker + 25 * slot;
            if (slot == 0) begin
                group_cycle = start;
            end else if (slot % 2 == 1) begin
                group_cycle = marker - WRITE_LEAD - group_size + 1;
            end else begin
                group_cycle = marker - 25 - WRITE_LEAD + 1;
            end
            for (int i = group_start; i < write_index; i++) begin
                logic [8:0] address;
                logic [31:0] data;
                address = case_writes[i][40:32];
                data = case_writes[i][31:0];
                place_ring(group_cycle, ring_word(1'b0, 1'b0, 1'b0, 4'd0, address, data),
                           ring_word(1'b0, 1'b1, !writable(address), 4'd0, address, data), '1);
                if (writable(address)) begin
                    shadow_cycle[shadow_count] = group_cycle + RING_LATENCY;
                    shadow_address[shadow_count] = address;
                    shadow_value[shadow_count] = data;
                    shadow_count++;
                end
                group_cycle++;
            end
            readback_cycle[write_index - 1] = group_cycle + 1;
        end

        // read each group's last entry back as soon as the new value is certain to be applied
        for (int i = 0; i < num_writes; i++) begin
            logic [8:0] address;
            address = case_writes[i][40:32];
            if (readback_cycle[i] >= 0 && writable(address) && !plan_ring_valid[readback_cycle[i]]
                && !read_is_ambiguous(address, readback_cycle[i])) begin
                place_read(readback_cycle[i], address, shadow_read(address, readback_cycle[i] + 1), '1);
            end
        end

        // every table right after the slot 0 writes: reset values apart from those writes
        cycle = place_table_reads(start);

        // quiet tail: tables, counters and node rule
        cycle = last_track + 20;
        phase_tail_read[phase] = cycle;
        cycle = place_table_reads(cycle);
        cycle = free_ring_cycle(cycle);
        place_read(cycle, 9'h080, 32'(valid_seeds), '1);
        cycle = free_ring_cycle(cycle + 1);
        place_read(cycle, 9'h081, 32'(num_window_hits), '1);
        cycle = free_ring_cycle(cycle + 1);
        place_read(cycle, 9'h082, 32'(tracks), '1);
        for (int i = 0; i < 6; i++) begin
            cycle = free_ring_cycle(cycle + 1);
            place_passing_word(cycle);
        end
        // read-only counters refuse a write
        cycle = free_ring_cycle(cycle + 1);
        place_ring(cycle, ring_word(1'b0, 1'b0, 1'b0, 4'd0, 9'h080, 32'h5a5a_0001),
                   ring_word(1'b0, 1'b1, 1'b1, 4'd0, 9'h080, 32'h5a5a_0001), '1);
        cycle = free_ring_cycle(cycle + 1);
        place_read(cycle, 9'h080, 32'(valid_seeds), '1);

        // unmapped reads fail, and a write keeps only the low bits of its data
        foreach (unmapped[i]) begin
            cycle = free_ring_cycle(cycle + 1);
            place_ring(cycle, ring_word(1'b1, 1'b0, 1'b0, 4'd0, unmapped[i], 32'($urandom)),
                       ring_word(1'b1, 1'b1, 1'b1, 4'd0, unmapped[i], 32'd0), 48'hffff_0000_0000);
        end
        foreach (wide_address[i]) begin
            cycle = free_ring_cycle(cycle + 1);
            place_ring(cycle, ring_word(1'b0, 1'b0, 1'b0, 4'd0, wide_address[i], wide_data[i]),
                       ring_word(1'b0, 1'b1, 1'b0, 4'd0, wide_address[i], wide_data[i]), '1);
            place_read(cycle + 2, wide_address[i], wide_read[i], '1);
            cycle = cycle + 2;
        end

        // every entry takes a random word and gives back its own low bits
        cycle = place_write_sweep(free_ring_cycle(cycle + 1));

        phase_first_marker[phase] = first_marker;
        phase_valid_seeds[phase] = valid_seeds;
        end_cycle = cycle + 20;
    endfunction

    // RUN PLAN

    initial begin
        int phases;
        int cycle;

        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "workload";
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "normal";
        end
        read_case();

        for (int c = 0; c < MAX_CYCLES; c++) begin
            plan_reset[c] = 1'b0;
            own_due[c] = 1'b0;
        end
        fill_idle(0, MAX_CYCLES - 1);

        // reset from the random start state, then the first replay
        for (int c = 0; c < RESET_CYCLES; c++) begin
            plan_reset[c] = 1'b1;
        end
        plan_phase(0, RESET_CYCLES);
        phases = 1;

        // Each further reset falls in mid-traffic, at a different cycle of a ring transfer
        // (before, with, and after the word reaches each ring register) and a random point of the crossing.
        if (test_name == "reset") begin
            for (int p = 1; p <= 4; p++) begin
                int ring_cycle;
                int start;
                int span;
                span = phase_tail_read[p - 1] - phase_first_marker[p - 1];
                cycle = phase_first_marker[p - 1] + TRACK_OFFSET / 2 + $urandom_range(span / 2, 0);
                ring_cycle = free_ring_cycle(cycle);
                place_passing_word(ring_cycle);
                start = ring_cycle + (p - 2);
                fill_idle(start + RESET_CYCLES, MAX_CYCLES - 1);
                for (int c = start; c < start + RESET_CYCLES; c++) begin
                    plan_reset[c] = 1'b1;
                end
                fill_reset_junk(start, start + RESET_CYCLES - 1);
                plan_phase(p, start + RESET_CYCLES);
                phases++;
            end
        end else if (test_name != "normal") begin
            $display("ERROR unknown test %s", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        phase_count = phases;

        if (end_cycle >= MAX_CYCLES - 8) begin
            $display("ERROR case %s needs %0d cycles, more than the testbench holds", case_name, end_cycle);
            $display("BENCH FAIL");
            $finish;
        end
        $display("case %s test %s: %0d slots, %0d writes, %0d phases, %0d cycles",
                 case_name, test_name, num_slots, num_writes, phases, end_cycle);
        plan_ready = 1'b1;
    end

    // DRIVE

    initial begin
        rst_n = 1'b0;
        hin_frame = 1'b0;
        hin_valid = '0;
        hin_index = '0;
        hin_data = '0;
        sin_valid = 1'b0;
        sin_data = '0;
        tin_valid = 1'b0;
        tin_data = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    end

    always @(posedge clk) begin
        if (plan_ready) begin
            now++;
            rst_n <= !plan_reset[now];
            hin_frame <= plan_frame[now];
            hin_valid <= plan_hit_valid[now];
            hin_index <= plan_hit_index[now];
            hin_data <= plan_hit_data[now];
            sin_valid <= plan_seed_valid[now];
            sin_data <= plan_seed_data[now];
            tin_valid <= plan_chain_valid[now];
            tin_data <= plan_chain_data[now];
            ring_in_valid <= plan_ring_valid[now];
            ring_in_data <= plan_ring_data[now];
        end
    end

    // CHECK
    // A register with a synchronous reset holds its reset value in the cycle after each cycle of rst_n low.
    function automatic bit in_reset(int cycle);
        return cycle >= 0 && plan_reset[cycle];
    endfunction

    function automatic bit reset_between(int first, int last);
        for (int c = first; c <= last; c++) begin
            if (in_reset(c)) begin
                return 1;
            end
        end
        return 0;
    endfunction

    int first_own_cycle = -1;
    logic [31:0] seeds_taken = '0;
    int first_own_slot_marker = -1;
    int tracks_seen = 0;
    int responses_seen = 0;

    always @(negedge clk) begin
        if (plan_ready && now >= 3) begin
            check_hit_bus(now);
            check_seed_chain(now);
            check_track_chain(now);
            check_ring(now);
        end
        if (plan_ready && now == end_cycle) begin
            finish_run();
        end
        if (errors > MAX_ERRORS) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    end

    function automatic void check_hit_bus(int c);
        if (in_reset(c - 1)) begin
            if (hout_frame !== 1'b0 || hout_valid !== 6'd0) begin
                fail($sformatf("hit bus valid out of reset: frame %b valid %b", hout_frame, hout_valid));
            end
            return;
        end
        if (hout_frame !== plan_frame[c - 1] || hout_valid !== plan_hit_valid[c - 1]) begin
            fail($sformatf("hit bus: frame %b valid %b, expected %b %b", hout_frame, hout_valid, plan_frame[c - 1], plan_hit_valid[c - 1]));
        end
        // every bit of the bus passes one register, valid or not
        for (int j = 0; j < 6; j++) begin
            if (hout_data[32 * j +: 32] !== plan_hit_data[c - 1][32 * j +: 32]
                || hout_index[3 * j +: 3] !== plan_hit_index[c - 1][3 * j +: 3]) begin
                fail($sformatf("hit bus slot %0d: index %0d data %h, expected %0d %h", j, hout_index[3 * j +: 3],
                     hout_data[32 * j +: 32], plan_hit_index[c - 1][3 * j +: 3], plan_hit_data[c - 1][32 * j +: 32]));
            end
        end
    endfunction

    function automatic void check_seed_chain(int c);
        if (in_reset(c - 1) || in_reset(c - 2)) begin
            if (sout_valid !== 1'b0) begin
                fail("seed chain valid out of reset");
            end
            return;
        end
        if (sout_valid !== plan_seed_valid[c - 2] || sout_data !== plan_seed_data[c - 2]) begin
            fail($sformatf("seed chain: %b %h, expected %b %h", sout_valid, sout_data, plan_seed_valid[c - 2], plan_seed_data[c - 2]));
        end
    endfunction

    function automatic void check_track_chain(int c);
        if (in_reset(c - 1) || in_reset(c - 2)) begin
            if (tout_valid !== 1'b0) begin
                fail("track chain valid out of reset");
            end
            return;
        end
        if (own_due[c] && !reset_between(own_marker[c] - 2, c - 1)) begin
            if (own_valid[c]) begin
                if (tout_valid !== 1'b1 || tout_data !== own_track[c]) begin
                    fail($sformatf("slot %0d (marker %0d): track %b %h, expected %h", own_slot[c], own_marker[c],
                         tout_valid, tout_data, own_track[c]));
                end else begin
                    tracks_seen++;
                end
            end else if (tout_valid !== 1'b0) begin
                fail($sformatf("slot %0d (marker %0d): track %h sent, none expected", own_slot[c], own_marker[c], tout_data));
            end
            if (tout_valid === 1'b1 && first_own_cycle < 0) begin
                first_own_cycle = c;
                first_own_slot_marker = own_marker[c];
            end
            return;
        end
        if (tout_valid !== plan_chain_valid[c - 2] || tout_data !== plan_chain_data[c - 2]) begin
            fail($sformatf("track chain: %b %h, expected %b %h", tout_valid, tout_data, plan_chain_valid[c - 2], plan_chain_data[c - 2]));
        end
    endfunction

    function automatic void check_ring(int c);
        int request;
        request = c - RING_LATENCY;
        if (in_reset(c - 1) || in_reset(c - 2) || !plan_ring_valid[request]) begin
            if (ring_out_valid !== 1'b0) begin
                fail($sformatf("ring output %h with no request", ring_out_data));
            end
            return;
        end
        if (ring_out_valid !== 1'b1 || ((ring_out_data ^ ring_expect[request]) & ring_mask[request]) !== 48'd0) begin
            fail($sformatf("ring: request %h answered %b %h, expected %h", plan_ring_data[request], ring_out_valid,
                 ring_out_data, ring_expect[request]));
        end else begin
            responses_seen++;
            if (plan_ring_data[request][47:41] == 7'b1000000 && plan_ring_data[request][40:32] == 9'h080) begin
                seeds_taken = ring_out_data[31:0];
            end
        end
    endfunction

    // FINISH
    function automatic void finish_run();
        int last;
        last = phase_count - 1;
        if (first_own_cycle < 0) begin
            fail("no track came out");
        end else begin
            $display("FIGURE tile_latency_cycles %0d", first_own_cycle - (first_own_slot_marker - 2));
        end
        // seeds-taken counter of the last replay, read in its quiet tail, per crossing that offered a valid seed
        $display("FIGURE seeds_per_crossing %0.3f", real'(seeds_taken) / real'(phase_valid_seeds[last]));
        $display("tracks checked %0d, ring responses checked %0d", tracks_seen, responses_seen);
        if (errors > 0) begin
            $display("BENCH FAIL (%0d errors)", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endfunction

    // WATCHDOG
    initial begin
        #1ms;
        $display("ERROR watchdog: the run did not end");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
