..
   ----------------------------------------------------------------------
   011_framing_eco.rst
   Framing-error ECO on the routed release 1.0 database
   ----------------------------------------------------------------------

===========================
Run 011: framing-error ECO
===========================

1. Change
=========

Release 1.1 adds the FRAMING_ERROR register of the interface specification (section
4.4) as an ECO on the routed release 1.0 database (final DEF digest
``53898e2a``), as plan section 14 describes. The patch script found 14 new
registers and the 3 listed changed ones in the patched netlist, and cut their
cones to 322 gates. The ECO stage put them into the database, removed the 44
release cells that had fed only the old data pins of the changed registers,
and routed the touched nets incrementally. The stage log is excerpted below.

.. code-block:: text

   ECO: 336 cells added, 44 cells removed
   ECO patch: 336 cells placed, 616 nets routed again
   After the patch        setup    24.36 ps  hold   -16.48 ps  slew 0  capacitance 0
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   ECO round 1: 34 new or resized cells, 64 nets routed again
   After ECO round 1      setup    24.36 ps  hold     6.41 ps  slew 0  capacitance 0

The stage's own timer extracts the wires itself and reads all scenes in one
session, so its slacks differ from sign-off's. Two endpoints missed hold at FF
after the patch, and one repair round with 31 hold buffers mended them. The
stage takes about three minutes, and the layout it writes is the same byte for
byte on every run (DEF digest ``bff4ddda``).

The sign-off command's ``frozen`` check compares the ECO layout with the
release 1.0 DEF. Its items and figures in run 012 are listed below, against the
targets of plan section 14.3.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         ports        0 changes
         pins         0 changes
         pin_order    0 changes
         outline      0 changes
         clock_tree   0 changes
         listed       0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 14 changes

==============  ======  =======
Figure          Run     Target
==============  ======  =======
cells_added     369     410
cells_removed   44
cells_resized   1
cells_moved     0       0
nets_rerouted   825     860
==============  ======  =======

The 369 added cells are the 336 of the patch, 31 hold buffers and 2 buffers of
the repair round. The 14 changes that the clock tree allows are the new
registers as new sinks.

2. Equivalence
==============

The first sign-off run of the ECO (commit 8d8dbe8, whole run with ``--record``)
passed every check but ``equiv``, which left 117 of 17,353 registers undecided.
All of them belonged to the vertical products of lane 0's luma filter
(``g_bank[*].pair_2`` and ``row_pair_4``), against the whole new synthesis of the
patched RTL as ``files.synth``.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 988 s
           error registers: 117 of 17353 registers' next states are undecided:
           u_lane_0.u_luma_filter.g_bank[0].pair_2[0][10], ... and 112 more

The new synthesis had built lane 0's luma filter in another form (3,547 cells
against 3,300 in the release netlist, counted by ``scripts/unit_sizes.py``),
although its RTL is unchanged, because the timing-driven choices of synthesis
moved with the rest of the design: its latest path moved from lane 1's luma
filter to lane 0's shading gain. Ten minutes of the same SAT search with four
times the conflict limit gave no answer on the undecided part. Building the
patched RTL with the release's operator choices (Tools, section 3; 219 of 229
operators followed) still left 115 registers undecided.

The reference of the equivalence proof is therefore the release's synthesized
netlist with the same patch merged by ``scripts/eco_patch.py``: the same cones,
names and removed logic that the layout receives. Against it ``equiv`` passed
6 of 6 items in 78 s. The ``rtl`` check holds the ECO layout to the patched RTL
directly and passed 7 of 7 items in both runs, with the multipliers resting on
random runs as in release 1.0. The requirement that ``equiv`` compare the
layout with a whole new synthesis of the patched RTL is therefore not met as
written (see section 5).

3. Before and after
===================

The figures below come from the sign-off runs of release 1.0 and of the ECO in
run 012, on the same clean build. Figures that involve the SRAMs rest on their
typical-only view and are estimates.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1 (ECO)
=====================================  ==================  ==================
Synthesized cells (``files.synth``)    74,277              74,569
Registers                              17,337              17,351
Placed cells                           82,520              82,845
Cell area                              13,542.8 um2        13,575.4 um2
Utilization                            55.46%              55.53%
Wire length                            570.3 mm            574.8 mm
Setup WNS, func SS                     +32.7 ps            +33.0 ps
Hold WNS, func FF                      +3.4 ps             +3.4 ps
Hold WNS, func SS                      +15.8 ps            +25.4 ps
Setup WNS, shift SS                    +692 ps             +692 ps
Clock skew / port skew                 22.6 / 12.0 ps      22.4 / 11.8 ps
Clock slew                             32.7 ps             32.7 ps
Power (estimate)                       68.69 mW            68.67 mW
IR drop (estimate)                     2.40% (16.8 mV)     2.40% (16.8 mV)
DRC violations                         0                   0
Coverage, lines / branches             99.3% / 98.4%       99.3% / 98.4%
Mutants, all / control                 30/30, 17/20        30/30, 17/20
Pixels per cycle / latency             1.0 / 26 cycles     1.0 / 26 cycles
=====================================  ==================  ==================

Release 1.0's figures equal those of run 009 (the same final DEF). The ECO adds
0.24% of cell area and 0.8% of wire. Setup and hold at FF keep their release
endpoints. Hold at SS rose from +15.8 ps (a path into lane 1's chroma held words
in release 1.0) to +25.4 ps; the cause of that move was not traced. The workload
run takes 74 more cycles because its release 1.1 vectors carry framing cases,
and its power comes out 0.02 mW lower.

4. Worst paths
==============

The paths below come from ``scripts/report_paths.tcl`` on the ECO netlist, its SS
or FF parasitics and the constraints as the sign-off timer resolved them, all
from run 012.

4.1 Setup, func, SS
-------------------

The five worst ``core_clk`` endpoints are listed below, one path each.

==========  =======================================  ====================================  =====  ======  ========
Slack, ps   Start                                    End                                   Cells  Repeat  Wire
==========  =======================================  ====================================  =====  ======  ========
+33.0       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[5]``        17     3       1.7 ps
+33.3       ``u_lane_1.u_luma_filter``               ``u_lane_1.u_luma_filter``            19     3       3.0 ps
            ``vertical_weight_3[2][1]``              ``row_pair_4[1][21]``
+33.3       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[6]``        17     3       1.7 ps
+33.3       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[7]``        17     3       1.7 ps
+33.9       ``u_frame_sequencer.alpha_step[0]``      ``u_frame_sequencer.alpha[2]``        17     3       1.8 ps
==========  =======================================  ====================================  =====  ======  ========

The release paths are unchanged by the ECO. The worst paths through the patch
end at the framing pulse registers (``u_lane_1.u_tile_writer.framing_error`` at
about +60 ps, ``u_lane_0`` at about +150 ps) and at the APB bridge's held read
data (+220 ps or more), so the patch sets no limit. The ``m_axis_tready`` port
path, the worst of release 1.0 at +32.7 ps, now reads about +35 to +45 ps.

4.2 Hold, FF
------------

The worst hold path is the same as in release 1.0, in ``func`` and ``shift``:
``pwdata[1]`` to ``u_apb_bridge.pwdata_port[1]`` in ``pclk``, +3.4 ps (run 008
section 3.2 gives its cause). The worst ``core_clk`` hold endpoint at FF is
``u_lane_1.g_parameter[9].value[15]``, +9.7 ps. The new scan hops were repaired
by the ECO's hold round and are not among the worst.

5. Not checked, and weak points
===============================

- ``equiv`` compares the layout with the release netlist plus the patch, not
  with a whole new synthesis of the patched RTL; against that one 115 registers
  of lane 0's luma multipliers stay undecided (section 2).
- The patch script stops where a new register or a newly read port reaches an
  unlisted register, but a change of decode logic alone (such as the held error
  of the APB bridge) is found only by the equivalence checks.
- The clear and an error of one lane in the same cycle is tested only by the
  unit bench of the register file; the top bench cannot line them up from the
  ports, so the sign-off mutant draw does not see it.
- No bench run takes a framing error in the cycle that its lane's clock gate
  closes (design review row 32).
- The bit is set two core cycles after the lane takes the beat (interface
  section 4.4); no check times it.
- The ECO's frozen check holds ports, pins, pin order, outline and clock tree;
  placement is held by the ``cells_moved`` target, and wires outside the
  rerouted nets are not compared.
