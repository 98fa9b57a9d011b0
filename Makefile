# ----------------------------------------------------------------------
# Makefile
# Builds the zcr block from RTL to layout
# ----------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := place

# ======================================================================
# Flow: platform, synthesis, floorplan, placement, clock tree, routing,
# final views, ECO and pictures
# ======================================================================

# The product whose layout the flow, sign-off and hand-off targets build
# (mk/products.mk): zcr, the main line, or a derivative
include mk/products.mk

PLATFORM_OUTPUT := build/platform/asap7_m7
PLATFORM_DIGEST := $(PLATFORM_OUTPUT)/source_digest.txt
FLOW_OUTPUT     := build/flow$(PRODUCT_SUFFIX)

# Sources in the order of the product's design description, else the
# packages first
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),$(wildcard rtl/zcr_pkg.sv rtl/filter_coefficients_pkg.sv) $(filter-out rtl/zcr_pkg.sv rtl/filter_coefficients_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FILE  ?= constraints/zcr_func.sdc

include tools/flow.mk

.PHONY: platform synth floorplan place cts route gds eco picture FORCE

platform: $(PLATFORM_DIGEST)

# The script compares the kit's content with its last copy and leaves
# the copy and its digest alone when nothing changed.
$(PLATFORM_DIGEST): FORCE
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_OUTPUT)

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_DEF)

cts: $(CTS_DB)

route: $(ROUTED_DB)

# Final database, DEF, netlist and GDS, with the scan chain order
gds: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(SCAN_CHAINS)

# Database, DEF, netlist and GDS after the timing ECO, with the chain order
eco: $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS) $(ECO_CHAINS)

picture: doc/images/$(PRODUCT)_placed.png doc/images/$(PRODUCT)_routed.png

doc/images/$(PRODUCT)_placed.png: $(PLACED_DEF) flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(abspath $(PLATFORM_OUTPUT)) DEF=$(PLACED_DEF) SHOW_ROUTING=0 IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# The routed picture shows the layout that sign-off judges, after the ECO
doc/images/$(PRODUCT)_routed.png: $(ECO_DEF) flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(abspath $(PLATFORM_OUTPUT)) DEF=$(ECO_DEF) SHOW_ROUTING=1 IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# ======================================================================
# Bench
# ======================================================================

include tools/simulation.mk
include mk/unit_benches.mk
include mk/mutants.mk
include tools/mutant_equivalence.mk
include mk/framing_timing.mk
include mk/lane_stop.mk
include mk/flip_gate.mk
include mk/radial_lsb.mk
include mk/reset_entry.mk
include mk/bank_access.mk
include mk/bank_gate_rules.mk

# ======================================================================
# Sign-off
# ======================================================================

include mk/signoff.mk
include mk/handoff.mk
include mk/release.mk
include mk/history.mk
include mk/clock_groups.mk
include mk/power.mk
include mk/feed_trials.mk
include mk/sram64_wrapper.mk

# ======================================================================
# Continuous integration
# ======================================================================

include tools/equivalence.mk
include mk/ci.mk
