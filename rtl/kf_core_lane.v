// Chi-square lane of one station: two hit pipelines, hit found and the chosen hit.
module kf_core_lane (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,         // first hit pair of the stream in the hit register
    input  wire               own_valid,
    input  wire        [2:0]  own_index,
    input  wire        [31:0] own_data,
    input  wire               neighbour_valid,
    input  wire        [2:0]  neighbour_index,
    input  wire        [31:0] neighbour_data,
    input  wire signed [17:0] position,
    input  wire signed [17:0] time_pred,
    input  wire        [11:0] window_p,
    input  wire        [11:0] window_t,
    input  wire signed [17:0] rho,
    output wire        [1:0]  window_hits,   // own and neighbour in the window, a cycle after the hit
    output reg                found,         // nine cycles after the first pair
    output reg                best_side,     // chosen hit, twelve cycles after the first pair
    output reg         [2:0]  best_index,
    output reg  signed [23:0] best_score,
    output reg  signed [12:0] best_rp,
    output reg  signed [12:0] best_rt
);

    // STREAM WINDOW
    reg [6:0] stream;
    wire      take = start | (|stream);

    always @(posedge clk) begin
        if (!rst_n) begin
            stream <= 7'd0;
        end else begin
            stream <= {stream[5:0], start};
        end
    end

    // Pipeline flags: [0] first pair, [1] pair of the stream
    reg [1:0] flags_1;
    reg [1:0] flags_2;
    reg [1:0] flags_3;
    reg [1:0] flags_4;
    reg [2:0] own_index_1;
    reg [2:0] own_index_2;
    reg [2:0] own_index_3;
    reg [2:0] own_index_4;
    reg [2:0] neighbour_index_1;
    reg [2:0] neighbour_index_2;
    reg [2:0] neighbour_index_3;
    reg [2:0] neighbour_index_4;

    always @(posedge clk) begin
        if (!rst_n) begin
            flags_1 <= 2'd0;
            flags_2 <= 2'd0;
            flags_3 <= 2'd0;
            flags_4 <= 2'd0;
        end else begin
            flags_1 <= {take, start};
            flags_2 <= flags_1;
            flags_3 <= flags_2;
            flags_4 <= flags_3;
        end
    end

    always @(posedge clk) begin
        own_index_1 <= own_index;
        own_index_2 <= own_index_1;
        own_index_3 <= own_index_2;
        own_index_4 <= own_index_3;
        neighbour_index_1 <= neighbour_index;
        neighbour_index_2 <= neighbour_index_1;
        neighbour_index_3 <= neighbour_index_2;
        neighbour_index_4 <= neighbour_index_3;
    end

    // HIT PIPELINES
    wire               own_in_window;
    wire               own_scored;
    wire signed [23:0] own_score;
    wire signed [12:0] own_rp;
    wire signed [12:0] own_rt;
    wire               neighbour_in_window;
    wire               neighbour_scored;
    wire signed [23:0] neighbour_score;
    wire signed [12:0] neighbour_rp;
    wire signed [12:0] neighbour_rt;

    kf_core_hit u_own (
        .clk        (clk),
        .take       (take),
        .valid      (own_valid),
        .data       (own_data),
        .position   (position),
        .time_pred  (time_pred),
        .window_p   (window_p),
        .window_t   (window_t),
        .rho        (rho),
        .in_window  (own_in_window),
        .scored     (own_scored),
        .score      (own_score),
        .residual_p (own_rp),
        .residual_t (own_rt)
    );

    kf_core_hit u_neighbour (
        .clk        (clk),
        .take       (take),
        .valid      (neighbour_valid),
        .data       (neighbour_data),
        .position   (position),
        .time_pred  (time_pred),
        .window_p   (window_p),
        .window_t   (window_t),
        .rho        (rho),
        .in_window  (neighbour_in_window),
        .scored     (neighbour_scored),
        .score      (neighbour_score),
        .residual_p (neighbour_rp),
        .residual_t (neighbour_rt)
    );

    assign window_hits = {neighbour_in_window, own_in_window};

    // HIT FOUND
    always @(posedge clk) begin
        if (flags_1[1]) begin
            found <= (found & ~flags_1[0]) | own_in_window | neighbour_in_window;
        end
    end

    // LOWEST SCORE, TIES TO THE LOWER REFERENCE
    // Keys are score, side, index; own and neighbour keys never tie, and
    // neither ties with a key kept from an earlier pair.
    reg               best_valid;
    wire signed [27:0] own_key = {own_score, 1'b0, own_index_4};
    wire signed [27:0] neighbour_key = {neighbour_score, 1'b1, neighbour_index_4};
    wire signed [27:0] best_key = {best_score, best_side, best_index};
    wire               keep = best_valid & ~flags_4[0];
    wire               own_below_neighbour = own_key < neighbour_key;
    wire               own_below_best = own_key < best_key;
    wire               neighbour_below_best = neighbour_key < best_key;
    wire               own_wins = own_scored & (~neighbour_scored | own_below_neighbour)
                                  & (~keep | own_below_best);
    wire               neighbour_wins = neighbour_scored & (~own_scored | ~own_below_neighbour)
                                        & (~keep | neighbour_below_best);

    always @(posedge clk) begin
        if (flags_4[1]) begin
            best_valid <= own_wins | neighbour_wins | keep;
        end
    end

    always @(posedge clk) begin
        if (flags_4[1] & own_wins) begin
            best_side <= 1'b0;
            best_index <= own_index_4;
            best_score <= own_score;
            best_rp <= own_rp;
            best_rt <= own_rt;
        end else if (flags_4[1] & neighbour_wins) begin
            best_side <= 1'b1;
            best_index <= neighbour_index_4;
            best_score <= neighbour_score;
            best_rp <= neighbour_rp;
            best_rt <= neighbour_rt;
        end
    end

endmodule
