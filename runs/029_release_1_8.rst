..
   ----------------------------------------------------------------------
   029_release_1_8.rst
   Release 1.8, the three products from one clean build
   ----------------------------------------------------------------------

========================
Run 029: release 1.8
========================

1. Run
======

``make release`` ran in a fresh clone of commit 1db4f6f with an empty build
folder and the locked limits beside it, on the 15 cores of the machine. It built
each product from the sources (synthesis, the flow to GDS and the ECO on the
routed database), signed it off whole with ``--release`` and ran the own checks,
one sign-off at a time, and then wrote and checked the hand-off views of the
three products side by side. The history build of release 1.8, the trials of run
028 and CI on a clean checkout (section 4) ran beside the sign-off steps, which
took longer for it. The steps and their times are listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                          2503 s
   release: PASS signoff-level      zcr_compact                  2139 s
   release: PASS signoff-level      zcr_sram64                   2466 s
   release: PASS handoff            zcr,zcr_compact,zcr_sram64    814 s
   release: PASS handoff-check      zcr,zcr_compact,zcr_sram64   1023 s
   release: PASS handoff-check-bad  zcr,zcr_compact,zcr_sram64    119 s
   release: PASS in 151 min, views in build/handoff, build/handoff_zcr_compact, build/handoff_zcr_sram64

The three layouts came out with the DEF digests of the runs of record (run 028):
``79eb700d`` for the main line, ``e5de1138`` for the compact derivative and
``72a91f16`` for the derivative on 256x64 SRAMs.

2. Sign-off
===========

All three runs reported ``release: true`` and nothing not run:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_sram64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed for each product, ``goals`` with 7 of 7 items and ``record``
with 18 of 18 against run 028's figures, which this run repeats, so the figures
of run 028, section 4, are those of the release. Every own check passed for each
product, the reset sampler check (``reset_sampler``), the reset entry bench on
the final netlist (``reset_entry``), the flip gating bench (``flip_gate``) and,
for ``zcr_sram64``, the pins among them.

3. Hand-off views
=================

The views of the three products were written afresh from their layouts and
checked, each product's work and logs in its own folders.

Every check passed for each:

.. code-block:: text

   check                 zcr        zcr_compact  zcr_sram64
   abstract, LEF pins    428        428          428
   timing views          PASS       PASS         PASS
   chip level, 6 scenes  +40.99 ps  +34.75 ps    +46.13 ps   largest hold gain
   constraints, 6 scenes 0.00 ps    0.00 ps      0.00 ps     largest difference from sign-off's port slacks
   flat timing           13,908 arcs in 12 scenes, each product
   GDS layers            no shape on M8, M9, V7, V8, V9 or Pad, each product

Every planted fault of ``make handoff-check-bad`` (16 cases a product, the placed
DEF offered as the hand-off layout among them) was found for each product, with
no MISSED line.

4. History build and CI
=======================

``make history-release RELEASE=1.8`` ran once from an empty history folder in the
working tree, beside the release run's first steps: commit 1db4f6f gave
``79eb700d`` in 700 s, ``e5de1138`` in 567 s and ``72a91f16`` in 432 s.
``.ci/run`` passed on a clean checkout of commit 24a42cd with an empty ``HOME``,
41 steps in 16 min 10 s, beside the release run's first sign-off step, and on a
clean checkout of commit 1171ec0, which holds this record's figures in the README,
41 steps in 15 min 43 s.

5. Not run in the release
=========================

The feed trials, the clock groups, the power split, the final-netlist
equivalence proofs, the bank gate rules, the ``radial_lsb`` run and the failing
cases of the reset entry, reset sampler and flip gating checks are not part of
the release run. The first four ran on the layouts of record of run 028, with
the digests that the release run repeated. The commits after 1db4f6f change
documents, pictures, run records and the table of history builds, which the
release run does not read.
