// Input side of the track finder: hit buffers, seed queues and the feed to tile 0.
module kf_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         bx_start,
    input  wire         hit_own1_valid,
    input  wire [31:0]  hit_own1_data,
    input  wire         hit_own2_valid,
    input  wire [31:0]  hit_own2_data,
    input  wire         hit_own3_valid,
    input  wire [31:0]  hit_own3_data,
    input  wire         hit_nbr1_valid,
    input  wire [31:0]  hit_nbr1_data,
    input  wire         hit_nbr2_valid,
    input  wire [31:0]  hit_nbr2_data,
    input  wire         hit_nbr3_valid,
    input  wire [31:0]  hit_nbr3_data,
    input  wire         seed0_valid,
    input  wire [27:0]  seed0_data,
    input  wire         seed1_valid,
    input  wire [27:0]  seed1_data,
    input  wire [4:0]   a_value,

    output wire         hin_frame,
    output wire [5:0]   hin_valid,
    output wire [17:0]  hin_index,
    output wire [191:0] hin_data,
    output wire         sin_valid,
    output wire [27:0]  sin_data,

    output wire [5:0]   hits_received,   // own1, own2, own3, nbr1, nbr2, nbr3
    output wire [5:0]   hits_dropped,
    output reg  [1:0]   seeds_received,
    output reg  [1:0]   seeds_ignored,
    output reg          bx_mismatch,
    output reg          frame_cycle_zero
);

    `include "kf_tile_schedule.vh"

    // SCHEDULE
    // Cycles count from frame cycle 0 of the seed frame at the ports. A
    // register loaded while the input registers are in frame cycle c holds
    // its new value in cycle c + 2.
    localparam FRAME_LENGTH = 25;
    localparam OUTPUT_STAGES = 2;

    // The last seed slot is written in cycle 4 and read back in cycle 5, so
    // tile 7's seed is on the west pins of tile 0 in cycle OUTPUT_STAGES + 7.
    // Eight seeds later tile 0's marker is in its hit register.
    localparam MARKER_CYCLE = OUTPUT_STAGES + 16;

    localparam LAUNCH_CYCLE = 5;
    localparam READ_LATENCY = OUTPUT_STAGES + 3;   // memory read cycle to tile 0's hit register
    localparam READ_START_1 = MARKER_CYCLE + HIT_OFFSET_1 - READ_LATENCY;
    localparam READ_START_2 = MARKER_CYCLE + HIT_OFFSET_2 - READ_LATENCY;
    localparam READ_START_3 = MARKER_CYCLE + HIT_OFFSET_3 - READ_LATENCY;

    // A is taken from a_value in cycle 0 of the seed frame, and the crossing
    // to read is recorded two cycles later. The marker cycle would be too late
    // for station 1, whose first read can come two cycles after the marker.
    // A station picks the record of its seed frame by age, counted in frames.
    localparam RECORD_CYCLE = 2;
    localparam RECORD_AGE_1 = (READ_START_1 - 3 - RECORD_CYCLE) / FRAME_LENGTH;
    localparam RECORD_AGE_2 = (READ_START_2 - 3 - RECORD_CYCLE) / FRAME_LENGTH;
    localparam RECORD_AGE_3 = (READ_START_3 - 3 - RECORD_CYCLE) / FRAME_LENGTH;
    localparam HISTORY_DEPTH = RECORD_AGE_3 + 1;

    localparam [4:0] LAUNCH_TRIGGER = LAUNCH_CYCLE - 2;
    localparam [4:0] MARKER_TRIGGER = MARKER_CYCLE - OUTPUT_STAGES - 2;
    localparam [4:0] RECORD_TRIGGER = RECORD_CYCLE - 2;
    localparam [4:0] ZERO_TRIGGER = FRAME_LENGTH - 2;

    // INPUT REGISTERS
    reg         bx_start_in;
    reg [5:0]   hit_valid_in;
    reg [191:0] hit_data_in;
    reg [1:0]   seed_valid_in;
    reg [55:0]  seed_data_in;
    reg [4:0]   a_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            bx_start_in <= 1'b0;
            hit_valid_in <= 6'd0;
            seed_valid_in <= 2'd0;
        end else begin
            bx_start_in <= bx_start;
            hit_valid_in <= {hit_nbr3_valid, hit_nbr2_valid, hit_nbr1_valid, hit_own3_valid, hit_own2_valid, hit_own1_valid};
            seed_valid_in <= {seed1_valid, seed0_valid};
        end
    end

    always @(posedge clk) begin
        hit_data_in <= {hit_nbr3_data, hit_nbr2_data, hit_nbr1_data, hit_own3_data, hit_own2_data, hit_own1_data};
        seed_data_in <= {seed1_data, seed0_data};
        a_in <= a_value;
    end

    // CROSSING COUNTER
    wire       active;
    wire [4:0] frame_cycle;
    wire [4:0] crossing;
    wire [4:0] earlier_crossings;
    wire       first_cycle;
    wire       slot_cycle;
    wire       mismatch;

    kf_crossing_counter u_counter (
        .clk               (clk),
        .rst_n             (rst_n),
        .bx_start          (bx_start_in),
        .active            (active),
        .frame_cycle       (frame_cycle),
        .crossing          (crossing),
        .earlier_crossings (earlier_crossings),
        .first_cycle       (first_cycle),
        .slot_cycle        (slot_cycle),
        .mismatch          (mismatch)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            bx_mismatch <= 1'b0;
            frame_cycle_zero <= 1'b0;
        end else begin
            bx_mismatch <= mismatch;
            frame_cycle_zero <= active && frame_cycle == ZERO_TRIGGER;
        end
    end

    // CROSSING RECORDS
    // Record 0 is the newest seed frame. A crossing from before the start
    // has no hits, so its record is marked empty.
    reg [HISTORY_DEPTH-1:0]   history_valid;
    reg [5*HISTORY_DEPTH-1:0] history_crossing;

    wire record = active && frame_cycle == RECORD_TRIGGER;

    integer age;

    always @(posedge clk) begin
        if (!rst_n) begin
            history_valid <= {HISTORY_DEPTH{1'b0}};
        end else if (record) begin
            history_valid[0] <= earlier_crossings >= a_in;
            for (age = 1; age < HISTORY_DEPTH; age = age + 1) begin
                history_valid[age] <= history_valid[age - 1];
            end
        end
    end

    always @(posedge clk) begin
        if (record) begin
            history_crossing[4:0] <= crossing - a_in;
            for (age = 1; age < HISTORY_DEPTH; age = age + 1) begin
                history_crossing[5 * age +: 5] <= history_crossing[5 * (age - 1) +: 5];
            end
        end
    end

    // HIT COUNT TABLE
    reg         count_write;
    reg [4:0]   count_entry;
    wire [23:0] stream_counts;
    wire [14:0] station_entry;
    wire [23:0] station_counts;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_write <= 1'b0;
        end else begin
            count_write <= active;
        end
    end

    always @(posedge clk) begin
        count_entry <= crossing;
    end

    kf_hit_count_table u_count_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .write        (count_write),
        .write_entry  (count_entry),
        .write_counts (stream_counts),
        .read_entry   (station_entry),
        .read_counts  (station_counts)
    );

    // STATION READ WINDOWS
    // Own and neighbour buffers of a station are read together, index k in
    // the k-th cycle of an eight-cycle window, once a frame.
    wire [5:0]   read_request;
    wire [47:0]  read_address;
    wire [5:0]   pair_valid;
    wire [8:0]   pair_index;

    genvar station;
    genvar stream;

    generate
        for (station = 0; station < 3; station = station + 1) begin : gen_station
            localparam READ_START = (station == 0) ? READ_START_1 :
                                    (station == 1) ? READ_START_2 :
                                                     READ_START_3;
            localparam RECORD_AGE = (station == 0) ? RECORD_AGE_1 :
                                    (station == 1) ? RECORD_AGE_2 :
                                                     RECORD_AGE_3;
            localparam WINDOW_TRIGGER = (READ_START - 4) % FRAME_LENGTH;

            reg       window_on;
            reg [2:0] window_index;
            reg [4:0] window_crossing;
            reg [3:0] own_count;
            reg [3:0] neighbour_count;

            wire window_start = active && frame_cycle == WINDOW_TRIGGER[4:0];
            wire record_valid = history_valid[RECORD_AGE];

            assign station_entry[5 * station +: 5] = history_crossing[5 * RECORD_AGE +: 5];

            always @(posedge clk) begin
                if (!rst_n) begin
                    window_on <= 1'b0;
                    window_index <= 3'd0;
                    own_count <= 4'd0;
                    neighbour_count <= 4'd0;
                end else if (window_start) begin
                    window_on <= 1'b1;
                    window_index <= 3'd0;
                    own_count <= station_counts[8 * station +: 4] & {4{record_valid}};
                    neighbour_count <= station_counts[8 * station + 4 +: 4] & {4{record_valid}};
                end else if (window_on) begin
                    window_index <= window_index + 3'd1;
                    window_on <= window_index != 3'd7;
                end
            end

            always @(posedge clk) begin
                if (window_start) begin
                    window_crossing <= history_crossing[5 * RECORD_AGE +: 5];
                end
            end

            assign read_request[station] = window_on;
            assign read_request[station + 3] = window_on;
            assign read_address[8 * station +: 8] = {window_crossing, window_index};
            assign read_address[8 * (station + 3) +: 8] = {window_crossing, window_index};

            // Valid bits and index follow the memory word: read request
            // register, memory port register, memory output, read data register.
            reg [4:0] pair_stage1;
            reg [4:0] pair_stage2;
            reg [4:0] pair_stage3;
            reg [4:0] pair_stage4;

            wire own_valid = window_on && {1'b0, window_index} < own_count;
            wire neighbour_valid = window_on && {1'b0, window_index} < neighbour_count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pair_stage1 <= 5'd0;
                    pair_stage2 <= 5'd0;
                    pair_stage3 <= 5'd0;
                    pair_stage4 <= 5'd0;
                end else begin
                    pair_stage1 <= {neighbour_valid, own_valid, window_index};
                    pair_stage2 <= pair_stage1;
                    pair_stage3 <= pair_stage2;
                    pair_stage4 <= pair_stage3;
                end
            end

            assign pair_valid[2 * station +: 2] = pair_stage4[4:3];
            assign pair_index[3 * station +: 3] = pair_stage4[2:0];
        end
    endgenerate

    // HIT BUFFERS
    wire [191:0] buffer_data;

    generate
        for (stream = 0; stream < 6; stream = stream + 1) begin : gen_stream
            kf_hit_buffer u_buffer (
                .clk          (clk),
                .rst_n        (rst_n),
                .active       (active),
                .first_cycle  (first_cycle),
                .crossing     (crossing),
                .hit_valid    (hit_valid_in[stream]),
                .hit_data     (hit_data_in[32 * stream +: 32]),
                .read_request (read_request[stream]),
                .read_address (read_address[8 * stream +: 8]),
                .received     (hits_received[stream]),
                .dropped      (hits_dropped[stream]),
                .count        (stream_counts[4 * stream +: 4]),
                .read_data    (buffer_data[32 * stream +: 32])
            );
        end
    endgenerate

    // SEED QUEUES
    // Tile 7's seed (lane 1, slot 3) is launched first and tile 0's (lane 0,
    // slot 0) last, one a cycle.
    reg       launch;
    reg [2:0] launch_tile;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch <= 1'b0;
            launch_tile <= 3'd0;
        end else if (active && frame_cycle == LAUNCH_TRIGGER) begin
            launch <= 1'b1;
            launch_tile <= 3'd7;
        end else if (launch) begin
            launch_tile <= launch_tile - 3'd1;
            launch <= launch_tile != 3'd0;
        end
    end

    wire        slot_write = active & slot_cycle;
    wire [1:0]  lane_valid;
    wire [55:0] lane_seed;

    kf_seed_queue u_queue0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .slot_write     (slot_write),
        .write_slot     (frame_cycle[1:0]),
        .crossing       (crossing[3:0]),
        .seed_valid     (seed_valid_in[0]),
        .seed_data      (seed_data_in[27:0]),
        .read           (launch & ~launch_tile[2]),
        .read_slot      (launch_tile[1:0]),
        .seed_out_valid (lane_valid[0]),
        .seed_out       (lane_seed[27:0])
    );

    kf_seed_queue u_queue1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .slot_write     (slot_write),
        .write_slot     (frame_cycle[1:0]),
        .crossing       (crossing[3:0]),
        .seed_valid     (seed_valid_in[1]),
        .seed_data      (seed_data_in[55:28]),
        .read           (launch & launch_tile[2]),
        .read_slot      (launch_tile[1:0]),
        .seed_out_valid (lane_valid[1]),
        .seed_out       (lane_seed[55:28])
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            seeds_received <= 2'd0;
            seeds_ignored <= 2'd0;
        end else begin
            seeds_received <= {1'b0, seed_valid_in[0] & slot_write} + {1'b0, seed_valid_in[1] & slot_write};
            seeds_ignored <= {1'b0, seed_valid_in[0] & ~slot_write} + {1'b0, seed_valid_in[1] & ~slot_write};
        end
    end

    // FEED TO TILE 0
    // Hit slot 2*s + side carries station s, own (side 0) or neighbour
    // (side 1). An empty slot or seed is sent as zeros, so the hit and seed
    // registers of the tiles do not toggle on it.
    wire [5:0]   feed_hit_valid;
    wire [17:0]  feed_hit_index;
    wire [191:0] feed_hit_data;

    generate
        for (station = 0; station < 3; station = station + 1) begin : gen_slot
            wire own_valid = pair_valid[2 * station];
            wire neighbour_valid = pair_valid[2 * station + 1];

            assign feed_hit_valid[2 * station] = own_valid;
            assign feed_hit_valid[2 * station + 1] = neighbour_valid;
            assign feed_hit_index[6 * station +: 3] = pair_index[3 * station +: 3] & {3{own_valid}};
            assign feed_hit_index[6 * station + 3 +: 3] = pair_index[3 * station +: 3] & {3{neighbour_valid}};
            assign feed_hit_data[64 * station +: 32] = buffer_data[32 * station +: 32] & {32{own_valid}};
            assign feed_hit_data[64 * station + 32 +: 32] = buffer_data[32 * (station + 3) +: 32] & {32{neighbour_valid}};
        end
    endgenerate

    // Control bits (marker, hit valids, seed valid) are reset, data bits not.
    wire [7:0]   feed_control = {active && frame_cycle == MARKER_TRIGGER, feed_hit_valid, |lane_valid};
    wire [237:0] feed_payload = {feed_hit_index, feed_hit_data, lane_seed[27:0] | lane_seed[55:28]};

    reg [7:0]   control_stage [0:OUTPUT_STAGES-1];
    reg [237:0] payload_stage [0:OUTPUT_STAGES-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            control_stage[0] <= 8'd0;
        end else begin
            control_stage[0] <= feed_control;
        end
    end

    always @(posedge clk) begin
        payload_stage[0] <= feed_payload;
    end

    genvar stage;

    generate
        for (stage = 1; stage < OUTPUT_STAGES; stage = stage + 1) begin : gen_output
            always @(posedge clk) begin
                if (!rst_n) begin
                    control_stage[stage] <= 8'd0;
                end else begin
                    control_stage[stage] <= control_stage[stage - 1];
                end
            end

            always @(posedge clk) begin
                payload_stage[stage] <= payload_stage[stage - 1];
            end
        end
    endgenerate

    assign hin_frame = control_stage[OUTPUT_STAGES-1][7];
    assign hin_valid = control_stage[OUTPUT_STAGES-1][6:1];
    assign sin_valid = control_stage[OUTPUT_STAGES-1][0];
    assign hin_index = payload_stage[OUTPUT_STAGES-1][237:220];
    assign hin_data = payload_stage[OUTPUT_STAGES-1][219:28];
    assign sin_data = payload_stage[OUTPUT_STAGES-1][27:0];

endmodule
