# ----------------------------------------------------------------------
# zcr_sram64_drop.toml
# Drop trial for the 256x64 derivative's bank columns
# ----------------------------------------------------------------------

# The main line's signed-off layout with 6 mW on each 256x128 macro, so
# that its bank columns carry the derivative's 60 mW of macro allowance
# (plan section 18.6). make drop-trial writes the limits from the main
# line's with that one change. Run with --only power,ir and an --out of
# its own; it is no sign-off configuration.
include = ["build/feed_trials/sources/zcr_macro_6mw.limits.toml", "signoff/zcr_power_sources.toml", "signoff/zcr_design.toml", "signoff/zcr_banks_256x128.toml"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/zcr/base/1_2_yosys.v"
def   = "build/flow/results/asap7/zcr/base/7_eco.def"
gds   = "build/flow/results/asap7/zcr/base/7_eco.gds"
