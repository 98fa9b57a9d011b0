..
   ----------------------------------------------------------------------
   012_release_1_1.rst
   Release 1.1 from one clean build
   ----------------------------------------------------------------------

========================
Run 012: release 1.1
========================

1. Run
======

``make release`` ran in a fresh clone of commit af5afa9 with an empty build folder,
on 8 cores: synthesis and the flow of release 1.0 to GDS, its whole sign-off run
with ``--release`` and its own checks, the release 1.1 synthesis and ECO on the
routed release 1.0 database, the whole sign-off run of ``signoff/zcr_eco.toml``
with ``--release`` and the own checks on the ECO layout, then the hand-off views
written afresh from the ECO layout and their checks. The parts and their times are
listed below.

.. code-block:: text

   release: PASS signoff             4925 s
   release: PASS eco-handoff          968 s
   release: FAIL eco-handoff-check   1112 s
   release: FAIL at eco-handoff-check

The release 1.0 layout equals that of runs 008 and 009 (final DEF digest
``53898e2a``), and the ECO layout equals the one of the working build (DEF
digest ``bff4ddda``). The hand-off constraint check stopped before it compared
anything:

.. code-block:: text

   FAIL build/signoff/zcr_eco/report.json lists 2 DEF inputs, not one
   RESULT handoff_sdc FAIL cannot run

The ECO's sign-off run also reads the release 1.0 DEF, its ``frozen`` start, and
the check required exactly one DEF among the run's inputs. The check now takes the
DEF that the configuration names under ``[files]`` when the run read several
(commit 980fcde), with a failing case that offers the release 1.0 DEF as the
hand-off layout against the ECO's run. Commit 980fcde changes only that check
script, make targets of the checks and documents against af5afa9, so the clone was
brought to it and the two remaining parts were run again in the same build:

.. code-block:: text

   release: PASS eco-handoff-check         28 s
   release: PASS eco-handoff-check-bad    113 s

The timing sessions of the checks (flat arcs and port slacks) had been written by
the first attempt, with scripts that commit 980fcde leaves unchanged, so the
second ``eco-handoff-check`` only ran the checks on them. One flat arc file that
the stopped attempt had left without its end line was removed and written again.
A second clean build of commit 980fcde was not run; it would have taken another
two and a half hours.

2. Sign-off
===========

Both sign-off runs reported ``release: true`` and nothing not run. Their verdict
lines are ``SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` and ``SIGNOFF PASS zcr_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``. The lines of the release 1.1 run are listed
below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  frozen       6 of 6 items passed, 241 s
   PASS  macros       7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  crossings    8 of 8 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  corners      11 of 11 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 775 s
   PASS  bench        16 of 16 items passed, 977 s
   PASS  routing      6 of 6 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 1536 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  exceptions   3 of 3 items passed, 1785 s
   PASS  clocks       16 of 16 items passed, 1786 s
   PASS  constrained  19 of 19 items passed, 1786 s
   PASS  sdc          21 of 21 items passed, 1787 s
   PASS  rtl          7 of 7 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2151 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals are the three of the limits and the ECO's own: ``cells_added`` 369 (at
most 410), ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 825 (at most 860) and
``logic_cells`` 74,437 (at most 82,000). The mutant draw caught 30 of 30 over all
modules and 17 of 20 in control logic, with the three survivors that runs 007 and
010 answer. The gate-level bench ran every run, the framing cases included, on
the patched netlist and on the ECO netlist. The own checks passed on both layouts;
those of the ECO layout are listed below.

.. code-block:: text

   slvt_share     PASS    slvt_pct 10.15 cells 82845
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.97 utilization_pct 55.53
   four_state     PASS    core_cycles 19726 pclk_cycles 3755 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/eco/flow/results/asap7/zcr/base/8_framing.def
   SUMMARY PASS

3. Hand-off views
=================

The views of release 1.1 were written from the ECO layout, late and early timing
views included, and checked. The results are listed below; the methods and
tolerances are in the integration notes, section 8.

.. code-block:: text

   lef         PASS  428 signal pins, M4 and M5, size 451.224 x 116.370 um,
                     obstructions M1 to M7
   liberty     PASS  six late views (func, shift at SS, TT, FF), pg_pin groups,
                     delays ordered FF < TT < SS
   early       PASS  six early views, the same checks
   sdc         PASS  port slacks against the ECO's sign-off, largest difference
                     0.00 ps in every scene (tolerance 1.5 ps)
   flat        PASS  13,908 arcs of the late and early views against flat timing;
                     checks and trees 0.00 ps, clock-to-output -0.23 ps at most
                     (tolerance 0.1 / 0.5 ps)
   chip        PASS  a chip session reading the late view for setup and the
                     early one for hold equals each view alone (0.00 ps); the
                     early view gives up to 37.65 ps less hold slack at SS and
                     17.20 ps at FF than the late view alone (scan_out[13])
   gds_layers  PASS  no shape on M8, M9, V7, V8, V9 or Pad

Every planted fault of ``make eco-handoff-check-bad`` (16 cases, among them an
altered early arc, the late view given as early, the late view read for hold and
the release 1.0 DEF offered against the ECO's run) was found.

4. Not run
==========

The ``chroma_offset`` mutant proof (12 minutes) and the busy-count miter (12
minutes) are not part of the release run; they passed in runs 007 and 010. The
unit bench of the framing register runs in CI, not in the release run.
