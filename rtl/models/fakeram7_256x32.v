// Simulation model of the kit's 256x32 SRAM macro: a write replaces the word, a read returns the old word.
module fakeram7_256x32 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0] addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
