# ----------------------------------------------------------------------
# mk/mutants.mk
# Proofs and checks of the surviving mutants
# ----------------------------------------------------------------------

MUTANT_OUTPUT := build/mutants
MUTANT_CASES  := tests/cases/mutants
MUTANT_PROVE  := python3 scripts/prove_mutant.py
MUTANT_BUDGET := 1500

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-credit-return mutant-proof-chroma-offset \
	mutant-proof-credit-return-bad mutant-proof-credit-return-test-mode mutant-proof-chroma-offset-bad \
	mutant-proof-busy-top-slot mutant-proof-busy-top-slot-y-free mutant-miter-busy-top-slot-y-free \
	chroma-read-check chroma-read-check-bad position-rules-check position-rules-check-bad

# ----------------------------------------------------------------------
# Harnesses
# ----------------------------------------------------------------------

# Core reset synchronizer, output stream and frame sequencer, in
# functional mode
CREDIT_RETURN_HARNESS := --harness $(MUTANT_CASES)/credit_return_cone.sv --top credit_return_cone \
	--sources rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/reset_synchronizer.sv rtl/frame_sequencer.sv \
	rtl/output_stream.sv

# Tile writer with its chroma data shown as the bank stores it
CHROMA_OFFSET_HARNESS := --harness $(MUTANT_CASES)/tile_writer_banks.sv --top tile_writer_banks \
	--sources rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/tile_writer.sv --tie scan_en

# Window reader with its positions held to the position rules, and the
# busy count of slot 0 as the busy_top_slot mutant keeps it
BUSY_TOP_SLOT_HARNESS := --harness $(MUTANT_CASES)/busy_top_slot_shadow.sv --top busy_top_slot_shadow \
	--sources rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/window_reader.sv tb/position_rules.sv \
	$(MUTANT_CASES)/window_reader_limits.sv

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

mutant-proofs: mutant-proof-credit-return mutant-proof-chroma-offset mutant-proof-busy-top-slot

mutant-proof-credit-return:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/credit_return.patch $(CREDIT_RETURN_HARNESS) \
		--tie test_mode scan_en --budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/credit_return

mutant-proof-chroma-offset:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/chroma_offset.patch $(CHROMA_OFFSET_HARNESS) \
		--budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/chroma_offset

# The busy_top_slot mutant changes only the next value of busy[0], so it is
# equal to the design when busy[0] never differs from the mutant's count
# where it is read. This is proved by induction over six cycles.
mutant-proof-busy-top-slot:
	python3 scripts/prove_property.py $(BUSY_TOP_SLOT_HARNESS) --tie scan_en y_step_free --depth 6 \
		--budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/busy_top_slot

# ----------------------------------------------------------------------
# Proofs on deliberate faults
# ----------------------------------------------------------------------

# Each must end in a counterexample. The second keeps the credit_return
# mutant but lets test_mode move, so that the reset pin reaches the
# logic directly and a reset of one edge becomes possible.
mutant-proofs-bad: mutant-proof-credit-return-bad mutant-proof-credit-return-test-mode \
	mutant-proof-chroma-offset-bad mutant-proof-busy-top-slot-y-free

mutant-proof-credit-return-bad:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/credit_return_bad.patch $(CREDIT_RETURN_HARNESS) \
		--tie test_mode scan_en --expect fail --budget $(MUTANT_BUDGET) \
		--output $(MUTANT_OUTPUT)/credit_return_bad

mutant-proof-credit-return-test-mode:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/credit_return.patch $(CREDIT_RETURN_HARNESS) \
		--tie scan_en --expect fail --budget $(MUTANT_BUDGET) \
		--output $(MUTANT_OUTPUT)/credit_return_test_mode

mutant-proof-chroma-offset-bad:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/chroma_offset_bad.patch $(CHROMA_OFFSET_HARNESS) \
		--expect fail --budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/chroma_offset_bad

# Without the y step limit a column pair can move two chroma rows, and the
# busy_top_slot mutant then issues a read into slot 0 a cycle early
mutant-proof-busy-top-slot-y-free:
	python3 scripts/prove_property.py $(BUSY_TOP_SLOT_HARNESS) --tie scan_en --depth 10 \
		--expect fail --budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/busy_top_slot_y_free

# The same case as a miter of the design and the mutant, whose
# counterexample shows a differing port. It takes 12 minutes and stays out
# of mutant-proofs-bad.
mutant-miter-busy-top-slot-y-free:
	python3 scripts/prove_property.py --harness $(MUTANT_CASES)/window_reader_limits.sv \
		--top window_reader_limits --sources rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/window_reader.sv \
		tb/position_rules.sv --mutant $(MUTANT_CASES)/busy_top_slot.patch --tie scan_en --depth 10 \
		--expect fail --budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/busy_top_slot_miter_y_free

# ----------------------------------------------------------------------
# Chroma read check
# ----------------------------------------------------------------------

# Every bench run with no chroma word read while its slot holds it. The
# check runs on the lane clocks, since the chroma bank's clock is gated
# by its accesses (tb/run_chroma_read.sh clocks it by the bank's pin).
chroma-read-check:
	tb/run_chroma_read_lane.sh $(MUTANT_OUTPUT)/chroma_read

# The prefetch mutant must fail the check in some run
chroma-read-check-bad:
	rm -rf $(MUTANT_OUTPUT)/prefetch
	mkdir -p $(MUTANT_OUTPUT)/prefetch
	cp -r rtl $(MUTANT_OUTPUT)/prefetch/rtl
	patch --fuzz=0 --batch -p1 -d $(MUTANT_OUTPUT)/prefetch < $(MUTANT_CASES)/prefetch.patch
	! tb/run_chroma_read_lane.sh $(MUTANT_OUTPUT)/prefetch/check $(MUTANT_OUTPUT)/prefetch/rtl
	grep -q "read again" $(MUTANT_OUTPUT)/prefetch/check/run_*.log
	@echo "chroma read check: fails on $(MUTANT_CASES)/prefetch.patch as intended"

# ----------------------------------------------------------------------
# Position rules
# ----------------------------------------------------------------------

# Every bench run with the positions at each window reader inside the rules
# that the busy_top_slot proof assumes
position-rules-check:
	tb/run_position_rules.sh $(MUTANT_OUTPUT)/position_rules

# Odd columns with their own chroma position must break a rule in some run
position-rules-check-bad:
	rm -rf $(MUTANT_OUTPUT)/position_rules_bad
	mkdir -p $(MUTANT_OUTPUT)/position_rules_bad
	cp -r rtl $(MUTANT_OUTPUT)/position_rules_bad/rtl
	patch --fuzz=0 --batch -p1 -d $(MUTANT_OUTPUT)/position_rules_bad < $(MUTANT_CASES)/position_rules_bad.patch
	! tb/run_position_rules.sh $(MUTANT_OUTPUT)/position_rules_bad/check $(MUTANT_OUTPUT)/position_rules_bad/rtl
	grep -q "breaks rules" $(MUTANT_OUTPUT)/position_rules_bad/check/run_*.log
	@echo "position rules: fail on $(MUTANT_CASES)/position_rules_bad.patch as intended"
