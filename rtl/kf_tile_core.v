// Station recursion of the fitter tile: shared multiplier bank, chi-square lanes and track.
module kf_tile_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         frame,
    input  wire [5:0]   hit_valid,
    input  wire [17:0]  hit_index,
    input  wire [191:0] hit_data,
    input  wire         seed_valid,
    input  wire [27:0]  seed_data,
    input  wire [143:0] win_p_table,
    input  wire [143:0] win_t_table,
    input  wire [863:0] noise_table,
    input  wire [53:0]  vp_table,
    input  wire [53:0]  vt_table,
    output reg          track_valid,
    output reg  [106:0] track_data,
    output reg          seed_count,
    output reg  [2:0]   window_count,
    output wire         track_count
);

`include "kf_tile_schedule.vh"

    // Bank products of one station, index 17 * station + product
    localparam KP_Q = 0;
    localparam KP_P = 1;
    localparam KP_B = 2;
    localparam PU_QQ = 3;
    localparam PU_QP = 4;
    localparam PU_QB = 5;
    localparam PU_PP = 6;
    localparam PU_PB = 7;
    localparam PU_BB = 8;
    localparam KT_V = 9;
    localparam PU_VV = 10;
    localparam RHO = 11;
    localparam X_Q = 12;
    localparam X_P = 13;
    localparam X_B = 14;
    localparam X_V = 15;
    localparam CHI2 = 16;
    localparam KINDS = 17;

    function signed [17:0] saturate;
        input signed [19:0] sum;
        begin
            if (~sum[19] & (sum[18] | sum[17])) begin
                saturate = 18'sh1ffff;
            end else if (sum[19] & ~(sum[18] & sum[17])) begin
                saturate = 18'sh20000;
            end else begin
                saturate = sum[17:0];
            end
        end
    endfunction

    // Station chi-square: min(4095, mulr result). It is negative only when a
    // covariance sum is, which takes negative table values.
    function signed [17:0] chi2_clamp;
        input signed [17:0] value;
        begin
            if (~value[17] & (|value[16:12])) begin
                chi2_clamp = 18'sd4095;
            end else begin
                chi2_clamp = value;
            end
        end
    endfunction

    // FRAME PHASE
    // Hit streams start only after the first marker, so that a stream begun by
    // the free-running phase before it never overlaps the first seed.
    reg  [4:0] phase_count;
    reg        synchronized;
    wire [4:0] phase = frame ? 5'd0 : phase_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_count <= 5'd0;
            synchronized <= 1'b0;
        end else begin
            if (phase == 5'd24) begin
                phase_count <= 5'd0;
            end else begin
                phase_count <= phase + 5'd1;
            end
            if (frame) begin
                synchronized <= 1'b1;
            end
        end
    end

    // SEED OF THE CYCLE BEFORE THE MARKER
    wire signed [10:0] input_bend = seed_data[14:4];
    wire        [10:0] input_magnitude = input_bend[10] ? -input_bend : input_bend;

    reg        seed_hold_valid;
    reg [23:0] seed_hold;          // position and bend
    reg [1:0]  bin_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_hold_valid <= 1'b0;
        end else begin
            seed_hold_valid <= seed_valid;
        end
    end

    // bin = min(3, |bend| >> 8); a bend of -1024 has magnitude 1024 and bin 3
    always @(posedge clk) begin
        seed_hold <= seed_data[27:4];
        bin_hold <= (input_bend == -11'sd1024) ? 2'd3 : input_magnitude[9:8];
    end

    wire signed [12:0] seed_position = seed_hold[23:11];
    wire signed [10:0] seed_bend = seed_hold[10:0];

    // TABLE SNAPSHOT AT THE MARKER
    // Station 1 noise is used in the marker cycle itself and is not kept.
    wire gated_clk_snapshot;
    wire gated_clk_table_2;
    wire gated_clk_table_3;

    kf_clock_gate u_gate_snapshot (
        .clk       (clk),
        .enable    (frame),
        .scan_en   (scan_en),
        .gated_clk (gated_clk_snapshot)
    );

    kf_clock_gate u_gate_table_2 (
        .clk       (clk),
        .enable    (phase == TABLE_PHASE[5 +: 5]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk_table_2)
    );

    kf_clock_gate u_gate_table_3 (
        .clk       (clk),
        .enable    (phase == TABLE_PHASE[10 +: 5]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk_table_3)
    );

    reg [35:0]  snapshot_win_p;    // 12 bits a station
    reg [35:0]  snapshot_win_t;
    reg [53:0]  snapshot_vp;       // 18 bits a station
    reg [53:0]  snapshot_vt;
    reg [143:0] snapshot_noise;    // stations 2 and 3, 18 bits a term qq, pp, bb, vv
    reg [131:0] table_2;           // win_p, win_t, vp, vt, noise of station 2
    reg [131:0] table_3;

    always @(posedge gated_clk_snapshot) begin : snapshot
        integer k;
        integer n;
        for (k = 0; k < 3; k = k + 1) begin
            snapshot_win_p[12*k +: 12] <= win_p_table[12*(4*k + bin_hold) +: 12];
            snapshot_win_t[12*k +: 12] <= win_t_table[12*(4*k + bin_hold) +: 12];
        end
        snapshot_vp <= vp_table;
        snapshot_vt <= vt_table;
        for (k = 0; k < 2; k = k + 1) begin
            for (n = 0; n < 4; n = n + 1) begin
                snapshot_noise[72*k + 18*n +: 18] <= noise_table[18*(4*(4*(k + 1) + bin_hold) + n) +: 18];
            end
        end
    end

    always @(posedge gated_clk_table_2) begin
        table_2 <= {snapshot_noise[71:0], snapshot_vt[35:18], snapshot_vp[35:18],
                    snapshot_win_t[23:12], snapshot_win_p[23:12]};
    end

    always @(posedge gated_clk_table_3) begin
        table_3 <= {snapshot_noise[143:72], snapshot_vt[53:36], snapshot_vp[53:36],
                    snapshot_win_t[35:24], snapshot_win_p[35:24]};
    end

    // Tables of each station as its seed sees them
    wire [35:0]  station_win_p = {table_3[11:0], table_2[11:0], snapshot_win_p[11:0]};
    wire [35:0]  station_win_t = {table_3[23:12], table_2[23:12], snapshot_win_t[11:0]};
    wire [53:0]  station_vp = {table_3[41:24], table_2[41:24], snapshot_vp[17:0]};
    wire [53:0]  station_vt = {table_3[59:42], table_2[59:42], snapshot_vt[17:0]};
    wire [215:0] station_noise = {table_3[131:60], table_2[131:60], 72'd0};

    // First station noise, live
    wire signed [17:0] first_noise_qq = noise_table[18*(4*bin_hold + 0) +: 18];
    wire signed [17:0] first_noise_pp = noise_table[18*(4*bin_hold + 1) +: 18];
    wire signed [17:0] first_noise_bb = noise_table[18*(4*bin_hold + 2) +: 18];
    wire signed [17:0] first_noise_vv = noise_table[18*(4*bin_hold + 3) +: 18];

    // BUSES BETWEEN STATIONS, BANK AND UNITS
    wire [18*3*KINDS-1:0] product_a;
    wire [18*3*KINDS-1:0] product_b;
    wire [18*3*KINDS-1:0] product_c;
    wire [18*NUM_MULT-1:0] product;
    wire [18*NUM_MULT-1:0] post;

    wire [53:0] sum_p_bus;
    wire [53:0] sum_t_bus;
    wire [17:0] reciprocal;
    wire [2:0]  found_bus;
    wire [5:0]  window_hits_bus;

    // cov_qq, cov_qp, cov_qb, cov_pp, cov_pb, cov_bb, cov_vv of each station, then the updated ones
    wire [126*3-1:0] cov_bus;
    wire [126*3-1:0] updated_bus;
    wire [72*3-1:0]  new_state_bus;    // q, p, b, v after the update
    wire [90*3-1:0]  state_bus;        // q, p, b, v, tpred predicted

    // Predicted covariance out of the shared predict unit
    wire signed [17:0] predicted_qq;
    wire signed [17:0] predicted_qp;
    wire signed [17:0] predicted_qb;
    wire signed [17:0] predicted_pp;
    wire signed [17:0] predicted_pb;
    wire signed [17:0] predicted_bb;
    wire signed [17:0] predicted_vv;

    // Chosen hit of each lane
    wire [2:0]  best_side_bus;
    wire [8:0]  best_index_bus;

    // STATION WORK AREAS
    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : station
            localparam BASE = KINDS * s;
            localparam [4:0] SP_AT = SP_PHASE[5*s +: 5];
            localparam [4:0] WP_AT = RECIP_SP_WRITE[5*s +: 5];
            localparam [4:0] WT_AT = RECIP_ST_WRITE[5*s +: 5];
            localparam [4:0] LANE_AT = LANE_PHASE[5*s +: 5];

            // predicted state and covariance
            reg  signed [17:0] state_q;
            reg  signed [17:0] state_p;
            reg  signed [17:0] state_b;
            wire signed [17:0] state_v;
            wire signed [17:0] state_tpred;
            reg  signed [17:0] cov_qq;
            wire signed [17:0] cov_qp;
            wire signed [17:0] cov_qb;
            reg  signed [17:0] cov_pp;
            wire signed [17:0] cov_pb;
            reg  signed [17:0] cov_bb;
            reg  signed [17:0] cov_vv;

            if (s == 0) begin : first
                wire signed [17:0] bend = seed_bend;
                wire signed [17:0] position = $signed({seed_position, 4'd0});
                wire signed [19:0] noisy_qq = 20'sd4096 + first_noise_qq;
                wire signed [19:0] noisy_pp = 20'sd6144 + first_noise_pp;
                wire signed [19:0] noisy_bb = 20'sd4352 + first_noise_bb;
                wire signed [19:0] noisy_vv = 20'sd2048 + first_noise_vv;
                wire               gated_clk_start;

                kf_clock_gate u_gate_start (
                    .clk       (clk),
                    .enable    (frame),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk_start)
                );

                // F applied to the seed state and the seed covariance
                always @(posedge gated_clk_start) begin
                    state_q <= bend <<< 2;
                    state_p <= position + (bend <<< 2) + (bend <<< 1);
                    state_b <= (bend <<< 2) + bend;
                    cov_qq <= saturate(noisy_qq);
                    cov_pp <= saturate(noisy_pp);
                    cov_bb <= saturate(noisy_bb);
                    cov_vv <= saturate(noisy_vv);
                end

                assign state_v = 18'sd4096;
                assign state_tpred = 18'sd0;
                assign cov_qp = 18'sd2048;
                assign cov_qb = 18'sd1024;
                assign cov_pb = 18'sd4608;
            end else begin : later
                localparam [4:0] STATE_AT = STATE_PHASE[5*s +: 5];
                localparam [4:0] COV_AT = PREDICT_WRITE[5*s +: 5];
                wire signed [17:0] last_q = new_state_bus[72*(s-1) +: 18];
                wire signed [17:0] last_p = new_state_bus[72*(s-1) + 18 +: 18];
                wire signed [17:0] last_b = new_state_bus[72*(s-1) + 36 +: 18];
                wire signed [17:0] last_v = new_state_bus[72*(s-1) + 54 +: 18];
                wire signed [19:0] next_p = last_p + last_b + (last_q >>> 1);
                wire signed [19:0] next_b = last_b + (last_q >>> 2);
                wire signed [18:0] time_offset = last_v - 19'sd4096;
                wire signed [18:0] time_scaled = time_offset >>> 4;
                reg  signed [17:0] state_v_reg;
                reg  signed [17:0] state_tpred_reg;
                reg  signed [17:0] cov_qp_reg;
                reg  signed [17:0] cov_qb_reg;
                reg  signed [17:0] cov_pb_reg;
                wire               gated_clk_state;
                wire               gated_clk_cov;

                kf_clock_gate u_gate_state (
                    .clk       (clk),
                    .enable    (phase == STATE_AT),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk_state)
                );

                kf_clock_gate u_gate_cov (
                    .clk       (clk),
                    .enable    (phase == COV_AT),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk_cov)
                );

                // state prediction from the previous station
                always @(posedge gated_clk_state) begin
                    state_q <= last_q;
                    state_p <= saturate(next_p);
                    state_b <= saturate(next_b);
                    state_v_reg <= last_v;
                    state_tpred_reg <= time_scaled[17:0];
                end

                always @(posedge gated_clk_cov) begin
                    cov_qq <= predicted_qq;
                    cov_qp_reg <= predicted_qp;
                    cov_qb_reg <= predicted_qb;
                    cov_pp <= predicted_pp;
                    cov_pb_reg <= predicted_pb;
                    cov_bb <= predicted_bb;
                    cov_vv <= predicted_vv;
                end

                assign state_v = state_v_reg;
                assign state_tpred = state_tpred_reg;
                assign cov_qp = cov_qp_reg;
                assign cov_qb = cov_qb_reg;
                assign cov_pb = cov_pb_reg;
            end

            assign cov_bus[126*s +: 126] = {cov_vv, cov_bb, cov_pb, cov_pp, cov_qb, cov_qp, cov_qq};
            assign state_bus[90*s +: 90] = {state_tpred, state_v, state_b, state_p, state_q};

            // Sp AND St
            wire signed [17:0] vp = station_vp[18*s +: 18];
            wire signed [17:0] vt = station_vt[18*s +: 18];
            wire signed [19:0] sum_p_next = cov_pp + vp;
            wire signed [19:0] sum_t_next = (cov_vv >>> 8) + vt;
            reg  signed [17:0] sum_p;
            reg  signed [17:0] sum_t;
            wire               gated_clk_sum;

            kf_clock_gate u_gate_sum (
                .clk       (clk),
                .enable    (phase == SP_AT),
                .scan_en   (scan_en),
                .gated_clk (gated_clk_sum)
            );

            always @(posedge gated_clk_sum) begin
                sum_p <= saturate(sum_p_next);
                sum_t <= saturate(sum_t_next);
            end

            assign sum_p_bus[18*s +: 18] = sum_p;
            assign sum_t_bus[18*s +: 18] = sum_t;

            // WEIGHTS
            reg  signed [17:0] weight_p;
            reg  signed [17:0] weight_t;
            wire               gated_clk_weight_p;
            wire               gated_clk_weight_t;

            kf_clock_gate u_gate_weight_p (
                .clk       (clk),
                .enable    (phase == WP_AT),
                .scan_en   (scan_en),
                .gated_clk (gated_clk_weight_p)
            );

            kf_clock_gate u_gate_weight_t (
                .clk       (clk),
                .enable    (phase == WT_AT),
                .scan_en   (scan_en),
                .gated_clk (gated_clk_weight_t)
            );

            always @(posedge gated_clk_weight_p) begin
                weight_p <= reciprocal;
            end

            always @(posedge gated_clk_weight_t) begin
                weight_t <= reciprocal;
            end

            // A weight is read from the reciprocal output in the cycle it is written.
            wire signed [17:0] weight_p_now = (phase == WP_AT) ? reciprocal : weight_p;
            wire signed [17:0] weight_t_now = (phase == WT_AT) ? reciprocal : weight_t;

            // BANK RESULTS
            // Each result register takes its product, or the post-add of it, in
            // the write phase of its product. The last station keeps no updated
            // covariance because no prediction follows it.
            reg signed [17:0] gain_q;
            reg signed [17:0] gain_p;
            reg signed [17:0] gain_b;
            reg signed [17:0] gain_v;
            reg signed [17:0] rho;

            wire [18*12-1:0] result;
            wire [11:0]      result_clk;
            genvar r;
            for (r = 0; r <= RHO; r = r + 1) begin : result_gate
                localparam KIND = r;
                localparam [4:0] AT = PRODUCT_WRITE[5*(BASE + KIND) +: 5];
                localparam MULT = PRODUCT_MULT[4*(BASE + KIND) +: 4];
                localparam FROM_POST = (KIND >= PU_QQ && KIND <= PU_BB) || KIND == PU_VV;

                if (PRODUCT_USED[BASE + KIND]) begin : used
                    kf_clock_gate u_gate (
                        .clk       (clk),
                        .enable    (phase == AT),
                        .scan_en   (scan_en),
                        .gated_clk (result_clk[r])
                    );

                    if (FROM_POST) begin : from_post
                        assign result[18*r +: 18] = post[18*MULT +: 18];
                    end else begin : from_product
                        assign result[18*r +: 18] = product[18*MULT +: 18];
                    end
                end else begin : unused
                    assign result_clk[r] = 1'b0;
                    assign result[18*r +: 18] = 18'd0;
                end
            end

            always @(posedge result_clk[KP_Q]) gain_q <= result[18*KP_Q +: 18];
            always @(posedge result_clk[KP_P]) gain_p <= result[18*KP_P +: 18];
            always @(posedge result_clk[KP_B]) gain_b <= result[18*KP_B +: 18];
            always @(posedge result_clk[KT_V]) gain_v <= result[18*KT_V +: 18];
            always @(posedge result_clk[RHO]) rho <= result[18*RHO +: 18];

            if (s < 2) begin : covariance_update
                reg signed [17:0] updated_qq;
                reg signed [17:0] updated_qp;
                reg signed [17:0] updated_qb;
                reg signed [17:0] updated_pp;
                reg signed [17:0] updated_pb;
                reg signed [17:0] updated_bb;
                reg signed [17:0] updated_vv;

                always @(posedge result_clk[PU_QQ]) updated_qq <= result[18*PU_QQ +: 18];
                always @(posedge result_clk[PU_QP]) updated_qp <= result[18*PU_QP +: 18];
                always @(posedge result_clk[PU_QB]) updated_qb <= result[18*PU_QB +: 18];
                always @(posedge result_clk[PU_PP]) updated_pp <= result[18*PU_PP +: 18];
                always @(posedge result_clk[PU_PB]) updated_pb <= result[18*PU_PB +: 18];
                always @(posedge result_clk[PU_BB]) updated_bb <= result[18*PU_BB +: 18];
                always @(posedge result_clk[PU_VV]) updated_vv <= result[18*PU_VV +: 18];

                assign updated_bus[126*s +: 126] = {updated_vv, updated_bb, updated_pb, updated_pp,
                                                    updated_qb, updated_qp, updated_qq};
            end else begin : no_covariance_update
                assign updated_bus[126*s +: 126] = 126'd0;
            end

            // CHI-SQUARE LANE
            wire signed [23:0] best_score;
            wire signed [12:0] best_rp;
            wire signed [12:0] best_rt;
            wire               found;

            kf_core_lane u_lane (
                .clk             (clk),
                .rst_n           (rst_n),
                .start           (synchronized & (phase == LANE_AT)),
                .own_valid       (hit_valid[2*s]),
                .own_index       (hit_index[6*s +: 3]),
                .own_data        (hit_data[64*s +: 32]),
                .neighbour_valid (hit_valid[2*s + 1]),
                .neighbour_index (hit_index[6*s + 3 +: 3]),
                .neighbour_data  (hit_data[64*s + 32 +: 32]),
                .position        (state_p),
                .time_pred       (state_tpred),
                .window_p        (station_win_p[12*s +: 12]),
                .window_t        (station_win_t[12*s +: 12]),
                .rho             (rho),
                .window_hits     (window_hits_bus[2*s +: 2]),
                .found           (found),
                .best_side       (best_side_bus[s]),
                .best_index      (best_index_bus[3*s +: 3]),
                .best_score      (best_score),
                .best_rp         (best_rp),
                .best_rt         (best_rt)
            );

            assign found_bus[s] = found;

            // Chi-square operand: min(score, 131071), and saturated below for negative weights
            wire signed [17:0] score_operand = (~best_score[23] & (|best_score[22:17])) ? 18'sh1ffff
                                             : (best_score[23] & ~(&best_score[22:17])) ? 18'sh20000
                                             : best_score[17:0];
            wire signed [17:0] rp_operand = best_rp;
            wire signed [17:0] rt_operand = best_rt;
            wire signed [17:0] weight_t_low = weight_t_now >>> 4;
            wire signed [17:0] cov_vv_low = cov_vv >>> 4;

            // STATE UPDATE
            // Stations 1 and 2 keep the updated state for the next prediction;
            // station 3 writes it straight into the track register.
            if (s < 2) begin : update
                localparam [4:0] NEW_AT = PRODUCT_WRITE[5*(BASE + X_Q) +: 5];
                reg signed [17:0] new_q;
                reg signed [17:0] new_p;
                reg signed [17:0] new_b;
                reg signed [17:0] new_v;
                wire              gated_clk_new;

                kf_clock_gate u_gate_new (
                    .clk       (clk),
                    .enable    (phase == NEW_AT),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk_new)
                );

                always @(posedge gated_clk_new) begin
                    new_q <= found ? post[18*PRODUCT_MULT[4*(BASE + X_Q) +: 4] +: 18] : state_q;
                    new_p <= found ? post[18*PRODUCT_MULT[4*(BASE + X_P) +: 4] +: 18] : state_p;
                    new_b <= found ? post[18*PRODUCT_MULT[4*(BASE + X_B) +: 4] +: 18] : state_b;
                    new_v <= found ? post[18*PRODUCT_MULT[4*(BASE + X_V) +: 4] +: 18] : state_v;
                end

                assign new_state_bus[72*s +: 72] = {new_v, new_b, new_p, new_q};
            end else begin : no_update
                assign new_state_bus[72*s +: 72] = 72'd0;
            end

            // BANK OPERANDS: a, b and the post-add operand c
            assign product_a[18*(BASE + KP_Q) +: 18] = cov_qp;
            assign product_b[18*(BASE + KP_Q) +: 18] = weight_p_now;
            assign product_c[18*(BASE + KP_Q) +: 18] = 18'd0;
            assign product_a[18*(BASE + KP_P) +: 18] = cov_pp;
            assign product_b[18*(BASE + KP_P) +: 18] = weight_p_now;
            assign product_c[18*(BASE + KP_P) +: 18] = 18'd0;
            assign product_a[18*(BASE + KP_B) +: 18] = cov_pb;
            assign product_b[18*(BASE + KP_B) +: 18] = weight_p_now;
            assign product_c[18*(BASE + KP_B) +: 18] = 18'd0;
            assign product_a[18*(BASE + PU_QQ) +: 18] = gain_q;
            assign product_b[18*(BASE + PU_QQ) +: 18] = cov_qp;
            assign product_c[18*(BASE + PU_QQ) +: 18] = cov_qq;
            assign product_a[18*(BASE + PU_QP) +: 18] = gain_q;
            assign product_b[18*(BASE + PU_QP) +: 18] = cov_pp;
            assign product_c[18*(BASE + PU_QP) +: 18] = cov_qp;
            assign product_a[18*(BASE + PU_QB) +: 18] = gain_q;
            assign product_b[18*(BASE + PU_QB) +: 18] = cov_pb;
            assign product_c[18*(BASE + PU_QB) +: 18] = cov_qb;
            assign product_a[18*(BASE + PU_PP) +: 18] = gain_p;
            assign product_b[18*(BASE + PU_PP) +: 18] = cov_pp;
            assign product_c[18*(BASE + PU_PP) +: 18] = cov_pp;
            assign product_a[18*(BASE + PU_PB) +: 18] = gain_p;
            assign product_b[18*(BASE + PU_PB) +: 18] = cov_pb;
            assign product_c[18*(BASE + PU_PB) +: 18] = cov_pb;
            assign product_a[18*(BASE + PU_BB) +: 18] = gain_b;
            assign product_b[18*(BASE + PU_BB) +: 18] = cov_pb;
            assign product_c[18*(BASE + PU_BB) +: 18] = cov_bb;
            assign product_a[18*(BASE + KT_V) +: 18] = cov_vv;
            assign product_b[18*(BASE + KT_V) +: 18] = weight_t_low;
            assign product_c[18*(BASE + KT_V) +: 18] = 18'd0;
            assign product_a[18*(BASE + PU_VV) +: 18] = gain_v;
            assign product_b[18*(BASE + PU_VV) +: 18] = cov_vv_low;
            assign product_c[18*(BASE + PU_VV) +: 18] = cov_vv;
            assign product_a[18*(BASE + RHO) +: 18] = weight_t_now;
            assign product_b[18*(BASE + RHO) +: 18] = sum_p;
            assign product_c[18*(BASE + RHO) +: 18] = 18'd0;
            assign product_a[18*(BASE + X_Q) +: 18] = gain_q;
            assign product_b[18*(BASE + X_Q) +: 18] = rp_operand;
            assign product_c[18*(BASE + X_Q) +: 18] = state_q;
            assign product_a[18*(BASE + X_P) +: 18] = gain_p;
            assign product_b[18*(BASE + X_P) +: 18] = rp_operand;
            assign product_c[18*(BASE + X_P) +: 18] = state_p;
            assign product_a[18*(BASE + X_B) +: 18] = gain_b;
            assign product_b[18*(BASE + X_B) +: 18] = rp_operand;
            assign product_c[18*(BASE + X_B) +: 18] = state_b;
            assign product_a[18*(BASE + X_V) +: 18] = gain_v;
            assign product_b[18*(BASE + X_V) +: 18] = rt_operand;
            assign product_c[18*(BASE + X_V) +: 18] = state_v;
            assign product_a[18*(BASE + CHI2) +: 18] = score_operand;
            assign product_b[18*(BASE + CHI2) +: 18] = weight_p_now;
            assign product_c[18*(BASE + CHI2) +: 18] = 18'd0;
        end
    endgenerate

    // MULTIPLIER BANK
    // Each multiplier sees only the operands that the schedule gives it: the
    // product selects below reduce to the products placed on that multiplier.
    genvar m;
    generate
        for (m = 0; m < NUM_MULT; m = m + 1) begin : bank
            reg signed [17:0] select_a;
            reg signed [17:0] select_b;
            reg               select_shift16;
            reg signed [17:0] post_c;
            reg               post_subtract;
            integer           k;

            always @(*) begin
                select_a = 18'd0;
                select_b = 18'd0;
                select_shift16 = 1'b0;
                for (k = 0; k < 3 * KINDS; k = k + 1) begin
                    if (PRODUCT_USED[k] && PRODUCT_MULT[4*k +: 4] == m && phase == PRODUCT_PHASE[5*k +: 5]) begin
                        select_a = select_a | product_a[18*k +: 18];
                        select_b = select_b | product_b[18*k +: 18];
                        select_shift16 = select_shift16 | (k % KINDS == CHI2);
                    end
                end
            end

            always @(*) begin
                post_c = 18'd0;
                post_subtract = 1'b0;
                for (k = 0; k < 3 * KINDS; k = k + 1) begin
                    if (PRODUCT_USED[k] && PRODUCT_MULT[4*k +: 4] == m && phase == PRODUCT_WRITE[5*k +: 5]) begin
                        if ((k % KINDS >= PU_QQ && k % KINDS <= PU_BB) || k % KINDS == PU_VV) begin
                            post_c = post_c | product_c[18*k +: 18];
                            post_subtract = 1'b1;
                        end
                        if (k % KINDS >= X_Q && k % KINDS <= X_V) begin
                            post_c = post_c | product_c[18*k +: 18];
                        end
                    end
                end
            end

            wire signed [17:0] result;

            kf_core_multiplier u_multiplier (
                .clk       (clk),
                .operand_a (select_a),
                .operand_b (select_b),
                .shift16   (select_shift16),
                .product   (result)
            );

            // POST-ADD: covariance update c - product, state update c + product
            wire signed [19:0] post_sum = post_subtract ? post_c - result : post_c + result;

            assign product[18*m +: 18] = result;
            assign post[18*m +: 18] = saturate(post_sum);
        end
    endgenerate

    // SHARED RECIPROCAL
    reg signed [17:0] reciprocal_in;

    always @(*) begin : reciprocal_select
        integer k;
        reciprocal_in = 18'd0;
        for (k = 0; k < 3; k = k + 1) begin
            if (phase == RECIP_SP_PHASE[5*k +: 5]) begin
                reciprocal_in = reciprocal_in | sum_p_bus[18*k +: 18];
            end
            if (phase == RECIP_ST_PHASE[5*k +: 5]) begin
                reciprocal_in = reciprocal_in | sum_t_bus[18*k +: 18];
            end
        end
    end

    kf_core_recip u_recip (
        .clk        (clk),
        .value      (reciprocal_in),
        .reciprocal (reciprocal)
    );

    // SHARED COVARIANCE PREDICTION
    // Input: the updated covariance of the last station if it found a hit, else
    // its predicted one. Noise of the station predicted for, two cycles later.
    reg signed [17:0] predict_in [0:6];
    reg signed [17:0] predict_noise [0:3];

    always @(*) begin : predict_select
        integer k;
        integer n;
        for (n = 0; n < 7; n = n + 1) begin
            predict_in[n] = 18'd0;
        end
        for (k = 1; k < 3; k = k + 1) begin
            if (phase == PREDICT_PHASE[5*k +: 5]) begin
                for (n = 0; n < 7; n = n + 1) begin
                    predict_in[n] = predict_in[n] | (found_bus[k-1] ? updated_bus[126*(k-1) + 18*n +: 18]
                                                                     : cov_bus[126*(k-1) + 18*n +: 18]);
                end
            end
        end
    end

    always @(*) begin : noise_select
        integer k;
        integer n;
        for (n = 0; n < 4; n = n + 1) begin
            predict_noise[n] = 18'd0;
        end
        for (k = 1; k < 3; k = k + 1) begin
            if (phase == PREDICT_WRITE[5*k +: 5]) begin
                for (n = 0; n < 4; n = n + 1) begin
                    predict_noise[n] = predict_noise[n] | station_noise[72*k + 18*n +: 18];
                end
            end
        end
    end

    kf_core_predict u_predict (
        .clk          (clk),
        .qq           (predict_in[0]),
        .qp           (predict_in[1]),
        .qb           (predict_in[2]),
        .pp           (predict_in[3]),
        .pb           (predict_in[4]),
        .bb           (predict_in[5]),
        .vv           (predict_in[6]),
        .noise_qq     (predict_noise[0]),
        .noise_pp     (predict_noise[1]),
        .noise_bb     (predict_noise[2]),
        .noise_vv     (predict_noise[3]),
        .predicted_qq (predicted_qq),
        .predicted_qp (predicted_qp),
        .predicted_qb (predicted_qb),
        .predicted_pp (predicted_pp),
        .predicted_pb (predicted_pb),
        .predicted_bb (predicted_bb),
        .predicted_vv (predicted_vv)
    );

    // SEED CONTEXT
    // Valid bit, hit references and chi-square sum move from station to station
    // with the seed.
    localparam [4:0] CONTEXT_2_AT = CONTEXT_PHASE[5 +: 5];
    localparam [4:0] CONTEXT_3_AT = CONTEXT_PHASE[10 +: 5];
    localparam CHI2_MULT_1 = PRODUCT_MULT[4*(CHI2) +: 4];
    localparam CHI2_MULT_2 = PRODUCT_MULT[4*(KINDS + CHI2) +: 4];
    localparam CHI2_MULT_3 = PRODUCT_MULT[4*(2*KINDS + CHI2) +: 4];

    wire [4:0]  reference_1 = found_bus[0] ? {1'b1, best_side_bus[0], best_index_bus[2:0]} : 5'd0;
    wire [4:0]  reference_2 = found_bus[1] ? {1'b1, best_side_bus[1], best_index_bus[5:3]} : 5'd0;
    wire [4:0]  reference_3 = found_bus[2] ? {1'b1, best_side_bus[2], best_index_bus[8:6]} : 5'd0;
    wire signed [17:0] station_chi2_1 = found_bus[0] ? chi2_clamp(product[18*CHI2_MULT_1 +: 18]) : 18'sd0;
    wire signed [17:0] station_chi2_2 = found_bus[1] ? chi2_clamp(product[18*CHI2_MULT_2 +: 18]) : 18'sd0;
    wire signed [17:0] station_chi2_3 = found_bus[2] ? chi2_clamp(product[18*CHI2_MULT_3 +: 18]) : 18'sd0;

    reg        context_1_valid;
    reg        context_2_valid;
    reg        context_3_valid;
    reg        [4:0]  context_2_reference_1;
    reg signed [17:0] context_2_chi2;
    reg        [4:0]  context_3_reference_1;
    reg        [4:0]  context_3_reference_2;
    reg signed [18:0] context_3_chi2;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_1_valid <= 1'b0;
            context_2_valid <= 1'b0;
            context_3_valid <= 1'b0;
        end else begin
            if (frame) begin
                context_1_valid <= seed_hold_valid;
            end else if (phase_count == 5'd0) begin
                context_1_valid <= 1'b0;
            end
            if (phase == CONTEXT_2_AT) begin
                context_2_valid <= context_1_valid;
            end
            if (phase == CONTEXT_3_AT) begin
                context_3_valid <= context_2_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (phase == CONTEXT_2_AT) begin
            context_2_reference_1 <= reference_1;
            context_2_chi2 <= station_chi2_1;
        end
        if (phase == CONTEXT_3_AT) begin
            context_3_reference_1 <= context_2_reference_1;
            context_3_reference_2 <= reference_2;
            context_3_chi2 <= context_2_chi2 + station_chi2_2;
        end
    end

    // TRACK
    localparam X_Q_MULT = PRODUCT_MULT[4*(2*KINDS + X_Q) +: 4];
    localparam X_P_MULT = PRODUCT_MULT[4*(2*KINDS + X_P) +: 4];
    localparam X_B_MULT = PRODUCT_MULT[4*(2*KINDS + X_B) +: 4];
    localparam X_V_MULT = PRODUCT_MULT[4*(2*KINDS + X_V) +: 4];

    wire signed [19:0] chi2_sum = context_3_chi2 + station_chi2_3;
    wire        [11:0] chi2_total = (~chi2_sum[19] & (|chi2_sum[18:12])) ? 12'hfff : chi2_sum[11:0];
    wire [5:0]  chi2_grade = (|chi2_total[11:10]) ? 6'd63 : chi2_total[9:4];
    wire [1:0]  hit_count = context_3_reference_1[4] + context_3_reference_2[4] + found_bus[2];
    wire [89:0] last_state = state_bus[180 +: 90];
    wire [17:0] track_q = found_bus[2] ? post[18*X_Q_MULT +: 18] : last_state[0 +: 18];
    wire [17:0] track_p = found_bus[2] ? post[18*X_P_MULT +: 18] : last_state[18 +: 18];
    wire [17:0] track_b = found_bus[2] ? post[18*X_B_MULT +: 18] : last_state[36 +: 18];
    wire [17:0] track_v = found_bus[2] ? post[18*X_V_MULT +: 18] : last_state[54 +: 18];
    wire        gated_clk_track;

    kf_clock_gate u_gate_track (
        .clk       (clk),
        .enable    (phase == TRACK_PHASE),
        .scan_en   (scan_en),
        .gated_clk (gated_clk_track)
    );

    always @(posedge gated_clk_track) begin
        track_data <= {hit_count, ~chi2_grade, track_q, track_p, track_b, track_v, chi2_total,
                       reference_3, context_3_reference_2, context_3_reference_1};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            track_valid <= 1'b0;
        end else begin
            track_valid <= (phase == TRACK_PHASE) & context_3_valid & hit_count[1];
        end
    end

    // COUNTER INCREMENTS
    wire [2:0] lane_valid = {context_3_valid, context_2_valid, context_1_valid};
    reg  [2:0] window_sum;

    always @(*) begin : window_add
        integer k;
        window_sum = 3'd0;
        for (k = 0; k < 3; k = k + 1) begin
            window_sum = window_sum + (window_hits_bus[2*k] & lane_valid[k])
                                    + (window_hits_bus[2*k + 1] & lane_valid[k]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_count <= 1'b0;
            window_count <= 3'd0;
        end else begin
            seed_count <= frame & seed_hold_valid;
            window_count <= window_sum;
        end
    end

    assign track_count = track_valid;

endmodule
