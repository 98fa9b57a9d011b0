# ----------------------------------------------------------------------
# handoff.tcl
# Abstract, parasitics, constraints and timing views of the block
# ----------------------------------------------------------------------

# HANDOFF_STEP names the session's step: abstract runs in openroad,
# constraints and timing in sta. The timing steps read the hand-off
# netlist and SPEF, so that the views rest on the files handed over.

proc require {args} {
    foreach name $args {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts stderr "handoff: $name is not set"
            exit 1
        }
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

require HANDOFF_STEP

# ----------------------------------------------------------------------
# Abstract step: extraction and abstract LEF
# ----------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, which the
# extraction would then take as zero. The platform's RC settings hold
# one value for each via (in kohm, the cell libraries' unit), and the
# sign-off extraction uses the same values, so both SPEF files agree.
proc set_via_resistance {rc_file} {
    set found 0
    foreach {line layer kilohms} [regexp -all -inline -line \
            {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read_text $rc_file]] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            puts stderr "handoff: $rc_file names $layer, which the technology lacks"
            exit 1
        }
        $cut setResistance [expr {$kilohms * 1000.0}]
        incr found
    }
    if {$found == 0} {
        puts stderr "handoff: no via resistance in $rc_file"
        exit 1
    }
    puts "handoff: resistance of $found cut layers from $rc_file"
}

# The kit has one set of RC rules, so one extraction serves every corner
proc write_abstract_views {} {
    require HANDOFF_LEFS HANDOFF_DEF HANDOFF_RC_FILE HANDOFF_RCX_RULES HANDOFF_SPEF HANDOFF_LEF
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)

    set_via_resistance $::env(HANDOFF_RC_FILE)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)

    # Each layer in use is blocked over the die, pins aside
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

proc read_block {} {
    require HANDOFF_NETLIST HANDOFF_SPEF
    read_verilog $::env(HANDOFF_NETLIST)
    link_design zcr
    read_spef $::env(HANDOFF_SPEF)
}

# ----------------------------------------------------------------------
# Constraints step: one mode at one corner, port delays resolved
# ----------------------------------------------------------------------

# The mode's constraints are sourced as the flow sources them after the
# clock tree, with one corner loaded, so that each port budget counts
# from the register whose clock arrival lies nearest that corner's mean,
# as in sign-off. The register differs by corner, so each corner gets a
# file of its own. The timer writes the constraints out with that
# register named in each port delay, which any OpenSTA session reads
# without the helper that chose it.
# The port budget helper picks, for each clock, the register whose
# arrival lies nearest the mean, and near-equal candidates can rank
# differently here than in the sign-off session (4 ps apart at SS in
# run 008). Each clock's reference register is therefore taken from the
# constraints that the sign-off run of this layout resolved, so that the
# hand-off budgets equal sign-off's.
proc reference_pins {text} {
    set pins [dict create]
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
            puts stderr "handoff: clock $clock has more than one reference register"
            exit 1
        }
        dict set pins $clock $pin
    }
    return $pins
}

proc align_reference_pins {text} {
    require HANDOFF_REFERENCE_SDC
    if {![file readable $::env(HANDOFF_REFERENCE_SDC)]} {
        puts stderr "handoff: cannot read the sign-off constraints $::env(HANDOFF_REFERENCE_SDC)"
        exit 1
    }
    set ours   [reference_pins $text]
    set theirs [reference_pins [read_text $::env(HANDOFF_REFERENCE_SDC)]]
    set mapping {}
    dict for {clock pin} $ours {
        if {![dict exists $theirs $clock]} {
            puts stderr "handoff: the sign-off constraints give no reference register for $clock"
            exit 1
        }
        set signoff_pin [dict get $theirs $clock]
        set found [sta::find_pin $signoff_pin]
        if {$found eq "" || $found eq "NULL"} {
            puts stderr "handoff: $signoff_pin of the sign-off constraints is not in this netlist"
            exit 1
        }
        lappend mapping "\{$pin\}" "\{$signoff_pin\}"
        puts "handoff: $clock budgets count from $signoff_pin (this session chose $pin)"
    }
    return [string map $mapping $text]
}

proc write_mode_constraints {} {
    require HANDOFF_LIBERTY_FILES HANDOFF_SOURCE_SDC HANDOFF_MODE_SDC
    foreach liberty $::env(HANDOFF_LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_block

    set ::clock_tree_built 1
    source $::env(HANDOFF_SOURCE_SDC)

    set written $::env(HANDOFF_MODE_SDC).written
    write_sdc -no_timestamp -digits 4 $written
    set text [read_text $written]
    file delete $written
    if {[regexp -line {^\s*source\M|signoff|at_mean_arrival} $text]} {
        puts stderr "handoff: the written constraints still call the port budget helper"
        exit 1
    }
    set text [align_reference_pins $text]
    set header "# [file tail $::env(HANDOFF_MODE_SDC)]: hand-off constraints, written by flow/handoff.tcl\n"
    append header "# from $::env(HANDOFF_SOURCE_SDC) on the final netlist and parasitics.\n"
    append header "# The reason for each exception is given in that file.\n"
    write_text $::env(HANDOFF_MODE_SDC) $header$text
    puts "handoff: [file tail $::env(HANDOFF_SOURCE_SDC)] written to $::env(HANDOFF_MODE_SDC)"
}

# ----------------------------------------------------------------------
# Timing step: constraints without port driving cells
# ----------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, and
# the top level gives its own drivers, so the set_driving_cell commands
# are left out of a copy of the constraints. Commands are split whole,
# so that a continued line goes with its command.
proc write_view_constraints {source target} {
    set kept {}
    set dropped 0
    set command ""
    foreach line [split [read_text $source] "\n"] {
        append command $line "\n"
        if {![info complete $command] || [regexp {\\\n$} $command]} {
            continue
        }
        if {[regexp {^\s*set_driving_cell\M} $command]} {
            incr dropped
        } else {
            append kept $command
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        puts stderr "handoff: $source ends inside a command"
        exit 1
    }
    if {$dropped == 0} {
        puts stderr "handoff: $source has no set_driving_cell command to leave out"
        exit 1
    }
    write_text $target "# $source without its set_driving_cell commands\n$kept"
    puts "handoff: $dropped set_driving_cell command(s) left out of $target"
}

# ----------------------------------------------------------------------
# Timing step: output delays against the load outside the block
# ----------------------------------------------------------------------

# write_timing_model indexes a clock-to-output table by the whole load
# of the port's driver, the block's own wire to the pin included, while
# the integrating level looks it up with its own load alone. Where that
# wire is long the table then falls short of the block's delay (35 ps
# for pready at TT). Each table is therefore filled again from flat
# timing with each of its index loads set on the ports. A load takes
# effect only with the wires read again, so the output nets are kept in
# a SPEF of their own, which reads in a fraction of a second.
# The writer gives the latest arrival only. The earliest arrival and
# slew at each load are written beside it for the early view, which the
# integrating level reads for hold.
proc write_output_parasitics {source target} {
    set input [open $source r]
    set output [open $target w]
    set block ""
    set header 1
    set kept 0
    set keep 0
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            if {$keep} {
                puts -nonewline $output $block
                incr kept
            }
            set header 0
            set block ""
            set keep 0
        }
        if {$header} {
            puts $output $line
            continue
        }
        append block $line "\n"
        if {[regexp {^\*P \S+ O\M} $line]} {
            set keep 1
        }
    }
    if {$keep} {
        puts -nonewline $output $block
        incr kept
    }
    close $input
    close $output
    return $kept
}

proc write_output_tables {liberty spef target} {
    # Every table of the written view is indexed by load alone
    set loads {}
    foreach {index values} [regexp -all -inline {index_1\("([^"]*)"\)} [read_text $liberty]] {
        foreach load [split [string map {" " ""} $values] ,] {
            lappend loads $load
        }
    }
    set loads [lsort -real -unique $loads]
    if {![llength $loads]} {
        puts stderr "handoff: no load index in $liberty"
        exit 1
    }
    set nets [write_output_parasitics $::env(HANDOFF_SPEF) $spef]

    # The view carries neither derates nor the integrating level's load
    unset_timing_derate
    set clock_port [dict create]
    foreach clock [all_clocks] {
        dict set clock_port [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
    }
    set channel [open $target w]
    foreach load $loads {
        set_load $load [all_outputs]
        read_spef $spef
        foreach rf {rise fall} {
            foreach {arrival delay} {late max early min} {
                foreach end [find_timing_paths -${rf}_to [all_outputs] -path_delay $delay \
                                 -group_path_count 100000000] {
                    set launch [get_property $end startpoint_clock]
                    if {$launch eq "" || $launch eq "NULL" || [get_name $launch] ne [get_name [$end target_clk]]} {
                        continue
                    }
                    set port [$end pin]
                    puts $channel [format "%s %s %s %s %s %.5f %.5f" $arrival [get_full_name $port] $rf \
                        [dict get $clock_port [get_name $launch]] $load \
                        [expr {[$end data_arrival_time] * 1e12}] [get_property $port slew_${delay}_$rf]]
                }
            }
        }
    }
    close $channel
    puts "handoff: output tables at [llength $loads] loads over $nets output nets in $target"
}

# ----------------------------------------------------------------------
# Timing step: one mode's Liberty view at one corner
# ----------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays
proc write_corner_view {} {
    require HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBERTY_FILES HANDOFF_MODE_SDC HANDOFF_VIEW_SDC HANDOFF_LIBERTY \
        HANDOFF_OUTPUT_SPEF HANDOFF_OUTPUT_TABLES
    foreach liberty $::env(HANDOFF_LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_block

    write_view_constraints $::env(HANDOFF_MODE_SDC) $::env(HANDOFF_VIEW_SDC)
    source $::env(HANDOFF_VIEW_SDC)

    # Only the block's own tree goes into the clock arcs
    set_clock_latency -source 0 [all_clocks]

    set name zcr_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
    write_timing_model -library_name $name -cell_name zcr $::env(HANDOFF_LIBERTY)
    puts "handoff: $name written to $::env(HANDOFF_LIBERTY)"

    write_output_tables $::env(HANDOFF_LIBERTY) $::env(HANDOFF_OUTPUT_SPEF) $::env(HANDOFF_OUTPUT_TABLES)
}

switch -- $::env(HANDOFF_STEP) {
    abstract    {write_abstract_views}
    constraints {write_mode_constraints}
    timing      {write_corner_view}
    default {
        puts stderr "handoff: unknown step $::env(HANDOFF_STEP)"
        exit 1
    }
}
