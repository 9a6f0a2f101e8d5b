// Minimum track quality at the merge unit's arrival register.
(* keep_hierarchy *)
module kf_quality_filter (
    input  wire       clk,
    input  wire       reset,                 // merge reset, active high
    input  wire [4:0] phase_n,               // frame phase, inverted
    input  wire       live_n,                // arrival window open, inverted
    input  wire       valid_next,            // arrival valid register input
    input  wire [7:0] quality,               // tile 7's track quality
    input  wire [7:0] minimum,               // node 0's minimum track quality
    output wire       valid_passed,          // arrival valid register input, below the minimum taken out
    output reg        below_count            // one track dropped a cycle earlier
);

`include "kf_tile_schedule.vh"

    // The released netlist holds the merge registers by their inverted outputs
    // only, so the ports take those and the patch needs no border inverters.
    localparam FRAME_CYCLES = 25;
    localparam [31:0] LOAD_SLOT = (TRACK_OFFSET + FRAME_CYCLES - 1) % FRAME_CYCLES;
    localparam [4:0] LOAD_PHASE = LOAD_SLOT[4:0];

    // FRAME MINIMUM
    // Loaded in the cycle before tile 7's first track of a seed frame, so that
    // all eight tracks of the frame meet one value.
    reg  [7:0] frame_minimum;

    always @(posedge clk) begin
        if (reset) begin
            frame_minimum <= 8'd0;
        end else if (~phase_n == LOAD_PHASE) begin
            frame_minimum <= minimum;
        end
    end

    // COMPARE
    wire       below;

    assign below = quality < frame_minimum;
    assign valid_passed = valid_next & ~below;

    // COUNT
    reg        arrival_below;

    always @(posedge clk) begin
        if (reset) begin
            arrival_below <= 1'b0;
            below_count <= 1'b0;
        end else begin
            arrival_below <= valid_next & below;
            below_count <= arrival_below & ~live_n;
        end
    end

endmodule
