# ----------------------------------------------------------------------
# mk/ci.mk
# Checks run on every landing
# ----------------------------------------------------------------------

CI_OUTPUT := build/ci
CI_CORES  := 15

# Each step as NAME:THREADS or NAME:THREADS:NEEDS. Steps start in this
# order once their needs have passed and their threads fit into
# CI_CORES beside the running ones, and each passes its count to its
# tools as CI_THREADS. chroma_read builds its benches at 4 threads, and
# unconstrained runs three single-thread sessions. The early sign-off
# times six scenes and then audits two of them. More than three threads
# save one round of scenes (about 90 s) but hold the extra cores through
# the audits, and every product's early run therefore takes three.
CI_STEPS := \
	place:8 \
	function:6 \
	early:3:place \
	place_compact:6:place \
	early_compact:3:place_compact \
	floorplan_compact:1:place_compact \
	place_sram64:6:place \
	early_sram64:3:place_sram64 \
	floorplan_sram64:1:place_sram64 \
	pins_sram64:1:place,place_compact,place_sram64 \
	function_sram64:4:place_sram64 \
	sram64_wrapper_bad:4 \
	equivalence:8:place \
	equivalence_bad:4:equivalence \
	mutant_proof:3 \
	chroma_read:4 \
	unconstrained:3:place \
	floorplan:1:place \
	floorplan_bad:1:place \
	floorplan_banks_bad:1:place \
	framing_timing:4 \
	framing_timing_bad:4 \
	framing_register:2 \
	history_rtl:1 \
	clock_groups_bad:1 \
	bank_access:2 \
	bank_access_bad:4:bank_access \
	lane_stop:2 \
	lane_stop_bad:2:lane_stop \
	flip_gate:2 \
	flip_gate_bad:2:flip_gate \
	radial_lsb:2 \
	radial_lsb_bad:2:radial_lsb \
	reset_entry:2 \
	reset_sampler:1:place \
	reset_entry_bad:2:reset_entry \
	power_split_bad:1 \
	model_test:1 \
	vectors:1 \
	vectors_bad:1 \
	coefficients:1

CI_STEP_NAMES := $(foreach step,$(CI_STEPS),$(firstword $(subst :, ,$(step))))

# Threads of a step that is run by hand
CI_THREADS ?= 4

.PHONY: ci $(addprefix ci-,$(CI_STEP_NAMES)) \
	ci-unconstrained-func ci-unconstrained-shift ci-unconstrained-bad

# Each step runs as its own make target with its log in build/ci, and
# prints one line as it ends; a failed step also shows the end of its log.
ci:
	python3 scripts/ci_steps.py --cores $(CI_CORES) --logs $(CI_OUTPUT) --make "$(MAKE) --no-print-directory" \
		$(CI_STEPS)

# ======================================================================
# Model and generated files
# ======================================================================

ci-model_test:
	python3 model/test_model.py
	python3 model/test_framing_model.py

ci-vectors:
	python3 model/generate_cases.py --check

# Each change in the file must make its run's limit or stress check fail
ci-vectors_bad:
	python3 model/generate_cases.py --bad tests/cases/vectors_bad.json

ci-coefficients:
	python3 model/coefficients.py --check

# The clock group measurement on a small tree and its faults
ci-clock_groups_bad:
	$(MAKE) --no-print-directory clock-groups-bad

# The placed netlist's proof must report the inverted output as a
# difference. The listed output swap ends without an answer after about
# 13 minutes and runs by hand only.
ci-equivalence_bad:
	$(MAKE) --no-print-directory equivalence-bad EQUIVALENCE_BAD_LISTED= EQUIVALENCE_THREADS=$(CI_THREADS)

# Bank accesses and the bank gates' rules in every bench run, and the
# gate faults that they must catch
ci-bank_access:
	$(MAKE) --no-print-directory bank-access

ci-bank_access_bad:
	$(MAKE) --no-print-directory bank-access-bad

# The lane stop and same-cycle clear at the ports, with their faults
ci-lane_stop:
	$(MAKE) --no-print-directory lane-stop

ci-lane_stop_bad:
	$(MAKE) --no-print-directory -j2 lane-stop-bad

# Rule 1 gating with a held handoff at the ports, on the main line's RTL
# and on the derivative's with its bank wrapper, with its faults
ci-flip_gate:
	$(MAKE) --no-print-directory flip-gate
	$(MAKE) --no-print-directory flip-gate PRODUCT=zcr_sram64

ci-flip_gate_bad:
	$(MAKE) --no-print-directory -j2 flip-gate-bad

# The chroma r2n step run on the bench, with the held LSB faults of both lanes
ci-radial_lsb:
	$(MAKE) --no-print-directory radial-lsb RADIAL_LSB_THREADS=$(CI_THREADS)

ci-radial_lsb_bad:
	$(MAKE) --no-print-directory radial-lsb-bad RADIAL_LSB_THREADS=$(CI_THREADS)

# Source ready at core reset entry on both products' RTL, with its faults
ci-reset_entry:
	$(MAKE) --no-print-directory reset-entry
	$(MAKE) --no-print-directory reset-entry PRODUCT=zcr_sram64

ci-reset_entry_bad:
	$(MAKE) --no-print-directory -j2 reset-entry-bad

# The power split's failing inputs (the split itself needs a sign-off run)
ci-power_split_bad:
	$(MAKE) --no-print-directory power-split-bad

# The RTL differs from release 1.3's in the lane alone; release 1.0's and
# altered copies must fail
ci-history_rtl:
	$(MAKE) --no-print-directory history-rtl history-rtl-bad

# The credit_return survivor's proof with its two failing cases, and the
# chroma read check that kills the prefetch survivor, with its failure.
# The chroma_offset proof takes 12 minutes and stays out of CI.
ci-mutant_proof:
	$(MAKE) --no-print-directory -j $(CI_THREADS) mutant-proof-credit-return mutant-proof-credit-return-bad \
		mutant-proof-credit-return-test-mode mutant-proof-busy-top-slot mutant-proof-busy-top-slot-y-free

ci-chroma_read:
	$(MAKE) --no-print-directory chroma-read-check chroma-read-check-bad position-rules-check position-rules-check-bad

# ======================================================================
# Function sign-off
# ======================================================================

# OPEN and PARTIAL pass here; FAIL, ERROR or no verdict line fails
signoff_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

ci-function:
	signoff run signoff/zcr.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out build/signoff/ci_function 2>&1 | tee $(CI_OUTPUT)/function_verdict.txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(call signoff_verdict,$(CI_OUTPUT)/function_verdict.txt)

# The locked bench on the derivative's own RTL and SRAM model
ci-function_sram64:
	signoff run signoff/zcr_sram64.toml --only lock,design,bench -j $(CI_THREADS) \
		--out build/signoff/ci_function_zcr_sram64 2>&1 | tee $(CI_OUTPUT)/function_sram64_verdict.txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(call signoff_verdict,$(CI_OUTPUT)/function_sram64_verdict.txt)

# The same bench must fail on the derivative's wrapper with its halves'
# write data swapped
ci-sram64_wrapper_bad:
	$(MAKE) --no-print-directory sram64-wrapper-bad

# Unit bench of the framing register
ci-framing_register:
	$(MAKE) --no-print-directory framing-register UNIT_THREADS=$(CI_THREADS)

# Framing error timing at the ports, and the RTL faults it must find
ci-framing_timing:
	$(MAKE) --no-print-directory framing-timing FRAMING_TIMING_THREADS=$(CI_THREADS)

ci-framing_timing_bad:
	$(MAKE) --no-print-directory framing-timing-bad FRAMING_TIMING_THREADS=$(CI_THREADS)

# ======================================================================
# Placement and its checks
# ======================================================================

ci-place:
	$(MAKE) --no-print-directory place FLOW_THREADS=$(CI_THREADS)

# The derivative places the netlist that the main line's step made
ci-place_compact:
	$(MAKE) --no-print-directory place PRODUCT=zcr_compact FLOW_THREADS=$(CI_THREADS)

# The derivative on 256x64 SRAMs synthesizes its own description. It
# waits for the main line's step, which writes the derived platform that
# both would otherwise write at once.
ci-place_sram64:
	$(MAKE) --no-print-directory place PRODUCT=zcr_sram64 FLOW_THREADS=$(CI_THREADS)

# Its pins against the main line's placed design, and the pin check's
# failing cases on the placed designs
ci-pins_sram64:
	$(MAKE) --no-print-directory -k check-pins check-pins-bad PRODUCT=zcr_sram64 CHECK_STAGE=placed

# The asynchronous reset stages of the placed design, each sampled by
# one flop, and the check's failing cases
ci-reset_sampler:
	$(MAKE) --no-print-directory check-reset-sampler check-reset-sampler-bad CHECK_STAGE=placed

# ----------------------------------------------------------------------
# Unconstrained endpoints and unmatched names, both modes
# ----------------------------------------------------------------------

# The three runs read the same DEF and run side by side, one thread each
ci-unconstrained:
	$(MAKE) --no-print-directory -j 3 ci-unconstrained-func ci-unconstrained-shift ci-unconstrained-bad; \
	status=$$?; \
	for mode in func shift bad; do \
		tail -n 1 $(CI_OUTPUT)/unconstrained_$$mode.log | sed "s/^/$$mode: /"; \
	done; \
	test $$status -eq 0

ci-unconstrained-func ci-unconstrained-shift: ci-unconstrained-%:
	DESIGN_FILE=$(PLACED_DEF) SDC_FILE=constraints/zcr_$*.sdc SRAM_MACRO=$(SRAM_MACRO) \
	openroad -no_init -exit scripts/check_unconstrained.tcl > $(CI_OUTPUT)/unconstrained_$*.log 2>&1

# The deliberate faults of the bad SDC must both be found, and the run
# must end in the check's own verdict, not a crash
ci-unconstrained-bad:
	! DESIGN_FILE=$(PLACED_DEF) SDC_FILE=tests/cases/unconstrained_bad.sdc SRAM_MACRO=$(SRAM_MACRO) \
	openroad -no_init -exit scripts/check_unconstrained.tcl > $(CI_OUTPUT)/unconstrained_bad.log 2>&1
	grep -q "^CHECK FAIL unconstrained: [0-9]* findings" $(CI_OUTPUT)/unconstrained_bad.log
	grep -q "request_levle" $(CI_OUTPUT)/unconstrained_bad.log
	grep -q "m_axis_tdata" $(CI_OUTPUT)/unconstrained_bad.log
	echo "unconstrained check fails on tests/cases/unconstrained_bad.sdc as intended" \
		>> $(CI_OUTPUT)/unconstrained_bad.log

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

CI_FLOW_SETTINGS := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA \
	OUTLINE_ASPECT_BAND OUTLINE_UTILIZATION_BAND

CI_SETTINGS_FILE := $(CI_OUTPUT)/flow_settings$(PRODUCT_SUFFIX).txt

$(CI_SETTINGS_FILE): flow/config.mk FORCE
	mkdir -p $(CI_OUTPUT)
	rm -f $@.new
	$(foreach name,$(CI_FLOW_SETTINGS),echo "$(name) $(call flow_variable,$(name))" >> $@.new;)
	mv $@.new $@

# Each product's placed design against its own settings
ci-floorplan: $(CI_SETTINGS_FILE)
	DEF_FILE=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SETTINGS_FILE=$(CI_SETTINGS_FILE) \
	PLATFORM_DIR=$(PLATFORM_OUTPUT) SRAM_MACRO=$(SRAM_MACRO) \
	CHAIN_LIST=$(FLOW_RESULTS)/scan_chains_stitched.txt \
	PENDING_FILE=signoff/pending \
	openroad -no_init -exit scripts/check_floorplan.tcl

# Each deliberate fault of tests/cases/floorplan_bad* must show as its
# own finding; the kit's technology LEF still holds M8 and M9
CI_FLOORPLAN_BAD_FINDINGS := \
	'FAIL die_area' \
	'die 0.000 0.000 451.278 116.370 um' \
	'FAIL core_area' \
	'FAIL outline_aspect' \
	'FAIL utilization' \
	'lane 0 luma_bank_1: R180' \
	'bottom at' \
	'FAIL macro_edge_margin' \
	'lane 0 luma_bank_1: pins east' \
	'paddr[0]: east, not west' \
	's0_axis_tvalid: south, not north' \
	'MAX_ROUTING_LAYER is M9, not M7' \
	'layer M8 in' \
	'FAIL scan_clocks'

ci-floorplan_bad:
	IN_DEF=$(PLACED_DEF) OUT_DEF=$(CI_OUTPUT)/floorplan_bad.def PLATFORM_DIR=$(PLATFORM_OUTPUT) SRAM_MACRO=$(SRAM_MACRO) \
	openroad -no_init -exit tests/cases/floorplan_bad.tcl > $(CI_OUTPUT)/floorplan_bad_edit.log 2>&1
	! DEF_FILE=$(CI_OUTPUT)/floorplan_bad.def \
	SYNTH_NETLIST=tests/cases/floorplan_bad_netlist.v \
	SETTINGS_FILE=tests/cases/floorplan_bad_settings.txt \
	PLATFORM_DIR=$(PLATFORM_OUTPUT) SRAM_MACRO=$(SRAM_MACRO) \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	CHECK_LIST_ALL=1 \
	openroad -no_init -exit scripts/check_floorplan.tcl > $(CI_OUTPUT)/floorplan_bad_check.log 2>&1
	grep -q '^CHECK FAIL floorplan: [0-9]* of [0-9]* items failed, 0 open' $(CI_OUTPUT)/floorplan_bad_check.log
	cell=$$(sed -n 's/^Fault: \(.*\) moved into a bank halo$$/\1/p' $(CI_OUTPUT)/floorplan_bad_edit.log | sed 's/\\//g'); \
	missing=0; \
	for finding in "$$cell in the halo of lane 0 luma_bank_0" $(CI_FLOORPLAN_BAD_FINDINGS); do \
		if grep -qF -- "$$finding" $(CI_OUTPUT)/floorplan_bad_check.log; then \
			echo "found:   $$finding"; \
		else \
			echo "missing: $$finding"; \
			missing=1; \
		fi; \
	done; \
	test -n "$$cell" && test $$missing -eq 0
	echo "floorplan check fails on tests/cases/floorplan_bad* as intended"

# The product's banks, one macro each, are split into the halves of the
# 256x64 product's macro. Every macro item must pass on the split
# design, and each fault of tests/cases/floorplan_banks_bad.tcl must show
# as its own finding. Only the halos are read from the settings file.
CI_FLOORPLAN_BANKS_FINDINGS := \
	'FAIL macro_count' \
	'9 of 10 lane banks of 2 macros, 0 other macros' \
	'lane 1 luma_bank_0: no macro' \
	'lane 1 luma_bank_2 holds u_macro_low, the other banks u_macro_high, u_macro_low' \
	'lane 0 luma_bank_3: u_macro_high overlaps u_macro_low' \
	'lane 0 chroma_bank: u_macro_high pins' \
	'lane 1 luma_bank_1 u_macro_high: '

CI_FLOORPLAN_BANKS_CHECK = SYNTH_NETLIST=$(CI_OUTPUT)/floorplan_banks_split.v \
	SETTINGS_FILE=tests/cases/floorplan_bad_settings.txt \
	PLATFORM_DIR=$(PLATFORM_OUTPUT) SRAM_MACRO=$(SRAM_MACRO_zcr_sram64) CHECK_LIST_ALL=1 \
	openroad -no_init -exit scripts/check_floorplan.tcl

ci-floorplan_banks_bad:
	mkdir -p $(CI_OUTPUT)
	IN_DEF=$(PLACED_DEF) SRAM_MACRO=$(SRAM_MACRO) HALF_MACRO=$(SRAM_MACRO_zcr_sram64) \
	SPLIT_DEF=$(CI_OUTPUT)/floorplan_banks_split.def SPLIT_NETLIST=$(CI_OUTPUT)/floorplan_banks_split.v \
	BAD_DEF=$(CI_OUTPUT)/floorplan_banks_bad.def PLATFORM_DIR=$(PLATFORM_OUTPUT) \
	openroad -no_init -exit tests/cases/floorplan_banks_bad.tcl > $(CI_OUTPUT)/floorplan_banks_edit.log 2>&1
	DEF_FILE=$(CI_OUTPUT)/floorplan_banks_split.def $(CI_FLOORPLAN_BANKS_CHECK) \
		> $(CI_OUTPUT)/floorplan_banks_split.log 2>&1 || true
	grep '^[A-Z]* *macro_' $(CI_OUTPUT)/floorplan_banks_split.log
	grep -Eq '^PASS macro_count +10 of 10 lane banks of 2 macros, 0 other macros' \
		$(CI_OUTPUT)/floorplan_banks_split.log
	test $$(grep -c '^PASS macro_' $(CI_OUTPUT)/floorplan_banks_split.log) -eq 8
	! DEF_FILE=$(CI_OUTPUT)/floorplan_banks_bad.def $(CI_FLOORPLAN_BANKS_CHECK) \
		> $(CI_OUTPUT)/floorplan_banks_bad.log 2>&1
	grep -q '^CHECK FAIL floorplan: [0-9]* of [0-9]* items failed' $(CI_OUTPUT)/floorplan_banks_bad.log
	missing=0; \
	for finding in $(CI_FLOORPLAN_BANKS_FINDINGS); do \
		if grep -qF -- "$$finding" $(CI_OUTPUT)/floorplan_banks_bad.log; then \
			echo "found:   $$finding"; \
		else \
			echo "missing: $$finding"; \
			missing=1; \
		fi; \
	done; \
	test $$missing -eq 0
	echo "floorplan check fails on tests/cases/floorplan_banks_bad.tcl as intended"

# ======================================================================
# Equivalence and early sign-off
# ======================================================================

ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_THREADS=$(CI_THREADS)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_THREADS) \
		--out build/signoff/ci_early$(PRODUCT_SUFFIX) 2>&1 | tee $(CI_OUTPUT)/early_verdict$(PRODUCT_SUFFIX).txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(call signoff_verdict,$(CI_OUTPUT)/early_verdict$(PRODUCT_SUFFIX).txt)

ci-early_compact ci-floorplan_compact: ci-%_compact:
	$(MAKE) --no-print-directory ci-$* PRODUCT=zcr_compact

ci-early_sram64 ci-floorplan_sram64: ci-%_sram64:
	$(MAKE) --no-print-directory ci-$* PRODUCT=zcr_sram64
