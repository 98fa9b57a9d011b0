# ----------------------------------------------------------------------
# clock_tree_even.tcl
# laypnr tree evening on global routes
# ----------------------------------------------------------------------
#
# Sourced by flow/clock_tree_repair.tcl through CLOCK_TREE_EVEN_TCL,
# after the global route and its parasitics.

# Rounds are kept on skew rather than on the default worst slack,
# since the tree is evened here to spare the hold repair that follows
repair_clock_tree -max_skew 30 -judge_by skew
