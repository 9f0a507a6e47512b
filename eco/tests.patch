--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -152,11 +152,11 @@
     return est + (db_to_log(cfg.offset) if flag else 0)
 
 
-def smallest_above(limit):
+def smallest_detected(limit):
     low, high = 0, 0x10000
     while low < high:
         middle = (low + high) // 2
-        if log2q(middle) > limit:
+        if log2q(middle) >= limit:
             high = middle
         else:
             low = middle + 1
@@ -176,6 +176,8 @@
         self.edge_targets = []
         self.pairs = []
         self.waiting_pairs = []
+        self.ballast = []
+        self.required = set()
 
     def op(self, code, arg=0, data=0):
         assert 0 <= arg < (1 << 24) and 0 <= data < (1 << 128)
@@ -287,7 +289,7 @@
         for _ in range(4):
             self.cells[index] = value
             limit = estimate(self.cells, cfg, a, d, r) + db_to_log(cfg.thr)
-            value = smallest_above(limit) - (0 if hit else 1)
+            value = smallest_detected(limit) - (0 if hit else 1)
             if not 0 <= value <= 0xFFFF:
                 break
         self.cells[index] = original
@@ -311,7 +313,7 @@
         # each target moves the plane sums of the others, so repeat until no value changes
         chosen = {}
         for _ in range(8):
-            changed = False
+            changed = self.fill_ballast()
             for cfg, a, d, r, hit in self.waiting_pairs:
                 value = self.on_threshold(cfg, a, d, r, hit)
                 index = a * 2048 + d * 64 + r
@@ -327,6 +329,31 @@
                 self.point(a, d, r, chosen[(a, d, r)])
                 self.pairs.append((len(self.segments) - 1, len(self.kinds[-1]), a, d, r, hit))
         self.waiting_pairs = []
+        for a, d, r in self.ballast:
+            if self.ballast_needed(a, d, r):
+                self.point(a, d, r, self.cells[a * 2048 + d * 64 + r])
+        self.ballast = []
+
+    def plane_floor(self, d, r):
+        # Under a hit at equality a zero cell with an estimate of 0 hits at threshold 0. A cell on
+        # the untested edge of each plane lifts the plane sum to 2,048 and the mean to 1.
+        self.ballast = [(a, d, r) for a in range(16)]
+        self.fill_ballast()
+
+    def ballast_needed(self, a, d, r):
+        return sum(self.cells[a * 2048:(a + 1) * 2048]) - self.cells[a * 2048 + d * 64 + r] < 2048
+
+    def fill_ballast(self):
+        changed = False
+        for a, d, r in self.ballast:
+            if not self.ballast_needed(a, d, r):
+                continue
+            index = a * 2048 + d * 64 + r
+            value = 2048 - sum(self.cells[a * 2048:(a + 1) * 2048]) + self.cells[index]
+            if self.cells[index] != value:
+                self.cells[index] = value
+                changed = True
+        return changed
 
     def targets(self, seed, count, low=20000, high=65535, region=None):
         a0, a1, d0, d1, r0, r1 = region or (0, 15, 0, 31, 0, 63)
@@ -475,12 +502,14 @@
     prog.background(0, 110, CONST)
     prog.targets(111, 40, low=1, high=3)
     prog.targets(112, 6, low=4, high=300, region=(0, 15, 0, 31, 20, 40))
+    prog.plane_floor(0, 0)
     prog.send()
 
-    # plane means of 0 for the low powers, and below the estimates from bit 9 up for the high ones
+    # plane means of 1 for the low powers, and below the estimates from bit 9 up for the high ones
     prog.note("log ladder low")
     prog.config(LADDER)
     log_ladder(prog, range(0, 9))
+    prog.plane_floor(31, 63)
     prog.send()
     prog.note("log ladder high")
     log_ladder(prog, range(7, 16))
@@ -566,6 +595,11 @@
     prog.fill((8, 15), (0, 31), (0, 63), CONST, 0xFFFF)
     prog.fill((10, 10), (10, 12), (0, 63), UNIFORM, 32767, 321)
     prog.send()
+    # every tested cell of a zero tile is at its estimate of 0, so at threshold 0 all of them hit
+    prog.note("zero tile thr 0")
+    prog.config(Config(thr=0, offset=0))
+    prog.background(0, 322, CONST)
+    prog.send()
     prog.drain()
     prog.drops = False
     prog.note("sparse after")
@@ -788,6 +822,68 @@
     return prog
 
 
+def saturated_plane(prog, a, spots):
+    # 65,279 is the largest value with L below 2,048, and eight cells of 65,535 lift the plane
+    # mean to exactly 2,048, so that only those cells reach their estimate
+    prog.fill((a, a), (0, 31), (0, 63), CONST, 65279)
+    for d, r in spots:
+        prog.point(a, d, r, 0xFFFF)
+
+
+def loud_neighbours(prog, candidates, value):
+    # a training cell two range bins up lifts the noise above the plane mean for every third target
+    for a, d, r in candidates[::3]:
+        prog.point(a, d, r + 2, value)
+
+
+def case_equality():
+    prog = Program("equality")
+    prog.note("full scale thr 0")
+    prog.config(Config(thr=0, offset=0))
+    prog.background(0, 1100, CONST)
+    saturated_plane(prog, 4, [(5, 9), (5, 33), (11, 51), (14, 20), (19, 41), (23, 7), (26, 28), (26, 55)])
+    saturated_plane(prog, 11, [(4, 14), (8, 44), (12, 25), (17, 8), (17, 56), (21, 33), (25, 18), (27, 47)])
+    prog.plane_floor(0, 0)
+    prog.required.add("full scale at threshold 0")
+    prog.send()
+
+    prog.note("flagged rows")
+    flagged = Config(gr=0, tr=3, gd=1, td=1, ga=1, ta=1, thr=40, rowflag=8, offset=24)
+    prog.config(flagged)
+    prog.background(150, 1101)
+    rows = [(2, 5, 768), (5, 20, 1024), (9, 12, 640), (11, 28, 2048), (14, 3, 520), (7, 9, 900), (12, 16, 700)]
+    for a, d, gain in rows:
+        prog.fill((a, a), (d, d), (0, 63), SCALE, gain)
+    candidates = [(a, d, r) for a, d, _ in rows for r in range(5, 60, 6)]
+    loud_neighbours(prog, candidates, 40000)
+    prog.threshold_pairs(flagged, candidates)
+    prog.required |= {"flagged", "flagged and not floored"}
+    prog.send()
+
+    prog.note("floored estimates")
+    floor = Config(thr=24)
+    prog.config(floor)
+    prog.background(3000, 1102)
+    prog.fill((2, 13), (6, 25), (8, 55), UNIFORM, 16, 1103)
+    candidates = [(a, d, r) for a in range(3, 13) for d in (8, 12, 16, 20, 23) for r in (12, 26, 40, 52)]
+    prog.threshold_pairs(floor, candidates[::3])
+    prog.required.add("floored")
+    prog.send()
+
+    prog.note("threshold 0")
+    zero = Config(gr=0, tr=2, gd=0, td=1, ga=0, ta=1, thr=0, offset=0)
+    prog.config(zero)
+    prog.background(0, 1104, CONST)
+    positions = [(d, r) for d in (3, 9, 15, 21, 27) for r in (6, 20, 34, 48)]
+    candidates = [(a, d, r) for index, (d, r) in enumerate(positions) for a in (1 + index % 7, 8 + index % 7)]
+    loud_neighbours(prog, candidates, 20000)
+    prog.plane_floor(31, 63)
+    prog.threshold_pairs(zero, candidates)
+    prog.required |= {"not floored", "threshold 0"}
+    prog.send()
+    return prog
+
+
 BUILDERS = {
     "targets": case_targets,
     "windows": case_windows,
@@ -799,6 +895,7 @@
     "reset": case_reset,
     "mixed": case_mixed,
     "workload": case_workload,
+    "equality": case_equality,
 }
 
 
@@ -819,10 +916,29 @@
     return peak, window
 
 
+def equality_kinds(config, record):
+    # what a hit at exactly est + conv(threshold) shows, or None for a hit above it
+    hit = cfar_model.decode_hit(record)
+    threshold = cfar_model.db_to_log2(config.threshold)
+    if hit["cell_log"] != hit["noise_log"] + threshold:
+        return None
+    kinds = {"at equality", "floored" if hit["floor"] else "not floored"}
+    if threshold == 0:
+        kinds.add("threshold 0")
+        if hit["cell_log"] == 2048 and hit["noise_log"] == 2048:
+            kinds.add("full scale at threshold 0")
+    if hit["row_flag"]:
+        kinds.add("flagged")
+        if not hit["floor"]:
+            kinds.add("flagged and not floored")
+    return kinds
+
+
 def expectations(prog):
     lines = []
     tiles = []
     for number, (beats, kinds) in enumerate(zip(prog.segments, prog.kinds)):
+        configs = [tile.config for tile in cfar_model.split_tiles(beats)]
         output = cfar_model.run_stream(beats, cells_per_cycle=4)
         summaries = [data for data, is_summary in output if is_summary]
         if len(summaries) != len(kinds):
@@ -842,7 +958,7 @@
                     raise SystemExit("%s: tile %d is too dense for an exact check (%d at one position, %d in 32)"
                                      % (prog.name, data & 31, peak, window))
             lines.append(kind << 60 | data)
-            tiles.append((number, index, data, hits))
+            tiles.append((number, index, data, hits, configs[index]))
             index += 1
             hits = []
         lines.append((EXPECT_END if number == len(prog.segments) - 1 else SEGMENT_END) << 60)
@@ -852,7 +968,7 @@
 def check_pairs(prog, tiles):
     # the threshold targets, as the generator placed them, against the model's verdict
     found = {(segment, index): (summary, {data & 0x7FFF for data in hits})
-             for segment, index, summary, hits in tiles}
+             for segment, index, summary, hits, _ in tiles}
     agree = 0
     disagree = []
     for segment, index, a, d, r, hit in prog.pairs:
@@ -882,11 +998,23 @@
     hits = sum(len(tile[3]) for tile in tiles)
     flagged = sum(bool(tile[2] >> 37 & 7) for tile in tiles)
     agree, disagree = check_pairs(prog, tiles)
-    print("%-9s %3d ops %d segments %2d tiles (%d flagged) %5d hits, threshold targets %d agree %d differ, "
-          "watchdog %d cycles" % (prog.name, len(prog.ops), len(prog.segments), len(tiles), flagged, hits,
-                                  agree, disagree, prog.ops[0] & MASK32))
+    shown = {}
+    for tile in tiles:
+        for record in tile[3]:
+            for kind in equality_kinds(tile[4], record) or ():
+                shown[kind] = shown.get(kind, 0) + 1
+    print("%-9s %3d ops %d segments %2d tiles (%d flagged) %5d hits (%d at equality), threshold targets %d agree "
+          "%d differ, watchdog %d cycles" % (prog.name, len(prog.ops), len(prog.segments), len(tiles), flagged, hits,
+                                            shown.get("at equality", 0), agree, disagree, prog.ops[0] & MASK32))
+    missing = sorted(prog.required - set(shown))
+    if missing:
+        raise SystemExit("%s: no hit at equality %s" % (prog.name, ", ".join(missing)))
+    if prog.required:
+        print("          at equality: " + ", ".join("%s %d" % (kind, shown[kind]) for kind in sorted(shown)))
     if len(prog.ops) > 4096 or len(lines) > (1 << 17):
         raise SystemExit("%s: too large for the bench memories" % prog.name)
+    if disagree:
+        raise SystemExit("%s: %d threshold targets disagree with the model" % (prog.name, disagree))
 
 
 def main():
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -63,7 +63,7 @@
                 noise_log = slow_log2(noise) - slow_log2(count)
                 estimate = max(noise_log, mean) + (offset if flag else 0)
                 cell_log = slow_log2(cell(cells, a, d, r))
-                if cell_log > estimate + threshold:
+                if cell_log >= estimate + threshold:
                     fields = [(r, 0), (d, 6), (a, 11), (cell_log, 15), (min(estimate, 4095), 27),
                               (int(noise_log < mean), 39), (int(flag), 40), (sequence, 41)]
                     records.append(sum(value << low for value, low in fields))
@@ -210,13 +210,14 @@
     assert sorted((hit["angle"], hit["doppler"], hit["range"]) for hit in found) == inside
 
 
-def test_compare_is_strict():
+def test_compare_holds_at_equality():
     # one training cell sets the estimate, and the target sits exactly on the threshold
     cfg = model.Config(threshold=52, row_flag_level=255)
     limit = slow_log2(65535) - slow_log2(138) + ((52 * 10885 + 512) >> 10)
     on_limit = next(v for v in range(1 << 16) if slow_log2(v) == limit)
-    above = next(v for v in range(on_limit, 1 << 16) if slow_log2(v) > limit)
-    for value, expected in [(on_limit, []), (above, [(8, 16, 32)])]:
+    below = on_limit - 1
+    assert slow_log2(below) < limit
+    for value, expected in [(below, []), (on_limit, [(8, 16, 32)])]:
         cells = [0] * model.TILE_CELLS
         cells[8 * 2048 + 16 * 64 + 34] = 65535
         cells[8 * 2048 + 16 * 64 + 32] = value
@@ -239,7 +240,11 @@
                 pairs += [(a, d, 30, 1 << k, (2 << k) - 1), (a, d, 31, (2 << k) - 1, 1 << k)]
         found = {(h["angle"], h["doppler"], h["range"]): h
                  for h in map(model.decode_hit, model.tile_hits(cells, cfg))}
-        assert len(found) == len(pairs)
+        # the low powers leave a plane mean of 0, so every zero cell with an estimate of 0 hits too
+        others = [h for key, h in found.items() if key not in {pair[:3] for pair in pairs}]
+        assert all(h["cell_log"] == 0 and h["noise_log"] == 0 for h in others)
+        assert bool(others) == (powers[0] == 0)
+        assert len(found) == len(pairs) + len(others)
         for a, d, r, own, other in pairs:
             mean = max(slow_log2(sum(cells[a * 2048:(a + 1) * 2048])) - 1408, 0)
             noise_log = slow_log2(other) - slow_log2(8)
@@ -252,6 +257,115 @@
     assert shown == set(range(3, 16))
 
 
+# a hit at equality
+
+def test_zero_background_hits_at_threshold_zero():
+    cells = [0] * model.TILE_CELLS
+    cfg = dataclasses.replace(MINIMUM, threshold=0, offset=0)
+    found = [model.decode_hit(record) for record in model.tile_hits(cells, cfg)]
+    assert len(found) == 16 * 30 * 62
+    assert all(h["cell_log"] == 0 and h["noise_log"] == 0 and h["floor"] for h in found)
+    assert model.tile_hits(cells, dataclasses.replace(cfg, threshold=1)) == []
+
+
+def test_full_scale_cell_at_estimates_0_and_2048():
+    # LN = 1,276, plane mean 0, threshold 0, an unflagged row and a cut of 0xFFFF
+    training_log = 1276
+    cell_log = slow_log2(0xFFFF)
+    assert slow_log2(1000) == training_log
+    records = []
+    for noise, estimate in [(1000, 0), (1000 << 16, 2048)]:
+        noise_log = slow_log2(noise) - training_log
+        assert model.detect(cell_log, noise_log, 0, False, 0, 0) == (True, estimate, False)
+        assert model.detect(cell_log, noise_log, 0, False, 2048 - estimate + 1, 0)[0] is False
+        records.append(model.hit_record(30, 16, 8, cell_log, estimate, False, False, 3))
+    low, high = records
+    assert (low >> 38) & 1 == 0 and (high >> 38) & 1 == 1
+    assert low ^ high == 1 << 38
+    assert model.decode_hit(high)["noise_log"] == 2048
+
+
+def test_saturated_plane_hits_at_estimate_2048():
+    # A plane of 65,279 with eight cells of 65,535 has a mean of exactly 2,048, and only the
+    # eight cells reach it. Each other plane holds one cell of 2,048 on an untested corner, so
+    # that its mean of 1 keeps its zero cells below their estimate at threshold 0.
+    cells = [0] * model.TILE_CELLS
+    cells[8 * 2048:9 * 2048] = [65279] * 2048
+    spots = [(6, 8), (6, 30), (6, 50), (14, 12), (14, 40), (22, 20), (22, 44), (25, 58)]
+    for d, r in spots:
+        cells[8 * 2048 + d * 64 + r] = 65535
+    for a in range(16):
+        if a != 8:
+            cells[a * 2048] = 2048
+    cfg = model.Config(threshold=0, offset=0)
+    assert model.plane_statistics(cells, cfg.row_flag_level)[0] == [1] * 8 + [2048] + [1] * 7
+    found = [model.decode_hit(record) for record in model.tile_hits(cells, cfg)]
+    assert sorted((h["doppler"], h["range"]) for h in found) == spots
+    assert all(h["angle"] == 8 and h["cell_log"] == 2048 and h["noise_log"] == 2048 and h["floor"]
+               for h in found)
+    assert all((record >> 38) & 1 for record in model.tile_hits(cells, cfg))
+    assert slow_hits(cells, cfg, 0) == model.tile_hits(cells, cfg)
+
+
+def slow_estimate(cells, cfg, a, d, r):
+    hr, hd, ha = cfg.range_half, cfg.doppler_half, cfg.angle_half
+    count = cfg.training_count()
+    plane_log = slow_log2(sum(cells[a * 2048:(a + 1) * 2048]))
+    mean = max(plane_log - 1408, 0)
+    row_log = slow_log2(sum(cell(cells, a, d, rr) for rr in range(64)))
+    flag = row_log + 640 > plane_log + ((cfg.row_flag_level * 10885 + 512) >> 10)
+    noise = slow_sum(cells, a, d, r, ha, hd, hr) - slow_sum(cells, a, d, r, cfg.angle_guard, cfg.doppler_guard,
+                                                            cfg.range_guard)
+    noise_log = slow_log2(noise) - slow_log2(count)
+    estimate = max(noise_log, mean) + (((cfg.offset * 10885 + 512) >> 10) if flag else 0)
+    return estimate, flag, noise_log < mean
+
+
+def place_at_equality(cells, cfg, a, d, r):
+    # the cell moves its own plane and row sums, so repeat until its value settles
+    threshold = (cfg.threshold * 10885 + 512) >> 10
+    index = a * 2048 + d * 64 + r
+    for _ in range(8):
+        limit = slow_estimate(cells, cfg, a, d, r)[0] + threshold
+        value = next((v for v in range(1 << 16) if slow_log2(v) == limit), None)
+        if value is None or value == cells[index]:
+            break
+        cells[index] = value
+    return value
+
+
+@pytest.mark.parametrize("kind", ["flagged", "floored"])
+def test_equality_at_flagged_row_and_floored_estimate(kind):
+    cells = scene(71)
+    cfg = model.Config(threshold=8)
+    threshold = (cfg.threshold * 10885 + 512) >> 10
+    rows = [(6, 17, r) for r in range(8, 56, 8)] if kind == "flagged" else [(9, 24, r) for r in range(8, 56, 8)]
+    placed = []
+    for a, d, r in rows:
+        saved = cells[a * 2048 + d * 64 + r]
+        value = place_at_equality(cells, cfg, a, d, r)
+        estimate, flag, floor = slow_estimate(cells, cfg, a, d, r)
+        if value is None or slow_log2(value) != estimate + threshold or (flag if kind == "flagged" else floor) is False:
+            cells[a * 2048 + d * 64 + r] = saved
+            continue
+        placed.append((a, d, r, value))
+    assert len(placed) >= 2
+    expected = slow_hits(cells, cfg, 0)
+    assert model.tile_hits(cells, cfg) == expected
+    found = {(h["angle"], h["doppler"], h["range"]): h for h in map(model.decode_hit, expected)}
+    for a, d, r, value in placed:
+        estimate, flag, floor = slow_estimate(cells, cfg, a, d, r)
+        hit = found[(a, d, r)]
+        assert hit["cell_log"] == estimate + threshold and hit["noise_log"] == estimate
+        assert (hit["row_flag"], hit["floor"]) == (int(flag), int(floor))
+    # one step below the threshold is a miss
+    a, d, r, value = placed[0]
+    cells[a * 2048 + d * 64 + r] = value - 1
+    assert slow_log2(value - 1) < slow_estimate(cells, cfg, a, d, r)[0] + threshold
+    keys = [(h["angle"], h["doppler"], h["range"]) for h in map(model.decode_hit, model.tile_hits(cells, cfg))]
+    assert (a, d, r) not in keys
+
+
 # framing
 
 def test_good_tile_and_sequence():
