--- a/rtl/angle_cell.sv
+++ b/rtl/angle_cell.sv
@@ -6,13 +6,13 @@
   input  logic [12:0]        mean_bias,
   input  logic [14:0]        cut_bias_plain,
   input  logic [14:0]        cut_bias_flagged,
-  input  logic [10:0]        estimate_bias_plain,
-  input  logic [10:0]        estimate_bias_flagged,
+  input  logic [11:0]        estimate_bias_plain,
+  input  logic [11:0]        estimate_bias_flagged,
   output logic               hit,
   output logic               floor_bit,
   output logic               flag_bit,
   output logic [11:0]        cut_log,
-  output logic [10:0]        estimate
+  output logic [11:0]        estimate
 );
 
   // cell under test in log2, two cycles after the input register
@@ -48,9 +48,9 @@
   );
 
   // comparisons
-  // with C = L(N) - threshold - offset, the test Lc > max(L(noise) - L(N), mean) + offset + threshold
+  // with C = L(N) - threshold - offset + 1, the test Lc >= max(L(noise) - L(N), mean) + offset + threshold
   // becomes Lc + C > L(noise) and Lc + C > mean + L(N), so the estimate itself is only formed for
-  // the record, one stage later.
+  // the record, one stage later. The 1 in C turns the strict compare into one at equality.
   logic [14:0]        cut_bias;
   logic signed [15:0] biased_cut;
   logic signed [15:0] noise_signed;
@@ -63,19 +63,19 @@
   assign mean_signed = signed'({3'b000, mean_bias});
   assign below_mean = {1'b0, noise_log} < mean_bias;
 
-  logic [10:0] floored_q;
+  logic [11:0] floored_q;
 
   always_ff @(posedge clk) begin
     hit <= biased_cut > noise_signed && biased_cut > mean_signed;
     floor_bit <= below_mean;
-    floored_q <= below_mean ? mean_bias[10:0] : noise_log[10:0];
+    floored_q <= below_mean ? mean_bias[11:0] : noise_log[11:0];
     flag_bit <= row_flag;
     cut_log <= cut_log_5;
   end
 
   // estimate with offset
-  // a hit has estimate + threshold < Lc <= 2048, so its estimate is below 2048 and the low 11 bits,
-  // taken modulo 2^11, are the whole field. The record's limit of 4095 never applies.
+  // a hit has estimate + threshold <= Lc <= 2048, so its estimate is at most 2048 and the 12 bits,
+  // taken modulo 2^12, are the whole field. The record's limit of 4095 never applies.
   assign estimate = floored_q + (flag_bit ? estimate_bias_flagged : estimate_bias_plain);
 
 endmodule
--- a/rtl/angle_queue.sv
+++ b/rtl/angle_queue.sv
@@ -5,7 +5,7 @@
   input  logic              write_valid,
   input  logic              write_last,
   input  logic [15:0]       write_mask,
-  input  logic [15:0][24:0] write_fields,
+  input  logic [15:0][25:0] write_fields,
   input  logic [5:0]        write_range,
   input  logic [4:0]        write_row,
   input  logic [4:0]        sequence_number,
@@ -38,7 +38,7 @@
 
   // entry storage
   logic [DEPTH-1:0][15:0]       mask_q;
-  logic [DEPTH-1:0][15:0][24:0] fields_q;
+  logic [DEPTH-1:0][15:0][25:0] fields_q;
   logic [DEPTH-1:0][5:0]        range_q;
   logic [DEPTH-1:0][4:0]        row_q;
 
@@ -52,7 +52,7 @@
       .gated_clk   (entry_clock)
     );
 
-    logic [15:0][24:0] entry_fields_q;
+    logic [15:0][25:0] entry_fields_q;
     logic [5:0]        entry_range_q;
     logic [4:0]        entry_row_q;
 
@@ -71,8 +71,8 @@
   logic [15:0]       head_mask;
   logic [15:0]       head_pick;
   logic [15:0]       head_rest;
-  logic [15:0][24:0] head_fields;
-  logic [24:0]       pick_fields;
+  logic [15:0][25:0] head_fields;
+  logic [25:0]       pick_fields;
   logic [3:0]        pick_angle;
 
   assign head_mask = mask_q[read_pointer_q];
@@ -186,7 +186,7 @@
 
   always_ff @(posedge clk) begin
     if (take) begin
-      rec_data <= {sequence_number, pick_fields[24:23], 1'b0, pick_fields[22:0], pick_angle, row_q[read_pointer_q],
+      rec_data <= {sequence_number, pick_fields, pick_angle, row_q[read_pointer_q],
                    range_q[read_pointer_q]};
     end else if (close) begin
       rec_data <= {9'd0, dropped_q, sent_q, sequence_number};
--- a/rtl/cfar_angle.sv
+++ b/rtl/cfar_angle.sv
@@ -211,8 +211,8 @@
   logic [15:0][12:0]        mean_bias_q;
   logic [14:0]              cut_bias_plain_q;
   logic [14:0]              cut_bias_flagged_q;
-  logic [10:0]              estimate_bias_plain_q;
-  logic [10:0]              estimate_bias_flagged_q;
+  logic [11:0]              estimate_bias_plain_q;
+  logic [11:0]              estimate_bias_flagged_q;
   logic [15:0]              angle_inside_q;
 
   always_ff @(posedge clk) begin
@@ -235,10 +235,10 @@
       mean_bias_q[a] <= 13'(plane_mean[a]) + 13'(training_log_q);
       angle_inside_q[a] <= a >= int'(angle_half_q) && a <= 15 - int'(angle_half_q);
     end
-    cut_bias_plain_q <= 15'(training_log_q) - 15'(threshold_q);
-    cut_bias_flagged_q <= 15'(training_log_q) - 15'(threshold_q) - 15'(offset_q);
-    estimate_bias_plain_q <= -training_log_q[10:0];
-    estimate_bias_flagged_q <= offset_q[10:0] - training_log_q[10:0];
+    cut_bias_plain_q <= 15'(training_log_q) - 15'(threshold_q) + 15'd1;
+    cut_bias_flagged_q <= 15'(training_log_q) - 15'(threshold_q) - 15'(offset_q) + 15'd1;
+    estimate_bias_plain_q <= -training_log_q;
+    estimate_bias_flagged_q <= offset_q - training_log_q;
   end
 
   // position pipeline
@@ -295,13 +295,13 @@
 
   // per-angle logs and comparisons
   logic [15:0]       cell_hit;
-  logic [15:0][24:0] cell_fields;
+  logic [15:0][25:0] cell_fields;
 
   for (genvar a = 0; a < 16; a++) begin : g_cell
     logic        floor_bit;
     logic        flag_bit;
     logic [11:0] cut_log;
-    logic [10:0] estimate;
+    logic [11:0] estimate;
 
     angle_cell u_cell (
       .clk                   (clk),
