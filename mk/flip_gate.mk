# ----------------------------------------------------------------------
# mk/flip_gate.mk
# Flip gating bench with a held handoff, and its faults
# ----------------------------------------------------------------------

.PHONY: flip-gate flip-gate-bad

FLIP_GATE_OUTPUT  := build/flip_gate$(PRODUCT_SUFFIX)
FLIP_GATE_CASES   := tests/cases/flip_gate
FLIP_GATE_THREADS := 4
FLIP_GATE_SECONDS := 180
FLIP_GATE_MODELS  := tb/models/$(SRAM_MACRO).sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
FLIP_GATE_BENCH   := tb/apb_master.sv tb/port_checker.sv tb/flip_gate_tb.sv
FLIP_GATE_CFLAGS  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# $(1) folder holding rtl/, $(2) output folder. Leaves run.log, whose last
# line other than the simulator's own is the verdict.
define flip_gate_run
	rm -rf $(2)/obj
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(FLIP_GATE_THREADS) \
		$(FLIP_GATE_CFLAGS) \
		--Mdir $(2)/obj -o flip_gate_tb --top-module flip_gate_tb \
		$(addprefix $(1)/,$(RTL_FILES)) $(FLIP_GATE_MODELS) $(FLIP_GATE_BENCH) \
		> $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
	timeout $(FLIP_GATE_SECONDS) $(2)/obj/flip_gate_tb > $(2)/run.log 2>&1 || true
	grep -v '^- ' $(2)/run.log | grep -E '^(FAIL|SUMMARY|BENCH|ERROR)' | tail -n 12
endef

flip-gate:
	$(call flip_gate_run,.,$(FLIP_GATE_OUTPUT)/rtl)
	test "$$(grep -v '^- ' $(FLIP_GATE_OUTPUT)/rtl/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each patch is applied to a copy of rtl/ and the bench must fail on it
# with a FAIL line of every CHECK:RUN pair named here. Runs are named
# by case (a, b), commit and the handoff's cycle after frame_start.
FLIP_GATE_FAULTS := held_handoff_kept late_handoff_kept buffers_kept

FLIP_GATE_EXPECT_held_handoff_kept := \
	lane_status:sweep \
	gate_ready:a_d1 gate_ready:a_d2 gate_ready:a_d3 \
	realign_output:a_d1 realign_output:a_d2 realign_output:a_d3 \
	realign_output:a_commit_d1 realign_output:a_commit_d20 \
	realign_output:b_d1 realign_output:b_d2 realign_output:b_d3 \
	realign_output:b_commit_d1 realign_output:b_commit_d20

FLIP_GATE_EXPECT_late_handoff_kept := \
	lane_status:sweep \
	gate_ready:a_d1 gate_ready:a_d2 \
	realign_output:a_d1 realign_output:a_d2 \
	realign_output:a_commit_d1 realign_output:a_commit_d20 \
	realign_output:b_d1 realign_output:b_commit_d20

# The stale tile stays in the buffer that the read pointer names next
# only after an even count of earlier tiles, so the lead1 runs pass
FLIP_GATE_EXPECT_buffers_kept := \
	realign_output:b_d1 realign_output:b_d2 realign_output:b_d3 \
	realign_output:b_commit_d1 realign_output:b_commit_d20

flip-gate-bad: $(addprefix flip-gate-bad-,$(FLIP_GATE_FAULTS))

flip-gate-bad-%:
	@test -n "$(FLIP_GATE_EXPECT_$*)" || { echo "no FLIP_GATE_EXPECT_$* for $*.patch"; exit 1; }
	rm -rf $(FLIP_GATE_OUTPUT)/$*
	mkdir -p $(FLIP_GATE_OUTPUT)/$*
	cp -r rtl $(FLIP_GATE_OUTPUT)/$*/rtl
	patch --fuzz=0 --batch -s -p1 -d $(FLIP_GATE_OUTPUT)/$* < $(FLIP_GATE_CASES)/$*.patch
	$(call flip_gate_run,$(FLIP_GATE_OUTPUT)/$*,$(FLIP_GATE_OUTPUT)/$*)
	@if [ "$$(grep -v '^- ' $(FLIP_GATE_OUTPUT)/$*/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "MISSED: the bench passed $*"; exit 1; \
	fi
	@for pair in $(FLIP_GATE_EXPECT_$*); do \
		grep -q "^FAIL $${pair%%:*}: $${pair#*:}:" $(FLIP_GATE_OUTPUT)/$*/run.log \
			|| { echo "MISSED: no FAIL line of $${pair%%:*} in run $${pair#*:} for $*"; exit 1; }; \
	done
	@echo "flip gate: fails on $*.patch in $(sort $(foreach pair,$(FLIP_GATE_EXPECT_$*),$(firstword $(subst :, ,$(pair))))) as intended"
