# ----------------------------------------------------------------------
# tools/simulation.mk
# Simulator invocations for the project's own runs
# ----------------------------------------------------------------------
#
# Included by the root Makefile before mk/signoff.mk, which sets
# OWN_CHECKS, CHECK_NETLIST and CHECK_CHAIN_FILE and adds the netlist
# as a prerequisite of the scan targets. Recipes read the variables
# when they run.

SIM_EXE     := poppy
SIM_THREADS := 4

.PHONY: check-four-state check-four-state-bad four-state-case check-scan check-scan-bad

# ======================================================================
# Four-state bench run
# ======================================================================

# The bench's workload run, four-state from power-on, with the known
# controls checker bound into the block. The simulator exits 0 on BENCH
# FAIL, so the verdict comes from the log; its messages go to
# messages.log.
FOUR_STATE_RUN  := test=workload
FOUR_STATE_SEED := 1

# $(1) output folder, $(2) sed script on the bench's file list. The
# product's design description and SRAM model take the place of the
# main line's.
define four_state_run
	mkdir -p $(1)
	DESIGN_JSON=$(DESIGN_JSON) BENCH_OUT=$(1)/bench tb/run_bench.sh --files
	sed -e 's|^tb/models/fakeram_256x128\.sv$$|tb/models/$(SRAM_MACRO).sv|' -e '$(2)' $(1)/bench/files.f > $(1)/files.f
	grep -m 1 -e '^+$(FOUR_STATE_RUN) ' $(1)/bench/runs.txt > $(1)/plusargs.txt
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(FOUR_STATE_SEED) \
		--top zcr_tb -f $(1)/files.f scripts/known_controls.sv $$(cat $(1)/plusargs.txt) \
		> $(1)/run.log 2> $(1)/messages.log; echo $$? > $(1)/exit_code.txt
endef

check-four-state:
	$(call four_state_run,$(OWN_CHECKS)/four_state,)
	python3 scripts/check_four_state.py $(OWN_CHECKS)/four_state/run.log $$(cat $(OWN_CHECKS)/four_state/exit_code.txt) \
		| tee $(OWN_CHECKS)/four_state.log; test $${PIPESTATUS[0]} -eq 0

# Each patch of tests/cases/four_state on a copy of the RTL must fail
FOUR_STATE_CASES := $(wildcard tests/cases/four_state/*.patch)
FOUR_STATE_BAD   := build/own_checks/bad/four_state

check-four-state-bad:
	@test -n "$(FOUR_STATE_CASES)" || { echo "no case in tests/cases/four_state"; exit 1; }
	@for patch in $(FOUR_STATE_CASES); do \
		case=$$(basename $$patch .patch); \
		out=$(FOUR_STATE_BAD)/$$case; \
		rm -rf $$out; mkdir -p $$out; cp -r rtl $$out/rtl; \
		patch -s -p1 -d $$out < $$patch || exit 1; \
		$(MAKE) --no-print-directory four-state-case FOUR_STATE_CASE_OUT=$$out || exit 1; \
	done

# One failure case: the patched copy of rtl/ replaces rtl/ in the list
four-state-case:
	@$(call four_state_run,$(FOUR_STATE_CASE_OUT),s|^rtl/|$(FOUR_STATE_CASE_OUT)/rtl/|)
	@echo "== four-state check on $(notdir $(FOUR_STATE_CASE_OUT))"
	@if python3 scripts/check_four_state.py $(FOUR_STATE_CASE_OUT)/run.log $$(cat $(FOUR_STATE_CASE_OUT)/exit_code.txt) \
			> $(FOUR_STATE_CASE_OUT)/result.log; then \
		cat $(FOUR_STATE_CASE_OUT)/result.log; echo "MISSED: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^ERROR' $(FOUR_STATE_CASE_OUT)/result.log | head -n 3
	@grep -E '^(FAIL|RESULT)' $(FOUR_STATE_CASE_OUT)/result.log

# ======================================================================
# Scan shift simulation
# ======================================================================

# The netlist runs from unknown flop states with the kit's cell models,
# without timing.
SCAN_SEED := 1

# $(1) output folder, $(2) netlist
define scan_run
	mkdir -p $(1)
	python3 scripts/scan_shift.py models $(PLATFORM_OUTPUT) $(1)/cells
	$(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SCAN_SEED) \
		--top scan_shift_tb -f $(1)/cells/cells.f tb/models/$(SRAM_MACRO).sv $(2) tb/scan/scan_shift_tb.sv \
		+seed=$(SCAN_SEED) > $(1)/run.log 2> $(1)/messages.log; echo $$? > $(1)/exit_code.txt
endef

check-scan:
	$(call scan_run,$(OWN_CHECKS)/scan,$(CHECK_NETLIST))
	python3 scripts/scan_shift.py check $(OWN_CHECKS)/scan/run.log $$(cat $(OWN_CHECKS)/scan/exit_code.txt) \
		$(CHECK_NETLIST) $(CHECK_CHAIN_FILE) | tee $(OWN_CHECKS)/scan_shift.log; test $${PIPESTATUS[0]} -eq 0

# The chain named in tests/cases/scan_cut_chain is cut in a copy of the
# netlist, which must fail
SCAN_BAD := build/own_checks/bad/scan_cut_chain

check-scan-bad:
	python3 scripts/scan_shift.py cut $(CHECK_NETLIST) $(CHECK_CHAIN_FILE) tests/cases/scan_cut_chain/cut.txt $(SCAN_BAD)/zcr_cut.v
	$(call scan_run,$(SCAN_BAD),$(SCAN_BAD)/zcr_cut.v)
	@echo "== scan shift check on the cut chain"
	@if python3 scripts/scan_shift.py check $(SCAN_BAD)/run.log $$(cat $(SCAN_BAD)/exit_code.txt) \
			$(SCAN_BAD)/zcr_cut.v $(CHECK_CHAIN_FILE) > $(SCAN_BAD)/result.log; then \
		cat $(SCAN_BAD)/result.log; echo "MISSED: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^(FAIL|RESULT)' $(SCAN_BAD)/result.log

# ======================================================================
# Directed four-state benches
# ======================================================================

# One run of a bench, compiled and run at once, as a single shell
# command: $(1) output folder, $(2) top module, $(3) sources, $(4)
# plusargs, $(5) threads, $(6) time limit in seconds, $(7) zero to start
# every register at 0 instead of unknown. Sources without a timescale
# take 1ns/1ps. The exit code goes to exit_code.txt and the simulator's
# messages to messages.log.
four_state_bench = mkdir -p $(1) && timeout $(6) $(SIM_EXE) sim --threads $(5) --build-threads $(5) --seed 1 \
	--timescale 1ns/1ps $(if $(filter zero,$(7)),--x-initial 0) --top $(2) $(3) $(4) \
	> $(1)/run.log 2> $(1)/messages.log; echo $$? > $(1)/exit_code.txt
