..
   ----------------------------------------------------------------------
   018_release_1_3.rst
   Release 1.3, both products from one clean build
   ----------------------------------------------------------------------

========================
Run 018: release 1.3
========================

1. Run
======

``make release`` ran in a fresh clone of commit 8858038 with an empty build
folder and the locked limits beside it, on the 15 cores of the machine. It built
the main line from the sources (synthesis, the flow to GDS and the hold ECO),
signed it off whole with ``--release`` and ran the own checks, held its layout to
release 1.2's digest, then built and signed off the compact derivative on the
same netlist, and wrote and checked the hand-off views of both products from
their layouts. Part of the hand-off steps ran beside a CI run of a later commit.
The steps and their times are listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                 2506 s
   release: PASS main-layout        zcr                    1 s
   release: PASS signoff-level      zcr_compact         2036 s
   release: PASS handoff            zcr,zcr_compact     1055 s
   release: PASS handoff-check      zcr,zcr_compact     1129 s
   release: PASS handoff-check-bad  zcr,zcr_compact      104 s
   release: PASS in 113 min, views in build/handoff and build/handoff_zcr_compact

The main line's layout after the ECO gave release 1.2's DEF digest (``12da6106``),
and the derivative's gave that of run 015 (``417375b2``), so both products rebuild
from a clean clone to the layouts that were signed off in the working build.

2. Sign-off
===========

Both runs reported ``release: true`` and nothing not run:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed for both, ``goals`` with 6 of 6 items and ``record`` with 18
of 18, against the figures of runs 013 and 015. The figures are listed below.
Those marked E rest on the SRAM's typical-only view and are estimates.

=================================  ====================  ====================
Figure                             ``zcr``               ``zcr_compact``
=================================  ====================  ====================
Die area                           52,508.9 um2          41,889.0 um2
Setup WNS, ``func`` SS (E)         +25.1 ps              +27.7 ps
Hold WNS, FF, SS, TT (E)           +9.3, +28.2, +16.3    +7.9, +21.9, +15.3
                                   ps                    ps
Setup WNS, ``shift`` SS            +556.6 ps             +614.9 ps
``core_clk`` skew, port skew       51.3 ps, 29.0 ps      33.0 ps, 18.3 ps
Synthesized, placed cells          74,633, 84,527        74,633, 83,581
Static IR drop (E), power (E)      2.22%, 71.50 mW       2.13%, 71.50 mW
Lines and branches covered         99.3%, 98.4%          99.3%, 98.4%
Mutants caught, all and control    30 of 30, 17 of 20    30 of 30, 17 of 20
=================================  ====================  ====================

The ``rtl`` check of each run passed with the note that 1,827 (``zcr``) and 1,825
(``zcr_compact``) of 53,468 compare points rest on 20,000 random cycles; run 017
covers them at the ports and SRAM pins with the equivalence checker. The own
checks are listed below, first for ``zcr``, then for ``zcr_compact``.

.. code-block:: text

   slvt_share     PASS    slvt_pct 13.17 cells 84527
   grid_share     PASS    M6_pct 20.67 M7_pct 24.42
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 446.904x112.050 aspect 3.988 starting_utilization_pct 50.98 utilization_pct 55.77
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_power_sources.toml matches the straps of build/flow/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

   slvt_share     PASS    slvt_pct 13.81 cells 83581
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.06 utilization_pct 69.88
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_compact_power_sources.toml matches the straps of build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

3. Hand-off views
=================

The views of both products were written afresh from their layouts and checked.
The results are listed below.

=============  ==========================================  ==========================================
Check          ``zcr``                                     ``zcr_compact``
=============  ==========================================  ==========================================
lef            PASS, 428 signal pins                       PASS, 428 signal pins
liberty        PASS, six late views, delays ordered FF <   PASS, the same; clock to ``m_axis_tvalid``
               TT < SS; clock to ``m_axis_tvalid`` 268.1   266.8 / 347.3 / 490.7 ps
               / 348.5 / 490.0 ps
early          PASS, six early views; 255.1 / 330.1 /      PASS; 254.9 / 330.3 / 464.4 ps
               461.4 ps
sdc            PASS, port slacks against the sign-off      PASS, 0.00 ps
               run, largest difference 0.00 ps
flat           PASS, 13,908 arcs in 12 scenes against      PASS, 13,908 arcs in 12 scenes
               flat timing
chip           PASS, late and early views read together    PASS; up to 38.84 ps
               equal each view alone; the early view
               gives up to 31.86 ps less hold slack
gds_layers     PASS, no shape on M8, M9, V7, V8, V9, Pad   PASS, none
=============  ==========================================  ==========================================

Every planted fault of ``make handoff-check-bad`` (16 cases a product, among them
an altered early arc, the late view given as early and the placed DEF offered as
the hand-off layout) was found for both products.

4. Not run
==========

The ``chroma_offset`` mutant proof, the busy-count miter, the final-netlist
equivalence proof of run 017 and its failing cases are not part of the release
run. The unit bench of the framing register, the framing timing bench with its
failing cases, ``make history-rtl``, the clock group failing cases and the
derivative's placement, early sign-off and floorplan check run in CI. The history
builds of releases 1.0 to 1.2 run by hand. The commits after 8858038 change
documents, add the failing case and the make target of run 017, and let the
netlist script of the equivalence proof read a written netlist; none of them is
read by the release run.

5. Shared folder of the failing cases
=====================================

Release 1.3's last step ran both products' failing cases side by side, and both
wrote their logs into one folder (``build/own_checks/bad``), case by case under
the same names. A case of either product could therefore read the log that the
other product's run had just truncated or rewritten: it could miss its own FAIL
line, as a later clean-clone run of 408d624 did (``handoff_altered_early_arc`` of
the derivative printed no FAIL or RESULT line, and the step failed after 72 s),
or it could find the other product's FAIL line and pass without its own check
having failed. Run 018's step passed by the timing of the two runs, so its
verdict on the failing cases does not stand for either product alone. The
derivative's 16 cases passed when run alone in the same build.

Commit 86f462a gives each product its own folder (``build/own_checks/bad`` and
``build/own_checks_zcr_compact/bad``), and commit 89fac02 gives the flow's stage
stamps, which both products' runs write for the main line's synthesis, a
temporary file of each run's own. Reading the release's steps found no other
folder that both products write: the hand-off views, their work and check
folders, the sign-off folders and the flow folders are each product's own, and
the platform copy is only read once the first step has made it. The release's
three side-by-side steps then ran twice on release 1.3's layouts with both
commits, and passed both times, with 16 logs in each product's folder:

.. code-block:: text

   release: PASS handoff            zcr,zcr_compact      993 s    1423 s
   release: PASS handoff-check      zcr,zcr_compact     1428 s    1292 s
   release: PASS handoff-check-bad  zcr,zcr_compact      100 s     107 s
