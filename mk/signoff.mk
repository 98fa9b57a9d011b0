# ----------------------------------------------------------------------
# mk/signoff.mk
# Sign-off run and the project's own target checks
# ----------------------------------------------------------------------

.PHONY: signoff signoff-level own-checks own-checks-bad signoff-summary \
	check-slvt check-grid check-gds check-outline check-pins \
	check-slvt-bad check-grid-bad check-gds-bad check-outline-bad check-pins-bad check-summary-bad \
	check-power-sources check-power-sources-bad power-sources check-unit-sizes-bad \
	check-reset-sampler check-reset-sampler-bad

# ======================================================================
# Inputs
# ======================================================================

# Each product has its own configuration, run folder, check folders and
# feed points (mk/products.mk)
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml
SIGNOFF_OUTPUT := build/signoff/$(PRODUCT)
POWER_SOURCES  := signoff/$(PRODUCT)_power_sources.toml
SIGNOFF_JOBS   := 8

# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=

# Synthesized netlist, DEF, GDS and platform LEFs of the configuration
SIGNOFF_FILES := $(shell python3 scripts/signoff_files.py $(SIGNOFF_CONFIG))

# The DEF of [files] is the final layout or the one after the ECO on the
# routed database, each with its netlist and its traced chains
SIGNOFF_DEF    := $(word 2,$(SIGNOFF_FILES))
SIGNOFF_CHAINS := $(if $(filter $(ECO_DEF),$(SIGNOFF_DEF)),$(ECO_CHAINS),$(SCAN_CHAINS))

# The flow's targets that write the files of [files] and what the own
# checks read with them
SIGNOFF_BUILD ?= $(wordlist 1,3,$(SIGNOFF_FILES)) $(SIGNOFF_DEF:.def=.v) $(SIGNOFF_CHAINS)

TECH_LEF_FILE   := $(word 4,$(SIGNOFF_FILES))
CELL_LEF_FILES  := $(wordlist 5,$(words $(SIGNOFF_FILES)),$(SIGNOFF_FILES))
MACRO_LEF_FILES := $(PLATFORM_OUTPUT)/lef/$(SRAM_MACRO).lef
CELL_GDS_FILES  := $(patsubst %,$(PLATFORM_OUTPUT)/gds/asap7sc7p5t_28_%_220121a.gds,R L SL)

# The derived platform's layer map omits the removed layers, and the
# kit's KLayout map has no Pad layer, which its place-and-route map gives
KIT_LAYER_MAP     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_APR_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
GDS_LAYERS_CHECK   = $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(KIT_LAYER_MAP) \
	--pad-map $(KIT_APR_LAYER_MAP) --top zcr

# The layout checks judge the final layout. CHECK_STAGE=placed points
# them at the placed design (CHECK_DEF), with a netlist and a GDS
# written from its DEF, while the flow stops before routing.
CHECK_STAGE     ?= final
OWN_CHECKS_ROOT := build/own_checks$(PRODUCT_SUFFIX)
OWN_CHECKS      := $(OWN_CHECKS_ROOT)/$(CHECK_STAGE)
CHECK_SYNTH := $(word 1,$(SIGNOFF_FILES))

# The chain file gives each chain's length and polarity: traced from
# the ports on the routed database, as stitched on the placed one.
# stage_def gives any product's DEF at the same stage, for the checks
# that hold one product to another.
ifeq ($(CHECK_STAGE),final)
CHECK_DEF        ?= $(SIGNOFF_DEF)
CHECK_NETLIST    ?= $(CHECK_DEF:.def=.v)
CHECK_GDS        ?= $(word 3,$(SIGNOFF_FILES))
CHECK_CHAIN_FILE ?= $(SIGNOFF_CHAINS)
stage_def         = $(word 2,$(shell python3 scripts/signoff_files.py signoff/$(1).toml))
else ifeq ($(CHECK_STAGE),placed)
CHECK_DEF        ?= $(PLACED_DEF)
CHECK_NETLIST    := $(OWN_CHECKS)/zcr_placed.v
CHECK_GDS        := $(OWN_CHECKS)/zcr_placed.gds
CHECK_CHAIN_FILE ?= $(FLOW_RESULTS)/scan_chains_stitched.txt
stage_def         = build/flow$(if $(filter zcr,$(1)),,_$(1))/zcr_placed.def
else
$(error CHECK_STAGE must be final or placed)
endif

# ======================================================================
# Placed design as netlist and GDS
# ======================================================================

# Written afresh on every call, so that no check starts the flow
$(OWN_CHECKS_ROOT)/placed/zcr_placed.v: FORCE
	mkdir -p $(dir $@)
	NETLIST_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \
	openroad -no_init -exit -threads 4 scripts/def_to_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(OWN_CHECKS_ROOT)/placed/zcr_placed.gds: FORCE
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_OUTPUT)/KLayout/asap7.lyt $@ $(CHECK_DEF) \
		$(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) --gds $(CELL_GDS_FILES) > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

ifeq ($(CHECK_STAGE),placed)
check-scan check-scan-bad check-reset-sampler: $(CHECK_NETLIST)
check-gds: $(CHECK_GDS)
endif

# ======================================================================
# Own checks
# ======================================================================

# Each check prints its figures and ends with a RESULT line, which the
# summary reads from NAME.log. The derivative on 256x64 SRAMs takes the
# main line's slot in the chip, so it must also keep the main line's pins.
OWN_CHECK_NAMES_zcr         := slvt_share grid_share gds_layers outline four_state scan_shift power_sources flip_gate reset_entry \
	reset_sampler
OWN_CHECK_NAMES_zcr_compact := $(OWN_CHECK_NAMES_zcr)
OWN_CHECK_NAMES_zcr_sram64  := $(OWN_CHECK_NAMES_zcr) pins
OWN_CHECK_NAMES             := $(OWN_CHECK_NAMES_$(PRODUCT))

# Target that writes each check's log
check_target_slvt_share    := check-slvt
check_target_grid_share    := check-grid
check_target_gds_layers    := check-gds
check_target_outline       := check-outline
check_target_four_state    := check-four-state
check_target_scan_shift    := check-scan
check_target_power_sources := check-power-sources
check_target_pins          := check-pins
check_target_flip_gate     := check-flip-gate
check_target_reset_entry   := check-reset-entry
check_target_reset_sampler := check-reset-sampler
OWN_CHECK_TARGETS          := $(foreach name,$(OWN_CHECK_NAMES),$(check_target_$(name)))

check-slvt:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/check_slvt_share.py $(CHECK_DEF) --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
		| tee $(OWN_CHECKS)/slvt_share.log; test $${PIPESTATUS[0]} -eq 0

check-grid:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/check_grid_share.py --def $(CHECK_DEF) --tech-lef $(TECH_LEF_FILE) --cell-lef $(CELL_LEF_FILES) \
		| tee $(OWN_CHECKS)/grid_share.log; test $${PIPESTATUS[0]} -eq 0

check-gds:
	mkdir -p $(OWN_CHECKS)
	$(GDS_LAYERS_CHECK) --gds $(CHECK_GDS) \
		| tee $(OWN_CHECKS)/gds_layers.log; test $${PIPESTATUS[0]} -eq 0

# The committed feed points must be the final layout's strap ends
check-power-sources:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/power_sources.py $(CHECK_DEF) $(POWER_SOURCES) --check \
		| tee $(OWN_CHECKS)/power_sources.log; test $${PIPESTATUS[0]} -eq 0

# The asynchronously cleared stage of each reset synchronizer must reach
# the data input of one flop alone, so that every flop acting on the
# reset takes it at the same edge, whatever its time in the cycle
check-reset-sampler:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/check_reset_samplers.py $(CHECK_NETLIST) --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
		| tee $(OWN_CHECKS)/reset_sampler.log; test $${PIPESTATUS[0]} -eq 0

# Writes the feed points of the final layout, for a commit
power-sources:
	python3 scripts/power_sources.py $(SIGNOFF_DEF) $(POWER_SOURCES)

# The die and core are judged against the flow's fixed outline, and the
# aspect ratio and starting utilization against the product's bands
check-outline:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/check_outline.py --def $(CHECK_DEF) --synth $(CHECK_SYNTH) --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
		--die $(call flow_variable,DIE_AREA) --core $(call flow_variable,CORE_AREA) \
		--aspect-band $(call flow_variable,OUTLINE_ASPECT_BAND) \
		--utilization-band $(call flow_variable,OUTLINE_UTILIZATION_BAND) \
		| tee $(OWN_CHECKS)/outline.log; test $${PIPESTATUS[0]} -eq 0

# Every pin of the product against the main line's at the same stage:
# its signed-off layout, or its placed design where the flow stops at
# placement (CI). A check does not start the flow, so a reference that
# is not built fails the check.
PINS_REFERENCE ?= $(call stage_def,zcr)

check-pins:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/check_pins_match.py --def $(CHECK_DEF) --reference $(PINS_REFERENCE) \
		| tee $(OWN_CHECKS)/pins.log; test $${PIPESTATUS[0]} -eq 0

# Every own check, each run whatever the others give, then the summary
# without the sign-off command
own-checks:
	rm -f $(foreach name,$(OWN_CHECK_NAMES),$(OWN_CHECKS)/$(name).log)
	-$(MAKE) --no-print-directory -k $(OWN_CHECK_TARGETS)
	python3 scripts/signoff_summary.py --pending signoff/pending --out $(OWN_CHECKS)/summary.txt \
		--checks $(foreach name,$(OWN_CHECK_NAMES),$(name)=$(OWN_CHECKS)/$(name).log)

# ======================================================================
# Sign-off
# ======================================================================

# From the sources to GDS, the sign-off command on the whole level, the
# own checks on the final layout, and one summary that fails where any
# of them fails outside signoff/pending; for every product, one after
# the other, the main line first. signoff-level runs one product.
signoff:
	status=0; \
	for product in $(PRODUCTS); do \
		$(MAKE) --no-print-directory PRODUCT=$$product signoff-level || status=1; \
	done; \
	exit $$status

SIGNOFF_CHECKS := $(OWN_CHECKS_ROOT)/final

signoff-level:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_CHECKS)
	rm -f $(SIGNOFF_OUTPUT)/report.json $(SIGNOFF_CHECKS)/signoff_exit_code.txt \
		$(foreach name,$(OWN_CHECK_NAMES),$(SIGNOFF_CHECKS)/$(name).log)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUTPUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_CHECKS)/signoff_run.log; \
		echo $${PIPESTATUS[0]} > $(SIGNOFF_CHECKS)/signoff_exit_code.txt
	-$(MAKE) --no-print-directory -k CHECK_STAGE=final $(OWN_CHECK_TARGETS)
	$(MAKE) --no-print-directory signoff-summary

# The summary of the last sign-off run, written again
signoff-summary:
	python3 scripts/signoff_summary.py --pending signoff/pending --out $(SIGNOFF_CHECKS)/summary.txt \
		--signoff $(SIGNOFF_OUTPUT)/report.json $$(cat $(SIGNOFF_CHECKS)/signoff_exit_code.txt 2>/dev/null || echo none) \
		--checks $(foreach name,$(OWN_CHECK_NAMES),$(name)=$(SIGNOFF_CHECKS)/$(name).log)

# ======================================================================
# Failure cases
# ======================================================================

# Each check on its bad input in tests/cases must fail with the stated
# message; the target fails when a check passes one. The logs go to the
# product's own folder, since the release runs the products' failing
# cases side by side.
BAD_OUTPUT := $(OWN_CHECKS_ROOT)/bad

# $(1) case name, $(2) expected text of a FAIL line, $(3) command
define expect_failure
	@mkdir -p $(BAD_OUTPUT)
	@echo "== $(1)"
	@if $(3) > $(BAD_OUTPUT)/$(1).log 2>&1; then \
		cat $(BAD_OUTPUT)/$(1).log; echo "MISSED: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^(FAIL|RESULT)' $(BAD_OUTPUT)/$(1).log
	@grep -q -e '^FAIL.*$(2)' $(BAD_OUTPUT)/$(1).log || { echo "MISSED: no FAIL line with '$(2)'"; exit 1; }
endef

check-slvt-bad:
	$(call expect_failure,slvt_share,SLVT share,\
		python3 scripts/check_slvt_share.py tests/cases/slvt_share/slvt_heavy.v --lef $(CELL_LEF_FILES))

check-grid-bad:
	$(call expect_failure,grid_share,M7,\
		python3 scripts/check_grid_share.py --def tests/cases/grid_share/dense_straps.def \
		--tech-lef $(TECH_LEF_FILE) --cell-lef $(CELL_LEF_FILES))

check-gds-bad:
	$(call expect_failure,gds_layers_upper,shapes on M8,\
		$(GDS_LAYERS_CHECK) --gds tests/cases/gds_layers/upper_metal.gds.txt)
	$(call expect_failure,gds_layers_v7,shapes on V7,\
		$(GDS_LAYERS_CHECK) --gds tests/cases/gds_layers/upper_metal.gds.txt)
	$(call expect_failure,gds_layers_v9,shapes on V9,\
		$(GDS_LAYERS_CHECK) --gds tests/cases/gds_layers/top_layers.gds.txt)
	$(call expect_failure,gds_layers_pad,shapes on Pad,\
		$(GDS_LAYERS_CHECK) --gds tests/cases/gds_layers/top_layers.gds.txt)
	$(call expect_failure,gds_layers_no_m7,no shape on M7,\
		$(GDS_LAYERS_CHECK) --gds tests/cases/gds_layers/no_upper_metal.gds.txt)

# The passing case must pass first, so that a failure of the others is
# the fault's and not the reader's
RESET_SAMPLER_CASES := tests/cases/reset_sampler
RESET_SAMPLER_CHECK  = python3 scripts/check_reset_samplers.py --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) --

check-reset-sampler-bad:
	@mkdir -p $(BAD_OUTPUT)
	@echo "== reset_sampler_one_sampler"
	$(RESET_SAMPLER_CHECK) $(RESET_SAMPLER_CASES)/one_sampler.v > $(BAD_OUTPUT)/reset_sampler_one_sampler.log \
		|| { cat $(BAD_OUTPUT)/reset_sampler_one_sampler.log; exit 1; }
	$(call expect_failure,reset_sampler_two_samplers,stage_2_flop: reaches 2 sampler,\
		$(RESET_SAMPLER_CHECK) $(RESET_SAMPLER_CASES)/two_samplers.v)
	$(call expect_failure,reset_sampler_port_reached,stage_1_flop: reaches 2 sampler,\
		$(RESET_SAMPLER_CHECK) $(RESET_SAMPLER_CASES)/port_reached.v)
	$(call expect_failure,reset_sampler_no_asynchronous,no flop with a driven asynchronous clear,\
		$(RESET_SAMPLER_CHECK) $(RESET_SAMPLER_CASES)/no_asynchronous.v)
	$(call expect_failure,reset_sampler_unknown_cell,master MYSTERYx1,\
		$(RESET_SAMPLER_CHECK) $(RESET_SAMPLER_CASES)/unknown_cell.v)

check-power-sources-bad:
	$(call expect_failure,power_sources,differs,\
		python3 scripts/power_sources.py $(CHECK_DEF) tests/cases/power_sources_bad.toml --check)

# Both cases are judged against the square core's own outline, in the
# product's bands
SQUARE_OUTLINE = --die 0 0 5.400 5.400 --core 1.350 1.350 4.050 4.050 \
	--aspect-band $(call flow_variable,OUTLINE_ASPECT_BAND) \
	--utilization-band $(call flow_variable,OUTLINE_UTILIZATION_BAND)

check-outline-bad:
	$(call expect_failure,outline,aspect ratio,\
		python3 scripts/check_outline.py --def tests/cases/outline/square_core.def \
		--synth tests/cases/outline/square_core.v --lef $(CELL_LEF_FILES) $(SQUARE_OUTLINE))
	$(call expect_failure,outline_die,die 0.000 0.000 5.454 5.400 um,\
		python3 scripts/check_outline.py --def tests/cases/outline/square_core_wide_die.def \
		--synth tests/cases/outline/square_core.v --lef $(CELL_LEF_FILES) $(SQUARE_OUTLINE))

# Three faults in a small excerpt of the main line's pins, each the only
# difference, and the compact derivative, whose outline moves its pins by
# design. The excerpt must first pass against itself.
PINS_CASES   := tests/cases/check_pins
PINS_CHECK   := python3 scripts/check_pins_match.py
PINS_COMPACT  = --def $(call stage_def,zcr_compact) --reference $(PINS_REFERENCE)

# $(1) case name, $(2) expected text of its one FAIL line
define expect_pin_fault
	$(call expect_failure,$(1),$(2),$(PINS_CHECK) --def $(PINS_CASES)/$(1).def --reference $(PINS_CASES)/reference.def)
	@test $$(grep -c '^FAIL' $(BAD_OUTPUT)/$(1).log) -eq 1 || { echo "MISSED: more than the one fault found"; exit 1; }
endef

check-pins-bad:
	@mkdir -p $(BAD_OUTPUT)
	@echo "== pins_reference"
	$(PINS_CHECK) --def $(PINS_CASES)/reference.def --reference $(PINS_CASES)/reference.def \
		> $(BAD_OUTPUT)/pins_reference.log || { cat $(BAD_OUTPUT)/pins_reference.log; exit 1; }
	$(call expect_pin_fault,moved_pin,frame_start moved)
	$(call expect_pin_fault,other_layer,pready on M6$(comma) the reference)
	$(call expect_pin_fault,missing_pin,m_axis_tvalid missing)
	$(call expect_failure,pins_compact,die 0.000 0.000 359.964 116.370 um,$(PINS_CHECK) $(PINS_COMPACT))
	@for text in 'VDD shapes differ' 's1_axis_tvalid moved'; do \
		grep -q "^FAIL $$text" $(BAD_OUTPUT)/pins_compact.log || { echo "MISSED: no FAIL line with '$$text'"; exit 1; }; \
	done

check-summary-bad:
	$(call expect_failure,summary,scan_shift,\
		python3 scripts/signoff_summary.py --pending tests/cases/signoff_summary/pending \
		--out $(BAD_OUTPUT)/summary.txt --signoff tests/cases/signoff_summary/report.json 0 \
		--checks slvt_share=tests/cases/signoff_summary/slvt_share.log scan_shift=tests/cases/signoff_summary/scan_shift.log)

# Cells of no known unit stop the table of cells by unit
check-unit-sizes-bad:
	$(call expect_failure,unit_sizes_unknown,belongs to no known unit,\
		python3 scripts/unit_sizes.py tests/cases/unit_sizes/unknown_unit.v --lef $(CELL_LEF_FILES))
	$(call expect_failure,unit_sizes_loose,reaches no unit,\
		python3 scripts/unit_sizes.py tests/cases/unit_sizes/loose_gate.v --lef $(CELL_LEF_FILES))
	$(call expect_failure,unit_sizes_unnamed,has no hierarchical name,\
		python3 scripts/unit_sizes.py tests/cases/unit_sizes/unnamed_register.v --lef $(CELL_LEF_FILES))

# Every failure case; the scan case needs the netlist of CHECK_STAGE
own-checks-bad:
	$(MAKE) --no-print-directory -k check-slvt-bad check-grid-bad check-gds-bad check-outline-bad \
		check-summary-bad check-four-state-bad check-scan-bad check-power-sources-bad check-unit-sizes-bad \
		check-pins-bad check-reset-sampler-bad
