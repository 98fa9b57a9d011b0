# ----------------------------------------------------------------------
# zcr_compact.mk
# Flow settings of the compact derivative, over flow/config.mk
# ----------------------------------------------------------------------
#
# The derivative places the main line's netlist into a slot 116.370 um
# high and at most 360.000 um long (plan section 16). Only what the
# plan derives for that outline differs from the main line.

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core keeps the main line's 2.16 um margins and height; its width
# is the most whole sites (0.054 um) that keep the die within 360 um:
# 6,586 sites, 355.644 um. Die 359.964 x 116.370 um, 41,888.8 um2.
export DIE_AREA  = 0 0 359.964 116.370
export CORE_AREA = 2.160 2.160 357.804 114.210

# ----------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------

# Gaps per half, in micrometres (they add up to the half core less
# five banks, 94.222 um, so nothing is stretched): 4 um at the core
# edge, where the release 1.2 layout placed 6% of the gap with cells;
# 16 um in the luma 0/1 channel and 20 um in the luma 2/3 channel,
# after their placed cell area in release 1.2 (about 620 and 900 um2);
# the lane column and half the centre column take the rest, in the
# main line's proportion of lane column to centre.
export FLOORPLAN_BANK_GAPS   = 4.0 16.0 0.0 20.0 0.0
export FLOORPLAN_LANE_COLUMN = 46.0
export FLOORPLAN_HALF_CENTRE = 8.222

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The cells take about 57% of the free rows at global placement, against
# 39% in the main line
export PLACE_DENSITY = 0.70

# ----------------------------------------------------------------------
# Outline bands of the own checks
# ----------------------------------------------------------------------

# The slot fixes the outline, so the bands are those of this outline:
# aspect 3.174, starting utilization about 64%
export OUTLINE_ASPECT_BAND      = 3.0 3.3
export OUTLINE_UTILIZATION_BAND = 0.60 0.68
