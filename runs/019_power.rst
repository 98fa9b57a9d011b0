..
   ----------------------------------------------------------------------
   019_power.rst
   Bank clock gates, power at the workload of both products
   ----------------------------------------------------------------------

=================================
Run 019: bank clock gates
=================================

1. Baseline
===========

``make power-split`` summed sign-off's instance table of release 1.3's layouts by
cell class. Of the 71.50 mW at the workload, 30 mW is the macro allowance, and
the SRAM clock pins drew 20.13 mW of the remaining 41.50 mW, every bank of a
running lane being clocked in every cycle of its lane (plan section 17.1). The
bank access monitor counted each bank's reads and writes in the workload, 3.2 to
10.4% of its 20,212 cycles (plan section 17.2). A gate per bank on its
chip-enable flop was expected to save 18.49 mW, for about 53.1 mW at the
workload. Every power and drop figure below rests on the SRAM's typical-only
view and is an estimate.

2. Tree stage
=============

The gates were judged at the tree stage of the main line, on global routes after
the flow's repair, against release 1.3's tree stage. A bank's advance is the mean
arrival of the registers that feed it less its clock pin's arrival, at SS.

====  ==================================  =============  ============  =========
No.   Arrangement                         Advance, ps    Hold ends,    Setup, ps
                                                         buffers
====  ==================================  =============  ============  =========
0     Release 1.3, no bank gates          64.8 to 82.2   543, 1,805    +13.2
1     ``ICGx1`` and pin ``BUFx12f``,      49.5 to 66.6   not repaired
      lane tree
2     The same on the free tree, tap by   51.3 to 116.4  1,516, 5,840  -62.8
      a fixed estimate
3     Free tree, taps that feed only      18.5 to 134.8  1,046, 4,096  -17.2
      buffers
4     Free tree, estimate corrected by    41.5 to 145.1  883, 3,735    +20.1
      each timed branch
5     Free tree's root with pads          62.3 to 96.6   1,170, 4,148  -55.2
6     ``ICGx8DC`` beside the pin, lane    70.7 to 95.2   611, 1,834    +20.3
      tree, pads where early
====  ==================================  =============  ============  =========

The first arrangement showed the review's case (design review row 48): the gate
and the pin buffer cost 73 ps, and even the first net of the lane's tree left the
pin short of the advance. Taking the gates to the ungated clock gave early taps,
but the free tree's upper nets lie at the die's centre, and a branch from there
runs up to 200 um to a bank. Its delay could not be estimated within 40 ps, and
the nets next to the lane gates, which a first search picked, delayed a whole
lane. Pads at the root put every advance within 62.3 to 96.6 ps, and the repair
still put 724 buffers ahead of macro inputs, against 32 in release 1.3: the branch
then leaves the tree at its root, so nearly all of the register's and the macro's
clock paths are derated apart. The last arrangement keeps the lane's tree as the
common path, drops the pin buffer by driving the pin from the kit's strongest
gate (an edge of 41 ps at SS), and adds a pad buffer where a tap comes early. Its
hold repair matched release 1.3's, and it went on to routing.

3. Layouts
==========

Both products were laid out from the new netlist (synthesis 74,716 cells, 206
clock gates). The routed-database ECO found 8 hold endpoints on the main line
and 2 on the derivative, and added 256 and 211 hold buffers; setup needed
nothing. The flow read +4.2 ps of setup on the main line after the ECO and +20.7
ps on the derivative.

4. Sign-off
===========

The whole sign-off of each layout ran with ``--record`` and gave SIGNOFF PASS,
every own check passing.

=================================  ==================  ==================  ==================
Figure                             ``zcr``             ``zcr_compact``     Release 1.3
                                                                           (zcr, zcr_compact)
=================================  ==================  ==================  ==================
Power at the workload (E)          53.05 mW            53.03 mW            71.50, 71.50 mW
SRAM clock pins (E)                1.65 mW             1.65 mW             20.13, 20.13 mW
Static IR drop, worse rail (E)     1.74% (12.2 mV)     1.75% (12.3 mV)     2.22%, 2.13%
Setup WNS, ``func`` SS (E)         +16.9 ps            +23.0 ps            +25.1, +27.7 ps
Setup WNS, ``func`` TT, FF (E)     +135.7, +194.9 ps   +136.0, +197.7 ps
Hold WNS, FF, SS, TT (E)           +9.4, +27.9,        +9.8, +28.0,        +9.3, +7.9 ps (FF)
                                   +15.9 ps            +16.0 ps
Setup WNS, ``shift`` SS            +628.9 ps           +607.4 ps           +556.6, +614.9 ps
Bank gate enables, setup SS,       +383.3, +117.9 ps
hold FF
``core_clk`` skew, port skew       50.2, 33.4 ps       61.9, 37.1 ps       51.3, 29.0 /
                                                                           33.0, 18.3 ps
Mean ``core_clk`` arrival at SS    330.9 ps            349.3 ps            310.4, 316.2 ps
Synthesized, placed cells          74,716, 84,034      74,716, 83,686      74,633, 84,527 /
                                                                           83,581
SLVT cells                         12.35%              11.41%              13.17%, 13.81%
Grid, M6 and M7 tracks             20.67%, 24.42%      20.67%, 24.55%      unchanged
Starting, final utilization        51.04%, 55.74%      64.14%, 69.99%      50.98 / 64.06,
                                                                           55.77 / 69.88%
Coverage, lines and branches       99.3%, 98.4%        99.3%, 98.4%        unchanged
Mutants, all and control           30 of 30, 17 of 20  30 of 30, 17 of 20  unchanged
DRC, LVS                           0, clean            0, clean            0, clean
=================================  ==================  ==================  ==================

Figures marked E rest on the SRAM's typical-only view. The power is 18.45 mW below
release 1.3's on the main line, against the 18.49 mW expected of the bank clock
pins, and matches plan section 17.3's 53.1 mW; the gates, pads and branches cost
less than the pins' saving was rounded to. Each bank's clock pin drew what its
counted accesses give (lane 0's luma bank 0: 0.106 mW for 689 edges). The setup
slack of the main line fell from +25.1 to +16.9 ps, on an input port path
(``s0_axis_tdata`` to its register on the free tree), and that of the derivative
from +27.7 to +23.0 ps. Hold at FF is unchanged at the flow's 10 ps margin, on scan
hops inside the lanes. The worst macro input holds by +20.2 ps at FF on the main
line, and the worst bank gate enable by +383.3 ps of setup at SS and +117.9 ps of
hold at FF.

5. Clock groups
===============

``make clock-groups`` measured the main line's groups on the signed-off layout
(means at SS, spread in parentheses): free tree 315.8 ps (32.4), lane 0 333.0 ps
(26.4), lane 1 334.2 ps (36.3), lane 0's banks 273.4 ps (27.2), lane 1's banks
278.4 ps (15.4). The lanes are 17 to 18 ps later than the free tree, the other
way from the derivative of run 016, where a pad made the lanes later. No pad or
rebalance was made on the main line: a pad would only delay the lanes further,
the worst setup path is an input port path on the free tree, and the worst hold
paths are scan hops inside a lane that the ECO holds at its margin.

6. Looked at and left
=====================

The flops (9.90 mW) and the tree (4.85 mW) were measured by unit and left as they
are, for the reasons of plan section 17.5: the flops that draw most are pipeline
registers that load in every running cycle, the grouped registers are gated
already, and the tree's wires, which draw 3.08 mW, run only with their lanes.
