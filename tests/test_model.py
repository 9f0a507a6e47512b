import dataclasses
import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import cfar_model as model  # noqa: E402

TABLE = [1, 2, 4, 5, 6, 7, 8, 9, 10, 10, 10, 11, 11, 11, 11, 11,
         11, 11, 10, 10, 9, 9, 8, 8, 7, 6, 5, 5, 4, 3, 2, 1]

MINIMUM = model.Config(0, 1, 0, 1, 0, 0)
LARGEST = model.Config(0, 7, 0, 7, 0, 3)
ASYMMETRIC = model.Config(2, 1, 1, 1, 1, 0, threshold=44, row_flag_level=8, offset=20)
WINDOWS = [MINIMUM, model.RESET_CONFIG, ASYMMETRIC, LARGEST, model.Config(2, 5, 1, 6, 1, 2)]


# independent arithmetic, written from the bit strings

def slow_log2(value):
    if value == 0:
        return 0
    digits = bin(value)[2:]
    leading = len(digits) - 1
    mantissa = int((digits[1:] + "0000000")[:7], 2)
    return 128 * leading + mantissa + TABLE[mantissa // 4]


def cell(cells, a, d, r):
    return cells[a * 2048 + d * 64 + r]


def slow_sum(cells, a, d, r, half_a, half_d, half_r):
    total = 0
    for aa in range(a - half_a, a + half_a + 1):
        for dd in range(d - half_d, d + half_d + 1):
            for rr in range(r - half_r, r + half_r + 1):
                total += cell(cells, aa, dd, rr)
    return total


def slow_hits(cells, cfg, sequence):
    hr = cfg.range_guard + cfg.range_train
    hd = cfg.doppler_guard + cfg.doppler_train
    ha = cfg.angle_guard + cfg.angle_train
    gr, gd, ga = cfg.range_guard, cfg.doppler_guard, cfg.angle_guard
    count = (2 * hr + 1) * (2 * hd + 1) * (2 * ha + 1) - (2 * gr + 1) * (2 * gd + 1) * (2 * ga + 1)
    threshold = (cfg.threshold * 10885 + 512) >> 10
    offset = (cfg.offset * 10885 + 512) >> 10
    level = (cfg.row_flag_level * 10885 + 512) >> 10
    plane_logs = [slow_log2(sum(cells[a * 2048:(a + 1) * 2048])) for a in range(16)]
    records = []
    for d in range(hd, 32 - hd):
        for r in range(hr, 64 - hr):
            for a in range(ha, 16 - ha):
                mean = max(plane_logs[a] - 1408, 0)
                row_log = slow_log2(sum(cell(cells, a, d, rr) for rr in range(64)))
                flag = row_log + 640 > plane_logs[a] + level
                noise = slow_sum(cells, a, d, r, ha, hd, hr) - slow_sum(cells, a, d, r, ga, gd, gr)
                noise_log = slow_log2(noise) - slow_log2(count)
                estimate = max(noise_log, mean) + (offset if flag else 0)
                cell_log = slow_log2(cell(cells, a, d, r))
                if cell_log >= estimate + threshold:
                    fields = [(r, 0), (d, 6), (a, 11), (cell_log, 15), (min(estimate, 4095), 27),
                              (int(noise_log < mean), 39), (int(flag), 40), (sequence, 41)]
                    records.append(sum(value << low for value, low in fields))
    return records


# scenes

def scene(seed, level=1500, targets=60):
    rng = random.Random(seed)
    cells = [rng.randrange(level) for _ in range(model.TILE_CELLS)]
    for _ in range(targets):
        cells[rng.randrange(model.TILE_CELLS)] = rng.randrange(20000, 65536)
    # hot rows for the row flags
    for a, d in [(1, 4), (6, 17), (6, 18), (11, 30), (14, 9)]:
        for r in range(64):
            cells[a * 2048 + d * 64 + r] = min(cells[a * 2048 + d * 64 + r] * 3, 65535)
    # a loud half plane, so that the quiet half is floored
    for d in range(16):
        for r in range(64):
            cells[9 * 2048 + d * 64 + r] = rng.randrange(40000, 65536)
    for d in range(16, 32):
        for r in range(64):
            cells[9 * 2048 + d * 64 + r] = rng.randrange(4)
    cells[9 * 2048 + 24 * 64 + 30] = 65535
    return cells


def sparse_scene(seed, count=30):
    rng = random.Random(seed)
    cells = [0] * model.TILE_CELLS
    for _ in range(count):
        cells[rng.randrange(model.TILE_CELLS)] = rng.randrange(1000, 65536)
    return cells


def summaries(output):
    return [model.decode_summary(data) for data, is_summary in output if is_summary]


def hits(output):
    return [data for data, is_summary in output if not is_summary]


# log2

def test_log2_matches_bit_string_definition():
    rng = random.Random(7)
    values = list(range(1 << 16)) + [rng.randrange(1 << 27) for _ in range(20000)] + [(1 << 27) - 1]
    for value in values:
        assert model.log2_fixed(value) == slow_log2(value)


def test_log2_fixed_points():
    assert model.log2_fixed(0) == 0
    assert model.log2_fixed(1) == 1
    assert model.log2_fixed(65535) == 2048
    assert model.log2_fixed((1 << 27) - 1) == 3456


def test_log2_monotonic():
    # above 2^16 the value is constant over each run of equal leading byte
    values = list(range(1 << 16))
    for leading in range(16, 27):
        for mantissa in range(128):
            start = (128 + mantissa) << (leading - 7)
            end = ((129 + mantissa) << (leading - 7)) - 1
            assert model.log2_fixed(start) == model.log2_fixed(end)
            values.append(start)
    logs = [model.log2_fixed(value) for value in values]
    assert all(low <= high for low, high in zip(logs, logs[1:]))
    assert max(logs) == 3456


def test_log2_error():
    worst_16 = max(abs(model.log2_fixed(x) / 128 - math.log2(x)) for x in range(1, 1 << 16))
    assert worst_16 <= 0.01711
    worst = worst_16
    for leading in range(16, 27):
        for mantissa in range(128):
            for value in ((128 + mantissa) << (leading - 7), ((129 + mantissa) << (leading - 7)) - 1):
                worst = max(worst, abs(model.log2_fixed(value) / 128 - math.log2(value)))
    assert worst < 0.01716


def test_db_conversion():
    for field in range(256):
        exact = field * 0.025 * math.log2(10) * 128
        assert abs(model.db_to_log2(field) - exact) < 0.6
    assert model.db_to_log2(52) == 553
    assert model.db_to_log2(12) == 128
    assert model.db_to_log2(255) == 2711


# window sums and detection

@pytest.mark.parametrize("cfg", WINDOWS)
def test_window_sums_against_direct_sums(cfg):
    cells = scene(11)
    rng = random.Random(12)
    hr, hd, ha = cfg.range_half, cfg.doppler_half, cfg.angle_half
    positions = [(a, d, r) for a in (ha, 15 - ha) for d in (hd, 31 - hd) for r in (hr, 63 - hr)]
    positions += [(rng.randint(ha, 15 - ha), rng.randint(hd, 31 - hd), rng.randint(hr, 63 - hr))
                  for _ in range(150)]
    sums = model.WindowSums(cells)
    for a, d, r in positions:
        assert sums.box(a, d, r, ha, hd, hr) == slow_sum(cells, a, d, r, ha, hd, hr)
        guard = slow_sum(cells, a, d, r, cfg.angle_guard, cfg.doppler_guard, cfg.range_guard)
        assert sums.box(a, d, r, cfg.angle_guard, cfg.doppler_guard, cfg.range_guard) == guard
        assert model.window_sums(cells, cfg, a, d, r) == (slow_sum(cells, a, d, r, ha, hd, hr), guard)


@pytest.mark.parametrize("cfg, seed", [(MINIMUM, 21), (ASYMMETRIC, 22), (model.RESET_CONFIG, 23)])
def test_hits_against_direct_computation(cfg, seed):
    cells = scene(seed)
    expected = slow_hits(cells, cfg, 0)
    beats = [model.config_beat(cfg)] + model.tile_beats(cells)
    output = model.run_stream(beats)
    assert hits(output) == expected
    assert summaries(output) == [dict(sequence=0, sent=len(expected), dropped=0, framing=0,
                                      tuser_error=0, rejected=0, overflow=0)]
    found = [model.decode_hit(record) for record in expected]
    assert any(hit["floor"] for hit in found)
    assert any(hit["row_flag"] for hit in found)
    assert any(not hit["floor"] for hit in found)


def test_records_in_raster_order():
    cells = scene(31)
    found = [model.decode_hit(record) for record in model.tile_hits(cells, model.RESET_CONFIG)]
    keys = [(hit["doppler"], hit["range"], hit["angle"]) for hit in found]
    assert keys == sorted(keys)
    assert len(set(keys)) == len(keys)


def test_only_interior_cells_tested():
    # isolated targets just outside every face of the interior, and three inside
    outside = [(7, 10, 2), (7, 10, 61), (7, 2, 30), (7, 29, 30), (0, 15, 20), (15, 15, 40)]
    inside = [(1, 3, 3), (8, 16, 32), (14, 28, 60)]
    cells = [0] * model.TILE_CELLS
    for a, d, r in outside + inside:
        cells[a * 2048 + d * 64 + r] = 65535
    found = [model.decode_hit(record) for record in model.tile_hits(cells, model.RESET_CONFIG)]
    assert sorted((hit["angle"], hit["doppler"], hit["range"]) for hit in found) == inside


def test_compare_holds_at_equality():
    # one training cell sets the estimate, and the target sits exactly on the threshold
    cfg = model.Config(threshold=52, row_flag_level=255)
    limit = slow_log2(65535) - slow_log2(138) + ((52 * 10885 + 512) >> 10)
    on_limit = next(v for v in range(1 << 16) if slow_log2(v) == limit)
    below = on_limit - 1
    assert slow_log2(below) < limit
    for value, expected in [(below, []), (on_limit, [(8, 16, 32)])]:
        cells = [0] * model.TILE_CELLS
        cells[8 * 2048 + 16 * 64 + 34] = 65535
        cells[8 * 2048 + 16 * 64 + 32] = value
        found = [model.decode_hit(record) for record in model.tile_hits(cells, cfg)]
        assert [(h["angle"], h["doppler"], h["range"]) for h in found if h["range"] == 32] == expected


def test_pair_cells_show_each_others_log():
    # in the smallest window each cell of an isolated pair is the other's only training cell
    cfg = dataclasses.replace(MINIMUM, threshold=0, offset=0)
    shown = set()
    for powers in (range(0, 9), range(7, 16)):
        cells = [0] * model.TILE_CELLS
        pairs = []
        for a in range(16):
            for index, k in enumerate(powers):
                d = 1 + 2 * index
                cells[a * 2048 + d * 64 + 30] = 1 << k
                cells[a * 2048 + d * 64 + 31] = (2 << k) - 1
                pairs += [(a, d, 30, 1 << k, (2 << k) - 1), (a, d, 31, (2 << k) - 1, 1 << k)]
        found = {(h["angle"], h["doppler"], h["range"]): h
                 for h in map(model.decode_hit, model.tile_hits(cells, cfg))}
        # the low powers leave a plane mean of 0, so every zero cell with an estimate of 0 hits too
        others = [h for key, h in found.items() if key not in {pair[:3] for pair in pairs}]
        assert all(h["cell_log"] == 0 and h["noise_log"] == 0 for h in others)
        assert bool(others) == (powers[0] == 0)
        assert len(found) == len(pairs) + len(others)
        for a, d, r, own, other in pairs:
            mean = max(slow_log2(sum(cells[a * 2048:(a + 1) * 2048])) - 1408, 0)
            noise_log = slow_log2(other) - slow_log2(8)
            hit = found[(a, d, r)]
            assert hit["cell_log"] == slow_log2(own)
            assert hit["noise_log"] == max(noise_log, mean)
            assert hit["floor"] == int(noise_log < mean)
            if noise_log >= mean:
                shown.add(other.bit_length() - 1)
    assert shown == set(range(3, 16))


# a hit at equality

def test_zero_background_hits_at_threshold_zero():
    cells = [0] * model.TILE_CELLS
    cfg = dataclasses.replace(MINIMUM, threshold=0, offset=0)
    found = [model.decode_hit(record) for record in model.tile_hits(cells, cfg)]
    assert len(found) == 16 * 30 * 62
    assert all(h["cell_log"] == 0 and h["noise_log"] == 0 and h["floor"] for h in found)
    assert model.tile_hits(cells, dataclasses.replace(cfg, threshold=1)) == []


def test_full_scale_cell_at_estimates_0_and_2048():
    # LN = 1,276, plane mean 0, threshold 0, an unflagged row and a cut of 0xFFFF
    training_log = 1276
    cell_log = slow_log2(0xFFFF)
    assert slow_log2(1000) == training_log
    records = []
    for noise, estimate in [(1000, 0), (1000 << 16, 2048)]:
        noise_log = slow_log2(noise) - training_log
        assert model.detect(cell_log, noise_log, 0, False, 0, 0) == (True, estimate, False)
        assert model.detect(cell_log, noise_log, 0, False, 2048 - estimate + 1, 0)[0] is False
        records.append(model.hit_record(30, 16, 8, cell_log, estimate, False, False, 3))
    low, high = records
    assert (low >> 38) & 1 == 0 and (high >> 38) & 1 == 1
    assert low ^ high == 1 << 38
    assert model.decode_hit(high)["noise_log"] == 2048


def test_saturated_plane_hits_at_estimate_2048():
    # A plane of 65,279 with eight cells of 65,535 has a mean of exactly 2,048, and only the
    # eight cells reach it. Each other plane holds one cell of 2,048 on an untested corner, so
    # that its mean of 1 keeps its zero cells below their estimate at threshold 0.
    cells = [0] * model.TILE_CELLS
    cells[8 * 2048:9 * 2048] = [65279] * 2048
    spots = [(6, 8), (6, 30), (6, 50), (14, 12), (14, 40), (22, 20), (22, 44), (25, 58)]
    for d, r in spots:
        cells[8 * 2048 + d * 64 + r] = 65535
    for a in range(16):
        if a != 8:
            cells[a * 2048] = 2048
    cfg = model.Config(threshold=0, offset=0)
    assert model.plane_statistics(cells, cfg.row_flag_level)[0] == [1] * 8 + [2048] + [1] * 7
    found = [model.decode_hit(record) for record in model.tile_hits(cells, cfg)]
    assert sorted((h["doppler"], h["range"]) for h in found) == spots
    assert all(h["angle"] == 8 and h["cell_log"] == 2048 and h["noise_log"] == 2048 and h["floor"]
               for h in found)
    assert all((record >> 38) & 1 for record in model.tile_hits(cells, cfg))
    assert slow_hits(cells, cfg, 0) == model.tile_hits(cells, cfg)


def slow_estimate(cells, cfg, a, d, r):
    hr, hd, ha = cfg.range_half, cfg.doppler_half, cfg.angle_half
    count = cfg.training_count()
    plane_log = slow_log2(sum(cells[a * 2048:(a + 1) * 2048]))
    mean = max(plane_log - 1408, 0)
    row_log = slow_log2(sum(cell(cells, a, d, rr) for rr in range(64)))
    flag = row_log + 640 > plane_log + ((cfg.row_flag_level * 10885 + 512) >> 10)
    noise = slow_sum(cells, a, d, r, ha, hd, hr) - slow_sum(cells, a, d, r, cfg.angle_guard, cfg.doppler_guard,
                                                            cfg.range_guard)
    noise_log = slow_log2(noise) - slow_log2(count)
    estimate = max(noise_log, mean) + (((cfg.offset * 10885 + 512) >> 10) if flag else 0)
    return estimate, flag, noise_log < mean


def place_at_equality(cells, cfg, a, d, r):
    # the cell moves its own plane and row sums, so repeat until its value settles
    threshold = (cfg.threshold * 10885 + 512) >> 10
    index = a * 2048 + d * 64 + r
    for _ in range(8):
        limit = slow_estimate(cells, cfg, a, d, r)[0] + threshold
        value = next((v for v in range(1 << 16) if slow_log2(v) == limit), None)
        if value is None or value == cells[index]:
            break
        cells[index] = value
    return value


@pytest.mark.parametrize("kind", ["flagged", "floored"])
def test_equality_at_flagged_row_and_floored_estimate(kind):
    cells = scene(71)
    cfg = model.Config(threshold=8)
    threshold = (cfg.threshold * 10885 + 512) >> 10
    rows = [(6, 17, r) for r in range(8, 56, 8)] if kind == "flagged" else [(9, 24, r) for r in range(8, 56, 8)]
    placed = []
    for a, d, r in rows:
        saved = cells[a * 2048 + d * 64 + r]
        value = place_at_equality(cells, cfg, a, d, r)
        estimate, flag, floor = slow_estimate(cells, cfg, a, d, r)
        if value is None or slow_log2(value) != estimate + threshold or (flag if kind == "flagged" else floor) is False:
            cells[a * 2048 + d * 64 + r] = saved
            continue
        placed.append((a, d, r, value))
    assert len(placed) >= 2
    expected = slow_hits(cells, cfg, 0)
    assert model.tile_hits(cells, cfg) == expected
    found = {(h["angle"], h["doppler"], h["range"]): h for h in map(model.decode_hit, expected)}
    for a, d, r, value in placed:
        estimate, flag, floor = slow_estimate(cells, cfg, a, d, r)
        hit = found[(a, d, r)]
        assert hit["cell_log"] == estimate + threshold and hit["noise_log"] == estimate
        assert (hit["row_flag"], hit["floor"]) == (int(flag), int(floor))
    # one step below the threshold is a miss
    a, d, r, value = placed[0]
    cells[a * 2048 + d * 64 + r] = value - 1
    assert slow_log2(value - 1) < slow_estimate(cells, cfg, a, d, r)[0] + threshold
    keys = [(h["angle"], h["doppler"], h["range"]) for h in map(model.decode_hit, model.tile_hits(cells, cfg))]
    assert (a, d, r) not in keys


# framing

def test_good_tile_and_sequence():
    first, second = sparse_scene(41), sparse_scene(42)
    output = model.run_stream(model.tile_beats(first) + model.tile_beats(second))
    expected = model.tile_hits(first, model.RESET_CONFIG, 0) + model.tile_hits(second, model.RESET_CONFIG, 1)
    assert hits(output) == expected
    assert [s["sequence"] for s in summaries(output)] == [0, 1]
    assert output[-1][1]


def test_lost_beat():
    good = sparse_scene(43)
    short = model.tile_beats(sparse_scene(44))
    del short[2000]
    output = model.run_stream(short + model.tile_beats(good))
    first, second = summaries(output)
    assert first == dict(sequence=0, sent=0, dropped=0, framing=1, tuser_error=0, rejected=0, overflow=0)
    assert second["framing"] == 0 and second["sequence"] == 1
    assert hits(output) == model.tile_hits(good, model.RESET_CONFIG, 1)


def test_extra_beat():
    good = sparse_scene(45)
    long = model.tile_beats(sparse_scene(46))
    long.insert(3000, long[3000])
    output = model.run_stream(long + model.tile_beats(good))
    assert [s["framing"] for s in summaries(output)] == [1, 0]
    assert hits(output) == model.tile_hits(good, model.RESET_CONFIG, 1)


def test_missing_tlast_drops_to_next_tlast():
    lost, swallowed, good = sparse_scene(47), sparse_scene(48), sparse_scene(49)
    beats = model.tile_beats(lost, last=False) + [model.config_beat(MINIMUM)]
    beats += model.tile_beats(swallowed) + model.tile_beats(good)
    output = model.run_stream(beats)
    assert [(s["sequence"], s["framing"], s["sent"]) for s in summaries(output)][0] == (0, 1, 0)
    assert len(summaries(output)) == 2
    # the packet inside the dropped beats is still taken
    assert hits(output) == model.tile_hits(good, MINIMUM, 1)


def test_short_tiles_and_wrap():
    beats = [(0, 0, 1)] * 33 + model.tile_beats(sparse_scene(50))
    found = summaries(model.run_stream(beats))
    assert [s["sequence"] for s in found] == list(range(32)) + [0, 1]
    assert all(s["framing"] for s in found[:33]) and not found[33]["framing"]


def test_tuser_without_tlast():
    cells = sparse_scene(51)
    beats = model.tile_beats(cells)
    beats.insert(1000, (model.encode_config(MINIMUM), 1, 0))
    beats += [(model.encode_config(MINIMUM), 1, 0)] + model.tile_beats(cells)
    output = model.run_stream(beats)
    assert [s["tuser_error"] for s in summaries(output)] == [1, 1]
    assert [s["framing"] for s in summaries(output)] == [0, 0]
    expected = model.tile_hits(cells, model.RESET_CONFIG)
    assert len(hits(output)) == 2 * len(expected)


def test_packet_inside_tile_applies_to_next():
    first, second = scene(52), scene(53)
    beats = model.tile_beats(first)
    beats.insert(2000, model.config_beat(ASYMMETRIC))
    beats += model.tile_beats(second)
    output = model.run_stream(beats)
    assert [s["framing"] for s in summaries(output)] == [0, 0]
    assert hits(output) == model.tile_hits(first, model.RESET_CONFIG, 0) + model.tile_hits(second, ASYMMETRIC, 1)


# summary record

@pytest.mark.parametrize("dropped", [0, 1, 2, 0xFFFF])
def test_summary_overflow_bit(dropped):
    for framing, tuser_error, rejected in [(0, 0, 0), (1, 1, 1)]:
        record = model.summary_record(31, 0xFFFF, dropped, framing, tuser_error, rejected)
        assert record >> 40 & 1 == int(dropped != 0)
        assert record >> 41 == 0
        assert record & ((1 << 40) - 1) == (31 | 0xFFFF << 5 | dropped << 21 | framing << 37
                                              | tuser_error << 38 | rejected << 39)
        fields = model.decode_summary(record)
        assert fields["overflow"] == int(dropped != 0)
        assert fields["dropped"] == dropped


def test_summary_overflow_clear_without_drops():
    good, short = sparse_scene(64), model.tile_beats(sparse_scene(65))
    del short[100]
    output = model.run_stream(model.tile_beats(good) + short)
    assert [(s["framing"], s["overflow"]) for s in summaries(output)] == [(0, 0), (1, 0)]
    assert all(s >> 41 == 0 for s, is_summary in output if is_summary)
    # a hit record keeps its row flag in bit 40
    for row_flag in (False, True):
        assert model.hit_record(63, 31, 15, 4095, 4095, True, row_flag, 31) >> 40 & 1 == int(row_flag)


# configuration

def test_reset_settings():
    cfg = model.RESET_CONFIG
    assert (cfg.range_half, cfg.doppler_half, cfg.angle_half) == (3, 3, 1)
    assert (cfg.threshold, cfg.row_flag_level, cfg.offset) == (52, 12, 12)
    assert cfg.training_count() == 138
    assert MINIMUM.training_count() == 8
    assert LARGEST.training_count() == 1574


def test_config_round_trip():
    for cfg in WINDOWS:
        word = model.encode_config(cfg, reserved=(1 << 80) - 1)
        assert model.decode_config(word) == cfg
        assert model.decode_config(word).legal()
    assert model.encode_config(model.RESET_CONFIG) == 0x0C0C_3410_2121


ILLEGAL = [
    dict(range_guard=3, range_train=1),
    dict(range_train=0),
    dict(range_guard=1, range_train=7),
    dict(doppler_guard=2, doppler_train=1),
    dict(doppler_train=0),
    dict(doppler_guard=1, doppler_train=7),
    dict(angle_guard=2, angle_train=0),
    dict(angle_guard=1, angle_train=3),
    dict(angle_guard=0, angle_train=4),
    dict(range_guard=15, range_train=15),
]


@pytest.mark.parametrize("fields", ILLEGAL)
def test_illegal_packet_rejected(fields):
    bad = dataclasses.replace(ASYMMETRIC, **fields)
    assert not bad.legal()
    cells = scene(61)
    beats = [model.config_beat(ASYMMETRIC)] + model.tile_beats(cells)
    beats += [model.config_beat(bad)] + model.tile_beats(cells)
    output = model.run_stream(beats)
    assert [s["rejected"] for s in summaries(output)] == [0, 1]
    assert hits(output) == model.tile_hits(cells, ASYMMETRIC, 0) + model.tile_hits(cells, ASYMMETRIC, 1)


def test_legal_limits_accepted():
    for fields in [dict(range_guard=2, range_train=5), dict(range_guard=0, range_train=1),
                   dict(doppler_guard=1, doppler_train=6), dict(angle_guard=1, angle_train=2),
                   dict(angle_guard=0, angle_train=0), dict(threshold=255, row_flag_level=0, offset=255)]:
        assert dataclasses.replace(ASYMMETRIC, **fields).legal()


def test_rejected_packet_inside_tile_flags_that_tile():
    cells = sparse_scene(62)
    bad = model.Config(range_guard=3)
    beats = model.tile_beats(cells)
    beats.insert(10, model.config_beat(bad))
    beats += [model.config_beat(bad)] + model.tile_beats(cells) + model.tile_beats(cells)
    assert [s["rejected"] for s in summaries(model.run_stream(beats))] == [1, 1, 0]


def test_cells_per_cycle():
    beats = model.tile_beats(scene(63))
    assert model.run_stream(beats, cells_per_cycle=2) == model.run_stream(beats)
    assert model.expected_hits_per_tile(beats) == [summaries(model.run_stream(beats))[0]["sent"]]
    for bad in (1, 3, 8):
        with pytest.raises(ValueError):
            model.run_stream(beats, cells_per_cycle=bad)
