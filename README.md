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

**Release 1.3 is commit 8858038.** `make release` from a clean clone of that
commit gave **SIGNOFF PASS** with `--release`, nothing open, for both `zcr` and
`zcr_compact`, in both modes (`func`, `shift`) at SS, TT and FF on the derived M7
stack at 0.870 ns, passed every project check of both, held the main line to release
1.2's layout (DEF digest `12da6106`), and wrote the hand-off views of both products
from the layouts that sign-off judged, whose checks and failing cases all passed, in
113 minutes (run 018). The commits after it change documents and add the
final-netlist equivalence proof of run 017, which the release run does not read;
CI passed on a fresh clone of 20710db in 12 min 33 s.

The main line is release 1.2's layout, unchanged. The derivative places the same
netlist into the shorter die with a bank row derived from release 1.2's placed cell
area per region, and one buffer ahead of each lane gate's clock input, which brought
its lane trees level with its free tree (runs 015 and 016). Figures that involve the
SRAMs rest on their typical-only view and are estimates (E). The table below gives
the figures of the release run.

| Target | Limit | `zcr` | `zcr_compact` | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.870 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +25.1 ps (E) | setup WNS +27.7 ps (E) | sign-off, run 018 |
| Hold at FF (and SS, TT) | uncertainty 10 ps | +9.3 ps (SS +28.2, TT +16.3) (E) | +7.9 ps (SS +21.9, TT +15.3) (E) | sign-off, run 018 |
| APB clock | 5 ns, asynchronous | met | met | sign-off, run 018 |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +556.6 ps, hold +9.3 ps | setup +614.9 ps, hold +7.9 ps | sign-off, run 018 |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 29.0 ps | met, port skew 18.3 ps | sign-off, run 018 |
| `core_clk` skew | none (builder's target 30 ps) | 51.3 ps | 33.0 ps | sign-off, run 018 |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | 1.0 | bench `workload`, run 018 |
| Latency | at most 32 cycles, 26 as release 1.1 | 26 cycles | 26 cycles | bench `workload`, run 018 |
| Size | about 50,000 cells (estimate), planned 82,000, ceiling 100,000 | 74,633 synthesized, 84,527 placed | 74,633 synthesized, 83,581 placed | sign-off, run 018 |
| Die area | 52,510 um2 / 41,894 um2 | 52,508.9 um2 (451.224 x 116.370 um) | 41,889.0 um2 (359.964 x 116.370 um) | sign-off, run 018 |
| SLVT share | at most 35% | 13.2% | 13.8% | own check, run 018 |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | 20.7% / 24.6% | own check, run 018 |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 2.22% at 71.50 mW (E) | 2.13% at 71.50 mW (E) | sign-off, run 018 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | none | own check, run 018 |
| Outline | the product's fixed core and bands | 3.99:1, 51.0% start, 55.8% final | 3.17:1, 64.1% start, 69.9% final | own check, run 018 |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,148 | 16 chains, longest 1,148 | own check, run 018 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | 0 violations, clean | sign-off, run 018 |
| Coverage | 90% lines and branches | 99.3% / 98.4% | 99.3% / 98.4% | sign-off, run 018 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off, run 018 |

Equivalence: sign-off's `equiv` check proves each layout's netlist equal to the
synthesized netlist at every compare point. Its `rtl` check, which holds the
layout's netlist to the RTL register by register, passes with the note that 1,827
of 53,468 compare points (1,825 on the derivative) rest on 20,000 random cycles
and the rest are proved: the multiplier products, squares and sums of the
coordinate generators, shading gains, filters and blender. `make
equivalence-final` proves the final netlist of each product equal to the RTL at
every output and SRAM pin with the equivalence checker (31 to 35 s), in
functional mode and without pairing registers, so those registers are covered
through what they drive, not one by one (run 017).

**Release 1.2 is commit 2a171f6** (run 014): release 1.1's RTL at 1.15 GHz, with
the hold ECO on the routed database (plan section 15). **Release 1.1 is commit
980fcde** (run 012): release 1.0 with the FRAMING_ERROR register, made as an ECO,
at 1.05 GHz. **Release 1.0 is commit e2f4b9d** (run 009), at 1.05 GHz.

Each earlier release is built from its commit: `make history-release RELEASE=1.0`,
`1.1` or `1.2` checks the commit out as a work tree in build/history, runs its own
layout target and fails unless the final DEF's md5 digest starts with the recorded
one (`53898e2a`, `bff4ddda`, `12da6106`). Releases 1.0 and 1.1 ran once on the
main line and matched, in 324 s and 553 s, and release 1.2 in 969 s; the main
line's own layout gives release 1.2's digest (`make main-layout`, in every release
run).

Open and weak points:

- The derivative's drop of 2.13% holds with its straps fed at all four edges,
  through the neighbours that abut its north and south edges in the second chip
  (integration notes, section 10.1; design review row 37). No other feed was
  measured.
- The derivative's lane pad is a setting taken from the measured clock groups;
  the flow cannot size it, because its estimate at the tree stage ranks the
  groups the other way (plan section 16.6). Hold at FF closes with 7.9 ps to spare
  on the derivative and 9.3 ps on the main line, which keeps release 1.2's tree
  and its `core_clk` skew of 51.3 ps.
- The derivative's SRAM clock pins lead their lanes by 47 to 57 ps at SS, against
  50 to 63 ps in the main line, and the worst macro input holds by +8.5 ps at FF
  (estimates on the typical-only view).
- The tree builder moves each lane gate from its lane column to near the median
  of its lane's registers (plan section 10).
- The final-netlist proof pairs no registers and judges functional mode only,
  and its planted faults end without an answer, not as differences; the older
  `make equivalence-bad` on the placed netlist (outside CI) ended the same way
  on today's placed database where it expects a difference, so it is likely to
  fail as it stands (run 017).
- A source beat that still waits in a lane's input FIFO when the lane stops is
  discarded unjudged (interface section 4.4). The framing timing bench sends its
  beats to an idle lane, which takes each one cycle after acceptance, so it does
  not reach that case.
- A clear and a framing error of one lane in the same cycle are tested by the unit
  bench of the register file only; no port-level bench lines them up.
- The design is 74,633 synthesized cells against the requirements' estimate of about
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
| doc/plan.rst | Specification: function, arithmetic, pipeline, memories, clocks, resets, floorplan, grid, clock tree, scan, sizing, the speed grade (15) and the compact derivative (16) |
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
| `make ci` | The test command (about 12 minutes, its steps side by side on 15 cores): model self-tests, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants, the unit bench of the framing register, the framing timing bench and its failing cases, the RTL held to release 1.1's, the mutant proofs, the clock group measurement's failing cases, the flow through placement of both products, the constraint, floorplan and scan checks of both, the equivalence proof and the early sign-off of both |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted hold and setup ECO on the routed database, the layout that sign-off judges |
| `make signoff` | Both products: a clean build to the ECO layout, its whole sign-off run and the own checks, one product after the other; `make signoff-level PRODUCT=...` runs one |
| `make main-layout` | Fails unless the main line's layout after the ECO gives release 1.2's digest; `make main-layout-bad` shows it failing |
| `make clock-groups` | `core_clk` arrivals and skew by group (free tree, each lane, SRAM pins) at SS, TT and FF on the layout that sign-off judged; `make clock-groups-bad` shows it failing |
| `make framing-register` | The unit bench of the framing register |
| `make framing-timing` | The framing timing bench; `make framing-timing-bad` shows it failing on seven RTL faults |
| `make history-release RELEASE=1.0`, `1.1` or `1.2` | An earlier release built from its commit in build/history, checked against its DEF digest |
| `make history-rtl` | Fails unless rtl/ equals release 1.1's RTL; `make history-rtl-bad` shows it failing on release 1.0's |
| `make handoff` | The hand-off views in build/handoff (build/handoff_zcr_compact for the derivative): GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | Both products: sign-off with `--release`, the main line's layout digest, then the hand-off views written afresh from the layouts that sign-off judged and all their checks; fails at the first step that fails |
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
