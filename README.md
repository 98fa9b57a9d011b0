# Yerington-ZCR

Yerington-ZCR is the lens-shading-aware zoom crop resampler of a phone ISP. During a
zoom handoff between the wide and tele cameras it keeps one camera's field of view on
the output and warps the other camera's crop onto it: each camera has a lane that
stores source tiles in five single-port SRAM banks, maps every output position through
an affine and radial model, filters a luma and a chroma window, applies a residual
shading gain, and a blender cross-fades the two lanes. It is one flat block, `zcr`,
on ASAP7 with the metal stack cut to M7, at 1.15 GHz.

It comes as three products from one RTL and one constraint set:

| Product | Die | SRAM banks | Plan |
|---|---|---|---|
| `zcr`, the main line | 451.224 x 116.370 um | ten `fakeram_256x128` | sections 1 to 15, 17 |
| `zcr_compact` | 359.964 x 116.370 um, for a slot of at most 360 um | ten `fakeram_256x128`, the main line's netlist | section 16 |
| `zcr_sram64` | the main line's die, pins and ports | ten banks of two `fakeram_256x64`, its own netlist | section 18 |

<img src="doc/images/zcr_routed.png" alt="Routed main line, zcr" width="720">

<img src="doc/images/zcr_compact_routed.png" alt="Routed compact derivative, zcr_compact" width="574">

<img src="doc/images/zcr_sram64_routed.png" alt="Routed derivative on 256x64 SRAMs, zcr_sram64" width="720">

## Status

**Release 1.8 is commit 1db4f6f** (run 029): `make release` from a clean clone of
that commit, with the locked limits beside it, built and signed off the three
products one at a time and wrote and checked their hand-off views, `release: PASS in
151 min`. Each product gave SIGNOFF PASS with `--release`, 29 checks passed, nothing
open, `record` 18 of 18 against the runs of record (run 028), and every own check
passing: `zcr` at DEF digest 79eb700d (2503 s), `zcr_compact` at e5de1138 (2139 s)
and `zcr_sram64` at 72a91f16 (2466 s), its 430 pins equal to the main line's. The
views of the three were written afresh from those layouts, and every hand-off check
and all 16 failing cases of each passed (814 s, 1023 s and 119 s, the three products
side by side). CI (`.ci/run`) passed on a clean checkout of 24a42cd with an empty home
folder beside the release run, 41 steps in 16 min 10 s, and on a clean checkout
of 1171ec0, 41 steps in 15 min 43 s. The commits after 1db4f6f
change documents, pictures, run records and the table of history builds, none of
which the release reads.

Release 1.8 lets one flop of each reset synchronizer sample the asynchronous
stage, and every flop that acts on the reset takes that sample: the timed flop,
both lanes' ready flops, the output port's flags and the APB bridge's `pready`.
All of them therefore take a fall of `core_rst_n` or `presetn` at the same edge,
whatever its time in the cycle, and no source beat completes at an edge where
the port registers are held in reset (plan section 7.2, run 028). In release 1.7
the timed flop and the ready flops sampled the asynchronous stage on their own,
and for a fall in a window of 70 to 210 ps of each cycle the internal reset
asserted one edge before a ready flop fell. The own check `reset_sampler` fails on
release 1.7's three final netlists and passes on release 1.8's, and the reset
entry bench (`make reset-entry`) passes on the RTL of every product and, as the
own check `reset_entry`, on each final netlist. All three products were laid out
again from that RTL.

`zcr_sram64` is the derivative for a chip whose memory list offers the kit's
256x64 macro and no 128-bit word. Each bank's wrapper builds the 128-bit word from
a low and a high half, stacked and flipped in the main line's bank column so that
both clock pins meet beside the bank's clock gate, which drives both. Only that
product's design description names the wrapper. The derivative takes every pin,
supply pins included, from the main line's placement and grid and is held to them
pin by pin. With twenty macros at the specification's 3 mW each it carries about
86 mW, and its far clock branches start staggered along the channel, which keeps
its drop at 2.44% (plan section 18.6). Figures that involve the SRAMs rest on
their typical-only view and are estimates (E).

| Target | Limit | `zcr` | `zcr_compact` | `zcr_sram64` | Source |
|---|---|---|---|---|---|
| Power at the workload | at most 60.0 mW (main line), goals 55.0 / 55.0 / 88.0 mW | 53.36 mW (E) | 53.19 mW (E) | 85.89 mW (E) | sign-off |
| SRAM macros and allowance | 3 mW a macro | 10, 30 mW | 10, 30 mW | 20, 60 mW (macro power 65.94 mW) | sign-off |
| Core clock at SS, 0.63 V, 100 C | 0.870 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +31.3 ps (E) | +19.2 ps (E) | +31.1 ps (E) | sign-off |
| Hold at FF (and SS, TT) | uncertainty 10 ps | +8.8 ps (SS +27.6, TT +15.3) (E) | +8.2 ps (SS +25.8, TT +13.9) (E) | +9.5 ps (SS +26.2, TT +16.0) (E) | sign-off |
| APB clock | 5 ns, asynchronous | met | met | met | sign-off |
| Scan shift mode | 10 ns, 2 ns port budgets | setup +596.6 ps | setup +627.9 ps | setup +575.2 ps, hold +9.5 ps | sign-off |
| Port budgets | 380 / 430 / 2,500 ps | met, port skew 27.8 ps | met, port skew 37.1 ps | met, port skew 17.5 ps | sign-off |
| `core_clk` skew | none (builder's target 30 ps) | 50.6 ps | 63.4 ps | 33.0 ps | sign-off |
| Throughput | 1.0 pixel per cycle through a full handoff | 1.0 | 1.0 | 1.0 | bench `workload` |
| Latency | at most 32 cycles, 26 as release 1.4 | 26 cycles | 26 cycles | 26 cycles | bench `workload` |
| Size | about 50,000 cells (estimate), planned 82,000, ceiling 100,000 | 74,363 synthesized, 85,009 placed | 74,363, 84,936 | 73,957, 84,074 placed | sign-off |
| Luma taps per axis | planned 4, accepted 2 to 6 | 2, the linear table | 2, the linear table | 2, the linear table | RTL, plan section 12 |
| Die area | 52,510 um2 / 41,894 um2 / 52,510 um2 | 52,508.9 um2 | 41,889.0 um2 | 52,508.9 um2 | sign-off |
| Pins | the main line's (zcr_sram64) | | | 430 of 430 equal | own check |
| SLVT share | at most 35% | 15.9% | 14.7% | 17.5% | own check |
| Grid share of M6 / M7 tracks | at most 30% each | 20.7% / 24.4% | 20.7% / 24.6% | 20.7% / 24.4% | own check |
| Static IR drop (3 mW per SRAM) | at most 3% per rail | 1.88% at 53.36 mW (E) | 1.72% at 53.19 mW (E) | 2.44% at 85.89 mW (E) | sign-off |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none | none | none | own check |
| Outline | the product's fixed core and bands | 3.99:1, 50.9% start, 55.9% final | 3.17:1, 64.0% start, 70.2% final | 3.99:1, 50.8% start, 55.7% final | own check |
| Scan | chains of at most 1,200 flops | 16 chains, longest 1,149 | 16 chains, longest 1,149 | 16 chains, 17,347 flops | own check |
| Rule 1 gating with a pending handoff | the outgoing lane realigns (plan section 8.3) | bench passes on the final netlist | passes | passes | own check `flip_gate` |
| Source ready at core reset entry | no source beat at an edge where the port registers are held in reset; ports low from the second edge after the sampling edge (plan section 7.2) | bench passes on the final netlist | passes | passes | own check `reset_entry` |
| Reset sampling | each asynchronously cleared reset stage read by one flop alone (plan section 7.2) | passes on the final netlist | passes | passes | own check `reset_sampler` |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, clean | 0 violations, clean | 0 violations, clean | sign-off |
| Coverage | 90% lines and branches | 99.3% / 98.4% | 99.3% / 98.4% | 99.3% / 98.4% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off |

Every figure of the table is from the sign-off runs of record of release 1.8's
three layouts (run 028, with `--record`, from a clean clone), which the release
run repeated with `record` 18 of 18 for each (run 029, commit 1db4f6f).

The drop holds with the straps fed at their ends on all four edges. Fed at the
north and south strap ends alone the main line drops 1.90% and the compact
derivative 1.76%; fed at the west and east ends alone they drop 23.9% and 18.5%,
so the chip mesh must continue the M7 straps across both long edges (integration
notes, section 1.1). `zcr_sram64` drops 2.48% fed at the north and south
strap ends alone and 35.82% at the west and east ends alone (run 028).

Equivalence: sign-off's `equiv` check proves each layout's netlist equal to its
synthesized netlist at every compare point, and its `rtl` check holds the layout's
netlist to the RTL register by register, with the multiplier products, squares and
sums proved and the rest resting on 20,000 random cycles where it says so. `make
equivalence-final` proves each product's final netlist equal to its RTL at every
output and SRAM pin, in functional mode and without pairing registers (run 028,
about a minute each).

**Release 1.8 is commit 1db4f6f** (run 029): one flop of each reset synchronizer
samples the asynchronous stage for every flop that acts on the reset, the three
products laid out again.
**Release 1.7 is commit c1ce64f** (run 027): the source ready ports fall at the
edge at which the core reset asserts, the three products laid out again.
**Release 1.6 is commit 4d79fe8** (run 025): rule 1 gates the outgoing lane with a
pending handoff, the three products laid out again, the compact derivative
without the lane pad.
**Release 1.5 is commit 7490e77** (run 023): the derivative on 256x64 SRAMs added.
**Release 1.4 is commit 7a71646** (run 020): each SRAM bank's clock gated by its
accesses, both products laid out again, power 53.05 and 53.03 mW (E).
**Release 1.3 is commit 8858038** (run 018): the compact derivative added.
**Release 1.2 is commit 2a171f6** (run 014): release 1.1's RTL at 1.15 GHz, with
the hold ECO on the routed database (plan section 15). **Release 1.1 is commit
980fcde** (run 012): release 1.0 with the FRAMING_ERROR register, made as an ECO,
at 1.05 GHz. **Release 1.0 is commit e2f4b9d** (run 009), at 1.05 GHz.

Each release is built from its commit: `make history-release RELEASE=1.0` to
`1.8` checks the commit out as a work tree in build/history, runs its own layout
targets and fails unless the md5 digest of each final DEF starts with the
recorded one (`53898e2a`, `bff4ddda`, `12da6106`, `12da6106` and `417375b2` for
release 1.3's two products, `b31fb2ad` and `7b9d832d` for release 1.4's, these
two and `b3a70145` for release 1.5's three, `680a1f72`, `64163d2a` and
`dc676718` for release 1.6's three, `1e14a10e`, `fc7c7928` and `2a70072b` for
release 1.7's, and `79eb700d`, `e5de1138` and `72a91f16` for release 1.8's). Releases 1.0 and 1.1 matched in 324 s and
553 s and release 1.2 in 969 s. Releases 1.3 and 1.4 were built again from empty
history folders and matched both digests: release 1.3 in 434 s and 441 s (14 min
38 s in all), release 1.4 in 412 s and 455 s (14 min 29 s). Release 1.5's three
products matched from an empty history folder in 408 s, 391 s and 420 s (20 min
20 s), and `make history-release-bad` then failed on each of its planted cases.
Release 1.6's three products matched from an empty history folder in 496 s, 429 s
and 365 s (21 min 31 s, beside the release run), and `make history-release-bad`
then failed on each of its planted cases. Release 1.7's three
products matched from an empty history folder in 341 s, 363 s and 379 s (18 min
5 s, beside the release run), and `make history-release-bad` then failed on each
of its planted cases; they matched again from an empty build in 312 s, 332 s and
453 s on the machine of run 028, where their final netlists fail the own check
`reset_sampler`. Release 1.8's three products matched from an empty history folder in
700 s, 567 s and 432 s (28 min, beside the release run).
The layouts of release 1.8 need no ECO script or patch beyond the flow's own
timing ECO stage (`make eco`), which runs on each routed database; the framing
ECO of release 1.1 runs at its own commit, 980fcde, through `make
history-release RELEASE=1.1`.

Open and weak points:

- Power and drop rest on the SRAM's typical-only view, which charges 1.345 pJ on
  every clock edge whatever the chip enable, and on the specification's 3 mW a
  macro; a real macro's data sheet would replace both.
- `zcr_sram64`: one bank gate drives both halves' clock pins, with an edge of
  about 78 ps at SS (the macro allows 227 ps), and its macros' clock pins stand
  only 23.9 to 63.1 ps ahead of their lane's mean arrival at SS on the layout of
  record, against the 85 ps target. Its lanes arrive 2.0 and 1.7 ps after its
  free tree and its skew is 33.0 ps (run 028). The flow's hold repair covers the
  macro inputs, and its hold at FF is +9.5 ps. Its drop rests on the main line's
  grid with 0.56 points of margin; widening the straps gave 2.40% but moved the
  supply pins off the main line's (run 021).
- The feed trials, clock groups and power split of the three products ran on the
  layouts of record in the clean clone of run 028, with the same DEF digests as
  the release run, and not inside the release run; the final-netlist proofs ran
  there too.
- The main line's skew is 50.6 ps (48.4 ps on release 1.7's layout), above the
  tree builder's 30 ps target: its lane 0 registers arrive 17.0 ps after the free
  tree at SS on average. The compact derivative's skew rose from 28.4 to 63.4 ps,
  its lane 0 registers arriving 29.9 ps after its free tree, and its port skew
  from 16.7 to 37.1 ps (run 028). Setup and hold are met on both, with +31.3 and
  +8.8 ps on the main line and +19.2 and +8.2 ps on the compact derivative.
- A fall of `core_rst_n` or `presetn` is sampled by one plain flop of its reset
  synchronizer, and every flop that acts on the reset takes that sample, so a
  source beat, an output beat or an APB access can complete at the sampling edge
  and at the edge after it and at no later one (plan section 7.2). The own check
  `reset_sampler` holds that structure on each final netlist; no simulation with
  the layout's delays sweeps the fall across the cycle.
- The flip gating bench reads LANE0_ON over APB in its sweep of one case only,
  and does not judge `tready` where it sends the tile without FIRST right after
  the handoff. Its stale-tile fault is caught only where the tile sits in the
  buffer that the read pointer names next, and its netlist fault needs the
  `gate_outgoing` register's name to survive synthesis (run 024).
- The reset entry bench runs without delays, so it cannot show two flops that
  take one fall at different edges; it fails the release 1.7 structure only by
  the edge at which the internal reset asserts. It does not check the data of the
  beats in flight, drop the reset while `tready` is low on a full FIFO or during
  a fade, or try phases outside 10 to 90% of the period, and its APB runs use one
  `pclk` phase. Its netlist run starts from X with one power-up phase, reads the
  internal resets at the bypass cells by name, and its netlist fault relies on
  the order of the synchronizer's cells in the netlist.
- The bank gates' rules are asserted in every bench run and in four directed runs
  (`make bank-gate-rules`); a read pending when the sequencer stops a lane cannot
  be reached from the ports, and the runs are RTL runs, where a shift never puts
  scan data on the chip-enable flops.
- The drop needs the chip mesh to feed the M7 strap ends on both long edges; a
  feed from the west and east ends alone fails by far (integration notes, section
  1.1). A feed from one long edge alone was not measured.
- The final-netlist proof pairs no registers and judges functional mode only. Of
  its planted faults, only the inverted `pslverr` output, close to its pin, is
  reported as a difference; the swapped output bits and the faulted full adder
  behind the blender end without an answer and stay listed as misses (run 017,
  and on `zcr_sram64` in run 021); the clean netlists of release 1.8 were proved
  in run 028. CI runs the found case only.
- A clear that wins over a same-cycle framing error in both lanes looks at the
  ports like a correct clear one cycle later, so the lane stop bench cannot catch
  it (listed miss, `make lane-stop-miss`); the register file's unit bench does.
  Three cases of a beat waiting at a lane stop cannot be reached from the ports
  (tests/cases/README.rst).
- The design is 74,363 synthesized cells (73,957 in `zcr_sram64`) against the
  requirements' estimate of about 50,000; plan sections 12 and 15.5 give the cells
  of each unit.
- One mutant of the whole draw survives since the edit of `rtl/lane.sv` moved
  it: bit 0 of lane 1's held chroma r2n stuck at 1, which changes a Cr sample
  only in rare column pairs. The bench run `radial_lsb` (`make radial-lsb`)
  catches it, but it is not in the sign-off bench list, so sign-off reports 29
  of 30 (run 028).
- Three control mutants survive the sign-off draw. The busy-count survivor is proved
  equal under the transform limits taken as assumptions, which the bench checks in
  every run but no proof derives (run 010); the `credit_return` survivor is proved
  equal (run 007); the prefetch survivor is killed by the chroma read check (run 007).
- The early timing views are compared with flat timing from the same timer.
- The scan ports are numbered with the `pclk` chain at 14 and the added `core_clk`
  chain at 15.
- The cell is named `zcr` in all three products' views, so a chip that holds more
  than one must rename them.
- The pins keep their edges and layers, but their places along each edge follow
  the placed netlist, so release 1.8's pins stand elsewhere than release 1.7's:
  the APB control and read pins moved from the north end of the west edge to its
  south end (integration notes, section 2); a chip must take each release's
  abstract.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Specification: function, arithmetic, pipeline, memories, clocks, resets, floorplan, grid, clock tree, scan, sizing, the speed grade (15), the compact derivative (16), power (17) and the derivative on 256x64 SRAMs (18) |
| doc/interface.rst | Ports, stream formats, registers and the outcome of concurrent events |
| doc/integration.rst | Conditions for placing the block, led by the power feed; the compact derivative in section 10, the derivative on 256x64 SRAMs in section 11 |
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
`PRODUCT=zcr_compact` or `PRODUCT=zcr_sram64` it builds that derivative, in
folders of its own (build/flow_PRODUCT, build/signoff/PRODUCT,
build/own_checks_PRODUCT, build/handoff_PRODUCT). `zcr_sram64` places after the
main line, whose pin placement it takes. A stage is redone when the content of
its scripts and settings changes, not their dates.

| Command | Result |
|---|---|
| `make ci` | The test command (about 20 minutes, its steps side by side on 15 cores, about 11 GB under build/; `.ci/run` installs what it uses and stops before it when less than 15 GB is free there, `CI_MIN_FREE_GB` sets the bar, and with `CI_MIN_FREE_GB=100000` it was seen to stop): model self-tests, vector and coefficient checks, sign-off of lock, design, bench, coverage and mutants, the locked bench on `zcr_sram64`'s RTL and its wrapper fault, the unit bench of the framing register, the framing timing bench, the bank access monitor, the lane stop bench, the flip gating bench and the reset entry bench on the RTL of the main line and of `zcr_sram64`, each with its failing cases, the power split's failing inputs, the RTL held to release 1.8's, the mutant proofs, the clock group measurement's failing cases, the flow through placement of all three products, the constraint, floorplan and scan checks, the floorplan check's split-bank faults, the pin check of `zcr_sram64` with its failing cases, the reset sampler check on the placed design with its failing cases, the equivalence proof with its failing case that must end as a difference, and the early sign-off of all three |
| `make gds` | RTL to routed GDS in build/flow (about 5 minutes) |
| `make eco` | The scripted hold and setup ECO on the routed database, the layout that sign-off judges |
| `make signoff` | All three products: a clean build to the ECO layout, its whole sign-off run and the own checks, one product after the other; `make signoff-level PRODUCT=...` runs one |
| `make check-pins PRODUCT=zcr_sram64` | Every pin of the derivative against the main line's; `make check-pins-bad` shows it failing on a moved pin, a pin on another layer, a missing pin and the compact derivative |
| `make power-split` | Sign-off's power table of each product summed by cell class, SRAM bank and unit; `make power-split-bad` shows it refusing bad tables |
| `make bank-access` | Each SRAM bank's reads, writes and clock edges in the workload, and the bank gates' rules in every bench run (with `PRODUCT=zcr_sram64`, at all twenty macros); `make bank-access-bad` shows it failing on the gate faults |
| `make bank-gate-rules` | Four directed four-state runs of the bank gates: shift with an access pending, capture outside reset, lane 1 stopping, the reader's use of read data; `make bank-gate-rules-bad` shows them failing on seven RTL faults |
| `make sram64-wrapper-bad` | The locked bench must fail on `zcr_sram64`'s wrapper with its halves' write data swapped |
| `make lane-stop` | The lane stop and the same-cycle clear at the ports; `make lane-stop-bad` shows it failing on five RTL faults |
| `make flip-gate` | Rule 1 with a handoff sampled 1 to 31 cycles after the flip's `frame_start`, with a tile without FIRST and with a stale tile in the outgoing lane (with `PRODUCT=zcr_sram64`, on that product's RTL); `make flip-gate-bad` shows it failing on the RTL before the rule 1 gating and on two more faults |
| `make flip-gate-netlist PRODUCT=...` | The same bench on the product's final netlist with the kit's cell models, also an own check of sign-off (`flip_gate`); `make flip-gate-netlist-bad` shows it failing on a netlist whose gating register never sets |
| `make radial-lsb` | The bench run `radial_lsb`, in which each lane's r2n steps by one inside many column pairs and the gain's last bit changes the rounded Cr sample; `make radial-lsb-bad` shows it failing where a lane holds its chroma r2n with bit 0 set, a fault that the twelve sign-off runs pass |
| `make reset-entry` | `core_rst_n` falling at five phases of the cycle while the sources offer a beat at every edge, with either or both lanes running, inside an output frame and from the power-up state, and `presetn` falling at each `pclk` edge of a held read; the ready ports and `m_axis_tvalid` must be low from the third edge after the fall, beats may complete at the first two edges only and at none where the internal reset is asserted, and `pready` follows the same rule (with `PRODUCT=zcr_sram64`, on that product's RTL); `make reset-entry-bad` shows it failing on seven RTL faults |
| `make reset-entry-netlist PRODUCT=...` | The same bench on the product's final netlist with the kit's cell models, also an own check of sign-off (`reset_entry`); `make reset-entry-netlist-bad` shows it failing on a netlist whose timed flop samples the asynchronous stage |
| `make check-reset-sampler PRODUCT=...` | Each asynchronously cleared flop of the final netlist traced through the logic to what samples it, which must be the data input of one flop alone; an own check of sign-off (`reset_sampler`), and `make check-reset-sampler-bad` shows it failing on two samplers, a port, no asynchronous clear and an unknown cell |
| `make feed-trials PRODUCT=...` | The static drop with the straps fed at the north and south ends alone and at the west and east ends alone, from sign-off's power and IR checks in trial configurations |
| `make drop-trial` | The main line's layout with 6 mW a macro, the trial behind plan section 18.6 |
| `make clock-groups` | `core_clk` arrivals and skew by group (free tree, each lane, SRAM pins) at SS, TT and FF on the layout that sign-off judged; `make clock-groups-bad` shows it failing |
| `make equivalence-final` | The final netlist of the product proved equal to its RTL; `make equivalence-final-bad` with its planted faults |
| `make framing-register` | The unit bench of the framing register |
| `make framing-timing` | The framing timing bench; `make framing-timing-bad` shows it failing on seven RTL faults |
| `make history-release RELEASE=1.0` to `1.8` | An earlier release built from its commit in build/history, each of its products checked against its DEF digest; `make history-release-bad` shows the check failing |
| `make history-rtl` | Lists each file of rtl/ that differs from release 1.8's, and fails if any file differs; `make history-rtl-bad` shows it failing on release 1.0's RTL and on copies with a file changed, added or removed |
| `make handoff` | The hand-off views in the product's hand-off folder: GDS, abstract LEF, netlist, SPEF, constraints and timing views of both modes at SS, TT and FF, and the technology script |
| `make handoff-check` | The checks of the hand-off views, against the layout, sign-off's port slacks and flat timing; `make handoff-check-bad` shows each failing on a planted fault |
| `make release` | All three products: sign-off with `--release`, one at a time, then the hand-off views written afresh from the layouts that sign-off judged and all their checks, the three products side by side; fails at the first step that fails |
| `make picture` | Pictures of the placed and routed layouts in doc/images |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator |
| `python3 model/generate_cases.py` | Writes the vectors of both releases into tests/cases (the main line's in tests/cases/release_1_1) from the reference model |

`make release` leaves the hand-off views of each product in its folder, listed
below. The cell is named `zcr` in all three.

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

Their conditions and checks are in the integration notes, sections 8, 10 and 11.

build/ is best made a link to a cache folder, so that results survive a fresh checkout.
