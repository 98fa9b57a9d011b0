# ----------------------------------------------------------------------
# eco.tcl
# Setup, hold and slew repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block       [ord::get_db_block]
set results_dir $::env(RESULTS_DIR)
set eco_rounds  2

# Slack to keep in hand at SS and FF, in ps. Sign-off's extraction read
# hold at FF up to 1.3 ps worse than this stage's on the first grade
# layout, so hold keeps 5 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

source [file join [file dirname [info script]] timing_modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's own parasitics where a sign-off run left them, else an
# extraction here. The kit has one set of RC rules, so every scene of
# both modes reads the same file, each by name, so that hold at FF is
# timed on it too.
proc read_parasitics {results_dir name} {
    set slow_spef [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : ""}]
    set fast_spef [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : ""}]
    if {$slow_spef eq "" || ![file exists $slow_spef] || $fast_spef eq "" || ![file exists $fast_spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set slow_spef $results_dir/$name.spef
        set fast_spef $slow_spef
        write_spef $slow_spef
    }
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $slow_spef
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene $fast_spef
    }
    puts "Parasitics: $slow_spef (slow), $fast_spef (fast)"
}

proc timing_summary {title setup_margin hold_margin} {
    set setup [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
    set hold  [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts [format "%-22s setup %8.2f ps  hold %8.2f ps  slew %d  capacitance %d" $title $setup $hold $slews $caps]
    return [expr {$setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $caps > 0}]
}

read_parasitics $results_dir 7_eco_before
set failing [timing_summary "Before the ECO" $setup_margin $hold_margin]

# ----------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------

# Each round repairs on the extracted wires, moves only the new and
# resized cells, and reroutes the nets whose pins changed or moved.
for {set round 1} {$failing && $round <= $eco_rounds} {incr round} {
    set master_of [dict create]
    foreach inst [$block getInsts] {
        dict set master_of [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Unchanged cells stay where they are
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $master_of $name] || [dict get $master_of $name] ne [[$inst getMaster] getName]} {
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

    # Wires of every net on a changed cell are routed again
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                lappend rerouted [$net getName]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "ECO round $round: [llength $changed] new or resized cells, [llength [lsort -unique $rerouted]] nets routed again"

    read_parasitics $results_dir 7_eco_round_$round
    set failing [timing_summary "After ECO round $round" $setup_margin $hold_margin]
}
if {$round == 1} {
    puts "ECO: nothing to repair"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $results_dir/7_eco.odb
write_sdc -no_timestamp $results_dir/7_eco.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v -remove_cells [find_physical_only_masters]
