# ----------------------------------------------------------------------
# clock_tree.tcl
# Clock roots, wire values and rules before the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, as on the thin layers.
# The tree routes on M4 to M7, so it is estimated on M5 (19 ohm/um)
# to size its buffers for the wires it gets.
set_wire_rc -clock -layer M5

# Double spacing on the clock layers. The kit's width tables allow no
# double width (M4 and M5 take 0.024 um or 0.12 um and up, M6 and M7
# 0.032 um or 0.16 um and up), and a rule of double width and spacing
# was routed at the least width without its spacing (DRT-9973).
create_ndr -name clock_spacing -spacing {M4:M7 *2}

# ----------------------------------------------------------------------
# Lane clock gates at the lane roots
# ----------------------------------------------------------------------

# The trunk runs from the north edge centre to each lane column, where
# the lane's gate drives the lane's own tree. The columns lie between
# the chroma banks and take their nominal share of the gap each (55 of
# 130 um in the main line).
foreach inst [$block getInsts] {
    if {[regexp {u_lane_([01])[./]u_chroma_bank[./]u_macro(?:_low|_high)?$} [$inst getName] -> lane]} {
        set chroma_box($lane) [$inst getBBox]
    }
}
set gap_left  [expr {[$chroma_box(0) xMax] / double($dbu)}]
set gap_right [expr {[$chroma_box(1) xMin] / double($dbu)}]
# A lane column's share of the gap, from the flow's settings
# (FLOORPLAN_LANE_COLUMN over twice the sum with FLOORPLAN_HALF_CENTRE)
set column_span [expr {2.0 * ($::env(FLOORPLAN_LANE_COLUMN) + $::env(FLOORPLAN_HALF_CENTRE))}]
set column    [expr {($gap_right - $gap_left) * $::env(FLOORPLAN_LANE_COLUMN) / $column_span}]

set core        [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root_x(0)   [expr {$gap_left + $column / 2.0}]
set root_x(1)   [expr {$gap_right - $column / 2.0}]

foreach lane {0 1} {
    set gate [$block findInst u_lane_$lane.u_lane_gate.u_cell]
    if {$gate eq "NULL"} {
        utl::error FLW 961 "Lane $lane has no clock gate u_lane_$lane.u_lane_gate.u_cell"
    }
    $gate setLocation [expr {round($root_x($lane) * $dbu)}] [expr {round($core_middle * $dbu)}]
    $gate setPlacementStatus PLACED
    puts [format "Lane %d clock gate at (%.1f, %.1f)" $lane $root_x($lane) $core_middle]
}
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would balance the banks on a tree of their own.
# Each bank's clock gate drives only the bank, so the gate's clock input
# is taken off here and the gate is hung on its lane's tree after it is
# built, ahead of the registers that feed the bank. The gate drives the
# bank's clock pin itself, as the kit's strongest gate, since a buffer
# behind an ICGx1 cost a stage of the bank's advance.
#
# A bank of two halves has both clock pins on the one gate's net. The
# halves' pins meet in the middle of the stack, where the gate stands.
set bank_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set gate_macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate_net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        utl::error FLW 962 "[$inst getName] is not clocked by a gate of its own"
    }
    dict lappend gate_macros [$gate getName] $inst
}

set ::sram_clock_nets {}
set ::sram_bank_macros [dict create]
dict for {gate_name macros} $gate_macros {
    set gate     [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    if {[llength [$gate_net getITerms]] != [llength $macros] + 1} {
        utl::error FLW 962 "[[lindex $macros 0] getName] is not clocked by a gate of its own"
    }
    set macro_names [lsort [lmap macro $macros {$macro getName}]]
    set sram_name [expr {[llength $macro_names] == 1 ? [lindex $macro_names 0] : \
        [regsub {_(low|high)$} [lindex $macro_names 0] ""]}]
    dict set ::sram_bank_macros $sram_name $macro_names

    $gate swapMaster $bank_gate_master
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_nets $sram_name $gate_name [[$gate_clock getNet] getName]
    $gate_clock disconnect

    # Gate beside the pins, outside the bank
    set pin_ys {}
    foreach macro $macros {
        lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
        lappend pin_ys $pin_y
    }
    set pin_y [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
    set box [[lindex $macros 0] getBBox]
    set gate_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? \
        [$box xMin] - [$bank_gate_master getWidth] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
}
detailed_placement
puts "SRAM clock gates taken off the tree: [expr {[llength $::sram_clock_nets] / 3}]"
