# ----------------------------------------------------------------------
# clock_tree_repair.tcl
# SRAM clock advance, clock rules and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The SRAM clock pins are clocked this much ahead of the registers that
# feed them at SS, so that their 55 ps hold check (50 ps and the 10%
# derate of a typical-only view) holds at FF without hold buffers. The
# bank gates lengthen each branch by a stage, and more of the two clock
# paths is derated apart, so the target is 85 ps rather than 80.
set sram_advance  85.0
set tap_tolerance 8.0

# Timing as sign-off reads it, in both modes: port budgets from the
# built tree
source [file join [file dirname [info script]] timing_modes.tcl]

# ----------------------------------------------------------------------
# Clock rule, tree evened out and scan chains reordered
# ----------------------------------------------------------------------

# The tree is built on estimates from the placement. On global routes
# the trunks to the two lane gates came out up to 25 ps apart, and the
# hold repair there added some 3,000 buffers for it, so the tree is
# evened out on global routes before the repair.
assign_ndr -ndr clock_spacing -all_clocks
global_route
estimate_parasitics -global_routing
if {![info exists ::env(CLOCK_TREE_EVEN_TCL)] || ![file readable $::env(CLOCK_TREE_EVEN_TCL)]} {
    utl::error FLW 974 "CLOCK_TREE_EVEN_TCL names no readable hook to even the tree"
}
source $::env(CLOCK_TREE_EVEN_TCL)

# Scan hops between leaf clocks cost hold buffers, so the chains are
# ordered again now that the leaves are known
source [file join [file dirname [info script]] scan_reorder.tcl]

global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Clock nets below a net, with the inversions on the way
# ----------------------------------------------------------------------

proc clock_tree_nets {root} {
    set found {}
    set pending [list $root 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inversions]
        lappend found $net $inversions
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master_name] && ![string match *_clock_buffer_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$inversions + [regexp {^(INV|CKINV)} $master_name]}]
                }
            }
        }
    }
    return $found
}

proc feeds_lane_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match u_lane_*.u_lane_gate.u_cell [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising-edge arrival at SS; arrival_max also counts falling edges
proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Latest arrival and slowest edge over a bank's clock pins
proc bank_clock_arrival {sram_name} {
    set arrivals [lmap macro [dict get $::sram_bank_macros $sram_name] {late_arrival "$macro/clk"}]
    return [tcl::mathfunc::max {*}$arrivals]
}

proc bank_clock_slew {sram_name} {
    set slews [lmap macro [dict get $::sram_bank_macros $sram_name] \
        {get_property [get_pins "$macro/clk"] slew_max_rise}]
    return [tcl::mathfunc::max {*}$slews]
}

# ----------------------------------------------------------------------
# Branches from a tap to an SRAM clock pin
# ----------------------------------------------------------------------

# A branch is a buffer beside the bank's clock gate, for a tap near the
# bank, or a buffer beside the tap's driver and one beside the gate. The
# gate's own buffer keeps the bank's clock edge sharp, and the one beside
# the driver leaves the tap net and the registers below it a short stub.
# A single buffer that drives the long wire itself was tried and left
# the pin with edges of 150 to 450 ps. Pads, small buffers beside the
# driver, delay the branch in steps finer than the tree's levels.
proc build_branch {block master shape tap sram_name gate_name pin_y last_x {pads 0}} {
    lassign [[[net_driver $tap] getInst] getLocation] start_x start_y
    if {$::branch_stagger > 0 && [regexp {u_(luma_bank_([0-3])|chroma_bank)[./]} $sram_name -> bank luma]} {
        set slot [expr {$luma eq "" ? 4 : $luma}]
        set core [$block getCoreArea]
        set micron [$block getDbUnitsPerMicron]
        set start_y [expr {$start_y + round(($slot - 2) * $::branch_stagger * $micron)}]
        set start_y [expr {min(max($start_y, [$core yMin] + $micron), [$core yMax] - $micron)}]
    }
    set places [lrepeat $pads pad]
    lappend places {*}[expr {$shape eq "near" ? {pin} : {driver pin}}]
    set pad_master [[ord::get_db] findMaster $::branch_pad_cell]

    set cells {}
    set net $tap
    set index 1
    foreach place $places {
        set buffer [odb::dbInst_create $block [expr {$place eq "pad" ? $pad_master : $master}] \
            "${sram_name}_clock_buffer_$index"]
        if {$place eq "pin"} {
            $buffer setLocation $last_x $pin_y
        } else {
            $buffer setLocation $start_x $start_y
        }
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${sram_name}_clock_$index"]
        [$buffer findITerm Y] connect $net
        lappend cells $buffer
        incr index
    }
    [[$block findInst $gate_name] findITerm CLK] connect $net
    return $cells
}

proc remove_branch {block gate_name cells} {
    [[$block findInst $gate_name] findITerm CLK] disconnect
    foreach buffer $cells {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Mean late arrival of the registers that feed a bank
proc feeding_arrival {sram_name} {
    set macros [dict get $::sram_bank_macros $sram_name]
    set inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
    set feeding {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock] && [get_name [get_property $pin instance]] ni $macros} {
            lappend feeding [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $feeding] == 0} {
        utl::error FLW 972 "No register feeds $sram_name"
    }
    return [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]
}

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# Each bank's gate is hung on the net of its lane's tree from which a
# branch puts the pin closest to the target. The taps whose estimate
# is nearest are tried in turn and the best one is kept. The branches
# load the upper nets of the tree and move its registers, so every
# bank is hung a second time once all have branches.
set branch_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_reach  30.0
set branch_slew   60.0

# A gate that drives both halves of a bank has twice the pin load, and
# the product's settings give its edge limit (CLOCK_BANK_SLEW)
if {[info exists ::env(CLOCK_BANK_SLEW)] && $::env(CLOCK_BANK_SLEW) ne ""} {
    set branch_slew $::env(CLOCK_BANK_SLEW)
}

# Delay from a tap to the pin, through the branch and the gate, by its
# length at SS
set branch_delay_near 40.0
set branch_delay_far  60.0
set branch_delay_um   0.6
set branch_tries      4
set ::branch_pad_cell  BUFx4f_ASAP7_75t_L
set ::branch_pad_delay 14.0

# Far branches from one tap put their first buffers and pads beside the
# tap's driver, next to the tree's root buffer and the lane gate. On a
# layout with two macros a bank that cluster drew the block's worst drop,
# so a product's settings can stagger them north and south along the
# channel, this many um a bank slot from the middle one
# (CLOCK_BRANCH_STAGGER).
set ::branch_stagger 0.0
if {[info exists ::env(CLOCK_BRANCH_STAGGER)] && $::env(CLOCK_BRANCH_STAGGER) ne ""} {
    set ::branch_stagger $::env(CLOCK_BRANCH_STAGGER)
}
set branches [dict create]
foreach pass {1 2} {
    foreach {sram_name gate_name net_name} $::sram_clock_nets {
        set sram [$block findInst [lindex [dict get $::sram_bank_macros $sram_name] 0]]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            utl::error FLW 971 "Clock net $net_name of $sram_name is gone after the tree"
        }
        if {[dict exists $branches $sram_name]} {
            global_route -start_incremental
            remove_branch $block $gate_name [dict get $branches $sram_name]
            global_route -end_incremental
            estimate_parasitics -global_routing
        }
        set target [expr {[feeding_arrival $sram_name] - $sram_advance}]

        # Place of the last buffer, beside the bank's gate outside the bank
        set gate [$block findInst $gate_name]
        lassign [$gate getLocation] gate_x pin_y
        set sram_box [$sram getBBox]
        set last_x [expr {$gate_x < [$sram_box xMin] ? \
            $gate_x - [$branch_buffer getWidth] : $gate_x + [[$gate getMaster] getWidth]}]

        # Taps of even inversion driven by buffers of the tree, nearest
        # the target first by a rough estimate. A tap feeds no lane gate:
        # a branch there delays the whole lane against the free tree.
        set candidates {}
        foreach {net inversions} [clock_tree_nets $root] {
            set driver [net_driver $net]
            if {$inversions % 2 != 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[feeds_lane_gate $net]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($last_x - $x) + abs($pin_y - $y)) / double($dbu)}]
            set delay [expr {($distance > $branch_reach ? $branch_delay_far : $branch_delay_near) \
                + $branch_delay_um * $distance}]
            lappend candidates [list $net [expr {[late_arrival [pin_name $driver]] + $delay}] $distance]
        }

        # Taps are timed in turn, earliest estimate within reach first. A
        # branch that comes early gets pads, as many as its lead over the
        # target asks for at the pad's delay, and is timed again; each
        # timing corrects the pad's delay. The best branch is kept.
        set best ""
        set pad_delay $::branch_pad_delay
        set tried 0
        set early [lmap entry $candidates {expr {[lindex $entry 1] <= $target + $tap_tolerance ? $entry : [continue]}}]
        set late  [lmap entry $candidates {expr {[lindex $entry 1] >  $target + $tap_tolerance ? $entry : [continue]}}]
        foreach entry [concat [lsort -real -decreasing -index 1 $early] [lsort -real -increasing -index 1 $late]] {
            if {$tried >= $branch_tries} {
                break
            }
            incr tried
            lassign $entry net estimate distance
            set shape [expr {$distance > $branch_reach ? "far" : "near"}]
            set pads 0
            set timed 0
            while {$timed < 3} {
                incr timed
                global_route -start_incremental
                set cells [build_branch $block $branch_buffer $shape $net $sram_name $gate_name $pin_y $last_x $pads]
                global_route -end_incremental
                estimate_parasitics -global_routing
                set arrival [bank_clock_arrival $sram_name]
                set slew    [bank_clock_slew $sram_name]
                global_route -start_incremental
                remove_branch $block $gate_name $cells
                global_route -end_incremental
                set error [expr {abs($arrival - $target)}]
                puts [format "  %s from %s, %d pads: pin %.1f ps for %.1f, edge %.1f ps" \
                    $sram_name [$net getName] $pads $arrival $target $slew]
                if {$slew <= $branch_slew && ($best eq "" || $error < [lindex $best 2])} {
                    set best [list $net $shape $error $pads]
                }
                if {$timed > 1 && $pads > $last_pads} {
                    set pad_delay [expr {max(5.0, ($arrival - $last_arrival) / ($pads - $last_pads))}]
                }
                set more [expr {round(($target - $arrival) / $pad_delay)}]
                if {$error <= $tap_tolerance || $more <= 0} {
                    break
                }
                set last_pads    $pads
                set last_arrival $arrival
                incr pads $more
            }
            if {$best ne "" && [lindex $best 2] <= $tap_tolerance} {
                break
            }
        }
        if {$best eq ""} {
            utl::error FLW 973 "No branch reaches $sram_name within the slew limit"
        }
        lassign $best net shape error pads
        global_route -start_incremental
        dict set branches $sram_name [build_branch $block $branch_buffer $shape $net $sram_name $gate_name $pin_y $last_x $pads]
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

puts "SRAM clock pins on the register tree"
foreach {sram_name gate_name net_name} $::sram_clock_nets {
    set_dont_touch [get_cells $gate_name]
}
dict for {sram_name cells} $branches {
    foreach buffer $cells {
        set_dont_touch [get_cells [$buffer getName]]
    }
    set tap [[[lindex $cells 0] findITerm A] getNet]
    set mean [feeding_arrival $sram_name]
    set arrival [bank_clock_arrival $sram_name]
    puts [format "  %-36s registers %6.1f ps, pin %6.1f ps, advance %5.1f ps at SS, %d buffers from %s" \
        $sram_name $mean $arrival [expr {$mean - $arrival}] [llength $cells] [$tap getName]]
}

# ----------------------------------------------------------------------
# Repair at SS and FF on global routes
# ----------------------------------------------------------------------

# Clock rule on the branches
foreach {sram_name gate_name net_name} $::sram_clock_nets {
    set gate_net [[[[ord::get_db_block] findInst $gate_name] findITerm GCLK] getNet]
    assign_ndr -ndr clock_spacing -net [$gate_net getName]
}
foreach cells [dict values $branches] {
    foreach buffer $cells {
        assign_ndr -ndr clock_spacing -net [[[$buffer findITerm Y] getNet] getName]
    }
}

# Port budgets again, now from the tree with the banks on it
source [file join [file dirname [info script]] timing_modes.tcl]
global_route
estimate_parasitics -global_routing

repair_timing_helper
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
