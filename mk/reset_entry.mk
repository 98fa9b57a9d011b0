# ----------------------------------------------------------------------
# mk/reset_entry.mk
# Port behaviour at reset entry, and its faults
# ----------------------------------------------------------------------

.PHONY: reset-entry reset-entry-bad

RESET_ENTRY_OUTPUT  := build/reset_entry$(PRODUCT_SUFFIX)
RESET_ENTRY_CASES   := tests/cases/reset_entry
RESET_ENTRY_THREADS := 4
RESET_ENTRY_SECONDS := 120
RESET_ENTRY_MODELS  := tb/models/$(SRAM_MACRO).sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
RESET_ENTRY_BENCH   := tb/apb_master.sv tb/reset_entry_tb.sv
RESET_ENTRY_CFLAGS  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Every flop starts at its own random value, so that the power-up run
# starts from a state that no reset has set
RESET_ENTRY_RANDOM  := +verilator+rand+reset+2

# Power-up runs beside the full run, as SEED:PHASE, each from other
# random flop values and with the pin falling at another phase
RESET_ENTRY_POWER_UP := 2:10 3:30 4:50 5:70 6:90 7:10 8:50 9:90

# Runs of the full bench: source runs named by the lanes offered, the
# stream and the phase of the fall in percent of the period, output runs
# by the phase, and APB runs by the pclk edge of the held access after
# which presetn falls
RESET_ENTRY_PHASES      := 10 30 50 70 90
RESET_ENTRY_RUNS        := $(foreach phase,$(RESET_ENTRY_PHASES),$(foreach lanes,lane0 lane1 both,$(foreach stream,align tile,$(lanes)_$(stream)_p$(phase))))
RESET_ENTRY_OUTPUT_RUNS := $(foreach phase,$(RESET_ENTRY_PHASES),output_p$(phase))
RESET_ENTRY_CORE_RUNS   := $(RESET_ENTRY_RUNS) $(RESET_ENTRY_OUTPUT_RUNS)
RESET_ENTRY_APB_RUNS    := $(foreach edge,1 2 3 4 5 6 7 8,apb_e$(edge))

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. Leaves run.log of the full
# run and power_up_SEED.log of each power-up run, whose last line other
# than the simulator's own is the verdict.
define reset_entry_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	rm -f $(2)/*.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(RESET_ENTRY_THREADS) --x-initial unique \
		$(RESET_ENTRY_CFLAGS) \
		--Mdir $(2)/obj -o reset_entry_tb --top-module reset_entry_tb \
		$(addprefix $(1)/,$(RTL_FILES)) $(RESET_ENTRY_MODELS) $(RESET_ENTRY_BENCH) \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
	timeout $(RESET_ENTRY_SECONDS) $(2)/obj/reset_entry_tb $(RESET_ENTRY_RANDOM) +verilator+seed+1 \
		> $(2)/run.log 2>&1 || true
	for run in $(RESET_ENTRY_POWER_UP); do \
		timeout $(RESET_ENTRY_SECONDS) $(2)/obj/reset_entry_tb $(RESET_ENTRY_RANDOM) +verilator+seed+$${run%%:*} \
			+power_up_only +power_up_phase=$${run#*:} > $(2)/power_up_$${run%%:*}.log 2>&1 || true; \
	done
	grep -v '^- ' $(2)/run.log | grep -E '^(FAIL|SUMMARY|BENCH|ERROR)' | tail -n 12
	grep -h -E '^(FAIL|BENCH FAIL)' $(2)/power_up_*.log | head -n 12 || true
endef

# $(1) output folder. Prints each log that does not end in BENCH PASS.
define reset_entry_failed
	for log in $(1)/run.log $(1)/power_up_*.log; do \
		test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || echo $$log; \
	done
endef

reset-entry:
	$(call reset_entry_run,.,$(RESET_ENTRY_OUTPUT)/rtl)
	@failed="$$($(call reset_entry_failed,$(RESET_ENTRY_OUTPUT)/rtl))"; \
	test -z "$$failed" || { echo "reset entry: no BENCH PASS in" $$failed; exit 1; }
	@echo "reset entry: $(PRODUCT) passes the full run and $(words $(RESET_ENTRY_POWER_UP)) power-up runs"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch is applied to a copy of rtl/ and the bench must fail on it
# with a FAIL line of every CHECK:RUN pair named here, and with none in
# a run whose name begins with a prefix of RESET_ENTRY_CLEAN_<fault>.
# Power-up runs start from random flop values, which may happen to hide
# a fault, so no pair names them. In the APB runs the access would
# complete at pclk edge 6, so only the fall after edge 3 lets pready
# rise at the third edge after the fall, and the fall after edge 4 at
# the second.
RESET_ENTRY_FAULTS := ready_not_gated lane_1_not_gated pending_after_timed_flop tvalid_not_pending \
	timed_flop_skips_sampler pending_sampled_twice pready_not_pending

RESET_ENTRY_EXPECT_ready_not_gated := \
	$(foreach run,$(RESET_ENTRY_RUNS),ready_low:$(run) beats_in_flight:$(run) in_reset:$(run))
RESET_ENTRY_CLEAN_ready_not_gated := apb_

RESET_ENTRY_EXPECT_lane_1_not_gated := \
	$(foreach run,$(filter lane1_% both_%,$(RESET_ENTRY_RUNS)),ready_low:$(run) beats_in_flight:$(run) in_reset:$(run))
RESET_ENTRY_CLEAN_lane_1_not_gated := lane0_ output_ apb_

# Ports fall one edge late
RESET_ENTRY_EXPECT_pending_after_timed_flop := \
	$(foreach run,$(RESET_ENTRY_RUNS),ready_low:$(run) beats_in_flight:$(run) in_reset:$(run)) \
	$(foreach run,$(RESET_ENTRY_OUTPUT_RUNS),valid_low:$(run) in_reset:$(run)) \
	pready_low:apb_e3 apb_in_reset:apb_e3

RESET_ENTRY_EXPECT_tvalid_not_pending := \
	$(foreach run,$(RESET_ENTRY_OUTPUT_RUNS),valid_low:$(run) in_reset:$(run))
RESET_ENTRY_CLEAN_tvalid_not_pending := lane0_ lane1_ both_ apb_

# The internal reset asserts one edge early, while the ports are still
# high, and releases one edge early. The netlist fault of
# reset-entry-netlist-bad is the same on the core side alone.
RESET_ENTRY_EXPECT_timed_flop_skips_sampler := \
	$(foreach run,$(RESET_ENTRY_CORE_RUNS),reset_edge:$(run) in_reset:$(run)) \
	$(foreach run,$(RESET_ENTRY_APB_RUNS),apb_reset_edge:$(run)) apb_in_reset:apb_e4

# Release 1.7's synchronizer. Its hazard is the window in which the
# timed flop and a ready flop resolve the fall at different edges, which
# no simulation without delays can open. The bench sees only that the
# internal reset asserts at the first edge after the fall.
RESET_ENTRY_EXPECT_pending_sampled_twice := \
	$(foreach run,$(RESET_ENTRY_CORE_RUNS),reset_edge:$(run)) \
	$(foreach run,$(RESET_ENTRY_APB_RUNS),apb_reset_edge:$(run))

RESET_ENTRY_EXPECT_pready_not_pending := pready_low:apb_e3 apb_in_reset:apb_e3
RESET_ENTRY_CLEAN_pready_not_pending := lane0_ lane1_ both_ output_

reset-entry-bad: $(addprefix reset-entry-bad-,$(RESET_ENTRY_FAULTS))

reset-entry-bad-%:
	@test -n "$(RESET_ENTRY_EXPECT_$*)" || { echo "no RESET_ENTRY_EXPECT_$* for $*.patch"; exit 1; }
	rm -rf $(RESET_ENTRY_OUTPUT)/$*
	mkdir -p $(RESET_ENTRY_OUTPUT)/$*
	cp -r rtl $(RESET_ENTRY_OUTPUT)/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(RESET_ENTRY_OUTPUT)/$* < $(RESET_ENTRY_CASES)/$*.patch
	$(call reset_entry_run,$(RESET_ENTRY_OUTPUT)/$*,$(RESET_ENTRY_OUTPUT)/$*)
	@if [ "$$(grep -v '^- ' $(RESET_ENTRY_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed $*"; exit 1; \
	fi
	@for pair in $(RESET_ENTRY_EXPECT_$*); do \
		grep -q "^FAIL $${pair%%:*}: $${pair#*:}:" $(RESET_ENTRY_OUTPUT)/$*/run.log \
			|| { echo "MISSED: no FAIL line of $${pair%%:*} in run $${pair#*:} for $*"; exit 1; }; \
	done
	@for prefix in $(RESET_ENTRY_CLEAN_$*); do \
		! grep -E "^FAIL [a-z_]+: $$prefix" $(RESET_ENTRY_OUTPUT)/$*/run.log \
			|| { echo "MISSED: $* fails in a run $$prefix*, which it does not reach"; exit 1; }; \
	done
	@echo "reset entry: fails on $*.patch in $(sort $(foreach pair,$(RESET_ENTRY_EXPECT_$*),$(firstword $(subst :, ,$(pair))))) of $(words $(sort $(foreach pair,$(RESET_ENTRY_EXPECT_$*),$(lastword $(subst :, ,$(pair)))))) runs as intended; power-up runs failing: $$(grep -l -E '^FAIL' $(RESET_ENTRY_OUTPUT)/$*/power_up_*.log | wc -l) of $(words $(RESET_ENTRY_POWER_UP))"
