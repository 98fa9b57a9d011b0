..
   ----------------------------------------------------------------------
   028_reset_sampling.rst
   One sample of each reset fall, three layouts
   ----------------------------------------------------------------------

==============================================
Run 028: one sample of each reset fall
==============================================

1. Cause and fix
================

In release 1.7 the pin cleared both stages of each reset synchronizer, and three
flops sampled the second stage on their own: the timed flop, which asserts the
internal core reset, and the ready flops of both lanes, which drive
``s0_axis_tready`` and ``s1_axis_tready``. ``core_rst_n`` is asynchronous, so its
fall reaches the three data inputs at any time in the cycle, and the paths to
the ready flops run through the lanes' gating logic. On the main line's layout
of record they were 178 to 193 ps longer than the path to the timed flop at SS.
For a fall in a window of 70 to 210 ps of each 870 ps cycle the timed flop took
it one edge before a ready flop, so a source beat completed at an edge at which
the port registers were already held in reset. Sign-off could not see the
difference, because the only constraint on those paths is a maximum delay from
the pin that is tied to no clock edge.

Now the pin clears the first stage alone. The second stage is a plain flop, the
only reader of the first, and the timed flop, both ready flops, the output
port's ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` and the APB
bridge's ``pready`` all take the fall from it (commit b635f54). Every flop that
acts on a reset therefore takes it at the same edge, whatever the fall's time in
the cycle. The internal reset asserts at the edge after the sampling edge, one
edge later than before, and the ports fall at that same edge; a beat can
complete at the sampling edge and at the edge after it, where the registers
behind the port are not yet held in reset, and at no later one. The release
after the pin rises is unchanged at three edges. The locked port checker, which
wants the ready ports and ``m_axis_tvalid`` low at the third edge after the
fall, holds.

2. Tests
========

The own check ``reset_sampler`` (``make check-reset-sampler``) traces the output
of every flop with a driven asynchronous clear through the combinational cells
of a final netlist, and passes only where it reaches the data input of one flop
and nothing else. Release 1.7's three layouts were rebuilt from its commit with
``make history-release RELEASE=1.7`` (digests 1e14a10e, fc7c7928 and 2a70072b,
as recorded), and the check failed on each. On the main line:

.. code-block:: text

   u_core_reset_sync.stage_2$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R, RESETN net357): 3 sampler(s) through 6 cells
     u_core_reset_sync.reset_timed$_DFF_P_ (SDFHx1_ASAP7_75t_L) pin D
     u_lane_0.source_ready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) pin D
     u_lane_1.source_ready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) pin D
   FAIL u_core_reset_sync.stage_2$_DFF_PN0_: reaches 3 sampler(s), not the data input of one flop alone
   RESULT reset_sampler FAIL 1 of 4 asynchronously cleared flops not sampled by exactly one flop

The compact derivative's stage_2 reached the same three flops through 4 cells
and the derivative on 256x64 SRAMs' through 7. On the three new final netlists
the check passed, each ``stage_1`` reaching its ``stage_2`` alone through one
inverter:

.. code-block:: text

   RESULT reset_sampler PASS 2 asynchronously cleared flops, each sampled by the data input of exactly one flop

Its failing cases (``make check-reset-sampler-bad``) passed the one-sampler
netlist and failed two samplers, a stage that also drives a port, a netlist
without an asynchronous clear and a cell that no LEF describes. CI runs the
check on the placed design with these cases.

The reset entry bench (``make reset-entry``) now expects the ready ports and
``m_axis_tvalid`` low from the third edge after the fall, allows beats at the
first two edges only, and reads the internal resets, so that it also judges
that no source or output beat completes at an edge where the core reset is
asserted (``in_reset``) and that the internal reset asserts at the edge after
the sampling edge (``reset_edge``). Output runs drop the pin inside a frame and
APB runs drop ``presetn`` at each ``pclk`` edge of a held read.

=================================  ===================================  =========
Command                            Result                               Time
=================================  ===================================  =========
``make reset-entry``               BENCH PASS, 593 checks, 8 of 8       15 s
                                   power-up runs
The same, ``PRODUCT=zcr_sram64``   BENCH PASS, 593 checks               16 s
``make reset-entry-bad``           7 of 7 faults fail as listed         about 130 s
``make reset-entry-netlist``       BENCH PASS, 593 checks               about 10 s
``make reset-entry-netlist-bad``   fails in 70 pairs as intended        about 10 s
=================================  ===================================  =========

The fault ``pending_sampled_twice`` is release 1.7's synchronizer. Without
delays the bench sees it only by the edge at which the internal reset asserts
(``reset_edge`` and ``apb_reset_edge`` in 43 runs); the window itself needs the
layout's delays, which is why ``reset_sampler`` stands beside the bench. The
bench ran on the new RTL of the main line and of ``zcr_sram64`` and on each new
final netlist; ``make equivalence`` proved the placed netlist and ``make
equivalence-final`` each final netlist equal to the RTL (exit 0, registers not
paired, functional mode).

3. Layouts
==========

The three products were laid out afresh from commit b635f54 in a fresh clone on
8 threads, the main line's and the compact derivative's side by side, in about
five minutes each. The commits up to the sign-off runs changed no input of the
layout stages, whose content stamps left them alone. The flow's own timer read
the layouts as below.

=================  ==============  ==============  ==============  ==========
Product            Setup, flow     Hold, flow      Hold, flow      DEF digest
                   (after ECO)     (before ECO)    (after ECO)
=================  ==============  ==============  ==============  ==========
``zcr``            +20.9 ps        +0.95 ps        +9.3 ps         79eb700d
``zcr_compact``    +15.7 ps        -5.8 ps         +8.3 ps         e5de1138
``zcr_sram64``     +21.1 ps        +4.2 ps         +9.8 ps         72a91f16
=================  ==============  ==============  ==============  ==========

4. Sign-off of record
=====================

``make signoff-level PRODUCT=... SIGNOFF_FLAGS=--record`` ran in the same clone
with the locked limits beside it, one product at a time: the main line at
commit b635f54 and the two derivatives at e27091c. Each gave SIGNOFF PASS with 28
checks passed (``record`` writes the figures and is not applicable). The main
line's own checks at b635f54 still held the bench of release 1.7, which failed
92 checks on the new RTL, since it wanted the ready ports low at the second
edge; ``reset_entry`` and ``reset_sampler`` then passed on its final netlist at
e27091c, and the summary of that run gave SUMMARY PASS. The derivatives ran
every own check in their runs. Figures that involve the SRAMs rest on their
typical-only view (estimates, E).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zcr``
     - ``zcr_compact``
     - ``zcr_sram64``
   * - Power at the workload, mW (E)
     - 53.359
     - 53.186
     - 85.887
   * - Macro power, mW (E)
     - 33.005
     - 33.000
     - 65.936
   * - Setup WNS at SS, ps (E)
     - +31.3
     - +19.2
     - +31.1
   * - Hold WNS at FF / SS / TT, ps (E)
     - +8.8 / +27.6 / +15.3
     - +8.2 / +25.8 / +13.9
     - +9.5 / +26.2 / +16.0
   * - Shift setup at SS, ps
     - +596.6
     - +627.9
     - +575.2
   * - Static IR drop, % (mV) (E)
     - 1.88 (13.13)
     - 1.72 (12.01)
     - 2.44 (17.11)
   * - ``core_clk`` skew, ps
     - 50.6
     - 63.4
     - 33.0
   * - Port skew, ps
     - 27.8
     - 37.1
     - 17.5
   * - Cells, synthesized / placed
     - 74,363 / 85,009
     - 74,363 / 84,936
     - 73,957 / 84,074
   * - Final utilization, %
     - 55.92
     - 70.23
     - 55.70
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
     - 79eb700d
     - e5de1138
     - 72a91f16

Against release 1.7's layouts of record (run 026) the main line's setup rose from
+25.0 to +31.3 ps and its power from 52.86 to 53.36 mW, with hold at FF from +9.8
to +8.8 ps. The compact derivative's setup fell from +21.9 to +19.2 ps and its
skew rose from 28.4 to 63.4 ps, because its lane 0 registers now arrive 29.9 ps
after the free tree at SS on average (section 5); hold rose from +7.5 to +8.2 ps.
The derivative on 256x64 SRAMs gained setup (+27.8 to +31.1 ps) and hold at FF
(+4.4 to +9.5 ps), and its drop fell from 2.70% to 2.44%. Each product has two
scan flops more than before (17,347), the two second stages, which are now plain
flops and scanned like any register.

The own checks gave:

.. code-block:: text

   zcr
   slvt_share     PASS    slvt_pct 15.93 cells 85009
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.92 utilization_pct 55.92
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17347
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/7_eco.def
   flip_gate      PASS    on build/flow/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow/results/asap7/zcr/base/7_eco.v: SUMMARY 593 checks, 0 failures, 0 APB errors, simulator exit 0
   reset_sampler  PASS    2 asynchronously cleared flops, each sampled by the data input of exactly one flop

   zcr_compact
   slvt_share     PASS    slvt_pct 14.74 cells 84936
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 63.99 utilization_pct 70.23
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17347
   power_sources  PASS    signoff/zcr_compact_power_sources.toml matches the straps of build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
   flip_gate      PASS    on build/flow_zcr_compact/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow_zcr_compact/results/asap7/zcr/base/7_eco.v: SUMMARY 593 checks, 0 failures, 0 APB errors, simulator exit 0
   reset_sampler  PASS    2 asynchronously cleared flops, each sampled by the data input of exactly one flop

   zcr_sram64
   slvt_share     PASS    slvt_pct 17.50 cells 84074
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.84 utilization_pct 55.70
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17347
   power_sources  PASS    signoff/zcr_sram64_power_sources.toml matches the straps of build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def
   flip_gate      PASS    on build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.v: SUMMARY 695 checks, 0 failures, 0 APB errors, 0 port rule violations, simulator exit 0
   reset_entry    PASS    on build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.v: SUMMARY 593 checks, 0 failures, 0 APB errors, simulator exit 0
   reset_sampler  PASS    2 asynchronously cleared flops, each sampled by the data input of exactly one flop
   pins           PASS    pins 430 reference 430 matching 430 differing 0 missing 0 extra 0

5. Trials on the layouts of record
==================================

The clock groups, the power split and the feed trials ran on the three layouts
of record in the same clone, from the sign-off runs' parasitics, power tables and
configurations (``make clock-groups``, ``make power-split-level`` and ``make
feed-trials FEED_TRIAL_JOBS=4``), beside the other products' sign-off runs.
Means at SS, spread in parentheses, in ps:

=================  ============  ============  ============  ============  ============
Product            Free tree     Lane 0        Lane 1        SRAM pins,    SRAM pins,
                                                             lane 0        lane 1
=================  ============  ============  ============  ============  ============
``zcr``            319.7 (28.9)  336.7 (33.3)  331.4 (37.6)  278.7 (14.7)  278.8 (12.0)
``zcr_compact``    329.1 (27.5)  359.0 (33.2)  346.3 (18.8)  294.4 (8.8)   283.7 (24.7)
``zcr_sram64``     321.7 (23.5)  323.7 (33.0)  323.4 (23.3)  283.7 (34.1)  279.0 (35.3)
=================  ============  ============  ============  ============  ============

The compact derivative's lane 0 registers arrive 29.9 ps after its free tree,
which sets its skew of 63.4 ps; setup and hold stay met. The static drop on the
worse rail by feed, at the workload's power (estimates):

=================  ==============  =================  ==================  ========
Product            All four edges  North and south    West and east       Power
                                   strap ends alone   strap ends alone
=================  ==============  =================  ==================  ========
``zcr``            1.88%           1.90%              23.92%              53.36 mW
``zcr_compact``    1.72%           1.76%              18.47%              53.19 mW
``zcr_sram64``     2.44%           2.48%              35.82%              85.89 mW
=================  ==============  =================  ==================  ========

``make history-release RELEASE=1.8`` then rebuilt the three layouts from commit
1db4f6f in an empty history folder of the working build, in 700 s, 567 s and
432 s beside the release run, and each DEF gave the recorded digest.

6. Not run
==========

No simulation of the final netlists with the layout's delays swept the fall of
``core_rst_n`` across the cycle; the structural check stands for it, and the
bench runs without delays.
