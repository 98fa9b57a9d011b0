# ----------------------------------------------------------------------
# mk/power.mk
# Sign-off power summed by cell class and unit
# ----------------------------------------------------------------------

.PHONY: power-split power-split-level power-split-bad

POWER_BY_CLASS := python3 scripts/power_by_class.py

# ======================================================================
# Split of the last sign-off run
# ======================================================================

# The power table of the product's last sign-off run, the netlist of the
# layout it judged, for the clock tree, and the macro power that sign-off
# adds to the table
POWER_TABLE        := $(SIGNOFF_OUTPUT)/power/instances.tsv
POWER_LIMITS       := signoff/$(PRODUCT).limits.toml
POWER_SPLIT_OUTPUT := build/power_split

# Every product, one after the other
power-split:
	status=0; \
	for product in $(PRODUCTS); do \
		$(MAKE) --no-print-directory PRODUCT=$$product power-split-level || status=1; \
	done; \
	exit $$status

power-split-level:
	mkdir -p $(POWER_SPLIT_OUTPUT)
	$(POWER_BY_CLASS) $(POWER_TABLE) --macro $(SRAM_MACRO) --limits $(POWER_LIMITS) --netlist $(SIGNOFF_DEF:.def=.v) \
		| tee $(POWER_SPLIT_OUTPUT)/$(PRODUCT).txt; test $${PIPESTATUS[0]} -eq 0

# ======================================================================
# Failure cases
# ======================================================================

# A small table with a cell of every class and the netlist of its tree.
# It must pass, so that each case differs from a passing input by its
# one fault. The tables hold the main line's SRAM macro, whatever the
# product.
POWER_CASES       := tests/cases/power_by_class
POWER_CASES_SPLIT := $(POWER_BY_CLASS) --macro $(SRAM_MACRO_zcr)

power-split-bad:
	mkdir -p $(BAD_OUTPUT)
	$(POWER_CASES_SPLIT) $(POWER_CASES)/good.tsv --netlist $(POWER_CASES)/good.v --clocks core_clk \
		> $(BAD_OUTPUT)/power_split_good.log 2>&1 \
		|| { grep -E '^(FAIL|RESULT)' $(BAD_OUTPUT)/power_split_good.log; echo "MISSED: the small table does not pass"; exit 1; }
	$(call expect_failure,power_split_absent,cannot read,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/absent.tsv)
	$(call expect_failure,power_split_truncated,ends inside a line,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/truncated.tsv)
	$(call expect_failure,power_split_short_line,line 4 has 5 fields,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/short_line.tsv)
	$(call expect_failure,power_split_non_numeric,switching_w of _000001_ is not a number,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/non_numeric.tsv)
	$(call expect_failure,power_split_nan,leakage_w of .* is not a number,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/nan_value.tsv)
	$(call expect_failure,power_split_total,is not the sum of its parts,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/total_mismatch.tsv)
	$(call expect_failure,power_split_repeated,repeats instance clkbuf_0_core_clk,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/repeated.tsv)
	$(call expect_failure,power_split_missing_column,has no column leakage_w,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/missing_column.tsv)
	$(call expect_failure,power_split_empty,has no instance,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/empty.tsv)
	$(call expect_failure,power_split_other_layout,name different cells,\
		$(POWER_CASES_SPLIT) $(POWER_CASES)/good.tsv --netlist $(POWER_CASES)/other_layout.v --clocks core_clk)
	$(call expect_failure,power_split_no_macro,no SRAM macro,\
		env -u SRAM_MACRO $(POWER_BY_CLASS) $(POWER_CASES)/good.tsv --netlist $(POWER_CASES)/good.v --clocks core_clk)
	$(call expect_failure,power_split_other_macro,neither a kit cell nor $(SRAM_MACRO_zcr_sram64),\
		$(POWER_BY_CLASS) --macro $(SRAM_MACRO_zcr_sram64) $(POWER_CASES)/good.tsv --netlist $(POWER_CASES)/good.v --clocks core_clk)
