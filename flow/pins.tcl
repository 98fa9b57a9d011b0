# ----------------------------------------------------------------------
# pins.tcl
# Port sides by interface, before pin placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Each port is given one side; the names given are kept for the check
# at the end.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
        lappend ::sided_ports [get_name $port]
    }
    return $names
}
set ::sided_ports {core_clk}

# ----------------------------------------------------------------------
# Columns between the chroma banks
# ----------------------------------------------------------------------

# The chroma banks bound the lane columns, which take their nominal
# share of the gap between them (55 and 55 of 130 um in the main line),
# and the centre column the rest.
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

set lane_0_column [list $gap_left [expr {$gap_left + $column}]]
set centre_column [list [expr {$gap_left + $column}] [expr {$gap_right - $column}]]
set lane_1_column [list [expr {$gap_right - $column}] $gap_right]
set centre        [expr {($gap_left + $gap_right) / 2.0}]

# ----------------------------------------------------------------------
# North edge: source streams above their lane, strobes at the centre
# ----------------------------------------------------------------------

set_io_pin_constraint -region top:[join $lane_0_column -] -pin_names [port_names s0_axis_*]
set_io_pin_constraint -region top:[join $lane_1_column -] -pin_names [port_names s1_axis_*]
set_io_pin_constraint -region top:[join $centre_column -] \
    -pin_names [port_names {core_rst_n frame_start handoff}]

# Clock root at the centre of the north edge, on an M5 track
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x    [$track_grid getGridX]
set track_pitch [expr {([lindex $track_x 1] - [lindex $track_x 0]) / double($dbu)}]
set track_origin [expr {[lindex $track_x 0] / double($dbu)}]
set clock_x [expr {$track_origin + round(($centre - $track_origin) / $track_pitch) * $track_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_top] \
    -pin_size {0.024 0.240} -force_to_die_boundary

# ----------------------------------------------------------------------
# South edge: output stream at the centre
# ----------------------------------------------------------------------

set_io_pin_constraint -region bottom:[join $centre_column -] -pin_names [port_names m_axis_*]

# ----------------------------------------------------------------------
# West edge: APB, its clock and reset, test and scan
# ----------------------------------------------------------------------

set_io_pin_constraint -region left:* -pin_names [port_names {pclk presetn p* test_mode scan_*}]

# ----------------------------------------------------------------------
# Pins of another product's slot
# ----------------------------------------------------------------------

# A product that takes the main line's slot places every pin where the
# main line's pin placement put it (FLOORPLAN_PIN_PLACEMENT, written by
# the main line's flow), and the pin placer then has none left to place.
if {[info exists ::env(FLOORPLAN_PIN_PLACEMENT)] && $::env(FLOORPLAN_PIN_PLACEMENT) ne ""} {
    if {![file readable $::env(FLOORPLAN_PIN_PLACEMENT)]} {
        utl::error FLW 922 "Pin placement $::env(FLOORPLAN_PIN_PLACEMENT) cannot be read"
    }
    source $::env(FLOORPLAN_PIN_PLACEMENT)
    puts "Pins placed as in $::env(FLOORPLAN_PIN_PLACEMENT)"
}

# ----------------------------------------------------------------------
# Every port has a side
# ----------------------------------------------------------------------

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $::sided_ports [$port getName]] < 0} {
        utl::error FLW 921 "Port [$port getName] has no side"
    }
}
