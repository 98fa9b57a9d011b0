# ----------------------------------------------------------------------
# mk/radial_lsb.mk
# Chroma r2n step run on the bench, and its faults
# ----------------------------------------------------------------------

.PHONY: radial-lsb radial-lsb-bad

RADIAL_LSB_OUTPUT  := build/radial_lsb
RADIAL_LSB_CASES   := tests/cases/mutants
RADIAL_LSB_THREADS := 4
RADIAL_LSB_SECONDS := 120
RADIAL_LSB_ARGS    := +test=radial_lsb +seed=13 +cases=tests/cases

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. The bench's file list
# and clock period come from its own script. The run is not in the
# design description's list, so its vectors are read from the top folder
# of tests/cases. Leaves run.log, whose last line other than the
# simulator's own is the verdict.
define radial_lsb_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	BENCH_OUT=$(2) tb/run_bench.sh --files
	sed -i 's|^rtl/|$(1)/rtl/|' $(2)/files.f
	verilator --binary --timing -Wno-fatal -j $(RADIAL_LSB_THREADS) --Mdir $(2)/obj -o zcr_tb \
		--top-module zcr_tb -f $(2)/files.f \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
	period=$$(grep -m 1 -o '+period_ns=[0-9.]*' $(2)/runs.txt) || { echo "no clock period in $(2)/runs.txt"; exit 1; }; \
	timeout $(RADIAL_LSB_SECONDS) $(2)/obj/zcr_tb $(RADIAL_LSB_ARGS) $$period > $(2)/run.log 2>&1 || true
	grep -v '^- ' $(2)/run.log | grep -E '^(FAIL|ERROR|BENCH)' | tail -n 12
endef

radial-lsb:
	$(call radial_lsb_run,.,$(RADIAL_LSB_OUTPUT)/rtl)
	test "$$(grep -v '^- ' $(RADIAL_LSB_OUTPUT)/rtl/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch makes a lane hold its chroma r2n with bit 0 set. The bench
# must fail on output beats alone, and each beat that differs must be the
# Cr sample of a column pair (odd column, even row of a 48x24 tile) with
# its luma and flags as expected, in a frame that shows the lane alone.
# The bench stops after its first ten errors.
RADIAL_LSB_FAULTS := r2n_held_lsb_stuck r2n_held_lsb_stuck_lane_0

RADIAL_LSB_FRAMES_r2n_held_lsb_stuck        := 0 1
RADIAL_LSB_FRAMES_r2n_held_lsb_stuck_lane_0 := 2 3

RADIAL_LSB_BEAT := sed -E 's/^ERROR output beat [0-9]+ \(frame ([0-9]+) beat ([0-9]+)\).*expected tdata ([0-9a-f]{8}) tlast (.) tuser (.), got tdata ([0-9a-f]{8}) tlast (.) tuser (.)$$/\1 \2 \3 \4 \5 \6 \7 \8/'

radial-lsb-bad: $(addprefix radial-lsb-bad-,$(RADIAL_LSB_FAULTS))

radial-lsb-bad-%:
	@test -n "$(RADIAL_LSB_FRAMES_$*)" || { echo "no RADIAL_LSB_FRAMES_$* for $*.patch"; exit 1; }
	rm -rf $(RADIAL_LSB_OUTPUT)/$*
	mkdir -p $(RADIAL_LSB_OUTPUT)/$*
	cp -r rtl $(RADIAL_LSB_OUTPUT)/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(RADIAL_LSB_OUTPUT)/$* < $(RADIAL_LSB_CASES)/$*.patch
	$(call radial_lsb_run,$(RADIAL_LSB_OUTPUT)/$*,$(RADIAL_LSB_OUTPUT)/$*)
	@if [ "$$(grep -v '^- ' $(RADIAL_LSB_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed $*.patch"; exit 1; \
	fi
	@grep -q '^SUMMARY errors: bench 0, output [1-9][0-9]*, APB 0, port rules 0$$' $(RADIAL_LSB_OUTPUT)/$*/run.log \
		|| { echo "MISSED: $*.patch did not fail on output beats alone"; exit 1; }
	@grep '^ERROR output beat' $(RADIAL_LSB_OUTPUT)/$*/run.log | $(RADIAL_LSB_BEAT) | \
	while read -r frame beat expected expected_last expected_user got got_last got_user; do \
		case " $(RADIAL_LSB_FRAMES_$*) " in \
			*" $$frame "*) ;; \
			*) echo "MISSED: frame $$frame beat $$beat differs, outside frames $(RADIAL_LSB_FRAMES_$*)"; exit 1 ;; \
		esac; \
		if [ $$((beat % 2)) -ne 1 ] || [ $$((beat % 1152 / 48 % 2)) -ne 0 ] \
			|| [ $$((0x$$expected & 0xffff)) -ne $$((0x$$got & 0xffff)) ] \
			|| [ "$$expected_last$$expected_user" != "$$got_last$$got_user" ]; then \
			echo "MISSED: frame $$frame beat $$beat is not a Cr sample alone"; exit 1; \
		fi; \
	done
	@echo "radial lsb: fails on $*.patch in $$(grep -c '^ERROR output beat' $(RADIAL_LSB_OUTPUT)/$*/run.log) Cr samples of frames $(RADIAL_LSB_FRAMES_$*) as intended"
