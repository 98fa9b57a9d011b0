# ----------------------------------------------------------------------
# equivalence_netlist.tcl
# laypnr netlist and proof candidate from a design
# ----------------------------------------------------------------------
#
# Run by tools/equivalence.mk as: laypnr -exit -no_init tools/equivalence_netlist.tcl
# Inputs come from the environment that the make include exports.

# From the flow's database, or from a written netlist with the views of
# its cells
if {[info exists ::env(NETLIST_DB)] && $::env(NETLIST_DB) ne ""} {
    read_db $::env(NETLIST_DB)
    set source $::env(NETLIST_DB)
} else {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST_VERILOG)
    link_design $::env(NETLIST_TOP)
    set source $::env(NETLIST_VERILOG)
}
set block [ord::get_db_block]

# A deliberate fault, for the run that must fail
if {[info exists ::env(NETLIST_FAULT)] && $::env(NETLIST_FAULT) ne ""} {
    source $::env(NETLIST_FAULT)
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Taps and other cells without a signal pin carry no logic
set physical_only 0
foreach inst [$block getInsts] {
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        odb::dbInst_destroy $inst
        incr physical_only
    }
}
write_verilog $::env(NETLIST)

# ----------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------

# The reference lacks the scan outputs, so the copy loses them too and
# their nets stay as inner wires
set removed 0
foreach bterm [$block getBTerms] {
    set bus [regsub {\[[0-9]+\]$} [string map {\\ {}} [$bterm getName]] {}]
    foreach port $::env(REMOVED_PORTS) {
        if {$bus eq $port} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    utl::error FLW 961 "None of the ports $::env(REMOVED_PORTS) is in the design"
}
write_verilog $::env(CANDIDATE)

puts "Netlist of [file tail $source]: $physical_only cells without logic left out"
puts "Candidate: $removed port bits of $::env(REMOVED_PORTS) removed"
