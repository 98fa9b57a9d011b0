#!/usr/bin/env python3
# ----------------------------------------------------------------------
# framing_model.py
# Release 1.1 framing judge and FRAMING_ERROR register
# ----------------------------------------------------------------------
"""Release 1.1 model of the framing-error register.

Release 1.0 ignores tlast on the source streams and answers 0x014 with
pslverr. Release 1.1 judges every beat that a lane takes from its stream
and records a malformed tile in a sticky bit per lane at 0x014. The tile
writer itself behaves as in 1.0, so the output image is the same.

The judge follows each lane's stream in order. A lane takes its beats
while it runs. A gated lane takes nothing, and once it runs again it
aligns, discarding beats until a header with FIRST set. A core reset
clears both bits and makes both lanes align.

The vectors hold the register's value only at APB accesses between
frames, while a lane may still be taking the first tile of the next frame.
FramingStreams refuses a run in which a read could give either of two
values.
"""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zcr_model as model  # noqa: E402

ADDRESS_FRAMING = 0x014
FRAMING_MASK = 0x3
FIRST_BIT = 48


# ======================================================================
# Judge
# ======================================================================

def tile_beats(header):
    """Beats of a tile from its header, with W and H limited as the writer takes them"""
    width = model.clip((header >> 32 & 0x7F) & ~7, model.SOURCE_WIDTH_MIN, model.SOURCE_WIDTH_MAX)
    height = model.clip((header >> 40 & 0x3F) & ~3, model.SOURCE_HEIGHT_MIN, model.SOURCE_HEIGHT_MAX)
    return 1 + (height + height // 2) * (width // 8)


def is_first_header(beat):
    data, _last, user = beat
    return bool(user) and bool(data >> FIRST_BIT & 1)


class LaneJudge:
    """Framing judge of one lane

    remaining counts the beats still due in the tile in progress, 0
    outside a tile.
    """

    def __init__(self):
        self.align()

    def align(self):
        self.aligning = True
        self.remaining = 0

    def take(self, beat):
        """None for a beat discarded while aligning, else whether it is a framing error"""
        data, last, user = beat
        if self.aligning:
            if not is_first_header(beat):
                return None
            self.aligning = False

        # Header: tlast high, or the tile in progress abandoned
        if user:
            error = bool(last) or self.remaining > 0
            self.remaining = tile_beats(data) - 1
            return error

        # Data beat outside a tile
        if self.remaining == 0:
            return bool(last)

        # Data beat in a tile
        self.remaining -= 1
        return bool(last) != (self.remaining == 0)


# ======================================================================
# Registers
# ======================================================================

class Block(model.Block):
    """Release 1.1 register file: the 1.0 map plus FRAMING_ERROR

    FRAMING_ERROR is not a shadow register, so COMMIT_PENDING does not
    refuse its writes.
    """

    def __init__(self):
        self.framing_accessed = False
        super().__init__()

    def core_reset(self):
        super().core_reset()
        self.framing = 0

    def framing_error(self, lane):
        self.framing |= 1 << lane

    def apb_read(self, address):
        if address & 0xFFC == ADDRESS_FRAMING:
            self.framing_accessed = True
            return self.framing, False
        return super().apb_read(address)

    def apb_write(self, address, data, strobes):
        if address & 0xFFC == ADDRESS_FRAMING:
            self.framing_accessed = True
            if strobes & 1:
                self.framing &= ~data & FRAMING_MASK
            return False
        return super().apb_write(address, data, strobes)


# ======================================================================
# Stream edits
# ======================================================================

class Edit:
    """A change to one tile of a lane's next frame

    name is one of:
      data_last    tlast high on data beat `beat` of the tile (kind 1)
      header_last  tlast high on the header (kind 1, with truncated also kind 3)
      last_low     tlast low on the counted last beat (kind 2)
      truncated    the header and `beat` - 1 data beats of the tile sent just
                   before it (kind 3 on the full tile's header)
      outside      a data beat with tlast `last` just before the header
                   (kind 1 when tlast is high, no error when low)
      tail         after the frame's last tile, the tile's header without
                   FIRST and `beat` data beats, every beat with tlast high
    """

    NAMES = ("data_last", "header_last", "last_low", "truncated", "outside", "tail")

    def __init__(self, name, tile, beat=1, last=1):
        assert name in self.NAMES, name
        self.name = name
        self.tile = tile
        self.beat = beat
        self.last = last


def apply_edits(tiles, beats, edits):
    """Beats of one lane's frame with the edits applied, and the end of its early part

    A lane holds two tiles, so between frames it may take the next
    frame's beats up to the first header that needs a third buffer.
    """
    parts = []
    start = 0
    for tile in tiles:
        parts.append([list(beat) for beat in beats[start:start + tile.beats]])
        start += tile.beats
    assert start == len(beats)
    before = [[] for _tile in tiles]
    tail = []

    for edit in edits:
        assert 0 <= edit.tile < len(tiles), (edit.name, edit.tile, len(tiles))
        part = parts[edit.tile]
        if edit.name == "data_last":
            assert 1 <= edit.beat < len(part) - 1
            part[edit.beat][1] = 1
        elif edit.name == "header_last":
            part[0][1] = 1
        elif edit.name == "last_low":
            part[-1][1] = 0
        elif edit.name == "truncated":
            assert edit.tile > 0, "a truncated copy of a FIRST tile would count as a frame of its own"
            assert 1 <= edit.beat < len(part) - 1
            before[edit.tile].extend([data, 0, user] for data, _last, user in part[:edit.beat])
        elif edit.name == "outside":
            before[edit.tile].append([part[1][0], edit.last, 0])
        else:
            header = part[0][0] & ~(1 << FIRST_BIT)
            tail.append([header, 1, 1])
            tail.extend([data, 1, 0] for data, _last, _user in part[1:1 + edit.beat])

    result = []
    early_end = None
    for index, part in enumerate(parts):
        if index == 2:
            early_end = len(result) + next(number for number, beat in enumerate(before[index] + part) if beat[2])
        result.extend(before[index])
        result.extend(part)
    if early_end is None:
        early_end = len(result)
    result.extend(tail)
    return [tuple(beat) for beat in result], early_end


# ======================================================================
# Lanes against their streams
# ======================================================================

class FramingStreams:
    """Which beats of a run's streams each lane takes, and the register they give

    Rules on the run, each an assertion:
    - A framing access between frames, or the bench's read after a core
      reset, may meet a running lane still taking the next frame's first
      two tiles, one per buffer. Those beats hold no framing error.
    - A lane gated at a frame start may take the beats that follow its
      last tile before the gate closes. Judged so, they hold no framing
      error, since the model counts them as discarded at the realignment.
    """

    def __init__(self, block, streams):
        self.block = block
        self.streams = streams
        self.judges = [LaneJudge(), LaneJudge()]
        self.on = [True, False]
        self.taken = [0, 0]
        self.gate_judge = [None, None]
        self.exposed = [False, False]
        self.edits = [[], []]
        self.early_end = [None, None]
        self.errors = [0, 0]
        self.discarded = [0, 0]

    def queue(self, lane, edit):
        self.edits[lane].append(edit)

    def shape(self, lane, tiles, beats):
        """One running lane's beats of a frame, with its queued edits"""
        shaped, early_end = apply_edits(tiles, beats, self.edits[lane])
        self.edits[lane] = []
        self.early_end[lane] = len(self.streams[lane]) + early_end
        return shaped

    def take(self, lane):
        errors = []
        stream = self.streams[lane]
        judge = self.judges[lane]
        while self.taken[lane] < len(stream):
            verdict = judge.take(stream[self.taken[lane]])
            if verdict is None:
                self.discarded[lane] += 1
            elif verdict:
                errors.append(self.taken[lane])
                self.errors[lane] += 1
                self.block.framing_error(lane)
            self.taken[lane] += 1
        return errors

    def ungate(self, lane, where):
        gated = self.gate_judge[lane]
        if gated is not None:
            stream = self.streams[lane]
            for position in range(self.taken[lane], len(stream)):
                if is_first_header(stream[position]):
                    break
                assert not gated.take(stream[position]), (where, "lane %d" % lane,
                                                          "error in beats the lane may take before its gate",
                                                          position)
        self.gate_judge[lane] = None
        self.judges[lane].align()
        self.on[lane] = True

    def frame(self, running, where):
        """After a frame's beats are in the streams: gates, realignments and what the lanes take"""
        exposed = [self.on[lane] and (self.exposed[lane] or self.block.framing_accessed) for lane in range(2)]
        self.block.framing_accessed = False
        self.exposed = [False, False]
        for lane in range(2):
            if running[lane] and not self.on[lane]:
                self.ungate(lane, where)
            elif not running[lane] and self.on[lane]:
                self.on[lane] = False
                self.gate_judge[lane] = copy.deepcopy(self.judges[lane])
            assert not self.edits[lane], (where, "lane %d does not run but has edits" % lane)
        for lane in range(2):
            start = self.taken[lane]
            if not self.on[lane]:
                continue
            errors = self.take(lane)
            if exposed[lane] and running[lane]:
                early = [position for position in errors if start <= position < self.early_end[lane]]
                assert not early, (where, "lane %d" % lane, "error in the first two tiles after a framing access",
                                   early)

    def core_reset(self, where):
        assert not self.block.framing_accessed, (where, "framing access between the last frame and a core reset,"
                                                 " which the bench makes after the reset")
        if not self.on[0]:
            self.ungate(0, where)
        self.judges[0].align()
        self.judges[1].align()
        self.on = [True, False]
        self.gate_judge = [None, None]
        self.exposed = [True, False]

    def finish(self, where):
        for lane in range(2):
            assert not self.edits[lane], (where, "lane %d has edits after the last frame" % lane)
