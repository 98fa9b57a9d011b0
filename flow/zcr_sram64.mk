# ----------------------------------------------------------------------
# zcr_sram64.mk
# Flow settings of the derivative on 256x64 SRAMs
# ----------------------------------------------------------------------
#
# The derivative places its own netlist, whose banks are each a low and
# a high 256x64 macro, in the main line's outline, bank row and pins
# (plan section 18). Only what the plan derives for the halves differs
# from the main line.

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# One bank gate drives both halves' clock pins, 50 fF against 25 fF,
# and its edge at the pins is about 78 ps at SS. The macro's view allows
# 227 ps.
export CLOCK_BANK_SLEW = 90

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# With twenty macros at 3 mW the main line's grid dropped 2.87 to 3.11%,
# most of it along the M7 straps from their north and south ends to the
# middle of the bank columns. The M7 straps take the next width of the
# kit's table at a slightly wider pitch (17% more metal), and the M6
# straps, which share the columns' current with the channels beside
# them, the next width too, each within 30% of its layer's tracks.
export PDN_M6_WIDTH = 0.416
export PDN_M7_WIDTH = 0.672
export PDN_M7_PITCH = 6.08
