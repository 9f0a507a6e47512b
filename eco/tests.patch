diff --git a/tests/test_model.py b/tests/test_model.py
index 87431f5..c72972d 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -184,7 +184,7 @@ def test_hits_against_direct_computation(cfg, seed):
     output = model.run_stream(beats)
     assert hits(output) == expected
     assert summaries(output) == [dict(sequence=0, sent=len(expected), dropped=0, framing=0,
-                                      tuser_error=0, rejected=0)]
+                                      tuser_error=0, rejected=0, overflow=0)]
     found = [model.decode_hit(record) for record in expected]
     assert any(hit["floor"] for hit in found)
     assert any(hit["row_flag"] for hit in found)
@@ -383,7 +383,7 @@ def test_lost_beat():
     del short[2000]
     output = model.run_stream(short + model.tile_beats(good))
     first, second = summaries(output)
-    assert first == dict(sequence=0, sent=0, dropped=0, framing=1, tuser_error=0, rejected=0)
+    assert first == dict(sequence=0, sent=0, dropped=0, framing=1, tuser_error=0, rejected=0, overflow=0)
     assert second["framing"] == 0 and second["sequence"] == 1
     assert hits(output) == model.tile_hits(good, model.RESET_CONFIG, 1)
 
@@ -437,6 +437,32 @@ def test_packet_inside_tile_applies_to_next():
     assert hits(output) == model.tile_hits(first, model.RESET_CONFIG, 0) + model.tile_hits(second, ASYMMETRIC, 1)
 
 
+# summary record
+
+@pytest.mark.parametrize("dropped", [0, 1, 2, 0xFFFF])
+def test_summary_overflow_bit(dropped):
+    for framing, tuser_error, rejected in [(0, 0, 0), (1, 1, 1)]:
+        record = model.summary_record(31, 0xFFFF, dropped, framing, tuser_error, rejected)
+        assert record >> 40 & 1 == int(dropped != 0)
+        assert record >> 41 == 0
+        assert record & ((1 << 40) - 1) == (31 | 0xFFFF << 5 | dropped << 21 | framing << 37
+                                              | tuser_error << 38 | rejected << 39)
+        fields = model.decode_summary(record)
+        assert fields["overflow"] == int(dropped != 0)
+        assert fields["dropped"] == dropped
+
+
+def test_summary_overflow_clear_without_drops():
+    good, short = sparse_scene(64), model.tile_beats(sparse_scene(65))
+    del short[100]
+    output = model.run_stream(model.tile_beats(good) + short)
+    assert [(s["framing"], s["overflow"]) for s in summaries(output)] == [(0, 0), (1, 0)]
+    assert all(s >> 41 == 0 for s, is_summary in output if is_summary)
+    # a hit record keeps its row flag in bit 40
+    for row_flag in (False, True):
+        assert model.hit_record(63, 31, 15, 4095, 4095, True, row_flag, 31) >> 40 & 1 == int(row_flag)
+
+
 # configuration
 
 def test_reset_settings():
