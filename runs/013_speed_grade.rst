..
   ----------------------------------------------------------------------
   013_speed_grade.rst
   Closure of the 1.15 GHz grade
   ----------------------------------------------------------------------

==============================
Run 013: the 1.15 GHz grade
==============================

1. Run
======

The grade runs ``core_clk`` at 0.870 ns at SS (plan section 15). Its RTL is
release 1.1's byte for byte (``make history-rtl``), so ports, registers and
latency are release 1.1's in every cycle and no equivalence proof between two
RTL versions is needed. Only the constraints of both modes and ``design.json``
changed, and the flow, its hooks and its settings are those of release 1.1.

The layout of record was built by ``make signoff SIGNOFF_FLAGS=--record`` at
commit d5bee20 in the working build: synthesis, the flow to GDS, the routed
database ECO (``make eco``), the whole sign-off run and the own checks. The same
inputs had been laid out once before in this build, and the second build gave the
same ECO DEF (md5 ``12da6106``), so the flow is deterministic at the grade too.

2. Where the paths were
=======================

The release 1.1 layout was timed at 0.870 ns with the sign-off extraction of its
own run (``scripts/classify_paths.tcl``, OpenSTA at SS, propagated clocks). 526
``core_clk`` endpoints miss, the 524 of release 1.0 and two tile writer endpoints
of the framing-error logic. The script classes each endpoint's worst path by its
first matching cause, in this order: a port at either end, a span of 50 um or more
between start and end, a path that still misses with every logic cell in SLVT
(depth), a register-output inverter whose delay covers the shortfall, and the rest,
which an SLVT swap closes (Vt). The table below counts them.

==========================  ====  ========  =====  ========  ===  =====  =========
Unit                        Port  Distance  Depth  Inverter  Vt   Total  Worst, ps
==========================  ====  ========  =====  ========  ===  =====  =========
Coordinate generators       0     10        14     71        109  204    -42.6
Shading gains               0     0         5      43        113  161    -37.3
Luma filters                0     4         0      15        71   90     -48.7
Chroma filters              0     0         7      5         16   28     -41.9
Output stream               22    0         0      0         0    22     -45.9
Blender                     0     0         0      3         5    8      -41.4
Frame sequencer             0     0         0      0         8    8      -49.0
Window readers              0     1         0      2         0    3      -10.3
Tile writers                0     1         0      1         0    2      -23.4
All                         22    16        26     140       322  526    -49.0
==========================  ====  ========  =====  ========  ===  =====  =========

Cells carry over 97% of the delay in every class, and wires under 3%. The worst
path is the frame sequencer's ``alpha_step`` to ``alpha`` adder, 13 logic levels in
RVT only, which met at 0.952 ns and so was never sized. The port class is the
``m_axis_tready`` path into the output stream's pointers, with seven repeaters
(157 ps) behind the 430 ps budget. An SLVT swap of every listed path's logic
cells would close all but 33 endpoints at 13.0% SLVT, so Vt alone was not the
whole answer, and 26 paths are too deep for it.

3. What closed them
===================

Synthesis at the grade's period gave a netlist of 74,633 cells against release
1.1's 74,569, with 13.5% SLVT against 13.7%. Its own estimate missed the period by
53 ps before layout. The flow's repair at 0.870 ns then closed setup without a
change of RTL, placement settings or floorplan. The flow's final report gave
setup +11.5 ps and hold -3.84 ps at FF. Sign-off's slack group on that layout
passed setup (+25.1 ps) and failed hold at FF on two endpoints, one hop of chain
scan data from the free tree into lane 1's gated tree:

.. code-block:: text

   fail hold/func/FF: -0.005115 ns (at least 0), u_lane_1.parameter_data[16]$_DFF_P_/QN
        to u_lane_1.u_coordinate_generator.square_low_y[17]$_DFF_P_/SI; 2 of 36014 endpoints miss

The routed-database ECO (``flow/eco.tcl``) repairs hold with a margin of 5 ps,
because sign-off's extraction read FF hold 1.3 ps worse than the flow's. One
round took 42 s:

.. code-block:: text

   Before the ECO         setup    11.47 ps  hold    -3.84 ps  slew 0  capacitance 0
   ECO round 1: 166 new or resized cells, 20 nets routed again
   After ECO round 1      setup    11.48 ps  hold     9.56 ps  slew 0  capacitance 0

The 526 endpoints of section 2 were timed again on the ECO layout with the
sign-off extraction. Every one meets, the nearest with 30.3 ps. The table
below gives each class before and after.

=========  =====  ==============  ==============  =============================
Class      Paths  Worst before    Worst after     Median non-SLVT cells on path
=========  =====  ==============  ==============  =============================
Port       22     -45.9 ps        +56.9 ps        90% to 69%
Distance   16     -23.4 ps        +48.6 ps        20% to 26%
Depth      26     -39.2 ps        +33.0 ps        8% to 27%
Inverter   140    -37.3 ps        +36.9 ps        63% to 50%
Vt         322    -49.0 ps        +30.3 ps        55% to 42%
=========  =====  ==============  ==============  =============================

Most of the gain is the choice of Vt and drive strength, and little of it is
SLVT. The frame sequencer's adder went from 17 RVT cells to 10 LVT, 2 SLVT and
2 RVT, with one level and both repeaters fewer, and from 846 to 650 ps (+150 ps of
slack). The ``m_axis_tready`` path lost two of its seven repeaters and two logic
levels (365 to 271 ps, +66.5 ps). The paths of the depth class became shallower,
from 23.5 to 21 logic levels on the median. The cost over the whole layout is
listed below.

==========================  ===================  ===================
Figure                      Release 1.1          Grade
==========================  ===================  ===================
Synthesized cells           74,569               74,633
Placed cells                82,845               84,527
LVT / RVT / SLVT of cells   20.9 / 69.0 / 10.2%  25.3 / 61.5 / 13.2%
Cell area                   13,575 um2           13,696 um2
Power (estimate)            68.67 mW             71.50 mW
==========================  ===================  ===================

4. Sign-off
===========

The first whole sign-off run of the ECO layout, at commit 194951f, gave the
figures below, with every check passing but ``record``, whose figures were those
of release 1.0 (period 0.952 ns, bench cycles, power). The run with ``--record``
at d5bee20 gave the same figures, SIGNOFF PASS with 28 checks passed, and every
own check passing (SLVT 13.17%, grid 20.67% and 24.42%, 16 chains of at most
1,148 flops, outline 3.988:1 at 50.98% starting utilization).

=======================  ==============================================
Figure                   Grade
=======================  ==============================================
Setup, func              +25.1 ps SS, +166.9 ps TT, +220.9 ps FF
Hold, func               +28.2 ps SS, +16.3 ps TT, +9.3 ps FF
Shift                    setup +556.6 ps SS, hold +9.3 ps FF
Clock                    latency 310 ps at SS, skew 51.3 ps, port skew 29.0 ps
Static IR drop           2.22% (15.6 mV), estimate
Power                    71.50 mW, 51.50 mW in the macros, estimate
Coverage, mutants        99.3% lines, 98.4% branches, mutants 100%
Bench                    16 of 16, throughput 1.0, latency 26 cycles
DRC                      0
=======================  ==============================================

5. Hold at SS and FF
====================

5.1 The grade
-------------

The figures of this section come from the sign-off run with ``--record`` on the
ECO layout (``7_eco.def``, digest ``12da6106``, ``build/signoff/zcr``), whose hold
reports equal those of the first whole run byte for byte. Hold reads +28.2 ps at
SS, +16.3 ps at TT and +9.3 ps at FF, the same in ``func`` and ``shift``. The five
worst hold paths of each corner, over every path group, are listed below. All ten
are scan hops in ``core_clk``, in which a flop's QN drives the next flop's SI with
no cell between them, and in each the two flops share one leaf buffer. Register
names are given without their cell suffix.

======  =========  =======================================================  ============================
Corner  Slack, ps  Path (launch QN, then capture SI)                        Leaf buffer
======  =========  =======================================================  ============================
SS      +28.2      ``u_lane_1.g_parameter[9].value[14]``                    ``clkbuf_0__018811_``
                   ``u_lane_1.g_parameter[9].value[11]``
SS      +28.6      ``u_lane_1.g_parameter[8].value[11]``                    ``clkbuf_0__018817_``
                   ``u_lane_1.g_parameter[8].value[8]``
SS      +29.1      ``u_lane_0.u_coordinate_generator.slope_product_y[7]``   ``clkbuf_leaf_142__018738_``
                   ``u_lane_0.u_coordinate_generator.slope_square_sum[9]``
SS      +29.1      ``u_lane_0.u_tile_writer.fifo_count[2]``                 ``clkbuf_leaf_13__018738_``
                   ``u_lane_0.u_window_reader.align_buffer``
SS      +29.3      ``u_lane_1.u_coordinate_generator.slope_product_x[9]``   ``clkbuf_leaf_25__018737_``
                   ``u_lane_1.u_coordinate_generator.square_low_x[1]``
FF      +9.3       ``u_lane_0.u_coordinate_generator.slope_product_y[7]``   ``clkbuf_leaf_142__018738_``
                   ``u_lane_0.u_coordinate_generator.slope_square_sum[9]``
FF      +9.8       ``u_lane_0.u_tile_writer.fifo_count[2]``                 ``clkbuf_leaf_13__018738_``
                   ``u_lane_0.u_window_reader.align_buffer``
FF      +10.0      ``u_lane_1.g_parameter[2].value[9]``                     ``clkbuf_0__018807_``
                   ``u_lane_1.g_parameter[2].value[10]``
FF      +10.1      ``u_lane_1.g_parameter[0].value[10]``                    ``clkbuf_0__018819_``
                   ``u_lane_1.g_parameter[0].value[9]``
FF      +10.1      ``u_lane_1.g_parameter[9].value[14]``                    ``clkbuf_0__018811_``
                   ``u_lane_1.g_parameter[9].value[11]``
======  =========  =======================================================  ============================

The parameter registers (``g_parameter[N]``) are clocked through their own clock
gate, which the free tree feeds. The coordinate generators, tile writers and
window readers sit behind their lane's gate (``u_lane_gate``). The worst path at
SS lies in ``u_lane_1.g_parameter[9]``, whose gate takes its clock from
``clkbuf_leaf_17_core_clk``. Launch and capture share every buffer down to
``clkbuf_0__018811_``. The late capture edge arrives 46.6 ps after the early launch
edge, and the pessimism removal takes back 46.4 ps of it. No hold buffer sits on the
hop. The slack is thus the clock-to-QN delay of the launching flop (47.6 ps, SDFHx1
in SLVT), less the 10 ps hold uncertainty and the capturing flop's hold time of
9.2 ps. The lines below are from ``timing/func/SS/hold.rpt``.

.. code-block:: text

   0.0006    0.2687 ^ u_lane_1.g_parameter[9].value[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   0.0476    0.3163 v u_lane_1.g_parameter[9].value[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
   0.0001    0.3163 v u_lane_1.g_parameter[9].value[11]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
   0.0008    0.3153 ^ u_lane_1.g_parameter[9].value[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.0100    0.3253   clock uncertainty
  -0.0464    0.2789   clock reconvergence pessimism
   0.0092    0.2881   library hold time
             0.0282   slack (MET)

The worst path at FF, from ``u_lane_0.u_coordinate_generator.slope_product_y[7]``
to ``slope_square_sum[9]``, is of the same kind, on a leaf of lane 0's gated tree.
Its clock-to-QN delay is 27.7 ps, against 10 ps of uncertainty, 8.3 ps of hold
time and 0.4 ps of skew left after the pessimism removal (26.3 ps).

Hold at SS exceeds hold at FF because the limiting paths have no data delay beyond
the launching flop. Its clock-to-QN delay falls from about 48 ps at SS to about
27 ps at FF, while the uncertainty stays at 10 ps and the hold time falls by only
2 to 3 ps. A hop on one leaf therefore keeps about 28 ps at SS and 9 to 10 ps at
FF. Hold is repaired at FF alone (the flow's margin is 10 ps and the ECO's is
5 ps), and nothing in that repair aims at SS. The order within a corner turns on
a picosecond or two of clock-to-QN delay and hold time, so the hop of
``g_parameter[9]`` is first at SS and fifth at FF.

The other kinds of path stand well clear. In ``pclk`` the worst are scan hops of
the APB clock, ``u_apb_reset_sync.reset_timed`` to
``u_apb_bridge.pwdata_port[22]`` at +56.3 ps at SS and
``u_apb_bridge.held_strobe[1]`` to ``u_apb_bridge.prdata[16]`` at +16.5 ps at FF.
The worst functional path between registers reads +42.4 ps at SS
(``u_lane_0.u_shading_gain.sample_1[1][2]`` to ``g_path[1].sample_2[2]``) and
+16.7 ps at FF (``u_lane_1.u_tile_writer.luma_previous[12]`` to
``g_luma_entry[0].data[12]``). The worst input path reads +52.5 ps at SS
(``m_axis_tready`` to ``u_output_stream.output_word[16]``) and +18.6 ps at FF
(``s1_axis_tdata[96]`` to ``source_1_data[96]``). The worst output is
``scan_out[11]``, at +100.0 and +51.2 ps. The asynchronous group is timed in
``shift`` only, because ``func`` has no hold check from ``core_rst_n`` or
``presetn``. Its worst is the removal check of ``u_apb_reset_sync.stage_1`` from
``presetn``, +73.5 ps at SS and +27.1 ps at FF. The path delay group has no hold
path, since every ``set_max_delay`` of the constraints comes with a
``set_false_path -hold`` on the same paths. The FF figure into the SRAM pins (+15.3 ps, ``ce_in`` of
``u_lane_1.u_luma_bank_2``) rests on the typical-only SRAM view and is an estimate.

5.2 Hold at SS from release 1.0 to release 1.1
-----------------------------------------------

The sign-off folders of the releases are not kept, so the slack group was run
again in the history work tree of each release with that release's configuration,
with ``-j 4`` and into ``build/slack_trace``. For release 1.0 (commit ``e2f4b9d``)
``signoff/zcr.toml`` judged ``6_final.def`` (digest ``53898e2a``) and passed 45 of
45 items in 516 s. For release 1.1 (commit ``980fcde``) ``signoff/zcr_eco.toml``
judged ``8_framing.def`` (digest ``bff4ddda``) and passed 45 of 45 items in 531 s.
They give hold +15.8 ps at SS and +3.4 ps at FF for release 1.0, and +25.4 ps and
+3.4 ps for release 1.1, as runs 011 and 012 recorded. The +3.7 ps of runs 004
and 005 belongs to an earlier layout. The paths that were worst at SS in release
1.0 are listed below with their slacks in both releases.

======  ======  ======  ======  ============  =======================================================
1.0 SS  1.1 SS  1.0 FF  1.1 FF  Hold buffer   Path (launch, then capture)
======  ======  ======  ======  ============  =======================================================
+15.8   +45.2   +6.3    +19.3   ``hold9150``  ``u_lane_1.u_window_reader.chroma_stage_odd[4]``
                                              ``u_lane_1.u_window_reader.g_chroma_held[7].word[107]``
+17.6   +45.1   +10.9   +24.0   ``hold9167``  ``u_lane_0.u_window_reader.chroma_phase_x[0]``
                                              ``u_lane_0.u_window_reader.g_luma_held[2].word[0]``
+20.8   +51.0   +10.7   +24.2   ``hold9148``  ``source_1_data[101]``
                                              ``u_lane_1.u_tile_writer.g_chroma_entry[0].data[25]``
+21.0   +47.3   +12.4   +25.1   ``hold9168``  ``u_lane_1.u_shading_gain.sample_1[0][5]``
                                              ``u_lane_1.u_window_reader.g_chroma_held[5].word[58]``
+25.4   +25.4   +3.4    +3.4    none          ``pwdata[1]`` (port)
                                              ``u_apb_bridge.pwdata_port[1]`` (D pin)
+28.8   +28.8   +10.3   +10.3   none          ``u_lane_0.u_coordinate_generator.r2n_2[8]``
                                              ``u_lane_0.u_coordinate_generator.r2n_2[4]``
======  ======  ======  ======  ============  =======================================================

In release 1.0 the worst path at SS was a scan hop across gated trees.
``chroma_stage_odd[4]`` sits on leaf ``clkbuf_leaf_131__018723_`` of lane 1's
gated tree, and the held word on leaf ``clkbuf_leaf_0__018736_`` behind its own
gate ``u_lane_1.u_window_reader.g_chroma_held[7].u_gate``, one level below the
lane's gate. The two branches part after ``clkbuf_0__018723_``. The capture edge
arrived 56.7 ps after the launch edge and the pessimism removal took back only
24.0 ps, so 32.7 ps of skew stood against a bare hop of 68.7 ps, with 10 ps of
uncertainty and 10.2 ps of hold time. The next three hops are of the same kind,
from a lane's gated tree or from the free tree into the tree of a held word or of
a tile writer entry, with 21.9 to 49.9 ps of skew at SS. That skew shrinks with the
tree's delay at FF (12.2 ps on the first hop), where these hops read +6.3 to
+12.4 ps.

The chains were not stitched again for release 1.1. Of the 38 SI pins whose
driver changed between the two netlists, 14 take the ECO's new registers, each
spliced in ahead of a neighbour, and 24 take a hold buffer on an existing hop. The
patch had left hold at -16.48 ps at FF on ``source_1_last``, and the ECO's repair
round (``repair_timing -hold``) inserted 31 hold buffers, ``hold9144`` to
``hold9174``. Seven of them serve D pins, those of the new tlast port registers
``source_0_last`` and ``source_1_last``, of ``g_fifo_entry[2].beat[85]`` and
``g_fifo_entry[3].beat[85]`` in lane 1's tile writer and of ``next_width[4]`` in
lane 1's window reader. The other 24 serve scan hops. Of the 27 existing endpoints
that gained a buffer, 16 lie in lane 1's tile writer and window reader, six of
them fed by the port registers ``source_1_data``. The four worst hops at SS are
among them, each behind one BUFx2 (RVT) that adds 29.5 to 37.9 ps at SS, and they
now read +45.1 to +51.0 ps. The round chose its endpoints by the ECO's own timer
at FF. Sign-off had read them at +5.2 to +20.0 ps at FF in release 1.0, while
other hops at +9.7 to +10.0 ps were left without a buffer.

With those four padded, the worst path of release 1.1 at SS is ``pwdata[1]`` into
``u_apb_bridge.pwdata_port[1]`` in ``pclk`` at +25.4 ps, already the fifth path of
release 1.0 at the same slack. Its input delay of 0 refers to the ``pclk`` pin of
``u_apb_bridge.u_apb_sync.stage_1[1]`` (150.6 ps at SS). The port and its input
buffer ``input319`` add 60.0 ps, and the capturing flop's leaf
``clkbuf_leaf_0_pclk`` is reached 23.2 ps later, with no pessimism to remove. The
ECO's round left this path as it was, and it is also the worst at FF in both
releases (+3.4 ps). The worst ``core_clk`` path of release 1.1 at SS is the hop on
one leaf from ``u_lane_0.u_coordinate_generator.r2n_2[8]`` to ``r2n_2[4]``
(+28.8 ps), unchanged. The move from +15.8 to +25.4 ps is therefore the ECO's
hold round, and not a change of the chains or of the clock tree.

In the grade the chains were stitched afresh on its own placement. The four
endpoints above take their scan data from other flops and read +44.6 to +76.6 ps
at SS, and ``pwdata[1]`` reads +188.0 ps at SS and +80.3 ps at FF.

5.3 Not checked
---------------

The slacks of release 1.1 on the four padded hops, with the buffer delays, come
from the slack group's own timing script run again on that run's layout,
parasitics and constraints with ``report_checks`` on those endpoints. Their slacks
equal the group's figures, but that session is not a sign-off run. The FF figures
of the ECO's own timer, which chose the padded endpoints, were not kept, so that
choice was not traced endpoint by endpoint. TT was not examined beyond its worst
figure, and the increase of ``pwdata[1]`` in the grade was not traced.

6. Not checked
==============

The path classes are one script's reading of the worst path of each endpoint;
the order of the classes is a judgement, and the per-class flags of its table
allow another. Registers were not part of the SLVT trial. Hold was not classed.
No RTL change was tried, since none was called for.
