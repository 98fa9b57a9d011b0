# ----------------------------------------------------------------------
# scan_trace.tcl
# Scan chain order traced from the scan ports
# ----------------------------------------------------------------------

# Follows each chain from scan_in through buffers and inverters to the
# next SI pin, and from that flop's QN on, until scan_out. Each line of
# the chain file gives the flop and whether the value at its SI is the
# complement of the value that the previous element holds (the port's
# value for the first flop). Inside a flop the stored value drives QN,
# so its own inversion counts toward the next hop.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set chain_file $::env(SCAN_CHAIN_FILE)

# One chain for each scan_in port
set chain_count [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]

# Loads of a net that end a hop: SI pins and output ports, each with
# the number of inverters on the way
proc hop_ends {net} {
    set ends {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet] $inversions
            } elseif {[regexp {^(INV|CKINV)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            } elseif {$pin eq "SI"} {
                lappend ends [list flop $inst $inversions]
            }
        }
    }
    return $ends
}

set channel [open $chain_file w]
puts $channel "# Scan chains traced from the scan ports of [$block getName]"
puts $channel "# chain INDEX PORT_IN PORT_OUT LENGTH, then per flop: POSITION INSTANCE INVERT,"
puts $channel "# INVERT 1 where the flop's SI takes the complement of the previous stored"
puts $channel "# value (of the port for position 0); then out INVERT for scan_out."

set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_in  "scan_in\[$chain\]"
    set port_out "scan_out\[$chain\]"
    set net [[$block findBTerm $port_in] getNet]

    set flops {}
    set inversion_from_stored 0
    set output_inversion ""
    while {1} {
        set ends [hop_ends $net]
        if {[llength $ends] != 1} {
            utl::warn FLW 951 "Chain $chain after [llength $flops] flops reaches [llength $ends] ends"
            incr failures
            break
        }
        lassign [lindex $ends 0] kind object inversions
        set invert [expr {($inversions + $inversion_from_stored) % 2}]
        if {$kind eq "port"} {
            if {$object ne $port_out} {
                utl::warn FLW 952 "Chain $chain ends at $object"
                incr failures
            }
            set output_inversion $invert
            break
        }
        lappend flops [list [string map {\\ {}} [$object getName]] $invert]
        set net [[$object findITerm QN] getNet]
        set inversion_from_stored 1
    }

    puts $channel "chain $chain $port_in $port_out [llength $flops]"
    set position 0
    foreach flop $flops {
        puts $channel "$position [lindex $flop 0] [lindex $flop 1]"
        incr position
    }
    puts $channel "out $output_inversion"
    puts [format "  chain %2d: %5d flops" $chain [llength $flops]]
}
close $channel

if {$failures > 0} {
    utl::error FLW 953 "$failures scan chains are broken"
}
puts "Scan chains written to $chain_file"
