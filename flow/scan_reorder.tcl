# ----------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains reordered by leaf clock after the tree
# ----------------------------------------------------------------------

# The chains are stitched by location before the tree exists, so most
# hops join flops of different leaf clocks, whose skew the hold repair
# then pays for with buffers on SI. Each chain keeps its flops and its
# two end flops, and is walked again leaf by leaf: the flops of one
# leaf clock form a group, and the groups are walked west to east
# along the north half of the chain's stripe and back along the south
# half, each group's flops in the direction of the walk. A stripe that
# is taller than wide (the pclk chain in the west strip) stays as it is.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set group_gap [expr {20 * $dbu}]
set midline_reach [expr {25 * $dbu}]

# SI pins and scan_out ports that a net reaches through buffers and
# inverters
proc reached_pins {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

proc clock_driver {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Hops between leaf clocks and length in dbu of a chain order
proc chain_measure {flops} {
    set hops 0
    set length 0
    set previous ""
    foreach flop $flops {
        set key [clock_driver $flop]
        lassign [$flop getLocation] x y
        if {$previous ne ""} {
            lassign $previous previous_key previous_x previous_y
            if {$key ne $previous_key} {
                incr hops
            }
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $key $x $y]
    }
    return [list $hops $length]
}

set totals [dict create hops_before 0 hops_after 0 length_before 0 length_after 0 groups 0]
set chain_count [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Chain as it stands
    set flops {}
    set net [$scan_in getNet]
    while {1} {
        set ends [reached_pins $net]
        if {[llength $ends] != 1} {
            utl::error FLW 981 "Chain $chain after [llength $flops] flops reaches [llength $ends] ends"
        }
        lassign [lindex $ends 0] kind object
        if {$kind eq "port"} {
            if {$object ne $scan_out} {
                utl::error FLW 982 "Chain $chain ends at [$object getName]"
            }
            break
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }

    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$height > $width} {
        continue
    }

    # Groups by leaf clock, cut where the flops of one leaf lie more
    # than group_gap apart along the stripe (a gate that clocks a few
    # flops far apart); the two end flops are groups of their own
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set leaves [dict create]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend leaves [clock_driver $flop] [list [lindex [$flop getLocation] 0] $flop]
    }
    set groups [dict create]
    dict for {leaf members} $leaves {
        set part 0
        set previous_x ""
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x flop
            if {$previous_x ne "" && $x - $previous_x > $group_gap} {
                incr part
            }
            dict lappend groups "$leaf $part" $flop
            set previous_x $x
        }
    }

    # North half east-bound, south half west-bound. A group belongs to
    # the north half when its centre lies above the mean of the chain's
    # flops within midline_reach of it along x, so that both halves
    # reach wherever the stripe has flops and turn at its east end.
    set north {}
    set south {}
    dict for {key members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [$flop getLocation] 0}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [$flop getLocation] 1}]] / double([llength $members])}]
        set near_ys {}
        foreach flop_x $xs flop_y $ys {
            if {abs($flop_x - $x) <= $midline_reach} {
                lappend near_ys $flop_y
            }
        }
        set middle_y [expr {[tcl::mathop::+ {*}$near_ys] / double([llength $near_ys])}]
        if {$y >= $middle_y} {
            lappend north [list $x $key]
        } else {
            lappend south [list $x $key]
        }
    }
    set order [list $first]
    foreach {half direction} [list $north -increasing $south -decreasing] {
        foreach entry [lsort -real $direction -index 0 $half] {
            set members [dict get $groups [lindex $entry 1]]
            set placed [lmap flop $members {list [lindex [$flop getLocation] 0] $flop}]
            foreach member [lsort -integer $direction -index 0 $placed] {
                lappend order [lindex $member 1]
            }
        }
    }
    lappend order $last

    # Stitched again: SI of each flop from QN of the one before; the
    # first flop keeps its scan_in wire and the last its scan_out wire
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
    }

    lassign [chain_measure $flops] hops length
    dict incr totals hops_before $hops
    dict incr totals length_before $length
    lassign [chain_measure $order] hops length
    dict incr totals hops_after $hops
    dict incr totals length_after $length
    dict incr totals groups [dict size $groups]
}

# Buffers and inverters left without loads on the old hops go
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
}

puts "Scan chains reordered by leaf clock in [dict get $totals groups] groups"
puts [format "  hops between leaf clocks %6d before, %6d after" \
    [dict get $totals hops_before] [dict get $totals hops_after]]
puts [format "  length between flops   %6.0f um before, %6.0f um after" \
    [expr {[dict get $totals length_before] / double($dbu)}] [expr {[dict get $totals length_after] / double($dbu)}]]
