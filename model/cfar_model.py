from dataclasses import dataclass

RANGE_BINS = 64
DOPPLER_BINS = 32
ANGLES = 16
PLANE_CELLS = RANGE_BINS * DOPPLER_BINS
TILE_CELLS = ANGLES * PLANE_CELLS
TILE_BEATS = TILE_CELLS // 8
CELL_MASK = 0xFFFF

LOG_CORRECTION = (1, 2, 4, 5, 6, 7, 8, 9, 10, 10, 10, 11, 11, 11, 11, 11,
                  11, 11, 10, 10, 9, 9, 8, 8, 7, 6, 5, 5, 4, 3, 2, 1)
PLANE_SHIFT = 1408
ROW_SHIFT = 640
NOISE_LIMIT = 4095
SEQUENCE_MODULUS = 32


def log2_fixed(value):
    if value <= 0:
        return 0
    leading = value.bit_length() - 1
    if leading >= 7:
        mantissa = (value >> (leading - 7)) & 127
    else:
        mantissa = (value << (7 - leading)) & 127
    return 128 * leading + mantissa + LOG_CORRECTION[mantissa >> 2]


def db_to_log2(quarter_db):
    return (quarter_db * 10885 + 512) >> 10


@dataclass(frozen=True)
class Config:
    range_guard: int = 1
    range_train: int = 2
    doppler_guard: int = 1
    doppler_train: int = 2
    angle_guard: int = 0
    angle_train: int = 1
    threshold: int = 52
    row_flag_level: int = 12
    offset: int = 12

    @property
    def range_half(self):
        return self.range_guard + self.range_train

    @property
    def doppler_half(self):
        return self.doppler_guard + self.doppler_train

    @property
    def angle_half(self):
        return self.angle_guard + self.angle_train

    def legal(self):
        return (self.range_guard <= 2 and self.range_train >= 1 and self.range_half <= 7
                and self.doppler_guard <= 1 and self.doppler_train >= 1 and self.doppler_half <= 7
                and self.angle_guard <= 1 and self.angle_half <= 3)

    def training_count(self):
        outer = (2 * self.range_half + 1) * (2 * self.doppler_half + 1) * (2 * self.angle_half + 1)
        guard = (2 * self.range_guard + 1) * (2 * self.doppler_guard + 1) * (2 * self.angle_guard + 1)
        return outer - guard

    def tested(self, angle, doppler, range_bin):
        return (self.range_half <= range_bin <= RANGE_BINS - 1 - self.range_half
                and self.doppler_half <= doppler <= DOPPLER_BINS - 1 - self.doppler_half
                and self.angle_half <= angle <= ANGLES - 1 - self.angle_half)


RESET_CONFIG = Config()

# (field, lowest bit, width) of a configuration beat
CONFIG_FIELDS = (
    ("range_guard", 0, 4),
    ("range_train", 4, 4),
    ("doppler_guard", 8, 4),
    ("doppler_train", 12, 4),
    ("angle_guard", 16, 4),
    ("angle_train", 20, 4),
    ("threshold", 24, 8),
    ("row_flag_level", 32, 8),
    ("offset", 40, 8),
)


def encode_config(config, reserved=0):
    """tdata of a configuration beat, with reserved in bits 127:48."""
    word = reserved << 48
    for name, low, width in CONFIG_FIELDS:
        value = getattr(config, name)
        if not 0 <= value < (1 << width):
            raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
        word |= value << low
    return word


def decode_config(tdata):
    fields = {name: (tdata >> low) & ((1 << width) - 1) for name, low, width in CONFIG_FIELDS}
    return Config(**fields)


def config_beat(config, reserved=0):
    return (encode_config(config, reserved), 1, 1)


def tile_beats(cells, last=True):
    """Splits a tile (flat list, index a*2048 + d*64 + r) into data beats."""
    if len(cells) != TILE_CELLS:
        raise ValueError("a tile holds %d cells" % TILE_CELLS)
    beats = []
    for beat in range(TILE_BEATS):
        data = 0
        for i in range(8):
            data |= (cells[8 * beat + i] & CELL_MASK) << (16 * i)
        beats.append((data, 0, int(last and beat == TILE_BEATS - 1)))
    return beats


def beats_to_cells(data_words):
    cells = []
    for data in data_words:
        for i in range(8):
            cells.append((data >> (16 * i)) & CELL_MASK)
    return cells


def plane_statistics(cells, row_flag_level):
    level = db_to_log2(row_flag_level)
    means = []
    flags = []
    for angle in range(ANGLES):
        base = angle * PLANE_CELLS
        row_sums = [sum(cells[base + d * RANGE_BINS:base + (d + 1) * RANGE_BINS]) for d in range(DOPPLER_BINS)]
        plane_log = log2_fixed(sum(row_sums))
        means.append(max(plane_log - PLANE_SHIFT, 0))
        flags.append([log2_fixed(row) + ROW_SHIFT > plane_log + level for row in row_sums])
    return means, flags


def _prefix_sums(cells):
    # inclusive 3-d prefix over (a, d, r), padded by one on every low edge
    width_r = RANGE_BINS + 1
    width_d = DOPPLER_BINS + 1
    prefix = [0] * ((ANGLES + 1) * width_d * width_r)
    for a in range(ANGLES):
        for d in range(DOPPLER_BINS):
            running = 0
            source = a * PLANE_CELLS + d * RANGE_BINS
            here = ((a + 1) * width_d + d + 1) * width_r
            above = ((a + 1) * width_d + d) * width_r
            before = (a * width_d + d + 1) * width_r
            corner = (a * width_d + d) * width_r
            for r in range(RANGE_BINS):
                running += cells[source + r]
                prefix[here + r + 1] = (running + prefix[above + r + 1] + prefix[before + r + 1]
                                        - prefix[corner + r + 1])
    return prefix


class WindowSums:
    """Box sums of one tile, valid where the box lies inside the tile."""

    def __init__(self, cells):
        self.prefix = _prefix_sums(cells)

    def box(self, angle, doppler, range_bin, half_a, half_d, half_r):
        width_r = RANGE_BINS + 1
        width_d = DOPPLER_BINS + 1
        p = self.prefix
        a0, a1 = angle - half_a, angle + half_a + 1
        d0, d1 = doppler - half_d, doppler + half_d + 1
        r0, r1 = range_bin - half_r, range_bin + half_r + 1

        def at(a, d, r):
            return p[(a * width_d + d) * width_r + r]

        return (at(a1, d1, r1) - at(a0, d1, r1) - at(a1, d0, r1) - at(a1, d1, r0)
                + at(a0, d0, r1) + at(a0, d1, r0) + at(a1, d0, r0) - at(a0, d0, r0))


def window_sums(cells, config, angle, doppler, range_bin):
    sums = WindowSums(cells)
    outer = sums.box(angle, doppler, range_bin, config.angle_half, config.doppler_half, config.range_half)
    guard = sums.box(angle, doppler, range_bin, config.angle_guard, config.doppler_guard, config.range_guard)
    return outer, guard


def hit_record(range_bin, doppler, angle, cell_log, noise_log, floor, row_flag, sequence):
    return (range_bin | doppler << 6 | angle << 11 | cell_log << 15 | min(noise_log, NOISE_LIMIT) << 27
            | int(floor) << 39 | int(row_flag) << 40 | (sequence % SEQUENCE_MODULUS) << 41)


def summary_record(sequence, sent, dropped=0, framing=False, tuser_error=False, rejected=False):
    return ((sequence % SEQUENCE_MODULUS) | sent << 5 | dropped << 21 | int(framing) << 37
            | int(tuser_error) << 38 | int(rejected) << 39 | int(dropped != 0) << 40)


def decode_hit(record):
    return {
        "range": record & 63,
        "doppler": (record >> 6) & 31,
        "angle": (record >> 11) & 15,
        "cell_log": (record >> 15) & 4095,
        "noise_log": (record >> 27) & 4095,
        "floor": (record >> 39) & 1,
        "row_flag": (record >> 40) & 1,
        "sequence": (record >> 41) & 31,
    }


def decode_summary(record):
    return {
        "sequence": record & 31,
        "sent": (record >> 5) & 0xFFFF,
        "dropped": (record >> 21) & 0xFFFF,
        "framing": (record >> 37) & 1,
        "tuser_error": (record >> 38) & 1,
        "rejected": (record >> 39) & 1,
        "overflow": (record >> 40) & 1,
    }


def detect(cell_log, noise_log, mean, row_flag, threshold, offset):
    """(hit, est, floor bit) of one tested cell; threshold and offset in log2 units."""
    floor = noise_log < mean
    estimate = max(noise_log, mean) + (offset if row_flag else 0)
    return cell_log >= estimate + threshold, estimate, floor


def tile_hits(cells, config, sequence=0):
    means, flags = plane_statistics(cells, config.row_flag_level)
    sums = WindowSums(cells)
    training_log = log2_fixed(config.training_count())
    threshold = db_to_log2(config.threshold)
    offset = db_to_log2(config.offset)
    cell_logs = [log2_fixed(x) for x in range(CELL_MASK + 1)]
    records = []
    for doppler in range(config.doppler_half, DOPPLER_BINS - config.doppler_half):
        for range_bin in range(config.range_half, RANGE_BINS - config.range_half):
            for angle in range(config.angle_half, ANGLES - config.angle_half):
                cell_log = cell_logs[cells[angle * PLANE_CELLS + doppler * RANGE_BINS + range_bin]]
                outer = sums.box(angle, doppler, range_bin,
                                 config.angle_half, config.doppler_half, config.range_half)
                guard = sums.box(angle, doppler, range_bin,
                                 config.angle_guard, config.doppler_guard, config.range_guard)
                noise_log = log2_fixed(outer - guard) - training_log
                row_flag = flags[angle][doppler]
                hit, estimate, floor = detect(cell_log, noise_log, means[angle], row_flag, threshold, offset)
                if hit:
                    records.append(hit_record(range_bin, doppler, angle, cell_log, estimate,
                                              floor, row_flag, sequence))
    return records


@dataclass
class Tile:
    sequence: int
    config: Config
    cells: list = None
    framing: bool = False
    tuser_error: bool = False
    rejected: bool = False


def split_tiles(beats):
    pending = RESET_CONFIG
    sequence = 0
    data = []
    config = None
    misframed = False
    tuser_error = False
    rejected = False
    tiles = []
    for tdata, tuser, tlast in beats:
        if tuser:
            if not tlast:
                tuser_error = True
                continue
            packet = decode_config(tdata)
            if packet.legal():
                pending = packet
            else:
                rejected = True
            continue

        if not data:
            config = pending
        if not misframed:
            data.append(tdata)
        if not tlast:
            if len(data) == TILE_BEATS:
                misframed = True
            continue

        good = len(data) == TILE_BEATS and not misframed
        tiles.append(Tile(sequence, config, beats_to_cells(data) if good else None,
                          not good, tuser_error, rejected))
        sequence = (sequence + 1) % SEQUENCE_MODULUS
        data = []
        misframed = False
        tuser_error = False
        rejected = False
    return tiles


def _check_cells_per_cycle(cells_per_cycle):
    if cells_per_cycle not in (2, 4):
        raise ValueError("cells per cycle must be 2 or 4")


def run_stream(beats, cells_per_cycle=4):
    """Records of an always-ready output with no drops: list of (data46, is_summary)."""
    _check_cells_per_cycle(cells_per_cycle)
    output = []
    for tile in split_tiles(beats):
        hits = tile_hits(tile.cells, tile.config, tile.sequence) if tile.cells is not None else []
        output.extend((record, False) for record in hits)
        output.append((summary_record(tile.sequence, len(hits), 0, tile.framing, tile.tuser_error,
                                      tile.rejected), True))
    return output


def expected_hits_per_tile(beats, cells_per_cycle=4):
    """Total hits of every tile in stream order (sent plus dropped)."""
    _check_cells_per_cycle(cells_per_cycle)
    return [len(tile_hits(tile.cells, tile.config)) if tile.cells is not None else 0
            for tile in split_tiles(beats)]
