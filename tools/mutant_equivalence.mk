# ----------------------------------------------------------------------
# tools/mutant_equivalence.mk
# eqcheck on the RTL against each surviving mutant
# ----------------------------------------------------------------------
#
# Included by the root Makefile after tools/flow.mk and mk/mutants.mk,
# whose harnesses and variables it reads. The open proofs of
# mk/mutants.mk stand in for these jobs, which end without an answer.

MUTANT_EQUIVALENCE_OUTPUT  := build/mutants/equivalence
MUTANT_EQUIVALENCE_THREADS := 4
MUTANT_EQUIVALENCE_WALL_S  := 600

comma := ,

.PHONY: mutant-equivalence mutant-equivalence-credit-return mutant-equivalence-chroma-offset

mutant-equivalence: mutant-equivalence-credit-return mutant-equivalence-chroma-offset

# ----------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------

# $(1) name, $(2) patch, $(3) top, $(4) sources and harness, $(5) reset,
# $(6) reset ticks, $(7) clock, $(8) constants. The golden is gatesyn's
# word-level reference; eqcheck reads word cells in the golden alone,
# so the mutant's reference is mapped to Yosys gate cells, with its
# don't-care bits at 0. Only exit 0 passes: 1 is a difference, 2 no
# answer within the budget.
define mutant_equivalence
	rm -rf $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)
	mkdir -p $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/inputs
	for side in golden mutant; do \
		for file in $(4); do \
			mkdir -p $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/$$side/$$(dirname $$file); \
			cp $$file $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/$$side/$$file; \
		done; \
	done
	patch --fuzz=0 --batch -p1 -d $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/mutant < $(2) > /dev/null
	libraries="$$(realpath $(call flow_variable,SLOW_LIB_FILES))" && test -n "$$libraries" \
		&& echo "$$libraries" > $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/libraries.txt
	cd "$$(realpath $(MUTANT_EQUIVALENCE_OUTPUT)/$(1))" && for side in golden mutant; do \
		$(SYNTH_EXE) ref --top $(3) $$(sed 's/^/--lib /' libraries.txt) \
			--threads $(MUTANT_EQUIVALENCE_THREADS) --findings $$side.findings \
			-o inputs/$$side.ref.v $(addprefix $$side/,$(4)) > $$side.ref.log 2>&1 \
			|| { tail -n 20 $$side.ref.log; exit 1; }; \
	done
	mv $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/inputs/golden.ref.v $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/inputs/golden.v
	rm -f $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/inputs/*.boxes
	cd $(MUTANT_EQUIVALENCE_OUTPUT)/$(1) && yosys -q -l gates.log \
		-p 'read_verilog -sv -icells inputs/mutant.ref.v; hierarchy -top $(3); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr inputs/mutant.v' \
		> /dev/null
	rm $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/inputs/mutant.ref.v*
	sed -e '/^#/d' \
		-e 's|@TOP@|$(3)|' \
		-e "s|@LIBERTY_FILES@|$$(paste -s -d, $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/libraries.txt | sed 's/,/, /g')|" \
		-e 's|@RESET@|$(5)|' \
		-e 's|@RESET_CYCLES@|$(6)|' \
		-e 's|@CLOCK@|$(7)|' \
		-e 's|@CONSTANTS@|$(8)|' \
		-e 's|@THREADS@|$(MUTANT_EQUIVALENCE_THREADS)|' \
		-e 's|@WALL_SECONDS@|$(MUTANT_EQUIVALENCE_WALL_S)|' \
		tools/mutant_equivalence_job.yaml > $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/job.yaml
	cd "$$(realpath $(MUTANT_EQUIVALENCE_OUTPUT)/$(1))" \
		&& { start=$$(date +%s); eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; \
		     echo $$(( $$(date +%s) - start )) > seconds; }
	grep -h "Verdict" $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/eqcheck.out | sed 's/^.*\] //' | cut -c1-200
	echo "mutant equivalence $(1): exit $$(cat $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/exit_status) in $$(cat $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/seconds) s"
	test "$$(cat $(MUTANT_EQUIVALENCE_OUTPUT)/$(1)/exit_status)" -eq 0
endef

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

mutant-equivalence-credit-return:
	$(call mutant_equivalence,credit_return,$(MUTANT_CASES)/credit_return.patch,credit_return_cone,rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/reset_synchronizer.sv rtl/frame_sequencer.sv rtl/output_stream.sv $(MUTANT_CASES)/credit_return_cone.sv,core_rst_n: 0,4,core_clk,scan_en: 0$(comma) test_mode: 0)

mutant-equivalence-chroma-offset:
	$(call mutant_equivalence,chroma_offset,$(MUTANT_CASES)/chroma_offset.patch,tile_writer_banks,rtl/zcr_pkg.sv rtl/clock_gate.sv rtl/tile_writer.sv $(MUTANT_CASES)/tile_writer_banks.sv,rst: 1,2,clk,scan_en: 0)
