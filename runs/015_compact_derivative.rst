..
   ----------------------------------------------------------------------
   015_compact_derivative.rst
   Floorplan and closure of the compact derivative
   ----------------------------------------------------------------------

=================================
Run 015: the compact derivative
=================================

1. Run
======

The compact derivative places the main line's netlist and constraints into a die
of 359.964 by 116.370 um (plan section 16). Its settings are the layer
``flow/zcr_compact.mk`` over the main line's, and ``make TARGET
PRODUCT=zcr_compact`` builds it in ``build/flow_zcr_compact``. The layouts below
were built in the working build at commits 08555d9 (floorplan and first layout)
and cd25c76 (clock pad), on 7 or 8 threads beside other runs. Each was judged at
placement and global route before it was routed, and the last was signed off
whole with ``--record``. The main line was laid out again after each change to a
shared hook and gave release 1.2's digest (``make main-layout``).

2. Floorplan at placement
=========================

The gaps of the bank row were sized from the cells that the release 1.2 layout
placed in each region (``scripts/region_density.py``, plan section 16.3). Before
the derived row was routed, it was placed beside the row that section 9's nominal
widths give when scaled by 0.730, with the same netlist and settings. Both
placements are compared below with the main line's, after detailed placement
with ideal clocks.

==========================  ===========  ===========  ==========
Placement                   Derived row  Scaled row   Main line
==========================  ===========  ===========  ==========
Edge, channel A, channel B  4, 16, 20    14.6, 16.1,  21.7, 23.8,
gaps, um                                 16.0         23.8
Between the chroma banks    108.4        94.9         140.9
Setup WNS, ps               -41.3        -61.2        -23.0
Setup TNS, ps               -68.8        -3,766       -317
Cells at the core edges,    22.8, 21.1   537.4,       106.5, 86.9
um2                                      378.9
Between the chroma banks,   5,369.7      4,775.7      5,581.7
um2                         (59.0%)      (59.9%)      (47.2%)
==========================  ===========  ===========  ==========

The scaled row's edge gaps, 14.6 um wide, drew 916 um2 of cells to the far ends of
paths that start or end between the chroma banks, and its total negative slack
was 55 times the derived row's. The derived row was kept. Its global placement
reached an overflow of 0.099 with a minimum feasible density of 0.578 at the
placement density of 0.70.

3. First layout
===============

The derived row was routed and the ECO run on it (DEF digest ``c9b9b261``). The
clock tree stage gave -227 ps of setup before its repair, and global routing +22.9
ps of setup and +10.1 ps of hold in the flow's timer, with an overflow of 12 on 3
gcell edges (M2, M4 and M6) out of 4.5 million tracks. Detailed routing ended
with no violation. The flow's final report gave +9.3 ps of setup at SS and -6.1 ps
of hold at FF. The ECO inserted 274 hold buffers and resized 65 cells, against
166 in the main line, and its timer took hold at FF to +10.2 ps.

The whole sign-off of that layout failed only ``record``, because no figure of
the derivative had been recorded. Its figures were setup +17.2 ps at SS, hold
+9.9 ps at FF, +27.6 ps at SS and +16.1 ps at TT, a ``core_clk`` skew of 45.5 ps,
IR drop 2.14% at 71.56 mW (both estimates), and 84,224 placed cells. The worst
setup paths ran from the lanes' parameter banks into the coordinate generators
and shading gains (+17.2 to +19.4 ps), and from ``m_axis_tready`` into the output
stream's pointers (+17.9 ps).

4. Clock pad
============

The clock groups of that layout (run 016) showed the lanes' registers clocked
15.3 to 18.5 ps ahead of the free tree's at SS, and all four hold misses at FF
before the ECO ran from a lane into the free tree. A pad on each lane gate's clock
input was tried twice.

First the flow sized the pad itself, after the builder's repair of the tree, on
global routes. It measured the lanes at 376.0 and 371.1 ps and the free tree at
365.7 ps (mean late arrivals at SS), the other way round from the extracted
layout, and so added nothing. The run was stopped there. The flow's estimate at
that stage cannot size the pad.

The pad was then made a setting of the derivative, one ``BUFx4f`` ahead of each
lane gate (``CLOCK_LANE_PAD``), taken from the measured offset. The layout was
built from the tree stage in a folder of its own (``build/flow_compact_pad``) and
then again from the sources in the product's folder, which gave the same DEF
(digest ``417375b2``). The results are listed below.

===============================  ================  ================
Figure                           First layout      Clock pad
===============================  ================  ================
Global route overflow            12                14
Setup WNS at SS, flow final      +9.3 ps           +16.9 ps
Hold WNS at FF, flow final       -6.1 ps           +7.8 ps
ECO                              274 hold buffers  nothing to repair
Setup WNS at SS, sign-off        +17.2 ps          +27.7 ps
Hold WNS at FF, SS, TT,          +9.9, +27.6,      +7.9, +21.9,
sign-off                         +16.1 ps          +15.3 ps
===============================  ================  ================

The pad gained 10.5 ps of setup at SS and removed every hold buffer of the ECO.
It cost 2.0 ps of the hold margin at FF. The worst hold path at FF is now a scan
hop from lane 0's coordinate generator into a parameter register of the free tree
(+7.9 ps), and the next is the chip enable of lane 0's luma bank 1 at the macro's
input (+8.5 ps, an estimate on the typical-only SRAM view). The worst setup path
runs within lane 0's coordinate generator (+27.7 ps).

5. Sign-off of record
=====================

The clock-padded layout was signed off whole with ``make signoff-level
PRODUCT=zcr_compact SIGNOFF_FLAGS=--record`` at commit cd25c76, in 29 min 34 s,
and its 16 figures were committed to ``runs/signoff.csv``. Its lines are listed
below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  macros       7 of 7 items passed, 147 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  crossings    8 of 8 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  slack        45 of 45 items passed, 425 s
   PASS  corners      11 of 11 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 616 s
   PASS  power        4 of 4 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  gatesim      24 of 24 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1572 s
   PASS  constrained  19 of 19 items passed, 1708 s
   PASS  clocks       16 of 16 items passed, 1709 s
   PASS  sdc          21 of 21 items passed, 1709 s
   PASS  rtl          7 of 7 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in plan section 16.7: setup +27.7 ps at SS, hold +7.9 ps at FF,
+21.9 ps at SS and +15.3 ps at TT, shift setup +614.9 ps, skew 33.0 ps, port
skew 18.3 ps, 74,633 synthesized and 83,581 placed cells, IR drop 2.13% at 71.50
mW (both estimates), 99.3% of lines and 98.4% of branches covered, 30 of 30
mutants and 17 of 20 in control logic caught. The own checks passed on the same
layout, as listed below.

.. code-block:: text

   slvt_share     PASS    slvt_pct 13.81 cells 83581
   grid_share     PASS    M6_pct 20.67 M7_pct 24.55
   gds_layers     PASS    M8_shapes 0 M9_shapes 0 V7_shapes 0 V8_shapes 0 V9_shapes 0 Pad_shapes 0
   outline        PASS    core_um 355.644x112.050 aspect 3.174 starting_utilization_pct 64.06 utilization_pct 69.88
   four_state     PASS    core_cycles 20177 pclk_cycles 3510 violations 0
   scan_shift     PASS    chains 16 flops 17344
   power_sources  PASS    signoff/zcr_compact_power_sources.toml matches the straps of build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
   SUMMARY PASS

The ``rtl`` check, which holds the layout's netlist to the RTL register by
register, passed with the note that 1,825 of its 53,468 compare points rest on
20,000 random cycles (``u_blender.chroma_product_high[10]`` and others), 1,826 on
the first layout and 1,827 on release 1.2. Run 017 proves the final netlists of
both products against the RTL with the equivalence checker.

The region densities of the routed layout stayed close to the placed ones: 41.2%
and 51.9% in lane 0's channels, 40.5% and 48.5% in lane 1's, 60.8% between the
chroma banks and 54.1% and 55.2% in the south and north strips.

6. What each change cost and gained
===================================

The decisions of this run are summarized below, each against the layout before
it.

==================================  ===========================  ===========================
Change                              Cost                         Gain
==================================  ===========================  ===========================
Derived bank row, not scaled        none measured                setup TNS at placement
                                                                 -3,766 to -68.8 ps
Placement density 0.70              core edge gaps of 4 um hold  placement overflow 0.099
                                    no more than taps and pad    at a minimum feasible
                                    buffers                      density of 0.578
Pad of one BUFx4f ahead of each     2.0 ps of hold at FF, two    setup +17.2 to +27.7 ps,
lane gate                           cells                        skew 45.5 to 33.0 ps, ECO
                                                                 274 hold buffers to none
==================================  ===========================  ===========================

6. Not checked
==============

The scaled row was placed only, not routed. The pad was tried with one buffer
size; a smaller or larger pad and a pad on the free tree were not tried. The feed
of the derivative's grid from fewer edges than four was not measured. The SRAM
figures rest on the typical-only SRAM view and are estimates.
