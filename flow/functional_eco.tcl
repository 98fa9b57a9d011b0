# ----------------------------------------------------------------------
# functional_eco.tcl
# Patched register cones into the routed release database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_start.odb 7_start.sdc

set block       [ord::get_db_block]
set db          [ord::get_db]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set repair_rounds 3

source [file join [file dirname [info script]] timing_modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Cells, registers and nets of the patch, as written by eco_patch.py
set eco_patch [dict create]
source $::env(ECO_PATCH)
set patch $eco_patch

# Every start cell by name and master, to tell new and resized ones
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "ECO: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 931 "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A net of the patch: a new one, a port's, or the one on a start pin
proc patch_net {reference} {
    set block [ord::get_db_block]
    if {[dict exists $reference new]} {
        set net [$block findNet [dict get $reference new]]
    } elseif {[dict exists $reference port]} {
        set bterm [$block findBTerm [dict get $reference port]]
        if {$bterm eq "NULL"} {
            utl::error FLW 932 "ECO: no port [dict get $reference port]"
        }
        set net [$bterm getNet]
    } else {
        set iterm [find_iterm [find_inst [dict get $reference inst]] [dict get $reference pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[dict get $reference inst]_[dict get $reference pin]_eco"]
            $iterm connect $net
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 933 "ECO: no net for $reference"
    }
    return $net
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# ----------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------

# Routes stay; only the nets touched below are routed again
remove_fillers
global_route -start_incremental

foreach name [dict get $patch nets] {
    odb::dbNet_create $block $name
}

set new_insts {}
set touched   {}

proc place_new {inst entry} {
    $inst setLocation [dict get $entry x] [dict get $entry y]
    $inst setPlacementStatus PLACED
}

foreach entry [dict get $patch cells] {
    set master [$db findMaster [dict get $entry master]]
    if {$master eq "NULL"} {
        utl::error FLW 934 "ECO: no master [dict get $entry master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $entry name]]
    place_new $inst $entry
    dict for {pin reference} [dict get $entry pins] {
        set net [patch_net $reference]
        [find_iterm $inst $pin] connect $net
        lappend touched $net
    }
    lappend new_insts $inst
}

# DFFHQN becomes its scan twin SDFH, as the swap after the floorplan does
foreach entry [dict get $patch registers] {
    set flop_master [dict get $entry master]
    if {![regexp {^DFF(H|L)QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $flop_master -> edge drive suffix]} {
        utl::error FLW 935 "ECO: [dict get $entry name] is a $flop_master, which has no scan twin"
    }
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
    set inst   [odb::dbInst_create $block $master [dict get $entry name]]
    place_new $inst $entry
    dict for {pin reference} [dict get $entry pins] {
        set net [patch_net $reference]
        [find_iterm $inst $pin] connect $net
        lappend touched $net
    }

    # Clock and scan enable of the nearest register of its clock
    set clock_net [$block findNet [dict get $entry clock_net]]
    set enable    [$block findNet [dict get $entry scan_enable_net]]
    [find_iterm $inst CLK] connect $clock_net
    [find_iterm $inst SE] connect $enable
    lappend touched $clock_net $enable

    # Into the chain just ahead of that register
    set next    [find_inst [dict get $entry scan_before]]
    set next_si [find_iterm $next SI]
    set chain   [$next_si getNet]
    $next_si disconnect
    [find_iterm $inst SI] connect $chain
    $next_si connect [[find_iterm $inst QN] getNet]
    lappend touched $chain [[find_iterm $inst QN] getNet]
    lappend new_insts $inst
}

# ----------------------------------------------------------------------
# Changed registers and the logic that no longer drives anything
# ----------------------------------------------------------------------

set removed {}
set dead    {}
foreach entry [dict get $patch changed] {
    set iterm [find_iterm [find_inst [dict get $entry name]] [dict get $entry pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    set net [patch_net [dict get $entry net]]
    $iterm connect $net
    lappend touched $net $old_net
    lappend dead $old_net
}

while {[llength $dead] > 0} {
    set net  [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[catch {$net getName}]} {
        continue
    }
    set drivers {}
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            continue
        }
        foreach input [signal_nets $inst] {
            if {$input ne $net} {
                lappend dead $input
                lappend touched $input
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] cells removed"

# ----------------------------------------------------------------------
# Placement and routing of what changed
# ----------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
proc legalize_changed {start_master} {
    set block   [ord::get_db_block]
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# Wires of the touched nets and of every net on a changed cell are
# removed and routed again
proc route_changed {changed touched tag} {
    set nets $touched
    foreach inst $changed {
        lappend nets {*}[signal_nets $inst]
    }
    set rerouted {}
    foreach net [lsort -unique $nets] {
        if {[catch {$net getName} name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_framing_${tag}_drc.rpt -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/8_framing_${tag}_antenna_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    return [lsort -unique $rerouted]
}

set changed  [legalize_changed $start_master]
set rerouted [route_changed $changed $touched patch]
puts "ECO patch: [llength $changed] cells placed, [llength $rerouted] nets routed again"

# ----------------------------------------------------------------------
# Timing repair rounds
# ----------------------------------------------------------------------

proc read_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach scene {slow shift_slow fast shift_fast} {
        read_spef -corner $scene $spef
    }
}

proc timing_summary {title} {
    set setup [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
    set hold  [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts [format "%-22s setup %8.2f ps  hold %8.2f ps  slew %d  capacitance %d" $title $setup $hold $slews $caps]
    return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

read_parasitics 8_framing_patch
set failing [timing_summary "After the patch"]

for {set round 1} {$failing && $round <= $repair_rounds} {incr round} {
    set round_master [dict create]
    foreach inst [$block getInsts] {
        dict set round_master [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold
    set round_changed [legalize_changed $round_master]
    set round_rerouted [route_changed $round_changed {} round_$round]
    puts "ECO round $round: [llength $round_changed] new or resized cells, [llength $round_rerouted] nets routed again"
    read_parasitics 8_framing_round_$round
    set failing [timing_summary "After ECO round $round"]
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

check_placement -verbose
write_db $results_dir/8_framing.odb
write_sdc -no_timestamp $results_dir/8_framing.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results_dir/8_framing.def
write_verilog $results_dir/8_framing.v -remove_cells [find_physical_only_masters]
