diff -ruN a/rtl/kf_merge.v b/rtl/kf_merge.v
--- a/rtl/kf_merge.v
+++ b/rtl/kf_merge.v
@@ -7,7 +7,9 @@
     input  wire [106:0] track_in_data,
     output reg          track_valid,
     output reg  [106:0] track_data,
-    output reg  [2:0]   duplicates_removed
+    output reg  [2:0]   duplicates_removed,
+    input  wire [7:0]   minimum_quality,
+    output wire         below_count
 );
 
 `include "kf_tile_schedule.vh"
@@ -56,9 +58,7 @@
         if (!rst_n) begin
             arrival_live <= 1'b0;
             arrival_slot <= 3'd0;
-            arrival_valid <= 1'b0;
         end else begin
-            arrival_valid <= track_in_valid;
             if (phase == FIRST_SLOT_PHASE) begin
                 arrival_live <= 1'b1;
                 arrival_slot <= 3'd0;
@@ -73,6 +73,29 @@
         arrival_data <= track_in_data;
     end
 
+    // MINIMUM TRACK QUALITY
+    // A track below the minimum enters the store as not valid.
+    wire         arrival_valid_next;
+    wire         arrival_valid_passed;
+
+    assign arrival_valid_next = rst_n & track_in_valid;
+
+    kf_quality_filter u_quality_filter (
+        .clk          (clk),
+        .reset        (~rst_n),
+        .phase_n      (~phase),
+        .live_n       (~arrival_live),
+        .valid_next   (arrival_valid_next),
+        .quality      (track_in_data[106:99]),
+        .minimum      (minimum_quality),
+        .valid_passed (arrival_valid_passed),
+        .below_count  (below_count)
+    );
+
+    always @(posedge clk) begin
+        arrival_valid <= arrival_valid_passed;
+    end
+
     // ARRIVAL AGAINST THE EARLIER SLOTS
     // A later slot holds a lower tile number, so it wins a tie of quality and |q|.
     // The arrival's |q| is compared without forming it: a positive q against the
diff -ruN a/rtl/kf_quality_filter.v b/rtl/kf_quality_filter.v
--- a/rtl/kf_quality_filter.v
+++ b/rtl/kf_quality_filter.v
@@ -0,0 +1,55 @@
+// Minimum track quality at the merge unit's arrival register.
+(* keep_hierarchy *)
+module kf_quality_filter (
+    input  wire       clk,
+    input  wire       reset,                 // merge reset, active high
+    input  wire [4:0] phase_n,               // frame phase, inverted
+    input  wire       live_n,                // arrival window open, inverted
+    input  wire       valid_next,            // arrival valid register input
+    input  wire [7:0] quality,               // tile 7's track quality
+    input  wire [7:0] minimum,               // node 0's minimum track quality
+    output wire       valid_passed,          // arrival valid register input, below the minimum taken out
+    output reg        below_count            // one track dropped a cycle earlier
+);
+
+`include "kf_tile_schedule.vh"
+
+    // The released netlist holds the merge registers by their inverted outputs
+    // only, so the ports take those and the patch needs no border inverters.
+    localparam FRAME_CYCLES = 25;
+    localparam [31:0] LOAD_SLOT = (TRACK_OFFSET + FRAME_CYCLES - 1) % FRAME_CYCLES;
+    localparam [4:0] LOAD_PHASE = LOAD_SLOT[4:0];
+
+    // FRAME MINIMUM
+    // Loaded in the cycle before tile 7's first track of a seed frame, so that
+    // all eight tracks of the frame meet one value.
+    reg  [7:0] frame_minimum;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            frame_minimum <= 8'd0;
+        end else if (~phase_n == LOAD_PHASE) begin
+            frame_minimum <= minimum;
+        end
+    end
+
+    // COMPARE
+    wire       below;
+
+    assign below = quality < frame_minimum;
+    assign valid_passed = valid_next & ~below;
+
+    // COUNT
+    reg        arrival_below;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            arrival_below <= 1'b0;
+            below_count <= 1'b0;
+        end else begin
+            arrival_below <= valid_next & below;
+            below_count <= arrival_below & ~live_n;
+        end
+    end
+
+endmodule
diff -ruN a/rtl/kf_quality_register.v b/rtl/kf_quality_register.v
--- a/rtl/kf_quality_register.v
+++ b/rtl/kf_quality_register.v
@@ -0,0 +1,92 @@
+// Minimum track quality register and its counter at ring node 0.
+(* keep_hierarchy *)
+module kf_quality_register (
+    input  wire        clk,
+    input  wire        reset,                // node reset, active high
+    input  wire        word_valid_n,         // word register valid, inverted
+    input  wire [47:0] word_n,               // word register, inverted
+    input  wire        below_count,          // one track dropped, from the merge unit
+    input  wire        status_next,          // ring output register input, status
+    input  wire [31:0] data_next,            // ring output register input, data
+    output wire        status_answer,
+    output wire [31:0] data_answer,
+    output reg  [7:0]  minimum
+);
+
+    // The released netlist holds node 0's registers by their inverted outputs
+    // only, so the ports take those and the patch needs no border inverters.
+    wire [47:0] word;
+    wire        word_valid;
+
+    assign word = ~word_n;
+    assign word_valid = ~word_valid_n;
+
+    // DECODE
+    wire        mine;
+    wire        word_read;
+    wire        address_minimum;
+    wire        address_count;
+    wire        minimum_in_range;
+    wire        write_minimum;
+    wire        read_new;
+
+    assign mine = word_valid & ~word[46] & (word[44:41] == 4'd0);
+    assign word_read = word[47];
+    assign address_minimum = (word[40:32] == 9'h001);
+    assign address_count = (word[40:32] == 9'h025);
+    assign minimum_in_range = (word[31:8] == 24'd0);
+    assign write_minimum = mine & ~word_read & address_minimum & minimum_in_range;
+    assign read_new = mine & word_read & (address_minimum | address_count);
+
+    // MINIMUM TRACK QUALITY
+    always @(posedge clk) begin
+        if (reset) begin
+            minimum <= 8'd0;
+        end else if (write_minimum) begin
+            minimum <= word[7:0];
+        end
+    end
+
+    // TRACKS BELOW THE MINIMUM
+    // The increment is registered on arrival, as for the other top counters.
+    // The counter is built of byte lanes, each carried into by the all-ones
+    // flags of the lanes below it, so that no carry ripples through more than
+    // one byte in a cycle.
+    reg         below_increment;
+    reg  [31:0] below_counter;
+    wire [3:0]  lane_full;
+    wire [3:0]  lane_carry;
+
+    genvar lane;
+    generate
+        for (lane = 0; lane < 4; lane = lane + 1) begin : byte_lane
+            assign lane_full[lane] = &below_counter[8 * lane + 7:8 * lane];
+
+            always @(posedge clk) begin
+                if (reset) begin
+                    below_counter[8 * lane + 7:8 * lane] <= 8'd0;
+                end else begin
+                    below_counter[8 * lane + 7:8 * lane] <= below_counter[8 * lane + 7:8 * lane] + {7'd0, lane_carry[lane]};
+                end
+            end
+        end
+    endgenerate
+
+    assign lane_carry[0] = below_increment;
+    assign lane_carry[1] = below_increment & lane_full[0];
+    assign lane_carry[2] = below_increment & lane_full[0] & lane_full[1];
+    assign lane_carry[3] = below_increment & lane_full[0] & lane_full[1] & lane_full[2];
+
+    always @(posedge clk) begin
+        if (reset) begin
+            below_increment <= 1'b0;
+        end else begin
+            below_increment <= below_count;
+        end
+    end
+
+    // ANSWER
+    assign status_answer = status_next & ~(read_new | write_minimum);
+    assign data_answer = ~read_new ? data_next : (address_minimum ? {24'd0, minimum} : below_counter);
+
+endmodule
diff -ruN a/rtl/kf_top.v b/rtl/kf_top.v
--- a/rtl/kf_top.v
+++ b/rtl/kf_top.v
@@ -367,6 +367,8 @@
 
     // MERGE UNIT
     wire [2:0]   duplicates_removed;
+    wire [7:0]   minimum_quality;
+    wire         below_count;
 
     kf_merge u_merge (
         .clk                (clk),
@@ -376,7 +378,9 @@
         .track_in_data      (chain_track_data[8]),
         .track_valid        (trk_valid),
         .track_data         (trk_data),
-        .duplicates_removed (duplicates_removed)
+        .duplicates_removed (duplicates_removed),
+        .minimum_quality    (minimum_quality),
+        .below_count        (below_count)
     );
 
     // RING NODE 0
@@ -397,7 +401,9 @@
         .seeds_ignored      (seeds_ignored),
         .bx_mismatch        (bx_mismatch),
         .duplicates_removed (duplicates_removed),
-        .track_sent         (trk_valid)
+        .track_sent         (trk_valid),
+        .minimum_quality    (minimum_quality),
+        .below_count        (below_count)
     );
 
     // RING RETURN
diff -ruN a/rtl/kf_top_ring_node.v b/rtl/kf_top_ring_node.v
--- a/rtl/kf_top_ring_node.v
+++ b/rtl/kf_top_ring_node.v
@@ -16,7 +16,9 @@
     input  wire [1:0]  seeds_ignored,
     input  wire        bx_mismatch,
     input  wire [2:0]  duplicates_removed,
-    input  wire        track_sent
+    input  wire        track_sent,
+    output wire [7:0]  minimum_quality,
+    input  wire        below_count
 );
 
     localparam COUNTERS = 17;
@@ -168,16 +170,41 @@
         end
     end
 
-    always @(posedge clk) begin
+    reg  [47:0] ring_out_next;
+
+    always @(*) begin
         if (mine) begin
-            ring_out_data <= {word_read, 1'b1, status_error, word_node, word_address, answer_data};
+            ring_out_next = {word_read, 1'b1, status_error, word_node, word_address, answer_data};
         end else if (!word_done && word_node != 4'd0) begin
-            ring_out_data <= {word[47:45], word_node - 4'd1, word[40:0]};
+            ring_out_next = {word[47:45], word_node - 4'd1, word[40:0]};
         end else begin
-            ring_out_data <= word;
+            ring_out_next = word;
         end
     end
 
+    // MINIMUM TRACK QUALITY
+    // Addresses 0x001 and 0x025 answer from their own module, which replaces
+    // the status and data at the output register's input.
+    wire        status_answer;
+    wire [31:0] data_answer;
+
+    kf_quality_register u_quality_register (
+        .clk           (clk),
+        .reset         (~rst_n),
+        .word_valid_n  (~word_valid),
+        .word_n        (~word),
+        .below_count   (below_count),
+        .status_next   (ring_out_next[45]),
+        .data_next     (ring_out_next[31:0]),
+        .status_answer (status_answer),
+        .data_answer   (data_answer),
+        .minimum       (minimum_quality)
+    );
+
+    always @(posedge clk) begin
+        ring_out_data <= {ring_out_next[47:46], status_answer, ring_out_next[44:32], data_answer};
+    end
+
     // SEED LATENCY REGISTER
     always @(posedge clk) begin
         if (!rst_n) begin
