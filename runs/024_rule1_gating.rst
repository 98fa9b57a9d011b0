..
   ----------------------------------------------------------------------
   024_rule1_gating.rst
   Rule 1 gating with a pending handoff, three layouts
   ----------------------------------------------------------------------

==========================================
Run 024: rule 1 gating, three new layouts
==========================================

1. Cause and fix
================

A ``handoff`` sampled after the flip's ``frame_start`` counts after that frame
start (plan section 8.3). The sequencer held it in ``armed_late`` while the drain
and the copy ran, or took it straight into ``armed`` in the cycle of the rules,
and ``lane_run`` ORed both into the run condition of the incoming lane. At rule 1
without H that lane is the outgoing one, so its ``lane_run`` never fell. The tile
writer and the window reader empty their buffers and return to alignment only
while ``lane_run`` is low, so neither happened. A tile without FIRST sent after the
handoff was taken as the next frame's first, and a tile left in a buffer before
the flip was used in place of the FIRST tile sent after the handoff.

The frame sequencer now registers ``gate_outgoing`` in the cycle of the rules when
rule 1 applies without H, and holds the outgoing lane's ``lane_run`` low for the
next cycle whatever handoff is pending (commit b95f312). Without a pending
handoff the lane falls in the same cycle as before, so no other case changes at
the ports. The twelve bench runs, the lane stop bench and the framing timing bench
passed unchanged.

2. Test
=======

The flip gating bench (``make flip-gate``, tests/cases/README.rst) drives the
report's sequence at the ports: frame N fades to A = 256, frame N + 1's
``frame_start`` is sampled in cycle s, ``handoff`` in s + d, and lane 0's stream
then sends a tile without FIRST and frame N + 2's tiles. Frame N + 2 must carry
the values of the FIRST tile sent after the handoff, beat for beat, and
``s0_axis_tready`` and LANE0_ON must fall. The runs cover d = 1 to 8 without a
commit, d = 1 to 36 with a commit copied at the flip, a stale FIRST tile in either
buffer, and a sweep of 40 STATUS reads across the gating cycle.

=================================  ==========================  =====================
Target                             Result                      Time
=================================  ==========================  =====================
``make flip-gate``                 BENCH PASS, 695 checks      47 to 63 s
The same, ``PRODUCT=zcr_sram64``   BENCH PASS, 695 checks      47 s
``make flip-gate-bad``             3 of 3 faults fail          2 min 20 s
``make flip-gate-netlist``         BENCH PASS, 695 checks      23 to 24 s each
``make flip-gate-netlist-bad``     fails as intended           22 to 37 s
=================================  ==========================  =====================

The fault ``held_handoff_kept`` is the frame sequencer before the fix. It fails
``gate_ready`` and ``realign_output`` for d = 1 to 3, ``realign_output`` for the
commit runs up to d = 31 and for every stale-tile run, and ``lane_status`` in the
sweep. With the fix the outgoing lane's ``tready`` is low for exactly one cycle,
s + 7 (s + 35 with a commit), for d up to 4 (32 with a commit), and a later
handoff holds it low until the fourth cycle after the handoff. The window with a
commit is d = 1 to 31.

``make equivalence-final`` proved each product's final netlist equal to its RTL
in 27 to 28 s (exit 0, registers not paired, functional mode).

3. Layouts
==========

The three products were laid out afresh from the new RTL in the working build on
8 threads. The flow's own timer read the ECO layouts as below, and sign-off's
timing check, run with ``--only`` in a folder of its own, read them higher.

=================  ============  ============  ============  ============  =========
Product            Setup, flow   Hold, flow    Setup,        Hold,         Route DRC
                   (after ECO)   (after ECO)   sign-off      sign-off
=================  ============  ============  ============  ============  =========
``zcr``            +12.6 ps      +9.2 ps       +20.4 ps      +9.0 ps       0
``zcr_compact``,   +0.01 ps      +10.4 ps      +12.9 ps      +10.1 ps      0
with the pad
``zcr_compact``,   +2.5 ps       +9.7 ps       +6.7 ps       +9.4 ps       0
without the pad
``zcr_sram64``     +24.5 ps      +7.4 ps       +33.0 ps      +6.1 ps       0
=================  ============  ============  ============  ============  =========

The compact derivative's lane pad (plan section 16.6) was measured on its new
layout with ``make clock-groups`` before the sign-off of record. With the pad its
lanes stood 16.7 and 31.1 ps after the free tree at SS and the register spread
was 64.1 ps. Without it lane 0 meets the free tree within 1 ps, lane 1 stands 14.6
ps later and the spread is 48.4 ps, with hold still met at every corner. The pad
was taken out (commit cb12a5a), and the tree stage's pad step with it. The main
line's layout came out the same with and without that step (DEF digest
680a1f72), and the compact layout of the working build, the trial and the clean
clone agree (64163d2a).

=======================  ======  ============  ============  ============  ======
Compact layout, SS       Sinks   Free tree     Lane 0        Lane 1        Spread
=======================  ======  ============  ============  ============  ======
With the pad             17,224  304.8 (43.8)  321.5 (36.3)  335.9 (34.8)  64.1
Without the pad          17,224  305.1 (45.1)  304.3 (35.1)  319.7 (35.6)  48.4
=======================  ======  ============  ============  ============  ======

4. Sign-off of record
=====================

``make signoff-level PRODUCT=... SIGNOFF_FLAGS=--record`` ran in a fresh clone with
an empty build folder and the locked limits beside it, one product at a time:
the main line at commit 01a7835 (1597 s), the compact derivative (1661 s) and the
derivative on 256x64 SRAMs (1829 s) at cb12a5a. Each gave SIGNOFF PASS
with 28 checks passed (``record`` writes the figures and is not applicable) and
every own check passing, the new ``flip_gate`` among them. Figures that involve
the SRAMs rest on their typical-only view (estimates, E).

The figures of the three runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zcr``
     - ``zcr_compact``
     - ``zcr_sram64``
   * - Power at the workload, mW (E)
     - 52.944
     - 52.954
     - 85.953
   * - Macro power, mW (E)
     - 32.999
     - 32.997
     - 65.948
   * - Setup WNS at SS, ps (E)
     - +20.4
     - +6.7
     - +33.0
   * - Hold WNS at FF / SS / TT, ps (E)
     - +9.0 / +27.9 / +15.7
     - +9.4 / +28.0 / +15.7
     - +6.1 / +27.1 / +13.6
   * - Shift setup at SS, ps
     - +569.7
     - +620.0
     - +613.9
   * - Static IR drop, % (mV) (E)
     - 1.66 (11.61)
     - 1.78 (12.42)
     - 2.66 (18.59)
   * - ``core_clk`` skew, ps
     - 34.7
     - 48.4
     - 48.3
   * - Port skew, ps
     - 21.8
     - 25.2
     - 29.3
   * - Cells, synthesized / placed
     - 74,536 / 84,245
     - 74,536 / 85,811
     - 74,790 / 84,926
   * - Final utilization, %
     - 55.77
     - 70.38
     - 55.85
   * - SLVT share, %
     - 13.37
     - 14.42
     - 14.04
   * - DRC violations
     - 0
     - 0
     - 0
   * - Lines / branches covered, %
     - 99.3 / 98.4
     - 99.3 / 98.4
     - 99.3 / 98.4
   * - Mutants caught, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - Latency, cycles; pixels per cycle
     - 26; 1.0
     - 26; 1.0
     - 26; 1.0
   * - DEF digest (md5)
     - 680a1f72
     - 64163d2a
     - dc676718

Against release 1.5 the main line's skew fell from 50.2 to 34.7 ps and its setup
rose from +16.9 to +20.4 ps. Its netlist has one register more, and synthesis
wrote 180 fewer cells, so placement and the tree start from a different netlist.
The own checks gave:

.. code-block:: text

   zcr
   slvt_share     PASS    slvt_pct 13.37 cells 84245
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.98 utilization_pct 55.77
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0

   zcr_compact
   slvt_share     PASS    slvt_pct 14.42 cells 85811
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.06 utilization_pct 70.38
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow_zcr_compact/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0

   zcr_sram64
   slvt_share     PASS    slvt_pct 14.04 cells 84926
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 51.03 utilization_pct 55.85
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   pins           PASS    pins 430 reference 430 matching 430 differing 0 missing 0 extra 0


5. Trials on the layouts of record
==================================

The clock groups, the power split and the feed trials ran on the three layouts
of record in the same clean clone, from the sign-off runs' parasitics, power
tables and configurations (``make clock-groups``, ``make power-split-level`` and
``make feed-trials FEED_TRIAL_JOBS=4``). Means at SS, spread in parentheses, in
ps:

=================  ============  ============  ============  ============  ============
Product            Free tree     Lane 0        Lane 1        SRAM pins,    SRAM pins,
                                                             lane 0        lane 1
=================  ============  ============  ============  ============  ============
``zcr``            321.9 (24.3)  332.5 (27.9)  330.4 (27.3)  275.0 (16.3)  269.9 (15.8)
``zcr_compact``    305.1 (45.1)  304.3 (35.1)  319.7 (35.6)  255.8 (13.2)  261.0 (14.3)
``zcr_sram64``     321.3 (25.5)  342.8 (28.9)  337.2 (23.6)  285.7 (35.9)  294.0 (37.8)
=================  ============  ============  ============  ============  ============

The derivative on 256x64 SRAMs has its lanes 21.5 and 16.0 ps after its free tree
and a skew of 48.3 ps, against 8.8 ps between its groups and a skew of 30.8 ps on
release 1.5's layout. Its macro clock pins stand 25.2 to 76.6 ps ahead of their
lane's mean, bank 0's (whose branches start at the lane root) 40.7 and 25.2 ps.
Every hold slack passes, the worst at FF (+6.1 ps) on an APB input path.

The static drop on the worse rail by feed, at the workload's power (estimates):

=================  ==============  =================  ==================  ========
Product            All four edges  North and south    West and east       Power
                                   strap ends alone   strap ends alone
=================  ==============  =================  ==================  ========
``zcr``            1.66%           1.68%              23.48%              52.94 mW
``zcr_compact``    1.77%           1.86%              18.27%              52.95 mW
``zcr_sram64``     2.66%           2.69%              36.09%              85.95 mW
=================  ==============  =================  ==================  ========

The power split gave 22.94, 22.95 and 25.95 mW without the macro allowance, of
which the flops draw 9.88, 9.91 and 9.93 mW, the tree's buffers 4.88, 4.85 and
4.85 mW, and the macros' clock pins 1.65, 1.65 and 3.29 mW.

6. What was not checked
=======================

The bench does not read LANE0_ON through APB in the commit runs, only STATUS after
the flip, and ``gate_ready`` is not judged in the runs that send the tile without
FIRST right after the handoff, where an offered beat could also hold ``tready``
low. The fault ``buffers_kept`` is caught only where the stale tile sits in the
buffer that the read pointer names next. The netlist fault depends on the name of
the ``gate_outgoing`` register surviving synthesis, and the target fails when its
edit does not change exactly one line.
