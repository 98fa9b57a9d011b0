# ----------------------------------------------------------------------
# no_core_clk.sdc
# Small tree's constraints without core_clk
# ----------------------------------------------------------------------

# Deliberate test fault: the clock is named after the APB clock, so no
# core_clk exists and the grouping must stop.
create_clock -name pclk -period 5000 [get_ports core_clk]
