..
   ----------------------------------------------------------------------
   plan.rst
   Yerington-ZCR specification and implementation plan
   ----------------------------------------------------------------------

=================================
Yerington-ZCR block specification
=================================

1. Design
=========

Yerington-ZCR resamples the crop of two phone cameras onto one output grid
during a zoom handoff. Each camera feeds a lane of its own. A lane stores source
tiles in five single-port SRAMs, maps every output position through the frame's
affine and radial model, filters a luma window and a 2x2 chroma window, and
applies a residual shading gain. A blender cross-fades the two lanes. In steady
state only the steady lane runs and the other lane's clock is gated.

The block is one flat level, ``zcr``, with ten ``fakeram_256x128`` macros. It
has two clocks, ``core_clk`` and ``pclk`` (section 7.1), and two sign-off modes,
``func`` and ``shift``. The ports, registers and the rules seen at them are given
in the interface specification. This document gives the function, the
arithmetic, the pipeline, the memories, the clocks and resets, and the
floorplan.

The RTL was frozen at commit 6cadeb8. One change followed at commit 39ee026: the
chroma reader holds three chroma rows instead of two (section 6.1), because a
radial model turns the source y round along almost every output row, and where
y stays close to a chroma row boundary the row pair can change and change back
at every pixel pair. The two-row reader read the row that it had just left again
on each return, fell behind and delivered wrong chroma. The layout was built
again from that RTL in the fixed outline of section 9.

Releases 1.0 and 1.1 ran ``core_clk`` at 1.05 GHz. Release 1.2 is a faster
speed grade of the same block, with release 1.1's RTL and a shorter clock period
(section 15). Release 1.1 added the framing-error register (section 14).
Release 1.3 added the compact derivative (section 16), and release 1.4 gates each
SRAM bank's clock by its accesses, with the ports unchanged (section 17). A third
product, ``zcr_sram64``, builds the block of release 1.4 from twenty
``fakeram_256x64`` macros, two to a bank, in the main line's outline and pins
(section 18). Release 1.6 gates the outgoing lane at rule 1 also when a handoff
waits for the rules (section 8.3), and lays out all three products again.
Release 1.7 lowers the source ready ports at the edge at which the core reset
asserts (section 7.2), and lays out all three products again. Release 1.8 lets
one flop of each reset synchronizer sample the asynchronous stage, so that every
flop acting on a reset takes it at the same edge (section 7.2), and lays out all
three products again.

The parameter ``LUMA_TAPS`` sets the luma taps per axis. It takes 2, 3 or 4,
and elaboration fails for any other value. Section 12 records the chosen value.

2. Units
========

The units are listed below. Each is one SystemVerilog module.

=========================  ======  ================================================
Module                     Copies  Function
=========================  ======  ================================================
``tile_writer``            2       Accepts a source stream, builds SRAM words with
                                   their overlap, writes them in free bank cycles
``coordinate_generator``   2       Affine step, r-squared by forward differences,
                                   radial factor, source position
``window_reader``          2       Bank addresses, read decision, held words,
                                   window alignment in the read cycle, chroma reads
``luma_filter``            2       Separable polyphase filter, 32 phases
``chroma_filter``          2       Bilinear Cb and Cr, 32 phases
``shading_gain``           2       Radial gain on luma and on chroma about mid-scale
``lane``                   2       The six units above, five SRAM wrappers and the
                                   lane clock gate
``blender``                1       Cross-fade of steady and incoming lane
``output_stream``          1       36-entry credit FIFO, AXI4-Stream output
``frame_sequencer``        1       Output positions, frame start, lane modes, alpha
``apb_bridge``             1       APB4 slave in ``pclk``, handshake into ``core_clk``
``register_file``          1       Shadow bank, commit, status, register bus
``sram_256x128``           10      Wrapper of ``fakeram_256x128``
``clock_gate``             3+      Wrapper of ``ICGx1_ASAP7_75t_R``
``synchronizer``           3       Two-flop level synchronizer
``reset_synchronizer``     2       Reset synchronizer with a timed output stage
=========================  ======  ================================================

3. Frame and tile order
=======================

An output frame is ``TILES_X`` by ``TILES_Y`` output tiles of 48 by 24 pixels
(section 2 of the interface specification gives the register fields). The frame
sequencer issues output positions (u, v) in tile raster order, and within a tile
in pixel raster order. For tile (tx, ty), row r (0 to 23) and column c (0 to 47)
the position is u = 48 tx + c and v = 24 ty + r. The output beats leave in the
same order.

Each active lane consumes one source tile per output tile, in order. Source tile
n of a frame is used for output tile n of that frame only. A source tile carries
its origin (X0, Y0) in source pixels and its size (W, H). The fetch engine
chooses them so that every window of the output tile falls inside the tile.
Where a window would reach outside, its start is clamped to the tile edge and its
phase is kept (section 4.4).

4. Arithmetic
=============

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic
(flooring) right shift, ``>>`` a logical one, and ``clip(x, a, b)`` limits x to
the range [a, b]. The reference model (model/zcr_model.py) implements exactly
these formulas.

4.1 Registers used
------------------

Each lane L has its own active copy of the parameters below. Their widths and
fields are in the interface specification.

=========  ===========================  ======================================
Name       Format                       Meaning
=========  ===========================  ======================================
A00, A01   signed 15 bits, Q2.12        Affine matrix, first row
A10, A11   signed 15 bits, Q2.12        Affine matrix, second row
TX, TY     signed 26 bits, Q13.12       Affine offset
CX, CY     signed 26 bits, Q13.12       Optical centre in source pixels
K1, K2     signed 16 bits               Radial distortion coefficients
G1, G2     signed 16 bits               Shading gain coefficients
RSHIFT     unsigned 5 bits              Normalization of r-squared
=========  ===========================  ======================================

4.2 Affine position
-------------------

For position (u, v)::

    xa = A00 * u + A01 * v + TX
    ya = A10 * u + A11 * v + TY
    dx = wrap26(xa - CX)
    dy = wrap26(ya - CY)

``wrap26`` keeps the low 26 bits as a signed number. Positions more than 8192
source pixels from the centre therefore wrap, and the fetch engine never asks
for them.

4.3 R-squared and radial factor
-------------------------------

R-squared is computed on a coarse copy of the offset that is exactly linear
along each row of an output tile, so that the hardware can keep it by forward
differences. Let u0 be the first column of the position's output tile::

    dxq = ((A00 * u0 + A01 * v + TX - CX) >>> 8) + (u - u0) * (A00 >>> 8)
    dyq = ((A10 * u0 + A11 * v + TY - CY) >>> 8) + (u - u0) * (A10 >>> 8)
    r2  = dxq * dxq + dyq * dyq
    r2n = min(r2 >> RSHIFT, 65535)
    r4  = (r2n * r2n) >> 16

Note that the subtraction in ``dxq`` is not wrapped. ``dxq`` and ``dyq`` are in
1/16 source pixel. A row of 48 pixels drifts from the exact offset by at most
47/16 pixel, which the radial models do not resolve.

The radial factor and the source position are::

    f  = clip(16384 + ((K1 * r2n + K2 * r4) >>> 16), 0, 65535)
    xs = CX + ((f * dx) >>> 14)
    ys = CY + ((f * dy) >>> 14)

``f`` is unsigned Q2.14. ``xs`` and ``ys`` are signed Q.12 source positions.

4.4 Luma window and filter
--------------------------

With tile origin (X0, Y0), size (W, H) and T = ``LUMA_TAPS``::

    xt = xs - (X0 << 12)          yt = ys - (Y0 << 12)
    xi = xt >>> 12                yi = yt >>> 12
    px = (xt >> 7) & 31           py = (yt >> 7) & 31
    ws = clip(xi - B, 0, W - T)   ys0 = clip(yi - B, 0, H - T)

B is 1 for T = 3 and 4, and 0 for T = 2. The window is P[r][c] = luma(ys0 + r,
ws + c) for r and c from 0 to T - 1. With the coefficient table C of
section 4.5::

    h[r] = (sum over c of C[px][c] * P[r][c] + 8) >>> 4
    V    = sum over r of C[py][r] * h[r]
    Y    = clip((V + 128) >>> 8, 0, 1023)

``h[r]`` fits 14 signed bits for every table below.

4.5 Coefficient table
---------------------

C[p][i] is a signed 8-bit weight for phase p (0 to 31) and tap i, with
t = p / 32. Each row sums to exactly 64. The weights are, by taps:

- T = 4 (Catmull-Rom): w0 = (-t^3 + 2t^2 - t)/2, w1 = (3t^3 - 5t^2 + 2)/2,
  w2 = (-3t^3 + 4t^2 + t)/2, w3 = (t^3 - t^2)/2.
- T = 3 (quadratic B-spline): w0 = (1 - t)^2/2, w1 = (1 + 2t - 2t^2)/2,
  w2 = t^2/2.
- T = 2 (linear): w0 = 1 - t, w1 = t.

Each weight is rounded as round(64 w), half away from zero. The difference
between 64 and the row's sum is then added to the tap with the largest weight
(the lower index on a tie). model/coefficients.py computes the table and writes
rtl/filter_coefficients_pkg.sv.

4.6 Chroma
----------

Chroma exists on even output rows only. Cb and Cr of one column pair use one
chroma position, computed from the pair's even column ue = u & ~1. With
(xs, ys) the source position of (ue, v)::

    xc = (xs >>> 1) - (X0 << 11)       yc = (ys >>> 1) - (Y0 << 11)
    ci = xc >>> 12                     cj = yc >>> 12
    qx = (xc >> 7) & 31                qy = (yc >> 7) & 31
    cs = clip(ci, 0, W/2 - 2)          rs = clip(cj, 0, H/2 - 2)

Chroma sample i of a source row lies on luma column 2i. With S the component
(Cb for the even column, Cr for the odd one) and S[j][i] its sample in chroma
row j, column i::

    top = (32 - qx) * S[rs][cs]     + qx * S[rs][cs + 1]
    bot = (32 - qx) * S[rs + 1][cs] + qx * S[rs + 1][cs + 1]
    C   = ((32 - qy) * top + qy * bot + 512) >> 10

4.7 Shading gain
----------------

The gain uses the ``r2n`` and ``r4`` of section 4.3, of the position itself for
luma and of the pair's even column for chroma::

    g  = clip(16384 + ((G1 * r2n + G2 * r4) >>> 16), 0, 65535)
    Y' = min((Y * g + 8192) >> 14, 1023)
    C' = clip(512 + (((C - 512) * g + 8192) >>> 14), 0, 1023)

4.8 Blend
---------

With alpha A (0 to 256, 256 meaning 1.0), the steady lane's results (Ys, Cs)
and the incoming lane's (Yi, Ci)::

    Y = (Ys * (256 - A) + Yi * A + 128) >> 8
    C = (Cs * (256 - A) + Ci * A + 128) >> 8

With A = 0 the result is exactly the steady lane's, whatever the incoming lane
holds.

5. Pipeline
===========

Both lanes run in lockstep from one issue. The frame sequencer issues position
(u, v) to both coordinate generators in cycle 0, and only when every active lane
holds the complete source tile of the current output tile and the output FIFO
has a credit. Nothing downstream of the issue ever stalls.

The latency from issue to the beat on ``m_axis`` without back-pressure is given
below.

========================================================  ======  =====
Step                                                      Cycles  Ends
========================================================  ======  =====
Issue, affine step, r-squared update                      2       2
Radial factor                                             4       6
Distortion multiply and centre add                        3       9
Tile-relative address, phase, read decision, address      2       11
SRAM read and window alignment                            1       12
Horizontal taps, one filter per luma bank                 3       15
Vertical taps, rounding, clipping                         4       19
Shading gain                                              3       22
Cross-fade                                                3       25
FIFO bypass and output register                           1       26
========================================================  ======  =====

The latency is exactly 26 cycles. The 32-cycle limit leaves 6 cycles for later
timing repair. Every multiplier is registered at its inputs and outputs and
split into a partial-product stage and a final-add stage.

A credit is taken at issue and returned one cycle after its beat leaves the
port. Full rate needs at least latency plus two credits, so the FIFO and its
credits are 36 entries. With ``m_axis_tready`` high, every beat leaves exactly
26 cycles after its issue. Back-pressure leaves beats standing in the FIFO, and
the issue then stops when the credits run out.

The chroma path needs its window at the shading gain in cycle 20 like the luma
path. Its chroma address is known at cycle 11, which leaves the reads of a new
chroma word up to six cycles.

6. Memories
===========

Each lane has five ``fakeram_256x128`` banks behind the ``sram_256x128``
wrapper: four row-interleaved luma banks and one chroma bank. Together they
double-buffer a source tile of up to 64 by 40 luma pixels. Buffer 0 starts at
word 0 and buffer 1 at word 128.

===========  ================================  ============  ==========
Bank         Word                              Words a tile  Address
===========  ================================  ============  ==========
Luma b       pixels 8k to 8k+10 of luma row y  80            see below
(b = 0..3)   with y mod 4 = b, 110 bits
Chroma       samples 11k to 11k+11 of one      120           see below
             component of one chroma row,
             120 bits
===========  ================================  ============  ==========

The luma word of row y and index k (0 to 7) is at 128 buf + 8 (y >> 2) + k in
bank y mod 4, with pixel 8k + i in bits 10i + 9 to 10i. The chroma word of
chroma row j, component m (0 for Cb, 1 for Cr) and index k (0 to 2) is at
128 buf + 3 (2j + m) + k, with sample 11k + i in bits 10i + 9 to 10i. Pixels and
samples beyond the tile's width are written as 0 and never selected.

Any 4x4 luma window lies in one word of each of four banks, because its columns
j to j+3 (j = ws mod 8) fall within the word's 11 pixels and its four rows fall
in four different banks. A 2x2 chroma window of one component lies in the words
of rows rs and rs+1 at index cs / 11 (integer division), because columns c and
c+1 fall within one word's 12 samples.

6.1 Reads and writes
--------------------

Each luma bank keeps the last word that it read and that word's tag (buffer,
row, index). The window reader reads a bank only when the needed tag changes,
and aligns the window from the fresh ``rd_out`` or from the held word in the
read cycle. The held tags are cleared at every tile start.

The chroma bank alternates between Cb and Cr on every beat of an even row. The
chroma reader holds the current word and the next word (index + 1) of Cb and Cr
in three chroma rows, refills the next words ahead of use, and reads the words of
a new row or a new tile when the chroma address first needs them. Chroma row j
is held in row slot j mod 3. A window needs rows rs and rs + 1, so a change of
the row pair by one row reads one new row into the slot of the row two away, and
the row that was left stays held. A return to the pair just left therefore needs
no read.

Reads have priority. The tile writer writes in every cycle in which its bank is
not read, from an input FIFO that drops ``s*_axis_tready`` when full.

6.2 Buffer states
-----------------

A buffer moves from empty to filling, full, reading and back to empty. The
writer fills only an empty buffer. The reader releases a buffer after the last
read of its output tile. A read and a write therefore never meet on one buffer,
though they can meet on one bank in one cycle, where the read wins.

6.3 Limits of the transform
---------------------------

The luma banks can read every cycle, so the scale has no effect on the luma
path. The chroma reader and the writer's free cycles set the limits below, which
the fetch engine's parameters must meet at every output position.

======================================  ==========  =====================
Quantity                                Limit       Reason
======================================  ==========  =====================
Source x step per output pixel          0 to 1.27   64 source columns per
                                                    48 output columns
Source y step per output pixel          -0.125 to   one chroma row change
                                        0.125       per 16 pixels
Source y step per output row            0 to 1.6    40 rows per 24
======================================  ==========  =====================

The reads of a row pair that is not held take four cycles (Cb and Cr of the
current and the next word index). Along an output row the pair can move back and
forth between two neighbouring pairs any number of times without a read, as it
does where a radial model turns y round close to a chroma row boundary. A move to
a third pair needs y to travel one whole chroma row (two source rows) from the
last change, which the y step limit spreads over at least 16 output pixels. No
further limit on the spacing of chroma row changes therefore applies.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has two clocks, asynchronous to each other.

=============  ========  ===============  =================================
Clock          Period    Shift period     Domain
=============  ========  ===============  =================================
``core_clk``   0.870 ns  10 ns            everything except the APB side
``pclk``       5.0 ns    10 ns            APB slave side of the bridge
=============  ========  ===============  =================================

The ``core_clk`` period is that of release 1.2, whose targets and budgets are
derived in section 15.

The only crossing is the APB bridge. The ``pclk`` side latches address, data and
direction, raises a request level and holds them until the acknowledge level
from ``core_clk`` rises. The ``core_clk`` side performs one register access per
request, holds the read data and error, and raises the acknowledge. Both sides
return to idle before the next request. Request, acknowledge and a core-ready
level pass through two-flop synchronizers. The held words are sampled only while
the level that qualifies them is stable.

7.2 Resets
----------

Each domain has an active-low reset. Each reset asserts asynchronously into the
first flop of its reset synchronizer. A second flop without an asynchronous pin
samples the first, and no other flop reads the first, so every flop that acts on
the fall takes it from one sample. The edge at which the second flop takes the
fall is the sampling edge: the first edge after the fall, or the second where
the fall comes within the flop's setup time before the first. The synchronizer
releases the reset after two clock edges. A third flop without an asynchronous
pin follows it, so that the internal reset asserts and releases on a clock edge
and is timed like data: it asserts at the edge after the sampling edge and clears
the registers at the edge after that. The registers behind it are reset
synchronously, because ASAP7's scan flops have no reset pin. The clocks must run
while a reset is asserted. Outside a reset either clock can stop at any time,
also inside a transfer, and the other side waits.

A core reset clears every lane, the shadow bank, the frame sequencer and the output
FIFO. While it lasts, and for the synchronizer's three cycles after it,
``frame_start`` and ``handoff`` are ignored and the APB bridge answers every access
with ``pslverr``. The flops of ``s0_axis_tready``, ``s1_axis_tready`` and
``m_axis_tvalid`` take the synchronizer's pending reset, the timed flop's input, as
data, so they fall at the edge at which the internal reset asserts, and the ports
are low from the second edge after the sampling edge until three cycles after the
reset ends. A source beat can complete at the sampling edge and at the edge after
it, where the registers behind the port are not yet held in reset, and at no
later edge. ``m_axis_tvalid`` can still be high at those two edges with a beat
formed before the reset, which is delivered whole. The APB reset acts in the same
way on ``pready`` (interface section 4.3). The synchronized core reset forces
every register group's clock gate open, so gated registers see edges. The SRAM
bank gates stay closed, since reset clears their chip enables.

An APB reset clears the ``pclk`` side of the bridge alone. A core access that was
requested before an APB reset may still take effect once. The core side accepts a
request only after it has seen the request level low since its own reset ended,
so a request that was raised before a core reset and answered with ``pslverr``
never takes effect afterwards.

=============  =======================================================  ========
Reset          Minimum length                                           Reason
=============  =======================================================  ========
core_rst_n     24 ``core_clk`` cycles and 4 ``pclk`` cycles              (a)
presetn        4 ``pclk`` cycles                                         (b)
=============  =======================================================  ========

(a) The core-ready level must stay low for two ``pclk`` edges so that the APB side
sees every core reset, and the lane clock gates need two edges after the
synchronizer. (b) The ``pclk`` side must drop its request for long enough that the
``core_clk`` side sees it low.

7.3 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0 and the clocks run at their
functional periods. In ``shift``, both are 1, and the tester drives ``core_clk``
and ``pclk`` at 100 MHz. ``test_mode`` bypasses the reset synchronizers, so that
the reset pins act directly, and ``scan_en`` drives the scan enables and the
clock gates' test enables.

8. Frame sequencing and handoff
===============================

8.1 Parameters
--------------

Per-frame parameters are written into the shadow bank and committed by the commit
register. At a frame start the sequencer waits until the previous frame has left
every stage that reads the active bank, copies a committed shadow into it over the
register bus, and only then issues the frame's first position. From the commit
until the copy, shadow writes are answered with ``pslverr`` and change nothing.

8.2 Frame start timing
----------------------

``frame_start`` is sampled in the ``core_clk`` cycle in which it is high. It is
ignored while a frame start is pending, and during a frame if it is sampled two
or more cycles before the frame's last issue. From the cycle before the last
issue on, it is taken. If it is sampled after every beat of the previous frame
has left the port (or before the first frame after a core reset), and the first
source tile of each active lane has had its last beat accepted at least 8 cycles
before, the frame's first position is issued exactly 40 cycles after the cycle in
which ``frame_start`` was sampled. Otherwise the first issue follows as soon as
the pipeline is empty and the tiles are complete, and never earlier than 40
cycles after the cycle in which ``frame_start`` was sampled.

8.3 Lane modes and alpha
------------------------

The sequencer keeps a steady-lane bit S, a fading bit F, alpha A and an armed bit
H. After a core reset S = 0, F = 0, A = 0 and H = 0, so lane 0 runs alone.

When ``handoff`` is sampled high, H is set. If F is 0, the incoming lane (1 - S)
is ungated at once, so that its first tile can be written before the first
cross-fade frame. Its ``tready`` is first high in the fourth cycle after the one
in which ``handoff`` is sampled.

At each frame start, after the copy, exactly one of these rules applies, in this
order of precedence:

1. F = 1 and A = 256: S flips. If H = 1, the reverse fade starts: A = min(step,
   256) and H = 0, and both lanes keep running with their buffers intact.
   Otherwise A = 0, F = 0, and the outgoing lane (the new 1 - S) is gated. Even
   when a handoff that counts after this frame start ungates the lane again at
   once, it is gated for one cycle, and it then realigns as in section 8.4.
2. F = 1: A = min(A + step, 256).
3. H = 1: F = 1, A = min(step, 256), H = 0.
4. Otherwise nothing changes.

A ``handoff`` sampled in the same cycle as ``frame_start`` counts as sampled
before that frame start. One sampled in any later cycle counts after it, also
while that frame start's copy and rules are still pending. H, shown as ARMED in
STATUS, is then set when the rules are applied. A handoff during a fade is
remembered in H, and takes effect at the flip (rule 1), so that the reverse fade
starts at once.

Lane L runs when L = S, or F = 1, or L = 1 - S and either H = 1 or a handoff
waits for the pending rules. When a lane is gated its buffers are marked empty
and its ``tready`` is held low.

8.4 Stream alignment
--------------------

After a core reset and after a lane is ungated, the lane's tile writer accepts and
discards beats until a header beat whose first-tile flag is set. Source tiles are
then matched to output tiles by order from that tile on. The fetch engine ends a
lane's stream with the last tile of the lane's last cross-fade frame.

9. Floorplan
============

The outline is about 4:1, with the long edges north and south. It was sized once
from the netlist of the RTL freeze at commit 6cadeb8 and is now fixed in the flow
settings. A later netlist, such as the one with the larger chroma reader of
section 6.1, is placed into the same outline.

The netlist of the freeze holds 71,885 cells of 10,990.5 um2 and ten macros of
14,044.8 um2. At a starting utilization of 50% the core needs 50,070.6 um2, and a
4:1 core of that area is 111.9 um high. The height is rounded up to 415 rows of
0.270 um (112.050 um) and the width then up to 8,276 sites of 0.054 um
(446.904 um). The die adds a margin of 2.16 um on every side, which is eight rows
and forty sites. The outline is given below, with the origin at the south-west
corner of the die.

=======  ==============  ================  =================  =========
Outline  Lower left, um  Upper right, um   Size, um           Area, um2
=======  ==============  ================  =================  =========
Die      0, 0            451.224, 116.370  451.224 x 116.370  52,508.9
Core     2.160, 2.160    449.064, 114.210  446.904 x 112.050  50,075.6
=======  ==============  ================  =================  =========

The floorplan check holds the die and the core to these numbers exactly. It
accepts a starting utilization, the synthesized cells and macros over the fixed
core, from 45% to 55%. Above 55% the growth seen from the synthesized netlist to
the final layout of run 005 (50.0% to 54.2%, from scan, the clock tree, repair
buffers and taps) would bring the final layout close to the placement density of
60%. Below 45% about a tenth of the netlist's area has gone, which is more than an
ECO removes and points to logic lost in synthesis.

Each macro is 16.72 by 84 um, with all pins on its west edge on M4. The macros
stand upright in R0 (pins west) or MY (pins east), in one row along the long
axis, about 14 um from the north and south core edges, so that the macro row
leaves a cell strip on both sides. The regions of lane 0 are listed below from
west to east. Lane 1 is its mirror image about the centre line.

======================================  =========  ============================
Region                                  Width, um  Contains
======================================  =========  ============================
West strip                              20         APB bridge, reset
                                                   synchronizers, register file,
                                                   scan ports
L0 (MY), channel A, L1 (R0)             17+22+17   Window alignment and
                                                   horizontal filters of luma
                                                   banks 0 and 1
L2 (MY), channel B, L3 (R0)             17+22+17   The same for luma banks 2, 3
Chroma bank (MY)                        17
Lane column                             55         Tile writer at the north,
                                                   coordinate generator, chroma
                                                   reader and filter, vertical
                                                   filter, shading gain
Centre column                           20         Frame sequencer, blender,
                                                   output stream, clock root
======================================  =========  ============================

Source streams enter on the north edge above each lane column, and the output
leaves on the south edge at the centre. Each luma bank's 110 read bits end in its
own channel, and only four 14-bit horizontal results per lane travel east. M5 and
M7 are vertical and M6 horizontal. The macros block M1 to M4, so long-axis wires
over a macro have M6 alone.

10. Power grid and clock tree
=============================

The grid has M1 and M2 rails on every row and M5, M6 and M7 straps. M6 and M7
carry at most 30% of their tracks each. M5 straps over each macro reach its M4
supply pins. The block is fed at the ends of its M7 straps on the north and south
edges and of its M6 straps on the west and east edges, and the chip mesh must
continue those straps at their pitch across every edge (integration notes).

``core_clk`` enters at the north edge centre, and each lane's clock gate is placed
at the root of its lane column before the tree is built. The tree builder then
moves it to near the median of its lane's registers (run 016). Clock nets route on M4 to M7 with double spacing at
the least width, because the kit's width tables hold no double width and the
router draws a wider clock rule at the least width without its spacing. The SRAM
clock pins are taken off before the tree is built and hung on their lane's tree
after it, on the first large buffer behind the lane gate, so that each macro is
clocked ahead of the registers that feed it. The ICGx1 output itself is too weak
to drive an earlier tap. In the release 1.0 layout the advance was 64 to 77 ps at
SS and 28 to 34 ps at FF, short of the 80 ps planned, and covered the macro's
50 ps hold (55 ps with the 10% derate of its typical-only view) with 18 hold
buffers on its 1,380 inputs. Section 15.3 gives the advance of release 1.2.
``pclk`` has its own small tree at the west strip.

11. Scan and clock gating
=========================

Every register is a scan flop (``SDFHx1``, which has only QN, so the chains
invert) except the first stages of the synchronizers and the four asynchronous
flops of the reset synchronizers. The flops are swapped after the floorplan and
stitched by location after the first global placement into 16 chains, one clock
domain each, as listed below. No chain ends on a synchronizer's first stage.

=========  ============  ==============  ===============================================
Chains     Clock         Scan flops      Ports
=========  ============  ==============  ===============================================
0 to 13,   ``core_clk``  1,148, chain    ``scan_in[13:0]``, ``scan_in[15]``,
15                       15 1,149        ``scan_out[13:0]``, ``scan_out[15]``
14         ``pclk``      124             ``scan_in[14]``, ``scan_out[14]``
=========  ============  ==============  ===============================================

Fifteen ``core_clk`` chains keep each under the limit of 1,200 flops. The first
netlist needed fourteen. The three-row chroma reader (section 6.1) added about
1,060 flops after the freeze, which would have made those chains 1,229 flops
long, so chain 15 was added, and chain 14 stays the ``pclk`` chain. The chains
are walked again after the clock tree, leaf clock by leaf clock, so that most
shift hops stay within one leaf and need no hold buffer. ``scan_en`` is buffered
as a tree of five levels.

The design has 206 clock gates, all ``ICGx1`` behind ``clock_gate`` with the test
enable on ``scan_en``: one per lane, one per SRAM bank (section 17.3), and one per
register group with a common enable (held words, tile registers, writer FIFO
entries, shadow and active banks, output FIFO entries). The synchronized core
reset holds every gate open except the bank gates, whose enables it clears.

12. Sizing
==========

The memory organization serves a window of at most four rows and four columns per
read, so ``LUMA_TAPS`` takes 2, 3 or 4. The first synthesis counted the cells at
each value, and the value nearest the estimate of 50,000 cells is kept. The counts
below come from synthesis at the slow corner with registers kept, before scan and
placement.

==========  =======  =========  ============
Luma taps   Cells    Registers  Area, um2
==========  =======  =========  ============
4           85,113   16,849     26,225
3           83,817   16,593     25,976
2           80,891   16,337     25,580
==========  =======  =========  ============

``LUMA_TAPS`` is therefore 2. The taps move the count by 5% only, because they
change only the horizontal products of the luma filter and the width of the luma
window, while most of the cells lie in units that the taps leave alone (section
12.1). The requirements give about 50,000 cells as an estimate. The block is held
to the planned size of section 12.2.

12.1 Cells by unit
------------------

The synthesized netlist of release 1.0 (commit e2f4b9d, built by run 009) holds
74,277 cells and ten SRAM macros. Of the cells, 17,337 are registers. Without the
128 buffers and tie cells, which the sign-off size check leaves out, it holds
74,149 logic cells. The cells and registers of each unit are given
below, with each lane's copy on a row of its own and the shares taken of all
74,277 cells. The table was generated by ``scripts/unit_sizes.py`` from that
netlist.

========================  ====  ======  =========  ========
Unit                      Lane   Cells  Registers  Share, %
========================  ====  ======  =========  ========
Tile writer               0      4,912      1,639       6.6
Tile writer               1      4,885      1,639       6.6
Window reader             0      7,697      2,751      10.4
Window reader             1      7,685      2,751      10.3
Coordinate generator      0     11,548      1,715      15.5
Coordinate generator      1     11,645      1,715      15.7
Luma filter               0      3,300        414       4.4
Luma filter               1      3,693        414       5.0
Chroma filter             0      1,336        126       1.8
Chroma filter             1      1,310        126       1.8
Shading gain              0      4,167        322       5.6
Shading gain              1      4,200        322       5.7
Active parameters         0        318        264       0.4
Active parameters         1        319        264       0.4
Radius delay              0        789        362       1.1
Radius delay              1        789        362       1.1
Lane gate and ready       0          8          3       0.0
Lane gate and ready       1          7          3       0.0
Port registers            0         94         92       0.1
Port registers            1         95         92       0.1
Clock gates               0         45          0       0.1
Clock gates               1         45          0       0.1
Clock gates                        106          0       0.1
Blender                            811        154       1.1
Output stream                    1,541        834       2.1
Frame sequencer                    851        228       1.1
Register file                    1,004        531       1.4
Resets and synchronizers            28         12       0.0
APB bridge                         908        200       1.2
Port registers                       4          2       0.0
Shared between units                 9          0       0.0
Buffers and ties                   128          0       0.2
Total                           74,277     17,337     100.0
========================  ====  ======  =========  ========

Registers, clock gates and the reset synchronizers' gates keep their hierarchical
names through synthesis, but the other gates do not. A gate is therefore counted
with the unit whose registers its outputs reach. A gate that reaches the
registers of several units goes to the unit whose registers feed it, and the nine
gates that neither rule places are counted as shared. Logic that one unit
computes for the registers of another is thus counted with the receiving unit.
The clock gates (``ICGx1``) have a row of their own, while their enable logic is
counted with the unit that they gate. The active parameters, the radius delay and
the lane gate are the registers of the lane module itself.

Both lanes are the same RTL, but synthesis maps them differently, so lane 1 holds
459 cells more than lane 0, 393 of them in the luma filter. Every register of the
netlist is a flop with only an inverted output (``DFFHQN``), and synthesis keeps
each register's stored polarity, so 6,640 inverters stand directly on register
outputs. A plain delay line such as the radius delay therefore costs one inverter
per bit and stage.

The causes of the large shares were read from the RTL and are listed below for
both lanes together.

=====================  ======  =====  ===============================================
Unit                   Cells   Share  Cause
=====================  ======  =====  ===============================================
Coordinate generator   23,193  31.2%  Twenty-one multipliers per lane: the row-start
                                      squares as six partial products of about 11 by
                                      11 bits, four slope products, r4 as three byte
                                      products, K1 and K2 as four 16-by-9 products
                                      and the distortion as four products of about
                                      17 by 14 bits. The 42-bit r-squared and
                                      difference candidates of the four start kinds
                                      hold 336 of its 1,715 registers.
Window reader          15,382  20.7%  Held words. Twelve chroma slots of 120 bits and
                                      four luma words of 90 bits hold 1,800 of its
                                      2,751 registers. The luma window is aligned
                                      from the fresh or the held word in the read
                                      cycle, and the chroma window is formed from
                                      three row slots, both through wide
                                      multiplexers.
Tile writer             9,797  13.2%  Write queues. Four input FIFO entries of 91
                                      bits, four chroma write entries of 120 bits and
                                      two luma write entries of 110 bits hold 1,064
                                      of its 1,639 registers. The chroma word
                                      assembly and the previous luma beat, held for
                                      the overlap, take another 320.
Shading gain            8,367  11.3%  Eight multipliers per lane: the gain as four
                                      16-by-9 partial products of g1 and g2 with the
                                      bytes of r2n and r4, kept as two carry-save
                                      words, and two 11-by-17 sample products on each
                                      of the luma and chroma paths.
Luma filter             6,993   9.4%  Twelve multipliers per lane: eight horizontal
                                      products of an 8-bit weight and a 10-bit
                                      sample, and four vertical 8-by-14 products, one
                                      for each bank. The vertical products stay at
                                      every tap count because the window rows turn
                                      with the bank.
Chroma filter           2,646   3.6%  Eight small multipliers per lane, four 6-by-10
                                      and four 6-by-16.
Radius delay            1,578   2.1%  r2n and r4 delayed over ten stages, 320
                                      registers per lane, each with its inverter.
Output stream           1,541   2.1%  Thirty-six FIFO entries of 22 bits (792
                                      registers) and their 36-to-1 read multiplexer.
=====================  ======  =====  ===============================================

12.2 Planned size
-----------------

The block is held to a planned size of 82,000 synthesized cells, counted as in
section 12.1 without the SRAM macros. It is the release 1.0 count with a margin of
10% for ECOs, rounded up, as derived below.

============================================  ==============
Quantity                                      Value
============================================  ==============
Synthesized cells, release 1.0 (run 009)      74,277
Margin for ECOs                               10%
Release count with the margin                 81,705
Planned size                                  82,000
Mean cell area, release 1.0                   0.154 um2
Cell area at the planned size                 12,639 um2
Starting utilization at the planned size      53.3%
============================================  ==============

The margin is set by the fixed outline of section 9. Release 1.0 starts at 50.9%
of the core (outline check of run 009), which is 11,449 um2 of cells beside the
14,044.8 um2 of the macros. At the same mean cell area, 82,000 cells start at
53.3%, inside the floorplan check's band of 45% to 55%. Scan, the clock tree and
repair added 4.6 points in run 009, which would take such a layout to about
57.8%, below the placement density of 60%. The upper end of the band would be
reached at about 87,600 cells.

The planned size lies below the specification's ceiling of 100,000 cells. The
sign-off size check allows a synthesized netlist of 1.5 times the planned cells,
and release 1.0 stands at 0.91 of the plan, well within that rule. The
requirements' figure of about 50,000 cells remains their estimate and is not used
as the planned size. Measured against it, the 74,149 logic cells of release 1.0
are 1.48 times the estimate, which would leave only 851 cells below the size
check's 75,000 for every later change. A netlist above 82,000 cells needs a new
derivation in this section.

13. Technology
==============

A technology script derives a platform from the installed ASAP7 platform at build
time, in the build folder. It removes the layers M8, M9, V7 and V8 and every via
and via rule that uses them, and leaves every other layer, rule, cell and view as
the kit has it. Signals, clocks and the grid share M1 to M7.

The kit's V9 and Pad layers lie above M9 and join it to the bond pads. Without M9
no via can reach them, and the router's checker stops on a cut layer that no via
uses, so the script removes them as well. No cell or macro draws on either. The
GDS check fails on a shape on any of the six removed layers, in the layout of
sign-off and in the hand-off copy.

14. Release 1.1
===============

Release 1.1 (commit 980fcde) added the framing-error register of the interface
specification (section 4.4) to release 1.0 (commit e2f4b9d). The main sources
carry the change, and release 1.2 keeps it unchanged.

14.1 Function
-------------

Each lane registers ``tlast`` at the port beside ``tuser``, and the tile writer
keeps a ``tlast`` flag beside each input FIFO entry. The writer judges each beat
that it takes against its own count of the tile, as section 4.4 of the interface
specification gives, and registers an error pulse. The register file holds one
sticky bit a lane in the core clock domain and answers offset 0x014, so the read
goes through the APB bridge as every register does and no new clock crossing is
made. The error pulse is cleared while the lane is cleared, so that a gated lane
leaves no pulse standing. Ports, pins, the outline and the pipeline latency do
not change.

The change adds 14 registers to release 1.0: two port registers, four FIFO flags
and one error pulse a lane, and two sticky bits. Three release 1.0 registers
change their next state: bits 1:0 of the APB bridge's held read data, which now
return the sticky bits at 0x014, and its held error, since 0x014 is now in the
map. Every other register keeps its function.

14.2 How release 1.1 was built
------------------------------

Release 1.1 was made as an ECO on the routed release 1.0 database, so that its
layout, timing and checks stayed those of release 1.0 outside the change. A patch
of the release 1.0 RTL and bench was applied to a copy and synthesized. A script
wrote the fan-in cones of the new and changed registers into the routed database,
hung each new register on the clock leaf of its nearest release neighbour, joined
it to that neighbour's scan chain, and routed the touched nets again. The ECO
added 369 cells, moved none and rerouted 825 nets, against targets of 410, 0 and
860 (run 012).

The patch, the ECO script, its sign-off configuration and their make targets
remain at commit 980fcde and are not part of the main line.
``make history-release RELEASE=1.1`` checks that commit out as a work tree under
``build/history``, builds the ECO layout there with the commit's own targets,
and fails unless the md5 digest of the final DEF starts with the recorded
``bff4ddda``. ``RELEASE=1.0`` does the same for commit e2f4b9d and its digest
``53898e2a``.

15. Speed grade
===============

Release 1.2 runs the block of release 1.1 at 1.15 GHz, the ``core_clk`` period
of section 7.1. Its RTL is release 1.1's without change, so its ports, registers
and behaviour are release 1.1's in every cycle. In release 1.2 ``make
history-rtl`` rebuilt release 1.1's RTL from commit 980fcde and failed on any
difference from the main sources. Release 1.4 compares with release 1.3 instead
(section 17.7). The constraints of both modes and the sign-off design description take
the new period, and the asynchronous bounds follow it. The floorplan, the
outline, the pin sides, the grid, the flow's hooks and its settings are those of
release 1.1.

15.1 Targets
------------

The targets of release 1.2 are listed below. They replace those of releases 1.0
and 1.1 for the main line.

=============================  ==================================================
Target                         Value
=============================  ==================================================
Setup corner                   SS, 0.63 V, 100 C, at the period of section 7.1
Hold corners                   FF, SS and TT
Clock uncertainty              30 ps for setup, 10 ps for hold
On-chip variation              5% on cell and net delays, 10% on the SRAM view
``pclk``                       5 ns, asynchronous to ``core_clk``
Scan shift                     10 ns on both clocks, 2 ns port budgets
Source streams and strobes     380 ps outside the block, ``s*_axis_tready``
                               included
Output stream                  430 ps outside the block
APB                            2.5 ns outside the block
SLVT cells                     at most 35% of the cells
Power grid                     at most 30% of the M6 tracks and of the M7 tracks
Static IR drop                 at most 3% per rail, with 3 mW per SRAM macro
Removed layers                 no shape on M8, M9, V7 or V8
Outline                        release 1.1's die, 451.224 x 116.370 um
Pins                           release 1.1's ports, edges and layers
Throughput                     1.0 pixel per cycle through the locked testbench
Latency                        26 cycles through the locked testbench, 32 at
                               most
Scan chains                    at most 1,200 flops each
Size                           82,000 synthesized cells planned (section 12.2)
=============================  ==================================================

15.2 Timing budgets
-------------------

A register-to-register path gets the period less the setup uncertainty, and the
5% late derate leaves 800 ps of it for clock-to-output, logic, wire and setup at
nominal delay. A port path gets the period less the outside budget and the
uncertainty, counted from the mean clock arrival of the registers, where the
constraints place every port delay. Every budget that counts from the period is
82 ps shorter than at 1.05 GHz. The budgets are listed below.

==================================  ========================  ==========
Path                                Derivation, ps            Budget, ps
==================================  ========================  ==========
Register to register                870 - 30                  840
Register to register, nominal       840 / 1.05                800
Source stream inputs, strobes and   870 - 380 - 30            460
``s*_axis_tready``
Output stream                       870 - 430 - 30            410
APB ports                           5,000 - 2,500 - 30        2,470
Scan ports in ``shift``             10,000 - 2,000 - 30       7,970
SRAM read, macro to register        870 - 30 - 240 + 64.8     664.8
SRAM inputs, register to macro      870 - 30 - 55 - 82.2      702.8
Asynchronous bounds                 one ``core_clk`` period   870
==================================  ========================  ==========

The window alignment sits in the SRAM read cycle (section 5). The macro's
clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate. Each
macro is clocked ahead of the registers (section 15.3), so its read path gains
the advance, at least 64.8 ps, and its input paths lose it, at most 82.2 ps. The
inputs also need the macro's 50 ps setup, 55 ps with the derate. After the 5%
derate the two SRAM budgets leave about 633 ps and 669 ps at nominal delay.

The asynchronous bounds are the maximum delays of the APB handshake words and
levels and of the two reset ports. One ``core_clk`` period is shorter than the two
edges that a qualifying level needs through its synchronizer, so a held word has
settled before the other clock samples it.

15.3 Clock tree
---------------

The tree is built as section 10 describes, and the tree builder is asked for at
most 30 ps of skew (``-max_skew 30``). The figures measured by the first whole
sign-off of the grade on the run-013 layout are listed below.

===========================================  ===================
Figure                                       Value
===========================================  ===================
``core_clk`` mean arrival at the registers   310.4 ps at SS
``core_clk`` skew                            51.3 ps
Skew at the port registers                   29.0 ps
SRAM clock advance                           64.8 to 82.2 ps at SS
===========================================  ===================

The skew is above the builder's target, which is not a limit. Setup and hold
slack judge it (section 15.6). The worst hold path before the hold ECO was a scan
hop from a flop on the free ``core_clk`` tree into lane 1's gated tree.

Each SRAM clock pin hangs two buffers below its lane's tree. The advance at SS
runs from 64.8 ps (lane 1, luma bank 3) to 82.2 ps (lane 0, luma bank 2). It
serves the macro's 50 ps hold at its inputs (55 ps with the 10% derate),
together with the launching register's clock-to-output and the wire. The 5%
derates of the two clock paths take part of it, so the hold of the macro inputs
is judged by sign-off's hold check, which the run-013 layout passed at every
corner. The advance was not measured at FF for release 1.2.

15.4 Power grid and IR drop
---------------------------

The grid of section 10 is unchanged. The own grid check found 20.67% of the M6
tracks and 24.42% of the M7 tracks under grid metal on the run-013 layout,
against 30% each. Every recorded run since run 005 gave the same shares.

The first whole sign-off of the grade measured the power and the static drop
below at the typical corner, with the activity of the testbench's sustained
workload at the grade's clocks. The drop takes 3 mW per SRAM macro. Both figures
rest on the SRAM's typical-only view and are estimates.

===================================  ================  ================
Figure                               Release 1.2       Release 1.1
                                     (run-013 layout)  (run 012)
===================================  ================  ================
Power at the workload                71.50 mW          68.67 mW
SRAM macros in the above             51.50 mW
Static IR drop, worse rail           2.22% (15.6 mV)   2.40% (16.8 mV)
===================================  ================  ================

The drop is linear in the currents, so the grid would carry 35% more current
(3 / 2.22) before the drop reached 3%.

15.5 Size and threshold voltages
--------------------------------

The synthesized netlist of release 1.2 holds 74,633 cells, of which 74,526 are
logic cells without buffers and ties, and 17,351 registers. Release 1.1's
patched netlist held 74,569 and 74,437 with the same registers. The grade stands
at 0.91 of the planned 82,000 cells, so the plan of section 12.2 holds. The
layout holds 84,527 placed cells at 55.8% utilization, against 82,845 at 55.5% in
release 1.1 (run 012).

The cells and the SLVT share of each unit are listed below for both releases.
Both columns were generated by ``scripts/unit_sizes.py``, for release 1.2 from its
synthesized netlist at 0.870 ns and for release 1.1 from its patched netlist. The
318 gates that the release 1.1 ECO wrote into that netlist carry the ECO's names
and no unit's, so they are a row of their own there.

========================  ====  ======  ======  ========  ========
Unit                      Lane   Cells   Cells   SLVT, %   SLVT, %
                                   1.2     1.1       1.2       1.1
========================  ====  ======  ======  ========  ========
Tile writer               0      4,880   4,917       2.7       5.9
Tile writer               1      4,896   4,890       4.8       3.0
Window reader             0      7,673   7,697       4.7       4.4
Window reader             1      7,669   7,685       4.2       5.1
Coordinate generator      0     11,675  11,548      18.9      19.5
Coordinate generator      1     11,703  11,645      19.7      19.5
Luma filter               0      3,521   3,300      17.8      18.3
Luma filter               1      3,608   3,693      18.4      19.7
Chroma filter             0      1,325   1,336      22.4      21.7
Chroma filter             1      1,315   1,310      22.4      21.6
Shading gain              0      4,244   4,167      27.1      26.4
Shading gain              1      4,254   4,200      24.4      25.0
Active parameters         0        318     318      16.7       9.7
Active parameters         1        319     319      19.7      11.9
Radius delay              0        789     789       4.3       3.5
Radius delay              1        789     789       4.1       3.5
Lane gate and ready       0          7       8       0.0      12.5
Lane gate and ready       1          8       7      12.5       0.0
Port registers            0         96      95       1.0       1.1
Port registers            1         95      96       1.1       1.0
Clock gates               0         45      45       0.0       0.0
Clock gates               1         45      45       0.0       0.0
Clock gates                        106     106       0.0       0.0
Blender                            806     811      18.5      20.2
Output stream                    1,524   1,541       1.8       3.4
Frame sequencer                    838     851       5.8       4.8
Register file                    1,014   1,008       0.3       0.2
Resets and synchronizers            28      28      10.7      10.7
APB bridge                         922     862       2.6       0.6
Port registers                       4       4       0.0       0.0
Shared between units                10       9      80.0      55.6
Buffers and ties                   107     132       0.0       0.0
No unit name (ECO gates)             0     318                18.9
Total                           74,633  74,569      13.5      13.7
========================  ====  ======  ======  ========  ========

Most SLVT cells lie in the arithmetic units: the shading gain at 24.4% and 27.1%,
the chroma filter at 22.4%, the coordinate generator at 18.9% and 19.7% and the
luma filter at 17.8% and 18.4%. Every unit stays under the 35% cap on its own,
except the ten gates shared between units. The synthesized netlist holds 13.5%
SLVT cells (release 1.1, 13.7%), and the layout 13.2% of its placed cells
(release 1.1, 10.2% in run 012). The grade leaves 21.8 points of the cap unused.

15.6 Closure
------------

Release 1.2 closed without an RTL change. Synthesis at 0.870 ns estimated that the
layout would miss the period by 53 ps, and its worst slack with ideal clocks and
wires by fan-out, before any repair, was -285 ps. The flow, with the floorplan,
hooks and settings of release 1.1, repaired setup in layout. Its final report gave
+11.5 ps of setup at SS and -3.8 ps of hold at FF. Sign-off's slack check on that
routed layout passed setup at +25.1 ps and failed hold at FF by 5.1 ps on two
scan hops, one of them from ``u_lane_1.parameter_data[16]`` to the scan input of
``u_lane_1.u_coordinate_generator.square_low_y[17]``.

The hold ECO on the routed database (``make eco``) repairs hold with a margin of
5 ps on the extracted wires, in one round. It added or resized 166 cells, moved
only those, and routed the touched nets again. Its timer took hold at FF from
-3.84 ps to +9.56 ps. The margin is 5 ps because sign-off's extraction read hold
at FF up to 1.3 ps worse than the flow's. Sign-off judges the ECO's layout, and the
scan chains are traced on it.

The first whole sign-off of the grade ran on the ECO's layout, the run-013 layout.
It passed every check except ``record``, whose recorded figures are still those
of release 1.0 (period, power and bench cycles). Its results are listed below
beside those of release 1.1.

=================================  ====================  ====================
Figure                             Release 1.2           Release 1.1
                                   (run-013 layout)      (run 012)
=================================  ====================  ====================
Setup WNS, ``func`` SS             +25.1 ps              +33.0 ps at 0.952 ns
Setup WNS, ``func`` TT and FF      +166.9 ps, +220.9 ps
Hold WNS, FF                       +9.3 ps               +3.4 ps
Hold WNS, SS                       +28.2 ps              +25.4 ps
Hold WNS, TT                       +16.3 ps
Setup WNS, ``shift`` SS            +556.6 ps             +692 ps
DRC violations                     0                     0
Throughput, pixels per cycle       1.0                   1.0
Latency, cycles                    26                    26
Lines and branches covered         99.3%, 98.4%          99.3%, 98.4%
Mutants caught                     100%                  100%
=================================  ====================  ====================

The testbench ran its 16 items at 0.870 ns. The paths of the release 1.1 layout
that fail at 0.870 ns are classified in the run record of the grade.

16. Compact derivative
======================

The compact derivative, ``zcr_compact``, is the block of release 1.2 in a shorter
slot of a second chip, between its fetch engine and its compositor. The slot is as
high as the main line's die, 116.370 um, and at most 360.000 um long. The
derivative places the main line's synthesized netlist and constraints at 0.870 ns
into that outline, so its RTL, registers, ports and behaviour are release 1.2's
in every cycle. The two products part at the floorplan. The derivative's flow
settings (``flow/zcr_compact.mk``) set only its outline, bank row, placement
density and outline bands over the main line's, and every hook serves both by
querying the design. Its limits are the specification's limits of
``zcr_compact``, which differ from the main line's in the die area alone. ``make
TARGET PRODUCT=zcr_compact`` builds it in folders of its own, and ``make signoff`` and ``make release`` build and sign off both
products. In release 1.3 the main line kept release 1.2's layout. ``make
history-release RELEASE=1.3`` rebuilds both products of release 1.3 from its
commit to their digests.

16.1 Targets
------------

Every target of section 15.1 holds for the derivative except the outline, as
listed below.

=============================  ==================================================
Target                         Value
=============================  ==================================================
Die                            116.370 um high, at most 360.000 um long, at most
                               41,894 um2
Pins                           the ports, edges and layers of release 1.2: source
                               streams and strobes north above their lanes,
                               output south, APB, test and scan west, the clock
                               root at the north centre
Outline bands                  core aspect ratio 3.0 to 3.3, starting
                               utilization 60% to 68% (16.2)
=============================  ==================================================

16.2 Outline
------------

The core keeps the main line's height of 415 rows (112.050 um) and its margin of
2.16 um on every side. Its width is the largest whole number of 0.054 um sites
that keeps the die within 360 um, 6,586 sites or 355.644 um. The outline is given
below, with the origin at the south-west corner of the die.

=======  ==============  ================  =================  =========
Outline  Lower left, um  Upper right, um   Size, um           Area, um2
=======  ==============  ================  =================  =========
Die      0, 0            359.964, 116.370  359.964 x 116.370  41,889.0
Core     2.160, 2.160    357.804, 114.210  355.644 x 112.050  39,849.9
=======  ==============  ================  =================  =========

The synthesized netlist holds 74,633 cells of 11,482.1 um2 and ten macros of
14,044.8 um2. They fill 64.06% of the core, against 50.98% of the main line's,
and the core aspect ratio is 3.174. Both follow from the slot. The aspect band
of the own checks is 3.0 to 3.3 for the derivative. Its utilization band follows
section 9's reasoning: scan, the clock tree, repair and taps added 4.8 points in
the main line (50.98% to 55.77%), and 6.0 points in the derivative's first
layout (64.06% to 70.06%), so a netlist at 68% would end near 74%, the highest
final utilization that the placement density of 0.70 (16.3) leaves room for
once the 2 um halos are taken off. The band is 60% to 68%. The planned 82,000
cells (section 12.2) would start at 66.9%, inside it.

The final layout's cells, taps and repair buffers included, take 54% of the core
area beside the macros, against 39% in the main line.

16.3 Bank row
-------------

The macros keep the main line's row, order and orientations (section 9), for
the same reasons. Every macro pin lies on one long edge on M4, and the macros are
84 um high in a core of 112.050 um, so one row of upright macros is the only
arrangement that leaves a cell strip on both sides. Luma banks 0 and 1, and 2 and
3, face each other across a channel that holds their window alignment and
horizontal filters, and each chroma bank faces its lane column. The row stays
centred, 14.064 um above the south core edge.

The row's ten macros take 167.200 um of the core's width, which leaves 188.444 um
of gaps, against 279.704 um in the main line. Scaling section 9's nominal widths
(which the main line stretches by 1.084) by 0.730 instead would keep their
proportions. The gaps were instead sized from the cell
area that the release 1.2 layout placed in each region (``scripts/region_density.py``
on the run-014 layout), which is listed below for lane 0. Lane 1 is within 4% of
it.

======================================  ============  ============  =======
Region (lane 0)                         Width, um     Cells, um2    Density
======================================  ============  ============  =======
West core edge to luma bank 0           21.70         106.5         5.8%
Channel of luma banks 0 and 1           23.83         667.9         33.4%
Channel of luma banks 2 and 3           23.78         909.2         45.5%
Between the chroma banks (both lanes)   140.86        5,581.7       47.2%
North strip, south strip (whole width)  14.00 each    2,187.7,      35.0%,
                                                      2,886.8       45.9%
======================================  ============  ============  =======

The gap at each core edge holds almost nothing, because no bank pin faces it and
the west pins are APB and scan ports, whose logic the placer puts in the strips
(section 9 planned the APB bridge and register file there; the main line's
layout did not follow it). The derivative gives the gap 4 um, enough for the
pins' wires to reach the strips. Each channel is sized so that the main line's
cells of that channel take about half of its area between the macros: 16 um for
banks 0 and 1 (620 um2 in 1,344 um2, 46%) and 20 um for banks 2 and 3 (900 um2
in 1,680 um2, 54%). After the 2 um halos on both sides that is about two thirds
of the channel's rows. The rest, 108.444 um, goes to the region between the
chroma banks, which holds the coordinate generators, filters, frame sequencer,
blender and output stream. Its split into two lane columns and a centre column
keeps close to the main line's proportion of 55 to 10: the lane columns are 46.0
um each and the centre column 16.444 um.

The nominal widths of the flow settings are given below. They add up to the
half core less five macros, 94.222 um, so the macro placement stretches nothing.

=====================================  ===========  ==============
Gap (lane 0, west to east)             Main line    Derivative
=====================================  ===========  ==============
Core edge to luma bank 0               20 x 1.084   4.0
Luma banks 0 and 1                     22 x 1.084   16.0
Luma banks 1 and 2                     0            0
Luma banks 2 and 3                     22 x 1.084   20.0
Luma bank 3 and chroma bank            0            0
Lane column                            55 x 1.084   46.0
Half the centre column                 10 x 1.084   8.222
=====================================  ===========  ==============

The derivative's placement density is 0.70, against 0.60, since its cells take
about 58% of the free rows at global placement against 39%. Both rows of gaps
were placed (run 015). With ideal clocks the derived row gave
-41.3 ps of setup slack and -68.8 ps of total negative slack after placement, and
the scaled row -61.2 ps and -3,766 ps. The scaled row's wider edge gaps drew 916
um2 of cells away from the centre, to the far ends of paths that start or end
between the chroma banks. The main line gave -23.0 ps and -317 ps at the same
stage.

16.4 Pins
---------

The ports keep their edges and layers. The north pins stand above their lane
columns, which are 46.0 um wide against 59.6 um in the main line. Each source
stream's 132 pins then have 0.35 um of edge each, against the 0.048 um pitch of
M5 tracks. The strobes, the reset and the clock root stand in the centre column,
and the output stream leaves on the south edge under it. The APB, test and scan
pins keep the whole west edge.

16.5 Power grid and IR drop
---------------------------

The grid of section 10 is unchanged, with the same strap widths and pitches. The
block is fed at the ends of its straps on all four edges, as the main line is:
124 M7 strap ends on each rail along the north and south edges, against 154 and
156, and the same 26 M6 strap ends on each rail along each of the west and east
edges. The own grid check found 20.67% of the M6 tracks and 24.55% of the M7
tracks under grid metal, against 20.67% and 24.42% in the main line.

The workload's power is the main line's, about 71.5 mW, in a die of 80% of the
area, so the current density rises by a quarter. The M7 straps run the full
height of 116.370 um in both products, and the farthest point of a rail from an
M7 feed stays 58 um away. With the current of the M7 straps alone the drop would
grow with the current density, from 2.22% to about 2.8%. The M6 straps, fed from
the west and east edges, are 20% shorter, so the drop was expected between 2.2%
and 2.8%. The drop takes 3 mW per SRAM macro, as the specification sets.
Sign-off measured the figures below (run 015). Both rest on the SRAM's
typical-only view and are estimates.

===================================  ================  ================
Figure                               Derivative        Main line
                                     (run 015)         (run 014)
===================================  ================  ================
Power at the workload                71.50 mW          71.50 mW
Static IR drop, worse rail           2.13% (14.9 mV)   2.22% (15.6 mV)
Cell with the worst drop             at (129.1, 58.6)  at (100.5, 39.7)
                                     um                um
===================================  ================  ================

The drop came out below the scaling estimate. In both products the worst cell sits
beside a macro, where the M1 and M2 rails end at the bank's halo: in the
derivative's lane 0 column next to the chroma bank, in the main line's channel
between luma banks 2 and 3. The drop there depends on the rails and straps near
the bank more than on the mesh's length, so the scaling estimate only bounded it.

16.6 Clock tree
---------------

The derivative's tree is built as the main line's (sections 10 and 15.3): the
root at the north edge centre, one central buffer that feeds both lane gates and
the free tree's first buffers, the SRAM clock pins taken off before the tree and
hung on their lane's tree after it, and the builder's bound of 30 ps. The
``core_clk`` sinks fall into three groups: the free tree (every register whose
clock passes no lane gate, the parameter banks and the register file behind
their own gates included), and the gated tree of each lane. ``make
clock-groups`` measures the arrivals of each group on the sign-off run's
extraction, one corner a session (run 016).

On the derivative's first layout the free tree was the late group, 15.3 to 18.5
ps after the lanes at SS, and every hold miss at FF before the ECO ran from a lane
into the free tree. Such a hop shares only the trunk with its capture, so the
pessimism removal gives back about 5 ps at FF, against about 26 ps on one leaf
(run 013). The flow cannot size a pad for that offset at the tree stage, because
its estimate there, on global routes after the builder's own repair, ranks the
groups the other way: the lanes at 376.0 and 371.1 ps and the free tree at 365.7
ps (mean late arrivals at SS, run 015). Release 1.3 therefore set a pad in the
derivative's settings, taken from the measured offset: one ``BUFx4f`` ahead of
each lane gate's clock input, placed beside the gate. The main line took none.

The mean arrivals at SS are listed below, with each group's spread in
parentheses, in ps. The skew is the spread of all register clock arrivals, as
sign-off reports it.

=======================  ======  ============  ============  ============  ======
Layout                   Sinks   Free tree     Lane 0        Lane 1        Skew
=======================  ======  ============  ============  ============  ======
Main line (run 014)      17,223  310.6 (43.5)  304.6 (30.7)  316.0 (31.4)  51.3
Derivative, first        17,223  316.4 (29.7)  297.9 (27.7)  301.1 (25.9)  45.5
Derivative, with the     17,223  315.6 (29.1)  314.6 (25.0)  318.0 (23.9)  33.0
pad (run 015)
=======================  ======  ============  ============  ============  ======

With the pad the three means lie within 3.4 ps of each other at SS and 1.1 ps at
FF, and the skew is 33.0 ps at SS, 23.8 ps at TT and 22.2 ps at FF, against 51.3,
36.3 and 29.8 ps in the main line. The spread within each group stays near the
builder's bound. Each lane's SRAM clock pins moved with their lane and stand 47.4
and 56.8 ps ahead of their lane's mean at SS, 26.7 and 31.7 ps at FF (estimates on
the typical-only view), against 62.6 and 50.4 ps and 37.3 and 25.0 ps in the main
line. Sign-off's hold check judges the macro inputs, whose worst slack at FF is
+8.5 ps (an estimate).

The tree builder moves each lane gate from its lane column, where
``flow/clock_tree.tcl`` places it, to near the median of its lane's registers, in
both products (section 10).

The pad fitted release 1.3 alone. With the bank gates (section 17) the lanes
moved late, and on release 1.4's layout the pad put them 27.6 and 35.5 ps after
the free tree, with a skew of 61.9 ps. On the layout of release 1.6's RTL the pad
still put them 16.7 and 31.1 ps late, so the derivative takes no pad from release
1.6 on. The groups of both trial layouts are listed below (``make clock-groups``,
means at SS, spread in parentheses, in ps, run 024).

=======================  ======  ============  ============  ============  ======
Layout                   Sinks   Free tree     Lane 0        Lane 1        Spread
=======================  ======  ============  ============  ============  ======
Derivative, with the     17,224  304.8 (43.8)  321.5 (36.3)  335.9 (34.8)  64.1
pad
Derivative, without      17,224  305.1 (45.1)  304.3 (35.1)  319.7 (35.6)  48.4
the pad
=======================  ======  ============  ============  ============  ======

Without the pad lane 0 meets the free tree within 1 ps and lane 1 stands 14.6 ps
later. The skew falls to 48.4 ps at SS, 37.5 ps at TT and 34.5 ps at FF, and hold
stays met at every corner (+9.4 ps at FF). Setup at SS is +6.7 ps against +12.9
ps with the pad, because the late lane 1 had lent time to paths from the free
tree. The layout without the pad became release 1.6's layout of record (run 024).
The layouts of releases 1.7 and 1.8 take no pad either, and the groups of release
1.8's are given in the integration notes (section 10.3).

16.7 Closure
------------

The derivative closed on the first floorplan of section 16.3 and the pad of
section 16.6, without a change to the main line's layout. Its flow gave +16.9 ps
of setup at SS and +7.8 ps of hold at FF on the routed layout, and the
routed-database ECO (``make eco PRODUCT=zcr_compact``) found nothing to repair.
The whole sign-off of that layout gave SIGNOFF PASS (run 015). Its figures are
listed below beside the main line's, against the targets of sections 15.1 and
16.1. Figures marked E rest on the SRAM's typical-only view and are estimates.

=================================  ====================  ====================
Figure                             Derivative (run 015)  Main line (run 014)
=================================  ====================  ====================
Die                                359.964 x 116.370 um  451.224 x 116.370 um
Die area                           41,889.0 um2          52,508.9 um2
Setup WNS, ``func`` SS (E)         +27.7 ps              +25.1 ps
Setup WNS, ``func`` TT, FF (E)     +170.0, +225.8 ps     +166.9, +220.9 ps
Hold WNS, FF, SS, TT (E)           +7.9, +21.9, +15.3    +9.3, +28.2, +16.3
                                   ps                    ps
Setup WNS, ``shift`` SS            +614.9 ps             +556.6 ps
Hold WNS, ``shift`` FF             +7.9 ps               +9.3 ps
``core_clk`` skew, port skew       33.0 ps, 18.3 ps      51.3 ps, 29.0 ps
Throughput, latency                1.0, 26 cycles        1.0, 26 cycles
Synthesized, placed cells          74,633, 83,581        74,633, 84,527
SLVT cells                         13.81%                13.17%
Grid, M6 and M7 tracks             20.67%, 24.55%        20.67%, 24.42%
Static IR drop (E)                 2.13%                 2.22%
Power at the workload (E)          71.50 mW              71.50 mW
Starting, final utilization        64.06%, 69.88%        50.98%, 55.77%
Scan chains                        16, longest 1,148     16, longest 1,148
Shapes on M8, M9, V7, V8, V9, Pad  none                  none
DRC violations                     0                     0
=================================  ====================  ====================

Sign-off times the port paths of every interface against its budget at every
corner, with the constraints of section 15.2 and each product's own reference
registers, and the ``slack`` check passed them. The timing views of the hand-off
take each product's own clock arrivals (integration notes, section 10.3).

17. Power
=========

Release 1.4 takes the power at the workload down with the ports, the pipeline
and the clock period of release 1.3 unchanged. The SRAM banks are clocked only
in the cycles in which they are read or written.

17.1 Where the power goes
-------------------------

Sign-off's power check gives 71.50 mW at the workload for both products of
release 1.3, of which 30 mW is the specification's allowance of 3 mW per SRAM
macro, which sign-off adds to each macro's own figure. The rest splits by cell
class as below (``make power-split``, which sums sign-off's instance table, on the
release 1.3 layouts). All figures rest on the SRAM's typical-only view and are
estimates.

==========================  ===========  ===========  ===========
Class                       Cells        Main line    Derivative
==========================  ===========  ===========  ===========
SRAM clock pins             10           20.126 mW    20.126 mW
SRAM other pins             10           0.086 mW     0.079 mW
SRAM leakage                10           1.289 mW     1.289 mW
Flops                       17,351       9.889 mW     9.917 mW
Clock gates                 196          0.078 mW     0.078 mW
Clock buffers               948, 977     4.852 mW     5.010 mW
Other logic                 66,032,      5.177 mW     5.002 mW
                            65,057
Total without allowance                  41.497 mW    41.500 mW
==========================  ===========  ===========  ===========

The macro's view charges 1.345 pJ on each edge of its clock, rising and falling,
whatever its chip enable. A bank clocked in every cycle at 0.870 ns therefore
draws 2 x 1.345 pJ / 0.870 ns = 3.092 mW. Every bank of a running lane is clocked
in every cycle of its lane's clock, so lane 0's banks draw 2.248 mW each (72.7%
of the cycles) and lane 1's 1.777 mW (57.4%), whatever they do.

17.2 Bank accesses
------------------

A luma bank is read only when its tag changes and written in free cycles from
the writer's FIFO (section 6.1), so most of its cycles are idle. The bank access
monitor counts each bank's cycles in the sustained workload over the whole run,
which is the window of sign-off's power check (``make bank-access``, 20,212
``core_clk`` cycles).

========================  =====  ======  ======  ============
Bank                      Reads  Writes  Idle    Accessed
========================  =====  ======  ======  ============
Lane 0, luma bank 0       489    200     19,523  3.41%
Lane 0, luma bank 1       451    200     19,561  3.22%
Lane 0, luma bank 2       449    200     19,563  3.21%
Lane 0, luma bank 3       448    200     19,564  3.21%
Lane 0, chroma bank       776    320     19,116  5.42%
Lane 1, luma bank 0       720    496     18,996  6.02%
Lane 1, luma bank 1       717    496     18,999  6.00%
Lane 1, luma bank 2       725    496     18,991  6.04%
Lane 1, luma bank 3       727    496     18,989  6.05%
Lane 1, chroma bank       1,330  768     18,114  10.38%
========================  =====  ======  ======  ============

Every access falls in a cycle in which its lane's clock runs. Lane 0's clock runs
in 14,690 cycles and lane 1's in 11,610.

17.3 Bank clock gates
---------------------

Each bank gets a clock gate of its own (``clock_gate``) between its lane's clock
and the macro's ``clk`` pin. Its enable is the bank's chip-enable register in the
window reader, the flop that drives the macro's ``ce_in`` for reads and writes
alike and already leads the macro by one cycle. The gate therefore passes
exactly the edges at which the macro is enabled, and the macro sees the same
inputs at the same edges as before. Its test enable is ``scan_en``.

* In scan shift every gate is open, as the lane gates are, and the banks are
  clocked in every cycle. No flop is added.
* In capture (``test_mode`` high, ``scan_en`` low) a bank is clocked when its
  chip-enable flop holds 1, as in functional mode.
* The chip-enable flops are cleared by the synchronized core reset and when the
  lane stops, at the first edge after ``lane_run`` falls, while the lane gate is
  still open. Every bank gate's enable is therefore defined after each reset,
  and the gate is closed in reset and while the lane is stopped. The model of the
  macro makes its output unknown at an edge without its enable, so in simulation
  a gated bank's output now holds its last word where it was unknown before. The
  reader takes a bank's output only in the cycle after it read the bank
  (section 6.1).

The bank access monitor asserts in every cycle of the workload that a bank's
clock rises exactly when its chip enable is set (``make bank-access``).

Four directed runs of a four-state testbench (``make bank-gate-rules``) judge the
gates where the workload never goes. In every cycle a bank's clock must rise at
the lane clock's edge exactly when its chip-enable flop or ``scan_en`` was set,
the macro's ``ce_in`` must equal the chip-enable flop, and no clock, enable,
reset, ``scan_en`` or ``test_mode`` may be unknown.

* Scan shift: for each bank, with a read and with a write pending, ``scan_en``
  rises with ``test_mode``, half of the time while the clocks are high. The
  access takes the first shift edge and completes, and every bank is clocked in
  each shift cycle.
* Capture: ``test_mode`` stays high outside reset over a frame that reads and
  writes both lanes and over 60 pairs of three shift and two capture cycles.
  Every bank is seen in capture with a read, a write and no access pending.
* Lane 1 stop: the sequencer stops lane 1 while its next tile is written, once
  with a luma and once with a chroma write pending. Lane 1's ``lane_run`` is also
  forced low at the lane's input with a luma and a chroma read pending. The
  pending access takes the next edge, which clears every chip-enable flop, and no
  bank of the lane is enabled or clocked while it stays stopped.
* Held read data: each bank output is made unknown at the reader in every cycle
  but the one after a read. The reader must take it only then, with the word the
  model read, and no valid window may be unknown.

A read pending when the sequencer stops a lane cannot be reached from the ports,
since the sequencer stops a lane only after the frame has drained. These are RTL
runs, in which a shift clocks every register with its functional input, so the
chip-enable flops never hold shifted scan data, and the two scan runs start every
register at 0 for that reason. Seven faults of the RTL and a run cut short by its
watchdog must fail (``make bank-gate-rules-bad``).

A gated bank draws 3.092 mW times its accessed share of the cycles (section
17.2), so the saving follows from the counts:

========================  ===============  ===============
Banks                     Release 1.3      Gated
========================  ===============  ===============
Lane 0, four luma banks   8.993 mW         0.403 mW
Lane 0, chroma bank       2.248 mW         0.168 mW
Lane 1, four luma banks   7.107 mW         0.745 mW
Lane 1, chroma bank       1.777 mW         0.321 mW
Total                     20.126 mW        1.637 mW
========================  ===============  ===============

The gates save 18.49 mW of the macros' clock pins. The gates themselves, and the
branch buffers ahead of each gate, which still switch in every cycle of their
lane, cost about 0.1 mW. The expected figure at the workload is therefore about
71.50 - 18.49 + 0.1 = 53.1 mW for each product, of which 30 mW is the macro
allowance, so the modelled power falls from 41.5 to about 23.1 mW. The saving of
an idle bank cycle rests on the clock-pin energy of the typical-only view, which
charges a deselected edge in full. A real macro draws little on such an edge, and
its data sheet would replace this figure.

17.4 Timing of the gates
------------------------

Each bank's gate is taken off the tree with its bank before the tree is built,
swapped to the kit's strongest gate (``ICGx8DC``) and placed beside the bank's
clock pin, which it drives directly. After the tree the gate's clock input is
hung on its lane's tree by the branch of section 10, which now ends at the gate,
and the tap is chosen for an advance of 85 ps at SS at the macro's pin ahead of
the registers that feed the bank (80 ps before the gates). A branch whose tap is
early gets small pad buffers beside the tap's driver.

Three other arrangements were laid out first and rejected at the tree stage:

* An ``ICGx1`` with a ``BUFx12f`` behind it to the pin, on the lane's tree: the
  gate and buffer cost 73 ps, and the earliest tap of the lane's tree gave 49.5
  to 66.6 ps of advance.
* The same gate and buffer on the ungated ``core_clk``, hung on the free tree:
  the free tree's upper nets lie at the die's centre, up to 200 um from a bank,
  and no tap gave the advance within 40 ps, from 18.5 to 145.1 ps.
* The same on the free tree's root with pads: 62.3 to 96.6 ps, but the branch
  then leaves the tree at its root, so nearly all of both clock paths is derated
  apart (5% each way) and the hold repair put 4,148 buffers in, 724 of them
  ahead of macro inputs, against 1,805 and 32 in release 1.3.

The gate's enable comes from the chip-enable flop, which is clocked by the same
lane tree at the registers' mean arrival. The gate's clock input leads that by
the advance and the gate's own delay. At SS the enable must settle 57 to 65 ps
(the gate's setup) before the gate's next edge, a full period later less the
lead, the uncertainty and the derates, and its hold time is negative. On the
main line's signed-off layout the worst enable has +383.3 ps of setup at SS and
+117.9 ps of hold at FF, in both modes, with the uncertainties and the 5% derates
(run 019). Neither needed a repair, and the latency stays 26 cycles.

17.5 Registers and tree
-----------------------

The flops draw 9.90 mW and the tree's buffers 4.85 mW on the gated layout, in
every cycle of their clock or their lane's. Both were measured by unit and left
as they are.

* The coordinate generators' 3,430 flops draw 3.46 mW, about 1.0 uW a flop. They
  are pipeline registers that load in every cycle in which their lane runs, and
  their lane gate already stops them otherwise, so an enable of their own would
  save nothing at the workload.
* The window readers' 5,502 flops draw 1.81 mW, about 0.33 uW a flop, and the
  tile writers' 3,288 flops 0.41 mW, about 0.12 uW a flop. Their held words,
  tile registers and FIFO entries are gated by group already (section 11), which
  is why they draw a third and an eighth of a pipeline flop.
* The tree's 956 buffers draw 4.85 mW, of which 3.08 mW charges the clock wires.
  The lane trees run only while their lanes do. A smaller tree would trade skew
  and hold, which run 016 measured closely, for a figure that the goal does not
  need.

17.6 Results
------------

The whole sign-off of release 1.4's main line layout gave 53.05 mW at the
workload, of which 30 mW is the allowance and 1.65 mW the macros' clock pins,
against 71.50 mW in release 1.3 and the 53.1 mW expected in section 17.3. The
power goal of each product's sign-off configuration is therefore set at 55.0 mW,
below the 60.0 mW target. The drop falls with the current, from 2.22% to 1.74%.
Run 019 lists every figure of both products with release 1.3's beside it. On
release 1.7's layout the main line drew 52.86 mW at the workload (run 026), and on
release 1.8's it draws 53.36 mW (run 028).

17.7 Releases
-------------

The RTL of release 1.4 differs from release 1.3's in the lane alone. Release 1.5
keeps release 1.4's RTL and adds the derivative's bank wrapper (section 18).
Release 1.6 differs from release 1.5 in the frame sequencer (section 8.3) and in
the compact derivative's settings, which no longer pad its lanes (section 16.6).
Release 1.7 differs from release 1.6 in the reset synchronizer and the lanes'
ready flops (section 7.2) and in the tree stage's scan enable step, which now
follows every buffer and inverter that placement puts on ``scan_en``.
Release 1.8 differs from release 1.7 in the two reset synchronizers, the output
port's flags and the APB bridge's ``pready`` (section 7.2).
``make history-release RELEASE=1.3`` rebuilds both products of release 1.3 from
its commit and checks both layouts' digests, ``RELEASE=1.4`` those of release
1.4, ``RELEASE=1.5`` the layouts of release 1.5's three products and
``RELEASE=1.6``, ``RELEASE=1.7`` and ``RELEASE=1.8`` those of release 1.6's,
1.7's and 1.8's three. ``make history-rtl`` holds rtl/ to release 1.8's and fails
on any file that differs, is added or is removed.


18. Derivative on 256x64 SRAMs
==============================

The derivative ``zcr_sram64`` is the main line's block for a chip whose memory
list offers the kit's 256x64 macro and no 128-bit word. Each of the ten banks (the
four luma banks and the chroma bank of each lane) is built from two
``fakeram_256x64`` macros, twenty in all. The derivative takes the main line's
slot, so its die, its pins and its ports are the main line's, and its registers
and behaviour are the main line's in every cycle. It parts from the main line at
the bank wrapper, so it is synthesized from a design description of its
own (``design_zcr_sram64.json``), and at the floorplan, where each bank becomes a
stack of two macros. ``make TARGET PRODUCT=zcr_sram64`` builds it in folders of
its own.

18.1 Targets
------------

Every target of section 15.1 holds for the derivative at the ``core_clk`` period
of 0.870 ns, except those listed below. Its limits are the specification's limits
of ``zcr_sram64``.

=============================  ==================================================
Target                         Value
=============================  ==================================================
SRAM macros                    twenty ``fakeram_256x64``, two to a bank
Die                            the main line's, 451.224 x 116.370 um, at most
                               52,510 um2
Pins                           every pin of the main line at the same position,
                               on the same edge and layer
Ports and registers            the main line's in every cycle, latency 26 cycles,
                               throughput 1.0 pixel per cycle
Outline bands                  the main line's, core aspect ratio 3.6 to 4.4,
                               starting utilization 45% to 55%
Static IR drop                 at most 3% per rail, with 3 mW per SRAM macro
                               (60 mW for the twenty)
Power at the workload          goal of 88.0 mW (section 18.5)
=============================  ==================================================

18.2 Banks of two halves
------------------------

The two macros compare as listed below, from the kit's abstract and its
typical-only timing view.

=================================  ====================  ====================
Figure                             ``fakeram_256x128``   ``fakeram_256x64``
=================================  ====================  ====================
Size                               16.720 x 84.000 um    16.720 x 42.000 um
Signal pins, west edge, M4         267                   139
Clock to output                    218 ps                218 ps
Setup and hold of the inputs       50 ps                 50 ps
Largest edge in the view           227 ps                227 ps
Clock pin capacitance              25 fF                 25 fF
Clock pin energy, each edge        1.345 pJ              1.345 pJ
Leakage                            128.9 uW              128.9 uW
=================================  ====================  ====================

The half macro is half as high and keeps the clock pin, the clock energy and the
leakage of the whole one. Its supply pins are M4 rows across the macro, as in the
256x128. Its signal pins run up the west edge from the bottom in the order
read data, write data, address, ``we_in``, ``ce_in`` and ``clk``, the clock pin
at 41.664 to 41.688 um and ``ce_in`` at 41.376 um.

One RTL serves all three products. The bank wrapper ``sram_256x128`` keeps its
ports, and the derivative's description names ``rtl/sram64/sram_256x128.sv`` in
place of ``rtl/sram_256x128.sv``, with every other file shared. In that wrapper
``u_macro_low`` holds bits 63:0 of the write and read data and ``u_macro_high``
bits 127:64. The address, write enable, chip enable and clock go to both halves,
so both are enabled together and each access reads or writes the whole word, as
the window reader needs (section 6.1). A luma word uses bits 109:0, eleven pixels
of 10 bits, and pixel 6 (bits 69:60) lies in both halves. The window reader writes
0 into bits 127:110 of a luma word and bits 127:120 of a chroma word, and the
netlist drives those write-data pins from a tie-low cell. Their read data is left
unconnected. The main line's description is unchanged, so its synthesized netlist
is unchanged. The project's model of the half macro
(``tb/models/fakeram_256x64.sv``) behaves as the 256x128 model on a 64-bit word,
and the testbench and sign-off use it for the derivative.

The derivative's netlist holds 73,957 cells and 17,352 registers, against 74,363
cells and the same registers in the main line (run 028). Synthesis maps the
arithmetic a little differently for the other netlist, and the registers are the
same. On run 021's netlist synthesis estimated that the
layout would miss the period by 4 ps. The placed design met it with +4.4 ps at SS
and starts at 51.0% utilization, against 51.04% in the main line (run 021).

18.3 Floorplan
--------------

The two halves of a bank are stacked in the main line's bank column (section 9),
so that the stack has the footprint of one 256x128 macro and the bank positions,
channels, strips and pins of the main line stay as they are. Twenty halves side
by side would take 334.4 um of the 446.904 um core and leave 112.5 um for the
channels and columns, against 279.7 um in the main line. The stack of a bank is
given below, with the origin at the south-west corner of the die.

================  ===========  =================  ================================
Part              Orientation  y, um              Pins, bottom to top
================  ===========  =================  ================================
``u_macro_low``   R0 or MY     16.224 to 58.224   read data, write data, address,
                                                  ``we_in``, ``ce_in``, ``clk``
``u_macro_high``  MX or R180   58.296 to 100.296  ``clk``, ``ce_in``, ``we_in``,
                                                  address, write data, read data
================  ===========  =================  ================================

The low half stands in the main line's orientation, with its pins facing the
channel or the lane column as in section 9. The high half is flipped north to
south over it, 0.072 um above. Both halves block M1 to M4 over their outlines, so
no wire passes between them, and the gap keeps the two halves' M4 supply rows and
obstructions from abutting, as the placement already does between neighbouring
banks. The pins keep their side, and both
halves' clock, chip-enable, write-enable and address pins meet in the middle of
the stack. The two clock pins are 0.720 um apart (57.900 and 58.620 um), the chip
enables 1.296 um and the write enables 1.872 um, and all 22 address and control
pins of the pair lie between 54.396 and 62.124 um. The read data of the low half
leaves at the bottom of the stack (16.3 to 34.4 um) and that of the high half at
its top (82.1 to 100.2 um), and both end on the bank's pin side, in its channel
or lane column, as before.

Every pin stands where the main line's pin placement put it: the pin hook places
them all from that placement (``FLOORPLAN_PIN_PLACEMENT``), since the pin placer
would otherwise place them by the derivative's own cells (run 021).

The stack is 84.072 um high and stands 14.064 um above the south core edge, as the
main line's macros do, and 13.914 um below the north core edge. The bank x
positions are the main line's, with the nominal gaps of section 16.3 scaled by
1.084. The rows stop 2 um from every macro edge, so no row lies between the
halves, and the M5 straps over each half reach its M4 supply rows (section 10) in
all four orientations.

18.4 Bank clock gates and tree
------------------------------

Each bank keeps the one gate that the RTL gives it behind the lane gate (section
17.3), and that gate drives both halves' clock pins. As in section 17.4 it is
swapped to ``ICGx8DC``, and it is placed beside the stack on its pin side, midway
between the two clock pins. A gate for each half would need a second gate in the
RTL, which would change the lane and with it the main line's netlist, or a gate
cloned in the layout, which neither the netlist nor the equivalence proofs hold.
The derivative therefore keeps one gate a bank.

The gate's load is 50 fF of pins against 25 fF, and its edge at the pins is about
78 ps at SS on global routes, against 41 ps in the main line. The macro's view
allows 227 ps, and the constraints set no clock slew limit of their own, so
sign-off judges the pins against that. The flow's limit on a branch's edge, 60 ps
in the main line, is 90 ps for this product (``CLOCK_BANK_SLEW`` in
``flow/zcr_sram64.mk``).

The slower gate costs advance. At the tree stage of run 021 a branch from the
root net of the lane's tree, the net that the tree's first buffer behind the lane
gate drives and the earliest tap, left the pins of luma banks 0 and 1
and of the chroma bank as little as 56 ps ahead of their registers at SS, against
the target of 85 ps, while luma banks 2 and 3 reached the target. The main line's
tree stage gave 70.7 to 95.2 ps (run 019), and release 1.3's compact derivative
closed at 47 to 57 ps with hold buffers (section 16.6). The macro's hold of 55 ps
at FF (50 ps and the 10% derate of the typical-only view) is then covered by the
advance and by the flow's hold repair on the macro inputs, as in release 1.3.
The address, write-enable and chip-enable nets reach two pins each, 1,480 macro
inputs against 1,380. The read path gains the advance (section 15.2), so its
budget shrinks with it.

The far branches start at the lane tree's first buffer, where their first
buffers stood beside it and the lane gate, and that spot was the block's worst for
the drop (section 18.6). Moving them towards their banks put them inside a bank,
and legalisation returned them; on the layouts of record they are staggered along
the channel instead. On release 1.7's layout the tree stage gave advances of 28.9 to 60.0 ps at SS for the
banks with far branches (luma banks 0 and 1 and the chroma bank of lane 0, and the
four luma banks of lane 1) and 51.1 to 90.8 ps for the banks hung on a near tap
(luma banks 2 and 3 of lane 0 and the chroma bank of lane 1), and its hold repair
put in 2,097 buffers, against 1,933 in the main line. In sign-off the worst macro
input has +11.8 ps of hold at FF, and the block's worst hold, +4.4 ps at FF, lies
on an APB input (estimates on the typical-only view, run 026). On release 1.8's
layout the block's worst hold is +9.5 ps at FF, on a scan input inside lane 0's
chroma filter (run 028).

18.5 Power
----------

The expected power at the workload is release 1.4's main line and what the second
halves add, as listed below. Every figure rests on the SRAM's typical-only view
and is an estimate.

==============================================  ===========
Part                                            Power, mW
==============================================  ===========
Main line at the workload (run 019)             53.05
Allowance of the ten added macros, 3 mW each    30.00
Second halves' clock pins                       1.64
Leakage of the ten added macros                 1.29
Derivative at the workload                      86.0
==============================================  ===========

Sign-off adds the specification's allowance of 3 mW to each SRAM macro's own
figure, 60 mW for the twenty, against 30 mW in the main line. Each enabled edge
of a bank now clocks two pins of the same energy, so the 1.637 mW of the ten
gated pins (section 17.3) is drawn twice. Each added macro leaks 128.9 uW. The
data pins split between the halves and draw what one macro's did, and the doubled
address and control pins add less than 0.1 mW, since all of the macros' other
pins drew 0.086 mW (section 17.1). The derivative's sign-off configuration sets
its goal at 88.0 mW, the derivation and 2 mW for the hold buffers and wires that
the shorter advance brings. Sign-off measured 85.89 mW at the workload on the
derivative's layout of release 1.8, of which 65.94 mW is macro power, the 60 mW
of allowance for twenty macros and their own 5.94 mW (run 028).

The specification's limits of ``zcr_sram64`` set no limit on the power at the
workload. The target of 60.0 mW of section 17.6 is the main line's, and the
derivative cannot meet it, because the allowance of its twenty macros alone is
60 mW.

18.6 Power grid and drop
------------------------

Release 1.4's main line drops 1.74% at 53.05 mW (run 019). It is fed at all four
edges, mostly through the north and south ends of its M7 straps. Fed there alone
it drops 1.77%, and fed at the west and east ends alone 23.5% (integration notes,
section 1.1). Its grid takes 20.7% of the M6 tracks and 24.4% of the M7 tracks,
against 30% each.

The derivative carries about 86 mW, of which about 66 mW flows in the ten bank
columns. They have the main line's footprint, so each column carries about twice
the macro current of the main line. The main line's drop scaled by the whole power
would be 1.74% x 86.0 / 53.05 = 2.82%, close to the limit, and the current moves
towards the columns, so the drop is measured instead.

The measurement is a trial of sign-off's power and IR checks on release 1.4's
main line layout, fed at all four edges, with the allowance set to 6 mW for each
``fakeram_256x128``. The columns then carry the derivative's 60 mW of allowance in
the same places, 63.0 mW with the macros' own figures. The derivative's columns
carry 66.0 mW, the second halves' clock pins and leakage included, so the trial's
drop is multiplied by 66.0 / 63.0 = 1.05. The rest of the current is about the
same in both layouts, so the factor bounds the difference.

The trial (``make drop-trial``, run 021) gave 83.05 mW at the workload, 63.00 mW
of it in the macros, and a drop of 2.524% (17.67 mV) on each rail, against 1.74%
with 3 mW a macro. The drop multiplied by 1.05 is 2.65%.

The rule set before the layout kept the main line's grid if the multiplied drop
was at most 2.7%, and added M7 metal otherwise, within the 30% share. The trial
kept the grid. The factor does not bound the difference, though, since the logic
current counts for more per mW than the macros' (design review row 59), and the
derivative's own layouts dropped more than the trial: 2.96% on VSS with its first
pins and 3.11% on VDD with the main line's pins (run 021), both at about 86 mW.
Both worst spots lie beside lane 0's root, where the far branches' first buffers
stand with the lane tree's first buffer (section 18.4), on top of about 17 mV along
the M7 straps of the bank columns.

Wider straps were tried first: M7 straps of 0.672 um at a pitch of 6.08 um and M6
straps of 0.416 um, within 30% of each layer's tracks, held the drop at 2.40% and
2.37% (run 021, layout 3). The strap ends are the block's supply pins, though,
through which the chip mesh feeds it, and at another pitch and width they no
longer meet the main line's mesh, which the slot fixes as it fixes the signal
pins. The derivative therefore keeps the main line's grid, straps and 414 feed
points, and its supply pins are the main line's. Instead the cluster is taken
apart: the far branches' first buffers stand 8 um a bank slot north and south of
the lane tree's first buffer along the channel (``CLOCK_BRANCH_STAGGER`` in
``flow/zcr_sram64.mk``). The layout of record of release 1.8 measures 2.44%
(17.11 mV) on VDD and 2.34% on VSS at 85.89 mW in its whole sign-off (run 028),
the worst spot at a clock tree buffer at (332.6, 54.3) um; release 1.7's measured
2.70% (run 026). The chip mesh must continue the M7 straps across both long edges
as for the main line.

18.7 Closure and checks
-----------------------

The own checks judge the derivative as they judge the other products: the
outline, the grid share, the SLVT share, the GDS layers, the four-state and scan
shift simulations, the power sources, the bank access monitor, the power split by
class with twenty macros, and the feed trials at the north and south and at the
west and east strap ends. A check added for it, ``make check-pins``, compares
every pin and the die with the main line's at the same stage and fails on any
difference in position, edge or layer. The floorplan check holds each bank to two
halves stacked as in section 18.3. Its failing case splits the main line's placed
banks into halves and breaks them, and it must report a bank without macros, a
bank with one half, two overlapping halves, a half whose pins face away and a high
half left unflipped.

The whole sign-off of release 1.8's layout of record gave SIGNOFF PASS with 28
checks passed (run 028): setup +31.1 ps at SS, hold +9.5 ps at FF, 85.89 mW at
the workload and a drop of 2.44% (estimates on the typical-only view), 84,074
placed cells, and every own check passing, the pins among them.

CI runs the derivative's synthesis and placement, its early sign-off, the
floorplan and scan check, the pin check against the main line's placed design,
and the locked bench on its RTL, with the wrapper fault that the bench must fail
(``make sram64-wrapper-bad``).
``make equivalence-final PRODUCT=zcr_sram64`` proves its final netlist equal to
its RTL outside CI. ``make release`` builds and signs off the three products one
at a time, and writes and checks the hand-off views of all three. Its run from a
clean clone of release 1.8's commit is run 029.
