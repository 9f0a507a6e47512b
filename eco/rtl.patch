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
+  // the record, one stage later. The 1 in C makes the strict compare hold at equality.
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
@@ -6,6 +6,7 @@
   input  logic              write_last,
   input  logic [15:0]       write_mask,
   input  logic [15:0][24:0] write_fields,
+  input  logic [15:0]       write_estimate_top,
   input  logic [5:0]        write_range,
   input  logic [4:0]        write_row,
   input  logic [4:0]        sequence_number,
@@ -39,6 +40,7 @@
   // entry storage
   logic [DEPTH-1:0][15:0]       mask_q;
   logic [DEPTH-1:0][15:0][24:0] fields_q;
+  logic [DEPTH-1:0][15:0]       estimate_top_q;
   logic [DEPTH-1:0][5:0]        range_q;
   logic [DEPTH-1:0][4:0]        row_q;
 
@@ -53,16 +55,19 @@
     );
 
     logic [15:0][24:0] entry_fields_q;
+    logic [15:0]       entry_estimate_top_q;
     logic [5:0]        entry_range_q;
     logic [4:0]        entry_row_q;
 
     always_ff @(posedge entry_clock) begin
       entry_fields_q <= write_fields;
+      entry_estimate_top_q <= write_estimate_top;
       entry_range_q <= write_range;
       entry_row_q <= write_row;
     end
 
     assign fields_q[e] = entry_fields_q;
+    assign estimate_top_q[e] = entry_estimate_top_q;
     assign range_q[e] = entry_range_q;
     assign row_q[e] = entry_row_q;
   end
@@ -73,12 +78,14 @@
   logic [15:0]       head_rest;
   logic [15:0][24:0] head_fields;
   logic [24:0]       pick_fields;
+  logic              pick_estimate_top;
   logic [3:0]        pick_angle;
 
   assign head_mask = mask_q[read_pointer_q];
   assign head_pick = head_mask & (~head_mask + 16'd1);
   assign head_rest = head_mask & ~head_pick;
   assign head_fields = fields_q[read_pointer_q];
+  assign pick_estimate_top = |(head_pick & estimate_top_q[read_pointer_q]);
 
   always_comb begin
     pick_fields = '0;
@@ -186,7 +193,7 @@
 
   always_ff @(posedge clk) begin
     if (take) begin
-      rec_data <= {sequence_number, pick_fields[24:23], 1'b0, pick_fields[22:0], pick_angle, row_q[read_pointer_q],
+      rec_data <= {sequence_number, pick_fields[24:23], pick_estimate_top, pick_fields[22:0], pick_angle, row_q[read_pointer_q],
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
@@ -296,12 +296,13 @@
   // per-angle logs and comparisons
   logic [15:0]       cell_hit;
   logic [15:0][24:0] cell_fields;
+  logic [15:0]       cell_estimate_top;
 
   for (genvar a = 0; a < 16; a++) begin : g_cell
     logic        floor_bit;
     logic        flag_bit;
     logic [11:0] cut_log;
-    logic [10:0] estimate;
+    logic [11:0] estimate;
 
     angle_cell u_cell (
       .clk                   (clk),
@@ -320,7 +321,8 @@
       .estimate              (estimate)
     );
 
-    assign cell_fields[a] = {flag_bit, floor_bit, estimate, cut_log};
+    assign cell_fields[a] = {flag_bit, floor_bit, estimate[10:0], cut_log};
+    assign cell_estimate_top[a] = estimate[11];
   end
 
   // staging queue and record output
@@ -336,6 +338,7 @@
     .write_last      (stage_last_q[6]),
     .write_mask      (hit_mask),
     .write_fields    (cell_fields),
+    .write_estimate_top (cell_estimate_top),
     .write_range     (stage_range_q[6]),
     .write_row       (stage_row_q[6]),
     .sequence_number (sequence_q),
