# ----------------------------------------------------------------------
# zcr_sram64.limits.toml
# Specification limits of the resampler on 64-bit SRAM macros
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# SRAM power for static drop
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1.15 GHz grade
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.870
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# Tester clocks in scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Source streams and sequencer strobes
[[timing.port]]
name      = ["s0_axis_*", "s1_axis_*", "frame_start", "handoff"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Output stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.43]

# APB
[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Tester budget in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained rate through a full handoff
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

# Output position to output port
[[goal]]
figure = "bench_latency_cycles"
max    = 32

# The main line's slot and outline, which the derivative keeps
# (core 446.904 x 112.050 um, die 451.224 x 116.370 um)
[[goal]]
figure = "die_area_um2"
max    = 52510
