// Valid-hit counts of the six streams for the last 32 crossings.
module kf_hit_count_table (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write,
    input  wire [4:0]  write_entry,
    input  wire [23:0] write_counts,     // stream i at [4*i +: 4]

    input  wire [14:0] read_entry,       // station s at [5*s +: 5]
    output wire [23:0] read_counts       // station s at [8*s +: 8] = {neighbour, own}
);

    wire [767:0] pairs;                  // station s, entry e at [256*s + 8*e +: 8]

    genvar entry;
    genvar station;

    // ENTRIES
    // Only the entry of the crossing being received is clocked.
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : gen_entry
            wire       entry_clk;
            reg [23:0] counts;

            kf_clock_gate u_gate (
                .clk       (clk),
                .enable    (write && write_entry == entry),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                counts <= write_counts;
            end

            for (station = 0; station < 3; station = station + 1) begin : gen_pair
                assign pairs[256 * station + 8 * entry +: 8] = {counts[4 * (station + 3) +: 4], counts[4 * station +: 4]};
            end
        end
    endgenerate

    // READ PORTS
    generate
        for (station = 0; station < 3; station = station + 1) begin : gen_read
            assign read_counts[8 * station +: 8] = pairs[256 * station + 8 * read_entry[5 * station +: 5] +: 8];
        end
    endgenerate

endmodule
