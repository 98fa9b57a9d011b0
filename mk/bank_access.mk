# ----------------------------------------------------------------------
# mk/bank_access.mk
# SRAM bank access counts of the workload run
# ----------------------------------------------------------------------

.PHONY: bank-access bank-access-gated bank-access-reference bank-access-bad

BANK_ACCESS_OUTPUT  := build/bank_access
BANK_ACCESS_CASES   := tests/cases/bank_access
BANK_ACCESS_THREADS := 4
BANK_ACCESS_SECONDS := 120
BANK_ACCESS_RUN     := test=workload
BANK_ACCESS_MONITOR := tb/bank_access_monitor.sv
BANK_ACCESS_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BANK_ACCESS_BINARY  := $(BANK_ACCESS_OUTPUT)/obj/zcr_tb

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. The bench, its file list
# and the workload's plusargs are those of the sign-off bench, with the
# monitor added.
define bank_access_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	BENCH_OUT=$(2) tb/run_bench.sh --files
	sed -e 's|^rtl/|$(1)/rtl/|' $(2)/files.f > $(2)/bank_access.f
	grep -m 1 -e '^+$(BANK_ACCESS_RUN) ' $(2)/runs.txt > $(2)/plusargs.txt
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BANK_ACCESS_THREADS) \
		--Mdir $(2)/obj -o zcr_tb --top-module zcr_tb -f $(2)/bank_access.f $(BANK_ACCESS_MONITOR) \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
endef

# $(1) build folder, $(2) output folder, $(3) extra plusargs, $(4) run
# of runs.txt in place of the workload
define bank_access_run
	mkdir -p $(2)
	timeout $(BANK_ACCESS_SECONDS) $(1)/obj/zcr_tb \
		$$($(if $(4),grep -m 1 -e '^+$(4) ' $(1)/runs.txt,cat $(1)/plusargs.txt)) $(3) > $(2)/run.log 2>&1 \
		|| echo "run ended with exit code $$?" >> $(2)/run.log
endef

# Sign-off's power check takes the whole workload run unless its [power]
# table names a window or another run, which these counts do not follow
BANK_ACCESS_POWER_CONFIGS := $(wildcard signoff/*.toml)

define bank_access_window
	@! grep -n -E '(^|[.[:space:]])(from_ns|to_ns|workload)[[:space:]]*=' $(BANK_ACCESS_POWER_CONFIGS) \
		|| { echo "sign-off's power check sets a window or a run that the bank access counts do not take"; exit 1; }
endef

# $(1) output folder, $(2) description of the run. Writes counts.txt and
# fails on a failed bench run, a missing figure or a failed count, or
# with $(3) set, on none of these.
define bank_access_table
	@log=$(1)/run.log; reasons=""; \
	bench=$$(grep -v -e '^- ' -e '^BANK_ACCESS' -e '^run ended' $$log | tail -n 1); \
	if [ "$$bench" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '^run ended' $$log; then \
		reasons="$$reasons, the bench run failed ($$bench)"; \
	fi; \
	for figure in pixels_per_cycle latency_cycles cycles; do \
		grep -q "^FIGURE $$figure " $$log || reasons="$$reasons, no FIGURE $$figure"; \
	done; \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	grep -q "^BANK_ACCESS WINDOW .*, $$cycles core_clk cycles," $$log \
		|| reasons="$$reasons, the monitor's cycles are not the bench's $$cycles"; \
	grep -q '^BANK_ACCESS MONITOR PASS' $$log \
		|| reasons="$$reasons, $$(sed -n 's/^BANK_ACCESS MONITOR FAIL: /the monitor found /p' $$log | grep . || echo 'no monitor verdict')"; \
	{ echo "Bank access counts: $(2)"; \
	  echo "Reads, writes and idle cycles are split by the lane gate (lane_clk open or closed)."; \
	  echo "Accessed is the share of all cycles with a read or a write."; \
	  echo; \
	  grep '^BANK_ACCESS' $$log | grep -v -e '^BANK_ACCESS ERROR' -e '^BANK_ACCESS MONITOR' | sed -e 's/^BANK_ACCESS \{0,1\}//'; \
	  grep -m 10 '^BANK_ACCESS ERROR' $$log | sed -e 's/^BANK_ACCESS //'; \
	  echo; \
	  if [ -z "$$reasons" ]; then echo "RESULT PASS"; else echo "RESULT FAIL: $${reasons#, }"; fi; \
	} > $(1)/counts.txt; \
	cat $(1)/counts.txt; \
	[ $(if $(3),-n,-z) "$$reasons" ]
endef

$(BANK_ACCESS_BINARY): $(RTL_FILES) $(BANK_ACCESS_BENCH) $(BANK_ACCESS_MONITOR) design.json tb/run_bench.sh
	$(call bank_access_build,.,$(BANK_ACCESS_OUTPUT))

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

bank-access: $(BANK_ACCESS_BINARY)
	$(call bank_access_window)
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT),)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_RUN) on rtl/ over the whole run)

# Each bank's clock must rise in exactly its cycles with the chip enable
# high. Today's banks are clocked every cycle, so this fails until each
# bank has its own gate.
bank-access-gated: $(BANK_ACCESS_BINARY)
	$(call bank_access_window)
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/gated,+banks_gated)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/gated,$(BANK_ACCESS_RUN) +banks_gated on rtl/ over the whole run)

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# The reference gates each bank by its chip enable on a copy of rtl/ and
# must pass the gated check, so that the faults below fail for their own
# reason and not for the way the monitor samples
bank-access-reference:
	rm -rf $(BANK_ACCESS_OUTPUT)/reference
	mkdir -p $(BANK_ACCESS_OUTPUT)/reference
	cp -r rtl $(BANK_ACCESS_OUTPUT)/reference/rtl
	patch --fuzz=0 --batch -s -p1 -d $(BANK_ACCESS_OUTPUT)/reference < $(BANK_ACCESS_CASES)/gated_reference.patch
	$(call bank_access_build,$(BANK_ACCESS_OUTPUT)/reference,$(BANK_ACCESS_OUTPUT)/reference)
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT)/reference,$(BANK_ACCESS_OUTPUT)/reference,+banks_gated)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/reference,$(BANK_ACCESS_RUN) +banks_gated on rtl/ with gated_reference.patch over the whole run)

# Each case must fail the gated check in at least the number of banks
# given here, and every bank in its summary must be one named here and
# match the pattern. A fault that breaks the output stops the bench
# early, before the other lane has used the bank, hence a minimum.
# ungated is today's RTL; the others add a fault to the reference gates.
BANK_ACCESS_FAULTS := ungated chroma_write_unclocked luma_gate_forced luma_gate_late

BANK_ACCESS_EARLY  := [1-9][0-9]* edges without access, 0 accesses without edge
BANK_ACCESS_MISSED := 0 edges without access, [1-9][0-9]* accesses without edge
BANK_ACCESS_BOTH   := [1-9][0-9]* edges without access, [1-9][0-9]* accesses without edge

BANK_ACCESS_BANKS_ungated                := u_lane_[01]\.u_(luma_bank_[0-3]|chroma_bank)
BANK_ACCESS_COUNT_ungated                := 10
BANK_ACCESS_SAYS_ungated                 := $(BANK_ACCESS_EARLY)
BANK_ACCESS_BANKS_chroma_write_unclocked := u_lane_[01]\.u_chroma_bank
BANK_ACCESS_COUNT_chroma_write_unclocked := 1
BANK_ACCESS_SAYS_chroma_write_unclocked  := $(BANK_ACCESS_MISSED)
BANK_ACCESS_BANKS_luma_gate_forced       := u_lane_[01]\.u_luma_bank_2
BANK_ACCESS_COUNT_luma_gate_forced       := 2
BANK_ACCESS_SAYS_luma_gate_forced        := $(BANK_ACCESS_EARLY)
BANK_ACCESS_BANKS_luma_gate_late         := u_lane_[01]\.u_luma_bank_[0-3]
BANK_ACCESS_COUNT_luma_gate_late         := 4
BANK_ACCESS_SAYS_luma_gate_late          := $(BANK_ACCESS_BOTH)

bank-access-bad: bank-access-reference $(addprefix bank-access-bad-,$(BANK_ACCESS_FAULTS)) \
	bank-access-bad-short bank-access-bad-figures bank-access-bad-window

# $(1) case
define bank_access_judge
	@log=$(BANK_ACCESS_OUTPUT)/bad/$(1)/run.log; \
	grep -q '^BANK_ACCESS MONITOR FAIL' $$log || { echo "MISSED: the monitor did not fail $(1)"; exit 1; }; \
	summary=$$(grep -E '^BANK_ACCESS GATED u_' $$log); \
	wanted=$$(echo "$$summary" | grep -c -E '^BANK_ACCESS GATED $(BANK_ACCESS_BANKS_$(1)) +$(BANK_ACCESS_SAYS_$(1)),'); \
	found=$$(echo "$$summary" | grep -c .); \
	echo "$$summary" | sed -e 's/^BANK_ACCESS /    /'; \
	if [ "$$wanted" -ne "$$found" ] || [ "$$found" -lt $(BANK_ACCESS_COUNT_$(1)) ]; then \
		echo "MISSED: $(1) fails in $$found banks, $$wanted of them as intended, of at least $(BANK_ACCESS_COUNT_$(1))"; exit 1; \
	fi; \
	echo "bank access: the gated check fails on $(1) as intended (banks failing: $$found)"
endef

bank-access-bad-ungated: $(BANK_ACCESS_BINARY)
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/ungated
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/bad/ungated,+banks_gated)
	$(call bank_access_judge,ungated)

bank-access-bad-%:
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/$*
	mkdir -p $(BANK_ACCESS_OUTPUT)/bad/$*
	cp -r rtl $(BANK_ACCESS_OUTPUT)/bad/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(BANK_ACCESS_OUTPUT)/bad/$* < $(BANK_ACCESS_CASES)/gated_reference.patch
	patch --fuzz=0 --batch -s -p1 -d $(BANK_ACCESS_OUTPUT)/bad/$* < $(BANK_ACCESS_CASES)/$*.patch
	$(call bank_access_build,$(BANK_ACCESS_OUTPUT)/bad/$*,$(BANK_ACCESS_OUTPUT)/bad/$*)
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT)/bad/$*,$(BANK_ACCESS_OUTPUT)/bad/$*,+banks_gated)
	$(call bank_access_judge,$*)

# ----------------------------------------------------------------------
# Refused counts
# ----------------------------------------------------------------------

# $(1) case, $(2) pattern of the reasons in its RESULT line
define bank_access_refused
	@grep -q -E '^RESULT FAIL: $(2)$$' $(BANK_ACCESS_OUTPUT)/bad/$(1)/counts.txt \
		|| { echo "MISSED: the counts of $(1) do not fail for the intended reason"; exit 1; }
	@echo "bank access: the counts fail on $(1) as intended"
endef

# The watchdog stops the workload before any tile is read: the run fails,
# its figures are missing and the banks have no reads
bank-access-bad-short: $(BANK_ACCESS_BINARY)
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/short
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/bad/short,+max_cycles=1500)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/bad/short,$(BANK_ACCESS_RUN) +max_cycles=1500 on rtl/,fail)
	$(call bank_access_refused,short,the bench run failed .*no FIGURE pixels_per_cycle.*the monitor found [1-9][0-9]* missing or inconsistent counts.*)

# A run that passes without the workload's figures
BANK_ACCESS_NO_FIGURES := no FIGURE pixels_per_cycle, no FIGURE latency_cycles

bank-access-bad-figures: $(BANK_ACCESS_BINARY)
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/figures
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/bad/figures,,test=idle_lane)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/bad/figures,test=idle_lane on rtl/,fail)
	$(call bank_access_refused,figures,$(BANK_ACCESS_NO_FIGURES))

# A power window in a configuration stops the counts before the run
bank-access-bad-window: $(BANK_ACCESS_BINARY)
	@mkdir -p $(BANK_ACCESS_OUTPUT)/bad
	@if $(MAKE) --no-print-directory bank-access BANK_ACCESS_POWER_CONFIGS=$(BANK_ACCESS_CASES)/power_window.toml \
			> $(BANK_ACCESS_OUTPUT)/bad/window.log 2>&1; then \
		echo "MISSED: the counts ran under a power window"; exit 1; \
	fi
	@grep -q "sign-off's power check sets a window" $(BANK_ACCESS_OUTPUT)/bad/window.log \
		|| { echo "MISSED: the counts failed on the power window for another reason"; exit 1; }
	@echo "bank access: the counts refuse a power window as intended"
