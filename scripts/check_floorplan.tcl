# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with
#   DEF_FILE       placed DEF
#   SYNTH_NETLIST  synthesized netlist, for the starting utilization
#   SETTINGS_FILE  the flow's settings, one 'NAME VALUE' a line
#   SRAM_MACRO     the product's SRAM macro, whose LEF is read
#   PLATFORM_DIR   derived platform (default build/platform/asap7_m7)
#   TECH_LEF       technology LEF (default the derived platform's)
#   CHAIN_LIST     optional chain list of the flow, compared when present
#   PENDING_FILE   optional list of misses (signoff/pending); a failing
#                  item listed there as floorplan.ITEM is open, not failed
#   CHECK_LIST_ALL set to list every offender of an item, not the first 10
# Exits 1 when an item fails, and on anything that stops the check.

proc fail {message} {
    puts "CHECK FAIL floorplan: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {DEF_FILE SYNTH_NETLIST SETTINGS_FILE SRAM_MACRO} {
    if {[setting $name ""] eq ""} {
        fail "$name is not set"
    }
}
set def_file      $::env(DEF_FILE)
set synth_netlist $::env(SYNTH_NETLIST)
set settings_file $::env(SETTINGS_FILE)
set sram_macro    $::env(SRAM_MACRO)
set platform_dir  [setting PLATFORM_DIR build/platform/asap7_m7]
set tech_lef      [setting TECH_LEF [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set chain_list    [setting CHAIN_LIST ""]
set pending_file  [setting PENDING_FILE ""]

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Misses listed as floorplan.ITEM, each with its reason
set ::pending [dict create]
if {$pending_file ne ""} {
    if {![file readable $pending_file]} {
        fail "cannot read $pending_file"
    }
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^floorplan\.([a-z_]+)\s+(.*)$} [string trim $line] -> item reason]} {
            dict set ::pending $item $reason
        }
    }
    close $channel
}

# Each item passes, fails or stays open once, with a detail line and its
# offending objects. A listed item that passes fails, so that its row
# goes.
set ::results {}

proc verdict {item passed detail {offenders {}}} {
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {[dict exists $::pending $item]} {
        if {$passed} {
            set passed 0
            set word FAIL
            set detail "$detail; nothing fails under the pending row floorplan.$item: remove the row"
        } else {
            set passed 2
            set word OPEN
            set detail "$detail (pending: [dict get $::pending $item])"
        }
    }
    lappend ::results [list $item $passed]
    puts [format "%s %-20s %s" $word $item $detail]
    set shown [expr {[info exists ::env(CHECK_LIST_ALL)] ? [llength $offenders] : 10}]
    foreach offender [lrange $offenders 0 [expr {$shown - 1}]] {
        puts "       $offender"
    }
    if {[llength $offenders] > $shown} {
        puts "       and [expr {[llength $offenders] - 10}] more"
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

if {![file readable $settings_file]} {
    fail "cannot read $settings_file"
}
set settings [dict create]
set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^([A-Z_0-9]+)\s+(.*)$} $line -> name value]} {
        fail "cannot parse '$line' in $settings_file"
    }
    dict set settings $name [string trim $value]
}
close $channel
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA
        OUTLINE_ASPECT_BAND OUTLINE_UTILIZATION_BAND} {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
        fail "$settings_file does not give $name"
    }
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![string is double -strict [dict get $settings $name]]} {
        fail "$name is '[dict get $settings $name]', not a number"
    }
}
foreach name {OUTLINE_ASPECT_BAND OUTLINE_UTILIZATION_BAND} {
    set band [dict get $settings $name]
    if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]]
            || ![string is double -strict [lindex $band 1]] || [lindex $band 0] > [lindex $band 1]} {
        fail "$name is '$band', not a low and a high bound"
    }
}
foreach name {DIE_AREA CORE_AREA} {
    set corners [dict get $settings $name]
    if {[llength $corners] != 4} {
        fail "$name is '$corners', not four numbers in um"
    }
    foreach value $corners {
        if {![string is double -strict $value]} {
            fail "$name is '$corners', not four numbers in um"
        }
    }
    lassign $corners x_low y_low x_high y_high
    if {$x_high <= $x_low || $y_high <= $y_low} {
        fail "$name is '$corners', not a lower left and an upper right corner"
    }
}

# ----------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------

set lef_files [list $tech_lef]
foreach flavor {R L SL} {
    lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
lappend lef_files [file join $platform_dir lef $sram_macro.lef]
foreach path [concat $lef_files [list $def_file $synth_netlist]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach path $lef_files {
    if {[catch {read_lef $path} message]} {
        fail "reading $path stopped: $message"
    }
}
if {[catch {read_def $def_file} message]} {
    fail "reading $def_file stopped: $message"
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$def_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    fail "$def_file has no rows, so the core is unknown"
}

# ======================================================================
# Outline
# ======================================================================

# Die and core as set, to the database unit
proc box_text {corners} {
    lassign $corners x_low y_low x_high y_high
    return [format "%.3f %.3f %.3f %.3f um (%.3f x %.3f)" $x_low $y_low $x_high $y_high \
        [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

foreach {item name box} [list die_area DIE_AREA $die core_area CORE_AREA $core] {
    set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    set expected [dict get $settings $name]
    set matches 1
    foreach value $placed setting $expected {
        if {round($value * $dbu) != round($setting * $dbu)} {
            set matches 0
        }
    }
    set label [lindex [split $item _] 0]
    if {$matches} {
        verdict $item 1 "$label [box_text $placed] as $name sets"
    } else {
        verdict $item 0 "$label [box_text $placed], but $name sets [box_text $expected]"
    }
}

# Aspect and utilization bands are the product's (OUTLINE_ASPECT_BAND,
# OUTLINE_UTILIZATION_BAND)
set aspect [expr {$core_width / $core_height}]
lassign [dict get $settings OUTLINE_ASPECT_BAND] aspect_low aspect_high
verdict outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "core %.3f x %.3f um, aspect %.2f (%.2f to %.2f, long edges north and south)" \
        $core_width $core_height $aspect $aspect_low $aspect_high]

# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------

# Cell and macro area of the synthesized netlist, by the sizes of the
# LEF masters. A line that names a cell which no LEF has stops the check.
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set synthesized_area 0.0
set synthesized_cells 0
set unknown_masters {}
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\($} $line -> master_name]} {
        continue
    }
    if {$master_name in $keywords} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        dict incr unknown_masters $master_name
        continue
    }
    set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr synthesized_cells
}
close $channel
if {[dict size $unknown_masters] > 0} {
    fail "$synth_netlist uses cells that no LEF has: [dict keys $unknown_masters]"
}
if {$synthesized_cells == 0} {
    fail "$synth_netlist holds no cell"
}

# The outline is fixed, so a netlist after the freeze may fill its core
# to somewhat more or less than the share that sized it
lassign [dict get $settings CORE_AREA] x_low y_low x_high y_high
set fixed_core_area [expr {($x_high - $x_low) * ($y_high - $y_low)}]
set utilization [expr {$synthesized_area / $fixed_core_area}]
lassign [dict get $settings OUTLINE_UTILIZATION_BAND] lowest highest
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%d synthesized cells and macros of %.1f um2 in the set core of %.1f um2: %.2f%% (%.0f%% to %.0f%%)" \
        $synthesized_cells $synthesized_area $fixed_core_area [expr {100 * $utilization}] \
        [expr {100 * $lowest}] [expr {100 * $highest}]]

# ======================================================================
# Macros
# ======================================================================

# Lane 0 from west to east; lane 1 is its mirror image
set lane_0_order {luma_bank_0 luma_bank_1 luma_bank_2 luma_bank_3 chroma_bank}

# Every block is a macro of a lane bank, u_lane_L.u_BANK.u_macro*. The
# product sets how many macros a bank holds, so every bank must hold the
# same macros as the others.
set macros {}
set stray_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain [$inst getName]]
    if {[regexp {^u_lane_([01])\.u_(luma_bank_[0-3]|chroma_bank)\.(u_macro[a-z_]*)$} $name -> lane bank leaf]
            && [[$inst getMaster] getName] eq $sram_macro} {
        dict set macros "$lane $bank" $leaf $inst
    } else {
        lappend stray_macros "$name ([[$inst getMaster] getName])"
    }
}

proc label {key} {
    lassign $key lane bank
    return "lane $lane $bank"
}

# The leaf names that most banks hold set the bank's macros
set layouts [dict create]
dict for {key leaves} $macros {
    dict incr layouts [lsort [dict keys $leaves]]
}
set bank_leaves [lindex [lsort -stride 2 -index 1 -integer -decreasing $layouts] 0]
set per_bank [llength $bank_leaves]
set expected_count [expr {2 * [llength $lane_0_order]}]
set uneven {}
foreach lane {0 1} {
    foreach bank $lane_0_order {
        set key [list $lane $bank]
        if {![dict exists $macros $key]} {
            lappend uneven "[label $key]: no macro"
            continue
        }
        set leaves [lsort [dict keys [dict get $macros $key]]]
        if {$leaves ne $bank_leaves} {
            lappend uneven "[label $key] holds [join $leaves {, }], the other banks [join $bank_leaves {, }]"
        }
    }
}
set shape [expr {$per_bank > 1 ? " of $per_bank macros" : ""}]
verdict macro_count [expr {[dict size $macros] == $expected_count && [llength $uneven] == 0 && [llength $stray_macros] == 0}] \
    "[dict size $macros] of $expected_count lane banks$shape, [llength $stray_macros] other macros" \
    [concat $uneven $stray_macros]
if {[dict size $macros] == 0} {
    fail "no lane bank in $def_file, so the macro items cannot run"
}

# A macro goes by its bank's name where the bank holds only that one
proc macro_label {key leaf} {
    if {[dict size [dict get $::macros $key]] == 1} {
        return [label $key]
    }
    return "[label $key] $leaf"
}

# Each bank's outline, over all its macros, in database units
set banks [dict create]
dict for {key leaves} $macros {
    set boxes [lmap inst [dict values $leaves] {$inst getBBox}]
    dict set banks $key [list \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# ----------------------------------------------------------------------
# Orientation, row, core and edge margins
# ----------------------------------------------------------------------

# The high half of a two-macro bank is flipped north to south over the
# low half (MX or R180), so that both halves' clock pins meet; every
# other macro stands in R0 or MY. No macro is turned.
set turned {}
set stacked 0
dict for {key leaves} $macros {
    dict for {leaf inst} $leaves {
        set allowed [expr {[string match *_high $leaf] ? {MX R180} : {R0 MY}}]
        if {[string match *_high $leaf]} {
            set stacked 1
        }
        if {[$inst getOrient] ni $allowed} {
            lappend turned "[macro_label $key $leaf]: [$inst getOrient]"
        }
    }
}
verdict macro_orientation [expr {[llength $turned] == 0}] \
    [expr {$stacked ? "every low half R0 or MY, every high half MX or R180, never turned" : "every bank R0 or MY, never turned"}] $turned

set bottoms {}
set tops {}
dict for {key box} $banks {
    lassign $box x_low y_low x_high y_high
    dict lappend bottoms $y_low [label $key]
    dict lappend tops $y_high [label $key]
}
set offenders {}
if {[dict size $bottoms] > 1 || [dict size $tops] > 1} {
    dict for {bottom names} $bottoms {
        lappend offenders [format "bottom at %.3f um: %s" [microns $bottom] [join $names ", "]]
    }
}
verdict macro_row [expr {[llength $offenders] == 0}] "every bank at one height, in one row" $offenders

# Banks may not overlap, and neither may the macros of one bank
set west_to_east [lsort -integer -index 1 [lmap {key box} $banks {list $key [lindex $box 0]}]]
set order [lmap entry $west_to_east {label [lindex $entry 0]}]
set expected_order [concat \
    [lmap bank $lane_0_order {label [list 0 $bank]}] \
    [lmap bank [lreverse $lane_0_order] {label [list 1 $bank]}]]
set overlaps {}
foreach west [lrange $west_to_east 0 end-1] east [lrange $west_to_east 1 end] {
    if {[lindex [dict get $banks [lindex $west 0]] 2] > [lindex [dict get $banks [lindex $east 0]] 0]} {
        lappend overlaps "[label [lindex $west 0]] overlaps [label [lindex $east 0]]"
    }
}
dict for {key leaves} $macros {
    set pairs [lsort -stride 2 -index 0 $leaves]
    foreach {leaf inst} $pairs {
        set box [$inst getBBox]
        foreach {other other_inst} [lrange $pairs [expr {[lsearch -exact $pairs $leaf] + 2}] end] {
            set other_box [$other_inst getBBox]
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
                    && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                lappend overlaps "[label $key]: $leaf overlaps $other"
            }
        }
    }
}
verdict macro_order [expr {$order eq $expected_order && [llength $overlaps] == 0}] \
    "west to east: [join $order {, }]" $overlaps

set outside {}
set north_margin 1e9
set south_margin 1e9
dict for {key box} $banks {
    lassign $box x_low y_low x_high y_high
    if {$x_low < [$core xMin] || $x_high > [$core xMax] || $y_low < [$core yMin] || $y_high > [$core yMax]} {
        lappend outside [label $key]
    }
    set north_margin [expr {min($north_margin, [microns [expr {[$core yMax] - $y_high}]])}]
    set south_margin [expr {min($south_margin, [microns [expr {$y_low - [$core yMin]}]])}]
}
verdict macro_in_core [expr {[llength $outside] == 0}] "every bank inside the core" $outside

# About 10 um is asked for, so that a cell strip runs on both sides of
# the bank row; 8 um is the least taken as about 10.
set edge_margin 8.0
verdict macro_edge_margin [expr {$north_margin >= $edge_margin && $south_margin >= $edge_margin}] \
    [format "%.3f um from the north core edge, %.3f um from the south (at least %.1f)" \
        $north_margin $south_margin $edge_margin]

# ----------------------------------------------------------------------
# Pin faces
# ----------------------------------------------------------------------

# The side of a macro's signal pins, from their placed shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    return [expr {$sum / $count < $centre ? "west" : "east"}]
}

# A bank's side is that of all its macros
set bank_sides [dict create]
set split_faces {}
dict for {key leaves} $macros {
    set sides [dict map {leaf inst} $leaves {pin_side $inst}]
    set side [lsort -unique [dict values $sides]]
    if {[llength $side] > 1} {
        lappend split_faces "[label $key]: [join [lmap {leaf face} [lsort -stride 2 -index 0 $sides] {list $leaf pins $face}] {, }]"
        set side split
    }
    dict set bank_sides $key $side
}

# Luma banks 0 and 1, and 2 and 3, face each other across a channel
# that no other bank cuts; each chroma bank faces its lane column, which
# lies between it and the centre line.
set centre_line [expr {([$core xMin] + [$core xMax]) / 2.0}]
set positions [lmap entry $west_to_east {lindex $entry 0}]
set misfaced $split_faces
dict for {key box} $banks {
    lassign $key lane bank
    set side [dict get $bank_sides $key]
    if {$side eq "split"} {
        continue
    }
    set at [lsearch -exact $positions $key]
    if {$bank eq "chroma_bank"} {
        set towards_centre [expr {[lindex $box 2] <= $centre_line ? "east" : "west"}]
        if {$side ne $towards_centre} {
            lappend misfaced "[label $key]: pins $side, lane column $towards_centre"
        }
        continue
    }
    regexp {([0-3])$} $bank -> index
    set partner [list $lane luma_bank_[expr {$index ^ 1}]]
    set neighbour [expr {$side eq "east" ? [lindex $positions [expr {$at + 1}]] : ($at > 0 ? [lindex $positions [expr {$at - 1}]] : "")}]
    if {$neighbour ne $partner} {
        lappend misfaced "[label $key]: pins $side, facing [expr {$neighbour eq "" ? "the core edge" : [label $neighbour]}]"
        continue
    }
    set partner_side [dict get $bank_sides $partner]
    if {$partner_side eq $side} {
        lappend misfaced "[label $key]: pins $side, and [label $partner] turns its pins $partner_side too"
    }
}
verdict macro_pin_faces [expr {[llength $misfaced] == 0}] \
    "luma pins face their channel, chroma pins face their lane column" $misfaced

# ----------------------------------------------------------------------
# Keep-out halos
# ----------------------------------------------------------------------

# The flow keeps rows, and so every cell, out of a halo around each
# macro. A halo set on the instance counts where it is larger.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set halos {}
dict for {key leaves} $macros {
    dict for {leaf inst} $leaves {
        set box [$inst getBBox]
        set grow_left [expr {round($halo_x * $dbu)}]
        set grow_right $grow_left
        set grow_bottom [expr {round($halo_y * $dbu)}]
        set grow_top $grow_bottom
        set instance_halo [$inst getHalo]
        if {$instance_halo ne "NULL"} {
            set grow_left   [expr {max($grow_left, [$instance_halo xMin])}]
            set grow_bottom [expr {max($grow_bottom, [$instance_halo yMin])}]
            set grow_right  [expr {max($grow_right, [$instance_halo xMax])}]
            set grow_top    [expr {max($grow_top, [$instance_halo yMax])}]
        }
        lappend halos [list [macro_label $key $leaf] \
            [expr {[$box xMin] - $grow_left}] [expr {[$box yMin] - $grow_bottom}] \
            [expr {[$box xMax] + $grow_right}] [expr {[$box yMax] + $grow_top}]]
    }
}

proc in_halo {box} {
    foreach halo $::halos {
        lassign $halo name x_low y_low x_high y_high
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            return $name
        }
    }
    return ""
}

set rows_inside {}
foreach row [$block getRows] {
    set name [in_halo [$row getBBox]]
    if {$name ne ""} {
        lappend rows_inside "[$row getName] in the halo of $name"
    }
}
set cells_inside {}
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cell_count
    set name [in_halo [$inst getBBox]]
    if {$name ne ""} {
        lappend cells_inside "[plain [$inst getName]] in the halo of $name"
    }
}
verdict macro_halo [expr {$halo_x > 0 && $halo_y > 0 && [llength $rows_inside] == 0 && [llength $cells_inside] == 0}] \
    [format "halo %.2f um east and west, %.2f um north and south: %d rows and %d of %d cells inside" \
        $halo_x $halo_y [llength $rows_inside] [llength $cells_inside] $cell_count] \
    [concat $cells_inside $rows_inside]

# ======================================================================
# Port sides
# ======================================================================

# Sides by interface; source streams over their own lane column, the
# strobes, clock and output stream between the chroma banks
foreach lane {0 1} {
    if {![dict exists $banks "$lane chroma_bank"]} {
        fail "lane $lane has no chroma bank, so the lane columns are unknown"
    }
}
set chroma_0_east [lindex [dict get $banks {0 chroma_bank}] 2]
set chroma_1_west [lindex [dict get $banks {1 chroma_bank}] 0]
set lane_0_span [list $chroma_0_east $centre_line]
set lane_1_span [list $centre_line $chroma_1_west]
set centre_span [list $chroma_0_east $chroma_1_west]
set port_rules [list \
    {s0_axis_*}                                                north $lane_0_span \
    {s1_axis_*}                                                north $lane_1_span \
    {core_clk core_rst_n frame_start handoff}                  north $centre_span \
    {m_axis_*}                                                 south $centre_span \
    {pclk presetn paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr} west {} \
    {test_mode scan_en scan_in* scan_out*}                     west {} \
]

proc port_side {box} {
    set die $::die
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set name [plain [$bterm getName]]
    set rule ""
    foreach {patterns side span} $port_rules {
        foreach pattern $patterns {
            if {[string match $pattern [regsub {\[[0-9]+\]$} $name {}]] || [string match $pattern $name]} {
                set rule [list $side $span]
                break
            }
        }
        if {$rule ne ""} {
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name: no side in the specification"
        continue
    }
    lassign $rule side span
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name: not placed"
        continue
    }
    set box [$bterm getBBox]
    set placed_side [port_side $box]
    if {$placed_side ne $side} {
        lappend misplaced "$name: $placed_side, not $side"
        continue
    }
    if {$span ne ""} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lassign $span low high
        if {$x < $low || $x > $high} {
            lappend misplaced [format "%s: x %.3f um outside %.3f to %.3f" $name [microns $x] [microns $low] [microns $high]]
        }
    }
}
verdict port_sides [expr {[llength $misplaced] == 0}] \
    "$port_count ports: streams and strobes north, output south, APB and test west" $misplaced

# ======================================================================
# Routing layers
# ======================================================================

# The derived stack ends at M7
set removed_layers {M8 M9 V7 V8}
set present {}
foreach name $removed_layers {
    if {[$tech findLayer $name] ne "NULL"} {
        lappend present "layer $name in [file tail $tech_lef]"
    }
}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $removed_layers} {
            lappend present "via [$via getName] uses [$layer getName]"
            break
        }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer [[$rule getViaLayerRule $index] getLayer]
        if {$layer ne "NULL" && [$layer getName] in $removed_layers} {
            lappend present "via rule [$rule getName] uses [$layer getName]"
            break
        }
    }
}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} {
    lappend present "MAX_ROUTING_LAYER is $max_layer, not M7"
}
verdict routing_layers [expr {[llength $present] == 0}] \
    "MAX_ROUTING_LAYER $max_layer, no M8, M9, V7 or V8 in the technology" $present

# ======================================================================
# Scan chains
# ======================================================================

# Chains 0 to 13 and 15 shift in core_clk and chain 14 in pclk, each at
# most 1,200 flops long
set chain_count 16
set chain_limit 1200
set chain_clocks [lrepeat 14 core_clk]
lappend chain_clocks pclk core_clk

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The scan input pins and scan output ports that a net reaches through
# repeaters; functional loads and other ports are passed over
proc hop_ends {net} {
    set ends {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
                lappend ends [list port [plain [$bterm getName]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $ends
}

# The clock port behind a net, back through repeaters and clock gates
proc clock_port {net} {
    if {[dict exists $::clock_of_net $net]} {
        return [dict get $::clock_of_net $net]
    }
    set port "unknown"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [plain [$bterm getName]]
        }
    }
    if {$port eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set input_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set input [$inst findITerm $input_pin]
            if {([is_repeater $inst] || $input_pin eq "CLK") && $input ne "NULL" && [$input getNet] ne "NULL"} {
                set port [clock_port [$input getNet]]
            }
        }
    }
    dict set ::clock_of_net $net $port
    return $port
}
set ::clock_of_net [dict create]

# Synchronizer first stages, by the instance names of the wrappers
set first_stage_pattern {(^|\.)u_[a-z0-9_]*sync\.stage_1(\[[0-9]+\])?(\$|$)}
set first_stages [dict create]
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp $first_stage_pattern $name]} {
        dict set first_stages $inst $name
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}

set broken {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_in  "scan_in\[$chain\]"
    set port_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $port_in]
    set flops {}
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "chain $chain: no port $port_in"
        lappend chains $flops
        continue
    }
    set net [$bterm getNet]
    while {1} {
        set ends [hop_ends $net]
        if {[llength $ends] == 0} {
            if {[llength $flops] == 0} {
                lappend broken "chain $chain: $port_in reaches no scan flop, so the chain is not stitched"
            } else {
                lappend broken "chain $chain: ends after [llength $flops] flops at [plain [[lindex $flops end] getName]], short of $port_out"
            }
            break
        }
        if {[llength $ends] > 1} {
            lappend broken "chain $chain: branches into [llength $ends] ends after [llength $flops] flops"
            break
        }
        lassign [lindex $ends 0] kind object
        if {$kind eq "port"} {
            if {$object ne $port_out} {
                lappend broken "chain $chain: ends at $object, not $port_out"
            } elseif {[llength $flops] == 0} {
                lappend broken "chain $chain: $port_in reaches $port_out through no flop"
            }
            break
        }
        if {[dict get $scan_flops $object] > 0} {
            lappend broken "chain $chain: [plain [$object getName]] is reached twice"
            break
        }
        dict set scan_flops $object [expr {$chain + 1}]
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain: [plain [$object getName]] drives nothing"
            break
        }
    }
    lappend chains $flops
}
set stitched_count [llength [lsearch -all -exact -not [lmap flops $chains {llength $flops}] 0]]
verdict scan_chains [expr {[llength $broken] == 0}] \
    "$stitched_count of $chain_count chains run from scan_in to scan_out" $broken

if {$stitched_count == 0} {
    set reason "no chain is stitched in [file tail $def_file]"
    foreach item {scan_length scan_clocks scan_first_stages scan_coverage} {
        verdict $item 0 "cannot be judged: $reason"
    }
} else {
    set long {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [llength [lindex $chains $chain]]
        lappend lengths $length
        if {$length > $chain_limit} {
            lappend long "chain $chain: $length flops"
        }
    }
    verdict scan_length [expr {[llength $long] == 0}] \
        "at most $chain_limit flops a chain; lengths [join $lengths { }]" $long

    set mixed {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clocks [dict create]
        foreach flop [lindex $chains $chain] {
            dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
        }
        set expected [lindex $chain_clocks $chain]
        if {[dict size $clocks] == 0} {
            continue
        }
        if {[dict keys $clocks] ne [list $expected]} {
            lappend mixed "chain $chain: [join [lmap {clock count} $clocks {list $count $clock}] {, }] flops, all $expected expected"
        }
    }
    verdict scan_clocks [expr {[llength $mixed] == 0}] \
        "one clock a chain: core_clk for chains 0 to 13 and 15, pclk for chain 14" $mixed

    set on_chain {}
    dict for {inst name} $first_stages {
        if {[dict exists $scan_flops $inst] && [dict get $scan_flops $inst] > 0} {
            set chain [expr {[dict get $scan_flops $inst] - 1}]
            set last [expr {[lindex $chains $chain end] eq $inst ? ", its last flop" : ""}]
            lappend on_chain "$name on chain $chain$last"
        }
    }
    verdict scan_first_stages [expr {[dict size $first_stages] > 0 && [llength $on_chain] == 0}] \
        "[dict size $first_stages] synchronizer first stages, none on a chain" $on_chain

    set unstitched {}
    dict for {inst chain} $scan_flops {
        if {$chain == 0} {
            lappend unstitched [plain [$inst getName]]
        }
    }
    verdict scan_coverage [expr {[llength $unstitched] == 0}] \
        "[expr {[dict size $scan_flops] - [llength $unstitched]}] of [dict size $scan_flops] scan flops on a chain" $unstitched
}

# ----------------------------------------------------------------------
# Chain list of the flow
# ----------------------------------------------------------------------

# The shift simulation reads the flow's list, so where the list exists
# it must name the traced flops in the traced order
if {$chain_list ne "" && [file readable $chain_list] && $stitched_count > 0} {
    set listed [dict create]
    set channel [open $chain_list]
    set chain ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain\s+([0-9]+)} $line -> chain]} {
            dict set listed $chain {}
        } elseif {$chain ne "" && [regexp {^\s*[0-9]+\s+(\S+)} $line -> name]} {
            dict lappend listed $chain [plain $name]
        }
    }
    close $channel
    set differences {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set traced [lmap flop [lindex $chains $chain] {plain [$flop getName]}]
        set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
        if {$traced ne $expected} {
            lappend differences "chain $chain: [llength $traced] traced, [llength $expected] listed"
        }
    }
    verdict scan_list [expr {[llength $differences] == 0}] "[file tail $chain_list] lists the traced chains" $differences
} else {
    puts "NOTE scan_list            not compared: no chain list of the flow, or no stitched chain"
}

# ======================================================================
# Verdict
# ======================================================================

set judged [lmap result $::results {lindex $result 0}]
dict for {item reason} $::pending {
    if {$item ni $judged} {
        verdict pending_rows 0 "the pending row floorplan.$item names no item that was judged"
    }
}

set failed [llength [lsearch -all -index 1 $::results 0]]
set open   [llength [lsearch -all -index 1 $::results 2]]
if {$failed > 0} {
    fail "$failed of [llength $::results] items failed, $open open"
}
puts "CHECK PASS floorplan: [llength $::results] items, $open open"
