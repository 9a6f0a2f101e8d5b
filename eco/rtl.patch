diff -ru a/rtl/kf_feeder.v b/rtl/kf_feeder.v
--- a/rtl/kf_feeder.v
+++ b/rtl/kf_feeder.v
@@ -22,6 +22,7 @@
     input  wire         seed1_valid,
     input  wire [27:0]  seed1_data,
     input  wire [4:0]   a_value,
+    input  wire         check_enable,    // hit quality check, from node 0
 
     output wire         hin_frame,
     output wire [5:0]   hin_valid,
@@ -289,6 +290,7 @@
                 .rst_n        (rst_n),
                 .active       (active),
                 .first_cycle  (first_cycle),
+                .check_enable (check_enable),
                 .crossing     (crossing),
                 .hit_valid    (hit_valid_in[stream]),
                 .hit_data     (hit_data_in[32 * stream +: 32]),
diff -ru a/rtl/kf_hit_buffer.v b/rtl/kf_hit_buffer.v
--- a/rtl/kf_hit_buffer.v
+++ b/rtl/kf_hit_buffer.v
@@ -5,6 +5,7 @@
 
     input  wire        active,
     input  wire        first_cycle,
+    input  wire        check_enable,     // hit quality check
     input  wire [4:0]  crossing,
     input  wire        hit_valid,        // input register
     input  wire [31:0] hit_data,
@@ -20,7 +21,8 @@
 
     // INDEX ASSIGNMENT
     wire [3:0] index = first_cycle ? 4'd0 : count;
-    wire       take = hit_valid & active & ~index[3];
+    wire       check_failed = check_enable & (hit_data[3:0] == 4'd0);
+    wire       take = hit_valid & active & ~index[3] & ~check_failed;
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ru a/rtl/kf_top.v b/rtl/kf_top.v
--- a/rtl/kf_top.v
+++ b/rtl/kf_top.v
@@ -102,6 +102,8 @@
     wire [1:0]   seeds_ignored;
     wire         bx_mismatch;
 
+    wire         check_enable;
+
     /* verilator lint_off PINCONNECTEMPTY */
     kf_feeder u_feeder (
         .clk              (clk),
@@ -120,6 +122,7 @@
         .hit_nbr2_data    (hit_nbr2_data),
         .hit_nbr3_valid   (hit_nbr3_valid),
         .hit_nbr3_data    (hit_nbr3_data),
+        .check_enable     (check_enable),
         .seed0_valid      (seed0_valid),
         .seed0_data       (seed0_data),
         .seed1_valid      (seed1_valid),
@@ -403,7 +406,8 @@
         .duplicates_removed (duplicates_removed),
         .track_sent         (trk_valid),
         .minimum_quality    (minimum_quality),
-        .below_count        (below_count)
+        .below_count        (below_count),
+        .check_enable       (check_enable)
     );
 
     // RING RETURN
diff -ru a/rtl/kf_top_ring_node.v b/rtl/kf_top_ring_node.v
--- a/rtl/kf_top_ring_node.v
+++ b/rtl/kf_top_ring_node.v
@@ -18,7 +18,8 @@
     input  wire [2:0]  duplicates_removed,
     input  wire        track_sent,
     output wire [7:0]  minimum_quality,
-    input  wire        below_count
+    input  wire        below_count,
+    output reg         check_enable          // hit quality check
 );
 
     localparam COUNTERS = 17;
@@ -201,8 +202,30 @@
         .minimum       (minimum_quality)
     );
 
+    // HIT QUALITY CHECK
+    // Address 0x002 answers at the output register's input with status 0
+    // and the enable in bit 0. Bits 31:1 pass as the request sent them.
+    wire        address_check;
+    wire        check_answer;
+    wire        check_read;
+    wire        write_check;
+
+    assign address_check = (word_address == 9'h002);
+    assign check_answer = mine & address_check;
+    assign check_read = check_answer & word_read;
+    assign write_check = check_answer & ~word_read;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            check_enable <= 1'b0;
+        end else if (write_check) begin
+            check_enable <= word_data[0];
+        end
+    end
+
     always @(posedge clk) begin
-        ring_out_data <= {ring_out_next[47:46], status_answer, ring_out_next[44:32], data_answer};
+        ring_out_data <= {ring_out_next[47:46], status_answer & ~check_answer, ring_out_next[44:32],
+            data_answer[31:1], check_read ? check_enable : data_answer[0]};
     end
 
     // SEED LATENCY REGISTER
