# ----------------------------------------------------------------------
# handoff_flat_arcs.tcl
# Port arcs of the routed block from flat timing
# ----------------------------------------------------------------------

# Run in sta with LIBERTY_FILES (one corner), NETLIST, SPEF, SDC (a
# hand-off constraints file) and OUT in the environment. The block is
# timed flat in the port context of its timing views: no port driver,
# no port delay, no derate and no clock source latency, with the
# constraints' output loads. Writes one line for each figure:
#   CHECK port rf setup|hold clock value_ps   worst of data arrival
#                                             from the port at 0 ps,
#                                             capture latency and check
#   OUTPUT port rf clock arrival_ps load_ff   latest arrival at the port
#                                             from its clock's edge
#   EARLIEST port rf clock arrival_ps load_ff earliest arrival there
#   TREE clock rf min|max latency_ps          clock arrival at the sinks
# with each clock named by the port that it enters at.
# and a closing END line. An error writes an ERROR line instead.

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc full_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    return [get_full_name $object]
}

proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

set out [open $::env(OUT) w]
if {[catch {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_verilog $::env(NETLIST)
    link_design zcr
    read_spef $::env(SPEF)

    # Constraints without the port environment of the integrating level,
    # split into whole commands
    set kept {}
    set loads {}
    set command ""
    foreach line [split [read_text $::env(SDC)] "\n"] {
        append command $line "\n"
        if {![info complete $command] || [regexp {\\\n$} $command]} {
            continue
        }
        if {![regexp {^\s*set_(driving_cell|input_delay|output_delay)\M} $command]} {
            append kept $command
        }
        if {[regexp {^\s*set_load\s+-pin_load\s+(\S+)\s+(.*)$} [string map {"\\\n" " "} $command] -> load objects]} {
            lappend loads $load $objects
        }
        set command ""
    }
    eval $kept
    unset_timing_derate
    set_clock_latency -source 0 [all_clocks]
    set clocks [lmap clock [all_clocks] {get_name $clock}]

    # Each clock by the port that it enters at, as the views name it
    set clock_ports {}
    set clock_port [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
            dict set clock_port [get_name $clock] [get_full_name $source]
        }
    }

    # Inputs: each edge from the port, one clock at a time launching at
    # 0 ps, so that a path's arrival is its own delay
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    set worst [dict create]
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay min_max \
                                 -group_path_count 100000000] {
                    set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    set value [expr {$side eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                    set key [list [get_full_name $port] $rf $side [dict get $clock_port $clock]]
                    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                        dict set worst $key $value
                    }
                }
            }
        }
    }
    dict for {key value} $worst {
        puts $out "CHECK [join $key] [ps $value]"
    }
    set checks [dict size $worst]

    # Outputs: latest arrival from the edge of the clock that launches
    foreach clock $clocks {
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set port_loads [dict create]
    foreach {load objects} $loads {
        foreach port [eval concat $objects] {
            dict set port_loads [get_full_name $port] $load
        }
    }
    set outputs 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set load [expr {[dict exists $port_loads $name] ? [dict get $port_loads $name] : 0.0}]
        foreach rf {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100 \
                             -endpoint_path_count 100] {
                set launch [full_name [get_property $end startpoint_clock]]
                if {$launch eq "-" || $launch ne [full_name [$end target_clk]]} {
                    continue
                }
                set arrival [$end data_arrival_time]
                if {![dict exists $worst $launch] || $arrival > [dict get $worst $launch]} {
                    dict set worst $launch $arrival
                }
            }
            dict for {clock arrival} $worst {
                puts $out "OUTPUT $name $rf [dict get $clock_port $clock] [ps $arrival] $load"
                incr outputs
            }

            # Earliest arrival, which the early view carries
            set earliest [dict create]
            foreach end [find_timing_paths -${rf}_to $port -path_delay min -group_path_count 100 \
                             -endpoint_path_count 100] {
                set launch [full_name [get_property $end startpoint_clock]]
                if {$launch eq "-" || $launch ne [full_name [$end target_clk]]} {
                    continue
                }
                set arrival [$end data_arrival_time]
                if {![dict exists $earliest $launch] || $arrival < [dict get $earliest $launch]} {
                    dict set earliest $launch $arrival
                }
            }
            dict for {clock arrival} $earliest {
                puts $out "EARLIEST $name $rf [dict get $clock_port $clock] [ps $arrival] $load"
            }
        }
    }

    # Clock trees: earliest and latest arrival at the sinks, from the
    # latency report (rise and fall, min then max on the latency line)
    foreach clock $clocks {
        with_output_to_variable report [list report_clock_latency -clock [get_clocks $clock] -digits 4]
        set rf ""
        set found 0
        foreach line [split $report "\n"] {
            if {[regexp {^\s*(rise|fall)\s*->\s*(rise|fall)} $line -> from to]} {
                set rf [expr {$from eq $to ? $from : ""}]
            } elseif {$rf ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
                puts $out "TREE [dict get $clock_port $clock] $rf min $early"
                puts $out "TREE [dict get $clock_port $clock] $rf max $late"
                incr found
            }
        }
        if {$found != 2} {
            error "no rise and fall latency of $clock in its latency report: $report"
        }
    }
    puts $out "END checks $checks outputs $outputs"
} message]} {
    puts $out "ERROR [string map {"\n" " "} $message]"
}
close $out
