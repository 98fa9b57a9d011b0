..
   ----------------------------------------------------------------------
   009_release.rst
   Release 1.0 from one clean build
   ----------------------------------------------------------------------

====================
Run 009: release 1.0
====================

1. Run
======

Release 1.0 is commit e2f4b9d. ``make release`` ran in a fresh clone of that commit
with an empty build folder, on 8 cores: synthesis and the flow to GDS, the whole
sign-off run with ``--release`` (nothing may be open), the project's own checks, the
hand-off views written afresh from the signed-off layout, their checks and their
failing cases. The layout equals that of run 008 (the same final DEF digest), and
every figure of the sign-off record lay within its 2%. The parts and their times are
listed below.

.. code-block:: text

   release: PASS signoff             2114 s
   release: PASS handoff              692 s
   release: PASS handoff-check        835 s
   release: PASS handoff-check-bad     80 s
   release: PASS in 62 min, views in build/handoff

2. Sign-off
===========

The verdict lines of the sign-off command are listed below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  macros       7 of 7 items passed, 97 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  crossings    8 of 8 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 345 s
   PASS  electrical   13 of 13 items passed, 345 s
   PASS  corners      11 of 11 items passed, 349 s
   PASS  slack        45 of 45 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  rtl          7 of 7 items passed, 1027 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  constrained  19 of 19 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 1230 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  sdc          21 of 21 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 1735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run reported ``release: true`` and nothing not run. The mutant draw of
this run caught 30 of 30 mutants over all modules and 17 of 20 in control logic,
against bars of 26 and 14. Its three control survivors are the ``credit_return``
reset lost (through its reset condition), which the proof of run 007 covers; the
prefetch condition inverted, which the chroma read check of run 007 kills; and the
busy-count slot compare of the window reader stuck at 0, first drawn in run 008,
which is not answered. The own checks all passed.

.. code-block:: text

   slvt_share     PASS    slvt_pct 10.11 cells 82520
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.91 utilization_pct 55.46
   four_state     PASS    core_cycles 19652 pclk_cycles 3741 violations 0
   scan_shift     PASS    chains 16 flops 17330
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/6_final.def
   SUMMARY PASS

3. Hand-off views
=================

``make release`` wrote every view afresh from the signed-off layout and checked
it. The results are listed below; the methods and tolerances are in the
integration notes, section 8.

.. code-block:: text

   lef         PASS  428 signal pins (north 268, south 36, west 124), M4 and M5,
                     size 451.224 x 116.370 um, obstructions M1 to M7
   liberty     PASS  six views (func, shift at SS, TT, FF), 428 ports, 579 arcs in
                     shift, pg_pin groups, delays ordered FF < TT < SS
   sdc         PASS  port slacks against sign-off, largest difference 0.00 ps in
                     every scene (688 to 37,552 endpoints, tolerance 1.5 ps)
   flat        PASS  6,906 arcs against flat timing; checks and trees 0.00 ps,
                     clock-to-output -0.23 ps at most (tolerance 0.1 / 0.5 ps)
   gds_layers  PASS  no shape on M8, M9, V7, V8, V9 or Pad

Every planted fault of ``make handoff-check-bad`` (12 cases) was found. The
views leave out the spread between a port's earliest and latest clock-to-output
arrival, at most 37.7 ps at SS and 17.2 ps at FF (``scan_out[13]``), which the
integrating level must keep as hold margin. Figures through the SRAMs rest on
their typical-only view and are estimates.

4. Not run
==========

The scripted ECO stage was not run, because the routed layout met every limit. The
proof of the ``chroma_offset`` mutant (12 minutes) is not part of the release run;
it passed in run 007.
