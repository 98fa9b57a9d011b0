..
   ----------------------------------------------------------------------
   design_review.rst
   Failing cases found against the plan and their fixes
   ----------------------------------------------------------------------

=========================
Yerington-ZCR plan review
=========================

1. Method
=========

The plan was read against the requirements by readers who had no part in it.
Each finding below is a concrete case that fails on the plan as it stood, with its
severity, the fix now in the specification, and the test or run that covers it.
Test names are the runs of the top-level testbench.

2. Findings
===========

The findings are listed below. Severity is serious where the block produces wrong
output or hangs, and moderate where a rule is broken in a corner case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - On an even output row Cb and Cr alternate, and each needs two chroma words.
       With one held word the chroma bank needs two reads per beat, falls behind at
       column 4 and delivers wrong windows.
     - serious
     - The chroma reader holds current and next words of Cb and Cr in two rows and
       refills them ahead of use (plan 6.1). The transform limits of plan 6.3 bound
       the rate of new words.
     - ``max_transform`` (every chroma sample checked), ``workload``
   * - 2
     - A gated lane's boundary ``tready`` register holds 1 with no clock, so beats
       offered to it are lost, and a core reset gives gated registers no edge.
     - serious
     - ``tready`` comes from a register outside the lane gate, low while the lane is
       off or in reset. The synchronized reset forces every gate open (plan 7.2), and
       a gated lane's buffers are marked empty (plan 8.3).
     - ``idle_lane``, ``core_reset``
   * - 3
     - A credit returns after its beat leaves, so 32 credits sustain full rate only
       up to a latency of 30 cycles.
     - moderate
     - 36 credits and FIFO entries (plan 5). The latency after back-pressure is
       stated in interface section 3.
     - ``workload`` figures, ``backpressure``
   * - 4
     - After a wide-to-tele fade alpha holds at 1.0, and the next handoff either cuts
       or fades from a gated lane's frozen output.
     - serious
     - The blend is (1 - A) steady + A incoming with a steady-lane bit. At the end of
       a fade S flips and A returns to 0 before the outgoing lane is gated (plan 8.3).
     - ``handback``
   * - 5
     - A write answered with ``pslverr`` lands in the core after a short core reset,
       because the core samples the request that was raised before the reset.
     - moderate
     - The core side accepts a request only after it has seen the request level low
       since its own reset ended (plan 7.2).
     - ``reset_sweep``
   * - 6
     - Fed from one long edge, the SRAM current alone drops about 5.9% of the supply
       over 105 um with M7 under its 30% cap, against 3%.
     - serious, integration condition
     - The block is fed at its M7 strap ends on the north and south edges and its M6
       strap ends on the west and east edges. Sign-off is given those points, and the
       integration notes require the chip mesh to continue the straps.
     - Sign-off ``ir`` check; integration notes section 1
   * - 7
     - A ``handoff`` during a running fade arms a new fade, while the flip at the end
       of the current fade gates the lane that the new fade needs, so the sequencer
       waits for a tile that never comes and output stops.
     - serious
     - A handoff during a fade is remembered. At the flip the outgoing lane stays
       running with its buffers and the reverse fade starts at once (plan 8.3,
       rule 1).
     - ``handback``
   * - 8
     - Source tiles are matched to output tiles by order alone, so a core reset while
       a tile is being sent shifts every later tile of every later frame.
     - serious
     - The header carries a FIRST flag. After a reset or an ungating the lane
       discards beats until a FIRST header (plan 8.4, interface 2.1).
     - ``core_reset``, ``idle_lane``
   * - 9
     - Cr is sampled one luma column to the right of Cb, because each beat maps its
       own position, so Cr is blurred and displaced against Cb.
     - serious
     - Cb and Cr of a column pair use the chroma position and the shading gain of
       the pair's even column (plan 4.6, 4.7).
     - ``max_transform`` (chroma edge), every run through the model
   * - 10
     - A reset that asserts asynchronously into synchronously reset flops can reach
       the bridge's address register before an edge and its request register after
       it, so the core writes register 0.
     - serious
     - A flop without an asynchronous pin follows each reset synchronizer, so the
       internal reset asserts on a clock edge and is timed (plan 7.2).
     - Sign-off timing of the reset net; ``reset_sweep``
   * - 11
     - A commit does not freeze the shadow bank, so a frame delayed by back-pressure
       can start with parameters from two sets.
     - moderate
     - From the commit until the copy, shadow writes are answered with ``pslverr``
       and change nothing. STATUS shows the pending commit (plan 8.1, interface 4.3).
     - ``commit_race``, ``registers``
   * - 12
     - The issue cycle is internal, so the latency figure cannot be derived from
       port events.
     - moderate
     - The first position of a frame is issued exactly 40 cycles after the sampled
       ``frame_start`` when its preconditions hold, and every beat leaves 26 cycles
       after its issue (plan 8.2, interface 3).
     - ``workload`` (``latency_cycles``)
   * - 13
     - R-squared kept by forward differences on Q.12 offsets needs products of about
       58 bits, and any truncation makes the incremental value differ from a direct
       one.
     - moderate
     - R-squared is defined on a 1/16-pixel offset that is exactly linear along each
       tile row (plan 4.3), so forward differences give it exactly.
     - Every run through the model
   * - 14
     - The SRAM model drives ``rd_out`` unknown when ``ce_in`` is low and updates it
       on a write cycle, so a window aligned from ``rd_out`` after a writer cycle is
       wrong.
     - serious
     - Each bank keeps its own held word and uses ``rd_out`` only in the cycle after
       its own read (plan 6.1).
     - ``source_stalls``, ``workload``
   * - 15
     - The plan asks for about 12 scan chains of at most 1,200 flops, but the
       design has 16,124 ``core_clk`` scan flops, so 11 ``core_clk`` chains hold
       1,466 each.
     - moderate
     - Fifteen chains: 14 in ``core_clk`` of at most 1,152 flops and one in
       ``pclk`` (plan section 11, interface section 1).
     - Floorplan check ``scan_length``; scan shift simulation
   * - 16
     - A radial model turns the source y round along almost every output row.
       Where y stays close to a chroma row boundary, the row pair changes and
       changes back within one pixel pair, and the radial factor's steps can flip
       it at nearly every pair of a row. The two-row reader read the row that it
       had just left again on each return, fell behind and delivered wrong chroma.
       The earlier fix, a limit of 4 pixels between row changes, cannot be kept by
       a fetch engine without changing the warp.
     - serious
     - The chroma reader holds three chroma rows, row j in slot j mod 3 (plan 6.1),
       so a return to the pair just left needs no read. The row-spacing limit goes
       (plan 6.3); a move to a third pair comes at least 16 pixels after the last
       change by the y step limit.
     - ``max_transform`` (frames 8 to 16): radial turns with 252 quick returns at
       a maximum and 229 at a minimum (at least 8 each way asserted), and every
       limit of plan 6.3 reached exactly in both lanes, asserted by the generator
       on those frames alone. The run fails on the two-row reader in its third
       turn frame, the only frame that does.
   * - 17
     - In ``shift`` the reset pins drive the reset synchronizers' clears directly,
       and removal at SS missed by 64 ps, because repair saw only ``func``.
     - moderate
     - The flow repairs hold and removal in both modes.
     - Sign-off ``slack`` in ``shift`` (run 003, then the run of record)
   * - 18
     - The plan's double-width clock rule cannot be built, because the kit's width
       tables hold no double width, and the router drew the rule at the least width
       without its spacing.
     - minor
     - Clock nets get double spacing at the least width (plan section 10).
     - Sign-off ``routing`` and ``clocks``
   * - 19
     - The outline was derived again from the synthesized area on every run, so a
       netlist change after the freeze moved the die that the chip floorplan uses.
     - moderate
     - The die and core are numbers in the flow settings, at the outline of the
       frozen netlist (plan section 9). The floorplan check holds the die, the core
       and the pin sides to them.
     - Floorplan check ``die_area``, ``core_area``; its failing case widens the die
       by one site
   * - 20
     - The three-row chroma reader adds about 1,060 flops, which makes the fourteen
       ``core_clk`` chains 1,229 flops long, over the limit of 1,200.
     - moderate
     - A sixteenth chain (15, ``core_clk``), so fifteen ``core_clk`` chains hold
       1,147 or 1,148 flops (plan section 11, interface section 1).
     - Floorplan check ``scan_length``; scan shift simulation through 16 chains
   * - 21
     - Three mutants survived the bench and were only argued to be unobservable:
       ``credit_return`` without reset, ``chroma_offset[2]`` inverted, and the
       chroma prefetch condition inverted.
     - moderate
     - No design change. ``credit_return`` and ``chroma_offset`` are proved equal
       to the design; the prefetch mutant changes only ``s*_axis_tready`` timing,
       which the interface leaves to the design, and repeats chroma reads that
       plan 6.1 rules out.
     - Mutant proofs (``make mutant-proofs``, each with a failing fault beside
       it), chroma read check over the twelve runs (runs 007). A fourth survivor
       of run 008 in the busy counts is open.
   * - 22
     - The constraints source the sign-off command's SDC helper for the port
       budgets, so an integrator without that command cannot read them.
     - moderate
     - The hand-off constraints are written by the timer for each mode and corner
       with every port delay resolved (integration notes section 8.4).
     - Port slacks of the hand-off files in plain OpenSTA against sign-off's, within
       1.5 ps, with a failing case
   * - 23
     - The timing views gave VDD and VSS as plain inputs, covered the functional
       mode only and were not compared with flat timing.
     - moderate
     - Supplies as ``pg_pin`` groups, views of ``func`` and ``shift`` at each
       corner, each written in a session of its own, clock-to-output tables filled
       from flat timing (integration notes section 8.5).
     - Arc comparison of every view with flat timing of the routed block, with a
       view with one altered arc that fails
   * - 24
     - The technology script removes V9 and Pad besides M8, M9, V7 and V8, which
       the requirement's words do not name, and the GDS check did not look for
       them.
     - minor
     - The reason stays in plan section 13 and is given in the integration notes
       (section 8.2); the GDS check counts V9 and Pad shapes too.
     - Own check ``gds_layers``; its failing case holds a V9 cut and a Pad shape
   * - 25
     - The timing views carry only the latest clock-to-output arrival, so hold at
       the chip reads up to 17.2 ps too much slack at FF (37.7 ps at SS).
     - moderate
     - Early views beside the late ones for each mode and corner, with the
       earliest clock-to-output arrival and the hold checks; a chip reads the late
       view with ``read_liberty -max`` and the early one with ``-min`` (integration
       notes section 8.5). The margin note is removed.
     - Early views compared with flat timing at the earliest arrival (largest
       difference 0.23 ps at SS), a chip session of both views against each alone,
       and three failing cases (an altered early arc, the late view given as early,
       the late view read for hold)
   * - 26
     - A mutant survived the bench unanswered: the window reader's busy-count
       compare of slot 0 with the top slot stuck at 0 (run 008). With the reader
       alone and free inputs it changes ``chroma_write_grant``.
     - moderate
     - No design change. Proved equal to the design by k-induction under the
       position order and the transform limits of plan section 6.3 stated as
       assumptions; the proof fails once the y step limit is dropped, and a miter
       then shows the difference at the reader's ports.
     - ``make mutant-proof-busy-top-slot`` and its failing case, the position
       rules checked at both readers in the twelve bench runs with a failing case
       (run 010)
   * - 27
     - The chroma turn case rested on one frame, and the generator asserted only a
       count of quick returns, so a change of the generator could drop the case
       that the two-row reader failed on.
     - moderate
     - The generator asserts at least 8 rows a lane with runs of 8 returns to the
       chroma row pair just left, each under 4 pixels after the change before it,
       and stops otherwise.
     - ``max_transform`` frame 10, the only frame that the two-row reader fails;
       the generator's check seen to fail with that frame removed
   * - 28
     - The plan's size is the requirements' estimate of 50,000 cells, and section 12
       showed only that the luma taps move the count by 5%, while the block is
       74,277 synthesized cells.
     - moderate
     - No logic change. Plan section 12 gives the cells and registers of each unit
       with the cause of each large share, and holds the block to 82,000
       synthesized cells from release 1.1 on; the requirements' figure stays their
       estimate.
     - ``scripts/unit_sizes.py`` with its failing cases. The goal ``logic_cells``
       of the release 1.1 sign-off ran in run 012 and is kept in the history of
       commit 980fcde. Plan section 15.5 compares release 1.2 unit by unit
   * - 29
     - A register whose next state the change alters, but which no new register
       feeds (the APB bridge's held error, since 0x014 joins the map), is left
       out of the ECO, so the layout keeps the release 1.0 function there.
     - serious
     - The changed registers are listed with their reasons; the patch script stops
       where a new register or a newly read port reaches an unlisted register.
       A decode change such as the held error is found only by equivalence.
     - Run for release 1.1 (commit 980fcde, run 012) and kept in its history:
       sign-off ``equiv`` and ``rtl`` on the ECO layout, and the failing case of
       the patch script (``make eco-patch-bad`` at that commit). The main line
       synthesizes the change with the rest, so the case no longer arises
   * - 30
     - A new register hung on the wrong clock (the ungated clock for a register of
       the gated lane clock, or a leaf of the other lane) passes every function
       check in simulation of the RTL.
     - serious
     - Each new register takes the leaf net of the nearest release register whose
       synthesized clock net is its own.
     - Run for release 1.1 (commit 980fcde, run 012) and kept in its history:
       sign-off ``equiv`` (clocks item), ``frozen`` ``clock_tree`` with the 14 new
       sinks listed, and the gate-level bench on the ECO netlist. On the main line
       synthesis clocks the registers from the RTL
   * - 31
     - New scan flops cut or lengthen a chain beyond 1,200 flops, or leave a new
       register out of every chain.
     - moderate
     - Each new register joins the chain just ahead of its clock neighbour, which
       keeps the chain in one clock; the longest chain grows from 1,148 to 1,154 flops.
     - Run for release 1.1 (commit 980fcde, run 012) and kept in its history:
       chain trace of the ECO database and the scan shift simulation through all
       16 chains. On the main line the flow stitches every register, and the
       own check ``scan_shift`` passed on the run-013 layout (16 chains, 17,344
       flops, 1,148 in each ``core_clk`` chain)
   * - 32
     - An error pulse left standing when a lane's clock gate closes would set the
       sticky bit again after software clears it.
     - moderate
     - The pulse register clears with the lane (``lane_run`` low or reset), and the
       gate stays open two edges after ``lane_run`` falls.
     - Framing timing bench (``tb/framing_timing_tb.sv``, ``make framing-timing``,
       314 checks, in CI): in both lanes an erroneous header or data beat is
       accepted 6 to 1 cycles before the gated lane's ``tready`` falls, and a
       clear must then hold for 64 cycles and through the lane's ungating. Each
       of its seven RTL faults (``make framing-timing-bad``) is caught, among
       them a pulse kept until reset and a gate that closes as ``lane_run`` falls
   * - 33
     - A clear and a new error of one lane in the same cycle can lose the error.
     - moderate
     - The error wins (interface sections 4.4 and 5).
     - Unit bench of the register file (``make framing-register``, 40 checks, in
       CI), which fails when the clear wins. The framing timing bench fixes at
       the ports the cycle in which an error sets the bit (row 35), so a clear
       can be lined up with it, but no bench makes the two meet at the ports
   * - 34
     - The incremental route of the ECO disturbs neighbouring wires or breaks an
       antenna or spacing rule that the release passed.
     - moderate
     - Only the touched nets are routed again, with antenna repair after the
       route; every release cell is held in place.
     - Run for release 1.1 (commit 980fcde, run 012) and kept in its history:
       sign-off ``drc``, ``lvs``, ``antenna`` and ``routing`` on the ECO layout,
       and ``cells_moved`` 0. The hold ECO of release 1.2 also routes only the
       touched nets, and sign-off ``drc``, ``lvs`` and ``routing`` passed on its
       layout (first whole sign-off of the grade)
   * - 35
     - A framing error in a beat accepted in cycle A sets the bit in A + 3, two
       core cycles after the lane takes the beat, which is one cycle after
       acceptance at the earliest. A beat accepted in either of the two cycles
       before the gated lane's ``tready`` falls (G - 2, G - 1) is dropped by the
       gating without being judged, so its error never sets the bit. The
       interface specification did not say what gating does with such beats.
     - moderate
     - The specification states the block's behaviour as the rule (interface
       section 4.4). The lane stops in G - 1, when its STATUS bit LANE0_ON or
       LANE1_ON falls, and a beat accepted in G - 2 or G - 1 is discarded
       without being judged and sets no bit. A source must not rely on such a
       beat. The RTL is unchanged.
     - Framing timing bench (314 checks, in CI), in both lanes and for both beat
       kinds: the bit in exactly A + 3 for beats accepted from G - 6 to G - 3,
       no bit for beats accepted in G - 2 and G - 1, LANE0_ON or LANE1_ON low
       from G - 1, and no bit once the ungated lane takes a correct tile.
       ``make framing-timing-bad`` catches each of its seven RTL faults, among
       them a writer that clears one cycle after ``lane_run`` falls and so
       judges the beat of G - 2 (check ``gate_drop``), and a lane that stops
       one cycle late (check ``gate_status``)
   * - 36
     - Release 1.2 runs the release 1.1 block at 0.870 ns. Synthesis estimated
       a miss of 53 ps, and the routed layout missed hold at FF by 5.1 ps in
       sign-off on two scan hops, the worst from the free ``core_clk`` tree into
       lane 1's gated tree.
     - moderate
     - No RTL change. The flow with release 1.1's floorplan, hooks and settings
       repaired setup, and the hold ECO on the routed database (``make eco``,
       5 ps hold margin, one round, 166 new or resized cells) repaired hold.
       Sign-off judges the ECO's layout (plan section 15.6).
     - ``make history-rtl``: the RTL equals release 1.1's patched RTL (0 files
       differ), so its equivalence with release 1.1 holds by identity, and
       ``make history-rtl-bad`` fails on release 1.0's RTL (5 files differ),
       both in CI. The first whole sign-off of the grade on the run-013 layout:
       setup +25.1 ps at SS, hold +9.3 ps at FF, every check passed but
       ``record``

3. Findings on the compact derivative
=====================================

Plan section 16 was read against the requirements by two readers who had the
requirements and the plan alone, one on the outline, floorplan, pins and grid,
the other on the clock tree, timing and closure. Their failing cases are listed
below, with the change to the plan and the run or test that covers each. Cases
they checked and found to hold (the outline's sites and area, the gap sum, the
bands, the pin pitch, the budget arithmetic) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The drop of 2.14% holds only with the block fed at the ends of its straps
       on all four edges. In the second chip the fetch engine and the compositor
       abut the north and south edges, so the chip mesh must continue the M7
       straps through them, and the die's position is fixed to within 0.036 um by
       the slot. Fed from the west and east edges alone, the drop would be many
       times the limit.
     - serious
     - The feed condition and the strap ends of the derivative are stated in the
       integration notes (sections 1.1 and 10.1), generated from its layout and
       held to it by the own check ``power_sources``. Trial sign-off runs of
       each product fed at one pair of edges alone give the condition the chip
       must meet: the M7 strap ends on both long edges. The second chip's mesh
       is not the project's to build.
     - ``make feed-trials`` on release 1.4's layouts at 53.05 and 53.03 mW:
       north and south alone 1.77% and 1.76%, west and east alone 23.53%
       and 18.27% (estimates); a single long edge was not measured
   * - 38
     - The nominal gaps and the text disagreed: the region between the chroma
       banks is 108.444 um and the centre column 16.444 um, not 104.444 and 12.4.
     - moderate
     - Plan section 16.3 corrected; the flow's settings were already right.
     - Floorplan check in CI (``ci-floorplan_compact``); ``region_density.py``
       on the run-015 layout measured 108.36 um between the chroma banks
   * - 39
     - The channels were said to be sized for about 50% of their area once the
       halos are off. By the region table's own measure, the main line's cells
       would fill about two thirds of the channels' rows.
     - moderate
     - Plan section 16.3 states the sizing as it was done: about half of the
       channel's area between the macros, two thirds of its rows.
     - Run 015: the routed derivative placed 41.2% and 51.9% of lane 0's
       channel areas (40.5% and 48.5% in lane 1), setup +27.7 ps at SS, no
       path into or out of a bank among the worst
   * - 40
     - The placement density and the derivative's utilization band were stated
       without a derivation, and the band's ceiling limits the size margin of
       plan section 12.2 for both products.
     - moderate
     - Plan section 16.2 derives the band from the growth of the first layout
       (64.06% to 70.06%) and states the placement density of 0.70.
     - Own check ``outline`` and the floorplan check on both products
   * - 41
     - A 4 um gap at each core edge leaves rows 2 um long beside luma bank 0.
       Each needs a tap and a strap to its rails, or its rails float.
     - moderate
     - None; the tapcell script caps every row segment with taps, and the grid
       reaches them.
     - Sign-off ``grid`` (unconnected supplies), ``lvs`` and ``drc`` on the
       run-015 layout, all passed
   * - 42
     - The drop was expected between 2.2% and 2.8% by scaling the mesh, and
       came out at 2.14%. The worst drop is local, so the scaling argument does
       not predict the margin.
     - low
     - Plan section 16.5 gives the measured figure and where the worst cell
       sits in both products.
     - Sign-off ``ir``, runs 014 and 015
   * - 43
     - The lanes' registers were clocked 15 to 18 ps ahead of the free tree's
       in the derivative's first layout, and the plan argued against a pad from
       one direction of paths only.
     - moderate
     - The derivative pads each lane gate's clock input with one buffer
       (``CLOCK_LANE_PAD``, plan section 16.6). The flow cannot size the pad at
       the tree stage, whose estimate ranks the groups the other way.
     - Run 015: setup +17.2 to +27.7 ps at SS, the ECO's 274 hold buffers to
       none, hold at FF +9.9 to +7.9 ps; run 016 measures the groups
   * - 44
     - Every figure of the closure table that involves the SRAMs (the read
       cycle, the macro inputs' hold) rests on the typical-only view and was
       not marked as an estimate, and several targets of plan section 15.1 had
       no figure of the derivative.
     - moderate
     - Plan section 16.7 marks them and lists every target with its figure.
     - Whole sign-off of run 015 and the own checks on the derivative
   * - 45
     - The port budgets count from the mean clock arrival of the registers.
       The derivative's mean differs from the main line's, and its output
       registers sit on the later free tree.
     - moderate
     - None to the constraints: the sign-off helper takes each product's own
       reference register, and the integration notes (section 10.3) give the
       derivative's arrivals.
     - Sign-off ``slack`` (port paths at every corner) and ``clocks`` (port
       skew) on the run-015 layout
   * - 46
     - Plan section 10 puts each lane gate at the root of its lane column. The
       tree builder moves it to near the median of its lane's registers in
       both products, which lengthens the SRAM taps.
     - low
     - Plan sections 10 and 16.6 state where the gates end.
     - Run 016 (gate positions); sign-off ``slack`` and ``clocks`` cover the
       gates' enable paths and the banks' hold
   * - 47
     - Section 9 plans the APB bridge and register file in the west strip, but
       the main line's layout placed 106.5 um2 of cells there.
     - low
     - Plan section 16.3 notes it; the derivative keeps a 4 um gap.
     - ``region_density.py`` on the run-014 and run-015 layouts

4. Findings on the power change
===============================

Plan section 17 was read against the requirements by a reader who had the
requirements and the plan alone. The failing cases are listed below, with the
change to the plan and the run or test that covers each. The power arithmetic
was recomputed and held except where row 54 says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 48
     - With the gate behind the lane gate, the branch from the earliest tap of
       the lane's tree gains the gate and the pin buffer, so the macro's advance
       falls from 64.8 to 82.2 ps to about 35 to 52 ps at SS and the read
       cycle loses about 30 ps.
     - serious
     - Each bank gate stays behind its lane gate in the RTL, and the layout
       swaps it to ``ICGx8DC`` beside the macro's clock pin, which it drives
       without a buffer, and hangs it on its lane's tree at the tap that comes
       nearest an advance of 85 ps, with pad buffers where the tap is early
       (plan section 17.4). The first layout, with an ``ICGx1`` and a pin
       buffer, reached 49.5 to 66.6 ps, which confirmed the case. The gates on
       the ungated ``core_clk`` hung on the free tree were laid out and
       rejected (18.5 to 145.1 ps from its upper nets, 4,148 hold buffers from
       its root). The layout kept gives 70.7 to 95.2 ps.
     - Run 019 (advance of every bank, the rejected arrangements); sign-off
       ``slack``, with the macro inputs' hold at FF
   * - 49
     - With less advance the derivative's macro inputs miss their 55 ps hold
       at FF by 5 to 10 ps.
     - moderate
     - The arrangement of row 48 (``ICGx8DC`` beside the pin on the lane's
       tree) restores the advance, and the flow's hold repair covers what
       remains. Release 1.4's worst macro input holds by +20.2 ps at FF.
     - Sign-off ``slack`` (hold at FF, SS and TT, both modes, both products);
       run 019
   * - 50
     - ``make history-rtl`` and ``make main-layout`` compare with release 1.1's
       RTL and release 1.2's layout, which a new netlist cannot match.
     - moderate
     - ``main-layout`` retires into ``make history-release RELEASE=1.3``, which
       rebuilds both products of release 1.3 to their digests, and
       ``history-rtl`` names the release it compares with and the files that
       differ.
     - ``make history-release RELEASE=1.3``; ``make history-rtl``
   * - 51
     - Sections 7.2 and 11 say the core reset holds every gate open, and
       section 17.3 says the bank gates are closed in reset.
     - moderate
     - The bank gates stay closed in reset, since reset clears their chip
       enables. Sections 7.2 and 11 say so, and count 206 gates.
     - Bank access monitor, which judges reset cycles too
   * - 52
     - An idle edge made the macro's output unknown, which showed a read of
       ``rd_out`` in a cycle that read nothing. With gated banks the output
       holds its last word, so such a fault and a gate opened too often can
       pass the bench.
     - moderate
     - The bank access monitor asserts in every cycle that a bank's clock
       rises exactly when its chip enable is set. The held read data run of
       ``make bank-gate-rules`` drives each bank output unknown at the reader
       outside the cycle after a read. It asserts that the reader takes a
       bank's output only at the edge after a read of that bank, with the word
       the model read, and loads every read into a held word there. The reader
       relies on no held output.
     - ``make bank-access``, ``make bank-gate-rules`` and their failing cases
   * - 53
     - Section 17.4 gave the hold margin at FF as larger than at SS, and the
       setup margin without the uncertainty and derates.
     - minor
     - Section 17.4 gives both margins as the layout's timing reports them.
     - Run 019; sign-off ``slack``
   * - 54
     - Lane 0's four gated luma banks draw 0.403 mW, not 0.406, and the
       derivative's class sum is 41.501 mW.
     - minor
     - Corrected in section 17.
     - ``make power-split``
   * - 55
     - The gate's enable must be the flop that drives the macro's chip enable,
       reads and writes alike, or writes lose their edge.
     - minor
     - Section 17.3 states it. The monitor's failing cases include a chroma
       gate closed on writes.
     - ``make bank-access-bad``
   * - 56
     - The saving rests on a view that charges the same clock-pin energy with
       the chip enable low, and the headline figure includes the 30 mW
       allowance.
     - minor
     - Section 17.3 gives the modelled power without the allowance as well,
       and says that a real macro's data sheet would replace the figure.
     - None (a statement)
   * - 57
     - The gate's and the pin buffer's delay was not derived, and the chains
       are stitched again by location on a rebuild.
     - minor
     - Section 17.4 gives the delay the layout measured, and section 17.6 the
       chains.
     - Run 019; the scan shift check

5. Findings on the derivative on 256x64 SRAMs
=============================================

Plan section 18 was read against the requirements by a reader who had the
requirements, the plan and the kit's views of both macros alone. No case was
found in which the derivative gives wrong output or hangs: the wrapper gives both
halves one enable, one address and one clock. The failing cases are listed below,
with the change to the plan and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 58
     - Each bank gate drives two clock pins and its edge is about 78 ps at SS.
       A clock slew limit of 60 ps in the constraints would fail all twenty
       macro clock pins.
     - moderate
     - Section 18.4 states that the constraints set no clock slew limit, so
       the Liberty limits hold (227 ps at the macro's clock pin), and only the
       flow's branch search is bounded at 90 ps.
     - Sign-off ``electrical`` on the derivative (run 021)
   * - 59
     - The factor of 1.05 on the drop trial leaves out the logic current that
       section 18.5 adds, which counts for more per mW than the macros'. The
       margin against the 2.7% rule is then 0.01 to 0.03 points, not a tenth
       of the limit.
     - moderate
     - Section 18.6 takes the derivative's own sign-off as the figure. It
       confirmed the case: the first layouts dropped 2.96% and 3.11%. Wider
       straps gave 2.40% but moved the supply pins, so the main line's grid
       stays and the far clock branches' first buffers are staggered, which
       gave 2.62%.
     - Sign-off ``ir`` on the derivative (run 021, release run)
   * - 60
     - Nothing shows that the 3 mW allowance reaches the twenty
       ``fakeram_256x64``. Without it the power and drop pass with 30 mW too
       little.
     - moderate
     - Section 18.5 gives sign-off's macro power of the derivative, 65.95 mW,
       which holds the 60 mW of allowance, and the power split counts twenty
       macros.
     - Sign-off ``power`` (macro power, run 021), ``make power-split``
   * - 61
     - CI runs no bench on the derivative's wrapper, so a wrapper that swaps
       the halves' write data lands.
     - moderate
     - The locked bench runs on the derivative's RTL in every sign-off of it,
       and ``make sram64-wrapper-bad`` shows that the bench fails on that swap.
       CI runs the derivative's design and bench checks (section 18.7).
     - ``make sram64-wrapper-bad``; CI
   * - 62
     - ``make history-rtl`` holds the RTL to release 1.3's with only the lane
       changed, so the added wrapper fails it or the check has been loosened
       without a word.
     - minor
     - ``history-rtl`` compares with release 1.4's RTL and allows the added
       file ``sram64/sram_256x128.sv`` alone. Each product's description names
       one of the two wrappers, and no step reads ``rtl/`` by a pattern.
     - ``make history-rtl``, ``make history-rtl-bad``
   * - 63
     - "The root net of the lane's tree" is not named. If it were the lane
       gate's own output, three long branches would load an ``ICGx1``.
     - moderate
     - Section 18.4 names it as the net of the tree's first buffer behind the
       lane gate.
     - Run 021 (branch report of the tree stage)
   * - 64
     - The flow could hang one half on another clock, and a monitor that reads
       the wrapper's clock would not see it.
     - minor
     - The bank access monitor judges each of the twenty macro clock pins
       against its own chip enable, and the flow stops when a bank gate drives
       anything but its bank's macros.
     - ``make bank-access PRODUCT=zcr_sram64`` and its failing case
       ``high_half_lane_clock``
   * - 65
     - The read path's budget with the shorter advance and the read data of a
       tap gathered from both ends of the stack is not given.
     - minor
     - Section 18.7 gives the layout's worst slack at SS.
     - Sign-off ``slack`` (run 021)
   * - 66
     - No advance at FF and no count of hold buffers stands behind the 2 mW
       margin of the power goal.
     - minor
     - Section 18.4 gives both from the layout.
     - Run 021
   * - 67
     - The derivative's netlist has 266 fewer cells than the main line's, with
       no reason given.
     - minor
     - Section 18.2 says where synthesis maps differently.
     - Run 021
   * - 68
     - The 0.072 um gap between the halves is justified as wide-metal spacing,
       which does not govern it: M1 to M4 are blocked in both halves.
     - minor
     - Section 18.3 gives the reason as the spacing of the two halves' M4
       supply rows and obstructions, which the router must not see abut.
     - Sign-off ``drc`` (run 021)
   * - 69
     - A ``handoff`` sampled 1 to 3 cycles after the flip's ``frame_start``
       (1 to 31 while a commit is copied) counts after that frame start, and
       its held H kept the outgoing lane running through rule 1. The lane was
       never gated, so a stale tile stayed in its buffers and its writer did
       not realign: a tile without FIRST was taken as the next frame's first.
     - serious
     - Section 8.3, rule 1: the outgoing lane is gated for one cycle even when
       such a handoff ungates it again at once, and then realigns as in
       section 8.4.
     - ``make flip-gate`` with its failing cases, on the RTL of every product;
       own check ``flip_gate`` on each final netlist
   * - 70
     - ``core_rst_n`` falls while a lane's ``tready`` is high and its source
       offers a beat at every edge. The ready flop was cleared by the internal
       reset and fell one edge after it, so a second beat completed at the
       second edge, where the port registers were already in reset, and was
       lost. The same held from the power-up state.
     - serious
     - Section 7.2: the ready flops take the synchronizer's pending reset as
       data and fall at the edge at which the internal reset asserts.
     - ``make reset-entry`` with its failing cases, on the RTL of every
       product; own check ``reset_entry`` on each final netlist
   * - 71
     - The pin cleared both synchronizer stages, and the timed flop and both
       lanes' ready flops sampled the second stage on their own. Their data
       paths differ by up to 190 ps at SS, so for a fall in a window of 70 to
       210 ps of each cycle the internal reset asserted one edge before a ready
       flop fell, and a source beat completed at an edge where the port
       registers were held in reset.
     - serious
     - Section 7.2: the pin clears the first stage alone, a plain second flop
       is its only reader, and the timed flop and the port flops of both
       domains (``tready``, ``m_axis_tvalid``, ``pready``) act on that one
       sample, so all of them see the fall at the same edge.
     - Own check ``reset_sampler`` on each final netlist (fails on release
       1.7's three), with its failing cases; ``make reset-entry`` on the RTL
       and own check ``reset_entry`` on each final netlist
