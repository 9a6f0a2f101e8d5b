// Chi-square pipeline of one hit: window check, squares, time weight and score.
module kf_core_hit (
    input  wire               clk,
    input  wire               take,         // the hit belongs to this station's stream
    input  wire               valid,
    input  wire        [31:0] data,
    input  wire signed [17:0] position,     // predicted p
    input  wire signed [17:0] time_pred,    // predicted time
    input  wire        [11:0] window_p,
    input  wire        [11:0] window_t,
    input  wire signed [17:0] rho,          // read two cycles after the hit
    output reg                in_window,    // one cycle after the hit
    output reg                scored,       // in_window, four cycles after the hit
    output reg  signed [23:0] score,
    output reg  signed [12:0] residual_p,
    output reg  signed [12:0] residual_t
);

    // RESIDUALS AND WINDOW
    // Only residuals inside the window are used later, and those fit 13 bits.
    wire signed [12:0] hit_position = data[31:19];
    wire signed [5:0]  hit_time = data[9:4];
    wire signed [16:0] measured_p = {hit_position, 4'd0};
    wire signed [7:0]  measured_t = {hit_time, 2'd0};
    wire signed [19:0] limit_p = {8'd0, window_p};
    wire signed [19:0] limit_t = {8'd0, window_t};

    wire signed [19:0] delta_p = measured_p - position;
    wire signed [19:0] delta_t = measured_t - time_pred;
    wire signed [19:0] upper_p = limit_p - measured_p + position;
    wire signed [19:0] lower_p = limit_p + measured_p - position;
    wire signed [19:0] upper_t = limit_t - measured_t + time_pred;
    wire signed [19:0] lower_t = limit_t + measured_t - time_pred;
    wire               in_window_next = take & valid & ~upper_p[19] & ~lower_p[19] & ~upper_t[19] & ~lower_t[19];

    reg signed [12:0] rp_1;
    reg signed [12:0] rt_1;

    always @(posedge clk) begin
        in_window <= in_window_next;
        rp_1 <= delta_p[12:0];
        rt_1 <= delta_t[12:0];
    end

    // SQUARES
    wire signed [25:0] square_p = rp_1 * rp_1;
    wire signed [25:0] square_t = rt_1 * rt_1;

    reg        in_window_2;
    reg [15:0] sp_2;
    reg [15:0] su_2;
    reg signed [12:0] rp_2;
    reg signed [12:0] rt_2;

    always @(posedge clk) begin
        in_window_2 <= in_window;
        sp_2 <= (|square_p[25:22]) ? 16'hffff : square_p[21:6];
        su_2 <= (|square_t[25:22]) ? 16'hffff : square_t[21:6];
        rp_2 <= rp_1;
        rt_2 <= rt_1;
    end

    // TIME WEIGHT, TWO HALF PRODUCTS
    wire signed [8:0] su_low = {1'b0, su_2[7:0]};
    wire signed [8:0] su_high = {1'b0, su_2[15:8]};

    reg        in_window_3;
    reg [15:0] sp_3;
    reg signed [26:0] weighted_low;
    reg signed [26:0] weighted_high;
    reg signed [12:0] rp_3;
    reg signed [12:0] rt_3;

    always @(posedge clk) begin
        in_window_3 <= in_window_2;
        sp_3 <= sp_2;
        weighted_low <= rho * su_low + 27'sd2048;
        weighted_high <= rho * su_high;
        rp_3 <= rp_2;
        rt_3 <= rt_2;
    end

    // ROUNDING, CLAMP AND SCORE
    wire signed [34:0] weighted = weighted_low + (weighted_high <<< 8);
    wire signed [22:0] time_part = weighted[34:12];
    wire               time_clamp = ~time_part[22] & (|time_part[21:16]);
    wire signed [22:0] time_clamped = time_part[22] ? 23'sd0 : time_clamp ? 23'sd65535 : time_part;

    always @(posedge clk) begin
        scored <= in_window_3;
        score <= $signed({8'd0, sp_3}) + time_clamped;
        residual_p <= rp_3;
        residual_t <= rt_3;
    end

endmodule
