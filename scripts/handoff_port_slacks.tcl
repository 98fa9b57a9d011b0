# ----------------------------------------------------------------------
# handoff_port_slacks.tcl
# Port path slacks from the hand-off views alone
# ----------------------------------------------------------------------

# Run in sta with LIBERTY_FILES (one corner), NETLIST, SPEF, SDC and
# OUT in the environment. Writes one line for each endpoint whose worst
# path starts or ends at a port, in the form
#   SLACK side role endpoint startpoint slack_ps
# with side max (setup) or min (hold), and a closing END line. An error
# writes an ERROR line instead of the END line.

proc full_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    return [get_full_name $object]
}

set out [open $::env(OUT) w]
if {[catch {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_verilog $::env(NETLIST)
    link_design zcr
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)

    # Worst path to every endpoint, as sign-off lists them
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] 1
    }
    set rows 0
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
            set endpoint [full_name [$end pin]]
            set startpoint [full_name [get_property $end startpoint]]
            if {![dict exists $ports $endpoint] && ![dict exists $ports $startpoint]} {
                continue
            }
            set role [string map {" " _} [$end check_role]]
            puts $out [format "SLACK %s %s %s %s %.4f" $side $role $endpoint $startpoint [expr {[$end slack] * 1e12}]]
            incr rows
        }
    }
    puts $out "END rows $rows"
} message]} {
    puts $out "ERROR [string map {"\n" " "} $message]"
}
close $out
