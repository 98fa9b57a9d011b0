# ----------------------------------------------------------------------
# zcr.toml
# Sign-off configuration of the zcr block, the main line
# ----------------------------------------------------------------------

include = ["signoff/zcr.limits.toml", "signoff/zcr_power_sources.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x128.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

# The layout after the hold and setup ECO on the routed database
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
