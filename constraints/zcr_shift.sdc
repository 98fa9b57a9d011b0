# ----------------------------------------------------------------------
# zcr_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Both clocks come from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The macro has a typical view only, so its arcs get twice the derate.
# The check derates raise its setup and its hold requirement alike.
set sram_cells [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Reset synchronizers bypassed, so that the reset ports act directly
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free. Held at 1, it leaves the kit's clock gate only its
# conditional falling arc in the timer, and every register behind a gate
# would lose its paths. Free, it times the scan and data inputs together
# at the shift period, which covers the chains.

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# pclk and core_clk: APB bridge handshake
# ----------------------------------------------------------------------

# The tester gives its two clocks no stated phase, so the bridge paths
# stay asynchronous while the chains shift. The timer keeps a scan
# flop's data check whatever scan_en holds, so the bounds of functional
# mode apply unchanged. Clock latency is ignored because the two trees
# are built apart.

# Request level into the core_clk synchronizer
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells u_apb_bridge.request_level*] -to [get_clocks core_clk]

# Request level: a synchronizer's first stage has no hold relation to pclk
set_false_path -hold \
    -from [get_cells u_apb_bridge.request_level*] -to [get_clocks core_clk]

# Held address, write data, strobes and direction into core_clk
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells {u_apb_bridge.held_address* u_apb_bridge.held_write* u_apb_bridge.held_strobe*}] \
    -to [get_clocks core_clk]

# Held request words: no hold relation between the two tester clocks
set_false_path -hold \
    -from [get_cells {u_apb_bridge.held_address* u_apb_bridge.held_write* u_apb_bridge.held_strobe*}] \
    -to [get_clocks core_clk]

# Acknowledge and core-ready levels into the pclk synchronizers
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells {u_apb_bridge.acknowledge_level* u_apb_bridge.core_ready_level*}] \
    -to [get_clocks pclk]

# Acknowledge and core-ready levels: first stages have no hold relation
set_false_path -hold \
    -from [get_cells {u_apb_bridge.acknowledge_level* u_apb_bridge.core_ready_level*}] \
    -to [get_clocks pclk]

# Held read data and error into pclk
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells {u_apb_bridge.held_read_data* u_apb_bridge.held_error*}] \
    -to [get_clocks pclk]

# Held response words: no hold relation between the two tester clocks
set_false_path -hold \
    -from [get_cells {u_apb_bridge.held_read_data* u_apb_bridge.held_error*}] \
    -to [get_clocks pclk]
# ----------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------
# core_clk: tester budget
# ----------------------------------------------------------------------

# The resets are driven by the tester in step with its clocks here.
set core_inputs [get_ports {
    s0_axis_tdata* s0_axis_tvalid s0_axis_tlast s0_axis_tuser*
    s1_axis_tdata* s1_axis_tvalid s1_axis_tlast s1_axis_tuser*
    frame_start handoff m_axis_tready
    core_rst_n test_mode scan_en
}]
set core_outputs [get_ports {
    s0_axis_tready s1_axis_tready
    m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*
}]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 15} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------
# pclk: tester budget
# ----------------------------------------------------------------------

set apb_inputs [get_ports {
    paddr* psel penable pwrite pwdata* pstrb* pprot*
    presetn scan_in[14]
}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[14]}]

set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# scan_en reaches the scan flops and clock gates of both clocks
set_input_delay  {*}$apb_outside -max 2000 [get_ports scan_en] -add_delay
set_input_delay  {*}$apb_outside -min 0    [get_ports scan_en] -add_delay
