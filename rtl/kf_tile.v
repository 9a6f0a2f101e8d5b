// Fitter tile: hit, seed, track and ring chains, ring tables and counters around the datapath.
module kf_tile (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           hin_frame,
    input  wire [5:0]     hin_valid,
    input  wire [17:0]    hin_index,
    input  wire [191:0]   hin_data,
    output reg            hout_frame,
    output reg  [5:0]     hout_valid,
    output reg  [17:0]    hout_index,
    output reg  [191:0]   hout_data,

    input  wire           sin_valid,
    input  wire [27:0]    sin_data,
    output reg            sout_valid,
    output reg  [27:0]    sout_data,

    input  wire           tin_valid,
    input  wire [106:0]   tin_data,
    output reg            tout_valid,
    output reg  [106:0]   tout_data,

    input  wire           ring_in_valid,
    input  wire [47:0]    ring_in_data,
    output wire           ring_out_valid,
    output wire [47:0]    ring_out_data,

    input  wire [95:0]    scan_in,
    output wire [95:0]    scan_out
);

    // HIT BUS
    always @(posedge clk) begin
        if (!rst_n) begin
            hout_frame <= 1'b0;
            hout_valid <= 6'd0;
        end else begin
            hout_frame <= hin_frame;
            hout_valid <= hin_valid;
        end
    end

    always @(posedge clk) begin
        hout_index <= hin_index;
        hout_data <= hin_data;
    end

    // SEED CHAIN
    reg          seed_in_valid;
    reg  [27:0]  seed_in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_in_valid <= 1'b0;
            sout_valid <= 1'b0;
        end else begin
            seed_in_valid <= sin_valid;
            sout_valid <= seed_in_valid;
        end
    end

    always @(posedge clk) begin
        seed_in_data <= sin_data;
        sout_data <= seed_in_data;
    end

    // DATAPATH
    wire [143:0]  win_p_table;
    wire [143:0]  win_t_table;
    wire [863:0]  noise_table;
    wire [53:0]   vp_table;
    wire [53:0]   vt_table;

    wire          core_track_valid;
    wire [106:0]  core_track_data;
    wire          seed_count;
    wire [2:0]    window_count;
    wire          track_count;

    kf_tile_core u_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .frame        (hout_frame),
        .hit_valid    (hout_valid),
        .hit_index    (hout_index),
        .hit_data     (hout_data),
        .seed_valid   (seed_in_valid),
        .seed_data    (seed_in_data),
        .win_p_table  (win_p_table),
        .win_t_table  (win_t_table),
        .noise_table  (noise_table),
        .vp_table     (vp_table),
        .vt_table     (vt_table),
        .track_valid  (core_track_valid),
        .track_data   (core_track_data),
        .seed_count   (seed_count),
        .window_count (window_count),
        .track_count  (track_count)
    );

    // TRACK CHAIN
    reg          track_in_valid;
    reg  [106:0] track_in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            track_in_valid <= 1'b0;
            tout_valid <= 1'b0;
        end else begin
            track_in_valid <= tin_valid;
            tout_valid <= core_track_valid | track_in_valid;
        end
    end

    // The tile's own track and a chain word never meet, because the chain
    // moves two registers a tile against one for the frame marker.
    always @(posedge clk) begin
        track_in_data <= tin_data;
        if (core_track_valid) begin
            tout_data <= core_track_data;
        end else begin
            tout_data <= track_in_data;
        end
    end

    // COUNTERS
    wire [31:0]  seeds_taken;
    wire [31:0]  hits_in_window;
    wire [31:0]  tracks_sent;

    kf_counter #(.STEP_WIDTH(1)) u_seed_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (seed_count),
        .count (seeds_taken)
    );

    kf_counter #(.STEP_WIDTH(3)) u_window_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (window_count),
        .count (hits_in_window)
    );

    kf_counter #(.STEP_WIDTH(1)) u_track_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (track_count),
        .count (tracks_sent)
    );

    // RING
    wire         table_write;
    wire [8:0]   table_address;
    wire [17:0]  table_data;

    kf_tile_ring_node u_ring_node (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .table_write    (table_write),
        .table_address  (table_address),
        .table_data     (table_data),
        .win_p_table    (win_p_table),
        .win_t_table    (win_t_table),
        .noise_table    (noise_table),
        .vp_table       (vp_table),
        .vt_table       (vt_table),
        .seeds_taken    (seeds_taken),
        .hits_in_window (hits_in_window),
        .tracks_sent    (tracks_sent)
    );

    kf_tile_tables u_tables (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (table_write),
        .write_address (table_address),
        .write_data    (table_data),
        .win_p_table   (win_p_table),
        .win_t_table   (win_t_table),
        .noise_table   (noise_table),
        .vp_table      (vp_table),
        .vt_table      (vt_table)
    );

    // SCAN
    // The layout flow stitches the chains and drives these pins.
    assign scan_out = 96'd0;

endmodule
