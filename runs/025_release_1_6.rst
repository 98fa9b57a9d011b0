..
   ----------------------------------------------------------------------
   025_release_1_6.rst
   Release 1.6, the three products from one clean build
   ----------------------------------------------------------------------

========================
Run 025: release 1.6
========================

1. Run
======

``make release`` ran in a fresh clone of commit 4d79fe8 with an empty build
folder and the locked limits beside it, on the 15 cores of the machine. It built
each product from the sources (synthesis, the flow to GDS and the ECO on the
routed database), signed it off whole with ``--release`` and ran the own checks,
one sign-off at a time, and then wrote and checked the hand-off views of the
three products side by side. CI on a clean checkout and the history build of
release 1.6 (section 4) ran beside the first step. The steps and their times are
listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                          2591 s
   release: PASS signoff-level      zcr_compact                  2221 s
   release: PASS signoff-level      zcr_sram64                   2116 s
   release: PASS handoff            zcr,zcr_compact,zcr_sram64    923 s
   release: PASS handoff-check      zcr,zcr_compact,zcr_sram64    986 s
   release: PASS handoff-check-bad  zcr,zcr_compact,zcr_sram64    105 s
   release: PASS in 149 min, views in build/handoff, build/handoff_zcr_compact, build/handoff_zcr_sram64

The three layouts came out with the DEF digests of the runs of record (run 024):
``680a1f72`` for the main line, ``64163d2a`` for the compact derivative and
``dc676718`` for the derivative on 256x64 SRAMs.

2. Sign-off
===========

All three runs reported ``release: true`` and nothing not run:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_sram64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed for each product, ``goals`` with 7 of 7 items and ``record``
with 18 of 18 against run 024's figures, which this run repeats, so the figures
of run 024, section 4, are those of the release. Every own check passed for each
product, the flip gating bench on the final netlist (``flip_gate``) and, for
``zcr_sram64``, the pins among them.

3. Hand-off views
=================

The views of the three products were written afresh from their layouts and
checked, each product's work and logs in its own folders. Every check passed for
each:

.. code-block:: text

   check                 zcr        zcr_compact  zcr_sram64
   abstract, LEF pins    428        428          428
   timing views          PASS       PASS         PASS
   chip level, 6 scenes  +34.59 ps  +42.42 ps    +39.08 ps   largest hold gain
   constraints, 6 scenes 0.00 ps    0.00 ps      0.00 ps     largest difference from sign-off's port slacks
   flat timing           13,908 arcs in 12 scenes, each product
   GDS layers            no shape on M8, M9, V7, V8, V9 or Pad, each product

Every planted fault of ``make handoff-check-bad`` (16 cases a product, the placed
DEF offered as the hand-off layout among them) was found for each product.

4. History build and CI
=======================

``make history-release RELEASE=1.6`` ran once from an empty history folder in the
working tree, beside the release run's first step: commit 4d79fe8 gave
``680a1f72`` in 496 s, ``64163d2a`` in 429 s and ``dc676718`` in 365 s, 21 min
31 s in all, and ``make history-release-bad`` then failed on each planted case.
``.ci/run`` passed on a clean checkout of the history table's commit with an
empty ``HOME``, 36 steps in 15 min 50 s, beside the release run.

5. Not run in the release
=========================

The feed trials, the clock groups, the power split, the final-netlist
equivalence proofs, the bank gate rules and the flip gating bench's failing cases
are not part of the release run. They ran on the layouts of record of run 024,
whose digests the release run repeated. The commits after 4d79fe8 change
documents, pictures and the table of history builds, which the release run does
not read.
