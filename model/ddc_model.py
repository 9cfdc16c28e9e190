"""Bit-exact reference model of the ZEBU-DDC depth-plane decompressor."""

from dataclasses import dataclass, field

SAMPLE_OFFSETS = ((6, 2), (14, 6), (2, 10), (10, 14))

ONE = 1 << 40
FP32_ONE = 0x3F800000

KIND_RAW = 0
KIND_CLEARED = 1
KIND_COMPRESSED = 2
KIND_RESERVED = 3

TILES_PER_LINE = 16
SAMPLES_PER_TILE = 256
RAW_TILE_BYTES = 1280
RAW_BEAT_BYTES = 160
COMP_TILE_BYTES = 128

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK36 = (1 << 36) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Plane:
    z0: int
    dzdx: int
    dzdy: int
    stencil: int


# plane fields

def decode_plane(bits):
    """Plane from the 128 bits of a coefficient line slot; bits 127:116 are ignored."""
    return Plane(
        z0=bits & MASK36,
        dzdx=to_signed(bits >> 36, 36),
        dzdy=to_signed(bits >> 72, 36),
        stencil=(bits >> 108) & 0xFF,
    )


def plane_fields(plane):
    """The 116-bit {stencil, dzdy, dzdx, z0} form, as the tile input takes it."""
    return (
        (plane.z0 & MASK36)
        | ((plane.dzdx & MASK36) << 36)
        | ((plane.dzdy & MASK36) << 72)
        | ((plane.stencil & 0xFF) << 108)
    )


def encode_plane(plane, unused=0):
    return plane_fields(plane) | ((unused & 0xFFF) << 116)


def decode_coefficient_line(line):
    return [decode_plane(line >> (128 * k)) for k in range(4)]


def encode_coefficient_line(planes, unused=(0, 0, 0, 0)):
    line = 0
    for k, plane in enumerate(planes):
        line |= encode_plane(plane, unused[k]) << (128 * k)
    return line


def decode_select_line(line):
    return [(line >> (2 * n)) & 3 for n in range(SAMPLES_PER_TILE)]


def encode_select_line(selects):
    line = 0
    for n, select in enumerate(selects):
        line |= (select & 3) << (2 * n)
    return line


def cleared_plane(clear_z0, clear_hi):
    z0 = (clear_z0 & MASK32) | ((clear_hi & 0xF) << 32)
    return Plane(z0=z0, dzdx=0, dzdy=0, stencil=(clear_hi >> 8) & 0xFF)


# sample arithmetic

def sample_index(x, y, s):
    return 4 * (8 * y + x) + s


def sample_position(x, y, s):
    ox, oy = SAMPLE_OFFSETS[s]
    return 16 * x + ox, 16 * y + oy


def exact_depth(plane, sx, sy):
    """v in units of 2^-40, before the clamp."""
    return 16 * plane.z0 + plane.dzdx * sx + plane.dzdy * sy


def to_fp32(v):
    """Clamp to [0, 2^40] and round to FP32, nearest even."""
    if v <= 0:
        return 0
    if v >= ONE:
        return FP32_ONE
    p = v.bit_length() - 1
    if p <= 23:
        mantissa = v << (23 - p)
    else:
        shift = p - 23
        mantissa = v >> shift
        rest = v & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
    exponent = p + 87
    if mantissa >> 24:
        mantissa >>= 1
        exponent += 1
    return (exponent << 23) | (mantissa & 0x7FFFFF)


def sample_value(plane, sx, sy):
    """40-bit raw sample {stencil, FP32}."""
    return (plane.stencil << 32) | to_fp32(exact_depth(plane, sx, sy))


# tile evaluation

def evaluate_tile(planes, selects):
    """Raw values of the 256 samples of a depth tile, indexed by sample number."""
    values = [0] * SAMPLES_PER_TILE
    for y in range(8):
        for x in range(8):
            for s in range(4):
                n = sample_index(x, y, s)
                sx, sy = sample_position(x, y, s)
                values[n] = sample_value(planes[selects[n]], sx, sy)
    return values


def min16(fp32):
    return fp32 >> 16


def max16(fp32):
    return (fp32 >> 16) + (1 if fp32 & MASK16 else 0)


def range_of_values(values):
    """{max16, min16} over a list of 40-bit raw samples."""
    depths = [value & MASK32 for value in values]
    low = min(min16(depth) for depth in depths)
    high = max(max16(depth) for depth in depths)
    return (high << 16) | low


def merge_records(records):
    low = min(record & MASK16 for record in records)
    high = max(record >> 16 for record in records)
    return (high << 16) | low


def pack_row(values, y):
    """1280-bit pixel row y of a tile: pixel x at bits 160x, sample s at 40s within."""
    row = 0
    for x in range(8):
        for s in range(4):
            row |= values[sample_index(x, y, s)] << (160 * x + 40 * s)
    return row


# one evaluation tile of the 16

def tile_select_word(selects, row, col):
    """in_sel of tile (row, col): beat k in bits 8k+7:8k, sample s in bits 2s+1:2s of the byte."""
    word = 0
    for k in range(4):
        for s in range(4):
            word |= selects[sample_index(col, 2 * k + row, s)] << (8 * k + 2 * s)
    return word


def tile_planes_word(planes):
    word = 0
    for k, plane in enumerate(planes):
        word |= plane_fields(plane) << (116 * k)
    return word


def tile_outputs(planes, selects, row, col):
    """Four 160-bit beats and the partial range {max16, min16} of tile (row, col)."""
    beats = []
    samples = []
    for k in range(4):
        y = 2 * k + row
        beat = 0
        for s in range(4):
            n = sample_index(col, y, s)
            sx, sy = sample_position(col, y, s)
            value = sample_value(planes[selects[n]], sx, sy)
            beat |= value << (40 * s)
            samples.append(value)
        beats.append(beat)
    return beats, range_of_values(samples)


# walker

def classify_line(entries):
    """Kinds of the 16 entries of a metadata line and the counts per kind."""
    kinds = [entry & 3 for entry in entries]
    counts = {kind: kinds.count(kind) for kind in range(4)}
    return kinds, counts


# whole pass

@dataclass
class Config:
    meta_base: int
    range_base: int
    group_base: int
    comp_base: int
    raw_base: int
    tile_count: int
    clear_z0: int
    clear_hi: int


@dataclass
class PassResult:
    raw_north: list = field(default_factory=list)
    raw_south: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    raw_rows: dict = field(default_factory=dict)
    meta: list = field(default_factory=list)
    ranges: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    cnt_cleared: int = 0
    cnt_compressed: int = 0
    cnt_raw: int = 0
    cnt_reserved: int = 0
    error: int = 0

    @property
    def meta_writes(self):
        return [write for commit in self.commits for write in commit]


def tile_source(config, kind, comp, tile):
    """Planes and selects that the queue holds for an evaluated tile."""
    if kind == KIND_CLEARED:
        plane = cleared_plane(config.clear_z0, config.clear_hi)
        return [plane] * 4, [0] * SAMPLES_PER_TILE
    planes = decode_coefficient_line(comp[2 * tile])
    selects = decode_select_line(comp[2 * tile + 1])
    return planes, selects


def word64(low, high):
    return (low & MASK32) | ((high & MASK32) << 32)


def run_pass(config, meta, ranges, groups, comp):
    """One pass over a memory image given as per-tile lists.

    meta, ranges: one 32-bit word a tile; groups: one a 2x2 group; comp: two
    512-bit lines a tile (coefficient, select). Returns the raw writes per
    port as (address, data) in port order, the metadata-port writes of each
    line commit as (address, 64-bit data), and the final memory.
    """
    result = PassResult(meta=list(meta), ranges=list(ranges), groups=list(groups))

    for line in range(config.tile_count // TILES_PER_LINE):
        first = line * TILES_PER_LINE
        tiles = range(first, first + TILES_PER_LINE)
        kinds, counts = classify_line(meta[first:first + TILES_PER_LINE])
        result.cnt_raw += counts[KIND_RAW]
        result.cnt_cleared += counts[KIND_CLEARED]
        result.cnt_compressed += counts[KIND_COMPRESSED]
        result.cnt_reserved += counts[KIND_RESERVED]

        # evaluation and raw writes
        evaluated = set()
        line_ranges = list(ranges[first:first + TILES_PER_LINE])
        for tile, kind in zip(tiles, kinds):
            if kind not in (KIND_CLEARED, KIND_COMPRESSED):
                continue
            evaluated.add(tile)
            planes, selects = tile_source(config, kind, comp, tile)
            values = evaluate_tile(planes, selects)
            rows = [pack_row(values, y) for y in range(8)]
            result.raw_rows[tile] = rows
            base = config.raw_base + RAW_TILE_BYTES * tile
            for k in range(4):
                address = base + 2 * RAW_BEAT_BYTES * k
                result.raw_north.append((address, rows[2 * k]))
                result.raw_south.append((address + RAW_BEAT_BYTES, rows[2 * k + 1]))
            line_ranges[tile - first] = range_of_values(values)

        if not evaluated:
            continue

        # commit: level-0 words, 2x2 words, metadata words
        commit = []
        for pair in range(first, first + TILES_PER_LINE, 2):
            if pair in evaluated or pair + 1 in evaluated:
                low = line_ranges[pair - first]
                high = line_ranges[pair + 1 - first]
                commit.append((config.range_base + 4 * pair, word64(low, high)))
                result.ranges[pair] = low
                result.ranges[pair + 1] = high

        group_records = {}
        for group in range(first // 4, (first + TILES_PER_LINE) // 4):
            members = line_ranges[4 * group - first:4 * group + 4 - first]
            group_records[group] = merge_records(members)
        for group in range(first // 4, (first + TILES_PER_LINE) // 4, 2):
            touched = any(tile in evaluated for tile in range(4 * group, 4 * group + 8))
            if touched:
                low = group_records[group]
                high = group_records[group + 1]
                commit.append((config.group_base + 4 * group, word64(low, high)))
                result.groups[group] = low
                result.groups[group + 1] = high

        for pair in range(first, first + TILES_PER_LINE, 2):
            if pair in evaluated or pair + 1 in evaluated:
                entries = []
                for tile in (pair, pair + 1):
                    entry = meta[tile]
                    if tile in evaluated:
                        entry &= ~3 & MASK32
                    entries.append(entry)
                commit.append((config.meta_base + 4 * pair, word64(*entries)))
                result.meta[pair] = entries[0]
                result.meta[pair + 1] = entries[1]

        result.commits.append(commit)

    result.error = 1 if result.cnt_reserved else 0
    return result
