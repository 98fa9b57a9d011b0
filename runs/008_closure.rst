..
   ----------------------------------------------------------------------
   008_closure.rst
   Closure run of record on the fixed outline
   ----------------------------------------------------------------------

=====================================
Run 008: closure on the fixed outline
=====================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 3efa261 with an
empty build folder: synthesis, the flow to GDS, the whole sign-off run and the
project's own checks. The outline was the fixed one of plan section 9 (die 451.224 x
116.370 um), with the three-row chroma reader, the sixteenth scan chain and the
``die_area_um2`` goal of the limits. The whole command took 34 minutes on 8 cores, of
which the sign-off run took 29. A sign-off run on the same layout in the working copy,
before the clone, had given the same figures and failed only on the record, which
then still held the figures of run 005.

The verdict lines of the sign-off command are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 240 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  macros       7 of 7 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  slack        45 of 45 items passed, 334 s
   PASS  corners      11 of 11 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  routing      6 of 6 items passed, 1075 s
   PASS  exceptions   3 of 3 items passed, 1234 s
   PASS  constrained  19 of 19 items passed, 1234 s
   PASS  clocks       16 of 16 items passed, 1234 s
   PASS  sdc          21 of 21 items passed, 1234 s
   PASS  gatesim      24 of 24 items passed, 1345 s
   PASS  power        4 of 4 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1707 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include ``die_area_um2``, 52,508.9 um2 against at most 52,510. The
project's own checks on the same layout all passed.

.. code-block:: text

   signoff        PASS    verdict PASS, exit 0
   slvt_share     PASS    slvt_pct 10.11 cells 82520
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.91 utilization_pct 55.46
   four_state     PASS    core_cycles 19652 pclk_cycles 3741 violations 0
   scan_shift     PASS    chains 16 flops 17330
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/6_final.def
   SUMMARY PASS

2. Figures against run 005
==========================

The main figures of this run and of run 005 are listed below. Figures that involve
the SRAMs rest on their typical-only view and are estimates.

=====================================  ==================  ==================
Figure                                 Run 005             Run 008
=====================================  ==================  ==================
Setup WNS, func, SS                    +23.3 ps            +32.7 ps
Hold WNS, func and shift, FF           +3.7 ps             +3.4 ps
Setup WNS, shift, SS                   +650 ps             +692 ps
Clock skew / slew at TT / port skew    36.6 / 33.2 / 20.3  22.6 / 32.7 / 12.0
                                       ps                  ps
Clock insertion at SS, core_clk        not recorded        326 ps
Static drop, worst rail (estimate)     2.01% (14.0 mV)     2.40% (16.8 mV)
Power, workload (estimate)             67.9 mW             68.7 mW
Synthesized / placed cells             71,885 / 79,185     74,277 / 82,520
Registers                              16,248 scan flops   17,330 scan flops
Scan chains                            15                  16
Die area (goal 52,510 um2)             52,508.9 um2        52,508.9 um2
Starting / final utilization           50.0% / 54.2%       50.9% / 55.5%
Wire length                            504 mm              570 mm
SLVT share                             11.6%               10.1%
Coverage, lines / branches             98.8% / 98.0%       99.3% / 98.4%
Pixels per cycle / latency             1.0 / 26 cycles     1.0 / 26 cycles
=====================================  ==================  ==================

The three-row chroma reader added 2,392 synthesized cells and 1,082 flops, all in
the two window readers. They fit the fixed outline at 50.9% starting utilization.
Setup gained 9 ps on the same kind of path as in run 005, the output FIFO behind
``m_axis_tready``, which placement and repair resolved differently in this run; no
change was aimed at it. Hold lost 0.3 ps on an APB input port. The drop rose with the cell count and the longer wires under the same
grid and feed points.

3. Worst paths
==============

The paths below come from ``scripts/report_paths.tcl`` on the run's netlist, its SS
or FF parasitics and the constraints as the sign-off timer resolved them
(``effective.sdc``). It gives the same five worst setup slacks as the run's own
report. Cell delay includes the load-dependent part of each stage, and wire delay is
the interconnect from driver to load.

3.1 Setup, func, SS
-------------------

The five worst ``core_clk`` endpoints are listed below, one path each.

==========  =======================================  ====================================  =====  ======  ========
Slack, ps   Start                                    End                                   Cells  Repeat  Wire
==========  =======================================  ====================================  =====  ======  ========
+32.7       ``m_axis_tready`` (port, 430 ps budget)  ``u_output_stream.read_pointer[5]``   15     7       5.4 ps
+33.3       ``u_lane_1.u_luma_filter``               ``u_lane_1.u_luma_filter``            19     3       3.0 ps
            ``vertical_weight_3[2][1]``              ``row_pair_4[1][21]``
+33.8       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[5]``        17     3       1.7 ps
+34.1       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[6]``        17     3       1.7 ps
+34.1       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[7]``        17     3       1.7 ps
==========  =======================================  ====================================  =====  ======  ========

Wires carry 1.5% of the delay or less on every one of them. The first path is held
by the port budget: 430 ps of the 952 ps period are outside the block, and seven of
its fifteen cells are buffers that carry ``m_axis_tready`` from its pin at the
centre of the south edge to the FIFO's pointer and count logic. The second is the vertical filter's weight times row product with its
adder, 19 cells deep in one stage. The last three are the cross-fade step, in which
alpha, the step and the clip to 256 are added and compared in one cycle.

3.2 Hold, FF
------------

The worst hold path is the same in ``func`` and ``shift``: ``pwdata[1]`` to
``u_apb_bridge.pwdata_port[1]`` in ``pclk``, +3.4 ps. The input delay of 0 refers
to the clock pin of ``pwdata_port[22]``, whose leaf buffer is reached 15.5 ps
earlier than the capturing flop's, so the leaf skew and the 10 ps hold uncertainty
leave 3.4 ps over one input buffer. The worst ``core_clk`` hold endpoints, +5.2 to
+8.6 ps in both modes, are scan hops, a flop's QN wired straight to the next flop's
SI within one leaf clock (for example ``u_lane_1.u_tile_writer.luma_previous[29]``
to ``luma_queue_count[0]``). The flow repairs hold at FF with a 10 ps margin on its
own parasitics, and extraction takes up to 6.6 ps of it.

4. Routing
==========

Global routing ended with an overflow of 4 tracks on 4 gcell edges (183 after the
first pass), 3 of them on M2 and one on M4, and detailed routing then left no
violation. The most crowded layers are listed below with their use of the global
router's resources.

=====  ========
Layer  Usage
=====  ========
M4     26.1%
M6     24.0%
M3     19.1%
M2     14.7%
M5     10.4%
M7     8.7%
=====  ========

The tightest gcell lies at (102.6, 9.1) um, in the cell strip along the south
edge, where it is used to 100% of what detailed routing can fill; no gcell is
over 100%.

5. Next steps for setup margin
==============================

The margin of 32.7 ps is set by port timing and by three logic stages, not by
wires. The changes below are each expected to gain 30 ps or more on their paths.

- Register ``m_axis_tready`` at the port, before the FIFO pointers. The credit
  loop then takes one more cycle, which the 36 credits cover (latency 26 plus 3).
- Precompute alpha plus step and its clip one cycle ahead. Alpha changes at most
  once a frame, so the precomputed value is always ready.
- Move the vertical filter's final add into the next stage. The latency becomes 27
  cycles, within the 32-cycle limit.
- Swap the cells of the worst few hundred paths to SLVT in the ECO stage. The SLVT
  share is 10.1% of the 35% allowed.

6. Not run
==========

The scripted ECO stage (``make eco``) was not needed and not run: the routed layout
had no violation. Hold at FF keeps 3.4 ps, which a layout change can consume.
