# Yerington-ZCR

Yerington-ZCR is the lens-shading-aware zoom crop resampler of a phone ISP. During a
zoom handoff between the wide and tele cameras it keeps one camera's field of view on
the output and warps the other camera's crop onto it: each camera has a lane that
stores source tiles in five single-port SRAMs, maps every output position through an
affine and radial model, filters a luma and a chroma window, applies a residual
shading gain, and a blender cross-fades the two lanes. It is one flat block, `zcr`,
on ASAP7 with the metal stack cut to M7, with ten 256x128 SRAMs. Release 1.2, the main
line, runs it at 1.15 GHz; releases 1.0 and 1.1 ran at 1.05 GHz.

<img src="doc/images/zcr_routed.png" alt="Routed block, release 1.2" width="720">

## Status

**Release 1.2 is commit 2a171f6.** It is the 1.15 GHz speed grade of release 1.1:
`core_clk` at 0.870 ns at SS, with release 1.1's RTL unchanged (`make history-rtl`
holds it so), so its ports, registers and latency are release 1.1's in every cycle,
in release 1.1's outline and pins (plan section 15). `make release` from a clean
clone of that commit gave **SIGNOFF PASS** with `--release` (29 passed, nothing
open) in both modes (`func`, `shift`) at SS, TT and FF on the derived M7 stack at
0.870 ns, passed every project check, and wrote the hand-off views from the
layout that sign-off judged, whose checks and failing cases all passed, in 64
minutes (run 014).

The grade closed without an RTL change: synthesis and the flow's repair at the new
period closed setup, and a scripted hold ECO on the routed database closed hold at
FF (run 013). Figures that involve the SRAMs rest on their typical-only view and are
estimates. The table below gives the figures of the release run.

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.870 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +25.1 ps | sign-off, run 014 |
| Hold at FF (and SS, TT) | uncertainty 10 ps | hold WNS +9.3 ps (SS +28.2, TT +16.3) | sign-off, run 014 |
| APB clock | 5 ns, asynchronous | met | sign-off, run 014 |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +556.6 ps, hold +9.3 ps | sign-off, run 014 |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 29.0 ps | sign-off, run 014 |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | bench `workload`, run 014 |
| Latency | at most 32 cycles, 26 as release 1.1 | 26 cycles | bench `workload`, run 014 |
| Size | about 50,000 cells (estimate), planned 82,000 (plan section 12), ceiling 100,000 | 74,633 synthesized, 84,527 placed | sign-off, run 014 |
| Die area | at most 52,510 um2, release 1.1's outline | 52,508.9 um2 (451.224 x 116.370 um) | sign-off, run 014 |
| SLVT share | at most 35% | 13.2% | own check, run 014 |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | own check, run 014 |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 2.22% (estimate), at 71.50 mW (estimate) | sign-off, run 014 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | own check, run 014 |
| Outline | fixed core 446.904 x 112.050 um, 45% to 55% starting utilization | 3.99:1, 51.0% start, 55.8% final | own check, run 014 |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,148 | own check, run 014 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | sign-off, run 014 |
| Coverage | 90% lines and branches | 99.3% / 98.4% | sign-off, run 014 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off, run 014 |

**Release 1.1 is commit 980fcde** (run 012): release 1.0 with the FRAMING_ERROR
register, made as an ECO on the routed release 1.0 database, at 1.05 GHz (setup
+33.0 ps, hold +3.4 ps, 74,569 synthesized and 82,845 placed cells, IR drop 2.40%
as an estimate). `make release` from a clean clone of af5afa9 gave SIGNOFF PASS with
`--release` for both layouts; its hand-off checks passed at 980fcde in the same
build, and a clean build of 980fcde itself was not run by the project.

**Release 1.0 is commit e2f4b9d** (run 009), at 1.05 GHz.

Both earlier releases are built from their commits: `make history-release
RELEASE=1.0` and `make history-release RELEASE=1.1` check the commit out as a work
tree in build/history, run its own layout target and fail unless the final DEF's
md5 digest starts with the recorded one (`53898e2a` for 1.0, `bff4ddda` for the
1.1 ECO). Both ran once on the main line and matched, in 324 s and 553 s.

Open and weak points:

- A source beat that still waits in a lane's input FIFO when the lane stops is
  discarded unjudged (interface section 4.4). The framing timing bench sends its
  beats to an idle lane, which takes each one cycle after acceptance, so it does
  not reach that case.
- A clear and a framing error of one lane in the same cycle are tested by the unit
  bench of the register file only; no port-level bench lines them up.
- The `core_clk` skew is 51.3 ps against the tree builder's 30 ps target, which
  is not a limit; setup and hold judge it.
- Hold at FF closes with 9.3 ps to spare.
- The design is 74,633 synthesized cells against the requirements' estimate of about
  50,000; plan sections 12 and 15.5 give the cells of each unit.
- Three control mutants survive the sign-off draw. The busy-count survivor is proved
  equal under the transform limits taken as assumptions, which the bench checks in
  every run but no proof derives (run 010); the `credit_return` survivor is proved
  equal (run 007); the prefetch survivor is killed by the chroma read check (run 007).
- The locked limits still give `core_clk` 0.952 ns; sign-off holds the grade to
  0.870 ns through the design description's period and target.
- The early timing views are compared with flat timing from the same timer.
- The scan ports are numbered with the `pclk` chain at 14 and the added `core_clk`
  chain at 15.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Specification: function, arithmetic, pipeline, memories, clocks, resets, floorplan, grid, clock tree, scan, sizing |
| doc/interface.rst | Ports, stream formats, registers and the outcome of concurrent events |
| doc/integration.rst | Conditions for placing the block, led by the power feed |
| doc/design_review.rst | Failing cases found against the plan, their fixes and the tests that cover them |
| runs/README.rst | Table of layout and sign-off runs, with a record of each run that decided something |
| tools/README.rst | Tool versions and the tool that runs each step |
| tests/cases/README.rst | Vector format and the scenario of each testbench run |

## Building

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout and the synthesis, layout, simulation and
equivalence tools named in tools/README.rst.

| Command | Result |
|---|---|
| `make ci` | The test command (about 10 minutes, its steps side by side on 15 cores): model self-tests, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants, the unit bench of the framing register, the framing timing bench and its failing cases, the RTL held to release 1.1's, the mutant proofs, the flow through placement, the constraint, floorplan and scan checks, the equivalence proof and the early sign-off |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted hold and setup ECO on the routed database, the layout that sign-off judges |
| `make signoff` | A clean build to the ECO layout, its whole sign-off run and the own checks, summary in build/own_checks/final |
| `make framing-register` | The unit bench of the framing register |
| `make framing-timing` | The framing timing bench; `make framing-timing-bad` shows it failing on seven RTL faults |
| `make history-release RELEASE=1.0` or `1.1` | An earlier release built from its commit in build/history, checked against its DEF digest |
| `make history-rtl` | Fails unless rtl/ equals release 1.1's RTL; `make history-rtl-bad` shows it failing on release 1.0's |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | `make signoff` with `--release`, then the hand-off views written afresh from the layout that sign-off judged and all their checks; fails at the first part that fails |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator |
| `python3 model/generate_cases.py` | Writes the vectors of both releases into tests/cases (the main line's in tests/cases/release_1_1) from the reference model |

`make release` leaves the hand-off views of release 1.2 in build/handoff, listed below.

| View | Files |
|---|---|
| Layout | `zcr.gds` (M1 to M7) |
| Abstract | `zcr.lef`, pins on M4 and M5, obstructions on M1 to M7 |
| Netlist | `zcr.v`, the final netlist with 16 scan chains |
| Parasitics | `zcr.spef`, one set for every corner |
| Constraints | `zcr_MODE_CORNER.sdc` for `func` and `shift` at `ss`, `tt`, `ff`, with every port delay resolved, readable in plain OpenSTA |
| Timing views | `zcr_MODE_CORNER.lib`, the same six, supplies as pg_pin groups, latest clock-to-output arrival (setup) |
| Early timing views | `zcr_MODE_CORNER_early.lib`, the same six with the earliest clock-to-output arrival (hold), read with `read_liberty -min` beside the late view's `-max` |
| Technology script | `make_platform.tcl`, which derives the M7 platform from the kit |
| Digests | `manifest.txt` |

Their conditions and checks are in the integration notes, section 8.

build/ is best made a link to a cache folder, so that results survive a fresh checkout.
