// Scan shift through the block's chains, tiles included, on the final netlists.
`timescale 1ns / 1ps
module scan_top_tb;

    wire clk;
    wire scan_en;
    wire [96:0] scan_in;
    wire [96:0] scan_out;

    scan_shift_check #(.CHAINS(97)) check (
        .clk(clk),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Both clocks shift at the same rate in scan mode.
    kf_top dut (
        .clk(clk),
        .ring_clk(clk),
        .rst_n(1'b1),
        .ring_rst_n(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
