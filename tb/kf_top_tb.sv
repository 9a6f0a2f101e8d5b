`timescale 1ns/1ps

module kf_top_tb;

    localparam int  MAX_STIM       = 32768;
    localparam int  MAX_TRACKS     = 8192;
    localparam int  MAX_REQUESTS   = 2048;
    localparam int  MAX_EITHER     = 256;
    localparam real RING_PERIOD_NS = 20.0;
    localparam real RESET_NS       = 80.0;   // minimum length of either reset
    localparam int  ACCEPT_CYCLE   = 2;      // rst_n rising in cycle k: the ports take transfers from cycle k + 2, once the reset has passed its synchronizer
    localparam int  RING_GRACE     = 4;      // ring cycles after rst_n rises in which a request may still be refused
    localparam int  RING_TIMEOUT   = 40;     // ring cycles
    localparam int  TRACK_FLUSH    = 8;      // cycles after rst_n falls in which a track already on its way may still leave
    localparam int  MAX_ERRORS     = 30;

    localparam int  EXACT          = 0;
    localparam int  ERROR_ALLOWED  = 1;
    localparam int  ERROR_REQUIRED = 2;

    // CLOCKS
    real period_ns;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.998;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts at a random phase, so each run meets the compute clock differently.
    initial begin
        #(1.0 + real'($urandom_range(15000, 0)) / 1000.0);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // DUT
    logic         rst_n;
    logic         ring_rst_n;
    logic         bx_start;
    logic         hit_own1_valid;
    logic         hit_own2_valid;
    logic         hit_own3_valid;
    logic         hit_nbr1_valid;
    logic         hit_nbr2_valid;
    logic         hit_nbr3_valid;
    logic [31:0]  hit_own1_data;
    logic [31:0]  hit_own2_data;
    logic [31:0]  hit_own3_data;
    logic [31:0]  hit_nbr1_data;
    logic [31:0]  hit_nbr2_data;
    logic [31:0]  hit_nbr3_data;
    logic         seed0_valid;
    logic         seed1_valid;
    logic [27:0]  seed0_data;
    logic [27:0]  seed1_data;
    wire          trk_valid;
    wire  [106:0] trk_data;
    logic         ring_in_valid;
    logic [47:0]  ring_in_data;
    wire          ring_out_valid;
    wire  [47:0]  ring_out_data;
    wire  [96:0]  scan_out;

    kf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bx_start       (bx_start),
        .hit_own1_valid (hit_own1_valid),
        .hit_own2_valid (hit_own2_valid),
        .hit_own3_valid (hit_own3_valid),
        .hit_nbr1_valid (hit_nbr1_valid),
        .hit_nbr2_valid (hit_nbr2_valid),
        .hit_nbr3_valid (hit_nbr3_valid),
        .hit_own1_data  (hit_own1_data),
        .hit_own2_data  (hit_own2_data),
        .hit_own3_data  (hit_own3_data),
        .hit_nbr1_data  (hit_nbr1_data),
        .hit_nbr2_data  (hit_nbr2_data),
        .hit_nbr3_data  (hit_nbr3_data),
        .seed0_valid    (seed0_valid),
        .seed1_valid    (seed1_valid),
        .seed0_data     (seed0_data),
        .seed1_data     (seed1_data),
        .trk_valid      (trk_valid),
        .trk_data       (trk_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (97'd0),
        .scan_out       (scan_out)
    );

    // ERRORS
    int errors = 0;
    int clk_count = -1;      // clk cycle number, counted at each rising edge
    int ring_count = -1;     // ring_clk cycle number

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("ERROR at %0.3f ns (clk cycle %0d, ring cycle %0d): %s", $realtime, clk_count, ring_count, message);
        end
    endfunction

    function automatic void abort(string message);
        $display("ERROR %s", message);
        $display("BENCH FAIL");
        $finish;
    endfunction

    // CASE FILES
    string cases_dir;
    string case_name;
    string test_name;
    logic [31:0]  case_count    [0:2];
    logic [259:0] stim          [0:MAX_STIM-1];
    logic [143:0] track_expect  [0:MAX_TRACKS-1];
    logic [79:0]  ring_request  [0:MAX_REQUESTS-1];
    logic [47:0]  ring_response [0:MAX_REQUESTS-1];
    int num_stim;
    int num_tracks;
    int num_requests;
    int first_bx;
    bit quality_case;           // the case loads a minimum track quality
    logic [95:0] either_entry [0:MAX_EITHER-1];
    int num_either;

    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 0;
        end
        $fclose(fd);
        return 1;
    endfunction

    function automatic int count_lines(string path);
        int fd;
        int count;
        string text;
        count = 0;
        fd = $fopen(path, "r");
        while (fd != 0 && $fgets(text, fd) > 0) begin
            if (text.len() > 1) begin
                count++;
            end
        end
        if (fd != 0) begin
            $fclose(fd);
        end
        return count;
    endfunction

    function automatic string case_base();
        int cut;
        cut = 0;
        for (int i = 0; i < case_name.len(); i++) begin
            if (case_name[i] == "/") begin
                cut = i + 1;
            end
        end
        return case_name.substr(cut, case_name.len() - 1);
    endfunction

    task automatic read_case();
        string folder;
        folder = {cases_dir, case_name, "/"};
        if (!file_exists({folder, "top_count.hex"})) begin
            abort({"case ", case_name, " has no top_count.hex"});
        end
        case_count[0] = 'x;
        case_count[1] = 'x;
        case_count[2] = 'x;
        $readmemh({folder, "top_count.hex"}, case_count);
        if ($isunknown(case_count[0]) || $isunknown(case_count[1]) || $isunknown(case_count[2])) begin
            abort({"case ", case_name, ": top_count.hex is short"});
        end
        num_stim = case_count[0];
        num_tracks = case_count[1];
        num_requests = case_count[2];
        if (num_stim < 1 || num_stim > MAX_STIM || num_tracks > MAX_TRACKS || num_requests > MAX_REQUESTS) begin
            abort($sformatf("case %s: %0d cycles, %0d tracks, %0d requests do not fit the testbench",
                            case_name, num_stim, num_tracks, num_requests));
        end
        for (int i = 0; i < MAX_STIM; i++) begin
            stim[i] = 'x;
        end
        for (int i = 0; i < MAX_TRACKS; i++) begin
            track_expect[i] = 'x;
        end
        for (int i = 0; i < MAX_REQUESTS; i++) begin
            ring_request[i] = 'x;
            ring_response[i] = 'x;
        end
        $readmemh({folder, "top_stim.hex"}, stim);
        if (num_tracks > 0) begin
            $readmemh({folder, "top_expect.hex"}, track_expect);
        end
        if (num_requests > 0) begin
            $readmemh({folder, "top_ring.hex"}, ring_request);
            $readmemh({folder, "top_ring_expect.hex"}, ring_response);
        end
        for (int i = 0; i < num_stim; i++) begin
            if ($isunknown(stim[i])) begin
                abort($sformatf("case %s: top_stim.hex is short at line %0d", case_name, i));
            end
        end
        for (int i = 0; i < num_tracks; i++) begin
            if ($isunknown(track_expect[i])) begin
                abort($sformatf("case %s: top_expect.hex is short at line %0d", case_name, i));
            end
        end
        for (int i = 0; i < num_requests; i++) begin
            if ($isunknown(ring_request[i]) || $isunknown(ring_response[i])) begin
                abort($sformatf("case %s: ring files are short at line %0d", case_name, i));
            end
            if (i > 0 && ring_request[i][79:48] < ring_request[i - 1][79:48]) begin
                abort($sformatf("case %s: ring requests out of cycle order at line %0d", case_name, i));
            end
        end
        first_bx = -1;
        for (int i = 0; i < num_stim && first_bx < 0; i++) begin
            if (stim[i][256]) begin
                first_bx = i;
            end
        end
        quality_case = 1'b0;
        for (int i = 0; i < num_requests; i++) begin
            if (ring_request[i][79:48] == 0 && ring_request[i][47:41] == 7'd0 && ring_request[i][40:32] == 9'h001) begin
                quality_case = 1'b1;
            end
        end
        num_either = 0;
        if (file_exists({folder, "top_either.hex"})) begin
            num_either = count_lines({folder, "top_either.hex"});
            if (num_either < 1 || num_either > MAX_EITHER) begin
                abort($sformatf("case %s: top_either.hex has %0d lines", case_name, num_either));
            end
            $readmemh({folder, "top_either.hex"}, either_entry);
        end
        for (int e = 0; e < num_either; e++) begin
            if (either_request(e) >= num_requests || either_first(e) + either_count(e, 0) + either_count(e, 1) > num_tracks
                || either_frame(e) + 100 >= MAX_STIM) begin
                abort($sformatf("case %s: line %0d of top_either.hex points outside the case", case_name, e));
            end
        end
    endtask

    // STIMULUS
    // The testbench's own port values use the line layout of the stimulus file.
    int  traffic_cycle = -1;    // stimulus line on the ports in this cycle, -1 when no replay runs
    bit  replay_active = 1'b0;
    int  replay_index = 0;
    int  replay_start = -1;     // clk cycle in which line 0 is on the ports
    int  keep_origin = -1;      // bx_start every 25 cycles from this cycle until the replay starts
    int  extras_cycle = -1;     // cycle of the first transfers after rst_n
    bit  junk_active = 1'b0;
    real edge_time [0:MAX_STIM-1];   // time of the clk edge that begins each traffic cycle

    function automatic logic [259:0] junk_line();
        logic [259:0] line;
        for (int w = 0; w < 9; w++) begin
            line[32 * w +: 32] = $urandom;
        end
        line[259:257] = 3'd0;
        line[256] = ($urandom_range(7, 0) == 0);
        return line;
    endfunction

    function automatic logic [259:0] extras_line();
        logic [259:0] line;
        line = junk_line();
        line[256] = 1'b1;
        line[255] = 1'b1;
        line[226] = 1'b1;
        for (int stream = 0; stream < 6; stream++) begin
            line[33 * stream + 32] = 1'b1;
        end
        return line;
    endfunction

    always @(posedge clk) begin
        logic [259:0] line;
        clk_count++;
        line = '0;
        if (replay_start == clk_count) begin
            replay_active = 1'b1;
            replay_index = 0;
        end
        if (replay_active) begin
            if (replay_index < num_stim) begin
                line = stim[replay_index];
            end
            traffic_cycle = replay_index;
            if (traffic_cycle < MAX_STIM) begin
                edge_time[traffic_cycle] = $realtime;
            end
            replay_index++;
        end else begin
            traffic_cycle = -1;
            if (keep_origin >= 0 && clk_count >= keep_origin && (clk_count - keep_origin) % 25 == 0) begin
                line[256] = 1'b1;
            end
            if (clk_count == extras_cycle) begin
                line = extras_line();
            end else if (junk_active) begin
                line = junk_line();
            end
        end
        bx_start <= line[256];
        seed1_valid <= line[255];
        seed1_data <= line[254:227];
        seed0_valid <= line[226];
        seed0_data <= line[225:198];
        hit_nbr3_valid <= line[197];
        hit_nbr3_data <= line[196:165];
        hit_nbr2_valid <= line[164];
        hit_nbr2_data <= line[163:132];
        hit_nbr1_valid <= line[131];
        hit_nbr1_data <= line[130:99];
        hit_own3_valid <= line[98];
        hit_own3_data <= line[97:66];
        hit_own2_valid <= line[65];
        hit_own2_data <= line[64:33];
        hit_own1_valid <= line[32];
        hit_own1_data <= line[31:0];
    end

    // TRACK CHECK
    bit  tracks_armed = 1'b0;   // the expected sequence of the running replay is being checked
    int  track_index = 0;
    int  track_cut = -1;        // clk cycle after which no track of the cut replay may leave
    int  latency = -1;          // block latency, fixed for the run
    int  latency_min = 1 << 30;
    int  latency_max = -1;
    int  rank0_cycle = -1;
    int  tracks_seen = 0;
    int  crossings_seen = 0;

    function automatic int expected_frame(int index);
        return int'(track_expect[index][142:111]);
    endfunction

    function automatic int expected_rank(int index);
        return int'(track_expect[index][110:107]);
    endfunction

    // Outputs are judged only once the power-up reset has acted.
    always @(negedge clk) begin
        if (clk_count >= TRACK_FLUSH) begin
            check_tracks();
        end
    end

    function automatic void check_tracks();
        bit due;
        if (trk_valid === 1'bx) begin
            fail("trk_valid is unknown");
        end
        if (track_cut >= 0 && clk_count > track_cut) begin
            if (trk_valid === 1'b1) begin
                fail($sformatf("track %h after rst_n", trk_data));
            end
            return;
        end
        if (tracks_armed && traffic_cycle >= 0 && check_either()) begin
            return;
        end
        if (!tracks_armed || track_index >= num_tracks || traffic_cycle < 0) begin
            if (trk_valid === 1'b1) begin
                fail($sformatf("track %h with none expected", trk_data));
            end
            return;
        end

        // a rank 0 track is due once the latency is known, a later rank in the cycle after the previous one
        due = 1'b0;
        if (expected_rank(track_index) != 0) begin
            due = (traffic_cycle == rank0_cycle + expected_rank(track_index));
        end else if (latency >= 0) begin
            due = (traffic_cycle == expected_frame(track_index) + latency);
        end

        if (trk_valid !== 1'b1) begin
            if (due && track_cut < 0) begin
                fail($sformatf("track %0d (frame cycle %0d, rank %0d) missing", track_index,
                     expected_frame(track_index), expected_rank(track_index)));
                skip_frame();
            end
            return;
        end

        if (trk_data !== track_expect[track_index][106:0]) begin
            fail($sformatf("track %0d (frame cycle %0d, rank %0d): %h, expected %h", track_index,
                 expected_frame(track_index), expected_rank(track_index), trk_data, track_expect[track_index][106:0]));
        end else begin
            tracks_seen++;
        end
        if (expected_rank(track_index) == 0) begin
            int this_latency;
            this_latency = traffic_cycle - expected_frame(track_index);
            rank0_cycle = traffic_cycle;
            crossings_seen++;
            if (latency < 0) begin
                latency = this_latency;
            end else if (this_latency != latency) begin
                fail($sformatf("frame cycle %0d: latency %0d, earlier crossings %0d", expected_frame(track_index),
                     this_latency, latency));
            end
            latency_min = (this_latency < latency_min) ? this_latency : latency_min;
            latency_max = (this_latency > latency_max) ? this_latency : latency_max;
        end else if (!due) begin
            fail($sformatf("track %0d (rank %0d) not in the cycle after rank %0d", track_index,
                 expected_rank(track_index), expected_rank(track_index) - 1));
        end
        track_index++;
    endfunction

    function automatic void skip_frame();
        int frame;
        frame = expected_frame(track_index);
        while (track_index < num_tracks && expected_frame(track_index) == frame) begin
            track_index++;
        end
    endfunction

    // RING
    typedef struct {
        logic [47:0] word;
        logic [47:0] answer;
        logic [47:0] mask;
        int          gate;       // traffic cycle a case request waits for, -1 for none
        int          outcome;
        bit          vanish;     // lost to a ring reset unless answered before it ends
        int          issued;     // ring cycle
        int          deadline;   // ring cycle by which it must be answered, -1 for none
        int          line;       // line in the case's ring files, -1 for the testbench's own
    } request_t;

    request_t case_queue[$];
    request_t bench_queue[$];
    request_t wait_queue[$];
    bit   case_hold = 1'b1;
    bit   ignore_ring = 1'b0;         // drive tagged words while ring_rst_n is low
    int   rst_fall_ring = -1;
    int   rst_rise_ring = -1000;
    int   ring_fall_ring = -1;
    int   responses_seen = 0;
    int   ring_latency = -1;          // ring cycles from request to response, measured
    logic [31:0] ignored_tag = 32'h7a00_0000;
    logic [31:0] tile_seeds_taken [0:7];

    function automatic request_t make_request(logic [47:0] word, logic [47:0] answer, logic [47:0] mask, int line);
        request_t r;
        r.word = word;
        r.answer = answer;
        r.mask = mask;
        r.gate = -1;
        r.outcome = EXACT;
        r.vanish = 1'b0;
        r.issued = -1;
        r.deadline = -1;
        r.line = line;
        return r;
    endfunction

    function automatic logic [47:0] ring_word(bit op, bit done, bit status, logic [3:0] node, logic [8:0] address, logic [31:0] data);
        return {op, done, status, node, address, data};
    endfunction

    function automatic void bench_read(logic [3:0] node, logic [8:0] address, logic [31:0] value);
        bench_queue.push_back(make_request(ring_word(1'b1, 1'b0, 1'b0, node, address, 32'($urandom)),
                                           ring_word(1'b1, 1'b1, 1'b0, 4'd0, address, value), '1, -1));
    endfunction

    // A write to a node past the last one travels the whole ring and comes back with its own data.
    function automatic void bench_probe();
        logic [31:0] tag;
        logic [3:0] node;
        tag = {8'h5c, 24'($urandom)};
        node = 4'($urandom_range(15, 9));
        bench_queue.push_back(make_request(ring_word(1'b0, 1'b0, 1'b0, node, 9'h000, tag),
                                           ring_word(1'b0, 1'b0, 1'b0, node - 4'd9, 9'h000, tag), '1, -1));
    endfunction

    function automatic void queue_case_requests(bit first, bit adjust);
        for (int i = 0; i < num_requests; i++) begin
            request_t r;
            int cycle;
            cycle = int'(ring_request[i][79:48]);
            if ((cycle == 0) == first) begin
                r = make_request(ring_request[i][47:0], ring_response[i], '1, i);
                r.gate = first ? -1 : cycle;
                if (adjust) begin
                    r.answer[31:0] = r.answer[31:0] + extras_count(ring_request[i][47:0]);
                end
                case_queue.push_back(r);
            end
        end
    endfunction

    function automatic bit answer_fits(request_t r, logic [47:0] response);
        bit exact;
        bit refused;
        exact = ((response ^ r.answer) & r.mask) == 48'd0;
        refused = response[46] && response[45] && response[47] == r.word[47] && response[40:32] == r.word[40:32];
        case (r.outcome)
            EXACT: return exact;
            ERROR_ALLOWED: return exact || refused;
            default: return refused;
        endcase
    endfunction

    // ring driver
    always @(posedge ring_clk) begin
        request_t r;
        bit issue;
        ring_count++;
        either_take();
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
        issue = 1'b0;
        if (ignore_ring) begin
            ignored_tag++;
            ring_in_valid <= 1'b1;
            ring_in_data <= ring_word(1'b0, 1'b0, 1'b0, 4'd12, 9'h000, ignored_tag);
        end else if (bench_queue.size() > 0) begin
            r = bench_queue.pop_front();
            issue = 1'b1;
        end else if (!case_hold && case_queue.size() > 0 && (case_queue[0].gate < 0 || traffic_cycle >= case_queue[0].gate)) begin
            r = case_queue.pop_front();
            issue = 1'b1;
        end
        if (issue) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= r.word;
            r.issued = ring_count;
            if (r.line >= 0) begin
                either_issue(r.line);
            end
            if (!rst_n) begin
                r.outcome = ERROR_REQUIRED;
            end else if (ring_count - rst_rise_ring <= RING_GRACE && r.outcome == EXACT) begin
                r.outcome = ERROR_ALLOWED;
            end
            wait_queue.push_back(r);
        end
    end

    // ring response check
    always @(negedge ring_clk) begin
        if (ring_count >= 3) begin
            check_ring();
        end
    end

    function automatic void check_ring();
        if (ring_out_valid === 1'bx) begin
            fail("ring_out_valid is unknown");
        end
        if (ring_fall_ring >= 0 && !ring_rst_n && ring_count >= ring_fall_ring + 3 && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid during ring_rst_n");
        end
        if (ring_out_valid === 1'b1) begin
            while (wait_queue.size() > 0 && wait_queue[0].vanish && !answer_fits(wait_queue[0], ring_out_data)) begin
                void'(wait_queue.pop_front());
            end
            if (wait_queue.size() == 0) begin
                fail($sformatf("ring response %h with no request", ring_out_data));
            end else begin
                request_t r;
                int fits;
                // a response that fits a later request means the earlier ones were lost
                fits = -1;
                foreach (wait_queue[i]) begin
                    if (fits < 0 && answer_fits(wait_queue[i], ring_out_data)) begin
                        fits = i;
                    end
                end
                for (int i = 0; i < fits; i++) begin
                    r = wait_queue.pop_front();
                    if (!r.vanish) begin
                        fail($sformatf("ring request %h (case line %0d) got no response", r.word, r.line));
                    end
                end
                r = wait_queue.pop_front();
                if (!answer_fits(r, ring_out_data)) begin
                    fail($sformatf("ring request %h (case line %0d): response %h, expected %h%s", r.word, r.line,
                         ring_out_data, r.answer, (r.outcome == ERROR_REQUIRED) ? " with error status" :
                         (r.outcome == ERROR_ALLOWED) ? " or error status" : ""));
                end else begin
                    responses_seen++;
                    if (ring_latency < 0 && r.outcome == EXACT) begin
                        ring_latency = ring_count - r.issued;
                    end
                    if (r.word[47] && r.word[40:32] == 9'h080 && r.word[44:41] >= 4'd1 && r.word[44:41] <= 4'd8) begin
                        tile_seeds_taken[r.word[44:41] - 4'd1] = ring_out_data[31:0];
                    end
                end
            end
        end
        if (wait_queue.size() > 0 && !wait_queue[0].vanish) begin
            if (ring_count - wait_queue[0].issued > RING_TIMEOUT
                || (wait_queue[0].deadline >= 0 && ring_count > wait_queue[0].deadline)) begin
                fail($sformatf("ring request %h (case line %0d) not answered in time", wait_queue[0].word, wait_queue[0].line));
                void'(wait_queue.pop_front());
            end
        end
    endfunction

    function automatic bit ring_idle();
        foreach (wait_queue[i]) begin
            if (!wait_queue[i].vanish) begin
                return 0;
            end
        end
        return bench_queue.size() == 0;
    endfunction

    task automatic wait_ring_idle();
        int start;
        start = ring_count;
        while (!ring_idle()) begin
            @(posedge ring_clk);
            if (ring_count - start > 4 * RING_TIMEOUT + 2 * MAX_REQUESTS) begin
                abort("ring requests never completed");
            end
        end
    endtask

    task automatic wait_case_requests();
        case_hold = 1'b0;
        while (case_queue.size() > 0 || !ring_idle()) begin
            @(posedge ring_clk);
        end
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // MINIMUM NEAR A JUDGING CYCLE
    // A case write of the minimum near cycle 81 of a seed frame F may reach F or only the
    // frame after it. The expected tracks hold F's tracks with the new minimum, then those
    // with the old one. The ring_clk edge that takes the write picks the set: at or before
    // t(F + 75) the new one, after t(F + 76) the old one, and in between whichever set the
    // tracks match. The tail's counter reads expect the new set and are moved for the old one.
    localparam int CHOICE_NONE = -1;
    localparam int CHOICE_NEW  = 0;
    localparam int CHOICE_OLD  = 1;

    real either_taken  [0:MAX_EITHER-1];   // time of the edge that took the write, -1 before
    int  either_issued [0:MAX_EITHER-1];   // ring cycle of the issue, -1 before
    int  either_choice [0:MAX_EITHER-1];
    bit  either_window [0:MAX_EITHER-1];   // taken inside the window of either landing
    bit  alive [0:1];
    int  either_active = -1;               // entry whose frame is being matched in the window

    function automatic int either_request(int e);
        return int'(either_entry[e][95:80]);
    endfunction

    function automatic int either_frame(int e);
        return int'(either_entry[e][79:48]);
    endfunction

    function automatic int either_first(int e);
        return int'(either_entry[e][47:32]);
    endfunction

    // tracks, duplicates removed and tracks below the minimum, for the new (0) or old (1) minimum
    function automatic int either_count(int e, int choice);
        return int'(either_entry[e][31 - 4 * choice -: 4]);
    endfunction

    function automatic int either_duplicates(int e, int choice);
        return int'(either_entry[e][23 - 4 * choice -: 4]);
    endfunction

    function automatic int either_below(int e, int choice);
        return int'(either_entry[e][15 - 4 * choice -: 4]);
    endfunction

    function automatic int either_start(int e, int choice);
        return either_first(e) + ((choice == CHOICE_OLD) ? either_count(e, CHOICE_NEW) : 0);
    endfunction

    function automatic void either_clear();
        for (int e = 0; e < num_either; e++) begin
            either_taken[e] = -1.0;
            either_issued[e] = -1;
            either_choice[e] = CHOICE_NONE;
            either_window[e] = 1'b0;
        end
        either_active = -1;
    endfunction

    function automatic void either_issue(int line);
        for (int e = 0; e < num_either; e++) begin
            if (either_request(e) == line) begin
                either_issued[e] = ring_count;
            end
        end
    endfunction

    // The write must be taken after the previous frame's window and at or before the next frame's.
    function automatic void either_take();
        for (int e = 0; e < num_either; e++) begin
            if (either_issued[e] >= 0 && either_taken[e] < 0.0 && ring_count == either_issued[e] + 1) begin
                int frame;
                frame = either_frame(e);
                either_taken[e] = $realtime;
                if (traffic_cycle < frame + 51 || (traffic_cycle == frame + 51 && $realtime <= edge_time[frame + 51])) begin
                    fail($sformatf("write of the minimum (case line %0d) taken before the window of frame cycle %0d - 25",
                         either_request(e), frame));
                end
                if (traffic_cycle > frame + 100 || (traffic_cycle == frame + 100 && $realtime > edge_time[frame + 100])) begin
                    fail($sformatf("write of the minimum (case line %0d) taken after the window of frame cycle %0d + 25",
                         either_request(e), frame));
                end
            end
        end
    endfunction

    function automatic int either_at(int index);
        for (int e = 0; e < num_either; e++) begin
            if (either_choice[e] == CHOICE_NONE && either_first(e) == index) begin
                return e;
            end
        end
        return -1;
    endfunction

    // The counter reads still to come expect the new set, so an old set moves them.
    function automatic void either_choose(int e, int choice);
        either_choice[e] = choice;
        if (choice == CHOICE_OLD) begin
            foreach (case_queue[i]) begin
                case_queue[i].answer[31:0] = case_queue[i].answer[31:0] + either_delta(case_queue[i], e);
            end
            foreach (wait_queue[i]) begin
                wait_queue[i].answer[31:0] = wait_queue[i].answer[31:0] + either_delta(wait_queue[i], e);
            end
        end
    endfunction

    function automatic logic [31:0] either_delta(request_t r, int e);
        if (r.line < 0 || !r.word[47] || r.word[44:41] != 4'd0) begin
            return 32'd0;
        end
        case (r.word[40:32])
            9'h023: return 32'(either_duplicates(e, CHOICE_OLD) - either_duplicates(e, CHOICE_NEW));
            9'h024: return 32'(either_count(e, CHOICE_OLD) - either_count(e, CHOICE_NEW));
            9'h025: return 32'(either_below(e, CHOICE_OLD) - either_below(e, CHOICE_NEW));
            default: return 32'd0;
        endcase
    endfunction

    // the lines of an old set after a new one was taken
    function automatic void either_skip();
        bit moved;
        moved = 1'b1;
        while (moved) begin
            moved = 1'b0;
            for (int e = 0; e < num_either; e++) begin
                if (either_choice[e] == CHOICE_NEW && either_count(e, CHOICE_OLD) > 0
                    && track_index == either_start(e, CHOICE_OLD)) begin
                    track_index += either_count(e, CHOICE_OLD);
                    moved = 1'b1;
                end
            end
        end
    endfunction

    // Returns 1 when it has judged the port in this cycle.
    function automatic bit check_either();
        int e;
        int frame;
        int step;
        int survivors;
        either_skip();
        if (either_active < 0) begin
            e = either_at(track_index);
            if (e < 0) begin
                return 0;
            end
            frame = either_frame(e);
            if (latency < 0) begin
                abort($sformatf("frame cycle %0d: its minimum is judged before any crossing gave the latency", frame));
            end
            if (traffic_cycle < frame + latency) begin
                if (trk_valid === 1'b1) begin
                    fail($sformatf("track %h before frame cycle %0d is due", trk_data, frame));
                end
                return 1;
            end
            if (either_taken[e] >= 0.0 && either_taken[e] <= edge_time[frame + 75]) begin
                either_choose(e, CHOICE_NEW);
                track_index = either_start(e, CHOICE_NEW);
                either_skip();
                return 0;
            end
            if (either_taken[e] < 0.0 || either_taken[e] > edge_time[frame + 76]) begin
                either_choose(e, CHOICE_OLD);
                track_index = either_start(e, CHOICE_OLD);
                return 0;
            end
            either_window[e] = 1'b1;
            either_active = e;
            alive[0] = 1'b1;
            alive[1] = 1'b1;
        end

        // inside the window: the sets that still match the port
        e = either_active;
        frame = either_frame(e);
        step = traffic_cycle - (frame + latency);
        survivors = 0;
        for (int choice = 0; choice < 2; choice++) begin
            if (alive[choice]) begin
                if (step < either_count(e, choice)) begin
                    alive[choice] = (trk_valid === 1'b1) && (trk_data === track_expect[either_start(e, choice) + step][106:0]);
                end else begin
                    alive[choice] = (trk_valid !== 1'b1);
                end
            end
            survivors += int'(alive[choice]);
        end
        if (trk_valid === 1'b1 && survivors > 0) begin
            tracks_seen++;
            if (step == 0) begin
                crossings_seen++;
                rank0_cycle = traffic_cycle;
                latency_min = (latency < latency_min) ? latency : latency_min;
                latency_max = (latency > latency_max) ? latency : latency_max;
            end
        end
        if (survivors == 0) begin
            fail($sformatf("frame cycle %0d, rank %0d: %s, which fits neither minimum", frame, step,
                 (trk_valid === 1'b1) ? $sformatf("track %h", trk_data) : "no track"));
            either_choose(e, CHOICE_NEW);
            track_index = either_first(e) + either_count(e, CHOICE_NEW) + either_count(e, CHOICE_OLD);
            either_active = -1;
        end else if (survivors == 1) begin
            int choice;
            choice = alive[0] ? CHOICE_NEW : CHOICE_OLD;
            either_choose(e, choice);
            rank0_cycle = frame + latency;
            track_index = either_start(e, choice) + ((step + 1 < either_count(e, choice)) ? step + 1 : either_count(e, choice));
            either_active = -1;
            $display("write of the minimum (case line %0d) taken %0.3f ns after the edge of frame cycle %0d + 75: frame sent the %s set",
                     either_request(e), either_taken[e] - edge_time[frame + 75], frame, alive[0] ? "new" : "old");
        end
        return 1;
    endfunction

    function automatic void either_report();
        int counts [0:3];
        counts = '{0, 0, 0, 0};
        for (int e = 0; e < num_either; e++) begin
            if (either_choice[e] == CHOICE_NONE) begin
                fail($sformatf("frame cycle %0d of the write of the minimum at case line %0d was never judged",
                     either_frame(e), either_request(e)));
            end else if (either_window[e]) begin
                counts[2 + either_choice[e]]++;
            end else begin
                counts[either_choice[e]]++;
            end
        end
        if (num_either > 0) begin
            $display("writes of the minimum near a judging cycle: %0d taken before the window, %0d after it, %0d inside it (%0d new, %0d old)",
                     counts[0], counts[1], counts[2] + counts[3], counts[2], counts[3]);
        end
    endfunction

    // RESETS
    // reset values of the tile tables, and the first transfers after rst_n
    function automatic logic [31:0] table_reset_value(logic [8:0] address);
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

    bit extras_done = 1'b0;

    // Counter values added by the first transfers after rst_n: a hit on every stream and a seed on both lanes in frame cycle 0.
    function automatic logic [31:0] extras_count(logic [47:0] request);
        logic [3:0] node;
        logic [8:0] address;
        node = request[44:41];
        address = request[40:32];
        if (!extras_done || !request[47]) begin
            return 0;
        end
        if (node == 0 && address >= 9'h010 && address <= 9'h015) begin
            return 1;
        end
        if (node == 0 && address == 9'h020) begin
            return 2;
        end
        if ((node == 1 || node == 5) && address == 9'h080) begin
            return 1;
        end
        return 0;
    endfunction

    // Asserting edges are kept away from clk edges so that the cycle of release is well defined.
    task automatic settle_off_clk_edge(real length);
        real phase;
        real half;
        half = period_ns / 2.0;
        phase = $realtime + length;
        phase = phase - $floor(phase / half) * half;
        if (phase < 0.06 || phase > period_ns / 2.0 - 0.06) begin
            #0.1;
        end
    endtask

    task automatic pulse_reset(bit compute, bit ring);
        int rise_cycle;
        settle_off_clk_edge(RESET_NS);
        if (compute) begin
            rst_n = 1'b0;
            rst_fall_ring = ring_count;
            foreach (wait_queue[i]) begin
                if (wait_queue[i].outcome == EXACT) begin
                    wait_queue[i].outcome = ERROR_ALLOWED;
                end
            end
            if (tracks_armed) begin
                track_cut = clk_count + TRACK_FLUSH;
            end
            keep_origin = -1;
            extras_cycle = -1;
            extras_done = 1'b0;
            junk_active = 1'b1;
            a_value = 32'd2;
            minimum_value = 32'd0;
            case_queue.delete();
        end
        if (ring) begin
            ring_rst_n = 1'b0;
            ring_fall_ring = ring_count;
            foreach (wait_queue[i]) begin
                wait_queue[i].vanish = 1'b1;
            end
            bench_queue.delete();
            ignore_ring = 1'b1;
        end
        if (compute && !ring) begin
            // requests while the compute side is in reset are refused
            #(2.0 * RING_PERIOD_NS);
            bench_read(4'd0, 9'h000, 32'd2);
            bench_read(4'd3, 9'h061, 32'd64);
            #(RESET_NS - 2.0 * RING_PERIOD_NS);
        end else if (ring) begin
            // a word on ring_in is sampled one ring cycle after it is driven, so the tagged words stop a cycle early
            #(RESET_NS - RING_PERIOD_NS);
            ignore_ring = 1'b0;
            #(RING_PERIOD_NS);
        end else begin
            #(RESET_NS);
        end
        if (compute) begin
            // the replay stops only now, so the ports see traffic all through the reset
            replay_active = 1'b0;
            replay_start = -1;
            rst_n = 1'b1;
            rst_rise_ring = ring_count;
            rise_cycle = clk_count;
            // a request on ring_in now is sampled after the rise
            foreach (wait_queue[i]) begin
                if (wait_queue[i].issued == ring_count && wait_queue[i].outcome == ERROR_REQUIRED) begin
                    wait_queue[i].outcome = ERROR_ALLOWED;
                end
            end
            foreach (wait_queue[i]) begin
                if (wait_queue[i].outcome != EXACT && wait_queue[i].deadline < 0 && wait_queue[i].issued <= rst_fall_ring) begin
                    wait_queue[i].deadline = ring_count + RING_GRACE;
                end
            end
            if (quality_case && !ring) begin
                quality_accesses(1'b1);
            end
        end
        if (ring) begin
            ring_rst_n = 1'b1;
            ignore_ring = 1'b0;
            // no request made before the reset may be answered after it
            for (int i = wait_queue.size() - 1; i >= 0; i--) begin
                if (wait_queue[i].vanish) begin
                    wait_queue.delete(i);
                end
            end
            // the first request in the first ring cycle after the reset
            if (quality_case) begin
                quality_accesses(compute);
            end
            bench_read(4'd0, 9'h000, compute ? 32'd2 : a_value);
            bench_probe();
        end
        if (compute) begin
            // junk until the synchronizer lets go, then the first transfers and a frame every 25 cycles
            extras_cycle = rise_cycle + ACCEPT_CYCLE;
            keep_origin = extras_cycle;
            wait (clk_count == extras_cycle);
            junk_active = 1'b0;
            extras_done = 1'b1;
            tracks_armed = 1'b0;
        end
    endtask

    // A reset that starts "offset" ring cycles after a probe request is issued.
    task automatic reset_during_transfer(bit compute, bit ring, int offset);
        int issued;
        bench_probe();
        while (bench_queue.size() > 0) begin
            @(posedge ring_clk);
        end
        issued = wait_queue[wait_queue.size() - 1].issued;
        while (ring_count < issued + offset) begin
            @(posedge ring_clk);
        end
        #(2.0 + real'($urandom_range(14000, 0)) / 1000.0);
        pulse_reset(compute, ring);
    endtask

    // Values that a full compute reset must leave: A, counters (the first transfers only), and every loaded table entry.
    task automatic read_back_reset_values(bit full);
        wait_ring_cycles(RING_GRACE + 2);
        bench_read(4'd0, 9'h000, 32'd2);
        if (quality_case) begin
            bench_read(4'd0, 9'h001, 32'd0);
            bench_read(4'd0, 9'h025, 32'd0);
        end
        for (int a = 9'h010; a <= 9'h024; a++) begin
            logic [47:0] request;
            request = ring_word(1'b1, 1'b0, 1'b0, 4'd0, 9'(a), 32'd0);
            if ((a >= 9'h010 && a <= 9'h015) || (a >= 9'h018 && a <= 9'h01d) || a >= 9'h020) begin
                if (full || a == 9'h010 || a == 9'h020 || a == 9'h022) begin
                    bench_read(4'd0, 9'(a), extras_count(request));
                end
            end
        end
        for (int tile = 0; tile < 8; tile++) begin
            for (int a = 9'h080; a <= 9'h082; a++) begin
                if (full || a == 9'h080) begin
                    bench_read(4'(tile + 1), 9'(a), extras_count(ring_word(1'b1, 1'b0, 1'b0, 4'(tile + 1), 9'(a), 32'd0)));
                end
            end
        end
        for (int i = 0; i < num_requests; i++) begin
            logic [47:0] word;
            word = ring_request[i][47:0];
            if (ring_request[i][79:48] == 0 && !word[47] && word[44:41] >= 1 && word[44:41] <= 8
                && (full || word[44:41] == 8)) begin
                bench_read(word[44:41], word[40:32], table_reset_value(word[40:32]));
            end
        end
        wait_ring_idle();
    endtask

    // A and the minimum as the case has set them, for reads after a ring reset alone
    logic [31:0] a_value = 32'd2;
    logic [31:0] minimum_value = 32'd0;

    always @(negedge ring_clk) begin
        if (ring_in_valid && ring_rst_n && rst_n && ring_in_data[47:41] == 7'b0000000 && ring_in_data[40:32] == 9'h000
            && ring_in_data[31:0] >= 1 && ring_in_data[31:0] <= 28) begin
            a_value = ring_in_data[31:0];
        end
        if (ring_in_valid && ring_rst_n && rst_n && ring_in_data[47:41] == 7'b0000000 && ring_in_data[40:32] == 9'h001
            && ring_in_data[31:0] <= 255) begin
            minimum_value = ring_in_data[31:0];
        end
    end

    // Both registers of the minimum, in turn first, right after a reset. After a ring reset
    // alone the below count moves with the traffic, so only the response's header is checked.
    bit quality_order = 1'b0;

    function automatic void quality_accesses(bit compute);
        logic [47:0] below_mask;
        below_mask = compute ? '1 : {16'hffff, 32'd0};
        quality_order = !quality_order;
        if (quality_order) begin
            bench_read(4'd0, 9'h001, compute ? 32'd0 : minimum_value);
        end
        bench_queue.push_back(make_request(ring_word(1'b1, 1'b0, 1'b0, 4'd0, 9'h025, 32'($urandom)),
                                           ring_word(1'b1, 1'b1, 1'b0, 4'd0, 9'h025, 32'd0), below_mask, -1));
        if (!quality_order) begin
            bench_read(4'd0, 9'h001, compute ? 32'd0 : minimum_value);
        end
    endfunction

    // A write to one tile's entry, then that entry read from every tile: only the addressed node may take it.
    task automatic check_ring_nodes();
        logic [8:0] candidates [0:4];
        logic [8:0] address;
        logic [3:0] node;
        bit written;
        candidates = '{9'h005, 9'h00f, 9'h015, 9'h00b, 9'h013};
        address = 9'h1ff;
        foreach (candidates[c]) begin
            written = 1'b0;
            for (int i = 0; i < num_requests; i++) begin
                if (!ring_request[i][47] && ring_request[i][44:41] != 0 && ring_request[i][40:32] == candidates[c]) begin
                    written = 1'b1;
                end
            end
            if (!written && address == 9'h1ff) begin
                address = candidates[c];
            end
        end
        if (address == 9'h1ff) begin
            fail("no table entry left that the case does not write");
            return;
        end
        node = 4'($urandom_range(8, 1));
        bench_queue.push_back(make_request(ring_word(1'b0, 1'b0, 1'b0, node, address, 32'h0000_02a5),
                                           ring_word(1'b0, 1'b1, 1'b0, 4'd0, address, 32'h0000_02a5), '1, -1));
        for (int tile = 1; tile <= 8; tile++) begin
            bench_read(4'(tile), address, (tile == node) ? 32'h0000_02a5 : table_reset_value(address));
        end
        wait_ring_idle();
    endtask

    // Every table entry of every tile takes a random word and gives back its own low bits.
    task automatic check_table_sweep();
        logic [31:0] written [1:8][0:9'h065];
        for (int tile = 1; tile <= 8; tile++) begin
            for (int a = 0; a < 9'h066; a++) begin
                if (table_reset_value(9'(a)) != 0) begin
                    written[tile][a] = $urandom;
                    bench_queue.push_back(make_request(ring_word(1'b0, 1'b0, 1'b0, 4'(tile), 9'(a), written[tile][a]),
                                                       ring_word(1'b0, 1'b1, 1'b0, 4'd0, 9'(a), written[tile][a]), '1, -1));
                end
            end
        end
        for (int tile = 1; tile <= 8; tile++) begin
            for (int a = 0; a < 9'h066; a++) begin
                if (table_reset_value(9'(a)) != 0) begin
                    bench_read(4'(tile), 9'(a), (a < 9'h018) ? {20'd0, written[tile][a][11:0]}
                                                               : {{14{written[tile][a][17]}}, written[tile][a][17:0]});
                end
            end
        end
        wait_ring_idle();
    endtask

    // TRAFFIC
    task automatic start_replay();
        int start;
        start = clk_count + 3;
        if (keep_origin >= 0) begin
            // keep the crossing counter's phase: line first_bx falls on a frame cycle 0
            while ((start + first_bx - keep_origin) % 25 != 0) begin
                start++;
            end
        end
        track_index = 0;
        track_cut = -1;
        either_clear();
        tracks_armed = 1'b1;
        replay_start = start;
        queue_case_requests(1'b0, extras_done);
        wait (clk_count >= start);
        keep_origin = -1;
    endtask

    task automatic load_tables();
        queue_case_requests(1'b1, 1'b0);
        wait_case_requests();
        case_hold = 1'b1;
    endtask

    task automatic wait_traffic(int cycle);
        while (traffic_cycle < cycle) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_replay_end();
        case_hold = 1'b0;
        wait_traffic(num_stim + 200);
        while (case_queue.size() > 0 || !ring_idle()) begin
            @(posedge ring_clk);
        end
        wait_traffic(traffic_cycle + 200);
    endtask

    // RUN
    int part_start = 0;         // clk cycle in which the running case's resets ended

    initial begin
        string then_name;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        bx_start = 1'b0;
        {hit_own1_valid, hit_own2_valid, hit_own3_valid, hit_nbr1_valid, hit_nbr2_valid, hit_nbr3_valid} = '0;
        {seed0_valid, seed1_valid} = '0;
        for (int i = 0; i < 8; i++) begin
            tile_seeds_taken[i] = '0;
        end

        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases/";
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "workload";
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "normal";
        end
        read_case();
        $display("case %s test %s: %0d cycles, %0d tracks, %0d ring requests", case_name, test_name,
                 num_stim, num_tracks, num_requests);

        if ($test$plusargs("then_test=") && !$test$plusargs("then=")) begin
            abort("+then_test needs +then");
        end

        // power-up from the random start state: both resets at the minimum length, the first request right after
        #(RESET_NS);
        release_resets();
        run_case();
        check_case();

        // second case
        if ($value$plusargs("then=%s", then_name) && errors == 0) begin
            restart_bench();
            case_name = then_name;
            if (!$value$plusargs("then_test=%s", test_name)) begin
                test_name = "normal";
            end
            read_case();
            $display("case %s test %s: %0d cycles, %0d tracks, %0d ring requests", case_name, test_name,
                     num_stim, num_tracks, num_requests);
            run_case();
            check_case();
        end
        finish_bench();
    end

    task automatic release_resets();
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        rst_rise_ring = ring_count;
    endtask

    task automatic run_case();
        bench_read(4'd0, 9'h000, 32'd2);
        wait_ring_idle();
        wait_ring_cycles(RING_GRACE);

        load_tables();
        start_replay();

        if (test_name == "normal") begin
            wait_replay_end();
            check_ring_nodes();
            if (case_base() == "table_writes") begin
                check_table_sweep();
            end
        end else if (test_name == "reset_ring") begin
            // ring_rst_n alone under traffic, from the cycle a request enters to the cycle its answer leaves
            wait_traffic(200);
            case_hold = 1'b1;
            for (int offset = 0; offset <= ring_latency + 1; offset++) begin
                if (case_queue.size() > 0 && traffic_cycle > case_queue[0].gate - 200) begin
                    fail($sformatf("ring reset sweep cut short at offset %0d by the case's requests", offset));
                    break;
                end
                reset_during_transfer(1'b0, 1'b1, offset);
                wait_ring_idle();
            end
            wait_replay_end();
        end else if (test_name == "reset_compute" || test_name == "reset_both") begin
            bit ring;
            ring = (test_name == "reset_both");
            if (first_bx != 0) begin
                abort("a reset test needs a case whose first line holds the first bx_start");
            end
            wait_traffic(num_stim / 3);
            case_hold = 1'b1;
            for (int offset = 0; offset <= ring_latency + 1; offset++) begin
                reset_during_transfer(1'b1, ring, offset);
                read_back_reset_values(offset == 0 || offset == ring_latency + 1);
            end
            load_tables();
            start_replay();
            wait_replay_end();
        end else begin
            abort({"unknown test ", test_name});
        end
    endtask

    // Both resets again, and the testbench back to its power-up state, so that the second case
    // starts as its own run would. The ports stay at zero, so no first transfers add to the counters.
    task automatic restart_bench();
        settle_off_clk_edge(RESET_NS);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rst_fall_ring = -1;
        ring_fall_ring = ring_count;

        tracks_armed = 1'b0;
        track_index = 0;
        track_cut = -1;
        latency = -1;
        latency_min = 1 << 30;
        latency_max = -1;
        rank0_cycle = -1;
        tracks_seen = 0;
        crossings_seen = 0;

        replay_active = 1'b0;
        replay_index = 0;
        replay_start = -1;
        keep_origin = -1;
        extras_cycle = -1;
        extras_done = 1'b0;
        junk_active = 1'b0;

        case_queue.delete();
        bench_queue.delete();
        wait_queue.delete();
        case_hold = 1'b1;
        ignore_ring = 1'b0;
        responses_seen = 0;
        ring_latency = -1;
        for (int i = 0; i < 8; i++) begin
            tile_seeds_taken[i] = '0;
        end
        a_value = 32'd2;
        minimum_value = 32'd0;
        quality_order = 1'b0;

        either_clear();

        #(RESET_NS);
        release_resets();
        part_start = clk_count;
    endtask

    // FINISH
    task automatic check_case();
        if (track_index < num_tracks) begin
            fail($sformatf("%0d of %0d expected tracks did not leave", num_tracks - track_index, num_tracks));
        end
        if (wait_queue.size() > 0) begin
            fail($sformatf("%0d ring requests unanswered", wait_queue.size()));
        end
        if (latency >= 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
            if (case_base() == "slots" || case_base() == "quality_workload") begin
                $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
            end
        end else if (num_tracks > 0) begin
            fail("no crossing sent a track");
        end
        if (case_base() == "workload" || case_base() == "quality_workload") begin
            report_seed_rate();
        end
        either_report();
        $display("tracks checked %0d over %0d crossings, ring responses checked %0d, ring latency %0d ring cycles",
                 tracks_seen, crossings_seen, responses_seen, ring_latency);
    endtask

    task automatic finish_bench();
        if (errors > 0) begin
            $display("BENCH FAIL (%0d errors)", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // Seeds offered in the slots of every frame against the tiles' seeds-taken counters read in the quiet tail.
    task automatic report_seed_rate();
        int offered;
        int first_frame;
        int last_frame;
        int taken;
        offered = 0;
        first_frame = -1;
        last_frame = -1;
        for (int i = first_bx; i >= 0 && i < num_stim; i++) begin
            int frame_cycle;
            frame_cycle = (i - first_bx) % 25;
            if (frame_cycle < 4 && (stim[i][226] || stim[i][255])) begin
                offered += int'(stim[i][226]) + int'(stim[i][255]);
                if (first_frame < 0) begin
                    first_frame = (i - first_bx) / 25;
                end
                last_frame = (i - first_bx) / 25;
            end
        end
        taken = 0;
        for (int t = 0; t < 8; t++) begin
            taken += int'(tile_seeds_taken[t]);
        end
        if (taken != offered) begin
            fail($sformatf("%0d seeds offered in the slots, %0d taken by the tiles", offered, taken));
        end
        if (last_frame >= 0) begin
            $display("seeds offered %0d, taken %0d, over %0d crossings", offered, taken, last_frame - first_frame + 1);
            $display("FIGURE seeds_per_crossing %0.3f", real'(taken) / real'(last_frame - first_frame + 1));
        end
    endtask

    // WATCHDOG
    always @(posedge clk) begin
        if (clk_count - part_start > 4 * num_stim + 200000) begin
            abort("watchdog: the run did not end");
        end
        if (errors > MAX_ERRORS) begin
            abort("too many errors");
        end
    end

    initial begin
        #20ms;
        abort("watchdog: the run did not end");
    end

endmodule
