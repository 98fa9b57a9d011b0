# ----------------------------------------------------------------------
# outgoing_gate_stuck.sed
# Deliberate netlist fault: the outgoing lane gate never sets
# ----------------------------------------------------------------------
/u_frame_sequencer\.gate_outgoing/,/;/ s/\.D([^)]*)/.D(1'b0)/
