diff --git a/tb/cfar_tb.sv b/tb/cfar_tb.sv
index 00ed137..fd08bc7 100644
--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -47,7 +47,7 @@ module cfar_tb;
   localparam logic [3:0] EXPECT_SEGMENT_END = 4'h4;
   localparam logic [3:0] EXPECT_END = 4'hF;
 
-  `include "tb/cfar_top_dut.svh"
+  `include "build/eco2/tb/cfar_top_dut.svh"
 
   logic [159:0] program_words [PROGRAM_WORDS];
   logic [63:0]  expect_words [EXPECT_WORDS];
@@ -349,10 +349,10 @@ module cfar_tb;
     if ($value$plusargs("seed=%d", seed)) begin
       discard = $urandom(seed);
     end
-    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
-    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
+    $readmemh({"build/eco2/tests/cases/", test_name, "/program.hex"}, program_words);
+    $readmemh({"build/eco2/tests/cases/", test_name, "/expect.hex"}, expect_words);
     if (program_words[0][159:152] != OP_WATCHDOG) begin
-      $display("BENCH FAIL: tests/cases/%s/program.hex is missing or has no watchdog", test_name);
+      $display("BENCH FAIL: build/eco2/tests/cases/%s/program.hex is missing or has no watchdog", test_name);
       $finish;
     end
 
@@ -506,8 +506,8 @@ module cfar_tb;
     sent = int'(data[20:5]);
     dropped = int'(data[36:21]);
     model_hits = tile_received + tile_skipped;
-    $display("cycle %0d: tile seq %0d, %0d of %0d hits sent, %0d dropped, flags %b", cycle, data[4:0],
-             sent, model_hits, dropped, data[39:37]);
+    $display("cycle %0d: tile seq %0d, %0d of %0d hits sent, %0d dropped, flags %b, overflow %b", cycle,
+             data[4:0], sent, model_hits, dropped, data[39:37], data[40]);
     if (int'(model[20:5]) != model_hits) begin
       fail($sformatf("expectation file is inconsistent at entry %0d", expect_index));
     end
@@ -517,8 +517,11 @@ module cfar_tb;
     if (data[39:37] != model[39:37]) begin
       fail($sformatf("summary flags %b, model %b (framing, tuser, reject)", data[39:37], model[39:37]));
     end
-    if (data[45:40] != '0) begin
-      fail($sformatf("summary %h has bits 45:40 set", data));
+    if (data[45:41] != '0) begin
+      fail($sformatf("summary %h has bits 45:41 set", data));
+    end
+    if (data[40] != (dropped != 0)) begin
+      fail($sformatf("summary overflow %b with %0d dropped", data[40], dropped));
     end
     if (sent != tile_received) begin
       fail($sformatf("summary says %0d sent, %0d records arrived", sent, tile_received));
diff --git a/tb/cfar_angle_tb.sv b/tb/cfar_angle_tb.sv
index 5e24112..eb2a456 100644
--- a/tb/cfar_angle_tb.sv
+++ b/tb/cfar_angle_tb.sv
@@ -80,7 +80,7 @@ module cfar_angle_tb;
     .rec_ready      (rec_ready)
   );
 
-  `include "tb/bench_random.svh"
+  `include "build/eco2/tb/bench_random.svh"
 
   // ready has a generator of its own, so that the order in which processes wake never changes it
   int unsigned ready_state = 32'h6b43a9b5;
@@ -739,7 +739,7 @@ module cfar_angle_tb;
         model_sent++;
         records_seen++;
       end else if (close) begin
-        model_data = {9'd0, 16'(model_dropped), 16'(model_sent), 5'(sequence_number)};
+        model_data = {5'd0, model_dropped != 0, 3'd0, 16'(model_dropped), 16'(model_sent), 5'(sequence_number)};
       end
       if (send_free) begin
         model_valid = take || close;
