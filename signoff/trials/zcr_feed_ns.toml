# ----------------------------------------------------------------------
# zcr_feed_ns.toml
# Main line's IR trial, north and south feed
# ----------------------------------------------------------------------

# The sign-off configuration of the product with the feed points of the
# north and south strap ends alone, which make feed-trials writes from
# the layout. Run with --only power,ir and an --out of its own.
include = ["signoff/zcr.limits.toml", "build/feed_trials/sources/zcr_feed_ns.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x128.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/zcr/base/1_2_yosys.v"
def   = "build/flow/results/asap7/zcr/base/7_eco.def"
gds   = "build/flow/results/asap7/zcr/base/7_eco.gds"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Power at the workload with the bank clock gates, macro allowance
# included: plan section 17.3 expects 53.1 mW, an estimate on the SRAM's
# typical-only view
[[goal]]
figure = "power_mw"
max    = 55.0
