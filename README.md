# Yerington-ZCR

Yerington-ZCR is the lens-shading-aware zoom crop resampler of a phone ISP. During a
zoom handoff between the wide and tele cameras it keeps one camera's field of view on
the output and warps the other camera's crop onto it: each camera has a lane that
stores source tiles in five single-port SRAMs, maps every output position through an
affine and radial model, filters a luma and a chroma window, applies a residual
shading gain, and a blender cross-fades the two lanes. It is one flat block, `zcr`,
on ASAP7 with the metal stack cut to M7, at 1.05 GHz, with ten 256x128 SRAMs.

<img src="doc/images/zcr_routed.png" alt="Routed block, release 1.2" width="720">

## Status

**Release 1.1 is commit 980fcde.** It is release 1.0 with the FRAMING_ERROR register
at 0x014, which records a source tile whose `tlast` disagrees with the beat count
(interface specification section 4.4), made as an ECO on the routed release 1.0
database (plan section 14). `make release` from a clean clone of commit af5afa9 built
release 1.0 from the RTL and gave **SIGNOFF PASS** with `--release` for it, applied
the ECO and gave **SIGNOFF PASS** with `--release` (nothing open) for the ECO's
configuration `signoff/zcr_eco.toml`, in both modes (`func`, `shift`) at SS, TT and FF
on the derived M7 stack, passed every project check on both layouts, and wrote the
hand-off views of release 1.1 from the ECO layout. Its hand-off constraint check then
stopped on a fault of the check itself (the ECO's run reads two DEFs); commit 980fcde
mends that check and changes nothing else but make targets of the checks and
documents, and the hand-off checks and their failing cases then passed in the same
build (run 012). A clean build of 980fcde itself was not run. The ECO's development
and figures are in run 011. Figures that involve the SRAMs rest on their typical-only
view and are estimates. The table below gives the figures of the release 1.1
sign-off in run 012.

**Release 1.0 is commit e2f4b9d** (run 009). Its RTL, bench and scripts are
unchanged here, and this commit rebuilds the same release 1.0 layout (final DEF
digest `53898e2a`): `make signoff-level` builds and signs it off, and `make handoff`
writes its views. `make release` at e2f4b9d repeats run 009.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +33.0 ps | sign-off, run 012 |
| Hold at FF (and SS, TT) | uncertainty 10 ps | hold WNS +3.4 ps | sign-off, run 012 |
| APB clock | 5 ns, asynchronous | met | sign-off, run 012 |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +692 ps, hold +3.4 ps | sign-off, run 012 |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 11.8 ps | sign-off, run 012 |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | bench `workload`, run 012 |
| Latency | at most 32 cycles | 26 cycles | bench `workload`, run 012 |
| Size | about 50,000 cells (estimate), planned 82,000 (plan section 12), ceiling 100,000 | 74,569 in the synthesized netlist with the patch, 82,845 placed | sign-off, run 012 |
| Die area | at most 52,510 um2 | 52,508.9 um2 (451.224 x 116.370 um) | sign-off, run 012 |
| ECO: cells added, moved, nets rerouted | 410, 0, 860 (plan section 14.3) | 369, 0, 825 | sign-off `frozen`, run 012 |
| ECO: ports, pins, pin order, outline, clock tree | as release 1.0 | unchanged (14 new clock sinks listed) | sign-off `frozen`, run 012 |
| SLVT share | at most 35% | 10.2% | own check, run 012 |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | own check, run 012 |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 2.40% (estimate) | sign-off, run 012 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | own check, run 012 |
| Outline | fixed core 446.904 x 112.050 um, 45% to 55% starting utilization | 3.99:1, 51.0% start, 55.5% final | own check, run 012 |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,154 | own check, run 012 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | sign-off, run 012 |
| Coverage | 90% lines and branches | 99.3% / 98.4% | sign-off, run 012 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off, run 012 |

Open and weak points:

- The sign-off equivalence proof holds the ECO layout to the release's synthesized
  netlist with the same patch merged in, not to a whole new synthesis of the patched
  RTL: against that one, 115 registers of lane 0's luma multipliers stay undecided,
  because synthesis built them in another form (run 011, plan section 14.2). The
  sign-off RTL check holds the layout to the patched RTL directly.
- Hold at FF closes with 3.4 ps to spare on an APB input port; a layout change can break it.
- The SRAM clock pins are clocked 64 to 77 ps ahead of their registers at SS, short of
  the plan's 80 ps, because the lane gate cannot drive an earlier tap.
- The design is 74,569 synthesized cells against the requirements' estimate of about
  50,000; plan section 12 gives the cells of each unit and holds the block to 82,000.
- A clear and a framing error of one lane in the same cycle are tested by a unit bench
  of the register file only, and no bench run takes a framing error in the cycle that
  its lane's clock gate closes (design review rows 32 and 33).
- Three control mutants survive the sign-off draw. The busy-count survivor is proved
  equal under the transform limits taken as assumptions, which the bench checks in
  every run but no proof derives (run 010); the `credit_return` survivor is proved
  equal (run 007); the prefetch survivor is killed by the chroma read check (run 007).
- The release 1.0 `idle_lane` run offers its stray tile while lane 0 still runs, so it
  tests a normal tile, not the discard on ungating that its description gives; release
  1.1 tests that discard in `reset_sweep`.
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
| `make ci` | The test command (about 22 minutes): model self-tests, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants for both releases, the framing register's unit bench, the mutant proofs, the flow through placement, the ECO patch script and its failing case, the constraint, floorplan and scan checks, the equivalence proof and the early sign-off |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted timing ECO on the routed release 1.0 database |
| `make eco-layout` | Release 1.1: the patched copy of the sources (eco/), its synthesis and the ECO on the routed release 1.0 database, in build/eco |
| `make signoff` | Release 1.0 from a clean build to GDS with its whole sign-off run and own checks (`make signoff-level`), then the release 1.1 ECO with its own (`make eco-signoff`), summaries in build/own_checks/final and build/own_checks/eco |
| `make eco-framing-register` | The unit bench of the framing register |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | Release 1.1: `make signoff`, then the hand-off views written afresh from the ECO layout and all their checks (`make eco-handoff eco-handoff-check eco-handoff-check-bad`); fails at the first part that fails |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator (`DESIGN_JSON=eco/design.json` for release 1.1 after `make eco-source`) |
| `python3 model/generate_cases.py` | Writes the vectors of both releases into tests/cases (release 1.1 in tests/cases/release_1_1) from the reference model |

`make release` leaves the hand-off views of release 1.1 in build/handoff, listed below.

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
