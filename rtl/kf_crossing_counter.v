// Crossing counter started by the first bx_start after reset.
module kf_crossing_counter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bx_start,            // input register
    output wire       active,              // the input registers hold a word of a started crossing
    output reg  [4:0] frame_cycle,         // frame cycle of the input registers
    output reg  [4:0] crossing,            // crossing number modulo 32
    output reg  [4:0] earlier_crossings,   // crossings since the start, saturating at 31
    output reg        first_cycle,         // frame cycle 0
    output reg        slot_cycle,          // frame cycles 0 to 3
    output wire       mismatch
);

    reg running;

    wire last_cycle = frame_cycle == 5'd24;

    assign active = running | bx_start;

    // A bx_start off frame cycle 0, or frame cycle 0 without one
    assign mismatch = running & (bx_start ^ first_cycle);

    // FRAME CYCLE
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            frame_cycle <= 5'd0;
            crossing <= 5'd0;
            earlier_crossings <= 5'd0;
        end else if (active) begin
            running <= 1'b1;
            if (last_cycle) begin
                frame_cycle <= 5'd0;
                crossing <= crossing + 5'd1;
                if (earlier_crossings != 5'd31) begin
                    earlier_crossings <= earlier_crossings + 5'd1;
                end
            end else begin
                frame_cycle <= frame_cycle + 5'd1;
            end
        end
    end

    // Both flags stay set before the start, so that the word with the first
    // bx_start is taken as frame cycle 0.
    always @(posedge clk) begin
        if (!rst_n) begin
            first_cycle <= 1'b1;
            slot_cycle <= 1'b1;
        end else if (active) begin
            first_cycle <= last_cycle;
            slot_cycle <= last_cycle | (frame_cycle < 5'd3);
        end
    end

endmodule
