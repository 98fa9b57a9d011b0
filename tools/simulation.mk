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

# ======================================================================
# Flip gating bench on a product's netlist
# ======================================================================

# The flip gating bench of mk/flip_gate.mk on the product's netlist after
# the timing ECO, from unknown flop states with the kit's cell models,
# without timing. The bench ties test_mode and scan_en to 0. The netlist
# is not a prerequisite, so that no layout step ever runs from here.
FLIP_GATE_NETLIST_OUTPUT  := build/flip_gate/netlist_$(PRODUCT)
FLIP_GATE_NETLIST_SECONDS := 300
FLIP_GATE_NETLIST_BENCH   := tb/apb_master.sv tb/port_checker.sv tb/flip_gate_tb.sv

.PHONY: flip-gate-netlist flip-gate-netlist-bad check-flip-gate

# $(1) netlist. Neither input is built here.
define flip_gate_netlist_inputs
	@test -s $(1) || { echo "flip gate netlist: no netlist $(1) of $(PRODUCT); make eco PRODUCT=$(PRODUCT) builds it"; exit 1; }
	@test -d $(PLATFORM_OUTPUT) || { echo "flip gate netlist: no platform copy $(PLATFORM_OUTPUT); make platform writes it"; exit 1; }
endef

# $(1) output folder, $(2) netlist. The verdict is the last line of
# run.log other than the bench's notes, and the exit code goes to
# exit_code.txt.
define flip_gate_netlist_run
	mkdir -p $(1)
	python3 scripts/scan_shift.py models $(PLATFORM_OUTPUT) $(1)/cells
	timeout $(FLIP_GATE_NETLIST_SECONDS) $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--seed 1 --timescale 1ns/1ps --top flip_gate_tb -f $(1)/cells/cells.f tb/models/$(SRAM_MACRO).sv $(2) \
		$(FLIP_GATE_NETLIST_BENCH) > $(1)/run.log 2> $(1)/messages.log; echo $$? > $(1)/exit_code.txt
	grep -v '^- ' $(1)/run.log | grep -E '^(FAIL|SUMMARY|BENCH|ERROR)' | tail -n 12
endef

flip-gate-netlist:
	$(call flip_gate_netlist_inputs,$(ECO_NETLIST))
	rm -rf $(FLIP_GATE_NETLIST_OUTPUT)
	$(call flip_gate_netlist_run,$(FLIP_GATE_NETLIST_OUTPUT),$(ECO_NETLIST))
	@test "$$(cat $(FLIP_GATE_NETLIST_OUTPUT)/exit_code.txt)" = 0 \
		|| { echo "flip gate netlist: the simulator exited with $$(cat $(FLIP_GATE_NETLIST_OUTPUT)/exit_code.txt)"; exit 1; }
	@test "$$(grep -v '^- ' $(FLIP_GATE_NETLIST_OUTPUT)/run.log | tail -n 1)" = "BENCH PASS" \
		|| { echo "flip gate netlist: no BENCH PASS on $(ECO_NETLIST)"; exit 1; }
	@echo "flip gate netlist: $(PRODUCT) passes on $(ECO_NETLIST)"

# A copy of the netlist whose outgoing lane gate register never sets
# (tests/cases/flip_gate/outgoing_gate_stuck.sed) must fail in the
# realignment of both cases and in the STATUS sweep
FLIP_GATE_NETLIST_BAD := $(FLIP_GATE_NETLIST_OUTPUT)_outgoing_gate_stuck

flip-gate-netlist-bad:
	$(call flip_gate_netlist_inputs,$(ECO_NETLIST))
	rm -rf $(FLIP_GATE_NETLIST_BAD)
	mkdir -p $(FLIP_GATE_NETLIST_BAD)
	sed -f tests/cases/flip_gate/outgoing_gate_stuck.sed $(ECO_NETLIST) > $(FLIP_GATE_NETLIST_BAD)/zcr_gate_stuck.v
	@test "$$(diff $(ECO_NETLIST) $(FLIP_GATE_NETLIST_BAD)/zcr_gate_stuck.v | grep -c '^>')" = 1 \
		|| { echo "flip gate netlist: the fault did not change exactly one line of $(ECO_NETLIST)"; exit 1; }
	$(call flip_gate_netlist_run,$(FLIP_GATE_NETLIST_BAD),$(FLIP_GATE_NETLIST_BAD)/zcr_gate_stuck.v)
	@if [ "$$(grep -v '^- ' $(FLIP_GATE_NETLIST_BAD)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed the stuck gate register"; exit 1; \
	fi
	@for pair in realign_output:a_d1 realign_output:b_d1 lane_status:sweep; do \
		grep -q "^FAIL $${pair%%:*}: $${pair#*:}:" $(FLIP_GATE_NETLIST_BAD)/run.log \
			|| { echo "MISSED: no FAIL line of $${pair%%:*} in run $${pair#*:}"; exit 1; }; \
	done
	@echo "flip gate netlist: fails on the stuck gate register of $(PRODUCT) as intended"

# The same bench as an own check of the layout that sign-off judges
check-flip-gate:
	$(call flip_gate_netlist_inputs,$(CHECK_NETLIST))
	rm -rf $(OWN_CHECKS)/flip_gate
	$(call flip_gate_netlist_run,$(OWN_CHECKS)/flip_gate,$(CHECK_NETLIST))
	@code=$$(cat $(OWN_CHECKS)/flip_gate/exit_code.txt); \
	last=$$(grep -v '^- ' $(OWN_CHECKS)/flip_gate/run.log | tail -n 1); \
	summary=$$(grep -m 1 '^SUMMARY' $(OWN_CHECKS)/flip_gate/run.log); \
	verdict=FAIL; \
	if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; fi; \
	echo "RESULT flip_gate $$verdict on $(CHECK_NETLIST): $${summary:-no SUMMARY line}, simulator exit $$code" \
		| tee $(OWN_CHECKS)/flip_gate.log; \
	test $$verdict = PASS

# ======================================================================
# Reset entry bench on a product's netlist
# ======================================================================

# The reset entry bench of mk/reset_entry.mk on the product's netlist
# after the timing ECO, with the kit's cell models and without timing.
# Every flop starts unknown, so the power-up run begins from X. The
# netlist is not a prerequisite, so that no layout step ever runs from
# here. RESET_ENTRY_NETLIST makes the bench take the internal resets
# from the synchronizers' bypass cells, which the netlist keeps by name;
# a netlist without them fails to elaborate.
RESET_ENTRY_NETLIST_OUTPUT  := build/reset_entry/netlist_$(PRODUCT)
RESET_ENTRY_NETLIST_SECONDS := 300
RESET_ENTRY_NETLIST_BENCH   := tb/apb_master.sv tb/reset_entry_tb.sv

.PHONY: reset-entry-netlist reset-entry-netlist-bad check-reset-entry

# $(1) netlist. Neither input is built here.
define reset_entry_netlist_inputs
	@test -s $(1) || { echo "reset entry netlist: no netlist $(1) of $(PRODUCT); make eco PRODUCT=$(PRODUCT) builds it"; exit 1; }
	@test -d $(PLATFORM_OUTPUT) || { echo "reset entry netlist: no platform copy $(PLATFORM_OUTPUT); make platform writes it"; exit 1; }
endef

# $(1) output folder, $(2) netlist. The verdict is the last line of
# run.log other than the bench's notes, and the exit code goes to
# exit_code.txt.
define reset_entry_netlist_run
	mkdir -p $(1)
	python3 scripts/scan_shift.py models $(PLATFORM_OUTPUT) $(1)/cells
	timeout $(RESET_ENTRY_NETLIST_SECONDS) $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--seed 1 --timescale 1ns/1ps --top reset_entry_tb +define+RESET_ENTRY_NETLIST \
		-f $(1)/cells/cells.f tb/models/$(SRAM_MACRO).sv $(2) \
		$(RESET_ENTRY_NETLIST_BENCH) > $(1)/run.log 2> $(1)/messages.log; echo $$? > $(1)/exit_code.txt
	grep -v '^- ' $(1)/run.log | grep -E '^(FAIL|SUMMARY|BENCH|ERROR)' | tail -n 12
endef

reset-entry-netlist:
	$(call reset_entry_netlist_inputs,$(ECO_NETLIST))
	rm -rf $(RESET_ENTRY_NETLIST_OUTPUT)
	$(call reset_entry_netlist_run,$(RESET_ENTRY_NETLIST_OUTPUT),$(ECO_NETLIST))
	@test "$$(cat $(RESET_ENTRY_NETLIST_OUTPUT)/exit_code.txt)" = 0 \
		|| { echo "reset entry netlist: the simulator exited with $$(cat $(RESET_ENTRY_NETLIST_OUTPUT)/exit_code.txt)"; exit 1; }
	@test "$$(grep -v '^- ' $(RESET_ENTRY_NETLIST_OUTPUT)/run.log | tail -n 1)" = "BENCH PASS" \
		|| { echo "reset entry netlist: no BENCH PASS on $(ECO_NETLIST)"; exit 1; }
	@echo "reset entry netlist: $(PRODUCT) passes on $(ECO_NETLIST)"

# A copy of the netlist whose core timed flop takes stage_1's QN instead
# of the second stage's (tests/cases/reset_entry/timed_flop_skips_sampler.sed)
# must fail, because the internal reset then asserts at the edge at
# which the second source beat completes. The pairs are those of the RTL
# fault on the core side.
RESET_ENTRY_NETLIST_BAD    := $(RESET_ENTRY_NETLIST_OUTPUT)_timed_flop_skips_sampler
RESET_ENTRY_NETLIST_EXPECT  = $(foreach run,$(RESET_ENTRY_CORE_RUNS),reset_edge:$(run) in_reset:$(run))

reset-entry-netlist-bad:
	$(call reset_entry_netlist_inputs,$(ECO_NETLIST))
	rm -rf $(RESET_ENTRY_NETLIST_BAD)
	mkdir -p $(RESET_ENTRY_NETLIST_BAD)
	sed -f tests/cases/reset_entry/timed_flop_skips_sampler.sed $(ECO_NETLIST) > $(RESET_ENTRY_NETLIST_BAD)/zcr_bad.v
	@test "$$(diff $(ECO_NETLIST) $(RESET_ENTRY_NETLIST_BAD)/zcr_bad.v | grep -c '^>')" = 1 \
		|| { echo "reset entry netlist: the fault did not change exactly one line of $(ECO_NETLIST)"; exit 1; }
	$(call reset_entry_netlist_run,$(RESET_ENTRY_NETLIST_BAD),$(RESET_ENTRY_NETLIST_BAD)/zcr_bad.v)
	@if [ "$$(grep -v '^- ' $(RESET_ENTRY_NETLIST_BAD)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed the timed flop on stage_1"; exit 1; \
	fi
	@for pair in $(RESET_ENTRY_NETLIST_EXPECT); do \
		grep -q "^FAIL $${pair%%:*}: $${pair#*:}:" $(RESET_ENTRY_NETLIST_BAD)/run.log \
			|| { echo "MISSED: no FAIL line of $${pair%%:*} in run $${pair#*:}"; exit 1; }; \
	done
	@echo "reset entry netlist: fails on the timed flop on stage_1 of $(PRODUCT) in $(words $(RESET_ENTRY_NETLIST_EXPECT)) pairs as intended"

# The same bench as an own check of the layout that sign-off judges
check-reset-entry:
	$(call reset_entry_netlist_inputs,$(CHECK_NETLIST))
	rm -rf $(OWN_CHECKS)/reset_entry
	$(call reset_entry_netlist_run,$(OWN_CHECKS)/reset_entry,$(CHECK_NETLIST))
	@code=$$(cat $(OWN_CHECKS)/reset_entry/exit_code.txt); \
	last=$$(grep -v '^- ' $(OWN_CHECKS)/reset_entry/run.log | tail -n 1); \
	summary=$$(grep -m 1 '^SUMMARY' $(OWN_CHECKS)/reset_entry/run.log); \
	verdict=FAIL; \
	if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; fi; \
	echo "RESULT reset_entry $$verdict on $(CHECK_NETLIST): $${summary:-no SUMMARY line}, simulator exit $$code" \
		| tee $(OWN_CHECKS)/reset_entry.log; \
	test $$verdict = PASS
