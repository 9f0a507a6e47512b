--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -47,7 +47,7 @@
   localparam logic [3:0] EXPECT_SEGMENT_END = 4'h4;
   localparam logic [3:0] EXPECT_END = 4'hF;
 
-  `include "tb/cfar_top_dut.svh"
+  `include "build/eco1/tb/cfar_top_dut.svh"
 
   logic [159:0] program_words [PROGRAM_WORDS];
   logic [63:0]  expect_words [EXPECT_WORDS];
@@ -349,10 +349,10 @@
     if ($value$plusargs("seed=%d", seed)) begin
       discard = $urandom(seed);
     end
-    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
-    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
+    $readmemh({"build/eco1/tests/cases/", test_name, "/program.hex"}, program_words);
+    $readmemh({"build/eco1/tests/cases/", test_name, "/expect.hex"}, expect_words);
     if (program_words[0][159:152] != OP_WATCHDOG) begin
-      $display("BENCH FAIL: tests/cases/%s/program.hex is missing or has no watchdog", test_name);
+      $display("BENCH FAIL: build/eco1/tests/cases/%s/program.hex is missing or has no watchdog", test_name);
       $finish;
     end
 
--- a/tb/cfar_angle_tb.sv
+++ b/tb/cfar_angle_tb.sv
@@ -80,7 +80,7 @@
     .rec_ready      (rec_ready)
   );
 
-  `include "tb/bench_random.svh"
+  `include "build/eco1/tb/bench_random.svh"
 
   // ready has a generator of its own, so that the order in which processes wake never changes it
   int unsigned ready_state = 32'h6b43a9b5;
@@ -129,6 +129,24 @@
     return (quarter_db * 10885 + 512) >> 10;
   endfunction
 
+  // smallest 16-bit value whose log reaches limit, or 65536 when none does
+  function automatic int smallest_reaching(int limit);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = 65536;
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (log2_fixed(longint'(middle)) >= limit) begin
+        high = middle;
+      end else begin
+        low = middle + 1;
+      end
+    end
+    return low;
+  endfunction
+
   // tile under test
   int gr;
   int tr;
@@ -152,6 +170,16 @@
   bit [45:0] expected_record[POSITIONS][16];
   int expected_hits = 0;
 
+  // hits exactly at est + threshold, over the run
+  int equality_hits = 0;
+  int full_scale_zero = 0;
+  int equality_full = 0;
+  int equality_flagged = 0;
+  int equality_floored = 0;
+  int tile_equality[5];
+  // noise sum that gives an estimate of 2,048 with a one-angle window
+  longint full_noise = 0;
+
   string test_name = "basic";
   int    seed = 1;
   int    tile_count = 3;
@@ -241,6 +269,33 @@
     // At the widest window every angle of a position shares one scale, up to the largest outer
     // sum of a lane, so that the noise sum reaches all 27 bits, and a low threshold lets such
     // cells hit.
+    // Equality tiles: full-scale cells at estimates of 0 and 2,048 with LN = 1,276 over five or
+    // seven angles, the same at one angle with LN taken from a noise of 2^23 or more, then
+    // settings as drawn, with targets placed on the threshold afterwards.
+    if (test_name == "equality") begin
+      threshold = decibel_to_log(random_below(64));
+      noise_bits = 20;
+      if (tile % 3 == 0) begin
+        ga = random_below(2);
+        ta = 2;
+        ha = ga + ta;
+        training_log = 1276;
+      end
+      if (tile % 3 == 1) begin
+        ga = 0;
+        ta = 0;
+        ha = 0;
+        full_noise = longint'(32'd1 << 23) + longint'(random_below(LANE_OUTER_MAX - (1 << 23)));
+        training_log = log2_fixed(full_noise) - 2048;
+      end
+      if (tile % 3 != 2) begin
+        threshold = 0;
+        offset = 0;
+        for (int a = 0; a < 16; a++) begin
+          plane_mean[a] = 0;
+        end
+      end
+    end
     wide_scene = test_name == "limits" && tile % 4 == 2;
     if (wide_scene) begin
       threshold = random_below(8);
@@ -281,9 +336,94 @@
     end
   endtask
 
+  // reference estimate of a tested cell
+  function automatic int reference_estimate(int p, int a, output int floor_bit, output int flag_bit);
+    longint outer;
+    longint guard;
+    int     noise_log;
+    int     estimate;
+    outer = 0;
+    guard = 0;
+    for (int b = a - ha; b <= a + ha; b++) begin
+      outer += outer_value[p][b];
+    end
+    for (int b = a - ga; b <= a + ga; b++) begin
+      guard += guard_value[p][b];
+    end
+    noise_log = log2_fixed(outer - guard) - training_log;
+    floor_bit = noise_log < plane_mean[a] ? 1 : 0;
+    estimate = floor_bit ? plane_mean[a] : noise_log;
+    flag_bit = row_flags[p / 64 - hd][a];
+    if (flag_bit != 0) begin
+      estimate += offset;
+    end
+    return estimate;
+  endfunction
+
+  function automatic bit tested(int p, int a);
+    return p % 64 >= hr && p % 64 <= 63 - hr && p / 64 - hd >= hd && a >= ha && a <= 15 - ha;
+  endfunction
+
+  // noise sum of one angle's window at one position, spread over its angles
+  task automatic set_noise(int p, int a, longint noise);
+    for (int b = a - ha; b <= a + ha; b++) begin
+      guard_value[p][b] = 0;
+      outer_value[p][b] = int'(noise / (2 * ha + 1));
+    end
+    outer_value[p][a] += int'(noise % (2 * ha + 1));
+  endtask
+
+  // Full-scale cells at estimates of 0 and 2,048 in the first two kinds of tile, then one
+  // cell in 24 on its threshold. The other cells are moved below it where they reach it, a
+  // quarter of them to the largest value that misses.
+  task automatic place_equality(int tile);
+    bit [15:0] placed[POSITIONS];
+    for (int p = 0; p < POSITIONS; p++) begin
+      int a;
+      placed[p] = '0;
+      a = ha + (p / 8) % (16 - 2 * ha);
+      if (tile % 3 == 2 || p % 8 != 3 || !tested(p, a)) begin
+        continue;
+      end
+      if (tile % 3 == 0) begin
+        set_noise(p, a, (p / 8) % 2 == 1 ? 64'd1000 : 64'd1000 << 16);
+      end else begin
+        set_noise(p, a, (p / 8) % 2 == 1 ? full_noise : longint'(smallest_reaching(training_log)));
+      end
+      cut_value[p][a] = 16'hffff;
+      placed[p][a] = 1'b1;
+    end
+    for (int p = 0; p < POSITIONS; p++) begin
+      for (int a = 0; a < 16; a++) begin
+        int floor_bit;
+        int flag_bit;
+        int limit;
+        int value;
+        if (placed[p][a] || !tested(p, a)) begin
+          continue;
+        end
+        limit = reference_estimate(p, a, floor_bit, flag_bit) + threshold;
+        // at one angle with the means at 0, a cell of little noise would hit at any value
+        if (tile % 3 == 1 && limit <= 0) begin
+          outer_value[p][a] = guard_value[p][a] + smallest_reaching(training_log + 1 + random_below(600));
+          limit = reference_estimate(p, a, floor_bit, flag_bit) + threshold;
+        end
+        value = smallest_reaching(limit);
+        if (random_below(24) == 0) begin
+          if (value <= 16'hffff && log2_fixed(longint'(value)) == limit) begin
+            cut_value[p][a] = value;
+          end
+        end else if (value > 0 && (cut_value[p][a] >= value || random_below(4) == 0)) begin
+          cut_value[p][a] = value - 1;
+        end
+      end
+    end
+  endtask
+
   // reference detections
   task automatic compute_expected();
     expected_hits = 0;
+    tile_equality = '{default: 0};
     for (int p = 0; p < POSITIONS; p++) begin
       int entering;
       int range_bin;
@@ -320,9 +460,16 @@
           estimate += offset;
         end
         cut_log = log2_fixed(cut_value[p][a]);
-        if (cut_log > estimate + threshold) begin
+        if (cut_log >= estimate + threshold) begin
           expected_mask[p][a] = 1'b1;
           expected_hits++;
+          tile_equality[1] += threshold == 0 && cut_log == 2048 && estimate == 0;
+          if (cut_log == estimate + threshold) begin
+            tile_equality[0]++;
+            tile_equality[2] += threshold == 0 && cut_log == 2048 && estimate == 2048;
+            tile_equality[3] += flag_bit;
+            tile_equality[4] += floor_bit;
+          end
           expected_record[p][a] = {5'(sequence_number), 1'(flag_bit), 1'(floor_bit),
                                    12'(estimate > 4095 ? 4095 : estimate), 12'(cut_log),
                                    4'(a), 5'(row), 6'(range_bin)};
@@ -375,10 +522,14 @@
     int words;
     int scramble_at;
     int last_wait;
+    int stat_order[32];
     // draw until the scene has a useful number of hits
     for (int attempt = 0; attempt < 40; attempt++) begin
       choose_settings(tile);
       make_scene();
+      if (test_name == "equality") begin
+        place_equality(tile);
+      end
       compute_expected();
       if (expected_hits >= least_hits && expected_hits <= most_hits) begin
         break;
@@ -394,8 +545,30 @@
     cfg_off <= 12'(offset);
     cfg_ntrain_log <= 12'(training_log);
     cfg_seq <= 5'(sequence_number);
-    $display("tile %0d: H %0d %0d %0d G %0d %0d %0d thr %0d off %0d LN %0d, %0d hits expected",
-             tile, hr, hd, ha, gr, gd, ga, threshold, offset, training_log, expected_hits);
+    $display("tile %0d: H %0d %0d %0d G %0d %0d %0d thr %0d off %0d LN %0d, %0d hits expected, %0d at equality",
+             tile, hr, hd, ha, gr, gd, ga, threshold, offset, training_log, expected_hits, tile_equality[0]);
+    if (stop_after < 0) begin
+      equality_hits += tile_equality[0];
+      full_scale_zero += tile_equality[1];
+      equality_full += tile_equality[2];
+      equality_flagged += tile_equality[3];
+      equality_floored += tile_equality[4];
+    end
+    // The statistics words are addressed by their index, so the equality run sends them in a
+    // shuffled order.
+    for (int i = 0; i < 32; i++) begin
+      stat_order[i] = i;
+    end
+    if (test_name == "equality") begin
+      for (int i = 31; i > 0; i--) begin
+        int pick;
+        int held;
+        pick = random_below(i + 1);
+        held = stat_order[i];
+        stat_order[i] = stat_order[pick];
+        stat_order[pick] = held;
+      end
+    end
     words = 0;
     scramble_at = -1;
     last_wait = gap_percent > 0 ? 1 + random_below(3) : 0;
@@ -403,9 +576,9 @@
       idle_inputs();
       if (cycle < 32) begin
         stat_valid <= 1'b1;
-        stat_index <= 5'(cycle);
-        stat_flags <= row_flags[cycle];
-        stat_mean <= cycle < 16 ? 12'(plane_mean[cycle]) : 12'(next_random());
+        stat_index <= 5'(stat_order[cycle]);
+        stat_flags <= row_flags[stat_order[cycle]];
+        stat_mean <= stat_order[cycle] < 16 ? 12'(plane_mean[stat_order[cycle]]) : 12'(next_random());
       end
       if (words == 1 && scramble_at < 0) begin
         scramble_at = cycle + 3;
@@ -723,6 +896,14 @@
       $error("no hit records in the whole run");
       errors++;
     end
+    if (test_name == "equality") begin
+      $display("at equality: %0d hits, %0d full scale at estimate 2048, %0d flagged, %0d floored; %0d full scale at estimate 0",
+               equality_hits, equality_full, equality_flagged, equality_floored, full_scale_zero);
+      if (full_scale_zero == 0 || equality_full == 0 || equality_flagged == 0 || equality_floored == 0) begin
+        $error("the equality run lacks one of its kinds of hit");
+        errors++;
+      end
+    end
     if (test_name == "dense" && !drop_seen) begin
       $error("the dense run dropped nothing");
       errors++;
