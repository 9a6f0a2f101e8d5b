// Kalman track finder block: feeder, eight fitter tiles, merge unit and ring bridge.
module kf_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         bx_start,
    input  wire         hit_own1_valid,
    input  wire         hit_own2_valid,
    input  wire         hit_own3_valid,
    input  wire         hit_nbr1_valid,
    input  wire         hit_nbr2_valid,
    input  wire         hit_nbr3_valid,
    input  wire [31:0]  hit_own1_data,
    input  wire [31:0]  hit_own2_data,
    input  wire [31:0]  hit_own3_data,
    input  wire [31:0]  hit_nbr1_data,
    input  wire [31:0]  hit_nbr2_data,
    input  wire [31:0]  hit_nbr3_data,
    input  wire         seed0_valid,
    input  wire         seed1_valid,
    input  wire [27:0]  seed0_data,
    input  wire [27:0]  seed1_data,

    output wire         trk_valid,
    output wire [106:0] trk_data,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [96:0]  scan_in,             // 0..95 compute chains, 96 the ring_clk chain
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [96:0]  scan_out
);

    // RESET SYNCHRONIZERS
    wire compute_rst_n;
    wire ring_domain_rst_n;
    wire ring_rst_n_clk;

    kf_reset_sync u_compute_reset (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .reset_n     (compute_rst_n)
    );

    kf_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .reset_pin_n (ring_rst_n),
        .reset_n     (ring_domain_rst_n)
    );

    kf_reset_sync u_ring_reset_clk (
        .clk         (clk),
        .reset_pin_n (ring_rst_n),
        .reset_n     (ring_rst_n_clk)
    );

    // COMPUTE RESET DISTRIBUTION
    // The feeder takes the synchronized reset itself, so its ports follow rst_n
    // two cycles late. The other units get one register each, placed at the unit,
    // and leave reset a cycle after the feeder, before any data can reach them.
    reg  [7:0]   tile_rst_n;
    reg          merge_rst_n;
    reg          node_rst_n;
    reg          return_rst_n;

    always @(posedge clk) begin
        tile_rst_n <= {8{compute_rst_n}};
        merge_rst_n <= compute_rst_n;
        node_rst_n <= compute_rst_n;
        return_rst_n <= compute_rst_n;
    end

    // TILE CHAINS
    // Entry k feeds tile k from the west, entry k + 1 leaves it at the east.
    wire         chain_frame [0:8];
    wire [5:0]   chain_hit_valid [0:8];
    wire [17:0]  chain_hit_index [0:8];
    wire [191:0] chain_hit_data [0:8];
    wire         chain_seed_valid [0:8];
    wire [27:0]  chain_seed_data [0:8];
    wire         chain_track_valid [0:8];
    wire [106:0] chain_track_data [0:8];
    wire         chain_ring_valid [0:8];
    wire [47:0]  chain_ring_data [0:8];
    wire [95:0]  chain_scan [0:8];

    assign chain_track_valid[0] = 1'b0;
    assign chain_track_data[0] = 107'd0;

    // FEEDER
    wire [4:0]   a_value;
    wire [5:0]   hits_received;
    wire [5:0]   hits_dropped;
    wire [1:0]   seeds_received;
    wire [1:0]   seeds_ignored;
    wire         bx_mismatch;

    /* verilator lint_off PINCONNECTEMPTY */
    kf_feeder u_feeder (
        .clk              (clk),
        .rst_n            (compute_rst_n),
        .scan_en          (scan_en),
        .bx_start         (bx_start),
        .hit_own1_valid   (hit_own1_valid),
        .hit_own1_data    (hit_own1_data),
        .hit_own2_valid   (hit_own2_valid),
        .hit_own2_data    (hit_own2_data),
        .hit_own3_valid   (hit_own3_valid),
        .hit_own3_data    (hit_own3_data),
        .hit_nbr1_valid   (hit_nbr1_valid),
        .hit_nbr1_data    (hit_nbr1_data),
        .hit_nbr2_valid   (hit_nbr2_valid),
        .hit_nbr2_data    (hit_nbr2_data),
        .hit_nbr3_valid   (hit_nbr3_valid),
        .hit_nbr3_data    (hit_nbr3_data),
        .seed0_valid      (seed0_valid),
        .seed0_data       (seed0_data),
        .seed1_valid      (seed1_valid),
        .seed1_data       (seed1_data),
        .a_value          (a_value),
        .hin_frame        (chain_frame[0]),
        .hin_valid        (chain_hit_valid[0]),
        .hin_index        (chain_hit_index[0]),
        .hin_data         (chain_hit_data[0]),
        .sin_valid        (chain_seed_valid[0]),
        .sin_data         (chain_seed_data[0]),
        .hits_received    (hits_received),
        .hits_dropped     (hits_dropped),
        .seeds_received   (seeds_received),
        .seeds_ignored    (seeds_ignored),
        .bx_mismatch      (bx_mismatch),
        .frame_cycle_zero ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // FITTER TILES
    kf_tile u_tile0 (
        .clk            (clk),
        .rst_n          (tile_rst_n[0]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[0]),
        .hin_valid      (chain_hit_valid[0]),
        .hin_index      (chain_hit_index[0]),
        .hin_data       (chain_hit_data[0]),
        .hout_frame     (chain_frame[1]),
        .hout_valid     (chain_hit_valid[1]),
        .hout_index     (chain_hit_index[1]),
        .hout_data      (chain_hit_data[1]),
        .sin_valid      (chain_seed_valid[0]),
        .sin_data       (chain_seed_data[0]),
        .sout_valid     (chain_seed_valid[1]),
        .sout_data      (chain_seed_data[1]),
        .tin_valid      (chain_track_valid[0]),
        .tin_data       (chain_track_data[0]),
        .tout_valid     (chain_track_valid[1]),
        .tout_data      (chain_track_data[1]),
        .ring_in_valid  (chain_ring_valid[0]),
        .ring_in_data   (chain_ring_data[0]),
        .ring_out_valid (chain_ring_valid[1]),
        .ring_out_data  (chain_ring_data[1]),
        .scan_in        (chain_scan[0]),
        .scan_out       (chain_scan[1])
    );

    kf_tile u_tile1 (
        .clk            (clk),
        .rst_n          (tile_rst_n[1]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[1]),
        .hin_valid      (chain_hit_valid[1]),
        .hin_index      (chain_hit_index[1]),
        .hin_data       (chain_hit_data[1]),
        .hout_frame     (chain_frame[2]),
        .hout_valid     (chain_hit_valid[2]),
        .hout_index     (chain_hit_index[2]),
        .hout_data      (chain_hit_data[2]),
        .sin_valid      (chain_seed_valid[1]),
        .sin_data       (chain_seed_data[1]),
        .sout_valid     (chain_seed_valid[2]),
        .sout_data      (chain_seed_data[2]),
        .tin_valid      (chain_track_valid[1]),
        .tin_data       (chain_track_data[1]),
        .tout_valid     (chain_track_valid[2]),
        .tout_data      (chain_track_data[2]),
        .ring_in_valid  (chain_ring_valid[1]),
        .ring_in_data   (chain_ring_data[1]),
        .ring_out_valid (chain_ring_valid[2]),
        .ring_out_data  (chain_ring_data[2]),
        .scan_in        (chain_scan[1]),
        .scan_out       (chain_scan[2])
    );

    kf_tile u_tile2 (
        .clk            (clk),
        .rst_n          (tile_rst_n[2]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[2]),
        .hin_valid      (chain_hit_valid[2]),
        .hin_index      (chain_hit_index[2]),
        .hin_data       (chain_hit_data[2]),
        .hout_frame     (chain_frame[3]),
        .hout_valid     (chain_hit_valid[3]),
        .hout_index     (chain_hit_index[3]),
        .hout_data      (chain_hit_data[3]),
        .sin_valid      (chain_seed_valid[2]),
        .sin_data       (chain_seed_data[2]),
        .sout_valid     (chain_seed_valid[3]),
        .sout_data      (chain_seed_data[3]),
        .tin_valid      (chain_track_valid[2]),
        .tin_data       (chain_track_data[2]),
        .tout_valid     (chain_track_valid[3]),
        .tout_data      (chain_track_data[3]),
        .ring_in_valid  (chain_ring_valid[2]),
        .ring_in_data   (chain_ring_data[2]),
        .ring_out_valid (chain_ring_valid[3]),
        .ring_out_data  (chain_ring_data[3]),
        .scan_in        (chain_scan[2]),
        .scan_out       (chain_scan[3])
    );

    kf_tile u_tile3 (
        .clk            (clk),
        .rst_n          (tile_rst_n[3]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[3]),
        .hin_valid      (chain_hit_valid[3]),
        .hin_index      (chain_hit_index[3]),
        .hin_data       (chain_hit_data[3]),
        .hout_frame     (chain_frame[4]),
        .hout_valid     (chain_hit_valid[4]),
        .hout_index     (chain_hit_index[4]),
        .hout_data      (chain_hit_data[4]),
        .sin_valid      (chain_seed_valid[3]),
        .sin_data       (chain_seed_data[3]),
        .sout_valid     (chain_seed_valid[4]),
        .sout_data      (chain_seed_data[4]),
        .tin_valid      (chain_track_valid[3]),
        .tin_data       (chain_track_data[3]),
        .tout_valid     (chain_track_valid[4]),
        .tout_data      (chain_track_data[4]),
        .ring_in_valid  (chain_ring_valid[3]),
        .ring_in_data   (chain_ring_data[3]),
        .ring_out_valid (chain_ring_valid[4]),
        .ring_out_data  (chain_ring_data[4]),
        .scan_in        (chain_scan[3]),
        .scan_out       (chain_scan[4])
    );

    kf_tile u_tile4 (
        .clk            (clk),
        .rst_n          (tile_rst_n[4]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[4]),
        .hin_valid      (chain_hit_valid[4]),
        .hin_index      (chain_hit_index[4]),
        .hin_data       (chain_hit_data[4]),
        .hout_frame     (chain_frame[5]),
        .hout_valid     (chain_hit_valid[5]),
        .hout_index     (chain_hit_index[5]),
        .hout_data      (chain_hit_data[5]),
        .sin_valid      (chain_seed_valid[4]),
        .sin_data       (chain_seed_data[4]),
        .sout_valid     (chain_seed_valid[5]),
        .sout_data      (chain_seed_data[5]),
        .tin_valid      (chain_track_valid[4]),
        .tin_data       (chain_track_data[4]),
        .tout_valid     (chain_track_valid[5]),
        .tout_data      (chain_track_data[5]),
        .ring_in_valid  (chain_ring_valid[4]),
        .ring_in_data   (chain_ring_data[4]),
        .ring_out_valid (chain_ring_valid[5]),
        .ring_out_data  (chain_ring_data[5]),
        .scan_in        (chain_scan[4]),
        .scan_out       (chain_scan[5])
    );

    kf_tile u_tile5 (
        .clk            (clk),
        .rst_n          (tile_rst_n[5]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[5]),
        .hin_valid      (chain_hit_valid[5]),
        .hin_index      (chain_hit_index[5]),
        .hin_data       (chain_hit_data[5]),
        .hout_frame     (chain_frame[6]),
        .hout_valid     (chain_hit_valid[6]),
        .hout_index     (chain_hit_index[6]),
        .hout_data      (chain_hit_data[6]),
        .sin_valid      (chain_seed_valid[5]),
        .sin_data       (chain_seed_data[5]),
        .sout_valid     (chain_seed_valid[6]),
        .sout_data      (chain_seed_data[6]),
        .tin_valid      (chain_track_valid[5]),
        .tin_data       (chain_track_data[5]),
        .tout_valid     (chain_track_valid[6]),
        .tout_data      (chain_track_data[6]),
        .ring_in_valid  (chain_ring_valid[5]),
        .ring_in_data   (chain_ring_data[5]),
        .ring_out_valid (chain_ring_valid[6]),
        .ring_out_data  (chain_ring_data[6]),
        .scan_in        (chain_scan[5]),
        .scan_out       (chain_scan[6])
    );

    kf_tile u_tile6 (
        .clk            (clk),
        .rst_n          (tile_rst_n[6]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[6]),
        .hin_valid      (chain_hit_valid[6]),
        .hin_index      (chain_hit_index[6]),
        .hin_data       (chain_hit_data[6]),
        .hout_frame     (chain_frame[7]),
        .hout_valid     (chain_hit_valid[7]),
        .hout_index     (chain_hit_index[7]),
        .hout_data      (chain_hit_data[7]),
        .sin_valid      (chain_seed_valid[6]),
        .sin_data       (chain_seed_data[6]),
        .sout_valid     (chain_seed_valid[7]),
        .sout_data      (chain_seed_data[7]),
        .tin_valid      (chain_track_valid[6]),
        .tin_data       (chain_track_data[6]),
        .tout_valid     (chain_track_valid[7]),
        .tout_data      (chain_track_data[7]),
        .ring_in_valid  (chain_ring_valid[6]),
        .ring_in_data   (chain_ring_data[6]),
        .ring_out_valid (chain_ring_valid[7]),
        .ring_out_data  (chain_ring_data[7]),
        .scan_in        (chain_scan[6]),
        .scan_out       (chain_scan[7])
    );

    kf_tile u_tile7 (
        .clk            (clk),
        .rst_n          (tile_rst_n[7]),
        .scan_en        (scan_en),
        .hin_frame      (chain_frame[7]),
        .hin_valid      (chain_hit_valid[7]),
        .hin_index      (chain_hit_index[7]),
        .hin_data       (chain_hit_data[7]),
        .hout_frame     (chain_frame[8]),
        .hout_valid     (chain_hit_valid[8]),
        .hout_index     (chain_hit_index[8]),
        .hout_data      (chain_hit_data[8]),
        .sin_valid      (chain_seed_valid[7]),
        .sin_data       (chain_seed_data[7]),
        .sout_valid     (chain_seed_valid[8]),
        .sout_data      (chain_seed_data[8]),
        .tin_valid      (chain_track_valid[7]),
        .tin_data       (chain_track_data[7]),
        .tout_valid     (chain_track_valid[8]),
        .tout_data      (chain_track_data[8]),
        .ring_in_valid  (chain_ring_valid[7]),
        .ring_in_data   (chain_ring_data[7]),
        .ring_out_valid (chain_ring_valid[8]),
        .ring_out_data  (chain_ring_data[8]),
        .scan_in        (chain_scan[7]),
        .scan_out       (chain_scan[8])
    );

    // MERGE UNIT
    wire [2:0]   duplicates_removed;
    wire [7:0]   minimum_quality;
    wire         below_count;

    kf_merge u_merge (
        .clk                (clk),
        .rst_n              (merge_rst_n),
        .frame              (chain_frame[8]),
        .track_in_valid     (chain_track_valid[8]),
        .track_in_data      (chain_track_data[8]),
        .track_valid        (trk_valid),
        .track_data         (trk_data),
        .duplicates_removed (duplicates_removed),
        .minimum_quality    (minimum_quality),
        .below_count        (below_count)
    );

    // RING NODE 0
    wire         request_valid;
    wire [47:0]  request_data;

    kf_top_ring_node u_ring_node (
        .clk                (clk),
        .rst_n              (node_rst_n),
        .ring_in_valid      (request_valid),
        .ring_in_data       (request_data),
        .ring_out_valid     (chain_ring_valid[0]),
        .ring_out_data      (chain_ring_data[0]),
        .a_value            (a_value),
        .hits_received      (hits_received),
        .hits_dropped       (hits_dropped),
        .seeds_received     (seeds_received),
        .seeds_ignored      (seeds_ignored),
        .bx_mismatch        (bx_mismatch),
        .duplicates_removed (duplicates_removed),
        .track_sent         (trk_valid),
        .minimum_quality    (minimum_quality),
        .below_count        (below_count)
    );

    // RING RETURN
    // Four registers carry the ring from tile 7 back west along the band.
    reg  [3:0]   return_valid;
    reg  [47:0]  return_data [0:3];

    always @(posedge clk) begin
        if (!return_rst_n) begin
            return_valid <= 4'd0;
        end else begin
            return_valid <= {return_valid[2:0], chain_ring_valid[8]};
        end
    end

    always @(posedge clk) begin
        return_data[0] <= chain_ring_data[8];
        return_data[1] <= return_data[0];
        return_data[2] <= return_data[1];
        return_data[3] <= return_data[2];
    end

    // RING BRIDGE
    kf_ring_bridge u_ring_bridge (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_domain_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .clk                (clk),
        .compute_rst_n      (compute_rst_n),
        .ring_rst_n_clk     (ring_rst_n_clk),
        .request_valid      (request_valid),
        .request_data       (request_data),
        .response_valid     (return_valid[3]),
        .response_data      (return_data[3])
    );

    // SCAN
    // The flow stitches the top's own flops between tile 7 and scan_out, and the
    // ring_clk chain from scan_in[96], so both stay open here.
    assign chain_scan[0] = scan_in[95:0];
    assign scan_out = 97'd0;

endmodule
