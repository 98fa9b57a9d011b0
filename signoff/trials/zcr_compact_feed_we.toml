# ----------------------------------------------------------------------
# zcr_compact_feed_we.toml
# Derivative's IR trial, west and east feed
# ----------------------------------------------------------------------

# The sign-off configuration of the product with the feed points of the
# west and east strap ends alone, which make feed-trials writes from
# the layout. Run with --only power,ir and an --out of its own.
include = ["signoff/zcr_compact.limits.toml", "build/feed_trials/sources/zcr_compact_feed_we.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x128.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/zcr/base/1_2_yosys.v"
def   = "build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def"
gds   = "build/flow_zcr_compact/results/asap7/zcr/base/7_eco.gds"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Power at the workload with the bank clock gates, macro allowance
# included: plan section 17.3 expects 53.1 mW, an estimate on the SRAM's
# typical-only view
[[goal]]
figure = "power_mw"
max    = 55.0
