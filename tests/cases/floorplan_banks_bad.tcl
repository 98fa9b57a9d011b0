# ----------------------------------------------------------------------
# floorplan_banks_bad.tcl
# Banks split into two macros, with deliberate faults
# ----------------------------------------------------------------------
#
# openroad -no_init -exit tests/cases/floorplan_banks_bad.tcl, with
#   IN_DEF         placed DEF of a product with one macro a bank
#   SRAM_MACRO     its SRAM macro
#   HALF_MACRO     a macro of the same width and half the height
#   SPLIT_DEF      the design with each bank built from two halves
#   SPLIT_NETLIST  its instances as a netlist, for the starting utilization
#   BAD_DEF        the split design with the faults below
#   PLATFORM_DIR   derived platform (default build/platform/asap7_m7)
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
read_lef [file join $platform_dir lef $::env(HALF_MACRO).lef]
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set whole [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set half  [[ord::get_db] findMaster $::env(HALF_MACRO)]
if {[$half getWidth] != [$whole getWidth] || 2 * [$half getHeight] != [$whole getHeight]} {
    error "$::env(HALF_MACRO) is not $::env(SRAM_MACRO) cut in half across its height"
}

# Lower left corner of the placed macro at x, y in database units
proc place_macro {inst orient x y} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return $inst
}

# ----------------------------------------------------------------------
# Split banks
# ----------------------------------------------------------------------

# Each bank's macro gives way to a lower and an upper half on its
# footprint, the lower in its orientation and the upper flipped north to
# south over it, as the flow stacks them. The halves stay unconnected.
set split 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getMaster] ne $whole || ![regsub {u_macro$} $name {} prefix]} {
        error "$name is not one $::env(SRAM_MACRO) of a bank"
    }
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    odb::dbInst_destroy $inst
    place_macro [odb::dbInst_create $block $half ${prefix}u_macro_low] $orient $x $y
    place_macro [odb::dbInst_create $block $half ${prefix}u_macro_high] [dict get {R0 MX MY R180} $orient] \
        $x [expr {$y + [$half getHeight]}]
    incr split
}
puts "Split $split banks into two $::env(HALF_MACRO) each"
write_def $::env(SPLIT_DEF)

# One line a cell, as synthesis writes them
set channel [open $::env(SPLIT_NETLIST) w]
puts $channel "module zcr;"
foreach inst [$block getInsts] {
    puts $channel "  [[$inst getMaster] getName] \\[$inst getName]  ("
    puts $channel "  );"
}
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Lane 1 luma bank 2 loses its upper half
odb::dbInst_destroy [macro u_lane_1.u_luma_bank_2.u_macro_high]

# Lane 1 luma bank 0 is gone
odb::dbInst_destroy [macro u_lane_1.u_luma_bank_0.u_macro_low]
odb::dbInst_destroy [macro u_lane_1.u_luma_bank_0.u_macro_high]

# The upper half of lane 0 luma bank 3 slides 20 um south onto its
# lower half
set slid [macro u_lane_0.u_luma_bank_3.u_macro_high]
set box [$slid getBBox]
place_macro $slid [$slid getOrient] [$box xMin] [expr {[$box yMin] - 20 * $dbu}]

# The upper half of lane 0's chroma bank is mirrored in place, so its
# pins face away from its lower half's
set mirrored [macro u_lane_0.u_chroma_bank.u_macro_high]
set box [$mirrored getBBox]
place_macro $mirrored [expr {[$mirrored getOrient] eq "R180" ? "MX" : "R180"}] [$box xMin] [$box yMin]

# The upper half of lane 1's luma bank 1 stands unflipped over its lower
# half
set unflipped [macro u_lane_1.u_luma_bank_1.u_macro_high]
set box [$unflipped getBBox]
place_macro $unflipped [expr {[$unflipped getOrient] eq "R180" ? "MY" : "R0"}] [$box xMin] [$box yMin]

write_def $::env(BAD_DEF)
