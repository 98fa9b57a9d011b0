# ----------------------------------------------------------------------
# tree.sdc
# Clock of the small clock tree netlist
# ----------------------------------------------------------------------

create_clock -name core_clk -period 870 [get_ports core_clk]
