--- a/model/cfar_model.py
+++ b/model/cfar_model.py
@@ -223,6 +223,13 @@
     }
 
 
+def detect(cell_log, noise_log, mean, row_flag, threshold, offset):
+    """(hit, est, floor bit) of one tested cell; threshold and offset in log2 units."""
+    floor = noise_log < mean
+    estimate = max(noise_log, mean) + (offset if row_flag else 0)
+    return cell_log >= estimate + threshold, estimate, floor
+
+
 def tile_hits(cells, config, sequence=0):
     means, flags = plane_statistics(cells, config.row_flag_level)
     sums = WindowSums(cells)
@@ -240,12 +247,9 @@
                 guard = sums.box(angle, doppler, range_bin,
                                  config.angle_guard, config.doppler_guard, config.range_guard)
                 noise_log = log2_fixed(outer - guard) - training_log
-                floor = noise_log < means[angle]
-                estimate = max(noise_log, means[angle])
                 row_flag = flags[angle][doppler]
-                if row_flag:
-                    estimate += offset
-                if cell_log > estimate + threshold:
+                hit, estimate, floor = detect(cell_log, noise_log, means[angle], row_flag, threshold, offset)
+                if hit:
                     records.append(hit_record(range_bin, doppler, angle, cell_log, estimate,
                                               floor, row_flag, sequence))
     return records
