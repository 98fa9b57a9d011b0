#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients  # noqa: E402
import zcr_model as model  # noqa: E402


class Parameters:
    def __init__(self, **values):
        for name, _bits, _signed, reset in model.LANE_FIELDS:
            setattr(self, name.lower(), values.get(name, reset))


def frame_state(tiles_x, tiles_y, lane_values, alpha=0, steady=0, fading=0, step=64):
    block = model.Block()
    block.apb_write(model.ADDRESS_FRAME_SIZE, (tiles_x - 1) | (tiles_y - 1) << 16, 0xF)
    block.apb_write(model.ADDRESS_ALPHA_STEP, step, 0xF)
    for lane in range(2):
        for index, word in enumerate(model.lane_register_values(lane_values[lane])):
            assert not block.apb_write(0x040 + 0x040 * lane + 4 * index, word, 0xF)
    block.apb_write(model.ADDRESS_COMMIT, 1, 0xF)
    state = block.frame_start()
    state.alpha = alpha
    state.steady = steady
    state.fading = fading
    state.running = [True, True] if fading else [steady == 0, steady == 1]
    return state


def lane_values(**values):
    result = {name: reset for name, _bits, _signed, reset in model.LANE_FIELDS}
    result.update(values)
    return result


# ----------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------

def test_coefficients():
    for taps in model.TAP_CHOICES:
        table = coefficients.TABLES[taps]
        assert len(table) == 32
        for phase, row in enumerate(table):
            assert sum(row) == 64, (taps, phase, row)
            assert all(-128 <= weight <= 127 for weight in row)
    assert coefficients.TABLES[4][0] == [0, 64, 0, 0]
    assert coefficients.TABLES[4][16] == [-4, 36, 36, -4]
    assert coefficients.TABLES[3][0] == [32, 32, 0]
    assert coefficients.TABLES[2][8] == [48, 16]


# ----------------------------------------------------------------------
# Identity transform
# ----------------------------------------------------------------------

def test_identity():
    offset_x = 20
    offset_y = 12
    values = lane_values(TX=offset_x << 12, TY=offset_y << 12)
    scene = model.Scene(0)
    for taps in model.TAP_CHOICES:
        state = frame_state(2, 1, [values, values])
        result = model.render_frame(state, [scene, model.Scene(1)], taps)
        assert result.clamped_luma == 0 and result.clamped_chroma == 0
        assert result.tiles[1] == []
        for index, (data, last, user) in enumerate(result.beats):
            tile_x, within = divmod(index, model.TILE_BEATS)
            r, c = divmod(within, model.TILE_WIDTH)
            u = model.TILE_WIDTH * tile_x + c
            x = u + offset_x
            y = r + offset_y
            if taps == 3:
                block = [scene.luma(x + dx, y + dy) for dx in (-1, 0) for dy in (-1, 0)]
                luma = (sum(block) + 2) >> 2
            else:
                luma = scene.luma(x, y)
            assert data & 0x3FF == luma, (taps, u, r, data & 0x3FF, luma)
            chroma = 0
            if r % 2 == 0:
                chroma = scene.chroma(((u & ~1) + offset_x) >> 1, y >> 1, u & 1)
            assert data >> 16 == chroma, (taps, u, r, data >> 16, chroma)
            assert last == int(within == model.TILE_BEATS - 1)
            assert user == int(index == 0)


# ----------------------------------------------------------------------
# R-squared
# ----------------------------------------------------------------------

def test_r2n():
    p = Parameters(A00=4096, A11=4096, TX=100 << 12, TY=50 << 12, CX=90 << 12, CY=47 << 12, RSHIFT=2)
    _xs, _ys, r2n, r4 = model.source_position(p, 0, 0, 0)
    assert (r2n, r4) == (6976, 742)
    _xs, _ys, r2n, _r4 = model.source_position(p, 5, 0, 0)
    assert r2n == 14976

    # Coarse slope drops the low 8 bits of A00
    p = Parameters(A00=4300, A11=4096, TX=100 << 12, TY=50 << 12, CX=90 << 12, CY=47 << 12, RSHIFT=4)
    _xs, _ys, r2n, r4 = model.source_position(p, 50, 0, 48)
    assert (r2n, r4) == (62394, 59402)

    # Flooring shift and saturation
    p = Parameters(CX=1, CY=0)
    assert model.source_position(p, 0, 0, 0)[2] == 1
    p = Parameters(TX=4000 << 12, TY=4000 << 12)
    assert model.source_position(p, 0, 0, 0)[2] == 65535

    # Identity radial factor at the centre, position exact
    p = Parameters(TX=7 << 12, TY=3 << 12, CX=7 << 12, CY=3 << 12, K1=-20000, K2=5000)
    assert model.source_position(p, 0, 0, 0) == (7 << 12, 3 << 12, 0, 0)


# ----------------------------------------------------------------------
# Shading and blend
# ----------------------------------------------------------------------

def test_shading():
    p = Parameters(G1=0, G2=0)
    gain = model.shading_gain(p, 60000, 50000)
    assert gain == 16384
    for value in (0, 1, 511, 512, 513, 1023):
        assert model.shade_luma(value, gain) == value
        assert model.shade_chroma(value, gain) == value
    assert model.shade_luma(1000, 32768) == 1023
    assert model.shade_chroma(1000, 65535) == 1023
    assert model.shade_chroma(10, 65535) == 0
    p = Parameters(G1=32767, G2=32767)
    assert model.shading_gain(p, 65535, 65534) == 65535


def test_blend():
    for steady in range(0, 1024, 31):
        for incoming in range(0, 1024, 37):
            assert model.blend(steady, incoming, 0) == steady
            assert model.blend(steady, incoming, 256) == incoming
    assert model.blend(0, 1023, 128) == 512
    assert model.blend(1023, 1023, 77) == 1023

    # A = 0 keeps the steady lane whatever the other lane holds
    values = [lane_values(TX=20 << 12, TY=12 << 12), lane_values(A00=5000, TX=70 << 12, TY=40 << 12)]
    steady = model.render_frame(frame_state(1, 1, values), [model.Scene(0), model.Scene(1)], 4)
    faded = model.render_frame(frame_state(1, 1, values, alpha=0, fading=1), [model.Scene(0), model.Scene(1)], 4)
    assert steady.beats == faded.beats
    full = model.render_frame(frame_state(1, 1, values, alpha=256, fading=1), [model.Scene(0), model.Scene(1)], 4)
    other = model.render_frame(frame_state(1, 1, values, steady=1), [model.Scene(0), model.Scene(1)], 4)
    assert full.beats == other.beats


# ----------------------------------------------------------------------
# Chroma pair rule
# ----------------------------------------------------------------------

def test_pair_rule():
    values = lane_values(A00=5100, A10=400, A11=4600, TX=(60 << 12) + 1111, TY=(30 << 12) + 2222,
                         CX=40 << 12, CY=20 << 12, K1=-3000, G1=30000, G2=-9000, RSHIFT=5)
    state = frame_state(1, 1, [values, values])
    p = state.parameters[0]
    positions = model.tile_positions(p, 0, 0)
    tile = model.choose_source_tile(positions, 4, model.Scene(0))
    lane = model.LaneTileResult(p, tile, positions, 4, coefficients.TABLES[4])
    differs = 0
    for r in range(0, model.TILE_HEIGHT, 2):
        for c in range(model.TILE_WIDTH):
            even = positions[r][c & ~1]
            gain = model.shading_gain(p, even[2], even[3])
            value, _clamped = model.chroma_sample(tile, even[0], even[1], c & 1)
            assert lane.chroma[r][c] == model.shade_chroma(value, gain), (r, c)
            if c & 1:
                own = positions[r][c]
                own_value, _clamped = model.chroma_sample(tile, own[0], own[1], 1)
                differs += model.shade_chroma(own_value, model.shading_gain(p, own[2], own[3])) != lane.chroma[r][c]
    assert differs > 100, differs
    for r in range(1, model.TILE_HEIGHT, 2):
        assert lane.chroma[r] is None


# ----------------------------------------------------------------------
# Chroma row pair moves
# ----------------------------------------------------------------------

class PairTile:
    y0 = 10
    height = 40


def test_pair_moves():
    # Row pair of each column pair along one even row
    pairs = [4, 4, 5, 4, 4, 4, 4, 3, 4, 4, 5, 5, 5, 6, 6, 6, 7, 6, 6, 6, 5, 5, 6, 6]
    even_row = []
    for c in range(model.TILE_WIDTH):
        ys = ((PairTile.y0 + 2 * pairs[c // 2]) << 12) + 300 * (c % 2) + 17
        if c % 2:
            ys += 3 << 12
        even_row.append((c << 12, ys, 0, 0))
    odd_row = [(xs, ys + 100, r2n, r4) for xs, ys, r2n, r4 in even_row]
    assert model.chroma_pair_rows(PairTile, [even_row, odd_row]) == [pairs]

    steps = model.TransformStatistics()
    steps.add_tile([even_row, odd_row], PairTile)
    assert steps.step_x == (4096, 4096)
    assert steps.step_row == (100, 100)
    assert (steps.rows, steps.changes) == (1, 10)
    assert steps.returns == [2, 2]
    assert steps.quick_returns == [2, 1]
    assert (steps.third_moves, steps.third_spacing) == (6, 6)

    # Windows outside the tile clamp the pair
    low = [(0, (PairTile.y0 - 3) << 12, 0, 0)] * 2
    high = [(0, (PairTile.y0 + 45) << 12, 0, 0)] * 2
    assert model.chroma_pair_rows(PairTile, [low + high]) == [[0, PairTile.height // 2 - 2]]

    # Merged statistics add up and keep the least spacing
    total = model.TransformStatistics()
    total.merge(steps)
    total.merge(steps)
    assert (total.changes, total.returns, total.quick_returns) == (20, [4, 4], [4, 2])
    assert total.third_spacing == 6 and total.step_y == steps.step_y


# ----------------------------------------------------------------------
# Source tiles
# ----------------------------------------------------------------------

def unpack(beats):
    header = beats[0][0]
    x0 = header & 0x1FFF
    y0 = header >> 16 & 0x1FFF
    width = header >> 32 & 0x7F
    height = header >> 40 & 0x3F
    first = header >> 48 & 1
    words = [data for data, _last, _user in beats[1:]]
    per_row = width // 8
    luma = []
    for row in range(height):
        pixels = []
        for word in words[row * per_row:(row + 1) * per_row]:
            pixels.extend(word >> (16 * index) & 0x3FF for index in range(8))
        luma.append(pixels)
    cb = []
    cr = []
    for row in range(height // 2):
        start = (height + row) * per_row
        cb_row = []
        cr_row = []
        for word in words[start:start + per_row]:
            cb_row.extend(word >> (32 * index) & 0x3FF for index in range(4))
            cr_row.extend(word >> (32 * index + 16) & 0x3FF for index in range(4))
        cb.append(cb_row)
        cr.append(cr_row)
    return x0, y0, width, height, first, luma, cb, cr


def test_source_tile():
    import random
    values = lane_values(A00=5202, A10=512, A11=4915, TX=300 << 12, TY=60 << 12, CX=295 << 12, CY=56 << 12,
                         K1=-600, K2=150)
    state = frame_state(1, 1, [values, values])
    positions = model.tile_positions(state.parameters[0], 0, 0)
    tile = model.choose_source_tile(positions, 4, model.Scene(1))
    assert tile.covered == (True, True)
    assert tile.x0 % 2 == 0 and tile.y0 % 2 == 0
    assert tile.width % 8 == 0 and tile.height % 4 == 0
    for first in (0, 1):
        for filler in (None, random.Random(3)):
            beats = tile.pack(first, filler)
            assert len(beats) == tile.beats == 1 + (tile.height * 3 // 2) * (tile.width // 8)
            assert [user for _data, _last, user in beats] == [1] + [0] * (len(beats) - 1)
            assert [last for _data, last, _user in beats] == [0] * (len(beats) - 1) + [1]
            unpacked = unpack(beats)
            assert unpacked[:5] == (tile.x0, tile.y0, tile.width, tile.height, first)
            assert unpacked[5:] == (tile.luma, tile.cb, tile.cr)

    # Spans that cannot fit: size at the limit, luma kept, origin not negative
    origin, size, covered = model.fit_axis(10, 70, 9, 75, 8, 8, 64)
    assert (size, covered) == (64, False) and origin <= 10 and origin + 64 > 70 and origin % 2 == 0
    assert model.fit_axis(-1, 50, -1, 50, 8, 8, 64) == (0, 56, True)
    assert model.fit_axis(-30, 60, -30, 60, 4, 4, 40)[0] == 0


# ----------------------------------------------------------------------
# Registers and sequencer
# ----------------------------------------------------------------------

def test_registers():
    block = model.Block()
    assert block.apb_read(0x000) == (0x5A435201, False)
    assert block.apb_read(0x004) == (0x20, False)
    assert block.apb_read(0x010) == (0x40, False)
    assert block.apb_read(0x040) == (0x1000, False)
    assert block.apb_read(0x08C) == (0x1000, False)
    assert block.apb_read(0x0AC) == (0, False)
    for address in (0x014, 0x03C, 0x074, 0x07C, 0x0B4, 0xFFC):
        assert block.apb_read(address) == (0, True)
        assert block.apb_write(address, 1, 0xF)
    assert block.apb_write(0x000, 0, 0xF) and block.apb_write(0x004, 0, 0xF)

    assert not block.apb_write(0x041, 0xFFFFFFFF, 0x2)
    assert block.apb_read(0x040) == (0x7F00, False)
    assert not block.apb_write(0x070, 0xFF, 0xF)
    assert block.apb_read(0x070) == (0x1F, False)

    assert not block.apb_write(0x008, 1, 0xE)
    assert block.apb_read(0x008) == (0, False)
    assert not block.apb_write(0x008, 1, 0x1)
    assert block.apb_read(0x004)[0] & 0x8
    assert block.apb_write(0x040, 0, 0xF)
    assert block.apb_read(0x040) == (0x7F00, False)
    block.frame_start()
    assert block.apb_read(0x008) == (0, False)
    assert block.active[0x040] == 0x7F00

    block.core_reset()
    assert block.apb_read(0x040) == (0x1000, False)
    assert block.active[0x040] == 0x1000


def test_sequencer():
    block = model.Block()
    block.apb_write(model.ADDRESS_ALPHA_STEP, 128, 0xF)
    block.apb_write(model.ADDRESS_COMMIT, 1, 0xF)
    assert block.frame_start().running == [True, False]
    block.handoff()
    assert block.lane_on(1)
    trace = []
    for frame in range(8):
        if frame == 3:
            block.handoff()
        state = block.frame_start()
        trace.append((state.steady, state.fading, state.alpha, block.armed, state.running))
    assert trace == [
        (0, 1, 128, 0, [True, True]),
        (0, 1, 256, 0, [True, True]),
        (1, 0, 0, 0, [False, True]),
        (1, 1, 128, 0, [True, True]),
        (1, 1, 256, 0, [True, True]),
        (0, 0, 0, 0, [True, False]),
        (0, 0, 0, 0, [True, False]),
        (0, 0, 0, 0, [True, False]),
    ]

    # Handoff during a fade reverses it at the flip
    block = model.Block()
    block.handoff()
    block.frame_start()
    block.handoff()
    assert block.frame_start().alpha == 128
    assert block.armed == 1
    state = block.frame_start()
    assert (state.steady, state.fading, state.alpha, block.armed) == (0, 1, 192, 1)
    state = block.frame_start()
    assert (state.steady, state.fading, state.alpha, block.armed) == (0, 1, 256, 1)
    state = block.frame_start()
    assert (state.steady, state.fading, state.alpha, block.armed, state.running) == (1, 1, 64, 0, [True, True])


TESTS = (
    test_coefficients,
    test_identity,
    test_r2n,
    test_shading,
    test_blend,
    test_pair_rule,
    test_pair_moves,
    test_source_tile,
    test_registers,
    test_sequencer,
)


def main():
    for test in TESTS:
        test()
        print("test_model: %s passed" % test.__name__)
    print("test_model: PASS, %d tests" % len(TESTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
