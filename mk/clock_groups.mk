# ----------------------------------------------------------------------
# mk/clock_groups.mk
# core_clk arrivals and skew by clock tree group
# ----------------------------------------------------------------------

.PHONY: clock-groups clock-groups-bad

# ======================================================================
# Inputs
# ======================================================================

# The layout that sign-off judges, with the parasitics of its sign-off
# run (CORNER.spef). Another layout is measured by giving its netlist,
# its SPEF folder and an output folder of its own.
CLOCK_GROUPS_NETLIST  ?= $(SIGNOFF_DEF:.def=.v)
CLOCK_GROUPS_SPEF_DIR ?= $(SIGNOFF_OUTPUT)/parasitics
CLOCK_GROUPS_SDC      ?= constraints/zcr_func.sdc
CLOCK_GROUPS_OUTPUT   ?= build/clock_groups/$(or $(PRODUCT),zcr)
CLOCK_GROUPS_CORNERS  := SS TT FF

# The SRAM has a typical view only, which every corner reads
CLOCK_GROUPS_LIBERTY_SS = $(call flow_variable,WC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
CLOCK_GROUPS_LIBERTY_TT = $(call flow_variable,TC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
CLOCK_GROUPS_LIBERTY_FF = $(call flow_variable,BC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)

# ======================================================================
# Groups at each corner
# ======================================================================

# One single-thread timer session a corner, so make -j 3 runs all three
# side by side
CLOCK_GROUPS_RUNS := $(addprefix clock-groups-,$(CLOCK_GROUPS_CORNERS))

.PHONY: $(CLOCK_GROUPS_RUNS)

clock-groups: $(CLOCK_GROUPS_RUNS)

$(CLOCK_GROUPS_RUNS): clock-groups-%:
	mkdir -p $(CLOCK_GROUPS_OUTPUT)
	LIBERTY_FILES="$(CLOCK_GROUPS_LIBERTY_$*)" NETLIST=$(CLOCK_GROUPS_NETLIST) SRAM_MACRO=$(SRAM_MACRO) \
	SPEF=$(CLOCK_GROUPS_SPEF_DIR)/$*.spef SDC=$(CLOCK_GROUPS_SDC) CORNER=$* OUT=$(CLOCK_GROUPS_OUTPUT)/$*.rpt \
	sta -no_init -exit -threads 1 scripts/clock_groups.tcl > $(CLOCK_GROUPS_OUTPUT)/$*.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(CLOCK_GROUPS_OUTPUT)/$*.log || tail -n 20 $(CLOCK_GROUPS_OUTPUT)/$*.log; exit 1; }
	grep '^RESULT PASS' $(CLOCK_GROUPS_OUTPUT)/$*.rpt

# ======================================================================
# Failure cases
# ======================================================================

# A small tree with both lane gates, a register group gate and a bank
# behind each lane. The tree itself must pass, so that each case differs
# from a passing input by its one fault. The trees hold the main line's
# SRAM macro, whatever the product.
CLOCK_GROUPS_CASES       := tests/cases/clock_groups
CLOCK_GROUPS_BAD         := build/clock_groups/bad
CLOCK_GROUPS_CASES_MACRO := $(SRAM_MACRO_zcr)
CLOCK_GROUPS_CASES_LIBERTY = $(call flow_variable,TC_NLDM_LIB_FILES) \
	$(PLATFORM_OUTPUT)/lib/NLDM/$(CLOCK_GROUPS_CASES_MACRO).lib

# $(1) netlist, $(2) constraints, $(3) report name, $(4) SRAM macro
clock_groups_case = LIBERTY_FILES="$(CLOCK_GROUPS_CASES_LIBERTY)" NETLIST=$(CLOCK_GROUPS_CASES)/$(1) \
	SRAM_MACRO=$(4) \
	SPEF=$(CLOCK_GROUPS_CASES)/tree.spef SDC=$(CLOCK_GROUPS_CASES)/$(2) CORNER=TT \
	OUT=$(CLOCK_GROUPS_BAD)/$(3).rpt sta -no_init -exit -threads 1 scripts/clock_groups.tcl

clock-groups-bad:
	mkdir -p $(CLOCK_GROUPS_BAD)
	$(call clock_groups_case,tree.v,tree.sdc,tree,$(CLOCK_GROUPS_CASES_MACRO)) > $(CLOCK_GROUPS_BAD)/tree.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(CLOCK_GROUPS_BAD)/tree.log; echo "MISSED: the small tree does not pass"; exit 1; }
	$(call expect_failure,clock_groups_sram,SRAM clock pin on the free tree,\
		$(call clock_groups_case,sram_on_free_tree.v,tree.sdc,sram_on_free_tree,$(CLOCK_GROUPS_CASES_MACRO)))
	$(call expect_failure,clock_groups_empty,group lane_1 has no sink,\
		$(call clock_groups_case,idle_lane_gate.v,tree.sdc,idle_lane_gate,$(CLOCK_GROUPS_CASES_MACRO)))
	$(call expect_failure,clock_groups_clock,no clock core_clk,\
		$(call clock_groups_case,tree.v,no_core_clk.sdc,no_core_clk,$(CLOCK_GROUPS_CASES_MACRO)))
	$(call expect_failure,clock_groups_no_macro,SRAM_MACRO is not set,\
		$(call clock_groups_case,tree.v,tree.sdc,no_macro,))
	$(call expect_failure,clock_groups_other_macro,group sram_0 has no sink,\
		$(call clock_groups_case,tree.v,tree.sdc,other_macro,$(SRAM_MACRO_zcr_sram64)))
