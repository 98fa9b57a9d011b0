# Yerington-ZCR

Yerington-ZCR is the lens-shading-aware zoom crop resampler of a phone ISP. During a
zoom handoff between the wide and tele cameras it keeps one camera's field of view on
the output and warps the other camera's crop onto it: each camera has a lane that
stores source tiles in five single-port SRAMs, maps every output position through an
affine and radial model, filters a luma and a chroma window, applies a residual
shading gain, and a blender cross-fades the two lanes. It is one flat block, `zcr`,
on ASAP7 with the metal stack cut to M7, with ten 256x128 SRAMs, at 1.15 GHz.

It comes as two products from one RTL, one synthesized netlist and one constraint
set, which part at the floorplan: the main line `zcr`, in a die of 451.224 x
116.370 um, and the compact derivative `zcr_compact`, in a die of 359.964 x 116.370
um for a slot of at most 360 um (plan section 16).

<img src="doc/images/zcr_routed.png" alt="Routed main line, zcr" width="720">

<img src="doc/images/zcr_compact_routed.png" alt="Routed compact derivative, zcr_compact" width="574">

## Status

**Release 1.4 is commit 7a71646.** `make release` from a clean clone of that
commit gave **SIGNOFF PASS** with `--release`, nothing open, for both `zcr` and
`zcr_compact`, in both modes (`func`, `shift`) at SS, TT and FF on the derived M7
stack at 0.870 ns, with power at the workload of 53.05 and 53.03 mW against the
goal of 55.0 mW (the target is 60.0 mW), passed every project check of both, and
wrote the hand-off views of both products from the layouts that sign-off judged,
whose checks and failing cases all passed, in 129 minutes (run 020). CI
passed on a fresh clone of 54a673e in 16 min 42 s, beside the release run's
hand-off steps. The commits after 7a71646 move CI's chroma read check to the lane
clocks (its bench clocked the check by the chroma bank's pin, which the bank gate
now stops between accesses) and change documents; the release run reads none of
them.

Release 1.4 clocks each of the ten SRAM banks through a gate of its own, enabled
by the bank's chip-enable flop, so that a bank's clock pin draws only in the 3.2
to 10.4% of the workload's cycles that read or write it (plan section 17, run
019). Its ports, registers, latency and scan chains are release 1.3's, cycle for
cycle, and the locked bench passes unchanged. Both products were laid out again
from the new netlist. Figures that involve the SRAMs rest on their typical-only
view and are estimates (E); the saving of an idle bank cycle rests on that view's
clock-pin energy, which a real macro's data sheet would replace. The table gives
the figures of the sign-off runs of record (run 019), which the release run
compared within 2% (record).

| Target | Limit | `zcr` | `zcr_compact` | Source |
|---|---|---|---|---|
| Power at the workload | at most 60.0 mW, goal 55.0 mW | 53.05 mW (E), release 1.3: 71.50 | 53.03 mW (E), release 1.3: 71.50 | sign-off, run 019 |
| Core clock at SS, 0.63 V, 100 C | 0.870 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +16.9 ps (E) | setup WNS +23.0 ps (E) | sign-off, run 019 |
| Hold at FF (and SS, TT) | uncertainty 10 ps | +9.4 ps (SS +27.9, TT +15.9) (E) | +9.8 ps (SS +28.0, TT +16.0) (E) | sign-off, run 019 |
| APB clock | 5 ns, asynchronous | met | met | sign-off, run 019 |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +628.9 ps, hold +9.4 ps | setup +607.4 ps, hold +9.8 ps | sign-off, run 019 |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 33.4 ps | met, port skew 37.1 ps | sign-off, run 019 |
| `core_clk` skew | none (builder's target 30 ps) | 50.2 ps | 61.9 ps | sign-off, run 019 |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | 1.0 | bench `workload`, run 019 |
| Latency | at most 32 cycles, 26 as release 1.3 | 26 cycles | 26 cycles | bench `workload`, run 019 |
| Size | about 50,000 cells (estimate), planned 82,000, ceiling 100,000 | 74,716 synthesized, 84,034 placed | 74,716 synthesized, 83,686 placed | sign-off, run 019 |
| Die area | 52,510 um2 / 41,894 um2 | 52,508.9 um2 (451.224 x 116.370 um) | 41,889.0 um2 (359.964 x 116.370 um) | sign-off, run 019 |
| SLVT share | at most 35% | 12.4% | 11.4% | own check, run 019 |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | 20.7% / 24.6% | own check, run 019 |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 1.74% at 53.05 mW (E) | 1.75% at 53.03 mW (E) | sign-off, run 019 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | none | own check, run 019 |
| Outline | the product's fixed core and bands | 3.99:1, 51.0% start, 55.7% final | 3.17:1, 64.1% start, 70.0% final | own check, run 019 |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,148 | 16 chains, longest 1,148 | own check, run 019 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | 0 violations, clean | sign-off, run 019 |
| Coverage | 90% lines and branches | 99.3% / 98.4% | 99.3% / 98.4% | sign-off, run 019 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off, run 019 |

The drop holds with the straps fed at their ends on all four edges. Fed at the
north and south strap ends alone the main line drops 1.77% and the
derivative 1.76%; fed at the west and east ends alone they drop
23.5% and 18.3%, so the chip mesh must continue the M7 straps
across both long edges (integration notes, section 1.1).

Equivalence: sign-off's `equiv` check proves each layout's netlist equal to the
synthesized netlist at every compare point. Its `rtl` check, which holds the
layout's netlist to the RTL register by register, passes with the note that 1,811
of 53,478 compare points rest on 20,000 random cycles and the rest are proved: the
multiplier products, squares and sums of the coordinate generators, shading gains,
filters and blender. `make equivalence-final` proves the final netlist of each
product equal to the RTL at every output and SRAM pin with the equivalence
checker, in functional mode and without pairing registers, so those registers are
covered through what they drive, not one by one (run 017).

**Release 1.3 is commit 8858038** (run 018): both products on release 1.2's RTL,
the derivative added. Its last step, the two products' failing cases run side by
side, wrote both products' logs into one folder, so a case could read the other
product's log; run 018's record says what that step could do, and commits 86f462a
and 89fac02 give each product its own folders.
**Release 1.2 is commit 2a171f6** (run 014): release 1.1's RTL at 1.15 GHz, with
the hold ECO on the routed database (plan section 15). **Release 1.1 is commit
980fcde** (run 012): release 1.0 with the FRAMING_ERROR register, made as an ECO,
at 1.05 GHz. **Release 1.0 is commit e2f4b9d** (run 009), at 1.05 GHz.

Each earlier release is built from its commit: `make history-release RELEASE=1.0`,
`1.1`, `1.2` or `1.3` checks the commit out as a work tree in build/history, runs
its own layout targets and fails unless the md5 digest of each final DEF starts
with the recorded one (`53898e2a`, `bff4ddda`, `12da6106`, and `12da6106` and
`417375b2` for the two products of release 1.3). Releases 1.0 and 1.1 matched in
324 s and 553 s, release 1.2 in 969 s, and release 1.3's products, built one after
the other, in 672 s and 602 s.

Open and weak points:

- Power and drop rest on the SRAM's typical-only view, which charges 1.345 pJ on
  every clock edge whatever the chip enable; the saving of the bank gates is that
  view's, and a real macro, which draws little on a deselected edge, would save
  less. The 53.05 mW holds the specification's 30 mW macro allowance; the
  modelled power fell from 41.50 to 23.05 mW.
- The bank gates' rules are asserted in every bench run and in three directed
  runs, but shift with an access pending, capture outside reset and a lane stop
  of lane 1 are not simulated; the reader's use of a held `rd_out` after a gated
  edge is not asserted (design review row 52).
- The derivative's lane pad was set from release 1.3's clock groups and kept;
  with the bank gates its `core_clk` skew rose from 33.0 to 61.9 ps, though every
  slack passed. The main line's lanes run 17 to 18 ps later than its free tree,
  and no pad was made (run 019). Hold at FF closes at the flow's 10 ps margin on
  both.
- The drop needs the chip mesh to feed the M7 strap ends on both long edges; a
  feed from the west and east ends alone fails by far (integration notes, section
  1.1). A feed from one long edge alone was not measured.
- The history build of release 1.3 ran once and matched both digests; its digest
  check was mended after that run and checked again on the same DEFs, not on a
  second build.
- The final-netlist proof pairs no registers and judges functional mode only. Of
  its planted faults, only the inverted `pslverr` output, close to its pin, is
  reported as a difference; the swapped output bits and the faulted full adder
  behind the blender end without an answer and stay listed as misses, so a fault
  deep in the pipeline has not been seen to be found (run 017). CI runs the found
  case only.
- A clear that wins over a same-cycle framing error in both lanes looks at the
  ports like a correct clear one cycle later, so the lane stop bench cannot catch
  it (listed miss, `make lane-stop-miss`); the register file's unit bench does.
  Three cases of a beat waiting at a lane stop cannot be reached from the ports
  (tests/cases/README.rst).
- The design is 74,716 synthesized cells against the requirements' estimate of about
  50,000; plan sections 12 and 15.5 give the cells of each unit.
- Three control mutants survive the sign-off draw. The busy-count survivor is proved
  equal under the transform limits taken as assumptions, which the bench checks in
  every run but no proof derives (run 010); the `credit_return` survivor is proved
  equal (run 007); the prefetch survivor is killed by the chroma read check (run 007).
- The early timing views are compared with flat timing from the same timer.
- The scan ports are numbered with the `pclk` chain at 14 and the added `core_clk`
  chain at 15.
- The cell is named `zcr` in both products' views, so a chip that holds both must
  rename one.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Specification: function, arithmetic, pipeline, memories, clocks, resets, floorplan, grid, clock tree, scan, sizing, the speed grade (15), the compact derivative (16) and power (17) |
| doc/interface.rst | Ports, stream formats, registers and the outcome of concurrent events |
| doc/integration.rst | Conditions for placing the block, led by the power feed; the derivative in section 10 |
| doc/design_review.rst | Failing cases found against the plan, their fixes and the tests that cover them |
| runs/README.rst | Table of layout and sign-off runs, with a record of each run that decided something |
| tools/README.rst | Tool versions and the tool that runs each step |
| tests/cases/README.rst | Vector format and the scenario of each testbench run |

## Building

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout and the synthesis, layout, simulation and
equivalence tools named in tools/README.rst.

Every flow, sign-off and hand-off target builds the main line; with
`PRODUCT=zcr_compact` it builds the derivative, in folders of its own
(build/flow_zcr_compact, build/signoff/zcr_compact, build/own_checks_zcr_compact,
build/handoff_zcr_compact). A stage is redone when the content of its scripts and
settings changes, not their dates.

| Command | Result |
|---|---|
| `make ci` | The test command (about 17 minutes, its steps side by side on 15 cores): model self-tests, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants, the unit bench of the framing register, the framing timing bench and its failing cases, the bank access monitor and its failing cases, the lane stop bench and its failing cases, the power split's failing inputs, the RTL held to release 1.3's outside the lane, the mutant proofs, the clock group measurement's failing cases, the flow through placement of both products, the constraint, floorplan and scan checks of both, the equivalence proof with its failing case that must end as a difference, and the early sign-off of both |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted hold and setup ECO on the routed database, the layout that sign-off judges |
| `make signoff` | Both products: a clean build to the ECO layout, its whole sign-off run and the own checks, one product after the other; `make signoff-level PRODUCT=...` runs one |
| `make power-split` | Sign-off's power table of each product summed by cell class, SRAM bank and unit; `make power-split-bad` shows it refusing ten bad tables |
| `make bank-access` | Each SRAM bank's reads, writes and clock edges in the workload, and the bank gates' rules in every bench run; `make bank-access-bad` shows it failing on ten gate faults |
| `make lane-stop` | The lane stop and the same-cycle clear at the ports; `make lane-stop-bad` shows it failing on five RTL faults |
| `make feed-trials PRODUCT=...` | The static drop with the straps fed at the north and south ends alone and at the west and east ends alone, from sign-off's power and IR checks in trial configurations |
| `make clock-groups` | `core_clk` arrivals and skew by group (free tree, each lane, SRAM pins) at SS, TT and FF on the layout that sign-off judged; `make clock-groups-bad` shows it failing |
| `make framing-register` | The unit bench of the framing register |
| `make framing-timing` | The framing timing bench; `make framing-timing-bad` shows it failing on seven RTL faults |
| `make history-release RELEASE=1.0`, `1.1`, `1.2` or `1.3` | An earlier release built from its commit in build/history, each of its products checked against its DEF digest; `make history-release-bad` shows the check failing |
| `make history-rtl` | Lists each file of rtl/ that differs from release 1.3's, and fails if any file but the lane's differs; `make history-rtl-bad` shows it failing on release 1.0's RTL and on copies with a file changed, added or removed |
| `make handoff` | The hand-off views in build/handoff (build/handoff_zcr_compact for the derivative): GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | Both products: sign-off with `--release`, then the hand-off views written afresh from the layouts that sign-off judged and all their checks; fails at the first step that fails |
| `make picture` | Pictures of the placed and routed layouts in doc/images |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator |
| `python3 model/generate_cases.py` | Writes the vectors of both releases into tests/cases (the main line's in tests/cases/release_1_1) from the reference model |

`make release` leaves the hand-off views of each product in its folder, listed
below. The cell is named `zcr` in both.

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

Their conditions and checks are in the integration notes, sections 8 and 10.

build/ is best made a link to a cache folder, so that results survive a fresh checkout.
