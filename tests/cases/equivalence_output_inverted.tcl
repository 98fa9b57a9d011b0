# ----------------------------------------------------------------------
# equivalence_output_inverted.tcl
# Deliberate fault at the APB error output
# ----------------------------------------------------------------------

# Deliberate test fault: the buffer that drives pslverr becomes an
# inverter of the same drive. A few pclk cycles with psel low bring the
# RTL's pslverr to 0 from any state, so the difference lies close to the
# pin and the proof must report it.
set block  [ord::get_db_block]
set port   [$block findBTerm pslverr]
if {$port eq "NULL"} {
    utl::error FLW 964 "No port pslverr in the design"
}

set driver ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    utl::error FLW 965 "pslverr is not driven by a buffer"
}

set buffer   [[$driver getMaster] getName]
set inverter [[ord::get_db] findMaster [regsub {^BUF} $buffer INV]]
if {$inverter eq "NULL" || ![$driver swapMaster $inverter]} {
    utl::error FLW 966 "No inverter in place of $buffer"
}
puts "Fault: [$driver getName] driving pslverr is now [$inverter getName]"
