# ----------------------------------------------------------------------
# equivalence_product_bad.tcl
# Deliberate fault in a product array of the blender
# ----------------------------------------------------------------------

# Deliberate test fault: the first full adder found behind the chroma
# product register bit 10 of the blender has its sum and carry outputs
# swapped. The cell is found from the register, so the same fault lands
# in every product's netlist.
set block    [ord::get_db_block]
set register [$block findInst {u_blender.chroma_product_high[10]$_DFF_P_}]
if {$register eq "NULL"} {
    utl::error FLW 962 "No register u_blender.chroma_product_high\[10\] in the netlist"
}

# Breadth-first through the input cone, nearest cells first
set queue   [list [[$register findITerm D] getNet]]
set seen    [dict create]
set adder   ""
while {[llength $queue] > 0 && $adder eq ""} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match "FAx*" [[$driver getMaster] getName]]} {
            set adder $driver
            break
        }
        if {[[$driver getMaster] isSequential]} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
}
if {$adder eq ""} {
    utl::error FLW 963 "No full adder behind u_blender.chroma_product_high\[10\]"
}

set sum        [$adder findITerm SN]
set carry      [$adder findITerm CON]
set sum_net    [$sum getNet]
set carry_net  [$carry getNet]
$sum disconnect
$carry disconnect
$sum connect $carry_net
$carry connect $sum_net
puts "Fault: SN and CON of [$adder getName] swapped"
