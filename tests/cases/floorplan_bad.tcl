# ----------------------------------------------------------------------
# floorplan_bad.tcl
# Deliberate faults for the floorplan check
# ----------------------------------------------------------------------
#
# openroad -no_init -exit tests/cases/floorplan_bad.tcl, with
#   IN_DEF        placed DEF
#   OUT_DEF       the same design with the faults below
#   PLATFORM_DIR  derived platform (default build/platform/asap7_m7)
#   SRAM_MACRO    the main line's SRAM macro, one a bank
# Deliberate test faults: every one must make the check fail.

set platform_dir build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $::env(SRAM_MACRO).lef]
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc bank {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no bank $name"
    }
    return $inst
}

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# Lane 0 luma bank 1 turned upside down: its pins face luma bank 2
set turned [bank u_lane_0.u_luma_bank_1.u_macro]
set before [$turned getBBox]
set west  [$before xMin]
set south [$before yMin]
$turned setPlacementStatus PLACED
$turned setOrient R180
lassign [$turned getLocation] x y
set after [$turned getBBox]
$turned setLocation [expr {$x + $west - [$after xMin]}] [expr {$y + $south - [$after yMin]}]
$turned setPlacementStatus FIRM

# Lane 1 chroma bank 7 um north of the row, 7 um into its edge margin
set lifted [bank u_lane_1.u_chroma_bank.u_macro]
$lifted setPlacementStatus PLACED
$lifted setLocation [lindex [$lifted getLocation] 0] [expr {[lindex [$lifted getLocation] 1] + 7 * $dbu}]
$lifted setPlacementStatus FIRM

# A standard cell 0.5 um east of lane 0 luma bank 0, inside its halo
set halo_bank [[bank u_lane_0.u_luma_bank_0.u_macro] getBBox]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match INV* [$master getName]]} {
        $inst setLocation [expr {[$halo_bank xMax] + $dbu / 2}] [expr {[$halo_bank yMin] + 20 * $dbu}]
        puts "Fault: [$inst getName] moved into a bank halo"
        break
    }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Rows of the northmost 15 um go, so the core becomes longer than 4.5:1
# and reaches below the top of the bank row
set cut [expr {[$core yMax] - 15 * $dbu}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
        odb::dbRow_destroy $row
    }
}

# The die one site (0.054 um) wider on the east than DIE_AREA sets
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
set die [$block getDieArea]
puts [format "Fault: die %.3f um wide" [expr {[$die dx] / double($dbu)}]]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# A source stream bit on the south edge and an APB address bit on the
# east edge
place_pin -pin_name s0_axis_tvalid -layer M5 -pin_size {0.024 0.240} \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + 30.0}] 0] -force_to_die_boundary
place_pin -pin_name {paddr[0]} -layer M4 -pin_size {0.240 0.024} \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]] \
    -force_to_die_boundary

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The first flop of chain 0 takes the clock of the first flop of chain
# 14, so chain 0 shifts in two clocks. A design without stitched chains
# fails the scan items anyway.
proc first_flop {port_name} {
    set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
set core_flop [first_flop {scan_in[0]}]
set apb_flop  [first_flop {scan_in[14]}]
if {$core_flop ne "" && $apb_flop ne ""} {
    set clock_pin [$core_flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$apb_flop findITerm CLK] getNet]
    puts "Fault: [$core_flop getName] clocked like [$apb_flop getName]"
} else {
    puts "No stitched chain: the scan fault is not planted"
}

write_def $::env(OUT_DEF)
