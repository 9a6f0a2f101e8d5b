// Covariance prediction F P F^T plus process noise for the (q, p, b) block and vv.
module kf_core_predict (
    input  wire               clk,
    input  wire signed [17:0] qq,
    input  wire signed [17:0] qp,
    input  wire signed [17:0] qb,
    input  wire signed [17:0] pp,
    input  wire signed [17:0] pb,
    input  wire signed [17:0] bb,
    input  wire signed [17:0] vv,
    input  wire signed [17:0] noise_qq,
    input  wire signed [17:0] noise_pp,
    input  wire signed [17:0] noise_bb,
    input  wire signed [17:0] noise_vv,
    output wire signed [17:0] predicted_qq,
    output wire signed [17:0] predicted_qp,
    output wire signed [17:0] predicted_qb,
    output wire signed [17:0] predicted_pp,
    output wire signed [17:0] predicted_pb,
    output wire signed [17:0] predicted_bb,
    output wire signed [17:0] predicted_vv
);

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

    // STAGE 1: M = F P, and the q row of M F^T
    wire signed [19:0] sum_qp = qp + qb + (qq >>> 1);
    wire signed [19:0] sum_qb = qb + (qq >>> 2);
    wire signed [19:0] sum_pp = pp + pb + (qp >>> 1);
    wire signed [19:0] sum_pb = pb + bb + (qb >>> 1);
    wire signed [19:0] sum_bb = bb + (qb >>> 2);

    reg signed [17:0] stage1_qq;
    reg signed [17:0] stage1_qp;
    reg signed [17:0] stage1_qb;
    reg signed [17:0] stage1_pp;
    reg signed [17:0] stage1_pb;
    reg signed [17:0] stage1_bb;
    reg signed [17:0] stage1_vv;

    always @(posedge clk) begin
        stage1_qq <= qq;
        stage1_qp <= saturate(sum_qp);
        stage1_qb <= saturate(sum_qb);
        stage1_pp <= saturate(sum_pp);
        stage1_pb <= saturate(sum_pb);
        stage1_bb <= saturate(sum_bb);
        stage1_vv <= vv;
    end

    // STAGE 2: p and b rows of M F^T
    wire signed [19:0] sum2_pp = stage1_pp + stage1_pb + (stage1_qp >>> 1);
    wire signed [19:0] sum2_pb = stage1_pb + (stage1_qp >>> 2);
    wire signed [19:0] sum2_bb = stage1_bb + (stage1_qb >>> 2);

    reg signed [17:0] stage2_qq;
    reg signed [17:0] stage2_qp;
    reg signed [17:0] stage2_qb;
    reg signed [17:0] stage2_pp;
    reg signed [17:0] stage2_pb;
    reg signed [17:0] stage2_bb;
    reg signed [17:0] stage2_vv;

    always @(posedge clk) begin
        stage2_qq <= stage1_qq;
        stage2_qp <= stage1_qp;
        stage2_qb <= stage1_qb;
        stage2_pp <= saturate(sum2_pp);
        stage2_pb <= saturate(sum2_pb);
        stage2_bb <= saturate(sum2_bb);
        stage2_vv <= stage1_vv;
    end

    // PROCESS NOISE
    wire signed [19:0] noisy_qq = stage2_qq + noise_qq;
    wire signed [19:0] noisy_pp = stage2_pp + noise_pp;
    wire signed [19:0] noisy_bb = stage2_bb + noise_bb;
    wire signed [19:0] noisy_vv = stage2_vv + noise_vv;

    assign predicted_qq = saturate(noisy_qq);
    assign predicted_qp = stage2_qp;
    assign predicted_qb = stage2_qb;
    assign predicted_pp = saturate(noisy_pp);
    assign predicted_pb = stage2_pb;
    assign predicted_bb = saturate(noisy_bb);
    assign predicted_vv = saturate(noisy_vv);

endmodule
