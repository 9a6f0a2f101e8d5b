// Window, process-noise and measurement-variance tables of a tile.
module kf_tile_tables (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           write_enable,
    input  wire [8:0]     write_address,
    input  wire [17:0]    write_data,

    output wire [143:0]   win_p_table,
    output wire [143:0]   win_t_table,
    output wire [863:0]   noise_table,
    output wire [53:0]    vp_table,
    output wire [53:0]    vt_table
);

    genvar entry;
    genvar station;

    // WINDOWS
    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : gen_window
            kf_tile_table_entry #(
                .WIDTH       (12),
                .RESET_VALUE (12'd1024)
            ) u_win_p (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .write      (write_enable && write_address == 2 * entry),
                .write_data (write_data[11:0]),
                .value      (win_p_table[12 * entry +: 12])
            );

            kf_tile_table_entry #(
                .WIDTH       (12),
                .RESET_VALUE (12'd64)
            ) u_win_t (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .write      (write_enable && write_address == 2 * entry + 1),
                .write_data (write_data[11:0]),
                .value      (win_t_table[12 * entry +: 12])
            );
        end
    endgenerate

    // PROCESS NOISE
    generate
        for (entry = 0; entry < 48; entry = entry + 1) begin : gen_noise
            localparam [17:0] NOISE_RESET = (entry % 4 == 1) ? 18'd64 :
                                            (entry % 4 == 2) ? 18'd32 :
                                                               18'd16;

            kf_tile_table_entry #(
                .WIDTH       (18),
                .RESET_VALUE (NOISE_RESET)
            ) u_noise (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .write      (write_enable && write_address == 9'h020 + entry),
                .write_data (write_data),
                .value      (noise_table[18 * entry +: 18])
            );
        end
    endgenerate

    // MEASUREMENT VARIANCES
    generate
        for (station = 0; station < 3; station = station + 1) begin : gen_variance
            kf_tile_table_entry #(
                .WIDTH       (18),
                .RESET_VALUE (18'd256)
            ) u_vp (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .write      (write_enable && write_address == 9'h060 + 2 * station),
                .write_data (write_data),
                .value      (vp_table[18 * station +: 18])
            );

            kf_tile_table_entry #(
                .WIDTH       (18),
                .RESET_VALUE (18'd64)
            ) u_vt (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .write      (write_enable && write_address == 9'h060 + 2 * station + 1),
                .write_data (write_data),
                .value      (vt_table[18 * station +: 18])
            );
        end
    endgenerate

endmodule
