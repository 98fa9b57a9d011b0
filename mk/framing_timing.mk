# ----------------------------------------------------------------------
# mk/framing_timing.mk
# Framing error timing bench and its faults
# ----------------------------------------------------------------------

.PHONY: framing-timing framing-timing-bad

FRAMING_TIMING_OUTPUT  := build/framing_timing
FRAMING_TIMING_CASES   := tests/cases/framing_timing
FRAMING_TIMING_THREADS := 4
FRAMING_TIMING_SECONDS := 120
FRAMING_TIMING_MODELS  := tb/models/$(SRAM_MACRO).sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
FRAMING_TIMING_BENCH   := tb/apb_master.sv tb/framing_timing_tb.sv

# A run takes two seconds, so the C++ compile is left unoptimized
FRAMING_TIMING_CFLAGS  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. Leaves run.log, whose last
# line other than the simulator's own is the verdict.
define framing_timing_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(FRAMING_TIMING_THREADS) \
		$(FRAMING_TIMING_CFLAGS) \
		--Mdir $(2)/obj -o framing_timing_tb --top-module framing_timing_tb \
		$(addprefix $(1)/,$(RTL_FILES)) $(FRAMING_TIMING_MODELS) $(FRAMING_TIMING_BENCH) \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
	timeout $(FRAMING_TIMING_SECONDS) $(2)/obj/framing_timing_tb > $(2)/run.log 2>&1 || true
	grep -v '^- ' $(2)/run.log | grep -E '^(FAIL|SUMMARY|BENCH)' | tail -n 12
endef

framing-timing:
	$(call framing_timing_run,.,$(FRAMING_TIMING_OUTPUT)/rtl)
	test "$$(grep -v '^- ' $(FRAMING_TIMING_OUTPUT)/rtl/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch is applied to a copy of rtl/ and the bench must fail on it,
# with a FAIL line of the check named here
FRAMING_TIMING_FAULTS := set_delay_late set_delay_early gate_pulse_kept gate_error_lost gate_early_close \
	gate_clear_late gate_stop_late

FRAMING_TIMING_CHECK_set_delay_late   := set_delay
FRAMING_TIMING_CHECK_set_delay_early  := set_delay
FRAMING_TIMING_CHECK_gate_pulse_kept  := gate_clear
FRAMING_TIMING_CHECK_gate_error_lost  := gate_delay
FRAMING_TIMING_CHECK_gate_early_close := gate_clear
FRAMING_TIMING_CHECK_gate_clear_late  := gate_drop
FRAMING_TIMING_CHECK_gate_stop_late   := gate_status

framing-timing-bad: $(addprefix framing-timing-bad-,$(FRAMING_TIMING_FAULTS))

framing-timing-bad-%:
	rm -rf $(FRAMING_TIMING_OUTPUT)/$*
	mkdir -p $(FRAMING_TIMING_OUTPUT)/$*
	cp -r rtl $(FRAMING_TIMING_OUTPUT)/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(FRAMING_TIMING_OUTPUT)/$* < $(FRAMING_TIMING_CASES)/$*.patch
	$(call framing_timing_run,$(FRAMING_TIMING_OUTPUT)/$*,$(FRAMING_TIMING_OUTPUT)/$*)
	@if [ "$$(grep -v '^- ' $(FRAMING_TIMING_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed $*"; exit 1; \
	fi
	@grep -q '^FAIL $(FRAMING_TIMING_CHECK_$*):' $(FRAMING_TIMING_OUTPUT)/$*/run.log \
		|| { echo "MISSED: no FAIL line of $(FRAMING_TIMING_CHECK_$*) for $*"; exit 1; }
	@echo "framing timing: fails on $*.patch in $(FRAMING_TIMING_CHECK_$*) as intended"
