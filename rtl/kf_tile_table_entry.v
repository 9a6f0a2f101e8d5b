// One ring-written table entry on its own gated clock.
module kf_tile_table_entry #(
    parameter             WIDTH = 12,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              write,
    input  wire [WIDTH-1:0]  write_data,
    output reg  [WIDTH-1:0]  value
);

    wire gated_clk;

    // The gate also opens while rst_n is low, because the reset is synchronous.
    kf_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= write_data;
        end
    end

endmodule
