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
# Clock branches
# ----------------------------------------------------------------------

# The far branches of each lane start at the lane tree's first buffer,
# where their first buffers stood side by side with it and the lane gate
# and drew the block's worst drop (2.96 and 3.11% against about 2.4%
# elsewhere). They are staggered 8 um a bank slot along the channel.
export CLOCK_BRANCH_STAGGER = 8
