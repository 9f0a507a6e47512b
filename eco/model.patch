diff --git a/model/cfar_model.py b/model/cfar_model.py
index 9cdf3cf..d1a49ea 100644
--- a/model/cfar_model.py
+++ b/model/cfar_model.py
@@ -196,7 +196,7 @@ def hit_record(range_bin, doppler, angle, cell_log, noise_log, floor, row_flag,
 
 def summary_record(sequence, sent, dropped=0, framing=False, tuser_error=False, rejected=False):
     return ((sequence % SEQUENCE_MODULUS) | sent << 5 | dropped << 21 | int(framing) << 37
-            | int(tuser_error) << 38 | int(rejected) << 39)
+            | int(tuser_error) << 38 | int(rejected) << 39 | int(dropped != 0) << 40)
 
 
 def decode_hit(record):
@@ -220,6 +220,7 @@ def decode_summary(record):
         "framing": (record >> 37) & 1,
         "tuser_error": (record >> 38) & 1,
         "rejected": (record >> 39) & 1,
+        "overflow": (record >> 40) & 1,
     }
 
 
