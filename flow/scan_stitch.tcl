# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location after the first global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of each clock, in port order; the limit is the specification's
set chains_of_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 15} pclk {14}}
set chain_limit     [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 1200}]

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set flops_of_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [clock_port_of $clock_net]}]
    if {![dict exists $chains_of_clock $clock]} {
        utl::error FLW 931 "Scan flop [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of_clock $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Equal shares of a sorted list, in order
proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# A clock's flops are cut into horizontal stripes of equal count, one
# a chain. Each stripe is walked in an even number of bands, west to
# east and back, so that the chain starts and ends at the west edge
# beside its scan ports. The band count makes the step along a band
# about as long as the band is high.
set chain_flops [dict create]
dict for {clock chains} $chains_of_clock {
    if {![dict exists $flops_of_clock $clock]} {
        utl::error FLW 932 "No scan flop is clocked by $clock"
    }
    set stripes [split_even [lsort -real -decreasing -index 2 [dict get $flops_of_clock $clock]] [llength $chains]]
    foreach chain $chains stripe $stripes {
        set xs [lmap flop $stripe {lindex $flop 1}]
        set ys [lmap flop $stripe {lindex $flop 2}]
        set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set bands  [expr {max(2, 2 * round(sqrt($height * [llength $stripe] / $width) / 2.0))}]

        set order {}
        set direction -increasing
        foreach band [split_even $stripe $bands] {
            lappend order {*}[lsort -real $direction -index 1 $band]
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
        }
        dict set chain_flops $chain [lmap flop $order {lindex $flop 0}]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set scan_in_pattern  {scan_in\[%d\]}
set scan_out_pattern {scan_out\[%d\]}

proc port_of {block pattern chain} {
    set name [format $pattern $chain]
    set port [$block findBTerm [string map {\\ {}} $name]]
    if {$port eq "NULL"} {
        set port [$block findBTerm $name]
    }
    if {$port eq "NULL"} {
        utl::error FLW 933 "The design has no port [string map {\\ {}} $name]"
    }
    return $port
}

dict for {chain flops} $chain_flops {
    if {[llength $flops] > $chain_limit} {
        utl::warn FLW 934 "Chain $chain holds [llength $flops] flops, over the limit of $chain_limit"
    }

    # Scan input port to the first flop
    set scan_in [port_of $block $scan_in_pattern $chain]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # The tie that drives the scan output port in the netlist goes, and
    # the last flop takes its place through the port buffer
    set scan_out [port_of $block $scan_out_pattern $chain]
    set port_net [$scan_out getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 935 "[$scan_out getName] is not driven by a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# ----------------------------------------------------------------------
# Chain list for the shift simulation
# ----------------------------------------------------------------------

# Every hop through QN inverts, so a bit shifted in at the port leaves
# the k-th flop complemented k times.
set chain_file $::env(RESULTS_DIR)/scan_chains_stitched.txt
set channel [open $chain_file w]
puts $channel "# Scan chains as stitched after the first global placement"
puts $channel "# chain clock length, then position instance"
dict for {clock chains} $chains_of_clock {
    foreach chain $chains {
        set flops [dict get $chain_flops $chain]
        puts $channel "chain $chain $clock [llength $flops]"
        set position 0
        foreach flop $flops {
            puts $channel "  $position [$flop getName]"
            incr position
        }
    }
}
close $channel

puts "Scan chains stitched by location"
dict for {clock chains} $chains_of_clock {
    foreach chain $chains {
        set flops [dict get $chain_flops $chain]
        set length 0.0
        set previous ""
        foreach flop $flops {
            lassign [$flop getLocation] x y
            if {$previous ne ""} {
                set length [expr {$length + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
            }
            set previous [list $x $y]
        }
        puts [format "  chain %2d  %-8s %5d flops  %8.0f um between flops" $chain $clock [llength $flops] $length]
    }
}
