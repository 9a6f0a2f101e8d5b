`timescale 1ns/1ps

module kf_reset_x_tb;

    localparam real CLK_PERIOD_NS  = 0.998;
    localparam real RING_PERIOD_NS = 20.0;
    localparam real RESET_NS       = 80.0;
    localparam int  RUN_CYCLES     = 600;

    // CLOCKS
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // DUT
    // Data inputs stay unknown whenever their valid bit is low, so nothing may depend on them.
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         bx_start = 1'b0;
    logic [5:0]   hit_valid = '0;
    logic [191:0] hit_data = 'x;
    logic [1:0]   seed_valid = '0;
    logic [55:0]  seed_data = 'x;
    logic         ring_in_valid = 1'b0;
    logic [47:0]  ring_in_data = 'x;
    wire          trk_valid;
    wire  [106:0] trk_data;
    wire          ring_out_valid;
    wire  [47:0]  ring_out_data;
    wire  [96:0]  scan_out;

    kf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bx_start       (bx_start),
        .hit_own1_valid (hit_valid[0]),
        .hit_own2_valid (hit_valid[1]),
        .hit_own3_valid (hit_valid[2]),
        .hit_nbr1_valid (hit_valid[3]),
        .hit_nbr2_valid (hit_valid[4]),
        .hit_nbr3_valid (hit_valid[5]),
        .hit_own1_data  (hit_data[31:0]),
        .hit_own2_data  (hit_data[63:32]),
        .hit_own3_data  (hit_data[95:64]),
        .hit_nbr1_data  (hit_data[127:96]),
        .hit_nbr2_data  (hit_data[159:128]),
        .hit_nbr3_data  (hit_data[191:160]),
        .seed0_valid    (seed_valid[0]),
        .seed1_valid    (seed_valid[1]),
        .seed0_data     (seed_data[27:0]),
        .seed1_data     (seed_data[55:28]),
        .trk_valid      (trk_valid),
        .trk_data       (trk_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (97'd0),
        .scan_out       (scan_out)
    );

    // TILE VALID OUTPUTS
    wire [7:0] tile_hit_frame = {dut.u_tile7.hout_frame, dut.u_tile6.hout_frame, dut.u_tile5.hout_frame, dut.u_tile4.hout_frame,
                                 dut.u_tile3.hout_frame, dut.u_tile2.hout_frame, dut.u_tile1.hout_frame, dut.u_tile0.hout_frame};
    wire [47:0] tile_hit_valid = {dut.u_tile7.hout_valid, dut.u_tile6.hout_valid, dut.u_tile5.hout_valid, dut.u_tile4.hout_valid,
                                  dut.u_tile3.hout_valid, dut.u_tile2.hout_valid, dut.u_tile1.hout_valid, dut.u_tile0.hout_valid};
    wire [7:0] tile_seed_valid = {dut.u_tile7.sout_valid, dut.u_tile6.sout_valid, dut.u_tile5.sout_valid, dut.u_tile4.sout_valid,
                                  dut.u_tile3.sout_valid, dut.u_tile2.sout_valid, dut.u_tile1.sout_valid, dut.u_tile0.sout_valid};
    wire [7:0] tile_track_valid = {dut.u_tile7.tout_valid, dut.u_tile6.tout_valid, dut.u_tile5.tout_valid, dut.u_tile4.tout_valid,
                                   dut.u_tile3.tout_valid, dut.u_tile2.tout_valid, dut.u_tile1.tout_valid, dut.u_tile0.tout_valid};
    wire [7:0] tile_ring_valid = {dut.u_tile7.ring_out_valid, dut.u_tile6.ring_out_valid, dut.u_tile5.ring_out_valid,
                                  dut.u_tile4.ring_out_valid, dut.u_tile3.ring_out_valid, dut.u_tile2.ring_out_valid,
                                  dut.u_tile1.ring_out_valid, dut.u_tile0.ring_out_valid};

    // CHECK
    int errors = 0;
    bit clk_checks = 1'b0;
    bit ring_checks = 1'b0;
    int cycle = 0;

    always @(negedge clk) begin
        cycle++;
        if (clk_checks) begin
            if ($isunknown(trk_valid) || $isunknown(tile_hit_frame) || $isunknown(tile_hit_valid)
                || $isunknown(tile_seed_valid) || $isunknown(tile_track_valid) || $isunknown(tile_ring_valid)) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR at %0.3f ns: unknown valid output: trk %b frame %b hit %h seed %b track %b ring %b", $realtime,
                             trk_valid, tile_hit_frame, tile_hit_valid, tile_seed_valid, tile_track_valid, tile_ring_valid);
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checks && $isunknown(ring_out_valid)) begin
            errors++;
            if (errors <= 10) begin
                $display("ERROR at %0.3f ns: ring_out_valid unknown", $realtime);
            end
        end
    end

    // STIMULUS
    // A few frames of traffic with valid seeds and hits, and ring reads, after both resets at the minimum length.
    initial begin
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // every valid register has seen the synchronized reset by now
        clk_checks = 1'b1;
        ring_checks = 1'b1;

        fork
            begin
                @(posedge clk);
                for (int c = 0; c < RUN_CYCLES; c++) begin
                    int frame_cycle;
                    frame_cycle = c % 25;
                    bx_start <= (frame_cycle == 0);
                    seed_valid <= (frame_cycle < 4 && c >= 50) ? 2'b11 : 2'b00;
                    seed_data <= (frame_cycle < 4 && c >= 50) ? {$urandom, $urandom} : 'x;
                    for (int stream = 0; stream < 6; stream++) begin
                        hit_valid[stream] <= (frame_cycle >= 5 && frame_cycle < 13);
                        hit_data[32 * stream +: 32] <= (frame_cycle >= 5 && frame_cycle < 13) ? $urandom : 'x;
                    end
                    @(posedge clk);
                end
                bx_start <= 1'b0;
                seed_valid <= '0;
                hit_valid <= '0;
                seed_data <= 'x;
                hit_data <= 'x;
            end
            begin
                for (int i = 0; i < 12; i++) begin
                    @(posedge ring_clk);
                    ring_in_valid <= 1'b1;
                    ring_in_data <= {1'b1, 2'b00, 4'(i % 10), 9'h080, 32'd0};
                    @(posedge ring_clk);
                    ring_in_valid <= 1'b0;
                    ring_in_data <= 'x;
                end
            end
        join

        repeat (200) @(posedge clk);
        if (errors > 0) begin
            $display("BENCH FAIL (%0d errors)", errors);
            $error("unknown control outputs after reset");
        end else begin
            $display("no unknown control output in %0d cycles after reset", cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #50us;
        $display("BENCH FAIL (watchdog)");
        $error("the run did not end");
        $finish;
    end

endmodule
