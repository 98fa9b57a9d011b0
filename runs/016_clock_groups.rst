..
   ----------------------------------------------------------------------
   016_clock_groups.rst
   core_clk tree of release 1.2 by group
   ----------------------------------------------------------------------

=====================================
Run 016: the core_clk tree by group
=====================================

1. Run
======

The ``core_clk`` tree has three kinds of branch. The free tree clocks every
register whose clock passes no lane gate, the parameter banks and the register
file behind their own gates included. Each lane gate (``u_lane_N.u_lane_gate.u_cell``,
``ICGx1``) drives its lane's gated tree, and each lane's five SRAM clock pins hang
on that tree after it is built. ``scripts/clock_groups.tcl`` (commit 194cfa9)
walks the tree from the port by query, puts every sink into one of these groups,
and reports each group's arrivals, the arrivals where the groups part and the
skew between groups. It fails on a sink that fits no group, an empty group and
an input that does not load. ``make clock-groups-bad`` runs it on a small
netlist and its faults, and each case failed with its message:

.. code-block:: text

   == clock_groups_sram
   FAIL clock_groups: sink u_lane_1.u_luma_bank_0.u_macro/clk fits no group: an SRAM clock pin on the free tree
   == clock_groups_empty
   FAIL clock_groups: group lane_1 has no sink
   == clock_groups_clock
   FAIL clock_groups: no clock core_clk in tests/cases/clock_groups/no_core_clk.sdc

Release 1.2 was measured on the layout that sign-off judged (``7_eco.def``, digest
``12da6106``, its netlist and sign-off's extraction of it), with
``constraints/zcr_func.sdc`` and the platform's Liberty of each corner, in three
single-thread timer sessions (2 min 25 s):

.. code-block:: text

   make -j 3 clock-groups CLOCK_GROUPS_NETLIST=.../7_eco.v \
       CLOCK_GROUPS_SPEF_DIR=.../parasitics CLOCK_GROUPS_OUTPUT=build/clock_groups/rel12
   RESULT PASS clock_groups: 17233 core_clk sinks at SS in 5 groups, register spread 51.3 ps
   RESULT PASS clock_groups: 17233 core_clk sinks at TT in 5 groups, register spread 36.3 ps
   RESULT PASS clock_groups: 17233 core_clk sinks at FF in 5 groups, register spread 29.8 ps

An arrival here is the middle of the early and the late arrival with the SDC's
derates. That is how sign-off takes a register's latency. The script's arrivals
at the 17,223 register clock pins equal the per-register latencies of the sign-off
run of this layout within 0.05 ps at SS, TT and FF. Their spread at SS is
sign-off's ``clock_skew_ns`` (0.051317 ns) and their mean its
``clock_latency_ns`` (0.3104 ns). The report holds no item that explains the
skew figure, so its definition was found by this match. It covers the register
clock pins only, not the SRAM clock pins.

The compact derivative's first layout after its ECO (``7_eco.def``, digest
``c9b9b261``) was measured the same way with ``make -j 3 clock-groups
PRODUCT=zcr_compact``, on the extraction of its own sign-off run. That run
reported a skew of 45.5 ps and a mean arrival of 302.0 ps, the script's figures.

2. Groups
=========

The groups of release 1.2 at each corner are listed below. Levels count the
buffers from the port, the two trunk buffers included and the gates not. The
SRAM figures rest on the typical-only SRAM view (its clock pin load) and are
estimates.

At SS:

=========  ======  =====  =====  =====  ======  ======
Group      Sinks   Min    Mean   Max    Spread  Levels
=========  ======  =====  =====  =====  ======  ======
Free       2,555   281.3  310.6  324.8  43.5    8-11
Lane 0     7,334   285.7  304.6  316.5  30.7    7-8
Lane 1     7,334   301.2  316.0  332.6  31.4    6-7
SRAM 0     5       239.2  242.0  244.9  5.7     6
SRAM 1     5       252.7  265.6  272.1  19.4    6
Registers  17,223  281.3  310.4  332.6  51.3    6-11
=========  ======  =====  =====  =====  ======  ======

At TT:

=========  ======  =====  =====  =====  ======  ======
Group      Sinks   Min    Mean   Max    Spread  Levels
=========  ======  =====  =====  =====  ======  ======
Free       2,555   207.4  229.8  241.4  34.0    8-11
Lane 0     7,334   211.2  223.9  234.1  22.9    7-8
Lane 1     7,334   220.1  231.6  243.7  23.6    6-7
SRAM 0     5       174.8  177.5  180.3  5.5     6
SRAM 1     5       187.4  197.6  202.6  15.3    6
Registers  17,223  207.4  228.1  243.7  36.3    6-11
=========  ======  =====  =====  =====  ======  ======

At FF:

=========  ======  =====  =====  =====  ======  ======
Group      Sinks   Min    Mean   Max    Spread  Levels
=========  ======  =====  =====  =====  ======  ======
Free       2,555   164.6  183.4  194.4  29.8    8-11
Lane 0     7,334   169.1  178.1  187.4  18.4    7-8
Lane 1     7,334   174.0  184.2  193.9  19.9    6-7
SRAM 0     5       138.0  140.8  143.7  5.7     6
SRAM 1     5       150.4  159.2  163.6  13.2    6
Registers  17,223  164.6  181.5  194.4  29.8    6-11
=========  ======  =====  =====  =====  ======  ======

All figures are in ps. Every group alone spreads about 30 ps or more at SS, so
the builder's target of 30 ps (``-max_skew 30``) is not met within any one group.
Each SRAM group is ahead of its lane's mean by 62.6 and 50.4 ps at SS and by 37.3
and 25.0 ps at FF. That is the advance against the whole lane, not against the
registers that feed each bank (plan section 15.3), and it is an estimate.

3. Where the groups part
========================

``core_clk`` enters at (225.7, 116.4) um. A ``BUFx6f`` below the port drives a
58.7 um net down to one ``BUFx24`` at the die centre (218.3, 62.0), whose output
net (247.2 um routed) feeds both lane gates and the free tree's two first
buffers. Every group therefore parts at that buffer's output, two levels below
the port. The arrivals there are listed below.

=============================  =====  =====  =====
Point, middle arrival in ps    SS     TT     FF
=============================  =====  =====  =====
Below the port (``BUFx6f``)    28.1   19.3   14.3
Central trunk buffer output    65.0   47.1   37.1
Lane 0 gate input              78.4   60.4   50.4
Lane 1 gate input              79.5   61.5   51.5
Lane 0 gate output             110.6  82.9   66.6
Lane 1 gate output             118.6  88.7   71.2
Lane 0 registers, mean         304.6  223.9  178.1
Lane 1 registers, mean         316.0  231.6  184.2
=============================  =====  =====  =====

The trunk is even. The two gate inputs lie 1.1 ps apart at every corner, and the
wire after the central buffer costs 13.3 to 14.5 ps whatever the corner. Lane 1
is later than lane 0 by 11.4 ps at SS, 7.7 ps at TT and 6.1 ps at FF. At SS that
is 1.1 ps of trunk, 6.9 ps in the gate and 3.4 ps in the tree below it. The gate
difference comes from the first buffer that each ``ICGx1`` drives: a ``BUFx12f``
in lane 1, with a slew of 41.2 ps at the gate output at SS, and a ``BUFx6f`` in
lane 0, with 25.1 ps.

The lane gates do not stand where the flow put them. ``flow/clock_tree.tcl``
placed them in the lane columns at (185.1, 58.2) and (266.3, 58.2) um, 40.5 um
either side of the centre line. After the clock tree stage they stand at (105.7,
60.9) and (332.3, 60.9), at the median x of their lanes' registers (112.5 and
337.4 um). Lane 1's registers nearest the centre, its coordinate generator, are
then reached over a 260.9 um net from the gate back towards the centre and a
168.3 um net below it. The latest register of the design sits there, 833 um of
clock wire from the port, against 585 um to the earliest. The derivative's first
layout shows the same move, from (148.9, 58.2) and (211.3, 58.2) to (88.6, 60.6)
and (272.2, 59.8), its lanes' register medians being 86.5 and 272.5 um.

4. The skew of 51.3 ps
======================

The earliest register at SS is ``u_lane_1.g_parameter[12].value[4]`` (281.3 ps),
on the free tree behind its parameter bank's own gate, and the latest is
``u_lane_1.u_coordinate_generator.r2_1[40]`` (332.6 ps) in lane 1. The 51.3 ps
splits as listed below, together with the same split at the other corners.

=============================================  =====  =====  =====
Part, ps                                       SS     TT     FF
=============================================  =====  =====  =====
Free tree mean less its earliest register      29.3   22.4   18.8
Lane 1 meanless    free   tree   mean   5.4     1.8     -
Latest register less its group's mean          16.6   12.1   11.0
Register spread, sign-off's skew               51.3   36.3   29.8
=============================================  =====  =====  =====

At FF the latest register is ``u_apb_bridge.held_read_data[2]`` on the free tree,
so the whole 29.8 ps lies in the free tree. Along the tree, the two extreme
registers share the port and the two trunk buffers (65.0 ps at SS). Below that,
the latest takes 14.5 ps of trunk wire, 39.1 ps in lane 1's gate and 214.0 ps in
five buffers of lane 1's tree, 267.6 ps in all. The earliest takes 10.9 ps of
wire, 154.3 ps in six buffers of the free tree, 29.1 ps to the output of its
bank's gate and 22.0 ps in one buffer, 216.3 ps in all.

The early tail of the free tree is the lanes' parameter banks, 466 registers
behind their own gates near the centre, at 301.3 ps on average against the free
tree's 310.6 ps. The free tree without them spreads 34.5 ps.

Most of the skew is spread within the groups, not between them. The figures
below shift measured arrivals only. They are not layouts.

=====================================================  =====  =====  =====
Register spread, ps                                    SS     TT     FF
=====================================================  =====  =====  =====
Measured                                               51.3   36.3   29.8
Lane 1 moved to lane 0's mean                          43.5   34.0   29.8
Every group moved to the common mean                   45.9   34.6   29.8
Parameter banks left out, lane 1 at lane 0's mean      39.1   30.2   26.5
=====================================================  =====  =====  =====

The tree builder's own figures for the same layout agree (flow log of the clock
tree stage). It gave 17.9 ps of skew on placement estimates, 72.4 ps on global
routes and 55.5 ps after its repair, and warned that this is over ``-max_skew``.

5. Hold at FF across groups
===========================

Sign-off's slack group on the layout before the hold ECO (``6_final.def``, the
run quoted in the record of the grade, section 3) failed hold at FF on two
endpoints. Both are scan hops between groups, one from the free tree into lane 1
and one from lane 0 into the free tree:

.. code-block:: text

   slack min hold -0.005115 u_lane_1.u_coordinate_generator.square_low_y[17]$_DFF_P_/SI
                            u_lane_1.parameter_data[16]$_DFF_P_/QN
   slack min hold -0.000628 u_register_file.g_lane[1].g_register[11].g_byte[1].bits[12]$_SDFF_PP0_/SI
                            u_lane_0.u_shading_gain.gain_carry_1[0][12]$_DFF_P_/QN

The endpoints at FF are counted below by the groups of their worst hold path.
The ECO changed no clock arrival. Sign-off's register latencies before and after
it differ by at most 0.07 ps at SS and 0.04 ps at FF.

===========  ========================================  =========================
Slack at FF  Before the ECO                            After the ECO
===========  ========================================  =========================
Below 0      free to lane 1: 1, lane 0 to free: 1      none
Below 5      free to lane 1: 4, lane 0 to free: 1,     none
             within a group: 1
Below 10     free to lane 1: 8, lane 0 to free: 2,     within a group: 2
             lane 0 to lane 1: 1, within a group: 11
Below 15     free to lane 1: 18, lane 0 to free: 5,    within a group: 341
             lane 0 to lane 1: 4, port: 1,
             within a group: 399
===========  ========================================  =========================

A hop between groups shares only the trunk with its capture, so the pessimism
removal gives back the derate of the trunk and no more. On the worst hop the
capture edge arrives late at 202.3 ps on lane 1's leaf and the launch edge early
at 161.7 ps on a free-tree leaf. The removal gives back 5.1 ps, where a hop on one
leaf gets back about 26 ps (record of the grade, section 5.1). Of the 35.5 ps
left, 14.2 ps is the difference of the middle arrivals and 21.3 ps the derated
spread of the two branches below the trunk. The launching RVT flop's
clock-to-QN of 44.8 ps and 0.6 ps of wire then fell short of 35.5 ps, 10 ps of
uncertainty and 5.0 ps of hold time by 5.1 ps. The two flops stand 7.6 um apart
at x 242 um, where lane 1's parameter registers and its coordinate generator
share the rows near the centre, so the chains stitched by location hop between
them.

After the ECO, 180 endpoints still have a scan hop between groups as their worst
hold path at FF, each with at least 15 ps. Of these, 36 run from the free tree
into lane 1, 49 into lane 0, 47 from lane 0 into the free tree, 37 from lane 1,
and 11 between the lanes.

The direction of the misses follows the group means. In the derivative's first
layout the free tree is the late group (section 6). Before its ECO (its
``6_final.v`` with the flow's extraction, one timer session at FF, worst -6.06 ps
against the flow's -6.05 ps), every one of its four failing endpoints is a hop
from a lane into the free tree, and 20 of its 24 endpoints below 10 ps.

6. The derivative's first layout
================================

The derivative's groups are listed below at SS and FF (ps).

=========  =====  =====  =====  ======  =====  =====  =====  ======
Group      Min    Mean   Max    Spread  Min    Mean   Max    Spread
           SS                           FF
=========  =====  =====  =====  ======  =====  =====  =====  ======
Free       298.5  316.4  328.2  29.7    175.1  185.0  196.2  21.1
Lane 0     282.7  297.9  310.4  27.7    164.0  173.9  182.6  18.6
Lane 1     289.1  301.1  315.0  25.9    164.2  174.1  185.4  21.2
Registers  282.7  302.0  328.2  45.5    164.0  175.7  196.2  32.1
=========  =====  =====  =====  ======  =====  =====  =====  ======

Each group alone spreads less than in release 1.2, but the free tree is now
15.3 to 18.5 ps later than the lanes at SS and 11 ps at FF. The register spread
runs from lane 0's earliest to the register file's latest. With the free tree
moved to the lanes' mean the spread would be 33.4 ps at SS, 23.9 ps at TT and
21.4 ps at FF (shifted arrivals, not a layout). The builder again put unequal
buffers behind the lane gates, a ``BUFx16f`` in lane 0 and a ``BUFx6f`` in lane
1, and lane 0's gate is the slower one by 6.7 ps at SS. The tree below made up
for it, and the lanes' means lie 3.3 ps apart.

7. Plan for the derivative's tree
=================================

The derivative keeps the netlist, the root at the north centre and the bank row,
with its lane columns 31.2 um either side of the centre line instead of 40.5 um.
The measurements above support the points listed below.

===============================  ===========================================  ==========================================
Point                            Measured                                     Expected effect
===============================  ===========================================  ==========================================
Keep the trunk: one buffer       Gate inputs 1.1 ps apart at every corner     None on the skew between the lanes,
below the port, one central      (release 1.2), 1.9 ps at SS (derivative)     which the trunk does not cause
buffer for both lane gates and
the free tree's first buffers
Keep the SRAM pins off the tree  Banks 50 to 63 ps ahead of their lane's      Hold into the banks as in release 1.2
and hung back on their lane      mean at SS, 25 to 37 ps at FF (estimates)
Balance the free tree against    Group means up to 11.4 ps apart (release     Derivative's spread 45.5 to about 33 ps
the gated trees: after the tree  1.2) and 18.5 ps (derivative) at SS; the     at SS and 32.1 to about 21 ps at FF; the
is built, pad the early groups   FF hold misses ran from the early group      lane-to-free hops lose the 11 ps mean
at their root until the group    into the late one in both layouts            offset at FF, while the 21 ps of derated
means agree within a few ps                                                   spread below the trunk stays
Same first buffer behind both    The gate with the larger load is 6.9 ps      Lane offset no longer left to the
lane gates, placed with them     (release 1.2) and 6.7 ps (derivative)        builder, at most 7 ps at SS
and kept                         slower at SS
Lane gates where the plan puts   Both products' gates were moved to their     Plan and layout agree; the effect on the
them, fixed, and checked after   lanes' register medians during the clock     skew was not measured
the tree; or the plan says the   tree stage
median
Keep ``-max_skew 30`` as the     After its repair the builder estimated       A figure that a layout can be held to
builder's bound, and judge the   55.5 ps (release 1.2) and 66.1 ps            with ``make clock-groups``
tree by groups: means within a   (derivative); every group alone spreads
few ps, each group's spread      26 to 44 ps at SS
Scan hops between groups         180 such endpoints in each layout after      Each hop kept within a group needs no
                                 its ECO                                      hold buffer for the trunk's missing
                                                                              pessimism removal; not measured
===============================  ===========================================  ==========================================

The pad of the early groups is the point that the measurements support best.
In the derivative it moves a whole group, so the shifted arrivals of section 6
apply to first order. Each picosecond of pad adds about 0.1 ps to the derated
spread of the padded branch.

8. The derivative with the pad
==============================

Of the points of section 7 the pad was taken. The flow could not size it at the
tree stage, whose estimate ranked the groups the other way (run 015, section 4),
so it is a setting of the derivative: one ``BUFx4f`` ahead of each lane gate's
clock input, beside the gate (``CLOCK_LANE_PAD`` in ``flow/zcr_compact.mk``). The
other points were not taken: the trunk, the SRAM branches and the builder's bound
are unchanged, and the lane gates still move to their lanes' register medians.
The padded layout (digest ``417375b2``) was measured on the extraction of its
sign-off run of record (run 015) with ``make -j 3 clock-groups
PRODUCT=zcr_compact``:

.. code-block:: text

   RESULT PASS clock_groups: 17233 core_clk sinks at SS in 5 groups, register spread 33.0 ps
   RESULT PASS clock_groups: 17233 core_clk sinks at TT in 5 groups, register spread 23.8 ps
   RESULT PASS clock_groups: 17233 core_clk sinks at FF in 5 groups, register spread 22.2 ps

Its groups are listed below at SS and FF (ps).

=========  =====  =====  =====  ======  =====  =====  =====  ======
Group      Min    Mean   Max    Spread  Min    Mean   Max    Spread
           SS                           FF
=========  =====  =====  =====  ======  =====  =====  =====  ======
Free       297.9  315.6  327.0  29.1    174.7  184.5  195.5  20.8
Lane 0     298.7  314.6  323.7  25.0    173.3  183.4  191.4  18.1
Lane 1     307.0  318.0  330.9  23.9    174.0  183.7  194.0  20.0
SRAM 0     252.6  267.2  279.6  27.0    149.0  156.7  165.9  16.9
SRAM 1     251.2  261.2  284.8  33.5    145.4  152.0  166.6  21.2
Registers  297.9  316.2  330.9  33.0    173.3  183.7  195.5  22.2
=========  =====  =====  =====  ======  =====  =====  =====  ======

The pad itself takes 25.6 and 25.1 ps at SS from its input to the lane gate's
clock pin, and the group means now lie within 3.4 ps at SS and 1.1 ps at FF. The
spread came down to the 33 ps that the shifted arrivals of section 6 predicted.
Sign-off's hold at FF, +7.9 ps, is now set by a scan hop from lane 0's coordinate
generator into a parameter register of the free tree, and by the chip enable of
lane 0's luma bank 1, while the ECO found no hold miss to repair. The SRAM pins
moved with their lanes, 47.4 and 56.8 ps ahead of their lane's mean at SS (62.6
and 50.4 ps in release 1.2), and the worst macro input holds by +8.5 ps at FF
(estimates on the typical-only view).

9. Not checked
==============

Which step of the clock tree stage moved the lane gates was not traced, and
whether a fixed placement holds them there was not tried. The shifted spreads
of sections 4 and 6 move measured arrivals and ignore the loads that a pad or a
moved gate would change. ``pclk`` and the ``shift`` mode were not measured, since
sign-off gives ``shift`` the same arrivals. The derivative's hold before its ECO
comes from the flow's extraction, not sign-off's. The script assumes a flat
netlist and no inverter above a lane gate. A sink behind two lane gates and an
inverting tree were not given a failing case. The SRAM figures rest on the
typical-only SRAM view and are estimates.
