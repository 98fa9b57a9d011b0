# ----------------------------------------------------------------------
# zcr_design.toml
# Sign-off settings that every product of the block shares
# ----------------------------------------------------------------------

# Included by each product's configuration (zcr.toml, zcr_compact.toml,
# zcr_sram64.toml), which adds its own limits, layout files, power feed
# points and the design description of its SRAM banks. The products
# share the constraints and all of the RTL but the bank wrapper.

# Technology LEF without M8, M9, V7 and V8, then the cell views
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zcr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zcr_shift.sdc"]

# ----------------------------------------------------------------------
# Scan port budgets in functional mode
# ----------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In func
# the timer still sees the chain ends, so each port takes the budget of
# its clock's functional interface: APB for chain 14 (pclk), the source
# streams for chains 0 to 13 and 15 (core_clk).
[[timing.port]]
name      = ["scan_in[14]", "scan_out[14]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain flops after the floorplan and are stitched by location after the first global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

# Output bits that the output format defines as 0
[[allow]]
what   = "constant_output"
names  = [
    "m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
    "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
]
reason = "The output beat carries luma in bits 9:0 and chroma in bits 25:16, and every other bit is 0"

# APB inputs that the register map ignores
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pprot*", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "Registers are word aligned, pprot is ignored, and no register field reaches above bit 25"

# Source stream inputs that neither samples nor the header use
[[allow]]
what   = "unread_input"
names  = [
    "s0_axis_tdata[13]", "s0_axis_tdata[14]", "s0_axis_tdata[15]", "s0_axis_tdata[29]", "s0_axis_tdata[30]", "s0_axis_tdata[31]",
    "s0_axis_tdata[46]", "s0_axis_tdata[47]", "s0_axis_tdata[58]", "s0_axis_tdata[59]", "s0_axis_tdata[60]", "s0_axis_tdata[61]",
    "s0_axis_tdata[62]", "s0_axis_tdata[63]", "s0_axis_tdata[74]", "s0_axis_tdata[75]", "s0_axis_tdata[76]", "s0_axis_tdata[77]",
    "s0_axis_tdata[78]", "s0_axis_tdata[79]", "s0_axis_tdata[90]", "s0_axis_tdata[91]", "s0_axis_tdata[92]", "s0_axis_tdata[93]",
    "s0_axis_tdata[94]", "s0_axis_tdata[95]", "s0_axis_tdata[106]", "s0_axis_tdata[107]", "s0_axis_tdata[108]", "s0_axis_tdata[109]",
    "s0_axis_tdata[110]", "s0_axis_tdata[111]", "s0_axis_tdata[122]", "s0_axis_tdata[123]", "s0_axis_tdata[124]", "s0_axis_tdata[125]",
    "s0_axis_tdata[126]", "s0_axis_tdata[127]", "s1_axis_tdata[13]", "s1_axis_tdata[14]", "s1_axis_tdata[15]",
    "s1_axis_tdata[29]", "s1_axis_tdata[30]", "s1_axis_tdata[31]", "s1_axis_tdata[46]", "s1_axis_tdata[47]", "s1_axis_tdata[58]",
    "s1_axis_tdata[59]", "s1_axis_tdata[60]", "s1_axis_tdata[61]", "s1_axis_tdata[62]", "s1_axis_tdata[63]", "s1_axis_tdata[74]",
    "s1_axis_tdata[75]", "s1_axis_tdata[76]", "s1_axis_tdata[77]", "s1_axis_tdata[78]", "s1_axis_tdata[79]", "s1_axis_tdata[90]",
    "s1_axis_tdata[91]", "s1_axis_tdata[92]", "s1_axis_tdata[93]", "s1_axis_tdata[94]", "s1_axis_tdata[95]", "s1_axis_tdata[106]",
    "s1_axis_tdata[107]", "s1_axis_tdata[108]", "s1_axis_tdata[109]", "s1_axis_tdata[110]", "s1_axis_tdata[111]", "s1_axis_tdata[122]",
    "s1_axis_tdata[123]", "s1_axis_tdata[124]", "s1_axis_tdata[125]", "s1_axis_tdata[126]", "s1_axis_tdata[127]",
]
reason = "Bits 15 to 10 of every 16-bit container are ignored except where a header field lies"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_level", "u_apb_bridge.acknowledge_level", "u_apb_bridge.core_ready_level"]
reason = "APB bridge handshake levels, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb_bridge.held_address",
    "u_apb_bridge.held_write",
    "u_apb_bridge.held_write_data",
    "u_apb_bridge.held_strobe",
    "u_apb_bridge.held_read_data",
    "u_apb_bridge.held_error",
]
reason = "Held request and response words, stable while the level that qualifies them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "Asynchronous resets, asserted into their reset synchronizers and released after two edges"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the internal resets from the pins in step with its clocks"

# ----------------------------------------------------------------------
# Goals of the speed grade
# ----------------------------------------------------------------------

# Planned size (plan section 12.2)
[[goal]]
figure = "logic_cells"
max    = 82000

# The grade keeps release 1.1's latency cycle for cycle (plan section 15.1)
[[goal]]
figure = "bench_latency_cycles"
min    = 26
max    = 26
