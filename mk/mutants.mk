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
	chroma-read-check chroma-read-check-bad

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

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

mutant-proofs: mutant-proof-credit-return mutant-proof-chroma-offset

mutant-proof-credit-return:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/credit_return.patch $(CREDIT_RETURN_HARNESS) \
		--tie test_mode scan_en --budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/credit_return

mutant-proof-chroma-offset:
	$(MUTANT_PROVE) --patch $(MUTANT_CASES)/chroma_offset.patch $(CHROMA_OFFSET_HARNESS) \
		--budget $(MUTANT_BUDGET) --output $(MUTANT_OUTPUT)/chroma_offset

# ----------------------------------------------------------------------
# Proofs on deliberate faults
# ----------------------------------------------------------------------

# Each must end in a counterexample. The second keeps the credit_return
# mutant but lets test_mode move, so that the reset pin reaches the
# logic directly and a reset of one edge becomes possible.
mutant-proofs-bad: mutant-proof-credit-return-bad mutant-proof-credit-return-test-mode \
	mutant-proof-chroma-offset-bad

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

# ----------------------------------------------------------------------
# Chroma read check
# ----------------------------------------------------------------------

# Every bench run with no chroma word read while its slot holds it
chroma-read-check:
	tb/run_chroma_read.sh $(MUTANT_OUTPUT)/chroma_read

# The prefetch mutant must fail the check in some run
chroma-read-check-bad:
	rm -rf $(MUTANT_OUTPUT)/prefetch
	mkdir -p $(MUTANT_OUTPUT)/prefetch
	cp -r rtl $(MUTANT_OUTPUT)/prefetch/rtl
	patch --fuzz=0 --batch -p1 -d $(MUTANT_OUTPUT)/prefetch < $(MUTANT_CASES)/prefetch.patch
	! tb/run_chroma_read.sh $(MUTANT_OUTPUT)/prefetch/check $(MUTANT_OUTPUT)/prefetch/rtl
	grep -q "read again" $(MUTANT_OUTPUT)/prefetch/check/run_*.log
	@echo "chroma read check: fails on $(MUTANT_CASES)/prefetch.patch as intended"
