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

# The far branches of a lane's banks start at the lane tree's first
# buffer, where their first buffers stood side by side with the root
# buffer and the lane gate and drew the block's worst drop (VSS 2.96%
# against 2.4% elsewhere). Each first buffer moves a quarter of the way
# towards its bank.
export CLOCK_BRANCH_SPREAD = 0.25
