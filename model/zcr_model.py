#!/usr/bin/env python3
# ----------------------------------------------------------------------
# zcr_model.py
# Bit-exact reference model of the resampler
# ----------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients  # noqa: E402

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

TILE_WIDTH = 48
TILE_HEIGHT = 24
TILE_BEATS = TILE_WIDTH * TILE_HEIGHT
SOURCE_WIDTH_MAX = 64
SOURCE_HEIGHT_MAX = 40
SOURCE_WIDTH_MIN = 8
SOURCE_HEIGHT_MIN = 4
ORIGIN_MAX = (1 << 13) - 2
PIXEL_MAX = 1023
ALPHA_ONE = 256
GAIN_ONE = 16384
R2N_MAX = 65535
TAP_CHOICES = (2, 3, 4)

# Transform limits, Q.12 steps
STEP_X_MAX = 5202
STEP_Y_PIXEL_MAX = 512
STEP_Y_ROW_MAX = 6554

ID_VALUE = 0x5A435201


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def wrap26(value):
    return signed(value, 26)


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def read_default_taps(root):
    path = os.path.join(root, "rtl", "zcr_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+LUMA_TAPS_DEFAULT\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("no LUMA_TAPS_DEFAULT in %s" % path)
    return int(match.group(1))


# ======================================================================
# Registers
# ======================================================================

LANE_FIELDS = (
    ("A00", 15, True, 0x1000),
    ("A01", 15, True, 0),
    ("A10", 15, True, 0),
    ("A11", 15, True, 0x1000),
    ("TX", 26, True, 0),
    ("TY", 26, True, 0),
    ("CX", 26, True, 0),
    ("CY", 26, True, 0),
    ("K1", 16, True, 0),
    ("K2", 16, True, 0),
    ("G1", 16, True, 0),
    ("G2", 16, True, 0),
    ("RSHIFT", 5, False, 0),
)

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_COMMIT = 0x008
ADDRESS_FRAME_SIZE = 0x00C
ADDRESS_ALPHA_STEP = 0x010
FRAME_SIZE_MASK = 0x007F007F
ALPHA_STEP_MASK = 0x1FF
ALPHA_STEP_RESET = 0x40


def lane_address(lane, name):
    for index, field in enumerate(LANE_FIELDS):
        if field[0] == name:
            return 0x040 + 0x040 * lane + 4 * index
    raise KeyError(name)


# Shadow registers: address -> (mask, reset)
SHADOW_MAP = {
    ADDRESS_FRAME_SIZE: (FRAME_SIZE_MASK, 0),
    ADDRESS_ALPHA_STEP: (ALPHA_STEP_MASK, ALPHA_STEP_RESET),
}
for _lane in range(2):
    for _index, (_name, _bits, _signed, _reset) in enumerate(LANE_FIELDS):
        SHADOW_MAP[0x040 + 0x040 * _lane + 4 * _index] = ((1 << _bits) - 1, _reset)

SHADOW_ADDRESSES = sorted(SHADOW_MAP)
MAPPED_ADDRESSES = sorted([ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COMMIT] + SHADOW_ADDRESSES)


def strobe_mask(strobes):
    mask = 0
    for byte in range(4):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class LaneParameters:
    """Signed field values of one lane's active copy"""

    def __init__(self, bank, lane):
        for index, (name, bits, is_signed, _reset) in enumerate(LANE_FIELDS):
            raw = bank[0x040 + 0x040 * lane + 4 * index]
            value = signed(raw, bits) if is_signed else raw
            setattr(self, name.lower(), value)


class FrameState:
    """What one frame start decided"""

    def __init__(self, bank, steady, fading, alpha, running):
        frame_size = bank[ADDRESS_FRAME_SIZE]
        self.tiles_x = (frame_size & 0x7F) + 1
        self.tiles_y = (frame_size >> 16 & 0x7F) + 1
        self.parameters = [LaneParameters(bank, lane) for lane in range(2)]
        self.steady = steady
        self.fading = fading
        self.alpha = alpha
        self.running = list(running)

    @property
    def beats(self):
        return self.tiles_x * self.tiles_y * TILE_BEATS


class Block:
    """Register file, commit and frame sequencer state"""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.shadow = {address: reset for address, (_mask, reset) in SHADOW_MAP.items()}
        self.active = dict(self.shadow)
        self.commit_pending = False
        self.steady = 0
        self.fading = 0
        self.alpha = 0
        self.armed = 0

    # Sequencer
    def lane_on(self, lane):
        if lane == self.steady or self.fading:
            return True
        return bool(self.armed) and lane == 1 - self.steady

    def handoff(self):
        self.armed = 1

    def frame_start(self):
        if self.commit_pending:
            self.active = dict(self.shadow)
            self.commit_pending = False
        step = self.active[ADDRESS_ALPHA_STEP]
        if self.fading and self.alpha == ALPHA_ONE:
            self.steady = 1 - self.steady
            if self.armed:
                self.alpha = min(step, ALPHA_ONE)
                self.armed = 0
            else:
                self.alpha = 0
                self.fading = 0
        elif self.fading:
            self.alpha = min(self.alpha + step, ALPHA_ONE)
        elif self.armed:
            self.fading = 1
            self.alpha = min(step, ALPHA_ONE)
            self.armed = 0
        running = [self.lane_on(lane) for lane in range(2)]
        return FrameState(self.active, self.steady, self.fading, self.alpha, running)

    def status(self):
        value = self.steady
        value |= self.fading << 1
        value |= self.armed << 2
        value |= int(self.commit_pending) << 3
        value |= int(self.lane_on(0)) << 5
        value |= int(self.lane_on(1)) << 6
        value |= self.alpha << 16
        return value

    # APB, between frames: (data, error)
    def apb_read(self, address):
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_STATUS:
            return self.status(), False
        if address == ADDRESS_COMMIT:
            return int(self.commit_pending), False
        if address in SHADOW_MAP:
            return self.shadow[address], False
        return 0, True

    def apb_write(self, address, data, strobes):
        address &= 0xFFC
        bytes_written = strobe_mask(strobes)
        if address == ADDRESS_COMMIT:
            if data & bytes_written & 1:
                self.commit_pending = True
            return False
        if address in SHADOW_MAP:
            if self.commit_pending:
                return True
            mask = SHADOW_MAP[address][0]
            merged = (self.shadow[address] & ~bytes_written) | (data & bytes_written)
            self.shadow[address] = merged & mask
            return False
        return True


def lane_register_values(values):
    """Raw register words of one lane from signed values"""
    words = []
    for name, bits, _is_signed, _reset in LANE_FIELDS:
        words.append(values[name] & ((1 << bits) - 1))
    return words


# ======================================================================
# Arithmetic
# ======================================================================

def source_position(p, u, v, u0):
    """(xs, ys, r2n, r4) of output position (u, v) in a tile starting at u0"""
    xa = p.a00 * u + p.a01 * v + p.tx
    ya = p.a10 * u + p.a11 * v + p.ty
    dx = wrap26(xa - p.cx)
    dy = wrap26(ya - p.cy)

    dxq = ((p.a00 * u0 + p.a01 * v + p.tx - p.cx) >> 8) + (u - u0) * (p.a00 >> 8)
    dyq = ((p.a10 * u0 + p.a11 * v + p.ty - p.cy) >> 8) + (u - u0) * (p.a10 >> 8)
    r2 = dxq * dxq + dyq * dyq
    r2n = min(r2 >> p.rshift, R2N_MAX)
    r4 = (r2n * r2n) >> 16

    factor = clip(GAIN_ONE + ((p.k1 * r2n + p.k2 * r4) >> 16), 0, 65535)
    xs = p.cx + ((factor * dx) >> 14)
    ys = p.cy + ((factor * dy) >> 14)
    return xs, ys, r2n, r4


def window_offset(taps):
    return 0 if taps == 2 else 1


def luma_sample(tile, xs, ys, taps, table):
    """Filtered luma Y and whether its window was clamped"""
    xt = xs - (tile.x0 << 12)
    yt = ys - (tile.y0 << 12)
    xi = xt >> 12
    yi = yt >> 12
    px = (xt >> 7) & 31
    py = (yt >> 7) & 31
    offset = window_offset(taps)
    ws = clip(xi - offset, 0, tile.width - taps)
    ys0 = clip(yi - offset, 0, tile.height - taps)
    clamped = ws != xi - offset or ys0 != yi - offset

    weights_x = table[px]
    weights_y = table[py]
    total = 0
    for r in range(taps):
        row = tile.luma[ys0 + r]
        accumulator = 0
        for c in range(taps):
            accumulator += weights_x[c] * row[ws + c]
        total += weights_y[r] * ((accumulator + 8) >> 4)
    return clip((total + 128) >> 8, 0, PIXEL_MAX), clamped


def chroma_sample(tile, xs, ys, component):
    """Bilinear Cb (component 0) or Cr (1) and whether its window was clamped"""
    xc = (xs >> 1) - (tile.x0 << 11)
    yc = (ys >> 1) - (tile.y0 << 11)
    ci = xc >> 12
    cj = yc >> 12
    qx = (xc >> 7) & 31
    qy = (yc >> 7) & 31
    cs = clip(ci, 0, tile.width // 2 - 2)
    rs = clip(cj, 0, tile.height // 2 - 2)
    clamped = cs != ci or rs != cj

    samples = tile.cb if component == 0 else tile.cr
    upper = samples[rs]
    lower = samples[rs + 1]
    top = (32 - qx) * upper[cs] + qx * upper[cs + 1]
    bottom = (32 - qx) * lower[cs] + qx * lower[cs + 1]
    return ((32 - qy) * top + qy * bottom + 512) >> 10, clamped


def shading_gain(p, r2n, r4):
    return clip(GAIN_ONE + ((p.g1 * r2n + p.g2 * r4) >> 16), 0, 65535)


def shade_luma(value, gain):
    return min((value * gain + 8192) >> 14, PIXEL_MAX)


def shade_chroma(value, gain):
    return clip(512 + (((value - 512) * gain + 8192) >> 14), 0, PIXEL_MAX)


def blend(steady, incoming, alpha):
    return (steady * (ALPHA_ONE - alpha) + incoming * alpha + 128) >> 8


# ======================================================================
# Source scenes
# ======================================================================

def mix(x, y, salt):
    value = (x * 0x9E3779B1 + y * 0x85EBCA77 + salt * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value


class Scene:
    """Synthetic 4:2:0 image of one camera

    Luma mixes full-range noise, ramps, fine 0/1023 checkers and a soft
    texture in 32x16 blocks, so every tap and phase changes the result and
    the filter clips at both ends. Chroma has a diagonal edge, ramps,
    noise and saturated patches.
    """

    def __init__(self, camera):
        self.camera = camera
        self.salt = 0x51 + 0x1F3 * camera

    def luma(self, x, y):
        noise = mix(x, y, self.salt)
        region = ((x >> 5) + (y >> 4) + self.camera) & 3
        if region == 0:
            return noise & 1023
        if region == 1:
            ramp = (x * 11 + y * 7 + 300 * self.camera) % 2046
            return ramp if ramp < 1024 else 2045 - ramp
        if region == 2:
            return 1023 if ((x // 3) + (y >> 1)) & 1 else 0
        return 280 + (x * 5 + y * 3) % 400 + (noise & 127)

    def chroma(self, i, j, component):
        noise = mix(i, j, self.salt + 7 + component)
        region = ((i >> 4) + (j >> 3) + component) % 5
        if region == 4:
            return 1023 if noise & 1 else 0
        if component == 0:
            edge = (i * 2 + j * 3 + 40 * self.camera) % 96 < 48
        else:
            edge = (i * 3 - j * 2 + 1000 + 56 * self.camera) % 80 < 40
        base = 160 if edge else 860
        if region == 3:
            base = (i * 23 + j * 9 + 128 * component) & 1023
        return clip(base + (noise & 127) - 64, 0, PIXEL_MAX)


# ======================================================================
# Source tiles
# ======================================================================

def floor_even(value):
    return value & ~1


def ceil_even(value):
    return (value + 1) & ~1


def round_up(value, step):
    return -(-value // step) * step


def fit_axis(luma_low, luma_high, need_low, need_high, step, minimum, maximum):
    """Origin and size of one axis: (origin, size, covered)

    The tile covers every needed pixel when it can. Otherwise it is as
    large as allowed, covers every luma window when they fit and centres
    on the rest, so that the clamped windows fall on both sides.
    """
    origin = max(floor_even(need_low), 0)
    size = max(round_up(need_high + 1 - origin, step), minimum)
    if size <= maximum:
        return origin, size, True

    size = maximum
    origin = floor_even((need_low + need_high + 1 - maximum) // 2)
    if luma_high + 1 - floor_even(luma_low) <= maximum:
        origin = min(origin, floor_even(luma_low))
        origin = max(origin, ceil_even(luma_high + 1 - maximum))
    else:
        origin = floor_even((luma_low + luma_high + 1 - maximum) // 2)
    return max(origin, 0), size, False


class SourceTile:
    def __init__(self, x0, y0, width, height, scene, covered=(True, True)):
        assert x0 % 2 == 0 and y0 % 2 == 0
        assert 0 <= x0 <= ORIGIN_MAX and 0 <= y0 <= ORIGIN_MAX
        assert width % 8 == 0 and SOURCE_WIDTH_MIN <= width <= SOURCE_WIDTH_MAX
        assert height % 4 == 0 and SOURCE_HEIGHT_MIN <= height <= SOURCE_HEIGHT_MAX
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = height
        self.covered = covered
        self.luma = [[scene.luma(x0 + c, y0 + r) for c in range(width)] for r in range(height)]
        half_x = x0 // 2
        half_y = y0 // 2
        self.cb = [[scene.chroma(half_x + i, half_y + j, 0) for i in range(width // 2)]
                   for j in range(height // 2)]
        self.cr = [[scene.chroma(half_x + i, half_y + j, 1) for i in range(width // 2)]
                   for j in range(height // 2)]

    @property
    def beats(self):
        return 1 + (self.height + self.height // 2) * (self.width // 8)

    def header(self, first, filler=0):
        word = self.x0 | self.y0 << 16 | self.width << 32 | self.height << 40 | int(first) << 48
        return word | (filler & HEADER_IGNORED)

    def pack(self, first, random_source=None):
        """Beats (tdata, tlast, tuser) of the tile; random_source fills ignored bits"""

        def filler(bits):
            if random_source is None:
                return 0
            return random_source.getrandbits(bits)

        beats = [(self.header(first, filler(128)), 0, 1)]
        for row in self.luma:
            for start in range(0, self.width, 8):
                word = 0
                for index in range(8):
                    word |= row[start + index] << (16 * index)
                beats.append((word | (filler(128) & CONTAINER_IGNORED), 0, 0))
        for row in range(self.height // 2):
            cb = self.cb[row]
            cr = self.cr[row]
            for start in range(0, self.width // 2, 4):
                word = 0
                for index in range(4):
                    word |= cb[start + index] << (32 * index)
                    word |= cr[start + index] << (32 * index + 16)
                beats.append((word | (filler(128) & CONTAINER_IGNORED), 0, 0))
        data, _last, user = beats[-1]
        beats[-1] = (data, 1, user)
        return beats


HEADER_FIELDS = (0x1FFF | 0x1FFF << 16 | 0x7F << 32 | 0x3F << 40 | 1 << 48)
HEADER_IGNORED = ((1 << 128) - 1) & ~HEADER_FIELDS
CONTAINER_IGNORED = 0
for _index in range(8):
    CONTAINER_IGNORED |= 0xFC00 << (16 * _index)


def choose_source_tile(positions, taps, scene):
    """Smallest legal tile that covers every luma and chroma window

    positions holds the rows of (xs, ys, r2n, r4) of one output tile.
    """
    offset = window_offset(taps)
    luma_x = [xs >> 12 for row in positions for xs, _ys, _r2n, _r4 in row]
    luma_y = [ys >> 12 for row in positions for _xs, ys, _r2n, _r4 in row]
    luma_low_x = min(luma_x) - offset
    luma_high_x = max(luma_x) - offset + taps - 1
    luma_low_y = min(luma_y) - offset
    luma_high_y = max(luma_y) - offset + taps - 1

    # Chroma pairs: even rows, even columns, 2x2 samples on luma 2i..2i+3
    chroma_x = [(xs >> 13) * 2 for row in positions[0::2] for xs, _ys, _r2n, _r4 in row[0::2]]
    chroma_y = [(ys >> 13) * 2 for row in positions[0::2] for _xs, ys, _r2n, _r4 in row[0::2]]
    need_low_x = min(luma_low_x, min(chroma_x))
    need_high_x = max(luma_high_x, max(chroma_x) + 3)
    need_low_y = min(luma_low_y, min(chroma_y))
    need_high_y = max(luma_high_y, max(chroma_y) + 3)

    x0, width, covered_x = fit_axis(luma_low_x, luma_high_x, need_low_x, need_high_x,
                                    8, SOURCE_WIDTH_MIN, SOURCE_WIDTH_MAX)
    y0, height, covered_y = fit_axis(luma_low_y, luma_high_y, need_low_y, need_high_y,
                                     4, SOURCE_HEIGHT_MIN, SOURCE_HEIGHT_MAX)
    return SourceTile(x0, y0, width, height, scene, (covered_x, covered_y))


# ======================================================================
# Frames
# ======================================================================

def tile_positions(p, tile_x, tile_y):
    u0 = TILE_WIDTH * tile_x
    v0 = TILE_HEIGHT * tile_y
    return [[source_position(p, u0 + c, v0 + r, u0) for c in range(TILE_WIDTH)]
            for r in range(TILE_HEIGHT)]


class LaneTileResult:
    """One lane's shaded luma and chroma over an output tile"""

    def __init__(self, p, tile, positions, taps, table):
        self.luma = []
        self.chroma = []
        self.clamped_luma = 0
        self.clamped_chroma = 0
        for r, row in enumerate(positions):
            luma_row = []
            for xs, ys, r2n, r4 in row:
                value, clamped = luma_sample(tile, xs, ys, taps, table)
                self.clamped_luma += clamped
                luma_row.append(shade_luma(value, shading_gain(p, r2n, r4)))
            self.luma.append(luma_row)

            chroma_row = None
            if r % 2 == 0:
                chroma_row = []
                for c in range(0, TILE_WIDTH, 2):
                    xs, ys, r2n, r4 = row[c]
                    gain = shading_gain(p, r2n, r4)
                    for component in (0, 1):
                        value, clamped = chroma_sample(tile, xs, ys, component)
                        self.clamped_chroma += clamped
                        chroma_row.append(shade_chroma(value, gain))
            self.chroma.append(chroma_row)


# ======================================================================
# Transform statistics
# ======================================================================

# A return sooner than this comes within the four cycles that the reads
# of a row pair take
QUICK_RETURN_PIXELS = 4


def chroma_pair_rows(tile, positions):
    """Row pair rs of every column pair along each even output row"""
    limit = tile.height // 2 - 2
    rows = []
    for row in positions[0::2]:
        rows.append([clip(((ys >> 1) - (tile.y0 << 11)) >> 12, 0, limit) for _xs, ys, _r2n, _r4 in row[0::2]])
    return rows


def widen(bounds, low, high):
    if bounds is None:
        return (low, high)
    return (min(bounds[0], low), max(bounds[1], high))


class TransformStatistics:
    """Steps and chroma row pair moves of one lane

    Steps are signed Q.12 ranges. Along each even output row the row pair
    rs of the column pairs changes, returns to the pair just left, or
    moves to a third pair, which is neither the pair held nor the one
    left before it. The pair a row starts on is the only one held before
    the row's first change, so that change counts as a third-pair move.
    Returns are split by the turn of y: index 0 at a maximum (rs rose by
    one and falls back), 1 at a minimum.
    """

    def __init__(self):
        self.step_x = None
        self.step_y = None
        self.step_row = None
        self.rows = 0
        self.changes = 0
        self.returns = [0, 0]
        self.quick_returns = [0, 0]
        self.third_moves = 0
        self.third_spacing = None

    def add_tile(self, positions, tile):
        steps_x = [row[c][0] - row[c - 1][0] for row in positions for c in range(1, len(row))]
        steps_y = [row[c][1] - row[c - 1][1] for row in positions for c in range(1, len(row))]
        steps_row = [positions[r][c][1] - positions[r - 1][c][1]
                     for r in range(1, len(positions)) for c in range(len(positions[r]))]
        self.step_x = widen(self.step_x, min(steps_x), max(steps_x))
        self.step_y = widen(self.step_y, min(steps_y), max(steps_y))
        if steps_row:
            self.step_row = widen(self.step_row, min(steps_row), max(steps_row))
        for pairs in chroma_pair_rows(tile, positions):
            self.add_pairs(pairs)

    def add_pairs(self, pairs):
        """One even output row, pairs[k] being the row pair of output columns 2k and 2k + 1"""
        self.rows += 1
        current = pairs[0]
        left = None
        changed_at = 0
        third_at = None
        for k in range(1, len(pairs)):
            pair = pairs[k]
            if pair == current:
                continue
            self.changes += 1
            if pair == left:
                turn = 0 if pair < current else 1
                self.returns[turn] += 1
                if 2 * (k - changed_at) < QUICK_RETURN_PIXELS:
                    self.quick_returns[turn] += 1
            else:
                self.third_moves += 1
                if third_at is not None:
                    spacing = 2 * (k - third_at)
                    if self.third_spacing is None or spacing < self.third_spacing:
                        self.third_spacing = spacing
                third_at = k
            left = current
            current = pair
            changed_at = k

    def merge(self, other):
        for name in ("step_x", "step_y", "step_row"):
            bounds = getattr(other, name)
            if bounds is not None:
                setattr(self, name, widen(getattr(self, name), bounds[0], bounds[1]))
        self.rows += other.rows
        self.changes += other.changes
        for turn in range(2):
            self.returns[turn] += other.returns[turn]
            self.quick_returns[turn] += other.quick_returns[turn]
        self.third_moves += other.third_moves
        if other.third_spacing is not None:
            if self.third_spacing is None or other.third_spacing < self.third_spacing:
                self.third_spacing = other.third_spacing


class FrameResult:
    def __init__(self):
        self.beats = []
        self.tiles = [[], []]
        self.clamped_luma = 0
        self.clamped_chroma = 0
        self.uncovered_tiles = 0
        self.steps = [TransformStatistics(), TransformStatistics()]


def render_frame(state, scenes, taps):
    """Output beats and each running lane's source tiles of one frame"""
    table = coefficients.TABLES[taps]
    result = FrameResult()
    lanes = [lane for lane in range(2) if state.running[lane]]
    incoming = 1 - state.steady
    for tile_y in range(state.tiles_y):
        for tile_x in range(state.tiles_x):
            lane_results = {}
            for lane in lanes:
                p = state.parameters[lane]
                positions = tile_positions(p, tile_x, tile_y)
                tile = choose_source_tile(positions, taps, scenes[lane])
                result.tiles[lane].append(tile)
                lane_result = LaneTileResult(p, tile, positions, taps, table)
                lane_results[lane] = lane_result
                result.clamped_luma += lane_result.clamped_luma
                result.clamped_chroma += lane_result.clamped_chroma
                result.uncovered_tiles += not all(tile.covered)
                result.steps[lane].add_tile(positions, tile)

            steady = lane_results[state.steady]
            other = lane_results.get(incoming)
            first_tile = tile_x == 0 and tile_y == 0
            for r in range(TILE_HEIGHT):
                for c in range(TILE_WIDTH):
                    luma = steady.luma[r][c]
                    chroma = steady.chroma[r][c] if r % 2 == 0 else 0
                    if other is not None:
                        luma = blend(luma, other.luma[r][c], state.alpha)
                        if r % 2 == 0:
                            chroma = blend(chroma, other.chroma[r][c], state.alpha)
                    data = luma | chroma << 16
                    last = int(r == TILE_HEIGHT - 1 and c == TILE_WIDTH - 1)
                    user = int(first_tile and r == 0 and c == 0)
                    result.beats.append((data, last, user))
    return result


def pack_frame_tiles(tiles, random_source=None):
    beats = []
    for index, tile in enumerate(tiles):
        beats.extend(tile.pack(index == 0, random_source))
    return beats
