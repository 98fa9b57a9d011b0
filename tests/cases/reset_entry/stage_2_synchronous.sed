# ----------------------------------------------------------------------
# stage_2_synchronous.sed
# Deliberate netlist fault: the second core reset stage clears on an edge
# ----------------------------------------------------------------------
/u_core_reset_sync\.stage_2\$/,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
