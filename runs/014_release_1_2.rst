..
   ----------------------------------------------------------------------
   014_release_1_2.rst
   Release 1.2 from one clean build
   ----------------------------------------------------------------------

========================
Run 014: release 1.2
========================

1. Run
======

``make release`` ran in a fresh clone of commit 2a171f6 with an empty build
folder, on the 15 cores of the machine: synthesis and the flow to GDS at 0.870 ns,
the hold ECO on the routed database, the whole sign-off run with ``--release``
and the own checks, then the hand-off views written afresh from the ECO layout and
their checks. The parts and their times are listed below.

.. code-block:: text

   release: PASS signoff             2153 s
   release: PASS handoff              694 s
   release: PASS handoff-check        960 s
   release: PASS handoff-check-bad     90 s
   release: PASS in 64 min, views in build/handoff

The ECO layout of the clean build equals that of the working build of run 013
(DEF digest ``12da6106``). A first clean build of the commit before, 12fe758, was
stopped during its sign-off run, once the goals of the planned size and of the
latency had been added to the configuration (commit 2a171f6). Its layout had
reached the same DEF digest.

2. Sign-off
===========

The run reported ``release: true`` and nothing not run. Its lines are listed
below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  macros       7 of 7 items passed, 160 s
   PASS  crossings    8 of 8 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  electrical   13 of 13 items passed, 614 s
   PASS  slack        45 of 45 items passed, 618 s
   PASS  corners      11 of 11 items passed, 618 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1195 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1472 s
   PASS  constrained  19 of 19 items passed, 1557 s
   PASS  exceptions   3 of 3 items passed, 1557 s
   PASS  clocks       16 of 16 items passed, 1557 s
   PASS  sdc          21 of 21 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` check, which holds the layout's netlist to the RTL register by
register, passed with notes that the lines above do not show. It compared with
``scan_en`` held at 0 and the scan outputs left out, and it was not a full
proof: 1,827 of its 53,468 compare points rested on 20,000 random cycles
(``u_blender.chroma_product_high[10]``, ``[11]``, ``[12]`` and 1,824 more), and
the rest were proved. The ``equiv`` check, which compares the layout with the
synthesized netlist, proved all of its points. Run 017 takes the 1,827 points up
with the equivalence checker on the final netlist.

The goals are the three of the limits and the grade's own: ``logic_cells`` 74,526
(at most 82,000) and ``bench_latency_cycles`` 26 (at least and at most 26). The
figures equal those of run 013: setup +25.1 ps at SS, hold +28.2 ps at SS,
+16.3 ps at TT and +9.3 ps at FF, shift setup +556.6 ps, port skew 29.0 ps,
74,633 synthesized and 84,527 placed cells, IR drop 2.22% and power 71.50 mW
(both estimates, typical-only SRAM view), 99.3% of lines and 98.4% of branches
covered. The mutant draw caught 30 of 30 over all modules and 17 of 20 in control
logic, with the three survivors that runs 007 and 010 answer. The own checks are
listed below.

.. code-block:: text

   slvt_share     PASS    slvt_pct 13.17 cells 84527
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.98 utilization_pct 55.77
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

3. Hand-off views
=================

The views of release 1.2 were written from the ECO layout at 0.870 ns, late and
early timing views included, and checked. The results are listed below. The
methods and tolerances are in the integration notes, section 8.

.. code-block:: text

   lef         PASS  428 signal pins
   liberty     PASS  six late views (func, shift at SS, TT, FF), delays ordered
                     FF < TT < SS; clock to m_axis_tvalid 268.1 / 348.5 / 490.0 ps
   early       PASS  six early views, the same checks; clock to m_axis_tvalid
                     255.1 / 330.1 / 461.4 ps
   sdc         PASS  port slacks against the sign-off run, largest difference
                     0.00 ps in every scene
   flat        PASS  13,908 arcs against flat timing; clock-to-output -0.21 ps
                     at most (prdata[22], func SS)
   chip        PASS  a chip session reading the late view for setup and the
                     early one for hold equals each view alone (0.00 ps); the
                     early view gives up to 31.86 ps less hold slack at SS and
                     14.61 ps at FF than the late view alone
   gds_layers  PASS  no shape on M8, M9, V7, V8, V9 or Pad

Every planted fault of ``make handoff-check-bad`` (16 cases, among them an
altered early arc, the late view given as early, the late view read for hold and
the placed DEF offered as the hand-off layout) was found.

4. Not run
==========

The ``chroma_offset`` mutant proof (12 minutes) and the busy-count miter (12
minutes) are not part of the release run; they passed in runs 007 and 010. The
unit bench of the framing register, the framing timing bench with its failing
cases, ``make history-rtl`` and the history builds of releases 1.0 and 1.1 run in
CI or by hand, not in the release run.
