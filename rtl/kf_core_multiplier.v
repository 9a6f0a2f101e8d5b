// Bank multiplier: registered operands, partial products, then rounding and saturation.
module kf_core_multiplier (
    input  wire               clk,
    input  wire signed [17:0] operand_a,
    input  wire signed [17:0] operand_b,
    input  wire               shift16,     // round at bit 16 instead of bit 12
    output reg  signed [17:0] product
);

    // OPERANDS
    reg signed [17:0] a;
    reg signed [17:0] b;
    reg               shift16_1;

    always @(posedge clk) begin
        a <= operand_a;
        b <= operand_b;
        shift16_1 <= shift16;
    end

    // PARTIAL PRODUCTS
    wire signed [9:0]  b_low = {1'b0, b[8:0]};
    wire signed [8:0]  b_high = b[17:9];
    wire signed [27:0] round_bit = shift16_1 ? 28'sd32768 : 28'sd2048;

    reg signed [27:0] partial_low;
    reg signed [26:0] partial_high;
    reg               shift16_2;

    always @(posedge clk) begin
        partial_low <= a * b_low + round_bit;
        partial_high <= a * b_high;
        shift16_2 <= shift16_1;
    end

    // SUM, SHIFT AND SATURATION
    wire signed [35:0] sum = {{8{partial_low[27]}}, partial_low} + {partial_high, 9'd0};
    wire signed [23:0] scaled = shift16_2 ? {{4{sum[35]}}, sum[35:16]} : sum[35:12];
    wire               above = ~scaled[23] & (|scaled[22:17]);
    wire               below = scaled[23] & ~(&scaled[22:17]);

    always @(posedge clk) begin
        if (above) begin
            product <= 18'sh1ffff;
        end else if (below) begin
            product <= 18'sh20000;
        end else begin
            product <= scaled[17:0];
        end
    end

endmodule
