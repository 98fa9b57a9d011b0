..
   ----------------------------------------------------------------------
   021_sram64.rst
   Floorplan, grid and closure of the 256x64 derivative
   ----------------------------------------------------------------------

==========================================
Run 021: the derivative on 256x64 SRAMs
==========================================

1. Run
======

The derivative ``zcr_sram64`` builds each of the ten banks from two
``fakeram_256x64`` in the main line's outline (plan section 18). It is synthesized
from its own design description and laid out in ``build/flow_zcr_sram64`` with the
settings layer ``flow/zcr_sram64.mk``. The layouts below were built in the working
build at commits c4b6d60 to 122a643 on 8 threads, beside other runs, and each was
signed off whole or judged by sign-off's power and IR checks with an ``--out`` of
its own. The main line and the compact derivative were laid out again in a
separate work tree after each change to a shared script, and gave b31fb2ad and
7b9d832d each time.

2. Drop trial
=============

Before the layout, ``make drop-trial`` ran sign-off's power and IR checks on
release 1.4's main line layout with 6 mW on each 256x128 macro, so that the bank
columns carried the derivative's 60 mW of allowance. The run was made by hand from
a configuration equal to the target's, before the target was written.

=====================  =====================  =====================
Figure                 Main line, 3 mW        Trial, 6 mW
=====================  =====================  =====================
Power at the workload  53.05 mW               83.05 mW
Macro power            33.0 mW                63.00 mW
Drop, each rail        1.74%                  2.524% (17.67 mV)
=====================  =====================  =====================

Scaled by 66.0 / 63.0 for the derivative's macro current, the trial gave 2.65%, and
the main line's grid was kept (plan section 18.6).

3. Synthesis and placement
==========================

Synthesis wrote 74,450 cells and 17,351 registers (sign-off counts 74,430 cells)
in 19 s, against 74,716 cells in the main line, and estimated the period missed by
4 ps. The stacked halves were placed as plan section 18.3 gives, 0.072 um apart,
and global placement met the period with +4.4 ps at SS on ideal clocks. One bank
gate drives both halves' clock pins. With the main line's edge limit of 60 ps for
a branch, the tree stage stopped (FLW-0973): the gate's edge at the two pins is
77.8 ps at SS whatever the tap. The product's limit was set to 90 ps
(``CLOCK_BANK_SLEW``), against 227 ps in the macro's view.

4. Layouts
==========

Four layouts were routed and judged. The table gives their figures, from sign-off
except where marked.

=================================  =================  =================  =================  =================
Figure                             Layout 1           Layout 2           Layout 3           Layout 4
=================================  =================  =================  =================  =================
Pins                               the flow's own     the main line's    the main line's    the main line's
Far branches' first buffers        at the lane root   moved a quarter    at the lane root   staggered 8 um a
                                                      of the way (no                        slot along the
                                                      effect)                               channel
Grid, M6 and M7 straps             the main line's    the main line's    0.416 um; 0.672    the main line's
                                                                         um at 6.08 um
Bank advance at SS, tree stage     60.9 to 98.4 ps    42.1 to 78.0 ps    51.5 to 90.3 ps    34.9 to 79.3 ps
Hold buffers, tree stage           2,628              2,359              1,895              2,372
Setup WNS, ``func`` SS             +23.6 ps           +32.2 ps           +16.0 ps (flow)    +23.6 ps
Hold WNS, FF                       +9.7 ps            +9.5 ps            +7.0 ps (flow)     +9.3 ps
Power at the workload (E)          85.78 mW           86.07 mW           86.1 mW            86.07 mW
Drop, VDD and VSS (E)              2.87%, 2.96%       3.11%, 2.79%       2.40%, 2.37%       2.62%, 2.53%
Pins against the main line         350 of 430 moved   430 of 430 equal   428 of 430 equal,  430 of 430 equal
                                                                         VDD and VSS moved
Sign-off                           SIGNOFF PASS       SIGNOFF FAIL (ir)  power and IR       SIGNOFF PASS
                                                                         checks
=================================  =================  =================  =================  =================

Layout 1 passed every check of the sign-off command, and the project's pin check
failed it: the pin placer had put 350 of the 430 pins at other places on their
edges, after the derivative's own placement. The pin hook now places every pin of
a product in the main line's slot where the main line's pin placement put it
(``FLOORPLAN_PIN_PLACEMENT``), and the pin placer is left with none.

Layout 1's worst drop, 20.74 mV on VSS, stood at one spot beside bank 2 of lane 0
(x 100.4, y 49.1 um), against 17.2 mV elsewhere. There the far branches of lane
0's banks start: their first buffers (``BUFx12f``) stand beside the lane tree's
first buffer (``BUFx24``) and the lane gate, all switching in every cycle.
Layout 2 moved each first buffer a quarter of the way towards its bank, which
put them inside bank 2, and legalisation returned them to the same spot. Its drop
rose to 3.11% on VDD at the same place (21.78 mV), and sign-off failed ``ir``.

Layout 3 widened the derivative's M7 straps to the kit's next width, 0.672 um, at
a pitch of 6.08 um (17% more metal, 27.37% of the tracks), and its M6 straps to
0.416 um (26.56%). Its drop fell to 2.40% and 2.37%. The pin check then failed in
CI on the supply pins: the strap ends that form VDD and VSS are the pins through
which the chip mesh feeds the block, and at another pitch and width they no
longer meet the main line's mesh. The slot fixes them as it fixes the signal
pins, so layout 3 is not a drop-in replacement. The release run of commit
8d2e0f0, which holds layout 3, was stopped before the derivative's step (run
022).

Layout 4 keeps the main line's grid, and so its supply pins, and removes the
cluster: the far branches' first buffers are staggered 8 um a bank slot north and
south along the channel from the lane tree's first buffer
(``CLOCK_BRANCH_STAGGER``), so lane 0's stand at y 41.3, 49.4 and 72.9 um around
the root buffer at 57.2 um. The longer stubs cost advance (34.9 to 49.5 ps on the
far banks at SS), and the hold repair made up for it.

Layout 4 was signed off whole with ``--record`` at commit 122a643: SIGNOFF PASS,
28 checks passed, ``record`` not applicable since the product had no record yet.
Its worst drop, 18.32 mV on VDD, still lies beside lane 0's root buffer, 3.5 mV
above the 2.4% of the bank columns elsewhere. The figures of record are listed
below (estimates where they involve the SRAMs).

=================================  ===================================
Figure                             ``zcr_sram64``, layout 4
=================================  ===================================
Power at the workload (E)          86.07 mW, macros 65.95 mW
Drop, VDD and VSS (E)              2.62% (18.32 mV), 2.53%
Setup WNS, ``func`` SS, TT, FF     +23.6, +166.8, +216.9 ps
Hold WNS, FF, SS, TT               +9.3, +24.7, +15.7 ps
Setup WNS, ``shift`` SS            +618.9 ps
``core_clk`` skew, port skew       30.8, 17.5 ps
Mean ``core_clk`` arrival, SS      369.9 ps
Synthesized, placed cells          74,430, 84,010
SLVT cells                         13.84%
Grid, M6 and M7 tracks             20.67%, 24.42%
Starting, final utilization        50.97%, 55.72%
Coverage, lines and branches       99.3%, 98.4%
Mutants, all and control           30 of 30, 17 of 20
DRC, LVS                           0, clean
=================================  ===================================

``make power-split PRODUCT=zcr_sram64`` split the 86.067 mW into 26.067 mW of the
model and 60 mW of allowance. The twenty macros' clock pins draw 3.293 mW and
their leakage 2.578 mW, twice the main line's 1.647 and 1.289 mW, as plan section
18.5 derived (86.0 mW expected).

``make clock-groups PRODUCT=zcr_sram64`` measured the ``core_clk`` groups of the
layout of record at SS (means, spread in parentheses): free tree 364.2 ps (18.6),
lane 0 368.7 ps (19.1), lane 1 373.0 ps (19.4), lane 0's ten macro
clock pins 324.6 ps (33.9) and lane 1's 334.0 ps (41.9). The three register
groups lie within 8.8 ps of each other, and the banks' pins lead their lanes by
44.1 and 39.0 ps on average.

Every own check passed: SLVT, grid share, GDS layers, outline, four-state, scan
shift through 16 chains of 17,344 flops, power sources, and the pins (430 of 430
equal to the main line's). ``make equivalence-final PRODUCT=zcr_sram64`` proved its
final netlist equal to its RTL, with the twenty macros compared at their pins
(EQUIVALENT), and ``equivalence-final-bad`` found the inverted ``pslverr`` as a
difference; the swapped outputs and the adder fault ended without an answer, as
on the other products (34 min in all).

5. What was not checked
=======================

``make handoff``, ``handoff-check`` and ``handoff-check-bad`` with
``PRODUCT=zcr_sram64`` then wrote the views of layout 4 from its signed-off layout
and checked them in the working build (14, 20 and 2 min): every check passed
(abstract with 428 signal pins, constraints against sign-off's port slacks with
no difference, the chip-level read of the late and early views, the GDS layers),
and all 16 planted faults failed. ``make feed-trials PRODUCT=zcr_sram64`` measured
2.67% and 2.57% fed at the north and south strap ends alone, and 36.19% and 35.64%
at the west and east ends alone (estimates), so the derivative, like the main
line, needs the chip mesh to carry the M7 straps across both long edges.

The drop figures rest on the SRAM's typical-only view and on the specification's
3 mW a macro. Layout 3 was judged by sign-off's power and IR checks alone in the
working build. Layout 4 was not built in a release run.
