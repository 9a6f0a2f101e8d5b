// Scan shift through the tile's chains on its final netlist.
`timescale 1ns / 1ps
module scan_tile_tb;

    wire clk;
    wire scan_en;
    wire [95:0] scan_in;
    wire [95:0] scan_out;

    scan_shift_check #(.CHAINS(96)) check (
        .clk(clk),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    kf_tile dut (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
