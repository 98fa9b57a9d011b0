# ----------------------------------------------------------------------
# eco.mk
# Release 1.1 synthesis and ECO stage invocations
# ----------------------------------------------------------------------
#
# Included by mk/eco.mk, which sets ECO_OUTPUT, ECO_SOURCE, ECO_STAMP
# and ECO_RTL_FILES. Release 1.0 is built by tools/flow.mk into
# FLOW_OUTPUT and is only read here.

ECO_FLOW    := $(ECO_OUTPUT)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/zcr/base
ECO_LOGS    := $(ECO_FLOW)/logs/asap7/zcr/base
ECO_OBJECTS := $(ECO_FLOW)/objects/asap7/zcr/base

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO_SYNTH_NETLIST := $(ECO_RESULTS)/1_2_yosys.v

# The release RTL is synthesized once more to write how its operators
# were built; the run must give the release netlist byte for byte
ECO_RELEASE_FLOW    := $(ECO_OUTPUT)/release_flow
ECO_RELEASE_NETLIST := $(ECO_RELEASE_FLOW)/results/asap7/zcr/base/1_2_yosys.v
ECO_CHOICES         := $(ECO_OUTPUT)/release_choices.txt

# The release's synthesis rule, run again with the ECO's work folders,
# builds both netlists; those runs must not see these rules
ifeq ($(filter $(FLOW_OUTPUT),$(ECO_FLOW) $(ECO_RELEASE_FLOW)),)
$(ECO_CHOICES): $(SYNTH_NETLIST) $(RTL_FILES) $(SDC_FILE) tools/synthesis.tcl
	mkdir -p $(ECO_OUTPUT)
	rm -f $(ECO_RELEASE_NETLIST)
	SYNTH_CHOICES=$(abspath $@).new $(MAKE) --no-print-directory $(ECO_RELEASE_NETLIST) FLOW_OUTPUT=$(ECO_RELEASE_FLOW)
	cmp $(ECO_RELEASE_NETLIST) $(SYNTH_NETLIST)
	mv $@.new $@

# The patched RTL, with the release's operators where they still fit
$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(ECO_CHOICES) $(SDC_FILE) tools/synthesis.tcl
	SYNTH_LIKE=$(abspath $(ECO_CHOICES)) \
	$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST) FLOW_OUTPUT=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"
endif

# ----------------------------------------------------------------------
# ECO stage on the routed release database
# ----------------------------------------------------------------------

ECO_PATCH   := $(ECO_OUTPUT)/patch.json
FRAMING_DB      := $(ECO_RESULTS)/8_framing.odb
FRAMING_DEF     := $(ECO_RESULTS)/8_framing.def
FRAMING_NETLIST := $(ECO_RESULTS)/8_framing.v
FRAMING_GDS     := $(ECO_RESULTS)/8_framing.gds
ECO_CHAINS  := $(ECO_OUTPUT)/scan_chains.txt

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO_FLOW)) \
	VERILOG_FILES="$(abspath $(ECO_RTL_FILES))" \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS)

# The release's final database and constraints are the start; the
# stage writes the patched database, DEF, netlist and constraints
$(FRAMING_DB) $(FRAMING_DEF) $(FRAMING_NETLIST) &: $(ECO_PATCH) $(FINAL_DB) flow/functional_eco.tcl flow/timing_modes.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FINAL_DB) $(ECO_RESULTS)/7_start.odb
	cp $(FINAL_DB:.odb=.sdc) $(ECO_RESULTS)/7_start.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=8_framing \
		ECO_PATCH=$(abspath $(ECO_PATCH:.json=.tcl))
	test -s $(FRAMING_DEF)

# The technology file of the ECO's work folder, so that the LEF paths
# count from the ECO's DEF; the GDS is streamed as the final one is
$(ECO_OBJECTS)/klayout.lyt: $(FINAL_GDS)
	$(ECO_FLOW_MAKE) $(abspath $(ECO_OBJECTS))/klayout.lyt

$(FRAMING_GDS): $(FRAMING_DEF) $(ECO_OBJECTS)/klayout.lyt
	cd $(ECO_RESULTS) && GDS_ALLOW_EMPTY="$(call flow_variable,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=zcr \
	    -rd in_def=$(abspath $(FRAMING_DEF)) \
	    -rd in_files="$(call flow_variable,GDS_FILES)" \
	    -rd seal_file="" \
	    -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(ECO_OBJECTS))/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(abspath $(ECO_LOGS))/8_framing_merge.log; \
	test $${PIPESTATUS[0]} -eq 0

$(ECO_CHAINS): $(FRAMING_DB) flow/scan_trace.tcl
	DATABASE=$(FRAMING_DB) SCAN_CHAIN_FILE=$@ \
	$(PNR_EXE) -exit -no_init flow/scan_trace.tcl 2>&1 | tee $(ECO_LOGS)/8_scan_chains.log; \
	test $${PIPESTATUS[0]} -eq 0
