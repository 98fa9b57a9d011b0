..
   ----------------------------------------------------------------------
   integration.rst
   Conditions for placing Yerington-ZCR in the ISP
   ----------------------------------------------------------------------

================================
Yerington-ZCR integration notes
================================

1. Power feed
=============

In this derivative M7 is the chip's top metal, so the ISP's grid is one M6 and M7
mesh across its blocks. The block is fed where that mesh meets it: at the ends of
its M7 straps on the north and south edges, and at the ends of its M6 straps on the
west and east edges. The chip mesh must continue the block's straps at their pitch
and width across every edge. The static-drop figure of the block holds only under
that condition. Sign-off's drop check in trial configurations (``make
feed-trials``) measured what each pair of edges gives alone, in section 1.1.

The block's own share of the drop budget is 3% per rail at the typical corner,
with 3 mW per SRAM macro. The drop of the chip mesh up to the block's edge adds to
it. The whole sign-off of release 1.8 measured 1.88% (13.1 mV) on the worse rail
of the main line's layout at 53.36 mW, with the feed above (run 028). The figure
is an estimate, because the SRAM power rests on its typical-only view.

``VDD`` and ``VSS`` are the abstract's pins on the M6 and M7 straps, and the
timing views' pg_pin groups. The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V
at FF.

1.1 Feed conditions
-------------------

Sign-off's power and drop checks were run on each product's signed-off layout of
release 1.8 with the feed points of one pair of edges alone (``make feed-trials
PRODUCT=...``, each run with its own output folder, run 028). The figures are the
worse rail's, at the workload's power, and rest on the SRAM's typical-only view.

===========================  ============  ===============
Feed                         ``zcr``       ``zcr_compact``
===========================  ============  ===============
All four edges               1.88%         1.72%
North and south strap ends   1.90%         1.76%
West and east strap ends     23.92%        18.47%
===========================  ============  ===============

The chip mesh must therefore continue the block's M7 straps across both long
edges, north and south, at their pitch and width. The west and east ends add
little to that feed, and alone they leave the drop many times over the budget.
A feed from one long edge alone was not measured.

2. Placement and pins
=====================

The block sits between the tile fetch engine and the output compositor, with its
long edges north and south. The die is 451.224 by 116.370 um. The fetch engine
abuts the north edge, which the 380 ps port budget of the source streams
assumes. The abstract (``zcr.lef``) gives every pin's shape. The pins of
release 1.8's layout are summarized below by port, with their span along the edge
measured from the west end (north and south edges) or from the south end (west
edge). Pin positions come from the pin placement script and can move in a later
layout, while their edges and layers stay.

==================  =====  ======  =====  ==================
Port                Bits   Edge    Layer  Span, um
==================  =====  ======  =====  ==================
``s0_axis_*``       132    north   M5     155.3 to 214.8
``core_rst_n``      1      north   M5     219.9
``frame_start``,    3      north   M5     225.7 to 229.3
``handoff``,
``core_clk``
``s1_axis_*``       132    north   M5     236.6 to 296.1
``m_axis_*``        36     south   M5     214.9 to 227.1
``pwdata``          32     west    M4     0.9 to 115.0
``paddr``,          19     west    M4     1.1 to 115.5
``pprot``,
``pstrb``
``psel``,           5      west    M4     0.8 to 7.5
``penable``,
``pwrite``,
``pclk``,
``presetn``
``prdata``,         34     west    M4     2.2 to 9.0
``pready``,
``pslverr``
``scan_in``,        32     west    M4     1.5 to 114.4
``scan_out``
``scan_en``         1      west    M4     56.8
``test_mode``       1      west    M4     39.9
==================  =====  ======  =====  ==================

Release 1.8's layout, with its sixteen scan chains, has 428 signal pins (268
north, 36 south, 124 west). Against release 1.7's layout, the APB control pins
(``psel`` to ``presetn``) and the read pins (``prdata`` to ``pslverr``) moved
from the north end of the west edge, 106.9 to 114.6 um, to its south end, and
``test_mode`` from 108.0 to 39.9 um. On the north edge ``core_rst_n`` moved from
236.5 to 219.9 um, and the south span of ``m_axis_*`` now ends at 227.1 um
instead of 236.5 um.

3. Clocks
=========

``core_clk`` enters at the north edge centre and ``pclk`` at the west edge. They
are asynchronous. The mean clock arrivals at the registers of release 1.8's main
line are listed below, in ps for a rising edge at the clock pin (run 028). They
are sign-off's figures, from which every port budget counts, and they include the
BUFx2 driver that the constraints put on each input, clock pins too. The earliest
and latest sinks, the SRAM clock pins among them, are the clock tree arcs of the
timing views (8.5), which start from an ideal edge at the pin.

=========  ======  ===========
Clock      Corner  Arrival, ps
=========  ======  ===========
core_clk   SS      331.9
core_clk   TT      244.1
core_clk   FF      194.7
pclk       SS      168.8
pclk       TT      128.5
pclk       FF      105.7
=========  ======  ===========

Each SRAM bank is clocked through a gate of its own beside its clock pin, hung on
its lane's tree ahead of the lane's registers (plan section 17.4). The banks'
pins lead the lanes' registers by 52.6 ps (lane 1) and 58.1 ps (lane 0) on
average at SS (``make clock-groups``, run 028).

The chip tree must balance the block's registers against those at the other end
of each interface, so it reaches the block's clock pin earlier than the
neighbours' registers by about the mean above.

4. Resets
=========

Both resets are active low and asserted asynchronously. Both clocks must run
while either reset is asserted, and each reset must last at least as long as the
block specification (section 7.2) states: ``core_rst_n`` 24 ``core_clk`` cycles
and 4 ``pclk`` cycles, ``presetn`` 4 ``pclk`` cycles.

After a fall of ``core_rst_n``, ``s0_axis_tready``, ``s1_axis_tready`` and
``m_axis_tvalid`` are low from the second ``core_clk`` edge after the sampling
edge, at which the reset synchronizer takes the fall, until three cycles after
the reset ends, so a source or output beat can still complete at the sampling
edge and at the edge after it, and at no later edge. ``pready`` follows the same
rule on ``pclk`` after a fall of ``presetn`` and stays low until ``presetn``
rises (interface specification, sections 2.2 and 4.3).

In scan shift ``test_mode`` bypasses the reset synchronizers, and the tester
then drives both reset pins in step with its clocks.

5. Streams
==========

The fetch engine sends one source tile per output tile to each running lane, with
FIRST set on the first tile of each frame, and ends a lane's stream with the last
tile of the lane's last cross-fade frame. The compositor aligns the output stream
through a fixed delay: each beat leaves 26 cycles after its position is issued
unless the compositor holds ``m_axis_tready`` low. In all three products the luma
of the output is filtered with two taps per axis and the linear weights (block
specification, sections 4.5 and 12).

From release 1.1 the fetch engine must drive ``s0_axis_tlast`` and
``s1_axis_tlast`` on the last beat of each tile, because the block compares them
with its beat count. A beat that is dropped or added, or a tile cut short by a
header, sets the lane's bit in the FRAMING_ERROR register at 0x014 (interface
specification section 4.4). The bit stays set until software writes 1 to it or
the core is reset, so software can read the register once per frame and clear it.
The block frames tiles by its own count. A tile with a beat too many keeps its
counted beats, and the beat after them is discarded. A tile with a beat too few is
abandoned at the next header, so every later tile of the lane serves the output
tile before its own. Only a core reset, or a gating and ungating of the lane,
restores the match.
Release 1.0 leaves ``tlast`` unread and answers 0x014 with ``pslverr``.

6. Scan
=======

6.1 Chains
----------

Every register except the synchronizers' first stages and the reset synchronizers'
asynchronous flops is a scan flop. The scan flop has only an inverting output, so
values are complemented along a chain, and ``scan_out`` carries the complement of
the last flop's state. ``build/flow/scan_chains_eco.txt`` gives every chain's
flops in order with the inversion at each position, traced on the layout that
sign-off judges (8.1). Chain 14 runs on ``pclk`` and every other chain on
``core_clk``. The chains of release 1.8's layout are listed below.

==========  ============  ==========  ================================
Chain       Clock         Flops       Ports
==========  ============  ==========  ================================
0 to 6,     ``core_clk``  1,148       ``scan_in[n]``, ``scan_out[n]``
8 to 13
7, 15       ``core_clk``  1,149       ``scan_in[n]``, ``scan_out[n]``
14          ``pclk``      125         ``scan_in[14]``, ``scan_out[14]``
==========  ============  ==========  ================================

The sixteen chains hold 17,347 flops, two more than release 1.7's, because the
second stage of each reset synchronizer is now a scan flop.

6.2 Test ports
--------------

``test_mode`` and ``scan_en`` are driven by the chip's test controller. In
functional operation both must be held at 0, which the functional constraints
assume. For scan, ``test_mode`` is set to 1 before the first shift and held for
the whole test, and ``scan_en`` is 1 while the chains shift and 0 in capture
cycles. ``scan_en`` then reaches the scan flops and clock gates of both clocks,
so the chip must deliver it in step with both tester clocks, within the 2 ns
input budget of the shift constraints at the 10 ns tester period. The shift
mode's timing views hold its setup and hold arcs to both clocks, and the arcs of
every ``scan_in`` and ``scan_out`` port to its chain's clock. ``test_mode`` has
no arc in either mode, because both modes hold it constant. A change of
``test_mode`` is not timed, so the controller must settle it before the first
shift clock.

7. Power
========

Power at the workload (the testbench's sustained workload run, both lanes active,
17.6 us at the functional clocks of release 1.2) was measured at the typical
corner by the whole sign-off of release 1.8's main line (run 028). Every figure
includes the SRAMs through their typical-only view and is an estimate. The SRAM
macros' figure holds the specification's allowance of 3 mW a macro, which the drop
check also takes. With the bank clock gates of plan section 17.3 a bank's clock
pin draws only in the cycles that read or write it, 3.2 to 10.4% of the
workload's.

========================  ===========
Figure                    Power
========================  ===========
Total                     53.36 mW
SRAM macros               33.00 mW
Clock network             5.27 mW
Registers                 9.95 mW
Combinational logic       5.13 mW
Leakage (in the above)    1.46 mW
========================  ===========

8. Hand-off views
=================

8.1 Views
---------

``make handoff`` writes the main line's views into ``build/handoff`` from the
layout that sign-off judges, ``build/flow/results/asap7/zcr/base/7_eco.def`` with
its GDS and netlist (release 1.8's layout, run 028). The hold ECO on the routed
database (``make eco``) writes that layout from ``6_final``, and it is the final
layout in this section. The ECO is applied because the routed layout at 0.870 ns
missed hold at FF by 5.1 ps in sign-off (plan section 15.6). The views of releases
1.0 to 1.7 are made at their own commits (section 9), and the derivatives' are
described in sections 10.4 and 11.4.

The source layout is given by the make variables ``HANDOFF_DEF_SOURCE``,
``HANDOFF_GDS_SOURCE`` and ``HANDOFF_NETLIST_SOURCE``, the sign-off run of that
layout by ``HANDOFF_SIGNOFF`` and the output folder by ``HANDOFF_OUTPUT``, so the
views can be written from a layout at any other path. Each view, its file and
the way it is made are listed below.
``manifest.txt`` in the same folder holds the SHA-256 digest of every file and of
the DEF the views were made from.

===  ===============  ===============================  ============================================
No.  View             File                             Made by
===  ===============  ===============================  ============================================
1    Layout           ``zcr.gds``                      Copy of the final GDS, streamed by KLayout
                                                       from the final DEF
2    Abstract         ``zcr.lef``                      OpenROAD ``write_abstract_lef
                                                       -bloat_occupied_layers`` on the final DEF:
                                                       one ``CLASS BLOCK`` macro of the die's size,
                                                       pins on their own layers, every layer in
                                                       use blocked over the die, M1 to M7 and no
                                                       layer above
3    Parasitics       ``zcr.spef``                     OpenROAD ``extract_parasitics`` with the
                                                       kit's RC rules on the final DEF, see 8.3
4    Netlist          ``zcr.v``                        Copy of the final netlist, without tap,
                                                       fill and decap cells
5    Constraints      ``zcr_MODE_CORNER.sdc``          Written by the timer for each mode and
                                                       corner, see 8.4
6    Late timing      ``zcr_MODE_CORNER.lib``          OpenSTA ``write_timing_model`` for each mode
                                                       and corner, finished by
                                                       ``scripts/finish_timing_view.py`` with the
                                                       latest clock-to-output arrivals, see 8.5
7    Early timing     ``zcr_MODE_CORNER_early.lib``    The same written view, finished with the
                                                       earliest clock-to-output arrivals, see 8.5
8    Technology       ``make_platform.tcl``            Copy of the technology script, see 8.2
                      script
===  ===============  ===============================  ============================================

MODE is ``func`` or ``shift`` and CORNER is ``ss``, ``tt`` or ``ff``, so there are
six constraints files, six late timing views and six early timing views.

8.2 Technology script
---------------------

The technology script derives the M7 platform from the installed ASAP7 platform
at build time: ``tclsh make_platform.tcl KIT_PLATFORM_DIR OUTPUT_DIR``. It
removes the layers M8, M9, V7 and V8 that this derivative drops, with every via
and via rule that uses them, from the technology LEF, the routing tracks, the
layer RC settings and the KLayout layer map. It also removes V9 and Pad. These
lie above M9 and join it to the bond pads, so no via can reach them without
M9, and the router's checker stops on a cut layer that no via uses. No cell or
macro of the block draws on either. Every other layer, rule, cell and view stays
as the kit has it.

The GDS check finds no shape on any of the six removed layers, in the layout of
sign-off and in the hand-off copy. The kit's KLayout map has no Pad layer, so
the check takes Pad's number (95/251) from the kit's place-and-route layer map.

8.3 Parasitics
--------------

The technology LEF gives the cut layers no resistance. The extraction takes the
via resistances of the platform's RC settings (17.2 ohm on V1 to V3, 11.8 ohm on
V4 and V5, 8.2 ohm on V6), as sign-off's extraction does, and the SPEF of the
layout of run 009 then equals sign-off's own line for line below its header.
The kit has one set of RC rules, so the one SPEF serves every corner.

8.4 Constraints
---------------

The committed constraints (``constraints/zcr_func.sdc`` and
``constraints/zcr_shift.sdc``) take their port budgets from the sign-off tool's
SDC helper, which places each port delay at the mean clock arrival of the
registers. The hand-off constraints need no helper. Each is written by OpenSTA
after the committed file is sourced as the flow sources it, with the clock tree
built and one corner loaded, on the netlist and SPEF of 8.1. Every port delay is
then resolved to a plain ``set_input_delay`` or ``set_output_delay`` with
``-reference_pin`` naming the register whose clock arrival lies nearest the mean
at that corner. Registers of nearly equal arrival can rank differently in two
sessions, so the register of each clock is taken from the constraints that the
sign-off run of the same layout resolved for that mode and corner. ``make
handoff`` therefore needs that run's output. The register differs by corner, so
each corner has its own file. The reason for each exception is given in the committed file, which the
written file names.

The files read in a plain OpenSTA session (``sta``) with the netlist, the SPEF
and one corner's cell libraries, and give the block's port slacks as sign-off
does (8.7).

8.5 Timing views
----------------

Each view is written in an OpenSTA session of its own, which reads only that
corner's cell libraries, so that no view takes another corner's delays. The
session reads the netlist and SPEF of 8.1 and the constraints of the same mode
and corner without their ``set_driving_cell`` commands, because the timing model
would count the port driver into every arc and the integrating level gives its
own drivers. Clock source latency is set to 0, so that the clock arcs hold the
block's own tree.

The writer lists the supplies as plain pins, or not at all, and indexes each
clock-to-output table by the whole load of the port's driver, the block's own
wire to the pin included. The integrating level looks the table up with its own
load alone, so where that wire is long the written table falls short of the
block's delay (35 ps for ``pready`` at TT on the layout of run 005). The
finishing script therefore makes ``VDD`` and ``VSS`` pg_pin groups with a
``voltage_map``, and fills every clock-to-output table with flat timing's
arrival and transition at the port for each index load set on it. The conditions of the views are listed
below.

=========================  ==========================================================
Condition                  Value
=========================  ==========================================================
Modes                      ``func``: ``test_mode`` and ``scan_en`` held at 0,
                           ``core_clk`` at 0.870 ns, ``pclk`` at 5 ns.
                           ``shift``: ``test_mode`` held at 1, ``scan_en`` free,
                           both clocks at 10 ns
Cell libraries             The kit's SS, TT or FF tables of the three threshold
                           voltages used
SRAM                       The typical view of ``fakeram_256x128`` at every corner
Time and load units        ps and fF
Derates, uncertainty       Not carried, the integrating level applies its own
Clock-to-output arcs       The latest arrival and largest slew in the late
                           view, the earliest arrival and smallest slew in
                           the early view
Ports without arcs         ``test_mode`` (held in both modes), ``scan_en`` in
                           ``func``, the inputs that nothing reads and the outputs
                           tied to 0 (101 bits)
=========================  ==========================================================

A Liberty view holds one delay for each arc, so each mode and corner has two
views, written in the same session. The late view (library ``zcr_MODE_CORNER``)
carries in each clock-to-output table the latest arrival and the largest slew at
each index load, and the early view (library ``zcr_MODE_CORNER_early``) the
earliest arrival and the smallest slew. Every other arc is the same in both: the
setup and recovery checks from the latest data arrival, the hold and removal
checks from the earliest, and the tree arcs. The two views have the same pins
and arcs, so a timer can pair them.

The integrating level reads the late view for setup and the early view for hold
at each corner. In OpenSTA (version 3.1.0 as installed) both are read into the
same single-corner session, after the cell libraries of that corner, as shown
below. The timer then takes every late path (setup) from the ``-max`` library
and every early path (hold) from the ``-min`` library, with each of its analysis
types (``single``, ``bc_wc`` and ``on_chip_variation`` were tried).

.. code-block:: tcl

   read_liberty -max zcr_func_ff.lib
   read_liberty -min zcr_func_ff_early.lib
   read_verilog chip.v
   link_design chip

Note that the early view must never be read alone for setup, because its
clock-to-output arcs then fall short by the spread between each port's earliest
and latest arrival (8.7).

The SRAM has a typical view only, so every figure of the SS and FF views that
reaches an SRAM pin is an estimate. That covers both tree arcs of ``core_clk``,
whose sinks include the banks' clock pins, and the banks' load on the tree at
those corners. The port arcs run between ports and registers and pass through no
bank.

8.6 Checks
----------

``make handoff-check`` runs every check below on the views, and
``make handoff-check-bad`` plants one fault in a copy of a view for each listed
case, or offers a layout that sign-off did not judge, and fails unless the check
finds it. Each check is a script of the project.

==============================================  ================================
Check                                           Planted fault
==============================================  ================================
Abstract size equal to the die                  Macro 1 um wider
Every port a pin of the netlist's direction     ``s0_axis_tvalid`` moved to the
on its specified edge                           south edge
No layer above M7, obstructions on M1 to M7     Obstruction on M8
Each late and early view read by OpenSTA        View cut off halfway
without error
Every port with a direction written in the      ``m_axis_tready`` without one
view
Setup and hold arcs on every clocked input,     ``frame_start`` without its
clock-to-output arcs on every clocked output    setup arc
``VDD`` and ``VSS`` pg_pin groups with their    ``VDD`` a plain input pin
``voltage_map``
Clock-to-output and tree delays ordered         SS and TT views swapped
FF < TT < SS in each mode
Every arc of each late view against flat        ``frame_start`` setup 20 ps
timing (8.7)                                    larger; the FF view against SS
                                                flat timing
Every arc of each early view against flat       ``m_axis_tvalid`` earliest
timing at the earliest arrival (8.7)            rising arrival 20 ps later;
                                                the late view given as early
Late and early views read together by a chip    The late view read as the
session: setup and latest arrival as the late   ``-min`` view
view alone, hold and earliest arrival as the
early view alone (8.7)
Constraints without the sign-off helper         The helper sourced again
Port slacks of the constraints against          ``m_axis_tvalid`` output delay
sign-off (8.7)                                  50 ps larger
Hand-off layout equal to the one that the       The placed DEF of the same build
sign-off run judged, by its DEF digest          offered as the hand-off layout
No shape on M8, M9, V7, V8, V9 or Pad in the    Shapes on M8 and V7, and on V9
GDS                                             and Pad (``make check-gds-bad``)
==============================================  ================================

8.7 Comparisons
---------------

The figures of this section come from the hand-off views and checks of release
1.2 (run 014, commit 2a171f6) and from its sign-off run on the same layout. The
views of releases 1.0 and 1.1 (runs 009 and 012) gave the same kind of result:
port slacks 0.00 ps from sign-off's in every scene, checks and trees 0.00 ps and
clock-to-output at most -0.23 ps from flat timing, in the late and the early
views.

The constraints are held to sign-off's per-endpoint slacks in each mode and
corner, at every endpoint whose worst path starts or ends at a port. Each such
endpoint of either list must be in the other, and the slacks must
agree within 1.5 ps. Both name the same reference register for each clock
(8.4). Before that, the plain session ranked other registers of nearly the same
mean arrival first, and the slacks at SS differed by up to 4.2 ps on the layout
of run 008.

The endpoints compared, the largest difference and the worst port slacks of the
hand-off constraints are listed below.

=========  =========  ===============  ===============  ==============
Scene      Endpoints  Largest          Worst setup      Worst hold
                      difference, ps   slack, ps        slack, ps
=========  =========  ===============  ===============  ==============
func SS    722        0.00             56.95            52.48
func TT    721        0.00             166.87           32.04
func FF    719        0.00             220.86           18.62
shift SS   37,578     0.00             6,905.44         52.48
shift TT   37,577     0.00             7,247.18         32.04
shift FF   37,575     0.00             7,440.94         18.62
=========  =========  ===============  ===============  ==============

In ``shift``, ``scan_en`` is timed at the scan enable of every scan flop and clock
gate (17,526 pins in run 009), so most of the block's endpoints are port endpoints
there.

Every arc of each view is held to flat timing of the netlist and SPEF at the
same corner in the view's port context: no port driver, no derate, no source
latency, and 4 fF on the outputs, at which each clock-to-output table is read by
linear interpolation. Setup and hold arcs take the worst of data arrival from
the port, capture latency and check over every register that the port reaches,
and tree arcs the earliest and latest arrival at the clock's sinks. The
tolerances are 0.1 ps for checks and trees and 0.5 ps for clock-to-output arcs,
whose tables are interpolated between 2.88 and 5.76 fF.

The arcs compared and the largest difference of each kind (view minus flat) are
listed below.

=========  ============  ============  ============  ============  ======  ==========
Scene      Check arcs    Largest, ps   Output arcs   Largest, ps   Tree    Largest, ps
=========  ============  ============  ============  ============  ======  ==========
func SS    994           0.00          150           -0.21         8       0.00
func TT    994           0.00          150           -0.13         8       0.00
func FF    994           0.00          150           -0.10         8       0.00
shift SS   1,008         0.00          150           -0.21         8       0.00
shift TT   1,008         0.00          150           -0.13         8       0.00
shift FF   1,008         0.00          150           -0.10         8       0.00
=========  ============  ============  ============  ============  ======  ==========

Before the output tables were filled from flat timing, the same check found the
written tables up to 35.4 ps short at TT on the layout of run 005 (``pready``,
whose pin is 52 ps of wire from its buffer).

The early views are held to the earliest arrivals of the same flat sessions, at
the same tolerances and the same load. The output arcs of the early views of run
014, their largest difference from flat timing (view minus flat) and the largest
spread between a port's earliest and latest arrival are listed below. Their check
and tree arcs equal those of the late views (0.00 ps).

=========  ===========  ============  ===========  ====================
Scene      Output arcs  Largest, ps   Spread, ps   Port of spread
=========  ===========  ============  ===========  ====================
func SS    150          -0.21         31.86        ``m_axis_tdata[19]``
func TT    150          -0.15         20.56        ``m_axis_tdata[19]``
func FF    150          -0.10         14.61        ``scan_out[6]``
shift SS   150          -0.21         31.86        ``m_axis_tdata[19]``
shift TT   150          -0.15         20.56        ``m_axis_tdata[19]``
shift FF   150          -0.10         14.61        ``scan_out[6]``
=========  ===========  ============  ===========  ====================

A chip-level session of OpenSTA reads each scene's late view with
``read_liberty -max`` and its early view with ``read_liberty -min``. Its netlist
holds the block with every port passed through to a top-level port, 4 fF on every output and no chip
clock tree. Every setup slack and latest arrival of that session equals the late
view's read alone, and every hold slack and earliest arrival the early view's
read alone, within 0.01 ps (0.00 ps in all six scenes of the same run). Against
the late view alone, the earliest arrival of each port is earlier by the spread
listed above, which hold at the integrating level no longer needs as margin.

8.8 Not checked
---------------

No placement and routing tool of the integrating level has read the abstract or
the timing views. The views have not been used in a timing run of a chip, so the
block's arcs have not been compared with flat timing of the block inside a chip.
The early views have been read only by the pass-through session of 8.7, with
one corner a session. Reading several corners into one session with ``define_corners``
has not been tried. The planted faults of the port, arc and supply checks are in
a late view, and the early views pass through the same checks. A change of
``test_mode`` is timed in no mode (6.2). Power views (UPF or Liberty power
tables) are not made. The hand-off netlist is the one the flow writes from the
final database. Sign-off's LVS and equivalence judge the layout against the
netlist it derives itself, and the hand-off checks hold ``zcr.v`` only to the
abstract's ports and, through the timing sessions, to the SPEF's nets.

9. Release
==========

``make release`` builds release 1.8, the three products, from its sources and
hands them off in one run, and fails at the first step that fails. Its steps are
listed below. Sign-off runs one product at a time, the main line first, since the
derivative on 256x64 SRAMs takes its pins from the main line's placement, and each
hand-off step runs the three products side by side, four sessions each, each
product writing into folders of its own. Each step's time and verdict are written
to ``build/release/times.txt``, and its log to ``build/release``. The times of
release 1.8's run from a clean clone are in run 029.

========================================  ==================================================
Step                                      Runs
========================================  ==================================================
``signoff-level``, ``zcr``                Clean build to the main line's layout (synthesis,
                                          the flow to GDS and the hold ECO), the whole
                                          sign-off run at the release bars and the own
                                          checks
``signoff-level``, ``zcr_compact``        The same for the compact derivative, on the main
                                          line's netlist
``signoff-level``, ``zcr_sram64``         The same for the derivative on 256x64 SRAMs, on
                                          its own netlist, with the pin check against the
                                          main line's layout
``handoff``, the three                    Every view of 8.1, 10.4 and 11.4, written afresh
                                          from each product's layout
``handoff-check``, the three              Every check of 8.6 on the views of each product
``handoff-check-bad``, the three          Every planted fault of 8.6, the placed DEF offered
                                          as the hand-off layout among them
========================================  ==================================================

Each release is rebuilt from its commit. ``make history-release RELEASE=1.0``,
``1.1``, ``1.2``, ``1.3``, ``1.4``, ``1.5``, ``1.6``, ``1.7`` or ``1.8`` checks the
release commit (e2f4b9d, 980fcde, 2a171f6, 8858038, 7a71646, 7490e77, 4d79fe8,
c1ce64f or 1db4f6f)
out as a work tree under ``build/history``, runs the commit's own layout targets
there, one product after the other, and fails unless the md5 digest of each final
DEF starts with the recorded one (``53898e2a``, ``bff4ddda``, ``12da6106``,
``12da6106`` and ``417375b2`` for the two products of release 1.3, ``b31fb2ad`` and
``7b9d832d`` for those of release 1.4, these two and ``b3a70145`` for the three of
release 1.5, ``680a1f72``, ``64163d2a`` and ``dc676718`` for the three of release
1.6, ``1e14a10e``, ``fc7c7928`` and ``2a70072b`` for those of release 1.7, and
``79eb700d``, ``e5de1138`` and ``72a91f16`` for those of release 1.8).
Releases 1.0 to 1.2 ran once from the main line and matched, in 324 s, 553 s and 969
s, release 1.3's products in 434 s and 441 s and release 1.4's in 412 s and 455 s,
each from an empty history folder. Release 1.5's three products matched in 408 s,
391 s and 420 s, release 1.6's in 496 s, 429 s and 365 s and release 1.7's in 341 s,
363 s and 379 s and release 1.8's in 700 s, 567 s and 432 s, each from an empty
history folder. The views of an earlier release
come from the commit's own ``make release`` in that work tree, as in runs 009, 012,
014, 018, 020, 023, 025 and 027.


10. Compact derivative
======================

The compact derivative, ``zcr_compact``, is the same block in a die of 359.964 by
116.370 um (plan section 16), for a slot of at most 360 um between a fetch engine
and a compositor. Its netlist, ports, registers, constraints, resets, scan
chains, test ports and timing budgets are the main line's, and sections 3 to 6
hold for it with the figures below. Every figure is from the sign-off run of the
derivative's layout of release 1.8 after its ECO (run 028), and those that involve
the SRAMs rest on their typical-only view and are estimates.

10.1 Power feed
---------------

The feed condition of section 1 holds unchanged. The chip mesh must continue the
block's M7 straps across the north and south edges and its M6 straps across the
west and east edges, at their pitch and width. The derivative has 124 M7 strap
ends on each rail along the north and south edges and 26 M6 strap ends on each
rail along each of the west and east edges (``signoff/zcr_compact_power_sources.toml``,
written from the layout by ``make power-sources PRODUCT=zcr_compact`` and held to
it by the own check ``power_sources``). With that feed, sign-off measured a
static drop of 1.72% (12.0 mV) on the worse rail at 53.19 mW, against the block's
budget of 3%. Fed at the north and south strap ends alone it drops 1.76%, and at
the west and east ends alone 18.47% (section 1.1), so the neighbours that abut its
long edges must carry the M7 straps through.

10.2 Pins
---------

The ports keep their edges and layers. Their spans in the derivative's layout of
release 1.8 are listed below, measured from the west end (north and south edges)
or from the south end (west edge). The layout has 428 signal pins, as the main
line has: 268 north, 36 south and 124 west.

==================================  =====  ======  =====  ==============
Port                                Bits   Edge    Layer  Span, um
==================================  =====  ======  =====  ==============
``s0_axis_*``                       132    north   M5     126.0 to 171.8
``core_rst_n``                      1      north   M5     178.3
``frame_start``, ``handoff``,       3      north   M5     177.4 to 180.1
``core_clk``
``s1_axis_*``                       132    north   M5     188.4 to 234.2
``m_axis_*``                        36     south   M5     171.9 to 180.8
``pwdata``                          32     west    M4     0.8 to 114.3
``paddr``, ``pprot``, ``pstrb``     19     west    M4     1.4 to 114.1
``psel``, ``penable``, ``pwrite``,  5      west    M4     108.2 to 113.2
``pclk``, ``presetn``
``prdata``, ``pready``,             34     west    M4     107.2 to 114.5
``pslverr``
``scan_in``, ``scan_out``           32     west    M4     2.0 to 115.5
``scan_en``                         1      west    M4     59.0
``test_mode``                       1      west    M4     79.6
==================================  =====  ======  =====  ==============

10.3 Clocks
-----------

The mean clock arrivals at the registers of the derivative's layout are listed
below, in ps, as in section 3. The chip tree reaches the block's clock pins
earlier than the neighbours' registers by about these figures.

=========  ======  ==========  =========
Clock      Corner  Derivative  Main line
=========  ======  ==========  =========
core_clk   SS      349.2       331.9
core_clk   TT      256.7       244.1
core_clk   FF      205.1       194.7
pclk       SS      150.1       168.8
pclk       TT      116.2       128.5
pclk       FF      96.9        105.7
=========  ======  ==========  =========

The ``core_clk`` skew at the registers is 63.4 ps and the skew at the port
registers 37.1 ps. The derivative takes no lane pad, so its lane gates hang on
the tree as the main line's do (plan section 16.6). The mean arrivals of its
``core_clk`` groups are listed below, in ps, with the spread of all registers
(``make clock-groups PRODUCT=zcr_compact``).

======  =========  ======  ======  ======
Corner  Free tree  Lane 0  Lane 1  Spread
======  =========  ======  ======  ======
SS      329.1      359.0   346.3   63.4
TT      241.1      265.8   253.0   47.5
FF      192.2      213.7   201.1   41.8
======  =========  ======  ======  ======

At SS lane 0 arrives 30.0 ps and lane 1 17.2 ps after the free tree. The banks'
pins lead the lanes' registers by 64.7 ps (lane 0) and 62.6 ps (lane 1) on
average at SS. Every slack passes, with +19.2 ps of setup at SS and +8.2 ps of
hold at FF.

10.4 Views
----------

``make handoff PRODUCT=zcr_compact`` writes the derivative's views into
``build/handoff_zcr_compact`` from its layout after the ECO
(``build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def``), with the same
files and names as the main line's (section 8.1): the GDS, the abstract, the
netlist, the SPEF, the constraints and the late and early timing views of both
modes at SS, TT and FF, and the technology script. The cell is named ``zcr`` in
both products, so a chip that holds both must rename one. ``make handoff-check``
and ``make handoff-check-bad`` with ``PRODUCT=zcr_compact`` run the checks and
failing cases of section 8.6 on them. Section 8.8 applies to them too.

11. Derivative on 256x64 SRAMs
==============================

The derivative ``zcr_sram64`` is the main line's block with each SRAM bank
built from two ``fakeram_256x64`` (plan section 18), for a chip whose memory list
has no 128-bit word. It takes the main line's slot: its die, pins, ports,
registers, constraints, resets, scan chains, test ports and timing budgets are the
main line's, and sections 2 to 6 hold for it unchanged. Its own netlist differs
from the main line's in the banks and in how synthesis mapped the arithmetic.
Figures that involve the SRAMs rest on their typical-only view and are estimates.

11.1 Power feed
---------------

The feed condition of section 1 holds unchanged: the derivative has the main
line's grid, straps and strap ends (``signoff/zcr_sram64_power_sources.toml``, the
main line's 414 feed points, written from its layout by ``make power-sources
PRODUCT=zcr_sram64`` and held to it by the own check ``power_sources``), and its
supply pins are the main line's. With that feed sign-off measured a static drop
of 2.44% (17.1 mV) on the worse rail of release 1.8's layout at 85.89 mW (run
028), against the block's budget of 3%, with twenty macros at 3 mW each. It
drops 2.48% fed at the north and south strap ends alone, and 35.82% at the west
and east ends alone (``make feed-trials PRODUCT=zcr_sram64``, run 028,
estimates), so the neighbours that abut its long edges must carry the M7 straps
through.

11.2 Pins
---------

Every pin stands at the main line's position, on the same edge and layer, with the
same shape: the derivative's flow places them from the main line's pin placement,
and the own check ``pins`` (``make check-pins PRODUCT=zcr_sram64``) compares all
430 pins of its layout with the main line's and fails on any difference. Section
2's spans therefore hold for it.

11.3 Clocks
-----------

The mean clock arrivals at the registers of the derivative's layout of release
1.8 are listed below, in ps, as in section 3 (run 028).

=========  ======  ==========  =========
Clock      Corner  Derivative  Main line
=========  ======  ==========  =========
core_clk   SS      323.3       331.9
core_clk   TT      236.0       244.1
core_clk   FF      187.0       194.7
pclk       SS      176.0       168.8
pclk       TT      131.7       128.5
pclk       FF      106.8       105.7
=========  ======  ==========  =========

The ``core_clk`` skew at the registers is 33.0 ps and the skew at the port
registers 17.5 ps (run 028). Its two lanes arrive 2.0 and 1.7 ps after the free
tree at SS, and its macro clock pins 23.9 to 58.0 ps ahead of lane 0's mean and
27.9 to 63.1 ps ahead of lane 1's (``make clock-groups PRODUCT=zcr_sram64``, run
028).
The derivative's ``core_clk`` registers are clocked about 9 ps earlier than the
main line's at SS, and its ``pclk`` registers about 7 ps later, so a chip that
takes it in the main line's slot must allow for that at the block's ports, whose
budgets section 5 gives.

11.4 Views
----------

``make handoff PRODUCT=zcr_sram64`` writes the derivative's views into
``build/handoff_zcr_sram64`` from its layout after the ECO, with the same files
and names as the main line's (section 8.1). The abstract blocks M1 to M7 over the
twenty macros as it does over the ten, and the cell is named ``zcr`` in all three
products, so a chip that holds more than one must rename them. ``make
handoff-check`` and ``make handoff-check-bad`` with ``PRODUCT=zcr_sram64`` run the
checks and failing cases of section 8.6 on them. Section 8.8 applies to them too.
