# ----------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree on scan_en by location
# ----------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. It is held by case
# analysis in the functional constraints, so the repair leaves its net
# alone; the tree is built here from the placed loads instead, by
# halving each group along its longer side until a buffer can drive it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set leaf_fanout   24
set branch_fanout 12

set port [$block findBTerm scan_en]
set root_net [$port getNet]

# ----------------------------------------------------------------------
# Loads, behind the buffers and inverters that placement put in
# ----------------------------------------------------------------------

set loads       {}
set old_buffers {}
set pending     [list $root_net 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] \
                [expr {$inversions + [regexp {^(INV|CKINV)} $master_name]}]
            continue
        }
        if {$inversions % 2 != 0} {
            utl::error FLW 941 "[$inst getName] takes scan_en inverted"
        }
        lassign [$inst getLocation] x y
        lappend loads [list $iterm $x $y]
    }
}

foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}
puts "scan_en: [llength $old_buffers] buffers of placement removed"

# ----------------------------------------------------------------------
# Groups by halving
# ----------------------------------------------------------------------

proc halve {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set middle [expr {[llength $sorted] / 2}]
    return [concat \
        [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [halve [lrange $sorted $middle end] $limit]]
}

# ----------------------------------------------------------------------
# Levels from the flops up to the port
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set level 0
set points $loads
set fanout $leaf_fanout
set buffer_count 0
while {1} {
    incr level
    set groups [halve $points $fanout]
    set next_points {}
    set index 0
    foreach group $groups {
        set name "scan_enable_${level}_$index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        [$buffer findITerm Y] connect $net
        set x_sum 0
        set y_sum 0
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next_points [list [$buffer findITerm A] $x $y]
        incr index
        incr buffer_count
    }
    puts [format "  scan_en level %d: %4d buffers, %5d loads" $level [llength $groups] [llength $points]]
    set points $next_points
    set fanout $branch_fanout
    if {[llength $points] == 1} {
        break
    }
}

lassign [lindex $points 0] root_input
$root_input connect $root_net

puts "scan_en tree: $buffer_count buffers over [llength $loads] loads in $level levels"
