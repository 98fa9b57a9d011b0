# ----------------------------------------------------------------------
# macro_placement.tcl
# Ten SRAM banks in one row along the core
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Banks by lane and slot
# ----------------------------------------------------------------------

# Slots run from the west core edge to the lane column. A bank is one
# macro (u_macro) or a low and a high half (u_macro_low, u_macro_high),
# found among the block masters by instance name.
set slot_of_bank {luma_bank_0 0 luma_bank_1 1 luma_bank_2 2 luma_bank_3 3 chroma_bank 4}

set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_lane_([01])[./]u_(luma_bank_[0-3]|chroma_bank)[./]u_macro(_low|_high)?$} $name -> lane bank half]} {
        utl::error FLW 901 "Macro $name is not a bank of a lane"
    }
    dict set banks $lane [dict get $slot_of_bank $bank] [expr {$half eq "" ? "whole" : [string range $half 1 end]}] $name
    set sram_master $master
}
foreach lane {0 1} {
    if {![dict exists $banks $lane] || [dict size [dict get $banks $lane]] != 5} {
        utl::error FLW 902 "Lane $lane does not have its five SRAM banks"
    }
}

# Each bank is one whole macro or both halves, bottom to top
set stack_parts [lsort [dict keys [dict get $banks 0 0]]]
if {$stack_parts ni {whole {high low}}} {
    utl::error FLW 906 "Bank macros [dict values [dict get $banks 0 0]] are neither one whole macro nor two halves"
}
set stack_order [expr {$stack_parts eq "whole" ? {whole} : {low high}}]
foreach lane {0 1} {
    foreach slot {0 1 2 3 4} {
        if {[lsort [dict keys [dict get $banks $lane $slot]]] ne $stack_parts} {
            utl::error FLW 907 "Bank $slot of lane $lane has macros [dict values [dict get $banks $lane $slot]], not $stack_parts"
        }
    }
}
set macro_width  [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set stack_height [expr {[llength $stack_order] * $macro_height}]

# ----------------------------------------------------------------------
# Region widths
# ----------------------------------------------------------------------

# Nominal widths of the gaps west of each slot of lane 0, then of the
# lane column and half the centre column, from the flow's settings
# (FLOORPLAN_BANK_GAPS, FLOORPLAN_LANE_COLUMN, FLOORPLAN_HALF_CENTRE).
# They stretch together with the core, and the macros keep their own
# width.
foreach name {FLOORPLAN_BANK_GAPS FLOORPLAN_LANE_COLUMN FLOORPLAN_HALF_CENTRE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 904 "$name is not set"
    }
}
set gap_before_slot $::env(FLOORPLAN_BANK_GAPS)
set lane_column     $::env(FLOORPLAN_LANE_COLUMN)
set half_centre     $::env(FLOORPLAN_HALF_CENTRE)
if {[llength $gap_before_slot] != 5} {
    utl::error FLW 905 "FLOORPLAN_BANK_GAPS gives [llength $gap_before_slot] gaps, not one for each of the 5 slots"
}

set nominal_gaps [expr {[tcl::mathop::+ {*}$gap_before_slot] + $lane_column + $half_centre}]
set half_width   [expr {($core_right - $core_left) / 2.0}]
set scale        [expr {($half_width - 5 * $macro_width) / $nominal_gaps}]
if {$scale < 0.5} {
    utl::error FLW 903 "Core of [format %.1f [expr {2 * $half_width}]] um is too narrow for the bank row"
}

# Centred between the north and south core edges
set macro_y [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2.0}]

# ----------------------------------------------------------------------
# Track alignment
# ----------------------------------------------------------------------

# Every signal pin sits on the west edge on M4, so the origin must put
# the pin centres on the M4 tracks (y) and on the M5 tracks (x). In MY
# the pins move to the east edge.
proc first_track {layer_name axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $coordinates 0] [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]
}
lassign [first_track M5 x] track_x_origin track_x_pitch
lassign [first_track M4 y] track_y_origin track_y_pitch

set pin_box [[lindex [[$sram_master findMTerm clk] getMPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_x_of_orientation [dict create R0 $pin_x MY [expr {[$sram_master getWidth] - $pin_x}]]

# Smallest origin at or above the value whose pins fall on the tracks
proc snap_up {value pin_offset track_origin track_pitch} {
    set steps [expr {int(ceil(double($value + $pin_offset - $track_origin) / $track_pitch))}]
    return [expr {$track_origin + $steps * $track_pitch - $pin_offset}]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Lane 0 luma pins face the channels and the chroma pins face the lane
# column; MY puts the pins on the east edge. Lane 1 is the mirror image.
# The high half of a bank is flipped north to south over the low half,
# so that both halves' clock and control pins meet in the middle.
set lane_0_orientation {MY R0 MY R0 MY}
set flipped {R0 MX MY R180}

set nominal {}
set x $core_left
foreach slot {0 1 2 3 4} {
    set x [expr {$x + $scale * [lindex $gap_before_slot $slot]}]
    set orientation [lindex $lane_0_orientation $slot]
    set mirrored_orientation [expr {$orientation eq "MY" ? "R0" : "MY"}]
    lappend nominal [list $x [dict get $banks 0 $slot] $orientation]
    lappend nominal [list [expr {$core_left + $core_right - $x - $macro_width}] [dict get $banks 1 $slot] $mirrored_orientation]
    set x [expr {$x + $macro_width}]
}

# Rows of the stack, bottom to top: each half's pins on the M4 tracks,
# the high half at least the spacing of wide metal above the low one
set wide_spacing_dbu [expr {round(0.072 * $dbu)}]
set row_y_dbu [dict create]
set y_dbu [snap_up [expr {round($macro_y * $dbu)}] $pin_y $track_y_origin $track_y_pitch]
foreach part $stack_order {
    if {$part eq "high"} {
        set y_dbu [snap_up [expr {$y_dbu + [$sram_master getHeight] + $wide_spacing_dbu}] \
            [expr {[$sram_master getHeight] - $pin_y}] $track_y_origin $track_y_pitch]
    }
    dict set row_y_dbu $part $y_dbu
}
puts [format "Bank row, gaps scaled by %.3f, macros %.3f um above the south core edge" \
    $scale [expr {[dict get $row_y_dbu [lindex $stack_order 0]] / double($dbu) - $core_bottom}]]

# West to east; a bank that would come nearer its western neighbour
# than the spacing of wide metal moves east to the next track position.
# Each bank obstructs M1 to M4 over its whole outline, and two banks
# 0.04 um apart left the router four spacing violations on M4.
set west_limit_dbu 0
foreach entry [lsort -real -index 0 $nominal] {
    lassign $entry x parts orientation
    set x_dbu [expr {max(round($x * $dbu), $west_limit_dbu)}]
    set x_dbu [snap_up $x_dbu [dict get $pin_x_of_orientation $orientation] $track_x_origin $track_x_pitch]
    foreach part $stack_order {
        set name [dict get $parts $part]
        set part_orientation [expr {$part eq "high" ? [dict get $flipped $orientation] : $orientation}]
        place_macro -macro_name $name -orientation $part_orientation -exact \
            -location [list [expr {$x_dbu / double($dbu)}] [expr {[dict get $row_y_dbu $part] / double($dbu)}]]

        set inst [$block findInst $name]
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        set west_limit_dbu [expr {[$box xMax] + $wide_spacing_dbu}]
        puts [format "  %-36s %-2s x %8.3f .. %8.3f  y %7.3f .. %7.3f" $name [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
