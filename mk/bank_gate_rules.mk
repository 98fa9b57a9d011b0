# ----------------------------------------------------------------------
# mk/bank_gate_rules.mk
# Directed runs of the bank clock gate rules and their faults
# ----------------------------------------------------------------------

.PHONY: bank-gate-rules bank-gate-rules-bad

BANK_GATE_RULES_OUTPUT  := build/bank_gate_rules
BANK_GATE_RULES_CASES   := tests/cases/bank_gate_rules
BANK_GATE_RULES_THREADS := 2
BANK_GATE_RULES_SECONDS := 120
BANK_GATE_RULES_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BANK_GATE_RULES_MODELS  := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
BANK_GATE_RULES_BENCH   := tb/apb_master.sv tb/bank_gate_rules_tb.sv

# Runs of the bench, in four states. The two scan runs start every
# register at 0, because in RTL a shift loads each register with its
# functional input through the open gates, and the registers without a
# reset would carry their power-up X into the chip enables, where silicon
# holds a 0 or a 1. The other two start unknown.
BANK_GATE_RULES_RUNS := shift_on_access capture_in_test_mode lane_1_stop held_read_data

BANK_GATE_RULES_START_shift_on_access      := zero
BANK_GATE_RULES_START_capture_in_test_mode := zero
BANK_GATE_RULES_START_lane_1_stop          := unknown
BANK_GATE_RULES_START_held_read_data       := unknown

# Cases that no run reaches, with the reason
define BANK_GATE_RULES_UNREACHED
UNREACHED lane_1_stop: a read pending when the sequencer stops lane 1. The sequencer stops a lane only after the last position of the frame has drained, so the two read cases force lane_run low at the lane's input.
UNREACHED shift_on_access, capture_in_test_mode: shift data on the chip-enable flops. The chains exist in the netlist only, and in RTL a shift clocks every register with its functional input.
endef
export BANK_GATE_RULES_UNREACHED

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder, $(3) run, $(4) extra
# plusargs. One shell command, which leaves run.log, exit_code.txt and
# seconds.txt in $(2)/$(3).
define bank_gate_rules_run
rm -rf $(2)/$(3); mkdir -p $(2)/$(3); start=$$(date +%s); \
$(call four_state_bench,$(2)/$(3),bank_gate_rules_tb,$(addprefix $(1)/,$(BANK_GATE_RULES_RTL)) \
	$(BANK_GATE_RULES_MODELS) $(BANK_GATE_RULES_BENCH),+run=$(3) $(4),$(BANK_GATE_RULES_THREADS),$(BANK_GATE_RULES_SECONDS),$(BANK_GATE_RULES_START_$(3))); \
echo $$(( $$(date +%s) - start )) > $(2)/$(3)/seconds.txt
endef

# $(1) output folder of a run, $(2) run. Sets verdict to PASS or FAIL and
# reason to the bench's summary or the cause: a missing log, an exit code
# other than 0, no summary, or a bench verdict other than BENCH PASS.
define bank_gate_rules_verdict
log=$(1)/run.log; \
code=$$(cat $(1)/exit_code.txt 2>/dev/null); \
summary=$$(sed -n "s/^SUMMARY $(2): //p" $$log 2>/dev/null); \
last=$$(grep -v -e '^- ' $$log 2>/dev/null | tail -n 1); \
verdict=FAIL; \
if [ ! -s $$log ]; then reason="no log"; \
elif [ "$$code" != "0" ]; then reason="the simulator ended with exit code $${code:-missing}"; \
elif [ -z "$$summary" ]; then reason="no summary in the log"; \
elif [ "$$last" != "BENCH PASS" ]; then reason="$$summary"; \
else verdict=PASS; reason="$$summary"; fi
endef

# ----------------------------------------------------------------------
# Gate rules
# ----------------------------------------------------------------------

# One PASS or FAIL line a run, with its first failures, then the summary
bank-gate-rules:
	@$(foreach run,$(BANK_GATE_RULES_RUNS),$(call bank_gate_rules_run,.,$(BANK_GATE_RULES_OUTPUT)/runs,$(run)) ; )true
	@failed=0; \
	for run in $(BANK_GATE_RULES_RUNS); do \
		$(call bank_gate_rules_verdict,$(BANK_GATE_RULES_OUTPUT)/runs/$$run,$$run); \
		seconds=$$(cat $(BANK_GATE_RULES_OUTPUT)/runs/$$run/seconds.txt 2>/dev/null); \
		printf '%-22s %s  %s, %s s\n' $$run $$verdict "$$reason" "$${seconds:-?}"; \
		if [ $$verdict != PASS ]; then \
			failed=$$((failed + 1)); \
			grep -m 5 '^FAIL' $(BANK_GATE_RULES_OUTPUT)/runs/$$run/run.log 2>/dev/null | sed -e 's/^/    /'; \
		fi; \
	done; \
	echo "$$BANK_GATE_RULES_UNREACHED"; \
	echo "bank gate rules: $(words $(BANK_GATE_RULES_RUNS)) runs, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch is applied to a copy of rtl/, and the run named for it must
# fail with a FAIL line of the check named for it
BANK_GATE_RULES_FAULTS := shift_enable_masked shift_latch_bypassed capture_gates_open stop_closes_luma_gates \
	luma_hit_from_bank luma_held_late chroma_held_late

BANK_GATE_RULES_RUN_shift_enable_masked      := shift_on_access
BANK_GATE_RULES_CHECK_shift_enable_masked    := shift_access
BANK_GATE_RULES_RUN_shift_latch_bypassed     := shift_on_access
BANK_GATE_RULES_CHECK_shift_latch_bypassed   := gate_glitch
BANK_GATE_RULES_RUN_capture_gates_open       := capture_in_test_mode
BANK_GATE_RULES_CHECK_capture_gates_open     := gate_edge
BANK_GATE_RULES_RUN_stop_closes_luma_gates   := lane_1_stop
BANK_GATE_RULES_CHECK_stop_closes_luma_gates := stop_access
BANK_GATE_RULES_RUN_luma_hit_from_bank       := held_read_data
BANK_GATE_RULES_CHECK_luma_hit_from_bank     := take_after_read
BANK_GATE_RULES_RUN_luma_held_late           := held_read_data
BANK_GATE_RULES_CHECK_luma_held_late         := read_taken
BANK_GATE_RULES_RUN_chroma_held_late         := held_read_data
BANK_GATE_RULES_CHECK_chroma_held_late       := read_taken

# The held read data run cut by its watchdog before its first frame ends,
# on the RTL itself, must fail on its cases
BANK_GATE_RULES_RUN_unrun   := held_read_data
BANK_GATE_RULES_CHECK_unrun := case
BANK_GATE_RULES_ARGS_unrun  := +max_cycles=1500

bank-gate-rules-bad:
	@missed=0; \
	for fault in $(BANK_GATE_RULES_FAULTS) unrun; do \
		$(MAKE) --no-print-directory bank-gate-rules-bad-$$fault || missed=$$((missed + 1)); \
	done; \
	echo "bank gate rules: $(words $(BANK_GATE_RULES_FAULTS) unrun) faults, $$missed missed"; \
	[ $$missed -eq 0 ]

bank-gate-rules-bad-%:
	@rm -rf $(BANK_GATE_RULES_OUTPUT)/bad/$*
	@mkdir -p $(BANK_GATE_RULES_OUTPUT)/bad/$*
	@if [ -f $(BANK_GATE_RULES_CASES)/$*.patch ]; then \
		cp -r rtl $(BANK_GATE_RULES_OUTPUT)/bad/$*/rtl && \
		patch --fuzz=0 --batch -s -p1 -d $(BANK_GATE_RULES_OUTPUT)/bad/$* < $(BANK_GATE_RULES_CASES)/$*.patch; \
	else \
		cp -r rtl $(BANK_GATE_RULES_OUTPUT)/bad/$*/rtl; \
	fi
	@$(call bank_gate_rules_run,$(BANK_GATE_RULES_OUTPUT)/bad/$*,$(BANK_GATE_RULES_OUTPUT)/bad/$*,$(BANK_GATE_RULES_RUN_$*),$(BANK_GATE_RULES_ARGS_$*))
	@run=$(BANK_GATE_RULES_RUN_$*); out=$(BANK_GATE_RULES_OUTPUT)/bad/$*/$$run; \
	$(call bank_gate_rules_verdict,$$out,$$run); \
	seconds=$$(cat $$out/seconds.txt 2>/dev/null); \
	if [ $$verdict = PASS ]; then \
		echo "MISSED: $$run passes on $*, $$reason"; exit 1; \
	fi; \
	if ! grep -q '^FAIL $(BANK_GATE_RULES_CHECK_$*):' $$out/run.log; then \
		echo "MISSED: $$run fails on $* without a FAIL line of $(BANK_GATE_RULES_CHECK_$*) ($$reason)"; exit 1; \
	fi; \
	grep -m 2 '^FAIL $(BANK_GATE_RULES_CHECK_$*):' $$out/run.log | sed -e 's/^/    /'; \
	echo "bank gate rules: $$run fails on $* in $(BANK_GATE_RULES_CHECK_$*) as intended ($$reason, $$seconds s)"
