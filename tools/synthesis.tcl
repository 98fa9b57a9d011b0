# ----------------------------------------------------------------------
# synthesis.tcl
# gatesyn script for the zcr netlist
# ----------------------------------------------------------------------
#
# Run by tools/flow.mk as: gatesyn tools/synthesis.tcl
# Inputs come from the environment that the make include exports.

set design       $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
set output_dir   $::env(SYNTH_OUTPUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner, every Vt given; the SRAM view goes last because the
# first library sets the time and capacitance units (ps, fF).
foreach library $::env(SYNTH_LIBERTY_FILES) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef -library $lef
}
flow_source $platform_dir/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap after the
# floorplan needs a QN flop that maps pin for pin onto SDFH or SDFL.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers keep their source names and stored polarity, so that the
# register-level checks and the equivalence proof pair them.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $design {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_FILE)

# Clock gates instantiated in the RTL stay, also an always-enabled one
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "Clock gates kept: [llength $clock_gates]"

synthesize -stages $output_dir/stages
report_results
report_cell_usage
write_netlist $output_dir/$design.v
