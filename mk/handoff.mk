# ----------------------------------------------------------------------
# mk/handoff.mk
# Hand-off views of the block from the final layout
# ----------------------------------------------------------------------
#
# Included by the root Makefile after tools/flow.mk and mk/signoff.mk,
# which name the final layout files and define expect_failure. Every
# view is written into HANDOFF_OUTPUT.

.PHONY: handoff handoff-check handoff-check-bad handoff-lef-check handoff-liberty-check \
	handoff-sdc-check handoff-flat-check handoff-chip-check handoff-gds-check

# ======================================================================
# Inputs
# ======================================================================

HANDOFF_OUTPUT  ?= build/handoff$(PRODUCT_SUFFIX)
HANDOFF_LOGS    := $(HANDOFF_OUTPUT)/logs
HANDOFF_WORK    := $(HANDOFF_OUTPUT)/work
HANDOFF_CHECKS  := $(HANDOFF_OUTPUT)/check
HANDOFF_THREADS := 4
HANDOFF_JOBS    := 4

# The views are written from the layout that sign-off judges ([files] of
# the configuration)
HANDOFF_DEF_SOURCE     ?= $(SIGNOFF_DEF)
HANDOFF_GDS_SOURCE     ?= $(word 3,$(SIGNOFF_FILES))
HANDOFF_NETLIST_SOURCE ?= $(HANDOFF_DEF_SOURCE:.def=.v)

# Sign-off run of that layout, whose resolved constraints name each
# clock's reference register
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUTPUT)

# Modes and corners of the constraints and timing views; the SRAM has a
# typical view only, which every corner reads
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SOURCE_SDC_func  ?= constraints/zcr_func.sdc
HANDOFF_SOURCE_SDC_shift ?= constraints/zcr_shift.sdc
HANDOFF_LIBERTY_ss = $(call flow_variable,WC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
HANDOFF_LIBERTY_tt = $(call flow_variable,TC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
HANDOFF_LIBERTY_ff = $(call flow_variable,BC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)

# Technology LEF first, then the cells and the SRAM
HANDOFF_LEFS = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

# ======================================================================
# Views
# ======================================================================

HANDOFF_GDS         := $(HANDOFF_OUTPUT)/zcr.gds
HANDOFF_LEF         := $(HANDOFF_OUTPUT)/zcr.lef
HANDOFF_SPEF        := $(HANDOFF_OUTPUT)/zcr.spef
HANDOFF_NETLIST     := $(HANDOFF_OUTPUT)/zcr.v
HANDOFF_TECH_SCRIPT := $(HANDOFF_OUTPUT)/make_platform.tcl
HANDOFF_SCENES      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS        := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_OUTPUT)/zcr_$(scene).sdc)
HANDOFF_LIBERTY     := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_OUTPUT)/zcr_$(scene).lib)
HANDOFF_EARLY       := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_OUTPUT)/zcr_$(scene)_early.lib)
HANDOFF_VIEWS       := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) \
	$(HANDOFF_SDCS) $(HANDOFF_LIBERTY) $(HANDOFF_EARLY) $(HANDOFF_TECH_SCRIPT)
HANDOFF_MANIFEST    := $(HANDOFF_OUTPUT)/manifest.txt

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)

# Mode and corner of a scene name such as func_ss
scene_mode   = $(word 1,$(subst _, ,$(1)))
scene_corner = $(word 2,$(subst _, ,$(1)))

# Layout, netlist and technology script as the flow has them
$(HANDOFF_GDS): $(HANDOFF_GDS_SOURCE)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_DEF_SOURCE)
	mkdir -p $(dir $@)
	cp $(HANDOFF_NETLIST_SOURCE) $@

$(HANDOFF_TECH_SCRIPT): flow/make_platform.tcl
	mkdir -p $(dir $@)
	cp $< $@

# Extraction of the final DEF and the abstract LEF, in one session
$(HANDOFF_LEF) $(HANDOFF_SPEF) &: $(HANDOFF_DEF_SOURCE) flow/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=abstract \
	HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_DEF_SOURCE) \
	HANDOFF_RC_FILE=$(PLATFORM_OUTPUT)/setRC.tcl \
	HANDOFF_RCX_RULES="$(call flow_variable,RCX_RULES)" \
	HANDOFF_SPEF=$(HANDOFF_SPEF) \
	HANDOFF_LEF=$(HANDOFF_LEF) \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/abstract.log; exit 1; }

# Constraints of one mode at one corner, from the netlist and SPEF, with
# the port budgets counted from the registers that the sign-off run of
# this layout chose (its resolved constraints of the same mode and corner)
handoff_signoff_sdc = $(HANDOFF_SIGNOFF)/timing/$(call scene_mode,$(1))/$(call uppercase,$(call scene_corner,$(1)))/effective.sdc
uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

$(HANDOFF_OUTPUT)/zcr_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) flow/handoff.tcl \
		$(HANDOFF_SOURCE_SDC_func) $(HANDOFF_SOURCE_SDC_shift)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=constraints \
	HANDOFF_REFERENCE_SDC=$(call handoff_signoff_sdc,$*) \
	HANDOFF_LIBERTY_FILES="$(HANDOFF_LIBERTY_$(call scene_corner,$*))" \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_SPEF=$(HANDOFF_SPEF) \
	HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_SDC_$(call scene_mode,$*)) \
	HANDOFF_MODE_SDC=$@ \
	sta -no_init -exit -threads 1 flow/handoff.tcl > $(HANDOFF_LOGS)/constraints_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/constraints_$*.log; exit 1; }

# One mode at one corner a session, then the supplies as pg_pin groups
# and the output tables from flat timing. The session writes the latest
# and earliest arrivals, and the early view is finished from the same
# written view with the earliest.
$(HANDOFF_OUTPUT)/zcr_%.lib: $(HANDOFF_OUTPUT)/zcr_%.sdc flow/handoff.tcl scripts/finish_timing_view.py
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	HANDOFF_STEP=timing \
	HANDOFF_MODE=$(call scene_mode,$*) \
	HANDOFF_CORNER=$(call scene_corner,$*) \
	HANDOFF_LIBERTY_FILES="$(HANDOFF_LIBERTY_$(call scene_corner,$*))" \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_SPEF=$(HANDOFF_SPEF) \
	HANDOFF_MODE_SDC=$< \
	HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/zcr_$*_view.sdc \
	HANDOFF_LIBERTY=$(HANDOFF_WORK)/zcr_$*_written.lib \
	HANDOFF_OUTPUT_SPEF=$(HANDOFF_WORK)/zcr_$*_outputs.spef \
	HANDOFF_OUTPUT_TABLES=$(HANDOFF_WORK)/zcr_$*_outputs.txt \
	sta -no_init -exit -threads 1 flow/handoff.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/timing_$*.log; exit 1; }
	python3 scripts/finish_timing_view.py $(HANDOFF_WORK)/zcr_$*_written.lib $(HANDOFF_WORK)/zcr_$*_outputs.txt $@

$(HANDOFF_EARLY): $(HANDOFF_OUTPUT)/zcr_%_early.lib: $(HANDOFF_OUTPUT)/zcr_%.lib scripts/finish_timing_view.py
	python3 scripts/finish_timing_view.py --early $(HANDOFF_WORK)/zcr_$*_written.lib \
		$(HANDOFF_WORK)/zcr_$*_outputs.txt $@

# Digest of each view, with the layout it was made from and its SRAM macro
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	{ echo "# Hand-off views of zcr ($(PRODUCT)), written by make handoff (mk/handoff.mk)"; \
	  echo "# Layout: $(HANDOFF_DEF_SOURCE) $$(sha256sum < $(HANDOFF_DEF_SOURCE) | cut -c1-64)"; \
	  echo "# SRAM macro: $(SRAM_MACRO), $$(grep -c '^ *- [^ ]* $(SRAM_MACRO) ' $(HANDOFF_DEF_SOURCE)) instances"; \
	  cd $(HANDOFF_OUTPUT) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@

# ======================================================================
# Checks
# ======================================================================

# Every check runs, whatever the others give, and the target fails
# where any of them fails
handoff-check: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) handoff-lef-check handoff-liberty-check handoff-sdc-check \
		handoff-flat-check handoff-chip-check handoff-gds-check

HANDOFF_CHECK := python3 scripts/check_handoff.py --config $(SIGNOFF_CONFIG)
HANDOFF_CHECK_LAYOUT = $(HANDOFF_CHECK) --def $(HANDOFF_DEF_SOURCE) --netlist $(HANDOFF_NETLIST)
handoff_liberty_arguments = $(foreach scene,$(HANDOFF_SCENES),$(subst _,:,$(scene))=$(1)/zcr_$(scene)$(2).lib)

# Abstract against the die and netlist
handoff-lef-check: $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK_LAYOUT) --lef $(HANDOFF_LEF) \
		| tee $(HANDOFF_CHECKS)/lef.log; test $${PIPESTATUS[0]} -eq 0

# Ports, arcs, supplies and corner order of every timing view, late
# and early
handoff-liberty-check: $(HANDOFF_LIBERTY) $(HANDOFF_EARLY) $(HANDOFF_NETLIST)
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK_LAYOUT) --liberty $(call handoff_liberty_arguments,$(HANDOFF_OUTPUT)) \
		| tee $(HANDOFF_CHECKS)/liberty.log; late=$${PIPESTATUS[0]}; \
	$(HANDOFF_CHECK_LAYOUT) --liberty $(call handoff_liberty_arguments,$(HANDOFF_OUTPUT),_early) \
		| tee $(HANDOFF_CHECKS)/liberty_early.log; test $$late -eq 0 -a $${PIPESTATUS[0]} -eq 0

# Port path slacks of the netlist, SPEF and each constraints file in a
# plain OpenSTA session, one mode and corner a session
$(HANDOFF_CHECKS)/slacks_%.txt: $(HANDOFF_OUTPUT)/zcr_%.sdc scripts/handoff_port_slacks.tcl
	mkdir -p $(HANDOFF_CHECKS)
	LIBERTY_FILES="$(HANDOFF_LIBERTY_$(call scene_corner,$*))" \
	NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$< OUT=$@ \
	sta -no_init -exit -threads 1 scripts/handoff_port_slacks.tcl > $(HANDOFF_CHECKS)/slacks_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_CHECKS)/slacks_$*.log; exit 1; }

# Sign-off's own slacks of the same ports, from its last whole run
HANDOFF_SDC_TOLERANCE_PS := 1.5
HANDOFF_SDC_CHECK = python3 scripts/check_handoff_sdc.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF_SOURCE) \
	--tolerance $(HANDOFF_SDC_TOLERANCE_PS)

handoff-sdc-check: $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_CHECKS)/slacks_$(scene).txt)
	$(HANDOFF_SDC_CHECK) \
		--scene $(foreach scene,$(HANDOFF_SCENES),$(subst _,:,$(scene))=$(HANDOFF_OUTPUT)/zcr_$(scene).sdc,$(HANDOFF_CHECKS)/slacks_$(scene).txt) \
		| tee $(HANDOFF_CHECKS)/sdc.log; test $${PIPESTATUS[0]} -eq 0

# Flat timing of the routed block in the views' own port context
$(HANDOFF_CHECKS)/flat_%.txt: $(HANDOFF_OUTPUT)/zcr_%.sdc scripts/handoff_flat_arcs.tcl
	mkdir -p $(HANDOFF_CHECKS)
	LIBERTY_FILES="$(HANDOFF_LIBERTY_$(call scene_corner,$*))" \
	NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$< OUT=$@ \
	sta -no_init -exit -threads 1 scripts/handoff_flat_arcs.tcl > $(HANDOFF_CHECKS)/flat_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_CHECKS)/flat_$*.log; exit 1; }

# Checks and trees are flat timing's own figures; a clock-to-output
# table is read between its index loads. The early views are held to
# the earliest arrivals of the same sessions.
HANDOFF_FLAT_CHECK := python3 scripts/check_handoff_flat.py --check-tolerance 0.1 --tree-tolerance 0.1 \
	--output-tolerance 0.5
handoff_flat_arguments = $(foreach scene,$(HANDOFF_SCENES),\
	$(subst _,:,$(scene))=$(1)/zcr_$(scene).lib,$(HANDOFF_CHECKS)/flat_$(scene).txt \
	$(subst _,:,$(scene)):early=$(1)/zcr_$(scene)_early.lib,$(HANDOFF_CHECKS)/flat_$(scene).txt)

handoff-flat-check: $(HANDOFF_LIBERTY) $(HANDOFF_EARLY) $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_CHECKS)/flat_$(scene).txt)
	$(HANDOFF_FLAT_CHECK) --scene $(call handoff_flat_arguments,$(HANDOFF_OUTPUT)) \
		| tee $(HANDOFF_CHECKS)/flat.log; test $${PIPESTATUS[0]} -eq 0

# Each scene's late and early views read together by a chip session
# with read_liberty -max and -min, against each view read alone
HANDOFF_CHIP_CHECK := python3 scripts/check_handoff_chip.py --load 4
handoff_chip_arguments = $(foreach scene,$(HANDOFF_SCENES),\
	$(subst _,:,$(scene))=$(HANDOFF_OUTPUT)/zcr_$(scene).lib,$(HANDOFF_OUTPUT)/zcr_$(scene)_early.lib)

handoff-chip-check: $(HANDOFF_LIBERTY) $(HANDOFF_EARLY) $(HANDOFF_NETLIST) scripts/handoff_chip_arrivals.tcl
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHIP_CHECK) --netlist $(HANDOFF_NETLIST) --work $(HANDOFF_CHECKS)/chip \
		--scene $(handoff_chip_arguments) | tee $(HANDOFF_CHECKS)/chip.log; test $${PIPESTATUS[0]} -eq 0

# No shape on the removed layers in the GDS that is handed over
handoff-gds-check: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_CHECKS)
	$(GDS_LAYERS_CHECK) --gds $(HANDOFF_GDS) \
		| tee $(HANDOFF_CHECKS)/gds_layers.log; test $${PIPESTATUS[0]} -eq 0

# ======================================================================
# Failure cases
# ======================================================================

# Each check on a view with a planted fault must fail with the stated
# item. The faults are planted in copies of this build's views.
HANDOFF_BAD := $(HANDOFF_OUTPUT)/bad
comma := ,
HANDOFF_GOOD_SCENES = $(foreach scene,$(filter-out func_ss,$(HANDOFF_SCENES)),$(subst _,:,$(scene))=$(HANDOFF_OUTPUT)/zcr_$(scene).lib)

$(HANDOFF_BAD)/planted.txt: $(HANDOFF_VIEWS) tests/cases/handoff/plant_faults.py
	mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff/plant_faults.py --lef $(HANDOFF_LEF) --liberty $(HANDOFF_OUTPUT)/zcr_func_ss.lib \
		--early-liberty $(HANDOFF_OUTPUT)/zcr_func_ss_early.lib --sdc $(HANDOFF_OUTPUT)/zcr_func_ss.sdc \
		--out $(HANDOFF_BAD) > $@

# The altered constraints are timed like the good ones
$(HANDOFF_BAD)/slacks_%.txt: $(HANDOFF_BAD)/planted.txt scripts/handoff_port_slacks.tcl
	LIBERTY_FILES="$(HANDOFF_LIBERTY_ss)" \
	NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF_BAD)/$*.sdc OUT=$@ \
	sta -no_init -exit -threads 1 scripts/handoff_port_slacks.tcl > $(HANDOFF_BAD)/slacks_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_BAD)/slacks_$*.log; exit 1; }

# The last case offers the placed DEF of the same build, a layout that
# sign-off did not judge, as the hand-off layout
handoff-check-bad: $(HANDOFF_BAD)/planted.txt $(HANDOFF_BAD)/slacks_late_output.txt \
		$(HANDOFF_CHECKS)/slacks_func_ss.txt $(HANDOFF_CHECKS)/flat_func_ss.txt $(PLACED_DEF)
	$(call expect_failure,handoff_upper_layer,layer M8,\
		$(HANDOFF_CHECK_LAYOUT) --lef $(HANDOFF_BAD)/upper_layer.lef)
	$(call expect_failure,handoff_wrong_edge,s0_axis_tvalid .* not on the north edge,\
		$(HANDOFF_CHECK_LAYOUT) --lef $(HANDOFF_BAD)/wrong_edge.lef)
	$(call expect_failure,handoff_wrong_size,differs from the die,\
		$(HANDOFF_CHECK_LAYOUT) --lef $(HANDOFF_BAD)/wrong_size.lef)
	$(call expect_failure,handoff_no_direction,m_axis_tready has no direction,\
		$(HANDOFF_CHECK_LAYOUT) --liberty func:ss=$(HANDOFF_BAD)/no_direction.lib $(HANDOFF_GOOD_SCENES))
	$(call expect_failure,handoff_no_setup,frame_start lacks core_clk:setup,\
		$(HANDOFF_CHECK_LAYOUT) --liberty func:ss=$(HANDOFF_BAD)/no_setup.lib $(HANDOFF_GOOD_SCENES))
	$(call expect_failure,handoff_truncated,could not read,\
		$(HANDOFF_CHECK_LAYOUT) --liberty func:ss=$(HANDOFF_BAD)/truncated.lib $(HANDOFF_GOOD_SCENES))
	$(call expect_failure,handoff_plain_supply,VDD is no pg_pin,\
		$(HANDOFF_CHECK_LAYOUT) --liberty func:ss=$(HANDOFF_BAD)/plain_supply.lib $(HANDOFF_GOOD_SCENES))
	$(call expect_failure,handoff_corner_order,does not order FF < TT < SS,\
		$(HANDOFF_CHECK_LAYOUT) --liberty func:ss=$(HANDOFF_OUTPUT)/zcr_func_tt.lib \
		func:tt=$(HANDOFF_OUTPUT)/zcr_func_ss.lib func:ff=$(HANDOFF_OUTPUT)/zcr_func_ff.lib \
		$(foreach corner,$(HANDOFF_CORNERS),shift:$(corner)=$(HANDOFF_OUTPUT)/zcr_shift_$(corner).lib))
	$(call expect_failure,handoff_altered_arc,frame_start .*setup.* differs,\
		$(HANDOFF_FLAT_CHECK) --scene func:ss=$(HANDOFF_BAD)/altered_arc.lib$(comma)$(HANDOFF_CHECKS)/flat_func_ss.txt)
	$(call expect_failure,handoff_fast_view,differs,\
		$(HANDOFF_FLAT_CHECK) --scene func:ss=$(HANDOFF_OUTPUT)/zcr_func_ff.lib$(comma)$(HANDOFF_CHECKS)/flat_func_ss.txt)
	$(call expect_failure,handoff_altered_early_arc,m_axis_tvalid clock-to-output rise from core_clk .*differs,\
		$(HANDOFF_FLAT_CHECK) --scene func:ss:early=$(HANDOFF_BAD)/altered_early.lib$(comma)$(HANDOFF_CHECKS)/flat_func_ss.txt)
	$(call expect_failure,handoff_late_as_early,clock-to-output .*differs,\
		$(HANDOFF_FLAT_CHECK) --scene func:ss:early=$(HANDOFF_OUTPUT)/zcr_func_ss.lib$(comma)$(HANDOFF_CHECKS)/flat_func_ss.txt)
	$(call expect_failure,handoff_chip_late_hold,min arrival .* differs from the early view,\
		$(HANDOFF_CHIP_CHECK) --netlist $(HANDOFF_NETLIST) --work $(HANDOFF_BAD)/chip \
		--hold-view $(HANDOFF_OUTPUT)/zcr_func_ss.lib \
		--scene func:ss=$(HANDOFF_OUTPUT)/zcr_func_ss.lib$(comma)$(HANDOFF_OUTPUT)/zcr_func_ss_early.lib)
	$(call expect_failure,handoff_late_output,m_axis_tvalid .*differs,\
		$(HANDOFF_SDC_CHECK) --scene func:ss=$(HANDOFF_BAD)/late_output.sdc$(comma)$(HANDOFF_BAD)/slacks_late_output.txt)
	$(call expect_failure,handoff_helper_call,calls the port budget helper,\
		$(HANDOFF_SDC_CHECK) --scene func:ss=$(HANDOFF_BAD)/helper_call.sdc$(comma)$(HANDOFF_CHECKS)/slacks_func_ss.txt)
	$(call expect_failure,handoff_other_layout,whose digest differs,\
		python3 scripts/check_handoff_sdc.py --signoff $(HANDOFF_SIGNOFF) --def $(PLACED_DEF) \
		--tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
		--scene func:ss=$(HANDOFF_OUTPUT)/zcr_func_ss.sdc$(comma)$(HANDOFF_CHECKS)/slacks_func_ss.txt)
