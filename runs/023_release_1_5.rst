..
   ----------------------------------------------------------------------
   023_release_1_5.rst
   Release 1.5, the three products from one clean build
   ----------------------------------------------------------------------

========================
Run 023: release 1.5
========================

1. Run
======

``make release`` ran in a fresh clone of commit 7490e77 with an empty build
folder and the locked limits beside it, on the 15 cores of the machine. It built
the main line from the sources (synthesis, the flow to GDS and the hold ECO),
signed it off whole with ``--release`` and ran the own checks, then did the same
for the compact derivative on the main line's netlist and for the derivative on
256x64 SRAMs on its own netlist, one sign-off at a time, and then wrote and
checked the hand-off views of the three products side by side, each product in
folders of its own. The history build of release 1.4 (section 5) ran beside the
main line's step. The steps and their times are listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                          2416 s
   release: PASS signoff-level      zcr_compact                  2335 s
   release: PASS signoff-level      zcr_sram64                   2647 s
   release: PASS handoff            zcr,zcr_compact,zcr_sram64    876 s
   release: PASS handoff-check      zcr,zcr_compact,zcr_sram64   1127 s
   release: PASS handoff-check-bad  zcr,zcr_compact,zcr_sram64    112 s
   release: PASS in 158 min, views in build/handoff, build/handoff_zcr_compact, build/handoff_zcr_sram64

The three layouts came out with the DEF digests of their layouts of record:
``b31fb2ad`` for the main line and ``7b9d832d`` for the compact derivative
(release 1.4's, run 020), and ``b3a70145`` for the derivative on 256x64 SRAMs,
the digest of the layout that run 021 signed off in the working build (layout 4,
commit 122a643). All three rebuild from a clean clone to the layouts of record.

2. Sign-off
===========

All three runs reported ``release: true`` and nothing not run:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_sram64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed for each product, ``goals`` with 7 of 7 items (the power goals
of 55.0, 55.0 and 88.0 mW among them) and ``record`` with 18 of 18, against the
figures of runs 019 and 021, which this run repeats. The figures of the three
sign-off reports, those that involve the SRAMs resting on their typical-only view
(estimates, E):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zcr``
     - ``zcr_compact``
     - ``zcr_sram64``
   * - Power at the workload, mW (E)
     - 53.054
     - 53.026
     - 86.067
   * - Macro power, mW (E)
     - 33.004
     - 32.993
     - 65.948
   * - Setup WNS at SS, ps (E)
     - +16.9
     - +23.0
     - +23.6
   * - Hold WNS at FF / SS / TT, ps (E)
     - +9.4 / +27.9 / +15.9
     - +9.8 / +28.0 / +16.0
     - +9.3 / +24.7 / +15.7
   * - Shift setup at SS, ps
     - +628.9
     - +607.4
     - +618.9
   * - Static IR drop, % (mV) (E)
     - 1.74 (12.21)
     - 1.75 (12.27)
     - 2.62 (18.32)
   * - ``core_clk`` skew, ps
     - 50.2
     - 61.9
     - 30.8
   * - Port skew, ps
     - 33.4
     - 37.1
     - 17.5
   * - Cells, synthesized / placed
     - 74,716 / 84,034
     - 74,716 / 83,686
     - 74,430 / 84,010
   * - Die area, um2
     - 52,508.9
     - 41,889.0
     - 52,508.9
   * - DRC violations
     - 0
     - 0
     - 0
   * - Latency, cycles; pixels per cycle
     - 26; 1.0
     - 26; 1.0
     - 26; 1.0

The own checks passed for the three products:

.. code-block:: text

   zcr
   slvt_share     PASS    slvt_pct 12.35 cells 84034
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 51.04 utilization_pct 55.74
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/7_eco.def

   zcr_compact
   slvt_share     PASS    slvt_pct 11.41 cells 83686
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.14 utilization_pct 69.99
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_compact_power_sources.toml matches the straps of build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def

   zcr_sram64
   slvt_share     PASS    slvt_pct 13.84 cells 84010
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.97 utilization_pct 55.72
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_sram64_power_sources.toml matches the straps of build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def
   pins           PASS    pins 430 reference 430 matching 430 differing 0 missing 0 extra 0

3. Hand-off views
=================

The views of the three products were written afresh from their layouts and
checked, each product's work and logs in its own folders. Every check passed for
each:

.. code-block:: text

   check                 zcr        zcr_compact  zcr_sram64
   abstract, LEF pins    428        428          428
   timing views          PASS       PASS         PASS
   chip level, 6 scenes  +30.03 ps  +33.81 ps    +35.33 ps   largest hold gain
   constraints, 6 scenes 0.00 ps    0.00 ps      0.00 ps     largest difference from sign-off's port slacks
   flat timing           13,908 arcs in 12 scenes, each product
   GDS layers            no shape on M8, M9, V7, V8, V9 or Pad, each product

The derivative's clock reaches its registers later than the main line's
(``core_clk`` tree at SS 283.3 to 387.8 ps against 241.9 to 354.7 ps in the
timing views, shortest to longest), as integration notes section 11.3 says. Every planted fault of
``make handoff-check-bad`` (16 cases a product, the placed DEF offered as the
hand-off layout among them) was found for each product, and each product's 16
logs are in its own folder (``build/own_checks/bad``,
``build/own_checks_zcr_compact/bad`` and ``build/own_checks_zcr_sram64/bad``).

4. Not run in the release
=========================

The feed trials, the clock groups, the power split, the final-netlist
equivalence proofs and their failing cases, the bank gate rules, the chroma
offset proof and the busy-count miter are not part of the release run. They ran
on the working build, whose layouts have the digests above: the main line's and
the compact derivative's in runs 019 and 020, the derivative's in run 021. The
commits after 7490e77 change documents and add release 1.5 to the table of
history builds, which the release run does not read.

5. History builds
=================

``make history-release RELEASE=1.4`` ran once from an empty history folder in
the working tree, beside the release run's first step: release 1.4's commit
(7a71646) gave ``b31fb2ad`` for the main line in 412 s and ``7b9d832d`` for the
compact derivative in 455 s, 869 s in all.

``make history-release RELEASE=1.5`` rebuilds the three products from commit
7490e77 and checks their digests (``b31fb2ad``, ``7b9d832d`` and ``b3a70145``).
It ran once from an empty history folder after the release run: 408 s,
391 s and 420 s, 1,220 s in all, every digest matching. ``make
history-release-bad`` then ran on that build: each product's own digest passed,
and a digest of another release, of another product, a changed DEF and an empty
recorded digest each failed, as they must.

