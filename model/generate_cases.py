#!/usr/bin/env python3
# ----------------------------------------------------------------------
# generate_cases.py
# Writes the testbench vectors of every run
# ----------------------------------------------------------------------

import argparse
import contextlib
import filecmp
import json
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import framing_model as framing  # noqa: E402
import zcr_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(ROOT, "tests", "cases")

RESET_NONE = 0
RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3
RESET_MINIMUM = 24

# Options word, counts[7]
OPTION_SWEEP = 1 << 16
OPTION_EXTRA_STARTS = 1 << 17

# Bench timing estimates, core cycles
APB_CYCLES = 50
ISSUE_DELAY = 40
LATENCY = 26
TILE_MARGIN = 8
SWEEP_CYCLES = 30000
RESET_CHECK_CYCLES = 33 * APB_CYCLES
START_CHECK_CYCLES = 45 * APB_CYCLES
DRAIN_CYCLES = 300

# Release 1.1 vectors stand in their own folder beside those of 1.0
RELEASE_FOLDERS = {"1.0": "", "1.1": "release_1_1"}

FILES = ("counts.memh", "frames.memh", "segments.memh", "apb.memh", "s0.memh", "s1.memh", "expected.memh")


def q12(value):
    return int(round(value * 4096))


def frame_size(tiles_x, tiles_y):
    return (tiles_x - 1) | (tiles_y - 1) << 16


# ======================================================================
# Lane parameter sets
# ======================================================================

def lane_values(**values):
    result = {name: reset for name, _bits, _signed, reset in model.LANE_FIELDS}
    result.update(values)
    return result


# Wide camera zoomed in, mild barrel distortion, brighter corners
WIDE = lane_values(
    A00=q12(0.70), A01=0, A10=0, A11=q12(0.70),
    TX=q12(120.3), TY=q12(90.55), CX=q12(150.0), CY=q12(99.0),
    K1=-1800, K2=300, G1=5200, G2=1800, RSHIFT=3,
)

# Tele camera at native scale, slight rotation, pincushion, darker corners
TELE = lane_values(
    A00=q12(1.15), A01=q12(-0.024), A10=q12(0.024), A11=q12(1.15),
    TX=q12(200.71), TY=q12(150.2), CX=q12(258.0), CY=q12(166.0),
    K1=900, K2=-200, G1=-3000, G2=1500, RSHIFT=4,
)

# Largest legal step, tile still covers every window
MAX_COVERED = lane_values(
    A00=q12(1.27), A01=0, A10=q12(0.125), A11=q12(1.2),
    TX=q12(300.37), TY=q12(60.81), CX=q12(295.0), CY=q12(56.0),
    K1=-600, K2=150, G1=32767, G2=32767, RSHIFT=6,
)

# Largest steps on both axes with rotation, so some windows clamp
MAX_CLAMPED = lane_values(
    A00=q12(1.27), A01=q12(-0.125), A10=q12(0.125), A11=q12(1.6),
    TX=q12(420.6), TY=q12(230.9), CX=q12(410.0), CY=q12(226.0),
    K1=-500, K2=100, G1=-20000, G2=9000, RSHIFT=7,
)


# Largest steps with y falling along the row, and a negative r4 shading
# term, so the gain's carry-save words carry into bit 32
MAX_FALLING = lane_values(
    A00=q12(1.27), A01=q12(0.1), A10=q12(-0.125), A11=q12(1.2),
    TX=q12(180.45), TY=q12(140.3), CX=q12(170.0), CY=q12(226.0),
    K1=-600, K2=150, G1=24000, G2=-30000, RSHIFT=6,
)

# Largest steps with y rising along the row and taller rows
MAX_RISING = lane_values(
    A00=q12(1.2), A01=q12(-0.06), A10=q12(0.125), A11=q12(1.5),
    TX=q12(350.8), TY=q12(40.15), CX=q12(340.0), CY=q12(20.0),
    K1=-400, K2=90, G1=-9000, G2=-7000, RSHIFT=6,
)


# Steps exactly at the limits, without distortion so that every position
# steps by the matrix. The fractions of TX and TY keep each window inside
# a 64 by 40 tile for every LUMA_TAPS.
EXACT_RISING = lane_values(
    A00=model.STEP_X_MAX, A01=0, A10=model.STEP_Y_PIXEL_MAX, A11=q12(1.2),
    TX=q12(140.05), TY=q12(60.3), CX=q12(170.0), CY=q12(75.0),
    K1=0, K2=0, G1=12000, G2=-5000, RSHIFT=5,
)

EXACT_FALLING = lane_values(
    A00=model.STEP_X_MAX, A01=0, A10=-model.STEP_Y_PIXEL_MAX, A11=q12(1.2),
    TX=q12(230.07), TY=q12(160.4), CX=q12(260.0), CY=q12(170.0),
    K1=0, K2=0, G1=-9000, G2=7000, RSHIFT=5,
)

EXACT_TALL = lane_values(
    A00=model.STEP_X_MAX, A01=0, A10=0, A11=model.STEP_Y_ROW_MAX,
    TX=q12(91.1), TY=q12(31.05), CX=q12(120.0), CY=q12(50.0),
    K1=0, K2=0, G1=20000, G2=0, RSHIFT=6,
)

EXACT_TALL_SHIFTED = lane_values(
    A00=model.STEP_X_MAX, A01=0, A10=0, A11=model.STEP_Y_ROW_MAX,
    TX=q12(310.04), TY=q12(121.1), CX=q12(340.0), CY=q12(140.0),
    K1=0, K2=0, G1=0, G2=-20000, RSHIFT=6,
)

# No x step and no row step, y at the largest step along the row
EXACT_STILL_RISING = lane_values(
    A00=0, A01=q12(0.3), A10=model.STEP_Y_PIXEL_MAX, A11=0,
    TX=q12(75.5), TY=q12(44.2), CX=q12(70.0), CY=q12(40.0),
    K1=0, K2=0, G1=8000, G2=0, RSHIFT=4,
)

EXACT_STILL_FALLING = lane_values(
    A00=0, A01=0, A10=-model.STEP_Y_PIXEL_MAX, A11=0,
    TX=q12(333.3), TY=q12(250.7), CX=q12(330.0), CY=q12(255.0),
    K1=0, K2=0, G1=-8000, G2=0, RSHIFT=4,
)


# Radial models whose y turns round along every row just across a chroma
# row boundary. With A11 = 0 every row of a tile maps to the same source
# rows, so the turn repeats on each even row. TY is tuned to within a few
# 1/4096 pixel: the turn's pair must cross the boundary while its
# neighbours, 2 output pixels away, stay short of it.

# Barrel, below the centre: a maximum at column 24
TURN_MAXIMUM = lane_values(
    A00=q12(1.0), A01=0, A10=0, A11=0,
    TX=q12(100.3), TY=q12(206.0415), CX=q12(124.3), CY=q12(200.0),
    K1=-12000, K2=0, G1=3000, G2=0, RSHIFT=4,
)

# Barrel, above the centre: a minimum at column 2, one pair after the
# row start
TURN_MINIMUM_START = lane_values(
    A00=q12(1.05), A01=0, A10=0, A11=0,
    TX=q12(250.6), TY=q12(115.992), CX=q12(252.7), CY=q12(120.0),
    K1=-7000, K2=0, G1=-2000, G2=0, RSHIFT=4,
)

# K1 and K2 of opposite signs: a ring of largest factor, so two maxima
# per row (columns 6 and 44) with a wide minimum between them
TURN_TWO_MAXIMA = lane_values(
    A00=q12(0.9), A01=0, A10=0, A11=0,
    TX=q12(400.2), TY=q12(315.528), CX=q12(421.8), CY=q12(300.0),
    K1=8000, K2=-32000, G1=0, G2=6000, RSHIFT=4,
)

# Pincushion, below the centre: a minimum at column 44
TURN_MINIMUM_END = lane_values(
    A00=q12(0.85), A01=0, A10=0, A11=0,
    TX=q12(180.4), TY=q12(95.9873), CX=q12(216.1), CY=q12(90.0),
    K1=4000, K2=0, G1=5000, G2=-3000, RSHIFT=4,
)

# A small row step, so the turn moves across the boundary from row to
# row and the pairs come back after 2 to 20 output pixels
TURN_SWEEP_MAXIMUM = lane_values(
    A00=q12(0.95), A01=0, A10=q12(0.01), A11=q12(0.002),
    TX=q12(520.1), TY=q12(70.008), CX=q12(539.1), CY=q12(60.0),
    K1=-9000, K2=2500, G1=-6000, G2=0, RSHIFT=4,
)

TURN_SWEEP_MINIMUM = lane_values(
    A00=q12(0.9), A01=0, A10=0, A11=q12(0.002),
    TX=q12(640.5), TY=q12(211.953), CX=q12(667.5), CY=q12(200.0),
    K1=0, K2=20000, G1=0, G2=9000, RSHIFT=5,
)

# The optical centre about 100 pixels away and a large RSHIFT: the radial
# factor steps by one LSB every four pixels, which moves y by about 12/4096
# pixel against an A10 of 3/4096 per pixel, of either sign. y saw-tooths
# by a few 1/4096 pixel across a chroma row boundary, and the row pair
# flips at nearly every pair for most of the row. The words are raw Q.12,
# because the pattern rests on their exact rounding.
TURN_ROUNDING_RISING = lane_values(
    A00=5000, A01=0, A10=3, A11=0,
    TX=410829, TY=630897, CX=44192, CY=825671,
    K1=4204, K2=-14054, G1=7000, G2=0, RSHIFT=14,
)

TURN_ROUNDING_FALLING = lane_values(
    A00=5118, A01=0, A10=-3, A11=0,
    TX=410829, TY=614218, CX=-60190, CY=820053,
    K1=-1989, K2=19472, G1=0, G2=-8000, RSHIFT=13,
)


# Sets whose r2n steps up by exactly one inside many column pairs, from
# an even value at the even column. The centre lies 190 to 800 pixels
# off and RSHIFT is 17 to 19, so r2n climbs by about one a pixel, and G1
# at either end of its range makes that step one LSB of gain. The pair's
# Cr sample keeps the even column's gain, and at some of these pairs the
# odd column's gain would round it differently. Each lane has its own
# pair of sets, since the pairs that round apart depend on its scene.
RADIAL_LSB_TELE_RISING = lane_values(
    A00=q12(1.15), A01=q12(0.024), A10=q12(-0.024), A11=q12(0.5),
    TX=q12(519.35), TY=q12(916.45), CX=q12(210.35), CY=q12(791.45),
    K1=-1800, K2=-200, G1=32767, G2=0, RSHIFT=18,
)

RADIAL_LSB_TELE_FALLING = lane_values(
    A00=q12(1.05), A01=0, A10=0, A11=q12(0.5),
    TX=q12(680.7), TY=q12(688.25), CX=q12(489.7), CY=q12(716.25),
    K1=0, K2=0, G1=-32768, G2=-2000, RSHIFT=17,
)

RADIAL_LSB_WIDE_RISING = lane_values(
    A00=q12(1.0), A01=0, A10=0, A11=q12(1.15),
    TX=q12(1186.41), TY=q12(843.2), CX=q12(827.41), CY=q12(921.2),
    K1=0, K2=300, G1=32767, G2=0, RSHIFT=18,
)

RADIAL_LSB_WIDE_FALLING = lane_values(
    A00=q12(1.25), A01=q12(-0.024), A10=q12(0.024), A11=q12(1.0),
    TX=q12(1313.2), TY=q12(929.2), CX=q12(527.2), CY=q12(782.2),
    K1=-1800, K2=300, G1=-32768, G2=1500, RSHIFT=19,
)


def zoomed(values, scale, shift_x=0.0, shift_y=0.0):
    result = dict(values)
    for name in ("A00", "A01", "A10", "A11"):
        result[name] = int(round(values[name] * scale))
    result["TX"] = values["TX"] + q12(shift_x)
    result["TY"] = values["TY"] + q12(shift_y)
    return result


# ======================================================================
# Source tile plans
# ======================================================================

def needed_span(positions, taps):
    """Lowest and highest source column and row that the windows of one output tile use"""
    offset = model.window_offset(taps)
    columns = []
    rows = []
    for r, row in enumerate(positions):
        for c, (xs, ys, _r2n, _r4) in enumerate(row):
            columns.extend(((xs >> 12) - offset, (xs >> 12) - offset + taps - 1))
            rows.extend(((ys >> 12) - offset, (ys >> 12) - offset + taps - 1))
            if r % 2 == 0 and c % 2 == 0:
                columns.extend(((xs >> 13) * 2, (xs >> 13) * 2 + 3))
                rows.extend(((ys >> 13) * 2, (ys >> 13) * 2 + 3))
    return min(columns), max(columns), min(rows), max(rows)


def place(low, high, size, anchor):
    """Even origin of a tile of this size against the needed span low..high

    A number as anchor puts the origin that many pixels after low.
    """
    if isinstance(anchor, int):
        origin = model.floor_even(low + anchor)
    elif anchor == "low":
        origin = model.floor_even(low)
    elif anchor == "high":
        origin = model.ceil_even(high + 1 - size)
    else:
        origin = model.floor_even((low + high + 1 - size) // 2)
    return model.clip(origin, 0, model.ORIGIN_MAX)


class TilePlan:
    """Source tiles of given sizes in place of the smallest covering tile

    Each lane takes its shapes in turn, one per source tile. A shape is
    (width, height, anchor_x, anchor_y), or None for the model's own tile.
    A width or height of None keeps that axis of the model's tile. The
    anchor ("low", "middle" or "high") places the tile against the needed
    span, so a tile smaller than the span clamps the windows on the other
    side and a larger one has unused pixels there. A number as anchor
    offsets the origin from the start of the span.
    """

    def __init__(self, shapes_0, shapes_1):
        self.shapes = [list(shapes_0), list(shapes_1)]
        self.used = [0, 0]

    def choose(self, smallest, positions, taps, scene):
        tile = smallest(positions, taps, scene)
        lane = scene.camera
        shapes = self.shapes[lane]
        shape = shapes[self.used[lane] % len(shapes)] if shapes else None
        self.used[lane] += 1
        if shape is not None:
            width, height, anchor_x, anchor_y = shape
            low_x, high_x, low_y, high_y = needed_span(positions, taps)
            x0, y0 = tile.x0, tile.y0
            if width is None:
                width = tile.width
            else:
                x0 = place(low_x, high_x, width, anchor_x)
            if height is None:
                height = tile.height
            else:
                y0 = place(low_y, high_y, height, anchor_y)
            covered = (x0 <= low_x and high_x < x0 + width, y0 <= low_y and high_y < y0 + height)
            tile = model.SourceTile(x0, y0, width, height, scene, covered)
        return tile


@contextlib.contextmanager
def planned_tiles(plan):
    """The model renders with the plan's tiles while the block is open"""
    smallest = model.choose_source_tile
    model.choose_source_tile = lambda positions, taps, scene: plan.choose(smallest, positions, taps, scene)
    try:
        yield
    finally:
        model.choose_source_tile = smallest


# ======================================================================
# Case recorder
# ======================================================================

class Section:
    """Statistics of a labelled part of a run"""

    def __init__(self, label):
        self.label = label
        self.steps = [model.TransformStatistics(), model.TransformStatistics()]
        self.uncovered_tiles = 0


class Case:
    release = "1.0"

    def __init__(self, name, taps, seed, options=0, filler=False):
        self.name = name
        self.taps = taps
        self.options = options
        self.release = Case.release
        self.block = framing.Block() if self.release == "1.1" else model.Block()
        self.scenes = [model.Scene(0), model.Scene(1)]
        self.frames = []
        self.segments = [(RESET_BOTH, RESET_MINIMUM, 0)]
        self.apb = []
        self.streams = [[], []]
        self.expected = []
        self.handoff_pending = False
        self.woken = None
        self.filler = random.Random(seed) if filler else None
        self.lanes = [dict(WIDE), dict(TELE)]
        self.estimate = START_CHECK_CYCLES
        self.clamped_luma = 0
        self.clamped_chroma = 0
        self.uncovered_tiles = 0
        self.steps = [model.TransformStatistics(), model.TransformStatistics()]
        self.largest_tile = 0
        self.plan = None
        self.tile_sizes = set()
        self.sections = []
        self.framing = framing.FramingStreams(self.block, self.streams) if self.release == "1.1" else None

    # APB
    def write(self, address, data, strobes=0xF, error=False):
        refused = self.block.apb_write(address, data, strobes)
        assert refused == error, (self.name, hex(address), refused)
        self.apb.append((data & 0xFFFFFFFF, address, strobes, 1, int(refused), len(self.frames)))
        self.estimate += APB_CYCLES

    def read(self, address, expect=None, error=False):
        data, refused = self.block.apb_read(address)
        assert refused == error, (self.name, hex(address), refused)
        if expect is not None:
            assert data == expect, (self.name, hex(address), hex(data), hex(expect))
        self.apb.append((data, address, 0, 0, int(refused), len(self.frames)))
        self.estimate += APB_CYCLES

    def write_lane(self, lane, values, only_changed=False):
        for index, word in enumerate(model.lane_register_values(values)):
            address = 0x040 + 0x040 * lane + 4 * index
            if only_changed and self.block.shadow[address] == word:
                continue
            self.write(address, word)
        self.lanes[lane] = dict(values)

    def program(self, tiles_x, tiles_y, step, lanes=None, commit=True, only_changed=False):
        self.write(model.ADDRESS_FRAME_SIZE, frame_size(tiles_x, tiles_y))
        self.write(model.ADDRESS_ALPHA_STEP, step)
        lanes = lanes if lanes is not None else self.lanes
        for lane in range(2):
            self.write_lane(lane, lanes[lane], only_changed)
        if commit:
            self.write(model.ADDRESS_COMMIT, 1)

    def commit(self):
        self.write(model.ADDRESS_COMMIT, 1)

    def status(self):
        self.read(model.ADDRESS_STATUS, self.block.status())

    # Release 1.1 framing register and malformed tiles; release 1.0 has neither
    def unmapped(self, addresses):
        return [address for address in addresses
                if self.framing is None or address & 0xFFC != framing.ADDRESS_FRAMING]

    def malform(self, lane, name, tile, beat=1, last=1):
        """A framing edit of the lane's next frame (framing_model.Edit)"""
        if self.framing is not None:
            self.framing.queue(lane, framing.Edit(name, tile, beat, last))

    def check_framing(self, expect):
        if self.framing is not None:
            assert not self.handoff_pending, (self.name, "framing read between a handoff and its frame")
            self.read(framing.ADDRESS_FRAMING, expect)

    def clear_framing(self, data, strobes=0xF):
        if self.framing is not None:
            self.write(framing.ADDRESS_FRAMING, data, strobes)

    # Strobes and frames
    def handoff(self):
        assert not self.handoff_pending
        incoming = 1 - self.block.steady
        self.woken = None if self.block.lane_on(incoming) else incoming
        self.block.handoff()
        self.handoff_pending = True

    def frame(self, handoff_with=False, reset=None):
        """reset = (kind, beats after which it starts, length)"""
        handoff_before = self.handoff_pending
        was_on = [self.block.lane_on(lane) for lane in range(2)]
        if handoff_with:
            self.block.handoff()
        state = self.block.frame_start()
        if self.plan is None:
            result = model.render_frame(state, self.scenes, self.taps)
        else:
            with planned_tiles(self.plan):
                result = model.render_frame(state, self.scenes, self.taps)

        beats = len(result.beats)
        expected_beats = beats
        reset_after = 0
        if reset is not None:
            kind, reset_after, _length = reset
            assert 0 < reset_after < beats
            if kind & RESET_CORE:
                expected_beats = reset_after
        assert beats < 1 << 14

        index = len(self.frames)
        record = index
        record |= (len(self.segments) - 1) << 16
        record |= int(handoff_before) << 20
        record |= int(handoff_with) << 21
        record |= int(state.running[0]) << 22
        record |= int(state.running[1]) << 23
        record |= state.alpha << 24
        record |= state.steady << 33
        record |= expected_beats << 34
        record |= reset_after << 48
        self.frames.append(record)
        self.expected.extend(result.beats[:expected_beats])

        for lane in range(2):
            if state.running[lane]:
                beats = model.pack_frame_tiles(result.tiles[lane], self.filler)
                if self.framing is not None:
                    beats = self.framing.shape(lane, result.tiles[lane], beats)
                self.streams[lane].extend(beats)
                self.largest_tile = max(self.largest_tile, max(tile.beats for tile in result.tiles[lane]))
                self.tile_sizes.update((tile.width, tile.height) for tile in result.tiles[lane])
        if self.framing is not None:
            self.framing.frame(state.running, "%s frame %d" % (self.name, index))
        self.clamped_luma += result.clamped_luma
        self.clamped_chroma += result.clamped_chroma
        self.uncovered_tiles += result.uncovered_tiles
        if self.sections:
            self.sections[-1].uncovered_tiles += result.uncovered_tiles
        self.check_limits(result, index)

        # Timing estimate of the bench
        if handoff_before and self.woken is not None and state.running[self.woken]:
            self.estimate += result.tiles[self.woken][0].beats + TILE_MARGIN + 4
        for lane in range(2):
            if handoff_with and state.running[lane] and not was_on[lane]:
                self.estimate += result.tiles[lane][0].beats + TILE_MARGIN + 4
        stall = self.options & 0xFF
        self.estimate += ISSUE_DELAY + LATENCY + 4 + int(expected_beats * 100 / (100 - stall))

        self.handoff_pending = False
        if reset is not None:
            self.reset(reset[0], reset[2])

    def stray_tile(self, lane, x0, y0, width, height):
        """A whole tile without FIRST, which the lane must discard while it aligns"""
        assert not self.block.lane_on(lane)
        tile = model.SourceTile(x0, y0, width, height, self.scenes[lane])
        self.streams[lane].extend(tile.pack(False, self.filler))

    def reset(self, kind, length=RESET_MINIMUM):
        """Reset that ends the current segment, between frames or in the last one"""
        self.segments.append((kind, length, len(self.frames)))
        if kind & RESET_CORE:
            self.block.core_reset()
            if self.framing is not None:
                self.framing.core_reset("%s reset before frame %d" % (self.name, len(self.frames)))
            self.estimate += RESET_CHECK_CYCLES
        self.estimate += max(length, RESET_MINIMUM) + 12 * 5

    def check_limits(self, result, index):
        for lane in range(2):
            steps = result.steps[lane]
            if steps.step_x is None:
                continue
            where = "%s frame %d lane %d" % (self.name, index, lane)
            assert 0 <= steps.step_x[0] and steps.step_x[1] <= model.STEP_X_MAX, (where, "x step", steps.step_x)
            assert -model.STEP_Y_PIXEL_MAX <= steps.step_y[0], (where, "y step per pixel", steps.step_y)
            assert steps.step_y[1] <= model.STEP_Y_PIXEL_MAX, (where, "y step per pixel", steps.step_y)
            assert 0 <= steps.step_row[0] and steps.step_row[1] <= model.STEP_Y_ROW_MAX, (where, "y step per row",
                                                                                        steps.step_row)
            self.steps[lane].merge(steps)
            if self.sections:
                self.sections[-1].steps[lane].merge(steps)

    def section(self, label):
        """Frames from here on, whose statistics the require checks judge apart from the rest of the run"""
        self.sections.append(Section(label))

    def require_limits(self, lane, x_high=False, y_high=False, y_low=False, row_high=False, x_low=False,
                       row_low=False):
        """The current section reaches the named limits exactly in this lane"""
        section = self.sections[-1]
        steps = section.steps[lane]
        where = "%s %s lane %d" % (self.name, section.label, lane)
        if x_high:
            assert steps.step_x[1] == model.STEP_X_MAX, (where, "x step", steps.step_x)
        if x_low:
            assert steps.step_x[0] == 0, (where, "x step", steps.step_x)
        if y_high:
            assert steps.step_y[1] == model.STEP_Y_PIXEL_MAX, (where, "y step per pixel", steps.step_y)
        if y_low:
            assert steps.step_y[0] == -model.STEP_Y_PIXEL_MAX, (where, "y step per pixel", steps.step_y)
        if row_high:
            assert steps.step_row[1] == model.STEP_Y_ROW_MAX, (where, "y step per row", steps.step_row)
        if row_low:
            assert steps.step_row[0] == 0, (where, "y step per row", steps.step_row)

    def require_quick_returns(self, least):
        """Quick returns of the current section at a maximum and at a minimum of y, over both lanes"""
        section = self.sections[-1]
        for turn in range(2):
            count = section.steps[0].quick_returns[turn] + section.steps[1].quick_returns[turn]
            assert count >= least, (self.name, section.label, "quick returns", ("maximum", "minimum")[turn], count)

    @contextlib.contextmanager
    def require_return_runs(self, least, length):
        """Even rows of the frames inside, least in each lane, that return to the pair just left length times running

        A return counts when it comes sooner than QUICK_RETURN_PIXELS after
        the change before it. A reader that holds two chroma rows reads a row
        again on each of them.
        """
        def longest_run(pairs):
            best = 0
            run = 0
            current = pairs[0]
            left = None
            changed_at = 0
            for k in range(1, len(pairs)):
                if pairs[k] == current:
                    continue
                quick = pairs[k] == left and 2 * (k - changed_at) < model.QUICK_RETURN_PIXELS
                run = run + 1 if quick else 0
                best = max(best, run)
                left = current
                current = pairs[k]
                changed_at = k
            return best

        rows = [0, 0]
        render = model.render_frame

        def counted(state, scenes, taps):
            result = render(state, scenes, taps)
            for lane in range(2):
                for index, tile in enumerate(result.tiles[lane]):
                    positions = model.tile_positions(state.parameters[lane], index % state.tiles_x,
                                                     index // state.tiles_x)
                    for pairs in model.chroma_pair_rows(tile, positions):
                        rows[lane] += longest_run(pairs) >= length
            return result

        model.render_frame = counted
        try:
            yield
        finally:
            model.render_frame = render
        for lane in range(2):
            assert rows[lane] >= least, (self.name, self.sections[-1].label, "rows with runs of quick returns",
                                         "lane %d" % lane, rows[lane])

    @contextlib.contextmanager
    def require_lsb_pairs(self, least):
        """Cr samples of the frames inside, least in each lane, that the odd column's gain would change

        Only a lane that the output shows unblended counts: the steady lane
        outside a fade, or the incoming lane at alpha 256. A pair counts
        when its even column's r2n is even, the odd column's is one more
        with the same r4, and the two gains round the Cr sample apart.
        """
        counted_samples = [0, 0]
        render = model.render_frame

        def counted(state, scenes, taps):
            result = render(state, scenes, taps)
            if not state.running[1 - state.steady]:
                lanes = [state.steady]
            elif state.alpha == model.ALPHA_ONE:
                lanes = [1 - state.steady]
            else:
                lanes = []
            for lane in lanes:
                p = state.parameters[lane]
                for index, tile in enumerate(result.tiles[lane]):
                    positions = model.tile_positions(p, index % state.tiles_x, index // state.tiles_x)
                    for row in positions[0::2]:
                        for c in range(0, model.TILE_WIDTH, 2):
                            xs, ys, r2n, r4 = row[c]
                            _xs, _ys, odd_r2n, odd_r4 = row[c + 1]
                            if r2n % 2 or odd_r2n != r2n + 1 or odd_r4 != r4:
                                continue
                            value, _clamped = model.chroma_sample(tile, xs, ys, 1)
                            even_result = model.shade_chroma(value, model.shading_gain(p, r2n, r4))
                            odd_result = model.shade_chroma(value, model.shading_gain(p, odd_r2n, odd_r4))
                            counted_samples[lane] += even_result != odd_result
            return result

        model.render_frame = counted
        try:
            yield
        finally:
            model.render_frame = render
        for lane in range(2):
            assert counted_samples[lane] >= least, (self.name, "Cr samples that the odd column's gain changes",
                                                    "lane %d" % lane, counted_samples[lane])

    def require_covered(self):
        """Every source tile of the current section covers all of its windows"""
        section = self.sections[-1]
        assert section.uncovered_tiles == 0, (self.name, section.label, "uncovered tiles", section.uncovered_tiles)

    # Output
    def finish(self):
        assert all(self.segments[index][2] < len(self.frames) for index in range(len(self.segments)))
        assert len(self.segments) <= 16
        self.estimate += DRAIN_CYCLES
        if self.options & OPTION_SWEEP:
            self.estimate += SWEEP_CYCLES
        self.estimate += sum(APB_CYCLES for record in self.apb if record[5] == len(self.frames))
        if self.framing is not None:
            self.framing.finish(self.name)

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        counts = [len(self.segments), len(self.frames), len(self.apb), len(self.streams[0]),
                  len(self.streams[1]), len(self.expected), self.taps, self.options]
        write_memh(folder, "counts.memh", "Run sizes and options", ["%08x" % value for value in counts])
        write_memh(folder, "frames.memh", "Frame records", ["%016x" % value for value in self.frames])
        segments = [kind | length << 4 | first << 20 for kind, length, first in self.segments]
        write_memh(folder, "segments.memh", "Segment records", ["%016x" % value for value in segments])
        apb = [data | address << 32 | strobes << 44 | write << 48 | error << 49 | frame << 50
               for data, address, strobes, write, error, frame in self.apb]
        write_memh(folder, "apb.memh", "APB records", ["%016x" % value for value in apb])
        for lane in range(2):
            beats = ["%033x" % (data | last << 128 | user << 129) for data, last, user in self.streams[lane]]
            write_memh(folder, "s%d.memh" % lane, "Source beats of lane %d" % lane, beats)
        beats = ["%09x" % (data | last << 32 | user << 33) for data, last, user in self.expected]
        write_memh(folder, "expected.memh", "Expected output beats", beats)

    def summary(self):
        return ("%-20s %3d %3d %4d %6d %6d %6d %7d %5d %5d %5d %5d"
                % (os.path.join(RELEASE_FOLDERS[self.release], self.name), len(self.segments), len(self.frames), len(self.apb),
                   len(self.streams[0]), len(self.streams[1]), len(self.expected), self.estimate,
                   len(self.tile_sizes), self.uncovered_tiles, self.clamped_luma, self.clamped_chroma))

    def step_summary(self):
        lines = []
        parts = [(self.name, self.steps)]
        parts += [("%s/%s" % (self.name, section.label), section.steps) for section in self.sections]
        for name, lanes in parts:
            for lane in range(2):
                steps = lanes[lane]
                if steps.step_x is None:
                    continue
                spacing = "-" if steps.third_spacing is None else "%d" % steps.third_spacing
                lines.append("%-20s %4d  %5d %5d  %5d %5d  %5d %5d  %4d %5d  %4d %4d  %4d %4d  %5d %4s"
                             % (name, lane, steps.step_x[0], steps.step_x[1], steps.step_y[0], steps.step_y[1],
                                steps.step_row[0], steps.step_row[1], steps.rows, steps.changes,
                                steps.returns[0], steps.returns[1], steps.quick_returns[0], steps.quick_returns[1],
                                steps.third_moves, spacing))
        return lines


def write_memh(folder, name, description, lines):
    banner = [
        "// ----------------------------------------------------------------------",
        "// %s" % name,
        "// %s, generated by model/generate_cases.py, do not edit" % description,
        "// ----------------------------------------------------------------------",
    ]
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(banner + lines) + "\n")


# ======================================================================
# Runs
# ======================================================================

def case_workload(taps):
    case = Case("workload", taps, 1)
    case.program(2, 1, 128)
    case.frame()

    # Zoom ramp, new parameters every frame
    for index in range(1, 6):
        case.write_lane(0, zoomed(WIDE, 1.0 - 0.01 * index, 0.15 * index, 0.1 * index), only_changed=True)
        case.write_lane(1, zoomed(TELE, 1.0 - 0.01 * index, 0.2 * index, 0.12 * index), only_changed=True)
        case.commit()
        if index == 2:
            case.handoff()
        case.frame()
    case.status()
    case.check_framing(0)
    return case


def case_steady_tele(taps):
    case = Case("steady_tele", taps, 2)
    case.program(1, 2, 256)
    case.frame()
    case.handoff()
    case.malform(0, "last_low", 1)
    case.frame()
    case.status()
    case.check_framing(0x1)
    for _index in range(4):
        case.frame()
        case.status()
    case.check_framing(0x1)
    return case


def case_backpressure(taps):
    case = Case("backpressure", taps, 3, options=30)
    case.program(2, 1, 128)
    case.frame()
    case.handoff()
    case.malform(0, "last_low", 1)
    case.malform(1, "outside", 1, last=1)
    case.frame()
    case.check_framing(0x3)
    case.clear_framing(0x1)
    case.check_framing(0x2)
    case.clear_framing(0x2)
    case.check_framing(0)
    case.frame()
    case.malform(1, "header_last", 1)
    case.frame()
    case.status()
    case.check_framing(0x2)
    return case


# Tile shapes of source_stalls: every width, the smallest tile, tiles
# larger than needed, and 48-wide tiles whose chroma clamps at the right
# edge (the chroma row ends one word past a full one)
STALL_SHAPES_WIDE = (
    (8, 4, "middle", "middle"),
    (48, 24, -18, "low"),
    (16, 8, "high", "low"),
    (64, 40, -12, -10),
    (24, 12, "low", "high"),
    (48, 40, -2, "middle"),
    (32, 16, "middle", "high"),
    (56, 28, -6, -4),
    (40, 20, "high", "middle"),
    None,
)
STALL_SHAPES_TELE = (
    (48, 32, "low", "low"),
    (8, 40, "high", "middle"),
    (64, 8, "middle", "low"),
    (48, 36, "high", -4),
    (16, 20, "low", "high"),
    (40, 32, "middle", "middle"),
    (24, 4, "high", "high"),
    (56, 40, 2, -2),
    (32, 28, "low", "middle"),
    None,
)


def case_source_stalls(taps):
    case = Case("source_stalls", taps, 4, options=40 << 8, filler=True)
    case.plan = TilePlan(STALL_SHAPES_WIDE, STALL_SHAPES_TELE)
    case.program(2, 2, 96)
    case.frame()
    case.handoff()
    case.malform(0, "truncated", 2, beat=2)
    case.malform(1, "last_low", 3)
    case.frame()
    case.check_framing(0x3)
    case.clear_framing(0x1)
    case.check_framing(0x2)
    case.clear_framing(0x2)
    case.check_framing(0)
    case.malform(0, "header_last", 3)
    case.malform(1, "data_last", 2, beat=3)
    case.frame()
    case.check_framing(0x3)
    case.clear_framing(0x3)
    case.malform(0, "outside", 3, last=1)
    case.malform(1, "truncated", 3, beat=2)
    case.malform(1, "header_last", 3)
    case.frame()
    case.check_framing(0x3)
    case.clear_framing(0x3)
    case.malform(1, "outside", 2, last=0)
    case.frame()
    case.status()
    case.check_framing(0)
    return case


# Tile shapes of max_transform's second fade: tall tiles at the largest
# steps, some placed so the windows use the lower chroma rows
MAX_SHAPES_FALLING = (
    (64, 40, -20, "middle"),
    (48, 40, "low", "high"),
    (64, 40, -19, -8),
    (56, 40, "high", "low"),
    (64, 40, -21, 6),
    (40, 36, "middle", "middle"),
)
MAX_SHAPES_RISING = (
    (64, 40, -20, "middle"),
    (64, 40, -21, 8),
    (48, 40, "high", "high"),
    (64, 40, -19, -6),
    (56, 40, "low", -6),
    (64, 40, -20, "high"),
)


def case_max_transform(taps):
    case = Case("max_transform", taps, 5, filler=True)
    case.program(2, 2, 128, [MAX_COVERED, MAX_CLAMPED])
    case.frame()
    case.handoff()
    case.frame()
    case.frame()
    case.frame()
    case.status()

    # Back to wide, y falling and rising along the rows, tall tiles
    case.plan = TilePlan(MAX_SHAPES_FALLING, MAX_SHAPES_RISING)
    case.program(2, 2, 128, [MAX_FALLING, MAX_RISING])
    case.frame()
    case.handoff()
    case.frame()
    case.frame()
    case.frame()
    case.status()

    # Radial turns on chroma row boundaries, one tile a frame
    case.plan = None
    # The rounding frame flips the pair back at every column pair for 17
    # returns in each of its rows. A two-row reader falls behind on such
    # runs, so the section must keep at least 8 rows a lane with runs of 8.
    case.section("turns")
    with case.require_return_runs(8, 8):
        case.program(1, 1, 48, [TURN_MAXIMUM, TURN_MINIMUM_START])
        case.frame()
        case.handoff()
        case.frame()
        case.program(1, 1, 48, [TURN_ROUNDING_RISING, TURN_ROUNDING_FALLING])
        case.frame()
        case.program(1, 1, 48, [TURN_TWO_MAXIMA, TURN_MINIMUM_END])
        case.frame()
        case.program(1, 1, 48, [TURN_SWEEP_MAXIMUM, TURN_SWEEP_MINIMUM])
        case.frame()
        case.status()
        case.require_quick_returns(8)
    case.require_covered()

    # Steps exactly at each limit. The fade of the turns reaches alpha 256
    # in the first frame, where lane 0 is computed but not seen, and the
    # handoff then starts the reverse fade at the flip. The largest steps
    # come last, where lane 0 weighs most.
    case.section("limits")
    case.program(2, 1, 64, [EXACT_STILL_RISING, EXACT_STILL_FALLING])
    case.frame()
    case.handoff()
    case.frame()
    case.program(2, 1, 64, [EXACT_TALL, EXACT_TALL_SHIFTED])
    case.frame()
    case.program(2, 1, 64, [EXACT_RISING, EXACT_FALLING])
    case.frame()
    case.status()
    case.require_limits(0, x_high=True, y_high=True, row_high=True, x_low=True, row_low=True)
    case.require_limits(1, x_high=True, y_low=True, row_high=True, x_low=True, row_low=True)
    case.require_covered()
    return case


def case_registers(taps):
    case = Case("registers", taps, 6)

    # Reset values
    for address in model.MAPPED_ADDRESSES:
        case.read(address)

    # Every shadow register: ones, zeros, single bytes, aliases
    for number, address in enumerate(model.SHADOW_ADDRESSES):
        pattern = 0xA5C3_5A3C ^ (0x01010101 * number)
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        case.write(address, 0x00000000, 0x0)
        case.read(address)
        case.write(address | (number & 3), pattern, 0x5)
        case.read(address)
        case.write(address, ~pattern, 0xA)
        case.read(address | (3 - (number & 3)))
        case.write(address, 0)
        case.read(address, 0)

    # Error responses, each leaves the map unchanged
    for address in case.unmapped((0x014, 0x018, 0x03C, 0x03F, 0x074, 0x078, 0x07C, 0x0B4, 0x0B8, 0x0FC, 0x100, 0x800,
                                  0xFFC)):
        case.read(address, error=True)
        case.write(address, 0xFFFFFFFF, error=True)
    for address in (model.ADDRESS_ID, model.ADDRESS_STATUS, model.ADDRESS_STATUS | 2):
        case.write(address, 0xFFFFFFFF, error=True)
        case.write(address, 0, 0x1, error=True)
    case.read(model.ADDRESS_ID, model.ID_VALUE)
    case.status()

    # Shadow values after reset, then the first frame on the reset values
    case.program(2, 1, 64, [WIDE, TELE], commit=False)
    for address in model.SHADOW_ADDRESSES:
        case.read(address)
    case.malform(0, "last_low", 0)
    case.frame()

    # Commit writes that have no effect, then the commit
    case.status()
    case.write(model.ADDRESS_COMMIT, 0xFFFFFFFF, 0xE)
    case.read(model.ADDRESS_COMMIT, 0)
    case.write(model.ADDRESS_COMMIT, 0xFFFFFFFE)
    case.read(model.ADDRESS_COMMIT, 0)
    case.commit()
    case.read(model.ADDRESS_COMMIT, 1)
    case.status()
    for number, address in enumerate(model.SHADOW_ADDRESSES):
        case.write(address, 0x1234567 + number, 0xF, error=True)
        case.write(address | 1, 0, 0x0, error=True)
    for address in model.SHADOW_ADDRESSES:
        case.read(address)
    case.write(model.ADDRESS_COMMIT, 1)
    case.read(model.ADDRESS_COMMIT, 1)

    # Framing bits are served while the commit is pending. Only a 1 in
    # byte 0 clears.
    case.check_framing(0x1)
    case.clear_framing(0x1, 0xE)
    case.check_framing(0x1)
    case.clear_framing(0x0)
    case.check_framing(0x1)
    case.clear_framing(0xFFFFFFFE)
    case.check_framing(0x1)
    case.clear_framing(0x1, 0x1)
    case.check_framing(0)
    case.frame()

    # Copy done: commit clear, writes accepted again
    case.read(model.ADDRESS_COMMIT, 0)
    case.status()
    case.write_lane(0, zoomed(WIDE, 1.1, -3.0, 1.5), only_changed=True)
    case.write(model.ADDRESS_ALPHA_STEP, 0x1FF)
    case.commit()
    case.status()
    case.handoff()
    case.malform(0, "truncated", 1, beat=30)
    case.malform(0, "header_last", 1)
    case.malform(1, "header_last", 1)
    case.frame()
    case.status()
    case.check_framing(0x3)
    case.clear_framing(0x2, 0x1)
    case.check_framing(0x1)
    case.clear_framing(0x3)
    case.check_framing(0)
    case.frame()
    case.status()
    for address in model.MAPPED_ADDRESSES:
        case.read(address)
    case.check_framing(0)
    return case


def case_core_reset(taps):
    case = Case("core_reset", taps, 7)
    case.program(2, 1, 128)
    case.malform(0, "last_low", 1)
    case.frame()
    case.check_framing(0x1)

    # Lane 0 still holds the cut frame's tiles when the reset comes, so the
    # malformed beats after them can only arrive while it aligns
    case.malform(0, "tail", 1, beat=6)
    case.frame(reset=(RESET_CORE, 100, RESET_MINIMUM))
    case.check_framing(0)

    case.program(2, 1, 128)
    case.handoff()
    case.malform(1, "truncated", 1, beat=4)
    case.frame()
    case.check_framing(0x2)
    case.frame(reset=(RESET_CORE, 1500, RESET_MINIMUM))

    case.status()
    case.check_framing(0)
    case.program(2, 1, 128)
    case.frame()
    case.handoff()
    case.frame()
    case.malform(0, "header_last", 1)
    case.frame()
    case.check_framing(0x1)
    case.frame()
    case.status()
    case.check_framing(0x1)
    return case


def case_apb_reset(taps):
    case = Case("apb_reset", taps, 8)
    case.program(2, 1, 256)
    case.frame()
    case.frame(reset=(RESET_APB, 600, 0))

    for address in model.SHADOW_ADDRESSES:
        case.read(address)
    case.status()
    case.handoff()
    case.malform(1, "data_last", 1, beat=40)
    case.frame(reset=(RESET_APB, 1800, 0))

    case.status()
    case.check_framing(0x2)
    case.write_lane(1, zoomed(TELE, 0.98, 0.5, 0.25), only_changed=True)
    case.commit()
    case.frame()
    case.reset(RESET_APB, 0)

    case.read(model.ADDRESS_COMMIT, 0)
    case.status()
    case.check_framing(0x2)
    case.frame()
    case.status()
    return case


def case_reset_sweep(taps):
    case = Case("reset_sweep", taps, 9, options=OPTION_SWEEP)
    case.program(2, 1, 256)
    case.frame(reset=(RESET_CORE, 1000, RESET_MINIMUM))

    case.program(2, 1, 256)
    case.frame()
    case.reset(RESET_APB, 0)

    case.read(model.lane_address(0, "TX"))
    case.status()
    case.handoff()

    # Both lanes hold the cut frame's tiles at the reset. Lane 1 stays
    # gated until the last frame and must discard the malformed beats then.
    case.malform(0, "tail", 1, beat=3)
    case.malform(1, "tail", 1, beat=5)
    case.frame(reset=(RESET_BOTH, 800, RESET_MINIMUM))

    case.program(2, 1, 256)
    case.frame(reset=(RESET_APB, 1500, 0))

    case.status()
    case.frame()
    case.reset(RESET_CORE, 100)

    case.program(2, 1, 256)
    case.frame()
    case.reset(RESET_BOTH, RESET_MINIMUM)

    # Lane 1 drops the rest of its cut frame
    case.program(2, 1, 256)
    case.frame()
    case.handoff()
    case.frame()
    case.status()
    case.check_framing(0)
    return case


def case_handback(taps):
    case = Case("handback", taps, 10, filler=True)
    case.program(2, 1, 128)
    case.frame()

    # Wide to tele. Each lane may take the whole next frame before the
    # accesses end, so a frame after framing accesses stays well formed.
    case.handoff()
    case.malform(0, "data_last", 1, beat=5)
    case.frame()
    case.check_framing(0x1)
    case.clear_framing(0x1)
    case.check_framing(0)
    case.frame()
    case.frame()
    case.status()

    # Tele to wide, then a handoff during that fade. Lane 0 realigns on a
    # FIRST header with tlast high.
    case.handoff()
    case.malform(0, "header_last", 0)
    case.malform(1, "last_low", 1)
    case.frame()
    case.status()
    case.check_framing(0x3)
    case.clear_framing(0x1)
    case.check_framing(0x2)
    case.clear_framing(0x2)
    case.check_framing(0)
    case.handoff()
    case.frame()
    case.status()

    # Reverse fade starts at the flip
    case.malform(0, "truncated", 1, beat=1)
    case.malform(1, "truncated", 1, beat=20)
    case.frame()
    case.status()
    case.check_framing(0x3)
    case.clear_framing(0x2)
    case.check_framing(0x1)
    case.frame()
    case.malform(1, "outside", 1, last=0)
    case.frame()
    case.status()

    # Lane 0 keeps its bit while gated and when it realigns at the
    # handoff with the frame start
    case.check_framing(0x1)
    case.frame(handoff_with=True)
    case.status()
    case.check_framing(0x1)
    case.clear_framing(0x1)
    case.check_framing(0)
    case.frame()
    case.malform(0, "outside", 1, last=1)
    case.frame()
    case.status()
    case.check_framing(0x1)
    return case


def case_idle_lane(taps):
    case = Case("idle_lane", taps, 11)
    case.program(2, 1, 256)
    case.frame()
    case.frame(reset=(RESET_CORE, 500, RESET_MINIMUM))

    case.status()
    case.program(2, 1, 256)
    case.frame()
    case.handoff()
    case.malform(1, "data_last", 1, beat=100)
    case.frame()
    case.frame()
    case.status()
    case.check_framing(0x2)
    case.frame()
    case.reset(RESET_CORE, RESET_MINIMUM)

    case.status()
    case.check_framing(0)
    case.program(2, 1, 0x1F0)
    case.frame()
    case.handoff()
    case.malform(0, "last_low", 1)
    case.frame()
    case.frame()
    case.status()
    case.check_framing(0x1)

    # Lane 0 gated after its last fade frame, then offered a whole tile
    # without FIRST, which it must discard once a handoff ungates it
    case.stray_tile(0, 96, 40, 64, 40)
    case.frame()
    case.handoff()
    case.frame()
    case.check_framing(0x1)
    case.frame()
    case.status()
    case.check_framing(0x1)
    return case


def case_commit_race(taps):
    case = Case("commit_race", taps, 12, options=OPTION_EXTRA_STARTS)
    tx = model.lane_address(0, "TX")
    case.program(2, 1, 128)
    case.write(tx, 0x123456, error=True)
    case.read(tx, case.lanes[0]["TX"] & 0x3FFFFFF)
    case.read(model.ADDRESS_COMMIT, 1)
    case.status()
    case.frame()

    # Commit written just before the frame start
    case.write_lane(0, zoomed(WIDE, 0.9, 4.0, -2.0), only_changed=True)
    case.commit()
    case.frame()

    # Shadow changed without a commit
    case.write_lane(0, zoomed(WIDE, 1.2, -6.0, 3.0), only_changed=True)
    case.read(tx)
    case.frame()

    # Commit twice, writes refused until the copy
    case.commit()
    case.commit()
    case.write(model.lane_address(0, "A00"), 0x0800, error=True)
    case.write(model.ADDRESS_ALPHA_STEP, 0x20, error=True)
    case.frame()

    # New step applies at the frame start that copies it
    case.read(model.ADDRESS_COMMIT, 0)
    case.write(model.ADDRESS_ALPHA_STEP, 200)
    case.commit()
    case.handoff()
    case.malform(0, "outside", 1, last=0)
    case.malform(1, "last_low", 1)
    case.frame()
    case.status()

    # Framing accesses while a commit of unchanged values is pending
    if case.release == "1.1":
        case.commit()
        case.read(model.ADDRESS_COMMIT, 1)
        case.check_framing(0x2)
        case.clear_framing(0x2)
        case.check_framing(0)
    case.frame()
    case.status()
    return case


# Each lane is seen alone in two frames, at alpha 256 in a fade and then
# steady, on its two sets in turn
def case_radial_lsb(taps):
    case = Case("radial_lsb", taps, 13)
    case.program(2, 1, 256, [WIDE, RADIAL_LSB_TELE_RISING])
    with case.require_lsb_pairs(20):
        case.handoff()
        case.frame()
        case.write_lane(1, RADIAL_LSB_TELE_FALLING, only_changed=True)
        case.commit()
        case.frame()
        case.write_lane(0, RADIAL_LSB_WIDE_RISING, only_changed=True)
        case.commit()
        case.handoff()
        case.frame()
        case.write_lane(0, RADIAL_LSB_WIDE_FALLING, only_changed=True)
        case.commit()
        case.frame()
    case.status()
    return case


CASES = (
    case_workload,
    case_steady_tele,
    case_backpressure,
    case_source_stalls,
    case_max_transform,
    case_registers,
    case_core_reset,
    case_apb_reset,
    case_reset_sweep,
    case_handback,
    case_idle_lane,
    case_commit_race,
)

# Runs outside the sign-off bench list. They hold no framing access or
# malformed tile, so they are written once, into the top folder.
EXTRA_CASES = (
    case_radial_lsb,
)


# ======================================================================
# Main
# ======================================================================

def generate(root, taps, names, release="1.0"):
    Case.release = release
    root = os.path.join(root, RELEASE_FOLDERS[release])
    makers = CASES if RELEASE_FOLDERS[release] else CASES + EXTRA_CASES
    cases = []
    for make in makers:
        case = make(taps)
        if names and case.name not in names:
            continue
        case.finish()
        case.write_files(os.path.join(root, case.name))
        cases.append(case)
    return cases


def check_bad(path, taps):
    """Each entry of the file changes some lane sets, and its run must then fail to generate"""
    with open(path) as handle:
        entries = json.load(handle)
    makers = {make.__name__[len("case_"):]: make for make in CASES}
    missed = 0
    for entry in entries:
        saved = {}
        for set_name, changes in entry["add"].items():
            saved[set_name] = globals()[set_name]
            changed = dict(saved[set_name])
            for field, amount in changes.items():
                changed[field] += amount
            globals()[set_name] = changed
        try:
            makers[entry["run"]](taps)
            message = None
        except AssertionError as error:
            message = str(error)
        finally:
            globals().update(saved)
        if message is not None and entry["says"] in message:
            print("generate_cases: %s fails as intended: %s" % (entry["run"], message))
        else:
            missed += 1
            print("generate_cases: MISSED %s with %s: %s" % (entry["run"], entry["add"], message))
    if missed:
        print("generate_cases: FAIL, %d of %d bad inputs were not refused" % (missed, len(entries)))
        return 1
    print("generate_cases: PASS, %d bad inputs refused" % len(entries))
    return 0


def compare(expected_root, present_root, names):
    differences = []
    for name in names:
        for file_name in FILES:
            fresh = os.path.join(expected_root, name, file_name)
            present = os.path.join(present_root, name, file_name)
            if not os.path.exists(present):
                differences.append("%s/%s is missing" % (name, file_name))
            elif not filecmp.cmp(fresh, present, shallow=False):
                differences.append("%s/%s differs" % (name, file_name))
        folder = os.path.join(present_root, name)
        if os.path.isdir(folder):
            for file_name in sorted(os.listdir(folder)):
                if file_name not in FILES:
                    differences.append("%s/%s is not generated" % (name, file_name))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every run")
    parser.add_argument("--taps", type=int, default=None, help="LUMA_TAPS (default from rtl/zcr_pkg.sv)")
    parser.add_argument("--output", default=CASE_ROOT, help="folder of the case folders")
    parser.add_argument("--check", action="store_true", help="fail if the committed vectors differ")
    parser.add_argument("--bad", help="file of lane set changes that each run must refuse")
    parser.add_argument("--release", choices=sorted(RELEASE_FOLDERS),
                        help="write or check one release only (default both, 1.1 in release_1_1)")
    parser.add_argument("names", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()

    taps = arguments.taps
    if taps is None:
        taps = model.read_default_taps(ROOT)
    if taps not in model.TAP_CHOICES:
        print("generate_cases: LUMA_TAPS %d is not one of %s" % (taps, model.TAP_CHOICES))
        return 1
    known = [make.__name__[len("case_"):] for make in CASES + EXTRA_CASES]
    for name in arguments.names:
        if name not in known:
            print("generate_cases: no run named %s" % name)
            return 1

    if arguments.bad:
        return check_bad(arguments.bad, taps)

    releases = sorted(RELEASE_FOLDERS) if arguments.release is None else [arguments.release]
    if arguments.check:
        failed = 0
        for release in releases:
            scratch = tempfile.mkdtemp(prefix="zcr_cases_")
            present = os.path.join(arguments.output, RELEASE_FOLDERS[release])
            try:
                cases = generate(scratch, taps, arguments.names, release)
                differences = compare(os.path.join(scratch, RELEASE_FOLDERS[release]), present,
                                      [case.name for case in cases])
            finally:
                shutil.rmtree(scratch)
            for line in differences:
                print("generate_cases: %s%s" % (os.path.join(RELEASE_FOLDERS[release], ""), line))
            if differences:
                print("generate_cases: FAIL, %d files differ from the generator (LUMA_TAPS %d, release %s)"
                      % (len(differences), taps, release))
                failed += 1
            else:
                print("generate_cases: PASS, %d runs match the generator (LUMA_TAPS %d, release %s)"
                      % (len(cases), taps, release))
        return 1 if failed else 0

    cases = []
    for release in releases:
        cases += generate(arguments.output, taps, arguments.names, release)
    print("LUMA_TAPS %d" % taps)
    print("run                  seg frm  apb s0beat s1beat outbeat  cycles sizes untl clmpY clmpC")
    for case in cases:
        print(case.summary())
    print()
    print("Steps in 1/4096 source pixel, chroma row pair moves along even output rows")
    print("run                  lane  x low  high  y low  high  r low  high  rows  chgs  rmax rmin  qmax qmin  third  gap")
    for case in cases:
        for line in case.step_summary():
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
