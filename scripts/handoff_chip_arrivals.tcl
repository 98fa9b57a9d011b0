# ----------------------------------------------------------------------
# handoff_chip_arrivals.tcl
# Port timing of the block's views in a chip session
# ----------------------------------------------------------------------

# Run in sta with READ_LIBERTY (the arguments of each read_liberty
# command, separated by semicolons), CHIP (a netlist whose module chip
# holds the block with every port passed through), CLOCKS, LOAD (fF on
# every chip output) and OUT in the environment. Writes one line for
# each figure:
#   INPUT port rf setup|hold clock slack_ps     worst check at the block
#                                               from the port at 0 ps
#   OUTPUT port rf min|max clock arrival_ps     arrival at the port from
#                                               its clock's edge
# and a closing END line. An error writes an ERROR line instead.

proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

set out [open $::env(OUT) w]
if {[catch {
    foreach command [split $::env(READ_LIBERTY) ";"] {
        read_liberty {*}$command
    }
    read_verilog $::env(CHIP)
    link_design chip

    # Clocks at the block's clock pins with no chip tree
    foreach port $::env(CLOCKS) {
        create_clock -name $port -period 1000 [get_ports $port]
    }
    set_propagated_clock [all_clocks]

    # Inputs: one clock at a time launching at 0 ps
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $::env(CLOCKS)} {
            lappend data_inputs $port
        }
    }
    set worst [dict create]
    foreach clock $::env(CLOCKS) {
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay min_max \
                                 -group_path_count 100000000] {
                    set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
                    set key [list [get_full_name $port] $rf $side $clock]
                    set slack [$end slack]
                    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                        dict set worst $key $slack
                    }
                }
            }
        }
    }
    dict for {key slack} $worst {
        puts $out "INPUT [join $key] [ps $slack]"
    }
    set inputs [dict size $worst]

    # Outputs: earliest and latest arrival from the launching clock
    foreach clock $::env(CLOCKS) {
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set_load $::env(LOAD) [all_outputs]
    set outputs 0
    foreach port [all_outputs] {
        foreach rf {rise fall} {
            foreach delay {min max} {
                set found [dict create]
                foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 100 \
                                 -endpoint_path_count 100] {
                    set launch [get_property $end startpoint_clock]
                    if {$launch eq "" || $launch eq "NULL" || [get_name $launch] ne [get_name [$end target_clk]]} {
                        continue
                    }
                    set arrival [$end data_arrival_time]
                    set clock [get_name $launch]
                    if {![dict exists $found $clock]
                        || ($delay eq "min" && $arrival < [dict get $found $clock])
                        || ($delay eq "max" && $arrival > [dict get $found $clock])} {
                        dict set found $clock $arrival
                    }
                }
                dict for {clock arrival} $found {
                    puts $out "OUTPUT [get_full_name $port] $rf $delay $clock [ps $arrival]"
                    incr outputs
                }
            }
        }
    }
    puts $out "END inputs $inputs outputs $outputs"
} message]} {
    puts $out "ERROR [string map {"\n" " "} $message]"
}
close $out
