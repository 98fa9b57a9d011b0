# ----------------------------------------------------------------------
# mk/bank_access.mk
# SRAM bank access counts and bank clock gate rules
# ----------------------------------------------------------------------

.PHONY: bank-access bank-access-bad

BANK_ACCESS_CASES     := tests/cases/bank_access
BANK_ACCESS_THREADS   := 4
BANK_ACCESS_SECONDS   := 120
BANK_ACCESS_RUN       := test=workload
BANK_ACCESS_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# Products on the 256x128 wrapper share the main line's counts. A product
# whose banks are two 256x64 halves has counts of its own, with the
# monitor bound to the twenty halves instead of the ten macros.
ifeq ($(SRAM_MACRO),fakeram_256x64)
BANK_ACCESS_OUTPUT    := build/bank_access_$(PRODUCT)
BANK_ACCESS_HALVES    := $(BANK_ACCESS_OUTPUT)/bank_access_monitor_module.sv
BANK_ACCESS_MONITOR   := $(BANK_ACCESS_HALVES) tb/bank_access_stimulus.sv tb/bank_access_sram64.sv
BANK_ACCESS_SOURCES   := tb/models/$(SRAM_MACRO).sv scripts/bank_access_halves.py
BANK_ACCESS_RENAME    := python3 scripts/bank_access_halves.py rename
BANK_ACCESS_COMPARE    = reasons="$$reasons$$(python3 scripts/bank_access_halves.py compare $$log || echo ', the halves could not be compared')";
else
BANK_ACCESS_OUTPUT    := build/bank_access
BANK_ACCESS_MONITOR   := tb/bank_access_monitor.sv tb/bank_access_stimulus.sv
endif

BANK_ACCESS_BINARY    := $(BANK_ACCESS_OUTPUT)/obj/zcr_tb

# Workload runs with a scan shift window in the first reset, a core reset
# in a cycle that decides a luma read, and a lane stop in a cycle with a
# luma access, which the bench's own runs do not give
BANK_ACCESS_SHIFT_CYCLES := 8
BANK_ACCESS_DIRECTED     := shift_in_reset=$(BANK_ACCESS_SHIFT_CYCLES) reset_on_read=5000 stop_on_access=5000

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. The bench, its file list
# and the workload's plusargs are those of the sign-off bench, with the
# monitor and the directed stimulus added.
define bank_access_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(if $(BANK_ACCESS_HALVES),DESIGN_JSON=$(DESIGN_JSON) )BENCH_OUT=$(2) tb/run_bench.sh --files
	sed -e 's|^rtl/|$(1)/rtl/|'$(if $(BANK_ACCESS_HALVES), -e 's|^tb/models/fakeram_256x128\.sv$$|tb/models/$(SRAM_MACRO).sv|') $(2)/files.f > $(2)/bank_access.f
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
	$(if $(BANK_ACCESS_HALVES),$(BANK_ACCESS_RENAME) $(2)/run.log)
endef

# $(1) build folder, $(2) output folder. Every run of the bench, then the
# directed workload runs, one log each named after its plusargs.
define bank_access_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ cat $(1)/runs.txt; \
	   for directed in $(BANK_ACCESS_DIRECTED); do echo "$$(cat $(1)/plusargs.txt) +$$directed"; done; \
	 } > $(2)/runs.txt
	@start=$$(date +%s); \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/ +period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/_/g' -e 's/=/_/g'); \
		timeout $(BANK_ACCESS_SECONDS) $(1)/obj/zcr_tb $$plusargs > $(2)/$$name.log 2>&1 \
			|| echo "run ended with exit code $$?" >> $(2)/$$name.log; \
	$(if $(BANK_ACCESS_HALVES),	$(BANK_ACCESS_RENAME) $(2)/$$name.log || exit 1; \
	)done < $(2)/runs.txt; \
	echo "bank access: $$(grep -c . $(2)/runs.txt) runs in $$(( $$(date +%s) - start )) s"
endef

# Sign-off's power check takes the whole workload run unless its [power]
# table names a window or another run, which these counts do not follow
BANK_ACCESS_POWER_CONFIGS := $(wildcard signoff/*.toml)

define bank_access_window
	@! grep -n -E '(^|[.[:space:]])(from_ns|to_ns|workload)[[:space:]]*=' $(BANK_ACCESS_POWER_CONFIGS) \
		|| { echo "sign-off's power check sets a window or a run that the bank access counts do not take"; exit 1; }
endef

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

# $(1) log, $(2) counts file, $(3) description of the run. Writes the
# counts and fails on a failed bench run, a missing figure, a missing
# count or a broken gate rule, or with $(4) set, on none of these.
define bank_access_table
	@log=$(1); reasons=""; \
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
	grep -q '^BANK_ACCESS COUNTS PASS' $$log \
		|| reasons="$$reasons, $$(sed -n 's/^BANK_ACCESS COUNTS FAIL: /the monitor found /p' $$log | grep . || echo 'no count verdict')"; \
	grep -q '^BANK_ACCESS RULES PASS' $$log \
		|| reasons="$$reasons, $$(sed -n 's/^BANK_ACCESS RULES FAIL: /the gates broke their rules, /p' $$log | grep . || echo 'no rule verdict')"; \
	$(if $(BANK_ACCESS_HALVES),$(BANK_ACCESS_COMPARE) \
	){ echo "Bank access counts: $(3)"; \
	  echo "Accessed is the share of all cycles with a read or a write."; \
	  echo; \
	  grep -e '^BANK_ACCESS WINDOW' -e '^BANK_ACCESS LANE' -e '^BANK_ACCESS *$$' -e '^BANK_ACCESS Bank' -e '^BANK_ACCESS u_' $$log \
		| sed -e 's/^BANK_ACCESS \{0,1\}//'; \
	  grep -m 10 -e '^BANK_ACCESS MISSING' -e '^BANK_ACCESS ERROR' -e '^BANK_ACCESS RULE ' $$log | sed -e 's/^BANK_ACCESS //'; \
	  if [ -z "$$reasons" ]; then echo "RESULT PASS"; else echo "RESULT FAIL: $${reasons#, }"; fi; \
	} > $(2); \
	cat $(2); \
	[ $(if $(4),-n,-z) "$$reasons" ]
endef

# $(1) output folder of bank_access_runs. Every run must keep the gate
# rules, every bench run must pass, and each directed run must show that
# its window happened. With $(2) set, at least one run must fail.
BANK_ACCESS_MARK_shift_in_reset := ^BANK_ACCESS SHIFT scan_en lowered .*, core reset still asserted
BANK_ACCESS_MARK_reset_on_read  := ^BANK_ACCESS RESET run ended in reset
BANK_ACCESS_MARK_stop_on_access := ^BANK_ACCESS STOP run ended with lane 0 stopped

define bank_access_check
	@failed=0; \
	printf '%-40s %8s %8s %8s  %-10s %s\n' Run Cycles Reset Shift Bench Rules > $(1)/check.txt; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/ +period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/_/g' -e 's/=/_/g'); \
		log=$(1)/$$name.log; \
		bench=$$(grep -v -e '^- ' -e '^BANK_ACCESS' -e '^run ended' $$log | tail -n 1); \
		window=$$(sed -n 's/^BANK_ACCESS WINDOW .*, \([0-9]*\) core_clk cycles, \([0-9]*\) in reset, \([0-9]*\) with scan_en high$$/\1 \2 \3/p' $$log); \
		set -- $${window:-- - -}; \
		rules=$$(sed -n 's/^BANK_ACCESS RULES //p' $$log); \
		verdict=""; \
		case "$$rules" in "PASS in "*) ;; *) verdict="$$verdict, rules $${rules:-missing}" ;; esac; \
		grep -q '^run ended' $$log && verdict="$$verdict, $$(grep -m 1 '^run ended' $$log)"; \
		case "$$plusargs" in \
			*+shift_in_reset=*) \
				grep -q -e '$(BANK_ACCESS_MARK_shift_in_reset)' $$log || verdict="$$verdict, no shift window in reset"; \
				[ "$$3" = "$(BANK_ACCESS_SHIFT_CYCLES)" ] || verdict="$$verdict, $$3 cycles with scan_en high"; \
				[ "$$bench" = "BENCH PASS" ] || verdict="$$verdict, bench $$bench" ;; \
			*+reset_on_read=*) \
				grep -q -e '$(BANK_ACCESS_MARK_reset_on_read)' $$log || verdict="$$verdict, no reset on a read"; \
				bench="none" ;; \
			*+stop_on_access=*) \
				grep -q -e '$(BANK_ACCESS_MARK_stop_on_access)' $$log || verdict="$$verdict, no lane stop on an access"; \
				bench="none" ;; \
			*) \
				[ "$$bench" = "BENCH PASS" ] || verdict="$$verdict, bench $$bench" ;; \
		esac; \
		printf '%-40s %8s %8s %8s  %-10s %s\n' "$$name" "$$1" "$$2" "$$3" "$$bench" "$${rules:-missing}" >> $(1)/check.txt; \
		if [ -n "$$verdict" ]; then \
			echo "bank access: $$name failed: $${verdict#, }" >> $(1)/check.txt; \
			grep -m 5 '^BANK_ACCESS ERROR' $$log | sed -e 's/^BANK_ACCESS /    /' >> $(1)/check.txt; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(1)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "RESULT PASS" >> $(1)/check.txt; else echo "RESULT FAIL: $$failed runs" >> $(1)/check.txt; fi; \
	cat $(1)/check.txt; \
	[ $$failed $(if $(2),-gt,-eq) 0 ]
endef

$(BANK_ACCESS_BINARY): $(RTL_FILES) $(BANK_ACCESS_BENCH) $(BANK_ACCESS_MONITOR) $(DESIGN_JSON) tb/run_bench.sh $(BANK_ACCESS_SOURCES)
	$(call bank_access_build,.,$(BANK_ACCESS_OUTPUT))

# The monitor's own file binds it to the 256x128 macros, so the halves
# take its module alone
ifneq ($(BANK_ACCESS_HALVES),)
$(BANK_ACCESS_HALVES): tb/bank_access_monitor.sv
	mkdir -p $(dir $@)
	sed -n -e '1,/^endmodule/p' $< > $@
	@[ $$(grep -c -e '^module bank_access_monitor ' -e '^endmodule' $@) -eq 2 ] && ! grep -q -e '^bind ' $@ \
		|| { echo "bank access: no single monitor module in $<"; rm -f $@; exit 1; }
endif

# ----------------------------------------------------------------------
# Counts and gate rules
# ----------------------------------------------------------------------

# The counts are those of the workload run. The gate rules are checked in
# every run.
bank-access: $(BANK_ACCESS_BINARY)
	$(call bank_access_window)
	$(call bank_access_runs,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/runs)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/runs/test_workload.log,$(BANK_ACCESS_OUTPUT)/counts.txt,$(BANK_ACCESS_RUN) on rtl/ over the whole run)
	$(call bank_access_check,$(BANK_ACCESS_OUTPUT)/runs)

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each case is a patch of rtl/ applied to a copy. Its runs together must
# break every rule named for it, and no other, in at least the number of
# banks given, each matching the pattern. A fault that breaks the output
# stops the bench early, before the other lane has used the bank, hence
# a minimum.
BANK_ACCESS_FAULTS := luma_bank_ungated luma_enable_late chroma_write_closed luma_gate_open \
	gate_open_in_reset gate_closed_in_shift chroma_clock_runt enable_in_reset enable_kept_at_stop \
	lane_gate_short

BANK_ACCESS_ALL_BANKS := u_lane_[01]\.u_(luma_bank_[0-3]|chroma_bank)

BANK_ACCESS_BANKS_luma_bank_ungated    := u_lane_[01]\.u_luma_bank_1
BANK_ACCESS_COUNT_luma_bank_ungated    := 2
BANK_ACCESS_RULES_luma_bank_ungated    := edge_without_access edge_in_reset edge_lane_stopped
BANK_ACCESS_BANKS_luma_enable_late     := u_lane_[01]\.u_luma_bank_3
BANK_ACCESS_COUNT_luma_enable_late     := 1
BANK_ACCESS_RULES_luma_enable_late     := edge_without_access access_without_edge
BANK_ACCESS_BANKS_chroma_write_closed  := u_lane_[01]\.u_chroma_bank
BANK_ACCESS_COUNT_chroma_write_closed  := 1
BANK_ACCESS_RULES_chroma_write_closed  := access_without_edge
BANK_ACCESS_BANKS_luma_gate_open       := u_lane_[01]\.u_luma_bank_2
BANK_ACCESS_COUNT_luma_gate_open       := 2
BANK_ACCESS_RULES_luma_gate_open       := edge_without_access
BANK_ACCESS_ALSO_luma_gate_open        := edge_in_reset
BANK_ACCESS_BANKS_gate_open_in_reset   := $(BANK_ACCESS_ALL_BANKS)
BANK_ACCESS_COUNT_gate_open_in_reset   := 10
BANK_ACCESS_RULES_gate_open_in_reset   := edge_in_reset
BANK_ACCESS_ALSO_gate_open_in_reset    := edge_without_access
BANK_ACCESS_BANKS_gate_closed_in_shift := $(BANK_ACCESS_ALL_BANKS)
BANK_ACCESS_COUNT_gate_closed_in_shift := 10
BANK_ACCESS_RULES_gate_closed_in_shift := shift_without_edge
BANK_ACCESS_BANKS_chroma_clock_runt    := u_lane_[01]\.u_chroma_bank
BANK_ACCESS_COUNT_chroma_clock_runt    := 1
BANK_ACCESS_RULES_chroma_clock_runt    := several_edges
BANK_ACCESS_BANKS_enable_in_reset      := u_lane_0\.u_(luma_bank_[0-3]|chroma_bank)
BANK_ACCESS_COUNT_enable_in_reset      := 1
BANK_ACCESS_RULES_enable_in_reset      := enable_in_reset
BANK_ACCESS_ALSO_enable_in_reset       := edge_in_reset
BANK_ACCESS_BANKS_enable_kept_at_stop  := u_lane_0\.u_(luma_bank_[0-3]|chroma_bank)
BANK_ACCESS_COUNT_enable_kept_at_stop  := 1
BANK_ACCESS_RULES_enable_kept_at_stop  := enable_lane_stopped
BANK_ACCESS_ALSO_enable_kept_at_stop   := edge_lane_stopped
BANK_ACCESS_BANKS_lane_gate_short      := u_lane_0\.u_(luma_bank_[0-3]|chroma_bank)
BANK_ACCESS_COUNT_lane_gate_short      := 1
BANK_ACCESS_RULES_lane_gate_short      := enable_lane_stopped
BANK_ACCESS_ALSO_lane_gate_short       := edge_lane_stopped

# On banks of two halves every fault above must break the same rules in
# both halves, and the high half on the lane clock those of its own half
ifneq ($(BANK_ACCESS_HALVES),)
BANK_ACCESS_FAULTS += high_half_lane_clock
endif

BANK_ACCESS_BANKS_high_half_lane_clock := $(BANK_ACCESS_ALL_BANKS)
BANK_ACCESS_COUNT_high_half_lane_clock := 10
BANK_ACCESS_RULES_high_half_lane_clock := edge_without_access edge_in_reset
BANK_ACCESS_HALF_high_half_lane_clock  := high

bank-access-bad: bank-access $(addprefix bank-access-bad-,$(BANK_ACCESS_FAULTS)) \
	bank-access-bad-short bank-access-bad-figures bank-access-bad-directed bank-access-bad-window

# $(1) case
define bank_access_judge
	@logs=$$(sed -e 's/ +period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/_/g' -e 's/=/_/g' -e 's|^|$(BANK_ACCESS_OUTPUT)/bad/$(1)/runs/|' -e 's/$$/.log/' \
		$(BANK_ACCESS_OUTPUT)/bad/$(1)/runs/runs.txt); \
	summary=$$(cat $$logs | grep -E '^BANK_ACCESS RULE ' | awk '{ print $$3, $$4 }' | sort -u); \
	failed_runs=$$(grep -l '^BANK_ACCESS RULES FAIL' $$logs | wc -l); \
	[ -n "$$summary" ] || { echo "MISSED: no run of $(1) broke a gate rule"; exit 1; }; \
	echo "$$summary" | sed -e 's/^/    /'; \
	for rule in $(BANK_ACCESS_RULES_$(1)); do \
		echo "$$summary" | grep -q -E "^$(BANK_ACCESS_BANKS_$(1)) $$rule$$" \
			|| { echo "MISSED: $(1) does not break $$rule"; exit 1; }; \
	done; \
	allowed=$$(echo $(BANK_ACCESS_RULES_$(1)) $(BANK_ACCESS_ALSO_$(1)) | tr ' ' '|'); \
	wrong=$$(echo "$$summary" | grep -v -E "^$(BANK_ACCESS_BANKS_$(1)) ($$allowed)$$"); \
	[ -z "$$wrong" ] || { echo "MISSED: $(1) breaks a rule in a bank not named for it: $$wrong"; exit 1; }; \
	banks=$$(echo "$$summary" | cut -d ' ' -f 1 | sort -u | wc -l); \
	[ $$banks -ge $(BANK_ACCESS_COUNT_$(1)) ] \
		|| { echo "MISSED: $(1) breaks the rules in $$banks banks, fewer than $(BANK_ACCESS_COUNT_$(1))"; exit 1; }; \
	echo "bank access: the gate rules fail on $(1) as intended (banks: $$banks, runs: $$failed_runs)"
endef

# $(1) case, on banks of two halves. The banks are counted once for both
# halves.
define bank_access_judge_halves
	@logs=$$(sed -e 's/ +period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/_/g' -e 's/=/_/g' -e 's|^|$(BANK_ACCESS_OUTPUT)/bad/$(1)/runs/|' -e 's/$$/.log/' \
		$(BANK_ACCESS_OUTPUT)/bad/$(1)/runs/runs.txt); \
	summary=$$(cat $$logs | grep -E '^BANK_ACCESS RULE ' | awk '{ print $$3, $$4 }' | sort -u); \
	failed_runs=$$(grep -l '^BANK_ACCESS RULES FAIL' $$logs | wc -l); \
	halves='\.u_macro_($(or $(BANK_ACCESS_HALF_$(1)),low|high))'; \
	[ -n "$$summary" ] || { echo "MISSED: no run of $(1) broke a gate rule"; exit 1; }; \
	echo "$$summary" | sed -e 's/^/    /'; \
	for rule in $(BANK_ACCESS_RULES_$(1)); do \
		echo "$$summary" | grep -q -E "^$(BANK_ACCESS_BANKS_$(1))$$halves $$rule$$" \
			|| { echo "MISSED: $(1) does not break $$rule"; exit 1; }; \
	done; \
	allowed=$$(echo $(BANK_ACCESS_RULES_$(1)) $(BANK_ACCESS_ALSO_$(1)) | tr ' ' '|'); \
	wrong=$$(echo "$$summary" | grep -v -E "^$(BANK_ACCESS_BANKS_$(1))$$halves ($$allowed)$$"); \
	[ -z "$$wrong" ] || { echo "MISSED: $(1) breaks a rule in a bank or half not named for it: $$wrong"; exit 1; }; \
	$(if $(BANK_ACCESS_HALF_$(1)),,uneven=$$(python3 scripts/bank_access_halves.py rules $$logs) \
		|| { echo "MISSED: the halves of $(1) could not be compared"; exit 1; }; \
	[ -z "$$uneven" ] || { echo "MISSED: $(1) breaks the rules unevenly in the two halves"; echo "$$uneven" | sed -e 's/^/    /'; exit 1; }; \
	)banks=$$(echo "$$summary" | cut -d ' ' -f 1 | sed -e 's/\.u_macro_[a-z]*$$//' | sort -u | wc -l); \
	[ $$banks -ge $(BANK_ACCESS_COUNT_$(1)) ] \
		|| { echo "MISSED: $(1) breaks the rules in $$banks banks, fewer than $(BANK_ACCESS_COUNT_$(1))"; exit 1; }; \
	echo "bank access: the gate rules fail on $(1) as intended (banks: $$banks, halves: $(or $(BANK_ACCESS_HALF_$(1)),both), runs: $$failed_runs)"
endef

bank-access-bad-%: $(BANK_ACCESS_HALVES)
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/$*
	mkdir -p $(BANK_ACCESS_OUTPUT)/bad/$*
	cp -r rtl $(BANK_ACCESS_OUTPUT)/bad/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(BANK_ACCESS_OUTPUT)/bad/$* < $(BANK_ACCESS_CASES)/$*.patch
	$(call bank_access_build,$(BANK_ACCESS_OUTPUT)/bad/$*,$(BANK_ACCESS_OUTPUT)/bad/$*)
	$(call bank_access_runs,$(BANK_ACCESS_OUTPUT)/bad/$*,$(BANK_ACCESS_OUTPUT)/bad/$*/runs)
	$(call bank_access_judge$(if $(BANK_ACCESS_HALVES),_halves),$*)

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
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/bad/short/run.log,$(BANK_ACCESS_OUTPUT)/bad/short/counts.txt,$(BANK_ACCESS_RUN) +max_cycles=1500 on rtl/,fail)
	$(call bank_access_refused,short,the bench run failed .*no FIGURE pixels_per_cycle.*the monitor found [1-9][0-9]* missing counts)

# A run that passes without the workload's figures
BANK_ACCESS_NO_FIGURES := no FIGURE pixels_per_cycle, no FIGURE latency_cycles

bank-access-bad-figures: $(BANK_ACCESS_BINARY)
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/figures
	$(call bank_access_run,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/bad/figures,,test=idle_lane)
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/bad/figures/run.log,$(BANK_ACCESS_OUTPUT)/bad/figures/counts.txt,test=idle_lane on rtl/,fail)
	$(call bank_access_refused,figures,$(BANK_ACCESS_NO_FIGURES))

# Directed windows that miss their place: a shift window longer than the
# first reset, and a reset and a lane stop due after the workload ends
BANK_ACCESS_MISPLACED := shift_in_reset=100 reset_on_read=30000 stop_on_access=30000

bank-access-bad-directed: BANK_ACCESS_DIRECTED := $(BANK_ACCESS_MISPLACED)
bank-access-bad-directed: $(BANK_ACCESS_BINARY)
	$(call bank_access_runs,$(BANK_ACCESS_OUTPUT),$(BANK_ACCESS_OUTPUT)/bad/directed)
	$(call bank_access_check,$(BANK_ACCESS_OUTPUT)/bad/directed,fail)
	@check=$(BANK_ACCESS_OUTPUT)/bad/directed/check.txt; \
	grep -q '^bank access: test_workload_shift_in_reset_100 failed: no shift window in reset, 100 cycles with scan_en high' $$check \
		|| { echo "MISSED: the long shift window was taken"; exit 1; }; \
	grep -q '^bank access: test_workload_reset_on_read_30000 failed: no reset on a read$$' $$check \
		|| { echo "MISSED: the run without its reset was taken"; exit 1; }; \
	grep -q '^bank access: test_workload_stop_on_access_30000 failed: no lane stop on an access$$' $$check \
		|| { echo "MISSED: the run without its lane stop was taken"; exit 1; }; \
	[ $$(grep -c '^bank access: .* failed:' $$check) -eq 3 ] \
		|| { echo "MISSED: a bench run failed as well"; exit 1; }; \
	echo "bank access: the check refuses misplaced directed windows as intended"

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

# ----------------------------------------------------------------------
# Banks of two halves
# ----------------------------------------------------------------------

ifneq ($(BANK_ACCESS_HALVES),)
bank-access-bad: bank-access-bad-halves bank-access-bad-uneven

# The workload's log with one high half's row dropped and another's write
# count raised: the table must find the halves apart
BANK_ACCESS_HALVES_EDIT := -e '/^BANK_ACCESS u_lane_0\.u_luma_bank_0\.u_macro_high /d' \
	-e '/^BANK_ACCESS u_lane_1\.u_chroma_bank\.u_macro_high /s/^\(BANK_ACCESS [^ ]* *[0-9]* *[0-9]* *\)\([0-9]*\)/\11\2/'

BANK_ACCESS_HALVES_REASONS := 19 halves of 10 banks in the table, not 20 of 10, the halves. counts differ in u_lane_0\.u_luma_bank_0 u_lane_1\.u_chroma_bank

bank-access-bad-halves: bank-access
	rm -rf $(BANK_ACCESS_OUTPUT)/bad/halves
	mkdir -p $(BANK_ACCESS_OUTPUT)/bad/halves
	sed $(BANK_ACCESS_HALVES_EDIT) $(BANK_ACCESS_OUTPUT)/runs/test_workload.log > $(BANK_ACCESS_OUTPUT)/bad/halves/run.log
	$(call bank_access_table,$(BANK_ACCESS_OUTPUT)/bad/halves/run.log,$(BANK_ACCESS_OUTPUT)/bad/halves/counts.txt,$(BANK_ACCESS_RUN) on rtl/ with two rows edited,fail)
	$(call bank_access_refused,halves,$(BANK_ACCESS_HALVES_REASONS))

# The high halves on the lane clock break the rules in one half only,
# which a fault ahead of the wrapper must not do
bank-access-bad-uneven: bank-access-bad-high_half_lane_clock
	@uneven=$$(python3 scripts/bank_access_halves.py rules $(BANK_ACCESS_OUTPUT)/bad/high_half_lane_clock/runs/*.log) \
		|| { echo "MISSED: the halves of high_half_lane_clock could not be compared"; exit 1; }; \
	runs=$$(echo "$$uneven" | grep -c 'in the high half only'); \
	[ $$runs -eq $$(ls $(BANK_ACCESS_OUTPUT)/bad/high_half_lane_clock/runs/*.log | wc -l) ] \
		|| { echo "MISSED: $$runs runs of high_half_lane_clock found uneven"; exit 1; }; \
	! echo "$$uneven" | grep -q 'in the low half only' \
		|| { echo "MISSED: a low half broke a rule"; exit 1; }; \
	echo "bank access: the halves' rules are found apart in all $$runs runs of high_half_lane_clock as intended"
endif
