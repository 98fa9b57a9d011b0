..
   ----------------------------------------------------------------------
   007_mutant_proofs.rst
   Proofs and a read check for the mutant survivors
   ----------------------------------------------------------------------

=============================================
Run 007: proofs and a check for the survivors
=============================================

1. Outcome
==========

Run 006 left three mutants that the bench did not catch, with an argument that
none of them changes an allowed output. Two of them are now proved equal to the
design by a sequential equivalence proof, and each proof is seen to fail on a
deliberate fault beside its mutant. The third changes a source ``tready`` in
every bench run, so no proof can exist. It is killed by a new check of the
chroma bank reads, which runs the twelve bench runs unchanged. The outcomes are
listed below. Times are wall clock on this machine, each proof on one core.

==========================================  ====================  ===============================  =======
Mutant                                      Outcome               Target                           Time
==========================================  ====================  ===============================  =======
output_stream ``credit_return`` reset lost  proved equal          ``mutant-proof-credit-return``   11 s
tile_writer ``chroma_offset[2]`` inverted   proved equal          ``mutant-proof-chroma-offset``   702 s
window_reader prefetch condition inverted   killed in every run   ``chroma-read-check-bad``        21 s
                                            by the read check
==========================================  ====================  ===============================  =======

The mutants are made at run time from ``rtl/`` by the patches in
``tests/cases/mutants``, applied without fuzz to copies under
``build/mutants``, so a patch that no longer fits the RTL stops its target.
Each patch is the source edit that has the effect of the sign-off command's
change, read from its ``mutated.v``. The command mutates lane 0 alone, while a
patch changes the module, so a proof covers both lanes.

2. Method
=========

``scripts/prove_mutant.py`` reads the design and the mutant with Yosys
(``read_slang``) into a harness, turns each kit clock gate into the enable of the
registers that it clocks, makes the asynchronous clears of the reset
synchronizer synchronous (``async2sync``), and builds a miter that compares every
output of the harness in every cycle. Both designs start with every register at
0, as in the sign-off command's own proofs, and every input is free in every
cycle, resets included, except the tied ports. SymbiYosys 0.68 proves the miter
with ABC (register correspondence over four frames, then PDR), and z3 replays a
counterexample. A time-out or an unknown answer fails the target. The budget is
1,500 s a proof.

The equivalence tool of the flow was tried first on the same harnesses, with
the mutant mapped to gate cells. Both jobs ended without an answer: the
``credit_return`` job found no relation between the registers after 306 s, and
the ``chroma_offset`` job used up its search share at 541 s of a 600 s budget.
The second proof needs an invariant that ties bit 2 of the offset to the parity
of the luma beat count, which a relation between register pairs does not
give. A job on the whole block for ``credit_return`` also ended without an
answer after 656 s. The tool's own lines are kept with
``make mutant-equivalence`` in ``tools/``, and the open proof stands in for it
on these two mutants.

3. credit_return
================

The harness (``credit_return_cone.sv``) holds the core reset synchronizer, the
output stream and the frame sequencer, wired as in ``zcr``, because
``credit_return`` reaches nothing else. Every other net of the block that enters
these units is a free input, and every net that leaves them is compared, so an
equal harness means an equal block. ``test_mode`` and ``scan_en`` are tied to 0,
the functional mode of plan section 7.3. The reset pin itself is free, with
pulses of any length at any time, so the length of the internal reset is not
assumed: it follows from the synchronizer. A pulse of ``core_rst_n`` clears both
synchronizer stages, and the timed output stage then stays high for at least
two edges, so the edge that clears ``m_axis_tvalid`` is followed by one at which
``credit_return`` loads 0 in both designs while the sequencer reloads its 36
credits.

==========================================  ==========  =======  ====================
Case                                        Expected    Result   Time, two runs
==========================================  ==========  =======  ====================
Mutant, ``test_mode`` tied to 0             PASS        PASS     11 s, 11 s
``credit_return_bad.patch``, reset to 1     fail        FAIL     25 s, 110 s
Mutant, ``test_mode`` free                  fail        FAIL     118 s, 41 s
==========================================  ==========  =======  ====================

The counterexamples ended at steps 45 to 103. PDR takes a different path in
each run, so the time of a failing case varies.

The third case keeps the mutant and lets ``test_mode`` move. The bypass then
takes the reset pin straight to the logic, a reset of one edge leaves
``credit_return`` set after it, and the counterexample ends with the two
sequencers holding different credit counts. This shows that the pass rests on
the synchronizer and not on an assumption about the reset input.

4. chroma_offset
================

The harness (``tile_writer_banks.sv``) holds the tile writer alone, with every
port compared except the chroma write data, which is shown only in the cycle
after a grant outside reset. That is when the window reader drives it into the
bank with the write enable set (its write enable is the registered grant,
cleared by reset or lane gating). In other cycles the head of the chroma queue
can hold a word that was loaded while the reset held every entry gate open, and
no bank stores it. Without that rule the proof fails within a few cycles: a
reset after an odd number of luma beats loads every queue entry with a word
merged at the flipped offset, and the empty queue shows it. ``scan_en`` is tied to 0, and the reset, ``lane_run`` and
every stream and grant input are free.

The mutant flips bit 2 of ``chroma_offset`` on every luma beat. The writer clamps
the height to a multiple of 4 from 4 to 40, so a tile has an even number of luma
beats and the offset is back to 0 when the chroma rows start. No input rule is
assumed for this: the clamp is in the writer.

==========================================  ==========  =======  ====================
Case                                        Expected    Result   Time
==========================================  ==========  =======  ====================
Mutant                                      PASS        PASS     702 s
``chroma_offset_bad.patch``, one flip on    fail        FAIL     56 s, 60 s (step 7)
the last luma beat
==========================================  ==========  =======  ====================

The faulty tile writes its first chroma word with the samples four places off,
which the counterexample shows at the chroma write data. The two ABC scripts
that were tried beside it (a second correspondence pass after rewriting, and
correspondence over eight frames) proved the mutant in 399 s and 432 s, so the
time is set by PDR on the offset invariant.

5. Prefetch
===========

The mutant inverts the held-word test of the prefetch for the Cr word of the
upper row (target 2 of the loop, the one drawn in three sign-off runs). It then
reads a word that the slot already holds and skips a refill that the demand
reads later make up. The output beats and their timing do not change, so the
bench passes, including ``max_transform`` at the exact transform limits. The
extra reads take cycles from the tile writer, though. A scratch comparison of
the port values of both designs in every cycle of the twelve runs, not kept in
the project, found a source ``tready`` different in every run, first
``s0_axis_tready`` at cycle 4,048 of ``workload``. The patch changes both lanes,
and ``s0_axis_tready`` differs in eleven of the runs, ``s1_axis_tready`` in all
twelve. Since the interface specification leaves the writer's FIFO state to the
design, no port check can tell the two apart, and no proof of equality is
possible.

``tb/chroma_read_tb.sv`` runs the bench unchanged and adds
``tb/chroma_read_check.sv`` on each lane. The check follows the rule of plan
section 6.1 that the chroma reader reads a word only when it needs one: from the
bank pins, the reader's row start strobe and the lane's reset and run inputs,
it tracks the word that each of the twelve held slots last received and fails on
a read of that same word before a row start, reset, gating or write of it. The
results are listed below.

==========================  =================================  =========
Design                      Result                             Time
==========================  =================================  =========
RTL                         12 of 12 runs pass, 0 repeated     28 s
                            reads (776 and 1,330 chroma reads
                            in ``workload``)
``prefetch.patch``          12 of 12 runs fail, first at       21 s
                            cycle 2,783 of ``workload`` (word
                            4 into slot 7)
==========================  =================================  =========

The check reaches inside the design, which the sign-off bench may not do, so the
sign-off command still counts this mutant as a survivor.

6. Not covered
==============

- The proofs work at the cycle level. Sub-cycle timing of ``core_rst_n`` and the
  latch inside the clock gate are abstracted, as in the rest of the functional
  verification.
- Both designs start from the same all-zero state. A proof from any common
  power-up state was not run.
- ``tile_writer_banks.sv`` encodes the window reader's write enable by hand.
  The rule was read from ``window_reader.sv``, not proved.
- The chroma offset proof takes 12 minutes and is not fit for CI. The
  ``credit_return`` proof with its fault ``credit_return_bad`` (under 2
  minutes) and the read check with its fault (under a minute) are.
- The closure run (008) drew a fourth survivor, ``'4'(slot) == top_slot'`` stuck
  at 0 in the busy counts of the window reader (slot 0 of lane 0). Under the
  read check it makes as many chroma reads as the RTL in each of the twelve
  runs, and a scratch port comparison found no difference in them. With the
  window reader alone and its inputs free, the proof script finds it changing
  ``chroma_write_grant`` after four cycles, so an answer needs the transform
  limits as assumptions on the reader's inputs, or a test that reaches the
  case. It is not answered here. Run 010 proves it equal under those limits.
