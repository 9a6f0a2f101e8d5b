// Wrapping 32-bit event counter.
module kf_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [STEP_WIDTH-1:0]  step,
    output reg  [31:0]            count
);

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= count + {{(32 - STEP_WIDTH){1'b0}}, step};
        end
    end

endmodule
