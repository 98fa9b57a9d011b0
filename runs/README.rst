..
   ----------------------------------------------------------------------
   README.rst
   Table of layout and sign-off runs
   ----------------------------------------------------------------------

==================
Yerington-ZCR runs
==================

1. Run table
============

Each run of the flow that decided something is listed below with the commit it
ran on. Setup figures are at the slow corner (SS, 0.63 V, 100 C) in ``func``,
hold at the fast corner, both from the flow's own timer unless the stage is
sign-off. Cells count placed standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cells
     - Record
   * - sizing
     - ee15c80
     - synthesis
     - -30 (estimate)
     -
     -
     -
     -
     - 85,113 / 83,817 / 80,891
     - 001_sizing.rst
   * - place-t4
     - e4068dd
     - detailed placement
     - +0.85
     - 0
     - -17.3 (ideal clocks)
     - 0 (trial)
     -
     - 90,735
     - 002_first_placement.rst
   * - route-12
     - 0e5a0e7
     - routed, sign-off
     - +31.4
     - 0
     - +3.96
     - 0
     - 0
     - 90,743
     - 003_first_route.rst
   * - reorder
     - c256262
     - routed
     - +21.4
     - 0
     - +7.4
     - 0
     - 0
     - 84,931
     - 004_scan_reorder.rst
   * - route-15
     - 2af7d91
     - routed
     - +18.09
     - 0
     - +1.32
     - 0 (3 edges one track over 75%)
     - 0
     - 85,539
     - flow figures; sign-off in 005
   * - signoff
     - 02ce919
     - sign-off, SIGNOFF PASS (also from a clean clone of 48aa1af)
     - +23.3
     - 0
     - +3.7
     - 0
     - 0
     - 79,185
     - 005_signoff.rst
   * - mutants
     - 1f22e1e
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - 006_mutants.rst
   * - mutant proofs
     - 197aeff
     - two survivors proved equal, the third killed by the chroma read check
     -
     -
     -
     -
     -
     -
     - 007_mutant_proofs.rst
   * - route-16
     - 4b4b3b3
     - routed, sign-off without the record (three-row chroma reader, 16 chains, fixed outline)
     - +24.4 (flow), +32.7 (sign-off)
     - 0
     - +4.0 (flow), +3.4 (sign-off)
     - 4 tracks at global route
     - 0
     - 82,520
     - flow and sign-off figures; record in 008
   * - closure
     - 3efa261
     - sign-off from a clean clone, SIGNOFF PASS, record written
     - +32.7
     - 0
     - +3.4
     - 4 tracks at global route
     - 0
     - 82,520
     - 008_closure.rst
   * - release
     - e2f4b9d
     - make release from a clean clone: sign-off with --release, own checks, hand-off views and their checks, all PASS
     - +32.7
     - 0
     - +3.4
     - 4 tracks at global route
     - 0
     - 82,520
     - 009_release.rst
   * - busy-count proof
     - 96f8813
     - the busy-count survivor of run 008 proved equal under the transform limits
     -
     -
     -
     -
     -
     -
     - 010_busy_count_proof.rst
   * - eco-1
     - 8d8dbe8
     - release 1.1 ECO, whole sign-off: FAIL on ``equiv`` (117 registers undecided against a whole new synthesis)
     - +30.5
     - 0
     - +3.4
     - 0 (incremental)
     - 0
     - 82,850
     - 011_framing_eco.rst
   * - eco-2
     - af5afa9
     - release 1.1 ECO with the patched release netlist as the equivalence reference: ``equiv`` PASS; record written
     - +33.0
     - 0
     - +3.4
     - 0 (incremental)
     - 0
     - 82,845
     - 011_framing_eco.rst
   * - release 1.1
     - af5afa9
     - make release from a clean clone: release 1.0 and the ECO each SIGNOFF PASS with --release, own checks, hand-off views of 1.1 and their checks
     - +33.0
     - 0
     - +3.4
     - 0 (incremental)
     - 0
     - 82,845
     - 012_release_1_1.rst
   * - grade-1
     - 194951f
     - first layout at 0.870 ns, routed; sign-off slack group: FAIL on hold at FF (-5.1 ps, 2 scan hops), setup +25.1 ps
     - +11.5
     - 0
     - -3.84
     - 0
     - 0
     - 84,376
     - 013_speed_grade.rst
   * - grade-eco
     - 194951f
     - routed-database hold ECO, whole sign-off: every check passed but ``record`` (release 1.0's figures)
     - +25.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0 (incremental)
     - 0
     - 84,527
     - 013_speed_grade.rst
   * - grade-record
     - d5bee20
     - the same layout built again (ECO DEF digest unchanged), whole sign-off with --record: SIGNOFF PASS, own checks PASS
     - +25.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0 (incremental)
     - 0
     - 84,527
     - 013_speed_grade.rst
   * - release 1.2
     - 2a171f6
     - make release from a clean clone: SIGNOFF PASS with --release (29 passed), own checks, hand-off views and their checks
     - +25.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0 (incremental)
     - 0
     - 84,527
     - 014_release_1_2.rst
   * - compact-scaled
     - 08555d9
     - derivative placed with section 9's gaps scaled by 0.730 (comparison only)
     - -61.2 (ideal clocks)
     - -3,766
     -
     - 0.099 (placement)
     -
     -
     - 015_compact_derivative.rst
   * - compact-derived
     - 08555d9
     - derivative placed with the derived bank row
     - -41.3 (ideal clocks)
     - -68.8
     -
     - 0.099 (placement)
     -
     -
     - 015_compact_derivative.rst
   * - compact-first
     - 08555d9
     - derivative routed, hold ECO (274 buffers), whole sign-off: every check passed but ``record`` (none recorded)
     - +17.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 12
     - 0
     - 84,224
     - 015_compact_derivative.rst
   * - compact-pad
     - cd25c76
     - derivative with one buffer ahead of each lane gate, routed, ECO with nothing to repair, whole sign-off with ``--record``: SIGNOFF PASS, own checks PASS
     - +27.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 14
     - 0
     - 83,581
     - 015_compact_derivative.rst
   * - clock-groups
     - 194cfa9
     - ``core_clk`` arrivals by group on release 1.2 and both derivative layouts (skew 51.3, 45.5 and 33.0 ps at SS)
     -
     -
     -
     -
     -
     -
     - 016_clock_groups.rst
   * - final-equivalence
     - c621e11
     - final netlists of release 1.2 and both derivative layouts proved equal to the RTL at the ports and SRAM pins (``make equivalence-final``); planted faults end without an answer, not as differences
     -
     -
     -
     -
     -
     -
     - 017_equivalence.rst
   * - release 1.3
     - 8858038
     - make release from a clean clone, both products: SIGNOFF PASS with --release for zcr and zcr_compact (29 passed each), release 1.2's layout digest, own checks, hand-off views and their checks
     - +25.1 / +27.7 (sign-off)
     - 0
     - +9.3 / +7.9 (sign-off)
     - 0 / 14
     - 0
     - 84,527 / 83,581
     - 018_release_1_3.rst
   * - bank gates, tree stage
     - 89b20fc
     - main line's tree stage with a gate per SRAM bank, six arrangements, the last kept: ICGx8DC beside each pin on its lane's tree, advance 70.7 to 95.2 ps, 611 hold endpoints and 1,834 hold buffers
     - +20.3 (global route)
     -
     - +10.0
     -
     -
     -
     - 019_power.rst
   * - bank gates, sign-off
     - 7a71646
     - both products laid out from the gated netlist and signed off whole with --record: SIGNOFF PASS each, power 53.05 / 53.03 mW (estimates) against 71.50 in release 1.3
     - +16.9 / +23.0 (sign-off)
     - 0
     - +9.4 / +9.8 (sign-off)
     - 0
     - 0
     - 84,034 / 83,686
     - 019_power.rst
   * - release 1.4
     - 7a71646
     - make release from a clean clone, both products: SIGNOFF PASS with --release for zcr and zcr_compact (29 passed each, goals 7 of 7 with power at most 55.0 mW, record 18 of 18), run 019's DEF digests, own checks, hand-off views and their checks, 129 min
     - +16.9 / +23.0 (sign-off)
     - 0
     - +9.4 / +9.8 (sign-off)
     - 0
     - 0
     - 84,034 / 83,686
     - 020_release_1_4.rst
   * - derivative on 256x64 SRAMs, layout 1
     - c4b6d60
     - zcr_sram64 routed, ECO and whole sign-off with --record: SIGNOFF PASS, drop 2.87% / 2.96% at 85.78 mW (estimates); the own pin check failed (350 of 430 pins away from the main line's)
     - +23.6 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 84,178
     - 021_sram64.rst
   * - derivative on 256x64 SRAMs, layout 2
     - b2779b5
     - the main line's pins, branch buffers moved a quarter of the way (returned by legalisation); whole sign-off: SIGNOFF FAIL on ir alone, 3.11% on VDD at 86.07 mW (estimate)
     - +32.2 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 84,198
     - 021_sram64.rst
   * - derivative on 256x64 SRAMs, layout 3
     - 8d2e0f0
     - M7 straps 0.672 um at 6.08 um, M6 straps 0.416 um; routed, ECO nothing to repair; sign-off's power and IR checks: 2.40% / 2.37% at 86.1 mW (estimates); the pin check failed in CI on VDD and VSS (strap ends moved)
     - +16.0 (flow)
     - 0
     - +7.0 (flow)
     - 0
     - 0
     - not counted
     - 021_sram64.rst
   * - derivative on 256x64 SRAMs, layout 4
     - 122a643
     - the main line's grid, far branches staggered 8 um a bank slot; routed, ECO; whole sign-off with --record: SIGNOFF PASS (28 passed), drop 2.62% / 2.53% at 86.07 mW (estimates), every own check passing, pins 430 of 430
     - +23.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 84,010
     - 021_sram64.rst
   * - release run of 8d2e0f0
     - 8d2e0f0
     - make release from a clean clone, three products: zcr SIGNOFF PASS with --release (29 passed, record 18 of 18, digest b31fb2ad, own checks), zcr_compact SIGNOFF PASS with --release (29 passed, record, digest 7b9d832d, own checks), 55 and 54 min; stopped before zcr_sram64, whose layout at that commit had moved its supply pins
     - +16.9 (zcr)
     - 0
     - +9.4 (zcr)
     - 0
     - 0
     - 84,034 (zcr)
     - 022_release_1_5_run.rst
   * - release 1.5
     - 7490e77
     - make release from a clean clone, three products, 158 min: SIGNOFF PASS with --release for zcr (digest b31fb2ad), zcr_compact (7b9d832d) and zcr_sram64 (b3a70145), 29 passed and record 18 of 18 each, every own check passing, the hand-off views of the three written and checked with all 16 failing cases each
     - +16.9 / +23.0 / +23.6 (sign-off)
     - 0
     - +9.4 / +9.8 / +9.3 (sign-off)
     - 0
     - 0
     - 84,034 / 83,686 / 84,010
     - 023_release_1_5.rst
   * - compact derivative with the lane pad on release 1.6's RTL
     - b95f312
     - routed, ECO; sign-off's slack check alone: lanes 16.7 and 31.1 ps after the free tree at SS, register spread 64.1 ps; the pad was then taken out
     - +12.9 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - not counted
     - 024_rule1_gating.rst
   * - release 1.6 layouts, sign-off of record
     - 01a7835 (zcr), cb12a5a
     - rule 1 gating with a pending handoff; make signoff-level with --record from a clean clone, three products: SIGNOFF PASS (28 passed) each, every own check passing with flip_gate, digests 680a1f72, 64163d2a (no lane pad) and dc676718
     - +20.4 / +6.7 / +33.0 (sign-off)
     - 0
     - +9.0 / +9.4 / +6.1 (sign-off)
     - 0
     - 0
     - 84,245 / 85,811 / 84,926
     - 024_rule1_gating.rst
   * - release 1.6
     - 4d79fe8
     - make release from a clean clone, three products, 149 min: SIGNOFF PASS with --release for zcr (digest 680a1f72), zcr_compact (64163d2a) and zcr_sram64 (dc676718), 29 passed and record 18 of 18 each, every own check passing with flip_gate, the hand-off views of the three written and checked with all 16 failing cases each
     - +20.4 / +6.7 / +33.0 (sign-off)
     - 0
     - +9.0 / +9.4 / +6.1 (sign-off)
     - 0
     - 0
     - 84,245 / 85,811 / 84,926
     - 025_release_1_6.rst
   * - 256x64 derivative, first layout on release 1.7's RTL
     - 875ad97
     - global placement stopped: the scan enable tree step took a CKINVDCx16 that the repair put on scan_en for a load that sees it inverted; the step now follows every buffer and inverter (f6d31c1)
     -
     -
     -
     -
     -
     - not counted
     - 026_reset_entry.rst
   * - release 1.7 layouts, sign-off of record
     - 875ad97 (zcr), f6d31c1
     - source ready at core reset entry; make signoff-level with --record from a clean clone, three products: SIGNOFF PASS (28 passed) each, every own check passing with reset_entry, digests 1e14a10e, fc7c7928 and 2a70072b
     - +25.0 / +21.9 / +27.8 (sign-off)
     - 0
     - +9.8 / +7.5 / +4.4 (sign-off)
     - 0
     - 0
     - 84,048 / 84,596 / 85,303
     - 026_reset_entry.rst
   * - release 1.7
     - c1ce64f
     - make release from a clean clone, three products, 148 min: SIGNOFF PASS with --release for zcr (digest 1e14a10e), zcr_compact (fc7c7928) and zcr_sram64 (2a70072b), 29 passed and record 18 of 18 each, every own check passing with reset_entry, the hand-off views of the three written and checked with all 16 failing cases each
     - +25.0 / +21.9 / +27.8 (sign-off)
     - 0
     - +9.8 / +7.5 / +4.4 (sign-off)
     - 0
     - 0
     - 84,048 / 84,596 / 85,303
     - 027_release_1_7.rst
   * - release 1.8 layouts, sign-off of record
     - b635f54 (zcr), e27091c
     - one sample of each reset fall; make signoff-level with --record from a clean clone, three products: SIGNOFF PASS (28 passed) each, every own check passing with reset_entry and reset_sampler, digests 79eb700d, e5de1138 and 72a91f16; reset_sampler fails on release 1.7's three final netlists
     - +31.3 / +19.2 / +31.1 (sign-off)
     - 0
     - +8.8 / +8.2 / +9.5 (sign-off)
     - 0
     - 0
     - 85,009 / 84,936 / 84,074
     - 028_reset_sampling.rst
   * - release 1.8
     - 1db4f6f
     - make release from a clean clone, three products, 151 min: SIGNOFF PASS with --release for zcr (digest 79eb700d), zcr_compact (e5de1138) and zcr_sram64 (72a91f16), 29 passed and record 18 of 18 each, every own check passing with reset_entry and reset_sampler, the hand-off views of the three written and checked with all 16 failing cases each
     - +31.3 / +19.2 / +31.1 (sign-off)
     - 0
     - +8.8 / +8.2 / +9.5 (sign-off)
     - 0
     - 0
     - 85,009 / 84,936 / 84,074
     - 029_release_1_8.rst
