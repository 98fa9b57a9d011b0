# ----------------------------------------------------------------------
# zcr_compact.toml
# Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------

include = ["signoff/zcr_compact.limits.toml", "signoff/zcr_compact_power_sources.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x128.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

# The main line's synthesized netlist, and the derivative's layout after
# the ECO on its routed database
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
