..
   ----------------------------------------------------------------------
   026_reset_entry.rst
   Source ready at core reset entry, three layouts
   ----------------------------------------------------------------------

============================================
Run 026: reset entry, three new layouts
============================================

1. Cause and fix
================

The timed flop of the core reset synchronizer asserts the internal reset at the
first ``core_clk`` edge after ``core_rst_n`` falls. The lanes' ready flops, which
drive ``s0_axis_tready`` and ``s1_axis_tready``, were cleared by that reset and so
fell only at the second edge. A source that offered a beat at every edge
completed a handshake at the second edge too, and the port register that should
have taken it was already held in reset, so the beat was lost. From the power-up
state the ready flop could hold 1 (or X in a four-state simulation) at the second
edge in the same way.

The reset synchronizer now also gives the timed flop's input as
``reset_pending``, and each lane's ready flop takes it as data (commit 875ad97).
Both ready flops therefore fall at the first edge, together with the internal
reset, and a beat can complete at the first edge only. The ports stay driven by
flops, and no path runs from an input port to an output port. The release after
the reset is unchanged, because the internal reset holds the ready flops low
longer than ``reset_pending`` does. The twelve bench runs, the flip gating bench
and the mutant and coverage checks passed unchanged, with one exception given in
section 6.

2. Test
=======

The reset entry bench (``make reset-entry``, tests/cases/README.rst) lets the
sources offer a beat at every edge, drops ``core_rst_n`` at 10, 30, 50, 70 and 90%
of the period with lane 0, lane 1 or both running, out of a tile and inside the
first FIRST tile, and once from the power-up state. Both ready ports must be a
known 0 from the second edge after the fall until the release, at most one beat
may complete, and a frame after the release must come out exactly.

=================================  ==========================  =====================
Command                            Result                      Time
=================================  ==========================  =====================
``make reset-entry``               BENCH PASS, 300 checks,     23 s
                                   8 of 8 power-up runs
The same, ``PRODUCT=zcr_sram64``   BENCH PASS, 300 checks      24 s
``make reset-entry-bad``           4 of 4 faults fail          73 s
``make reset-entry-netlist``       BENCH PASS, 300 checks      about 100 s each
``make reset-entry-netlist-bad``   fails as intended           about 100 s
=================================  ==========================  =====================

On the RTL before the fix (the fault ``ready_not_gated``) the bench fails 92
checks, ``ready_low`` and ``one_beat`` in all 30 runs, and every power-up run:

.. code-block:: text

   FAIL ready_low: lane0_align_p10: s0_axis_tready 1 at edge 2 after the fall, low expected from edge 2 to the release after edge 24, not low at 1 edges
   FAIL one_beat: lane0_align_p10: lane 0 completed 2 beats after the fall, 1 of them from edge 2 on, the first at edge 2

On release 1.6's final netlist of the main line the netlist bench failed the same
92 checks, the power-up run with X at the second edge, and it passed on each of
the three new final netlists, the power-up run included. Its netlist fault clears
the synchronizer's second stage on an edge only and fails all 30 runs.
``make equivalence-final`` proved each new final netlist equal to its RTL
(exit 0, registers not paired, functional mode), in about 31 s each.

3. Layouts
==========

The three products were laid out afresh from the new RTL in the working build on
8 threads. The derivative on 256x64 SRAMs first stopped in global placement:

.. code-block:: text

   source flow/scan_enable_tree.tcl
   [ERROR FLW-0941] rebuffer839 takes scan_en inverted

Timing-driven placement's repair had hung a ``CKINVDCx16`` on ``scan_en`` behind
an ``INVx8``. The tree stage followed only cells named ``BUF`` and ``INV``, so it
took the clock inverter for a load that sees ``scan_en`` inverted. It now follows
the ``HB`` buffers and the ``CKINV`` inverters as well, as the scan reorder does
(commit f6d31c1). The main line's and the compact derivative's placed trees held
no such cell, and a clean clone at the fixed commit gave the main line the same
DEF digest (1e14a10e) as before the fix.

The flow's own timer read the ECO layouts as below, and the sign-off runs of
record (section 4) read them higher.

=================  ============  ============  ============  ============  =========
Product            Setup, flow   Hold, flow    Setup,        Hold,         Route DRC
                   (after ECO)   (after ECO)   sign-off      sign-off
=================  ============  ============  ============  ============  =========
``zcr``            +14.2 ps      +10.1 ps      +25.0 ps      +9.8 ps       0
``zcr_compact``    +14.4 ps      +8.0 ps       +21.9 ps      +7.5 ps       0
``zcr_sram64``     +18.0 ps      +8.3 ps       +27.8 ps      +4.4 ps       0
=================  ============  ============  ============  ============  =========

The compact derivative needed no hold round in the ECO stage.

4. Sign-off of record
=====================

``make signoff-level PRODUCT=... SIGNOFF_FLAGS=--record`` ran in a fresh clone with
an empty build folder and the locked limits beside it, one product at a time:
the main line at commit 875ad97 (2648 s) and the compact derivative (2004 s) and
the derivative on 256x64 SRAMs (2169 s) at f6d31c1. Each gave SIGNOFF PASS with 28
checks passed (``record`` writes the figures and is not applicable) and every own
check passing. The main line's run predates the own check ``reset_entry``, which
then passed on its netlist in the same clone (``make check-reset-entry``), and
the other two ran it. The clean clone's DEF digests equal the working build's.
Figures that involve the SRAMs rest on their typical-only view (estimates, E).

The figures of the three runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zcr``
     - ``zcr_compact``
     - ``zcr_sram64``
   * - Power at the workload, mW (E)
     - 52.858
     - 53.345
     - 85.948
   * - Macro power, mW (E)
     - 33.002
     - 33.002
     - 65.936
   * - Setup WNS at SS, ps (E)
     - +25.0
     - +21.9
     - +27.8
   * - Hold WNS at FF / SS / TT, ps (E)
     - +9.8 / +26.1 / +14.7
     - +7.5 / +27.3 / +15.7
     - +4.4 / +24.7 / +10.5
   * - Shift setup at SS, ps
     - +562.9
     - +602.1
     - +509.0
   * - Static IR drop, % (mV) (E)
     - 1.76 (12.32)
     - 2.02 (14.13)
     - 2.70 (18.91)
   * - ``core_clk`` skew, ps
     - 48.4
     - 28.4
     - 43.4
   * - Port skew, ps
     - 25.2
     - 16.7
     - 22.0
   * - Cells, synthesized / placed
     - 74,561 / 84,048
     - 74,561 / 84,596
     - 74,258 / 85,303
   * - Final utilization, %
     - 55.72
     - 70.16
     - 55.87
   * - SLVT share, %
     - 12.75
     - 14.88
     - 15.86
   * - DRC violations
     - 0
     - 0
     - 0
   * - Lines / branches covered, %
     - 99.3 / 98.4
     - 99.3 / 98.4
     - 99.3 / 98.4
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Latency, cycles; pixels per cycle
     - 26; 1.0
     - 26; 1.0
     - 26; 1.0
   * - DEF digest (md5)
     - 1e14a10e
     - fc7c7928
     - 2a70072b

Against release 1.6 the main line's setup rose from +20.4 to +25.0 ps and its
skew from 34.7 to 48.4 ps. Its lane 0 registers arrive 16 ps after the free tree
at SS on average, those behind a register group's clock gate 24 ps after it
(section 5). The compact derivative's setup rose from +6.7 to +21.9 ps and its skew fell
from 48.4 to 28.4 ps, at 0.39 mW more power (1,065 tree buffers against the main
line's 1,017). The derivative on 256x64 SRAMs keeps +27.8 ps of setup, but its
hold at FF fell from +6.1 to +4.4 ps. The own checks gave:

.. code-block:: text

   zcr
   slvt_share     PASS    slvt_pct 12.75 cells 84048
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.97 utilization_pct 55.72
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow/results/asap7/zcr/base/7_eco.v: SUMMARY 300 checks, 0 failures, 0 APB errors, simulator exit 0

   zcr_compact
   slvt_share     PASS    slvt_pct 14.88 cells 84596
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.05 utilization_pct 70.16
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow_zcr_compact/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow_zcr_compact/results/asap7/zcr/base/7_eco.v: SUMMARY 300 checks, 0 failures, 0 APB errors, simulator exit 0

   zcr_sram64
   slvt_share     PASS    slvt_pct 15.86 cells 85303
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.93 utilization_pct 55.87
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17345
   flip_gate      PASS    on build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.v: SUMMARY 300 checks, 0 failures, 0 APB errors, simulator exit 0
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
``zcr``            307.6 (20.4)  323.6 (33.5)  313.2 (35.3)  264.0 (13.0)  256.3 (33.1)
``zcr_compact``    295.5 (17.9)  301.5 (14.3)  302.9 (18.3)  254.9 (14.8)  239.7 (15.7)
``zcr_sram64``     307.6 (30.6)  322.1 (31.1)  318.7 (25.1)  289.7 (7.1)   278.0 (51.4)
=================  ============  ============  ============  ============  ============

The derivative on 256x64 SRAMs has its lanes 14.5 and 11.1 ps after its free tree
and a skew of 43.4 ps (48.3 ps on release 1.6's layout). Its macro clock pins
stand 27.6 to 34.7 ps ahead of lane 0's mean and 18.6 to 70.1 ps ahead of lane
1's, against the 85 ps target (25.2 to 76.6 ps on release 1.6's layout). Every
hold slack passes, the worst at FF (+4.4 ps).

The static drop on the worse rail by feed, at the workload's power (estimates):

=================  ==============  =================  ==================  ========
Product            All four edges  North and south    West and east       Power
                                   strap ends alone   strap ends alone
=================  ==============  =================  ==================  ========
``zcr``            1.76%           1.79%              23.62%              52.86 mW
``zcr_compact``    2.02%           2.04%              18.63%              53.34 mW
``zcr_sram64``     2.70%           2.74%              35.83%              85.95 mW
=================  ==============  =================  ==================  ========

The power split gave 22.86, 23.35 and 25.95 mW without the macro allowance, of
which the flops draw 9.90, 9.89 and 9.92 mW, the tree's buffers 4.78, 5.26 and
4.72 mW, and the macros' clock pins 1.65, 1.65 and 3.29 mW.

6. What was not checked
=======================

Neither simulator models a fall of ``core_rst_n`` inside the setup window of the
first edge, where the timed flop and a ready flop sample the pending reset
independently and can resolve to different edges (plan section 7.2). The bench
judges ``release_quiet``, ``ready_back``, ``frame``, ``framing_bits`` and
``lineup`` but none of its faults makes them fail. It does not check the data of
the beat accepted at the first edge, a fall while ``tready`` is low because the
writer's FIFO is full, a fall during a fade, or phases outside 10 to 90%. The
netlist run starts from X and covers one power-up phase, and Verilator's random
power-up values caught the lane 1 fault in only one of nine power-up runs, so no
expected failure names a power-up run. The locked port checker still allows
``tready`` at the second edge after the fall, since its quiet rule starts at the
third edge.

The edit of ``rtl/lane.sv`` moved the mutant check's draw, and mutant 10 now
falls on bit 0 of lane 1's held chroma radius (``chroma_r2n_held``) stuck at 1,
which no bench run catches: 29 of 30 against release 1.6's 30 of 30, above the
bar of 26. It changes an output only where a column pair's r2n steps from an
even value by one, the gain's last bit moves and that bit moves the rounded Cr
sample. The bench run ``radial_lsb`` (``make radial-lsb``, outside the sign-off
bench list) builds such pairs in both lanes and fails on the mutant and on the
same fault in lane 0 (``make radial-lsb-bad``), but the sign-off draw still
counts it as a survivor.
