#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_framing_model.py
# Self-test of the release 1.1 framing model
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import framing_model as framing  # noqa: E402
import zcr_model as model  # noqa: E402


class Scene:
    camera = 0

    def luma(self, x, y):
        return (x + y) & 1023

    def chroma(self, i, j, component):
        return (i * 3 + j + component) & 1023


def tile(width=8, height=4):
    return model.SourceTile(0, 0, width, height, Scene())


def verdicts(beats):
    judge = framing.LaneJudge()
    return [judge.take(beat) for beat in beats]


def test_tile_beats():
    for width, height in ((8, 4), (64, 40), (24, 12)):
        source = tile(width, height)
        assert framing.tile_beats(source.header(True)) == source.beats
    # W and H limited as the writer takes them
    assert framing.tile_beats(127 << 32 | 63 << 40) == 481
    assert framing.tile_beats(0) == 7


def test_well_formed():
    beats = tile().pack(True) + tile().pack(False) + tile(16, 8).pack(False)
    assert verdicts(beats) == [False] * len(beats)


def test_alignment():
    # Beats before the first FIRST header are discarded, malformed or not
    stray = [(data, 1, user) for data, _last, user in tile().pack(False)]
    beats = stray + tile().pack(True)
    result = verdicts(beats)
    assert result[:len(stray)] == [None] * len(stray)
    assert result[len(stray):] == [False] * 7

    # The FIRST header that ends the alignment is judged
    data, _last, user = tile().pack(True)[0]
    assert verdicts([(data, 1, user)]) == [True]


def test_kinds():
    first = tile().pack(True)

    # Kind 1 on a data beat, a header, and a data beat outside a tile
    beats = list(first)
    beats[3] = (beats[3][0], 1, 0)
    assert verdicts(beats) == [False, False, False, True, False, False, False]
    second = tile().pack(False)
    assert verdicts(first + [(second[0][0], 1, 1)] + second[1:]) == [False] * 7 + [True] + [False] * 6
    assert verdicts(first + [(5, 1, 0)] + second) == [False] * 7 + [True] + [False] * 7

    # A data beat outside a tile with tlast low is no error
    assert verdicts(first + [(5, 0, 0)] + second) == [False] * 15

    # Kind 2
    beats = list(first)
    beats[-1] = (beats[-1][0], 0, 0)
    assert verdicts(beats + second) == [False] * 6 + [True] + [False] * 7

    # Kind 3, and kind 1 with kind 3 on one header
    partial = [(data, 0, user) for data, _last, user in second[:3]]
    assert verdicts(first + partial + second) == [False] * 10 + [True] + [False] * 6
    header = (second[0][0], 1, 1)
    assert verdicts(first + partial + [header] + second[1:]) == [False] * 10 + [True] + [False] * 6


def test_register():
    block = framing.Block()
    block.framing_error(0)
    block.framing_error(1)
    assert block.apb_read(framing.ADDRESS_FRAMING) == (3, False)
    assert not block.apb_write(framing.ADDRESS_FRAMING, 0xFFFFFFFF, 0xE)
    assert not block.apb_write(framing.ADDRESS_FRAMING, 0xFFFFFFFC, 0xF)
    assert block.apb_read(framing.ADDRESS_FRAMING | 3) == (3, False)
    assert not block.apb_write(framing.ADDRESS_FRAMING, 1, 0x1)
    assert block.apb_read(framing.ADDRESS_FRAMING) == (2, False)

    # Served while a commit is pending, unlike a shadow register
    block.apb_write(model.ADDRESS_COMMIT, 1, 0xF)
    assert block.apb_write(model.ADDRESS_FRAME_SIZE, 0, 0xF)
    assert not block.apb_write(framing.ADDRESS_FRAMING, 2, 0xF)
    assert block.apb_read(framing.ADDRESS_FRAMING) == (0, False)

    # Core reset clears, 0x018 is the first unused offset
    block.framing_error(1)
    block.core_reset()
    assert block.apb_read(framing.ADDRESS_FRAMING) == (0, False)
    assert block.apb_read(0x018) == (0, True)
    assert model.Block().apb_read(framing.ADDRESS_FRAMING) == (0, True)


def test_streams():
    block = framing.Block()
    streams = [[], []]
    run = framing.FramingStreams(block, streams)
    tiles = [tile(), tile(16, 8)]
    beats = model.pack_frame_tiles(tiles)

    # An edit on the second tile is judged once the frame is in
    run.queue(0, framing.Edit("last_low", 1))
    streams[0].extend(run.shape(0, tiles, beats))
    run.frame([True, False], "frame 0")
    assert block.framing == 1

    # After a framing access an error in the next frame's early part is refused
    block.apb_read(framing.ADDRESS_FRAMING)
    run.queue(0, framing.Edit("data_last", 1, beat=2))
    streams[0].extend(run.shape(0, tiles, beats))
    try:
        run.frame([True, False], "frame 1")
        refused = False
    except AssertionError:
        refused = True
    assert refused

    # A core reset clears the bits and the lane aligns on the next FIRST
    block.core_reset()
    run.core_reset("reset")
    assert block.framing == 0
    streams[0].extend([(7, 1, 0)] + run.shape(0, tiles, beats))
    run.frame([True, False], "frame 2")
    assert block.framing == 0


TESTS = (
    test_tile_beats,
    test_well_formed,
    test_alignment,
    test_kinds,
    test_register,
    test_streams,
)


def main():
    for test in TESTS:
        test()
        print("test_framing_model: %s passed" % test.__name__)
    print("test_framing_model: PASS, %d tests" % len(TESTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
