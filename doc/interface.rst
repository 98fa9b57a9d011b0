..
   ----------------------------------------------------------------------
   interface.rst
   Ports, stream formats and registers of Yerington-ZCR
   ----------------------------------------------------------------------

=====================================
Yerington-ZCR interface specification
=====================================

This specification describes release 1.8, whose three products share its ports,
registers, behaviour and port budgets. Release 1.0 lacks the framing-error
register of section 4.4 and does not read ``tlast``, and where release 1.0
differs, the text says so. The changes of the other releases are given in their
run records.

1. Ports
========

Every port is registered at the boundary, and no path runs from an input port to
an output port. The ports are listed below by interface.

====================  ===  =====  ==========  =====================================
Port                  Dir  Width  Clock       Function
====================  ===  =====  ==========  =====================================
``core_clk``          in   1                  Core clock, 1.15 GHz
``core_rst_n``        in   1      async       Core reset, active low
``s0_axis_tdata``     in   128    core_clk    Source stream of lane 0 (wide camera)
``s0_axis_tvalid``    in   1      core_clk
``s0_axis_tready``    out  1      core_clk
``s0_axis_tlast``     in   1      core_clk    Last beat of a tile (judged, 4.4)
``s0_axis_tuser``     in   1      core_clk    Header beat
``s1_axis_*``         as   s0     core_clk    Source stream of lane 1 (tele camera)
``frame_start``       in   1      core_clk    Frame-start strobe
``handoff``           in   1      core_clk    Handoff strobe
``m_axis_tdata``      out  32     core_clk    Output stream
``m_axis_tvalid``     out  1      core_clk
``m_axis_tready``     in   1      core_clk
``m_axis_tlast``      out  1      core_clk    Last beat of a 48x24 output tile
``m_axis_tuser``      out  1      core_clk    First beat of a frame
``pclk``              in   1                  APB clock, 200 MHz
``presetn``           in   1      async       APB reset, active low
``paddr``             in   12     pclk        Byte address
``psel``              in   1      pclk
``penable``           in   1      pclk
``pwrite``            in   1      pclk
``pwdata``            in   32     pclk
``pstrb``             in   4      pclk        Byte strobes of a write
``pprot``             in   3      pclk        Ignored
``prdata``            out  32     pclk
``pready``            out  1      pclk
``pslverr``           out  1      pclk
``test_mode``         in   1      static      Reset synchronizer bypass
``scan_en``           in   1      static      Scan shift and clock gate test enable
``scan_in``           in   16     both        Scan chain inputs
``scan_out``          out  16     both        Scan chain outputs
====================  ===  =====  ==========  =====================================

The ``tuser`` ports are one bit wide (``[0:0]``). Scan chains 0 to 13 and 15 are
clocked by ``core_clk`` and chain 14 by ``pclk``. In functional mode ``scan_out`` carries
no function.

2. Source streams
=================

2.1 Tile format
---------------

A beat is accepted in a cycle in which ``tvalid`` and ``tready`` are both high. A
source tile is one header beat (``tuser`` high), its luma rows and then its chroma
rows. The header fields are given below. Other header bits are ignored.

==========  ========  ===================================================
Bits        Field     Meaning
==========  ========  ===================================================
12:0        X0        Source column of the tile's first pixel (even)
28:16       Y0        Source row of the tile's first row (even)
38:32       W         Width in pixels, a multiple of 8, 8 to 64
45:40       H         Height in rows, a multiple of 4, 4 to 40
48          FIRST     First tile of a frame
==========  ========  ===================================================

The writer takes W with bits 2:0 cleared and limited to 8 to 64, and H with bits
1:0 cleared and limited to 4 to 40. The header is followed by H luma rows of W/8
beats, with pixel i of a beat in bits 16i + 9 to 16i, and then by H/2 chroma rows
of W/8 beats. A chroma beat holds Cb and Cr alternately, with Cb in containers 0,
2, 4 and 6 and Cr in containers 1, 3, 5 and 7, so one beat carries four columns
of both components. Bits 15 to 10 of every container are ignored. A tile of 64 by
40 pixels takes 481 beats.

The writer counts beats from the header and does not use ``tlast`` to frame a
tile. A header beat in the middle of a tile abandons the partial tile and starts
a new one in the same buffer. The block compares ``tlast`` with the count and
records a disagreement as a framing error (section 4.4). Release 1.0 does not
read ``tlast``.

2.2 Flow control
----------------

``s0_axis_tready`` and ``s1_axis_tready`` are low while the lane is gated, from
the second ``core_clk`` edge after the core reset's sampling edge until three
cycles after the core reset ends, and while the writer's input FIFO is full. The
sampling edge is the first edge after ``core_rst_n`` falls, or the second where
the fall comes within the setup time of the reset synchronizer's sampling flop
before the first (plan section 7.2). The ready ports can still be high at the
sampling edge and at the edge after it, so up to two beats can be accepted there,
while the registers behind the port are not yet held in reset; no beat is
accepted at a later edge. Such beats are the beats in flight of the core reset row
of section 5.
Section 4.4 gives the outcome for the beats that a lane accepts in the two cycles
before its ``tready`` falls at a gating. While the lane aligns its stream after a
reset or an ungating (plan section 8.4) it accepts and discards beats until a
header with FIRST set.
A lane holds at most two tiles, one per buffer, and takes the next tile only
when a buffer is empty.

3. Output stream
================

One beat carries one output pixel, in the order of plan section 3.

==========  ===================================================================
Bits        Content
==========  ===================================================================
9:0         Luma Y
25:16       On even output rows, Cb on even columns and Cr on odd columns;
            0 on odd rows
others      0
==========  ===================================================================

``m_axis_tuser`` is high on the first beat of a frame and ``m_axis_tlast`` on the
last beat of each 48x24 output tile. Once ``m_axis_tvalid`` is high it stays high
with stable data until the beat is accepted.

Without back-pressure each beat leaves exactly 26 cycles after its position was
issued, and the positions of a frame are issued on consecutive cycles when the
source tiles are ahead of the output. The first position of an output tile is
issued at most 8 cycles after the last beat of each active lane's source tile for
it is accepted, provided a credit is free and the previous positions have been
issued. A source tile accepted 8 or more cycles before its output tile's first
position is due therefore causes no gap. Tiles 48 pixels wide take all 8 cycles,
because each of their chroma rows ends in an extra word of two samples. The first
position of a frame is issued as plan section 8.2 states. When ``m_axis_tready``
is low, beats stand in the 36-entry FIFO, later beats of the frame leave later by
the number of beats standing, and the issue stops when the credits run out.

4. Registers
============

4.1 Map
-------

The registers are 32 bits wide at the byte addresses below. ``paddr[1:0]`` and
``pprot`` are ignored. Unused bits read as 0 and ignore writes. Writes honour
``pstrb`` byte by byte. Shadow registers are copied into the active bank at the
first frame start after a commit (plan section 8.1).

=======  ==============  ======  ============  ====================================
Offset   Name            Access  Reset         Fields
=======  ==============  ======  ============  ====================================
0x000    ID              RO      0x5A43_5201   Block identifier
0x004    STATUS          RO      0x20          see 4.2 (lane 0 runs)
0x008    COMMIT          RW      0             bit 0: commit pending; writing 1 sets
                                               it, writing 0 has no effect
0x00C    FRAME_SIZE      shadow  0             6:0 TILES_X - 1, 22:16 TILES_Y - 1
0x010    ALPHA_STEP      shadow  0x40          8:0 alpha step (256 is 1.0)
0x014    FRAMING_ERROR   W1C     0             see 4.4 (not in release 1.0)
=======  ==============  ======  ============  ====================================

Each lane L has the shadow registers below at 0x040 + 0x040 L.

=======  ======  =======  ============  ==========================================
Offset   Name    Bits     Reset         Format
=======  ======  =======  ============  ==========================================
+0x00    A00     14:0     0x1000        signed Q2.12
+0x04    A01     14:0     0             signed Q2.12
+0x08    A10     14:0     0             signed Q2.12
+0x0C    A11     14:0     0x1000        signed Q2.12
+0x10    TX      25:0     0             signed Q13.12
+0x14    TY      25:0     0             signed Q13.12
+0x18    CX      25:0     0             signed Q13.12
+0x1C    CY      25:0     0             signed Q13.12
+0x20    K1      15:0     0             signed
+0x24    K2      15:0     0             signed
+0x28    G1      15:0     0             signed
+0x2C    G2      15:0     0             signed
+0x30    RSHIFT  4:0      0             unsigned
=======  ======  =======  ============  ==========================================

The active bank starts at the same reset values. TILES_X - 1 takes 0 to 127 and
TILES_Y - 1 takes 0 to 127, and u and v must stay below 8192 and 4096.

4.2 Status
----------

The status register shows the frame sequencer's state, as listed below.

=======  ================  ======================================================
Bits     Field             Meaning
=======  ================  ======================================================
0        STEADY            Steady lane S
1        FADING            Cross-fade running, F
2        ARMED             Handoff armed, H
3        COMMIT_PENDING    Shadow committed and not yet copied
4        FRAME_BUSY        A frame is being issued or a frame start is pending
5        LANE0_ON          Lane 0 runs
6        LANE1_ON          Lane 1 runs
24:16    ALPHA             Alpha A of the current frame
=======  ================  ======================================================

4.3 Transfers and errors
------------------------

Every access completes with ``pready`` high after wait states, while the ``pclk``
side waits for the core's answer. An access is answered with ``pslverr`` high and
changes nothing in the cases below. A read with an error returns 0.

- The core is in reset, or its reset ended less than the core-ready
  synchronizer's delay before.
- The offset is not in the map of 4.1 (0x018 to 0x03C, 0x074 to 0x07C, 0x0B4 and
  above). In release 1.0, 0x014 is outside the map too.
- A write to ID or STATUS.
- A write to a shadow register while COMMIT_PENDING is set.

``pready`` is low from the second ``pclk`` edge after the APB reset's sampling
edge until ``presetn`` rises. The sampling edge is the first ``pclk`` edge after
``presetn`` falls, or the second where the fall comes within the setup time of the
reset synchronizer's sampling flop before the first (plan section 7.2). ``pready``
can still be high at the sampling edge and at the edge after it, where the bridge
is not yet held in reset, so an access can complete there with the answer that
the bridge formed; no access completes at a later edge. An access whose setup phase starts in the first ``pclk`` cycle
after ``presetn`` rises is served normally.

FRAMING_ERROR is not a shadow register. Reads and writes of it are served while
COMMIT_PENDING is set. During a core reset an access to it is answered with
``pslverr`` like any other.

4.4 Framing errors
------------------

The block judges every beat that a lane takes from its source stream, except the
beats that it discards while it aligns (section 2.2). The header with FIRST
that ends the alignment is judged. Beats that a lane discards at its gating are
never taken and are not judged. A framing error is one of the following.

1. A beat with ``tlast`` high that is not the last chroma beat that the header's
   W and H give. A header with ``tlast`` high is one, and so is a data beat with
   ``tlast`` high between the last beat of a tile and the next header.
2. The last beat of a tile, as counted, with ``tlast`` low.
3. A header before the counted last beat of the tile in progress.

A data beat between tiles with ``tlast`` low is discarded, as in release 1.0,
and is not an error. A header with ``tlast`` high in the middle of a tile is one
error. The writer's behaviour does not change with an error.

The FRAMING_ERROR register holds one sticky bit a lane, as listed below.

=======  ===============  =========================================================
Bits     Field            Meaning
=======  ===============  =========================================================
0        LANE0_FRAMING    Lane 0 has taken a framing error
1        LANE1_FRAMING    Lane 1 has taken a framing error
31:2     (none)           Read as 0
=======  ===============  =========================================================

A framing error sets its lane's bit two core cycles after the lane takes the
beat. The lane takes a beat one core cycle after its acceptance at the port at
the earliest, and later while its input FIFO holds earlier beats or while it
waits for a buffer or a write queue. Writing 1 to a bit with ``pstrb[0]`` high
clears it, and writing 0 leaves it. A clear and a new error of the same lane in
one core cycle leave the bit set. A core reset clears both bits. Gating a lane
and its realignment leave them, and the APB reset does not reach them.

Outside a core reset, a lane is gated only at a frame start, by rule 1 of plan
section 8.3. The lane stops in cycle G - 1, in which its bit in STATUS (LANE0_ON
or LANE1_ON) falls, and its ``tready`` is low from cycle G until it is ungated.
From G - 1 the lane takes no beat, and it discards the beats in its input FIFO
and empties its buffers. ``tready`` can still be high in G - 2 and G - 1, so beats can be accepted
in those two cycles. The outcome for a beat accepted in cycle A is given below.

=================  ==========================================  ==========================
Accepted in        Beat                                        FRAMING_ERROR
=================  ==========================================  ==========================
G - 3 or earlier   Taken as usual if the lane takes it by       Judged, so an error sets
                   G - 2, which is A + 1 at the earliest.       the bit two cycles after
                   A beat still in the FIFO in G - 1 is         the take, by cycle G
                   discarded without being judged.
G - 2 or G - 1     Discarded without being taken                Not judged, no bit is set
=================  ==========================================  ==========================

A discarded beat has completed its transfer at the port. Its data is lost with
the lane's buffers and never reaches the output stream. It is not judged later
either, because the lane realigns on a FIRST header when it is ungated again
(section 2.2). A source must not rely on a beat accepted in G - 2 or G - 1 being
written or judged. A source that ends the lane's stream with the last tile of
the lane's last cross-fade frame (plan section 8.4) offers no beat there. From
cycle G on, FRAMING_ERROR holds the errors of every beat that the lane took.

5. Concurrent events
====================

The outcome is fixed wherever two requests meet on one address or resource, as
listed below.

==============================================  ====================================
Events                                          Outcome
==============================================  ====================================
Bank read and tile write in one cycle           The read is served, the write waits
                                                for the next free cycle
Shadow write and the frame-start copy           The write is answered with
                                                ``pslverr`` from the commit until the
                                                copy ends, so the copy takes one set
FRAMING_ERROR clear and a framing error of its  The bit stays set
lane in one core cycle
FRAMING_ERROR read and a framing error in the   The read returns either value; the
cycle that the read samples                     next read returns 1
COMMIT write and the frame-start copy decision  A commit is copied at the first
                                                frame start whose copy decision sees
                                                it; a COMMIT write during a copy has
                                                no further effect
``frame_start`` and ``handoff`` in one cycle    The handoff counts before the frame
                                                start (plan section 8.3)
``handoff`` after a sampled ``frame_start``     The handoff counts after the frame
                                                start, also while its copy and rules
                                                are pending (plan section 8.3)
``handoff`` during a cross-fade                 Remembered, and reverses the fade at
                                                the flip
``frame_start`` during a frame                  Ignored if sampled two or more
                                                cycles before the frame's last
                                                issue, taken from the cycle before
                                                it on (plan section 8.2)
Core reset during an APB access                 Answered with ``pslverr``; the
                                                access never takes effect after the
                                                reset
APB reset during an APB access                  The access may take effect once in
                                                the core; the master sees no answer
                                                after the edge after the sampling
                                                edge (section 4.3)
Core reset during a source or output transfer   The beats in flight (section 2.2)
                                                are lost; the lane realigns on the
                                                next FIRST header
Lane gating and a source beat accepted in       The beat is discarded and not
G - 2 or G - 1 (section 4.4)                    judged
==============================================  ====================================
