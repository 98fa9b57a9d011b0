# ----------------------------------------------------------------------
# zcr_sram64.toml
# Sign-off configuration of the derivative on 256x64 SRAMs
# ----------------------------------------------------------------------

include = ["signoff/zcr_sram64.limits.toml", "signoff/zcr_sram64_power_sources.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x64.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

# The derivative's own netlist, and its layout after the ECO on its
# routed database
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
