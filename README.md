# Yerington-ZCR

Yerington-ZCR is the lens-shading-aware zoom crop resampler of a phone ISP. During a
zoom handoff between the wide and tele cameras it keeps one camera's field of view on
the output and warps the other camera's crop onto it: each camera has a lane that
stores source tiles in five single-port SRAMs, maps every output position through an
affine and radial model, filters a luma and a chroma window, applies a residual
shading gain, and a blender cross-fades the two lanes. It is one flat block, `zcr`,
on ASAP7 with the metal stack cut to M7, at 1.05 GHz, with ten 256x128 SRAMs.

<img src="doc/images/zcr_routed.png" alt="Routed block" width="720">

## Status

**Release 1.0 is commit e2f4b9d.** `make release` from a clean clone of that commit built
the layout from the RTL, gave **SIGNOFF PASS** with `--release` (nothing open) in both
modes (`func`, `shift`) at SS, TT and FF on the derived M7 stack, passed every project
check, and wrote and checked every hand-off view (run 009 in runs/). The closure run of
record, on the same layout, is run 008. The RTL was frozen at commit 6cadeb8 and changed
once after, at 39ee026, for the three-row chroma reader (plan section 1). CI (`make ci`)
passes in about 15 minutes. Figures that involve the SRAMs rest on their typical-only
view and are estimates. The table below gives the figures of run 009, which equal
those of run 008 except for the mutant draw.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +32.7 ps | sign-off, run 009 |
| Hold at FF (and SS, TT) | uncertainty 10 ps | hold WNS +3.4 ps | sign-off, run 009 |
| APB clock | 5 ns, asynchronous | met | sign-off, run 009 |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +692 ps, hold +3.4 ps | sign-off, run 009 |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 12.0 ps | sign-off, run 009 |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | bench `workload`, run 009 |
| Latency | at most 32 cycles | 26 cycles | bench `workload`, run 009 |
| Size | about 50,000 cells, ceiling 100,000 | 74,277 synthesized, 82,520 placed | sign-off, run 009 |
| Die area | at most 52,510 um2 | 52,508.9 um2 (451.224 x 116.370 um) | sign-off, run 009 |
| SLVT share | at most 35% | 10.1% | own check, run 009 |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | own check, run 009 |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 2.40% (estimate) | sign-off, run 009 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | own check, run 009 |
| Outline | fixed core 446.904 x 112.050 um, 45% to 55% starting utilization | 3.99:1, 50.9% start, 55.5% final | own check, run 009 |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,148 | own check, run 009 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | sign-off, run 009 |
| Coverage | 90% lines and branches | 99.3% / 98.4% | sign-off, run 009 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off, run 009 |

Open and weak points:

- Hold at FF closes with 3.4 ps to spare on an APB input port; a layout change can break it.
- The SRAM clock pins are clocked 64 to 77 ps ahead of their registers at SS, short of
  the plan's 80 ps, because the lane gate cannot drive an earlier tap.
- `LUMA_TAPS` is 2, the value whose synthesis came nearest the 50,000-cell estimate; the
  design is still about 49% over that estimate (plan section 12).
- One frame of `max_transform` is the only bench frame that fails on the old two-row
  chroma reader; the generator asserts the count of quick returns, not that frame.
- Two mutant survivors of earlier draws are proved equal to the design by an open
  model checker, because the equivalence tool gave no answer on them, and a survivor
  drawn in run 008 in the chroma reader's busy counts is not answered (runs/007).
- The hand-off timing views carry the latest clock-to-output arrival only, so hold at
  the chip is optimistic by up to 16.9 ps at FF (integration notes, section 8).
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
| `make ci` | The test command: model self-test, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants, the flow through placement, the constraint, floorplan and scan checks, the equivalence proof and the early sign-off |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted ECO on the routed database |
| `make signoff` | Clean build to GDS, the whole sign-off run and the project's own checks, with a summary in build/own_checks/final/summary.txt |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | `make signoff`, then the hand-off views written afresh and all their checks; fails at the first part that fails |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator |
| `python3 model/generate_cases.py` | Writes the vectors into tests/cases from the reference model |

`make release` leaves the hand-off views in build/handoff, listed below.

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
