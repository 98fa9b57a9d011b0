..
   ----------------------------------------------------------------------
   017_equivalence.rst
   Proof of the final netlists at the multiplier points
   ----------------------------------------------------------------------

=====================================================
Run 017: the final netlists proved against the RTL
=====================================================

1. Outcome
==========

Sign-off's ``rtl`` check holds the layout to the RTL register by register. On
release 1.2 it passed with 15,574 of 17,401 registers' next states proved, and
noted that 1,827 of 53,468 compare points rest on 20,000 random cycles (64 random
runs, no difference). The note stands in the ``rtl`` check of the sign-off report,
not in ``equiv``, which compares the layout with the synthesized netlist and
proved all of its points. The compact derivative's sign-off left 1,825 such
points.

The equivalence checker proved the netlist of each product's sign-off layout
(``7_eco.v`` beside the DEF after the ECO) equal to the RTL of ``design.json`` as
a whole design, in 31 to 35 s on six threads, with a certificate that the
checker's proof judge accepted. The proof relates the two designs at the 71
compared outputs and the 1,390 SRAM input pins, for every state that the netlist
can power up in. It does not pair registers one to one, so the 1,827 registers
are covered through the ports and SRAM pins they reach. It is not a
register-by-register proof of their next states. ``make equivalence-final`` runs
it for ``PRODUCT=zcr`` and ``PRODUCT=zcr_compact``.

The proof found neither planted fault as a difference. A fault in the output
bits and a fault in the full adders behind ``u_blender.chroma_product_high[10]``
each ended without an answer after about 13 minutes, so the proof fails on them
but does not point at them.

2. The undecided points
=======================

The list of the sign-off run (``rtl/points.txt``, 1,827 lines, all
``undecided registers``) is grouped by unit below. Almost every register holds a
product, a square or a sum of products. The rest take such a sum one stage later.

=================================  =====  ============================================================
Unit (both lanes)                  Bits   Registers
=================================  =====  ============================================================
``u_coordinate_generator``         812    ``candidate_r2`` (sums of squares), ``k1_part_3``,
                                          ``k2_part_5``, ``distortion_x_7``, ``distortion_y_7``,
                                          ``slope_product_x/y``, ``square_cross_x/y``,
                                          ``square_high_x/y``, ``square_low_x/y``, ``r2n_square_3``,
                                          ``slope_square_x/y``, ``radial_6``, a few tile offsets
``u_shading_gain``                 468    ``sample_product_2``, ``gain_sum_1`` and ``gain_carry_1``
                                          (four partial products in carry-save form),
                                          ``luma_out``, ``chroma_out``
``u_luma_filter``                  311    ``g_bank[*].pair_2``, ``row_pair_4`` (sums of tap products)
``u_chroma_filter``                156    ``column_product_1``, ``row_product_2``
``u_tile_writer``                  40     ``chroma_word`` (filtered chroma, one stage on)
``u_blender``                      40     ``luma/chroma_product_low/high``, bits 4 to 13
Total                              1,827
=================================  =====  ============================================================

The blender's registers are the 10-bit lane difference times the low four or
the high five bits of alpha. The sign-off check sweeps its compare points as
combinational problems with a conflict limit of 3,000 in both solver passes
(``abc.log.cmd`` of the run). A multiplier that synthesis built as a tree of
full adders shares few inner nets with the RTL's product, so such a limit is
likely spent before an answer and the point falls to the random runs. The
sign-off run itself gives no reason.

3. Proofs
=========

The make targets are those of commit c621e11, with the fault script of commit
dc3203c. Each run below used the reference written from the RTL with ``scan_out``
removed, a copy of the netlist without ``scan_out``, ``scan_en`` and
``test_mode`` held at 0, both clocks, the main line's synthesis stages as hints
and six threads. The RTL was that of release 1.2 (every file's digest equal to
the sign-off report's).

==========================================  ==========================  ======  ========
Command or run                              Netlist (sha256)            Result  Time
==========================================  ==========================  ======  ========
Job by hand, whole design                   release 1.2 ``7_eco.v``     pass    34 s
                                            (``b160f9ff``)
The same, certificate kept                  release 1.2                 pass    36 s
Kept certificate checked, no search         release 1.2                 pass    13 s
``make equivalence-final``                  ``b160f9ff``                pass    32 s
The same, ``PRODUCT=zcr_compact``           compact, first ECO layout   pass    31 s
                                            (DEF md5 ``c9b9b261``,
                                            ``6f83388d``)
The same, ``PRODUCT=zcr_compact``           compact, clock-padded       pass    35 s
                                            layout (DEF md5
                                            ``417375b2``,
                                            ``b8778721``)
==========================================  ==========================  ======  ========

Times are the checker's wall clock. The make targets took 35 to 38 s in all, and
the checker's memory peaked at 2.2 GB. The release 1.2 netlist is the one beside
the DEF of digest ``12da6106``. The second compact netlist was written in the
same step as the DEF that the compact sign-off report in build/signoff/zcr_compact
names (sha256 ``12d14456``).

The checker compared 2,049 points of the reference (71 outputs, 588 register
words and 1,390 SRAM pins) with 71,447 of the netlist. The reference holds
17,983 register bits and the netlist 17,547.

4. What did not decide
======================

The settings below were tried on the release 1.2 netlist. The checker's own
lines are in tools/README.rst, section 5.

=========================================  =================================================
Setting                                    Result
=========================================  =================================================
No synthesis stages as hints               no answer after 761 s: no relation between the
                                           registers found, 436 reference registers
                                           without a partner
Register-by-register pairing               no answer after 2 s, for those 436 registers.
                                           The sweep that lists open points needs this
                                           pairing and takes no hints, so no point list
                                           of the final netlist was made
A named reset (``core_rst_n``,             pass (32 s and 35 s), but no fault found either
``presetn``), one or three ticks           (section 5)
=========================================  =================================================

The proof does not rest on the stages, since the kept certificate passed a
check without them (13 s above). Without them, though, the search finds no
relation at all.

5. Failing cases
================

Each fault below was planted in the netlist before the candidate was written.
``tests/cases/equivalence_product_bad.tcl`` finds the first full adder behind
``u_blender.chroma_product_high[10]`` and swaps its sum and carry outputs. On
release 1.2 that is ``_132461_``.

===========================================  ==================  =============================  ======
Fault and netlist                            Job                 Result                         Time
===========================================  ==================  =============================  ======
Output bits 0 and 1 swapped, release 1.2     as proved           no answer                      777 s
Full adder fault, release 1.2                as proved           no answer                      765 s
Output swap, release 1.2                     reset named         no answer                      1496 s
Full adder fault, release 1.2                reset named, one    no answer, budget spent        901 s
                                             tick of each clock
Output swap, placed main line                as proved           no answer                      766 s
(``3_place.odb`` of the rebuild)
Full adder A and B swapped (no fault),       as proved           pass                           47 s
release 1.2
===========================================  ==================  =============================  ======

``make equivalence-final-bad`` passes when the clean netlist passes and each
fault ends in a difference or in no answer, and fails on a pass, a refused
input or a fault script that finds no register or adder. On release 1.2 it
passed in 26 min 29 s (``make equivalence-final-bad EQUIVALENCE_THREADS=6``):

.. code-block:: text

   equivalence: RTL against the final netlist, exit 0
   Fault: m_axis_tdata[0] and m_axis_tdata[1] swapped
   equivalence: equivalence_bad left without an answer (exit 2), so the proof fails
   Fault: SN and CON of _132461_ swapped
   equivalence: equivalence_product_bad left without an answer (exit 2), so the proof fails

The two faults took 783 s and 763 s of the checker's time. With
``PRODUCT=zcr_compact`` on the clock-padded layout the target gave the same five
lines and passed in 26 min 35 s (faults 775 s and 774 s). The fault script found
the same full adder, ``_132461_``, in both netlists.

This is weaker than the pattern of ``make equivalence-bad``, which requires the
fault to be found as a difference (exit 1). That requirement is unmet here and
stays listed as a miss: with the job as proved, neither fault is named.

The existing ``make equivalence-bad`` expects the output swap to be found as a
difference on the placed netlist. On a copy of the rebuilt main line's placed
database it was not (six threads in place of eight), so that target is likely
to fail as it stands.

6. Meaning for the sign-off note
================================

The sign-off note stays in the ``rtl`` check, whose method is sign-off's own. For
the behaviour at the block's ports and SRAM pins, the 1,827 points (1,825 on the
compact derivative) no longer rest on random cycles alone: the final netlist of
each product is proved to act as the RTL, with a judged certificate. The proof
holds under these conditions:

- functional mode only (``scan_en`` and ``test_mode`` at 0), with the scan
  outputs left out,
- glitches on clocks and resets, and the crossings between ``core_clk`` and
  ``pclk``, are not judged,
- the SRAMs are compared at their pins,
- the registers are not paired, so a register whose value reaches no port or
  SRAM pin is not judged (the run without hints named 178 reference register
  bits on which no port rests).

7. Not checked
==============

- The proof reads the ``.v`` netlist that the flow writes beside the DEF, not the
  DEF that sign-off reads. For release 1.2 and the clock-padded compact layout a
  netlist written from the DEF (``scripts/def_to_netlist.tcl``) was compared with
  the ``.v`` by hand, instance by instance and pin by pin, and was equal (84,537
  and 83,591 instances). ``make equivalence-final`` makes no such comparison.
- No planted fault was found as a difference, so the proof shows that these
  faults do not pass, not where they are. A fault that leaves the synthesis
  stages usable as hints has not been tried.
- The hints are the main line's synthesis stages. They must come from the
  synthesis of the netlist that is placed. Stale stages should give no answer
  rather than a pass, since they are not trusted, but this was not tried.

Failing cases that end as a difference
======================================

The failing cases were run again on release 1.3's netlists, with four threads
and the RTL of release 1.3. ``make equivalence-bad`` as it stood ended without an
answer (exit 2) on the swapped output bits after 808 s, so its failing case
failed. A new fault (``tests/cases/equivalence_output_inverted.tcl``) turns the
output buffer of ``pslverr`` into an inverter of the same drive, and both failing
targets now require it to end as a difference at ``pslverr`` (exit 1). The earlier
faults stay as listed cases, which may end in a difference or in no answer.

==============================  ==========================  =====  ========
Target, netlist                 Case                        Exit   Time
==============================  ==========================  =====  ========
``equivalence-bad``, placed     inverted ``pslverr``        1      168 s
                                output swap (listed)        2      805 s
``equivalence-final-bad``,      clean netlist               0      46 s
main line                       inverted ``pslverr``        1      188 s
                                swap, full adder (listed)   2, 2   790 s,
                                                                   773 s
``equivalence-final-bad``,      clean netlist               0      40 s
``zcr_compact``                 inverted ``pslverr``        1      151 s
                                swap, full adder (listed)   2, 2   763 s,
                                                                   772 s
==============================  ==========================  =====  ========

The targets passed in 977 s, 1,808 s and 1,735 s. The found fault is shallow: from
any state the RTL's ``pslverr`` falls within a few ``pclk`` cycles while ``psel``
is low, so a short trace shows the difference. It shows that the proof can report
a difference and that the targets require one, not that a fault in the data path
or a multiplier is found; those still end without an answer after about 13
minutes.
