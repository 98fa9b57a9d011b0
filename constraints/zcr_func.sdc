# ----------------------------------------------------------------------
# zcr_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 870  [get_ports core_clk]
create_clock -name pclk     -period 5000 [get_ports pclk]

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

# Reset synchronizers in use, as in every functional cycle
set_case_analysis 0 [get_ports test_mode]

# Scan flops on their functional input and clock gates without test enable
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# pclk and core_clk: APB bridge handshake
# ----------------------------------------------------------------------

# The two clocks are asynchronous. Each bound below is one core_clk
# period, less than the time that the qualifying level needs to pass its
# two-flop synchronizer, so that a held word has settled before the
# other side samples it. Clock latency is ignored because the two trees
# are built apart.

# Request level into the core_clk synchronizer
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells u_apb_bridge.request_level*] -to [get_clocks core_clk]

# Request level: a synchronizer's first stage has no hold relation to pclk
set_false_path -hold \
    -from [get_cells u_apb_bridge.request_level*] -to [get_clocks core_clk]

# Held address, write data, strobes and direction, sampled by core_clk
# only after the request level has passed its synchronizer
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells {u_apb_bridge.held_address* u_apb_bridge.held_write* u_apb_bridge.held_strobe*}] \
    -to [get_clocks core_clk]

# Held request words: stable while they are sampled, so no hold relation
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

# Held read data and error, sampled by pclk only after the acknowledge
# level has passed its synchronizer
set_max_delay 870 -ignore_clock_latency \
    -from [get_cells {u_apb_bridge.held_read_data* u_apb_bridge.held_error*}] \
    -to [get_clocks pclk]

# Held response words: stable while they are sampled, so no hold relation
set_false_path -hold \
    -from [get_cells {u_apb_bridge.held_read_data* u_apb_bridge.held_error*}] \
    -to [get_clocks pclk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# core_rst_n asserts asynchronously and only into the core reset
# synchronizer. One core_clk period bounds its wire from the north edge.
set_max_delay 870 -ignore_clock_latency -from [get_ports core_rst_n]

# core_rst_n has no clock, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# presetn asserts asynchronously and only into the APB reset
# synchronizer beside its port. The core_clk period bounds it like
# every other asynchronous path of the block.
set_max_delay 870 -ignore_clock_latency -from [get_ports presetn]

# presetn has no clock, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------
# core_clk: source streams and sequencer strobes
# ----------------------------------------------------------------------

set stream_inputs [get_ports {
    s0_axis_tdata* s0_axis_tvalid s0_axis_tlast s0_axis_tuser*
    s1_axis_tdata* s1_axis_tvalid s1_axis_tlast s1_axis_tuser*
    frame_start handoff
}]
set stream_outputs [get_ports {s0_axis_tready s1_axis_tready}]

set_input_delay  {*}$core_outside -max 380 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------
# core_clk: output stream
# ----------------------------------------------------------------------

set output_inputs  [get_ports m_axis_tready]
set output_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

set_input_delay  {*}$core_outside -max 430 $output_inputs
set_input_delay  {*}$core_outside -min 0   $output_inputs
set_output_delay {*}$core_outside -max 430 $output_outputs
set_output_delay {*}$core_outside -min 0   $output_outputs

# ----------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The timer keeps the scan-in check of a scan flop whatever scan_en
# holds, and the last flop of a chain still drives scan_out. Each port
# therefore keeps the budget of its chain's functional interface: the
# streams for chains 0 to 13 and 15 (core_clk), APB for chain 14 (pclk).
set core_scan_inputs  {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 15} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_inputs  [get_ports {scan_in[14]}]
set apb_scan_outputs [get_ports {scan_out[14]}]

set_input_delay  {*}$core_outside -max 380  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 380  $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 2500 $apb_scan_inputs
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_inputs
set_output_delay {*}$apb_outside  -max 2500 $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_scan_outputs
