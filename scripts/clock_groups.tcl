# ----------------------------------------------------------------------
# clock_groups.tcl
# core_clk arrivals and skew by clock tree group
# ----------------------------------------------------------------------

# Run in sta with LIBERTY_FILES (one corner), NETLIST, SPEF, SDC, CORNER,
# OUT and SRAM_MACRO (the product's SRAM macro) in the environment. The
# report goes to OUT and stdout, the arrival of every sink to OUT with
# the extension .sinks.tsv.

set clock_name        core_clk
set lane_gate_pattern {^u_lane_([0-9]+)[./]u_lane_gate[./]u_cell$}
set sram_clock_pin    clk

proc emit {text} {
    puts $text
    if {[info exists ::report]} {
        puts $::report $text
    }
}

proc fail {message} {
    emit "FAIL clock_groups: $message"
    exit 1
}

proc ps {value} {
    format %.1f $value
}

# An error of the timer or of the script stops the run with a FAIL line
if {[catch {

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    foreach name {LIBERTY_FILES NETLIST SPEF SDC CORNER OUT SRAM_MACRO} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            fail "$name is not set"
        }
    }
    set corner $::env(CORNER)
    set sram_cell [string trim $::env(SRAM_MACRO)]
    foreach path [concat $::env(LIBERTY_FILES) [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
        if {![file isfile $path] || ![file readable $path]} {
            fail "cannot read $path"
        }
    }

    file mkdir [file dirname $::env(OUT)]
    set report [open $::env(OUT) w]
    set sinks_file [file rootname $::env(OUT)].sinks.tsv

    suppress_msg 1212
    if {[catch {
        foreach liberty $::env(LIBERTY_FILES) {
            read_liberty $liberty
        }
    } message]} {
        fail "Liberty does not load: $message"
    }
    if {[catch {
        read_verilog $::env(NETLIST)
        link_design zcr
    } message]} {
        fail "netlist does not load: $message"
    }
    if {[llength [get_cells -quiet *]] == 0} {
        fail "netlist does not load: no instance in $::env(NETLIST)"
    }
    if {[catch {read_spef $::env(SPEF)} message]} {
        fail "SPEF does not load: $message"
    }

    # The port budgets of the SDC count from the built tree's mean arrival,
    # which its helper reads only once the tree is marked built.
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(SDC)} message]} {
        fail "SDC does not load: $message"
    }
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail "no clock $clock_name in $::env(SDC)"
    }
    set_propagated_clock $clock
    set_cmd_units -time ps

    # ------------------------------------------------------------------
    # Tree walk from the clock port
    # ------------------------------------------------------------------

    # Buffers and inverters pass the clock on, and so does any other cell
    # whose output carries core_clk (the lane gates and the register
    # groups' gates). Every other load must be a register or SRAM clock pin.
    proc carries_clock {pin} {
        foreach found [get_property $pin clocks] {
            if {[get_name $found] eq $::clock_name} {
                return 1
            }
        }
        return 0
    }

    set lane_gates [dict create]
    foreach cell [get_cells -quiet u_lane_*] {
        if {[regexp $lane_gate_pattern [get_full_name $cell] -> lane]} {
            dict set lane_gates [get_full_name $cell] $lane
        }
    }
    if {[dict size $lane_gates] == 0} {
        fail "no lane gate matches $lane_gate_pattern"
    }

    # Each entry: net, inversions, lane gates passed, gates passed, levels
    set sources [get_property $clock sources]
    set source_names [lmap source $sources {get_full_name $source}]
    set pending {}
    foreach source $sources {
        set net [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}]
        if {$net eq "NULL"} {
            fail "the source [get_full_name $source] of $clock_name drives no net"
        }
        lappend pending [list $net 0 {} {} 0]
    }
    set tree_nets  [dict create]
    set net_parent [dict create]
    set gate_input [dict create]
    set sinks      [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inversions lanes gates levels
        set net_name [get_full_name $net]
        if {[dict exists $tree_nets $net_name]} {
            continue
        }
        dict set tree_nets $net_name $net

        foreach port [get_ports -quiet -of_objects $net] {
            if {[lsearch -exact $source_names [get_full_name $port]] < 0} {
                fail "clock net $net_name reaches port [get_full_name $port]"
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set pin_name [get_full_name $pin]
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            set view [$inst liberty_cell]
            if {$view eq "NULL"} {
                fail "$inst_name on the clock tree has no Liberty view"
            }
            set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]

            if {[$view is_buffer] || [$view is_inverter]} {
                set next_inversions [expr {$inversions + [$view is_inverter]}]
                foreach output $outputs {
                    set next [$output net]
                    if {$next ne "NULL"} {
                        dict set net_parent [get_full_name $next] [list $pin $output $net_name]
                        lappend pending [list $next $next_inversions $lanes $gates [expr {$levels + 1}]]
                    }
                }
                continue
            }

            set clock_outputs {}
            foreach output $outputs {
                if {[carries_clock $output]} {
                    lappend clock_outputs $output
                }
            }
            if {[llength $clock_outputs] > 0} {
                set next_lanes $lanes
                if {[dict exists $lane_gates $inst_name]} {
                    lappend next_lanes [dict get $lane_gates $inst_name]
                    dict set gate_input $inst_name [list $pin [lindex $clock_outputs 0] $net_name]
                }
                foreach output $clock_outputs {
                    set next [$output net]
                    if {$next ne "NULL"} {
                        dict set net_parent [get_full_name $next] [list $pin $output $net_name]
                        lappend pending [list $next $inversions $next_lanes [concat $gates [list $inst_name]] $levels]
                    }
                }
                continue
            }

            if {![get_property $pin is_register_clock]} {
                fail "clock load $pin_name is no register or SRAM clock pin"
            }
            set is_sram [expr {[get_name $view] eq $sram_cell && [get_name [$pin port]] eq $sram_clock_pin}]
            if {[llength $lanes] > 1} {
                fail "sink $pin_name fits no group: it is behind the lane gates of lanes [join $lanes {, }]"
            }
            if {[llength $lanes] == 0} {
                if {$is_sram} {
                    fail "sink $pin_name fits no group: an SRAM clock pin on the free tree"
                }
                set group free
            } else {
                set group [expr {$is_sram ? "sram_[lindex $lanes 0]" : "lane_[lindex $lanes 0]"}]
            }
            dict set sinks $pin_name [list $pin $group $inversions $gates $levels $net_name]
        }
    }

    # Every clock pin that the timer clocks by core_clk must lie on the walk
    set timed [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        dict set timed [get_full_name $pin] 1
    }
    foreach pin_name [dict keys $timed] {
        if {![dict exists $sinks $pin_name]} {
            fail "sink $pin_name fits no group: its clock does not come down the buffer and gate tree"
        }
    }
    foreach pin_name [dict keys $sinks] {
        if {![dict exists $timed $pin_name]} {
            fail "$pin_name lies on the tree but the timer clocks it by no $clock_name"
        }
    }

    # Free tree, each lane's gated tree and each lane's banks
    set groups [list free]
    foreach lane [lsort -integer -unique [dict values $lane_gates]] {
        lappend groups lane_$lane
    }
    foreach lane [lsort -integer -unique [dict values $lane_gates]] {
        lappend groups sram_$lane
    }
    set counts [dict create]
    foreach group $groups {
        dict set counts $group 0
    }
    dict for {pin_name record} $sinks {
        dict incr counts [lindex $record 1]
    }
    foreach group $groups {
        if {[dict get $counts $group] == 0} {
            fail "group $group has no sink"
        }
    }

    # ------------------------------------------------------------------
    # Parasitics of the tree
    # ------------------------------------------------------------------

    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "cannot read report_parasitic_annotation"
    }
    set unannotated [dict create]
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S+)$} $line -> driver]} {
            dict set unannotated $driver 1
        }
    }
    dict for {net_name net} $tree_nets {
        foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                            [get_ports -quiet -of_objects $net -filter "direction == input"]] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                fail "clock net $net_name has no parasitics in $::env(SPEF)"
            }
        }
    }

    # ------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------

    # Early and late arrivals carry the SDC's derates. Their middle is the
    # latency that sign-off averages and spreads into its clock figures.
    proc arrivals {pin inversions} {
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "no $::clock_name arrival at [get_full_name $pin]"
        }
        return [list $early $late [expr {($early + $late) / 2.0}]]
    }

    foreach group $groups {
        set members($group) {}
    }

    set tsv [open $sinks_file w]
    puts $tsv [join {group gates levels early_ps late_ps arrival_ps leaf_net last_gate pin} \t]
    dict for {pin_name record} $sinks {
        lassign $record pin group inversions gates levels net_name
        lassign [arrivals $pin $inversions] early late middle
        lappend members($group) [list $middle $early $late $levels [llength $gates] $pin_name]
        set last_gate [expr {[llength $gates] ? [lindex $gates end] : "-"}]
        puts $tsv [join [list $group [llength $gates] $levels [ps $early] [ps $late] [ps $middle] \
            $net_name $last_gate $pin_name] \t]
    }
    close $tsv

    # ------------------------------------------------------------------
    # Group figures
    # ------------------------------------------------------------------

    # Count, earliest, mean and latest middle arrival, the extreme early and
    # late arrivals, levels and the first and last sink of a member list
    proc figures {list} {
        set sorted [lsort -real -index 0 $list]
        set sum 0.0
        set early {}
        set late {}
        set levels {}
        foreach member $sorted {
            set sum [expr {$sum + [lindex $member 0]}]
            lappend early [lindex $member 1]
            lappend late [lindex $member 2]
            lappend levels [lindex $member 3]
        }
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        return [dict create count [llength $sorted] min [lindex $first 0] max [lindex $last 0] \
            mean [expr {$sum / [llength $sorted]}] early [tcl::mathfunc::min {*}$early] \
            late [tcl::mathfunc::max {*}$late] levels [tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels] \
            first [lindex $first 5] last [lindex $last 5]]
    }

    proc group_row {label stats} {
        dict with stats {
            emit [format "%-22s %6d %8s %8s %8s %8s %8s %8s %7s" $label $count [ps $min] [ps $mean] [ps $max] \
                [ps [expr {$max - $min}]] [ps $early] [ps $late] $levels]
        }
    }

    emit "clock_groups: $clock_name at $corner"
    emit "  netlist $::env(NETLIST)"
    emit "  parasitics $::env(SPEF)"
    emit "  constraints $::env(SDC)"
    emit ""
    emit "Arrival is the middle of the early and late arrival with the SDC's derates, in ps from the"
    emit "$clock_name port. Levels count the buffers and inverters from the port to the sink."
    emit ""
    emit [format "%-22s %6s %8s %8s %8s %8s %8s %8s %7s" group sinks min mean max spread early late levels]
    set stats [dict create]
    set registers {}
    foreach group $groups {
        dict set stats $group [figures $members($group)]
        group_row $group [dict get $stats $group]
        if {![string match sram_* $group]} {
            lappend registers {*}$members($group)
        }
    }
    dict set stats registers [figures $registers]
    group_row "registers" [dict get $stats registers]

    # Registers behind a register group's own clock gate and those without
    emit ""
    emit [format "%-22s %6s %8s %8s %8s %8s %8s %8s %7s" "group, own gate" sinks min mean max spread early late levels]
    foreach group $groups {
        if {[string match sram_* $group]} {
            continue
        }
        set lane_gate_count [expr {$group eq "free" ? 0 : 1}]
        set direct {}
        set gated {}
        foreach member $members($group) {
            if {[lindex $member 4] > $lane_gate_count} {
                lappend gated $member
            } else {
                lappend direct $member
            }
        }
        foreach {label list} [list "$group, none" $direct "$group, behind one" $gated] {
            if {[llength $list]} {
                group_row $label [figures $list]
            }
        }
    }

    emit ""
    emit "Earliest and latest sink of each group"
    foreach group [concat $groups registers] {
        emit [format "  %-10s %8s %s" $group [ps [dict get $stats $group min]] [dict get $stats $group first]]
        emit [format "  %-10s %8s %s" "" [ps [dict get $stats $group max]] [dict get $stats $group last]]
    }

    # ------------------------------------------------------------------
    # Where the groups part
    # ------------------------------------------------------------------

    # Buffers from the port down to a net, with the pins that drive it
    proc trunk_of {net_name} {
        set chain {}
        while {[dict exists $::net_parent $net_name]} {
            lassign [dict get $::net_parent $net_name] input output net_name
            set chain [linsert $chain 0 [list $input $output]]
        }
        return $chain
    }

    proc point_row {label pin} {
        lassign [arrivals $pin 0] early late middle
        emit [format "  %-44s %8s %8s %8s  %s" $label [ps $middle] [ps $early] [ps $late] [get_full_name $pin]]
    }

    emit ""
    emit "Arrivals where the groups part: middle, early and late, ps"
    foreach {gate_name lane} [lsort -stride 2 -index 1 -integer $lane_gates] {
        if {![dict exists $gate_input $gate_name]} {
            fail "lane gate $gate_name is not on the $clock_name tree"
        }
        lassign [dict get $gate_input $gate_name] input output net_name
        set chain [trunk_of $net_name]
        emit "lane $lane gate $gate_name, [llength $chain] buffers above it"
        set level 0
        foreach link $chain {
            incr level
            lassign $link buffer_input buffer_output
            set cell [[[$buffer_output instance] liberty_cell] name]
            if {$level == [llength $chain]} {
                point_row "trunk buffer input" $buffer_input
                point_row "trunk buffer output ($cell)" $buffer_output
            } else {
                point_row "level $level output ($cell)" $buffer_output
            }
        }
        point_row "lane gate input" $input
        point_row "lane gate output" $output
        set gate_output [lindex [arrivals $output 0] 2]
        set below {}
        foreach member $members(lane_$lane) {
            lappend below [expr {[lindex $member 0] - $gate_output}]
        }
        emit [format "  %-44s %8s %8s %8s" "registers below the gate: min, mean, max" \
            [ps [tcl::mathfunc::min {*}$below]] [ps [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]] \
            [ps [tcl::mathfunc::max {*}$below]]]
    }

    # ------------------------------------------------------------------
    # Skew between groups
    # ------------------------------------------------------------------

    emit ""
    emit "Skew between groups, ps: B mean less A mean, B latest less A earliest, A latest less B earliest"
    emit [format "  %-8s %-8s %10s %10s %10s" A B mean B-A A-B]
    foreach a $groups {
        foreach b [lrange $groups [expr {[lsearch -exact $groups $a] + 1}] end] {
            if {[regexp {^sram_(.*)} $b -> lane] && $a ne "free" && $a ne "lane_$lane"} {
                continue
            }
            set sa [dict get $stats $a]
            set sb [dict get $stats $b]
            emit [format "  %-8s %-8s %10s %10s %10s" $a $b [ps [expr {[dict get $sb mean] - [dict get $sa mean]}]] \
                [ps [expr {[dict get $sb max] - [dict get $sa min]}]] [ps [expr {[dict get $sa max] - [dict get $sb min]}]]]
        }
    }

    emit ""
    emit "RESULT PASS clock_groups: [dict size $sinks] $clock_name sinks at $corner in [llength $groups] groups,\
        register spread [ps [expr {[dict get $stats registers max] - [dict get $stats registers min]}]] ps"
    close $report

} message]} {
    fail "stopped: [string map {"\n" " "} $message]"
}
