# ----------------------------------------------------------------------
# flow.mk
# Synthesis and place-and-route tool invocations
# ----------------------------------------------------------------------
#
# Included by the root Makefile, which sets PRODUCT, RTL_FILES, SDC_FILE,
# PLATFORM_OUTPUT and FLOW_OUTPUT before this file is read.

SYNTH_EXE    := gatesyn
PNR_EXE      := /usr/local/bin/laypnr
FLOW_THREADS := 8

# laypnr's own tree options and the hook that evens the tree, which
# flow/config.mk and flow/clock_tree_repair.tcl take from the flow's
# environment
CLOCK_TREE_SKEW_ARGS := -max_skew 30
CLOCK_TREE_EVEN_TCL  := tools/clock_tree_even.tcl

FLOW_RESULTS := $(FLOW_OUTPUT)/results/asap7/zcr/base
FLOW_LOGS    := $(FLOW_OUTPUT)/logs/asap7/zcr/base
SYNTH_OUTPUT := $(FLOW_OUTPUT)/synth

# ----------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------

# The synthesis rule below writes the flow's netlist and SDC itself, so
# the flow's own canonicalisation step is marked old and never run.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_OUTPUT)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	CLOCK_TREE_SKEW_ARGS="$(CLOCK_TREE_SKEW_ARGS)" \
	CLOCK_TREE_EVEN_TCL=$(abspath $(CLOCK_TREE_EVEN_TCL)) \
	-o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

# A variable as the flow computes it, also under make -n
flow_variable = $(shell env -u MAKEFLAGS $(FLOW_MAKE) -s print-$(1) | sed -n 's/^$(1): *//p')

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage is redone when the content of its scripts and settings
# changes, not their dates. Each stamp holds the digests of one stage's
# inputs and is written again only when they differ, so a fresh
# checkout of the same files leaves the built stages alone. The new
# digests go to a file of the run's own, since products built side by
# side both stamp the main line's synthesis.
STAMPS        := $(FLOW_OUTPUT)/stamps
FLOW_SETTINGS := flow/config.mk $(wildcard flow/$(PRODUCT).mk)

stamp_inputs_synth     = $(RTL_FILES) $(SDC_FILE) tools/synthesis.tcl
stamp_inputs_floorplan = $(FLOORPLAN_HOOKS) $(FLOW_SETTINGS)
stamp_inputs_place     = $(PLACE_HOOKS) $(PIN_PLACEMENT)
stamp_inputs_cts       = $(CTS_HOOKS)
stamp_inputs_route     = $(ROUTE_HOOKS)
stamp_inputs_final     = $(FINAL_HOOKS)
stamp_inputs_eco       = flow/eco.tcl
stamp_inputs_chains    = flow/scan_trace.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; sha256sum $(stamp_inputs_$*) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
SYNTH_SDC     := $(FLOW_RESULTS)/1_2_yosys.sdc

ifneq ($(filter $(PRODUCT),$(OWN_NETLIST_PRODUCTS)),)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.sha256 $(PLATFORM_DIGEST)
	mkdir -p $(SYNTH_OUTPUT) $(FLOW_RESULTS) $(FLOW_LOGS)
	DESIGN_NAME=zcr \
	PLATFORM_DIR=$(abspath $(PLATFORM_OUTPUT)) \
	TECH_LEF="$(call flow_variable,TECH_LEF)" \
	SYNTH_CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	SYNTH_LIBERTY_FILES="$(call flow_variable,SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(call flow_variable,DONT_USE_CELLS)" \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC_FILE=$(SDC_FILE) \
	SYNTH_OUTPUT_DIR=$(SYNTH_OUTPUT) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_EXE) tools/synthesis.tcl 2>&1 | tee $(FLOW_LOGS)/1_2_synthesis.log; \
	test $${PIPESTATUS[0]} -eq 0
	cp $(SYNTH_OUTPUT)/zcr.v $(SYNTH_NETLIST)
	cp $(SDC_FILE) $(SYNTH_SDC)

else

# The compact derivative places the main line's netlist and
# constraints, made in the main line's folder. They are copied only
# when their content differs, so that an unchanged netlist leaves the
# derivative's stages alone.
$(MAIN_FLOW_RESULTS)/1_2_yosys.v $(MAIN_FLOW_RESULTS)/1_2_yosys.sdc &: FORCE
	$(MAKE) --no-print-directory PRODUCT=zcr synth

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(MAIN_FLOW_RESULTS)/1_2_yosys.v $(MAIN_FLOW_RESULTS)/1_2_yosys.sdc
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cmp -s $(MAIN_FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) || cp $(MAIN_FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)
	cmp -s $(MAIN_FLOW_RESULTS)/1_2_yosys.sdc $(SYNTH_SDC) || cp $(MAIN_FLOW_RESULTS)/1_2_yosys.sdc $(SYNTH_SDC)

endif

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

FLOORPLAN_DB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_DB    := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF   := $(FLOW_OUTPUT)/zcr_placed.def

# The flow does not track its hooks, so a changed hook or setting
# (its stamp) clears the stage before it is run again.
FLOORPLAN_HOOKS := $(wildcard flow/scan_swap.tcl flow/macro_placement.tcl flow/tapcell.tcl flow/pdn.tcl)
PLACE_HOOKS     := $(wildcard flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable_tree.tcl)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha256
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) floorplan

$(PLACED_DB): $(FLOORPLAN_DB) $(STAMPS)/place.sha256
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) place

# A product that takes the main line's pins needs the main line placed
ifneq ($(PIN_PLACEMENT),)
$(PIN_PLACEMENT): FORCE
	$(MAKE) --no-print-directory PRODUCT=zcr place

$(STAMPS)/place.sha256: $(PIN_PLACEMENT)
endif

# The router's database is read only by itself, so the picture and the
# early sign-off get the placed design as DEF.
$(PLACED_DEF): $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) PLACED_DEF=$(PLACED_DEF) \
	$(PNR_EXE) -exit -no_init flow/write_def.tcl 2>&1 | tee $(FLOW_LOGS)/3_6_write_def.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------

CTS_DB        := $(FLOW_RESULTS)/4_cts.odb
ROUTED_DB     := $(FLOW_RESULTS)/5_route.odb
FINAL_DB      := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF     := $(FLOW_RESULTS)/6_final.def
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS   := $(FLOW_OUTPUT)/scan_chains.txt

CTS_HOOKS   := $(wildcard flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/scan_reorder.tcl flow/timing_modes.tcl) \
	$(CLOCK_TREE_EVEN_TCL)
ROUTE_HOOKS := $(wildcard flow/global_route.tcl flow/timing_modes.tcl)
FINAL_HOOKS := $(wildcard flow/final_timing.tcl)

$(CTS_DB): $(PLACED_DB) $(STAMPS)/cts.sha256
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) cts

$(ROUTED_DB): $(CTS_DB) $(STAMPS)/route.sha256
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) route

# The final report in laypnr writes the DEF from the database, which
# sign-off reads, and KLayout streams the GDS from that DEF.
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: $(ROUTED_DB) $(STAMPS)/final.sha256
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) finish

$(SCAN_CHAINS): $(FINAL_DB) $(STAMPS)/chains.sha256
	DATABASE=$(FINAL_DB) SCAN_CHAIN_FILE=$@ \
	$(PNR_EXE) -exit -no_init flow/scan_trace.tcl 2>&1 | tee $(FLOW_LOGS)/6_scan_chains.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

ECO_DB      := $(FLOW_RESULTS)/7_eco.odb
ECO_DEF     := $(FLOW_RESULTS)/7_eco.def
ECO_NETLIST := $(FLOW_RESULTS)/7_eco.v
ECO_GDS     := $(FLOW_RESULTS)/7_eco.gds
ECO_CHAINS  := $(FLOW_OUTPUT)/scan_chains_eco.txt

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(FINAL_DB) $(STAMPS)/eco.sha256
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco

# The ECO's layout is streamed like the final one, with the technology
# file that the final step wrote
$(ECO_GDS): $(ECO_DEF) $(FINAL_GDS)
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY="$(call flow_variable,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=zcr \
	    -rd in_def=$(abspath $(ECO_DEF)) \
	    -rd in_files="$(call flow_variable,GDS_FILES)" \
	    -rd seal_file="" \
	    -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(FLOW_OUTPUT))/objects/asap7/zcr/base/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(abspath $(FLOW_LOGS))/7_eco_merge.log; \
	test $${PIPESTATUS[0]} -eq 0

# Hold repair can put buffers on scan hops, so the chains are traced
# again on the ECO's database
$(ECO_CHAINS): $(ECO_DB) $(STAMPS)/chains.sha256
	DATABASE=$(ECO_DB) SCAN_CHAIN_FILE=$@ \
	$(PNR_EXE) -exit -no_init flow/scan_trace.tcl 2>&1 | tee $(FLOW_LOGS)/7_scan_chains.log; \
	test $${PIPESTATUS[0]} -eq 0
