--- a/rtl/angle_queue.sv
+++ b/rtl/angle_queue.sv
@@ -146,6 +146,7 @@
   logic [4:0]  drop_count_q;
   logic [4:0]  mask_count;
   logic        last_seen_q;
+  logic        overflow_q;
 
   always_comb begin
     mask_count = '0;
@@ -162,6 +163,7 @@
       drop_count_q <= '0;
       last_seen_q <= 1'b0;
       tile_done_q <= 1'b0;
+      overflow_q <= 1'b0;
     end else begin
       drop_count_q <= drop ? mask_count : '0;
       last_seen_q <= write_valid && write_last;
@@ -169,11 +171,15 @@
         sent_q <= '0;
         dropped_q <= '0;
         tile_done_q <= 1'b0;
+        overflow_q <= 1'b0;
       end else begin
         if (take) begin
           sent_q <= sent_q + 1'b1;
         end
         dropped_q <= dropped_q + 16'(drop_count_q);
+        if (drop) begin
+          overflow_q <= 1'b1;
+        end
         if (last_seen_q) begin
           tile_done_q <= 1'b1;
         end
@@ -196,7 +202,7 @@
       rec_data <= {sequence_number, pick_fields[24:23], pick_estimate_top, pick_fields[22:0], pick_angle, row_q[read_pointer_q],
                    range_q[read_pointer_q]};
     end else if (close) begin
-      rec_data <= {9'd0, dropped_q, sent_q, sequence_number};
+      rec_data <= {5'd0, overflow_q, 3'd0, dropped_q, sent_q, sequence_number};
     end
   end
 
