# ----------------------------------------------------------------------
# config.mk
# Flow settings of the zcr block
# ----------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------

export DESIGN_NAME     = zcr
export DESIGN_NICKNAME = zcr
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7_m7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow

export VERILOG_FILES  ?= $(PROJECT_ROOT)/rtl/zcr.sv
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/zcr_func.sdc

# The first Vt gives flops, clock buffers, taps, ties and fill
export ASAP7_USE_VT    = LVT RVT SLVT

# The product's SRAM macro (mk/products.mk)
ifeq ($(SRAM_MACRO),)
$(error SRAM_MACRO is not set, the product's settings name its SRAM macro)
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# The platform assigns its own list after this file is read, and only
# an override survives that. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export NUM_CORES = 8

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup at SS, hold at FF; the SRAM has a typical view only, read at both
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline fixed at the RTL freeze, with 2.16 um (eight rows, forty
# sites) between die and core. A later netlist is placed into it.
export DIE_AREA            = 0 0 451.224 116.370
export CORE_AREA           = 2.160 2.160 449.064 114.210

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Rows stop this far from every macro edge
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0

# Bank row (flow/macro_placement.tcl), in nominal micrometres: the gap
# west of each slot of lane 0 (luma banks 0 to 3, chroma bank), the lane
# column and half the centre column. The gaps stretch together to the
# core's width and the banks keep theirs; the lane columns and the
# centre column between the chroma banks keep their shares of the gap
# between them (flow/pins.tcl, flow/clock_tree.tcl).
export FLOORPLAN_BANK_GAPS   = 20.0 22.0 0.0 22.0 0.0
export FLOORPLAN_LANE_COLUMN = 55.0
export FLOORPLAN_HALF_CENTRE = 10.0

# Outline bands that the own checks hold the product to: the core's
# aspect ratio, and the synthesized cells and macros over the core
export OUTLINE_ASPECT_BAND      = 3.6 4.4
export OUTLINE_UTILIZATION_BAND = 0.45 0.55

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Chains are stitched by location once the cells have a first place,
# and scan_en gets its buffer tree once they have their last
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_enable_tree.tcl

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree's skew bound is an option of the router's own, so the tool
# settings give it (empty for a router without one)
ifeq ($(origin CLOCK_TREE_SKEW_ARGS),undefined)
$(error CLOCK_TREE_SKEW_ARGS is not set, the tool settings give the tree's skew bound)
endif

# Flops and clock buffers take the first Vt of the list
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS    = -apply_ndr none -repair_clock_nets $(CLOCK_TREE_SKEW_ARGS) \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Port budgets follow the built tree, so the constraints of both modes
# are read again before the repair, which the hook after the tree runs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export FLOW_SDC_FILE         := $(SDC_FILE)
export FLOW_SHIFT_SDC_FILE    = $(PROJECT_ROOT)/constraints/zcr_shift.sdc

# Repair margins in ps, at SS for setup and at FF for hold
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# ----------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# ----------------------------------------------------------------------
# Derivatives
# ----------------------------------------------------------------------

# A derivative's outline and floorplan, over the settings above
ifeq ($(PRODUCT),zcr_compact)
include $(FLOW_DIR)/zcr_compact.mk
endif
ifeq ($(PRODUCT),zcr_sram64)
include $(FLOW_DIR)/zcr_sram64.mk
endif
