..
   ----------------------------------------------------------------------
   010_busy_count_proof.rst
   Proof of the busy count survivor under the transform limits
   ----------------------------------------------------------------------

==================================================
Run 010: the busy count survivor under the limits
==================================================

1. Outcome
==========

The closure run (008) drew a fourth survivor in the window reader. The compare of
slot 0 with ``top_slot`` in the busy counts (``window_reader.sv`` line 820, lane 0)
is stuck at 0, so the busy count of slot 0 is not set when slot 0 holds the top row
of a chroma window. No test can catch it, because no input that the position order
and the limits of plan section 6.3 allow makes the mutant differ from the design.
This is proved below for the window reader alone, with those rules as
assumptions, and the same proof ends in a counterexample as soon as the y step
limit is dropped. The rules are checked in turn at both window readers in every
bench run, and a fault in the coordinate generator that breaks one of them is
caught.

The cases are listed below. Times are wall clock on this machine, each proof on
one core and each bench build on four threads. The miter run is not part of
``mutant-proofs-bad`` because of its time.

=================================  =====================================  ========  =============================  =====
Case                               Target                                 Expected  Result                         Time
=================================  =====================================  ========  =============================  =====
``busy_top_slot`` mutant, limits   ``mutant-proof-busy-top-slot``         PASS      PASS, induction over 6 cycles  17 s
Same, ``y_step_free`` left free    ``mutant-proof-busy-top-slot-y-free``  fail      FAIL at step 6                 12 s
Miter, ``y_step_free`` left free   ``mutant-miter-busy-top-slot-y-free``  fail      FAIL at step 8                 717 s
Position rules, twelve bench runs  ``position-rules-check``               pass      12 of 12 pass, none broken     25 s
``position_rules_bad.patch``       ``position-rules-check-bad``           fail      12 of 12 fail at rule 1        20 s
=================================  =====================================  ========  =============================  =====

2. Why no test reaches it
=========================

A busy count keeps a new word out of a slot for the two cycles after a window
used that slot. The mutant differs from the design only in the next value of
``busy[0]``, and the two counts differ only in the two cycles after a window took
slot 0 as its top slot. ``busy[0]`` is read in three places: as the delay of a new
request for slot 0, in the queue bypass that tests that request, and in the free
test of a prefetch into slot 0.

Slot 0 holds the Cb word of a chroma row j with j mod 3 = 0 and an even word
index. Within two cycles of its use the only Cb window to come is that of the next
column pair. Under the limits the pair moves at most 2.54 source pixels in x and
0.25 in y, so its row pair changes by at most one row and its word index by at
most one. A request for slot 0 needs a new word there, which takes a move of two
rows or two word indices. A prefetch in those two cycles fetches the index after
that of the pair, which is odd, so it never targets slot 0. The count is therefore
never read while the two differ, and every output of the mutant is that of the
design.

The sign-off bench cannot get closer than this: its own runs already reach the
transform limits exactly (``max_transform``), and a run beyond them is outside the
specification.

3. Method
=========

``window_reader_limits.sv`` holds one window reader. ``tb/position_rules.sv``
states the rules below for the positions that reach it, and the harness assumes
that none is broken in any cycle. The block is assumed to be reset in its first
cycle. Every other input is free in every cycle: the reset, ``lane_run``, the
position values, the headers, the write requests and the bank read data.
``scan_en`` is tied to 0 and ``LUMA_TAPS`` is 2. The rules are listed below.

====  ==========================================================  ==================================
Rule  Rule                                                        Source
====  ==========================================================  ==================================
0     Columns alternate, starting from an even one                coordinate generator order
1     An odd column repeats the row and chroma position of the    coordinate generator (chroma is
      even column before it                                       held for odd columns)
2     A tile starts at the first position of an even row          tile order, plan section 3
3     A tile ends on an odd row                                   24 rows a tile
4     No position in the two cycles after a clear                 a cleared writer refills a tile
                                                                  first, and positions trail their
                                                                  issue by nine cycles
5     The next buffer's header holds for the two cycles before a  the writer holds a full buffer's
      tile's first position                                       header
6     That header is 8 to 64 wide in steps of 8 and 4 to 40 high  the writer's clamp
      in steps of 4
7     x moves 0 to 2.54 source pixels from one column pair to     x step limit, plan section 6.3
      the next on an even row
8     y moves at most 0.25 source pixels from one column pair to  y step limit, plan section 6.3
      the next on an even row (dropped by ``y_step_free``)
====  ==========================================================  ==================================

``busy_top_slot_shadow.sv`` keeps a second count for slot 0 by the mutant's rule,
from the reader's own signals, and asserts that it equals ``busy[0]`` in every
cycle in which one of the reads of section 2 can take place. The prefetch read is
taken whenever slot 0 can be a prefetch target, needed or not, which asks more
than equality needs. The two designs stay in step until ``busy[0]`` is read while
the counts differ, so the assertion gives equal outputs. It also asserts three
invariants that keep the induction to reachable states, and they are proved with
it: the harness follows the reader's wait for a tile start, no tile start is
awaited after an even row position, and within a tile the chroma constants are
those of a header of rule 6.

``scripts/prove_property.py`` reads the design as ``prove_mutant.py`` does (clock
gates as register enables, synchronous clears, every register at 0 before the
reset) and runs SymbiYosys k-induction with smtbmc and z3, since the rules compare
32-bit sums. A failed induction step, a time-out or an unknown answer fails the
target.

With ``y_step_free`` free the base case fails at step 6. After a reset, a row
starts on chroma row 12 with slot 0 on top, and the next column pair jumps to
row 0 and misses slot 0 while the two counts differ.

4. Position rules in the bench
==============================

``tb/position_rules_tb.sv`` runs the bench unchanged with ``position_rules`` on the
inputs of both window readers, clocked by the reader's own clock. The positions of
each run are listed below, all with no rule broken and with BENCH PASS.

==================  ===============  ===============
Run                 Lane 0           Lane 1
==================  ===============  ===============
``workload``        9,216            9,216
``steady_tele``     4,608            11,520
``backpressure``    6,912            6,912
``source_stalls``   18,432           18,432
``max_transform``   42,624           41,472
``registers``       5,760            4,608
``core_reset``      13,158           10,735
``apb_reset``       6,912            6,912
``reset_sweep``     15,662           3,123
``handback``        23,040           23,040
``idle_lane``       16,647           16,128
``commit_race``     13,824           4,608
==================  ===============  ===============

``position_rules_bad.patch`` lets odd columns take their own chroma position. Every
run then breaks rule 1 at its second position and fails.

5. Miter proofs
===============

The proof of section 3 rests on the list of reads of ``busy[0]``. A miter of the
design and the mutant needs no such list, so one was tried on the same rules
with ``prove_mutant.py`` (ABC correspondence, then PDR), while they were still
written inside the harness rather than in ``tb/position_rules.sv``. It gave no
answer within the budget of 1,500 s on either case below, so neither counts.

=============================================  ========  =========================
Case                                           Expected  Result
=============================================  ========  =========================
``busy_top_slot``, ``y_step_free`` left free   fail      time-out at 1,504 s, PDR
                                                         at frame 6
``prefetch.patch``, limits assumed             fail      time-out at 1,505 s, PDR
                                                         at frame 5
=============================================  ========  =========================

The first case was then run as a bounded search over 10 cycles with z3
(``mutant-miter-busy-top-slot-y-free``). It ends at step 8 with
``chroma_write_grant`` at 1 in the design and 0 in the mutant. After a row start
on chroma row 18 with slot 0 on top, the y position jumps to row 9, the next Cb
window misses slot 0, and the mutant, whose count is 0, sends the read past the
queue in the cycle that the design grants to the tile writer. Outside the y step
limit the survivor is therefore seen at the reader's ports.

6. Not covered
==============

- The proof covers the window reader alone. Its rules are checked at the
  reader's inputs in the twelve bench runs, not proved from the coordinate
  generator, the tile writer and the sequencer.
- The reads of ``busy[0]`` were found by reading ``window_reader.sv``. A new
  read of the count would not be seen by the shadow proof, though it would be by
  a miter.
- ``LUMA_TAPS`` is 2 in the harness. The chroma reader does not depend on it.
- As in run 007, the design starts from all-zero registers, sub-cycle timing of
  the reset and the clock gate latch is abstracted, and the sign-off command still
  counts the mutant as a survivor.
