# ----------------------------------------------------------------------
# zcr_sram64_feed_ns.toml
# 256x64 derivative's IR trial, north and south feed
# ----------------------------------------------------------------------

# The sign-off configuration of the product with the feed points of the
# north and south strap ends alone, which make feed-trials writes from
# the layout. Run with --only power,ir and an --out of its own.
include = ["signoff/zcr_sram64.limits.toml", "build/feed_trials/sources/zcr_sram64_feed_ns.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x64.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow_zcr_sram64/results/asap7/zcr/base/1_2_yosys.v"
def   = "build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def"
gds   = "build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.gds"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Power at the workload with the bank clock gates and 3 mW of allowance
# for each of the twenty macros: plan section 18 expects 86.0 mW, an
# estimate on the SRAM's typical-only view
[[goal]]
figure = "power_mw"
max    = 88.0
