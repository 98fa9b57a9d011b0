..
   ----------------------------------------------------------------------
   020_release_1_4.rst
   Release 1.4, both products from one clean build
   ----------------------------------------------------------------------

========================
Run 020: release 1.4
========================

1. Run
======

``make release`` ran in a fresh clone of commit 7a71646 with an empty build
folder and the locked limits beside it, on the 15 cores of the machine. It built
the main line from the sources (synthesis, the flow to GDS and the hold ECO),
signed it off whole with ``--release`` and ran the own checks, then built and
signed off the compact derivative on the same netlist, and wrote and checked the
hand-off views of both products from their layouts, each product in folders of
its own. A CI run of the same commit and the feed trials of the derivative ran
beside the first step, and a CI run of a later commit (54a673e) beside the
hand-off steps. The steps and their times are listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                 2787 s
   release: PASS signoff-level      zcr_compact         2553 s
   release: PASS handoff            zcr,zcr_compact     1131 s
   release: PASS handoff-check      zcr,zcr_compact     1164 s
   release: PASS handoff-check-bad  zcr,zcr_compact      121 s
   release: PASS in 129 min, views in build/handoff and build/handoff_zcr_compact

Both layouts came out with the DEF digests of the working build that run 019
signed off (``b31fb2ad`` for the main line, ``7b9d832d`` for the derivative), so
both products rebuild from a clean clone to the layouts of record.

2. Sign-off
===========

Both runs reported ``release: true`` and nothing not run:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed for both, ``goals`` with 7 of 7 items (the power goal of 55.0
mW among them) and ``record`` with 18 of 18, against the figures of run 019,
which this run repeats. The figures are those of run 019's table. The own checks
of both products passed:

.. code-block:: text

   slvt_share     PASS    slvt_pct 12.35 cells 84034
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 51.04 utilization_pct 55.74
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

   slvt_share     PASS    slvt_pct 11.41 cells 83686
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.14 utilization_pct 69.99
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_compact_power_sources.toml matches the straps of build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

3. Hand-off views
=================

The views of both products were written afresh from their layouts and checked,
each product's work and logs in its own folders. Every check passed for both:
the abstract (428 signal pins), the timing views against the layout, the
constraints against sign-off's port slacks (largest difference 0.00 ps), the
timing views against flat timing (13,908 arcs in 12 scenes), the late and early
views read together at the chip level, and the layers of the GDS. Every planted
fault of ``make handoff-check-bad`` (16 cases a product) was found for both, and
each product's 16 logs are in its own folder (``build/own_checks/bad`` and
``build/own_checks_zcr_compact/bad``).

4. Not run
==========

The feed trials, the clock groups, the power split and the history build of
release 1.3 are not part of the release run; they ran on the working build of
run 019, whose layouts have the same digests. The final-netlist equivalence proof
and its failing cases, the chroma offset proof and the busy-count miter are not
part of it either. The commits after 7a71646 change documents and move the
chroma read check of CI to the lane clocks (c7d0359), which the release run does
not read.
