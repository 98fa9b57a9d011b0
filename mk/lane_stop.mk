# ----------------------------------------------------------------------
# mk/lane_stop.mk
# Lane stop and framing clear bench and its faults
# ----------------------------------------------------------------------

.PHONY: lane-stop lane-stop-bad lane-stop-miss

LANE_STOP_OUTPUT  := build/lane_stop
LANE_STOP_CASES   := tests/cases/lane_stop
LANE_STOP_THREADS := 4
LANE_STOP_SECONDS := 180
LANE_STOP_MODELS  := tb/models/$(SRAM_MACRO).sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
LANE_STOP_BENCH   := tb/apb_master.sv tb/port_checker.sv tb/lane_stop_tb.sv
LANE_STOP_CFLAGS  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. Leaves run.log, whose last
# line other than the simulator's own is the verdict.
define lane_stop_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(LANE_STOP_THREADS) \
		$(LANE_STOP_CFLAGS) \
		--Mdir $(2)/obj -o lane_stop_tb --top-module lane_stop_tb \
		$(addprefix $(1)/,$(RTL_FILES)) $(LANE_STOP_MODELS) $(LANE_STOP_BENCH) \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
	timeout $(LANE_STOP_SECONDS) $(2)/obj/lane_stop_tb > $(2)/run.log 2>&1 || true
	grep -v '^- ' $(2)/run.log | grep -E '^(FAIL|SUMMARY|BENCH|ERROR)' | tail -n 12
endef

lane-stop:
	$(call lane_stop_run,.,$(LANE_STOP_OUTPUT)/rtl)
	test "$$(grep -v '^- ' $(LANE_STOP_OUTPUT)/rtl/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch is applied to a copy of rtl/ and the bench must fail on it,
# with a FAIL line of the check named here
LANE_STOP_FAULTS := fifo_kept held_header_judged buffers_kept clear_wins_lane_1 clear_other_lane

LANE_STOP_CHECK_fifo_kept          := realign_bits
LANE_STOP_CHECK_held_header_judged := stop_discard
LANE_STOP_CHECK_buffers_kept       := realign_frame
LANE_STOP_CHECK_clear_wins_lane_1  := clear_lanes
LANE_STOP_CHECK_clear_other_lane   := clear_other

lane-stop-bad: $(addprefix lane-stop-bad-,$(LANE_STOP_FAULTS))

# $(1) fault name: a copy of rtl/ with the patch, and the bench run on it
define lane_stop_fault_run
	rm -rf $(LANE_STOP_OUTPUT)/$(1)
	mkdir -p $(LANE_STOP_OUTPUT)/$(1)
	cp -r rtl $(LANE_STOP_OUTPUT)/$(1)/rtl
	patch --fuzz=0 --batch -s -p1 -d $(LANE_STOP_OUTPUT)/$(1) < $(LANE_STOP_CASES)/$(1).patch
	$(call lane_stop_run,$(LANE_STOP_OUTPUT)/$(1),$(LANE_STOP_OUTPUT)/$(1))
endef

lane-stop-bad-%:
	$(call lane_stop_fault_run,$*)
	@if [ "$$(grep -v '^- ' $(LANE_STOP_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed $*"; exit 1; \
	fi
	@grep -q '^FAIL $(LANE_STOP_CHECK_$*):' $(LANE_STOP_OUTPUT)/$*/run.log \
		|| { echo "MISSED: no FAIL line of $(LANE_STOP_CHECK_$*) for $*"; exit 1; }
	@echo "lane stop: fails on $*.patch in $(LANE_STOP_CHECK_$*) as intended"

# Listed miss. With the clear winning over a same-cycle error in both
# lanes, every result at the ports is that of a correct register whose
# clear lands one core cycle later, and the specification gives no cycle
# for the clear. The target fails once the bench catches the fault, so
# that the list is kept up to date.
LANE_STOP_MISSES := clear_wins

lane-stop-miss: $(addprefix lane-stop-miss-,$(LANE_STOP_MISSES))

lane-stop-miss-%:
	$(call lane_stop_fault_run,$*)
	@test "$$(grep -v '^- ' $(LANE_STOP_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" \
		|| { echo "lane stop: the bench now fails on $*.patch, remove it from LANE_STOP_MISSES"; exit 1; }
	@echo "lane stop: listed miss, the bench passes on $*.patch"
