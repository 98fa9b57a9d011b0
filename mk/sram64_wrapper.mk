# ----------------------------------------------------------------------
# mk/sram64_wrapper.mk
# Sign-off bench on a faulty 256x64 bank wrapper
# ----------------------------------------------------------------------

.PHONY: sram64-wrapper-bad

SRAM64_WRAPPER_OUTPUT  := build/sram64_wrapper_bad
SRAM64_WRAPPER_CASE    := tests/cases/sram64_wrapper/write_halves_swapped.patch
SRAM64_WRAPPER_RTL     := rtl/sram64/sram_256x128.sv
SRAM64_WRAPPER_DESIGN  := $(DESIGN_JSON_zcr_sram64)
SRAM64_WRAPPER_BANKS   := signoff/zcr_banks_256x64.toml
SRAM64_WRAPPER_CONFIG  := signoff/zcr_sram64.toml
SRAM64_WRAPPER_TRIAL   := $(SRAM64_WRAPPER_OUTPUT)/zcr_sram64_wrapper_bad.toml
SRAM64_WRAPPER_RUN     := $(SRAM64_WRAPPER_OUTPUT)/run
SRAM64_WRAPPER_THREADS := 4

# $(1) committed file, $(2) written copy, $(3) what the copy changes.
# The copy must differ from the file in exactly one line.
define sram64_wrapper_one_line
	test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
		|| { echo "FAIL sram64-wrapper-bad: $(2) does not differ from $(1) in $(3) alone"; exit 1; }
endef

# The derivative's description names the faulty wrapper, and its
# sign-off configuration includes a bank file that names that
# description, since an included design key cannot be overridden. The
# bench check alone must fail, with the description found true of the
# sources.
sram64-wrapper-bad:
	rm -rf $(SRAM64_WRAPPER_OUTPUT)
	mkdir -p $(SRAM64_WRAPPER_OUTPUT)/$(dir $(SRAM64_WRAPPER_RTL))
	cp $(SRAM64_WRAPPER_RTL) $(SRAM64_WRAPPER_OUTPUT)/$(SRAM64_WRAPPER_RTL)
	patch --fuzz=0 --batch -s -p1 -d $(SRAM64_WRAPPER_OUTPUT) < $(SRAM64_WRAPPER_CASE)

	sed -e 's|"$(SRAM64_WRAPPER_RTL)"|"$(SRAM64_WRAPPER_OUTPUT)/$(SRAM64_WRAPPER_RTL)"|' \
		$(SRAM64_WRAPPER_DESIGN) > $(SRAM64_WRAPPER_OUTPUT)/design.json
	$(call sram64_wrapper_one_line,$(SRAM64_WRAPPER_DESIGN),$(SRAM64_WRAPPER_OUTPUT)/design.json,the wrapper)
	sed -e 's|^design = "$(SRAM64_WRAPPER_DESIGN)"$$|design = "$(SRAM64_WRAPPER_OUTPUT)/design.json"|' \
		$(SRAM64_WRAPPER_BANKS) > $(SRAM64_WRAPPER_OUTPUT)/banks.toml
	$(call sram64_wrapper_one_line,$(SRAM64_WRAPPER_BANKS),$(SRAM64_WRAPPER_OUTPUT)/banks.toml,the design key)
	sed -e 's|"$(SRAM64_WRAPPER_BANKS)"|"$(SRAM64_WRAPPER_OUTPUT)/banks.toml"|' \
		$(SRAM64_WRAPPER_CONFIG) > $(SRAM64_WRAPPER_TRIAL)
	$(call sram64_wrapper_one_line,$(SRAM64_WRAPPER_CONFIG),$(SRAM64_WRAPPER_TRIAL),the bank file)

	@start=$$(date +%s); \
	signoff run $(SRAM64_WRAPPER_TRIAL) --only design,bench --out $(SRAM64_WRAPPER_RUN) -j $(SRAM64_WRAPPER_THREADS) \
		> $(SRAM64_WRAPPER_OUTPUT)/signoff.log 2>&1; \
	echo $$? > $(SRAM64_WRAPPER_OUTPUT)/signoff_exit_code.txt; \
	echo "sram64 wrapper: sign-off ran in $$(( $$(date +%s) - start )) s, exit code $$(cat $(SRAM64_WRAPPER_OUTPUT)/signoff_exit_code.txt)"
	@tail -n 1 $(SRAM64_WRAPPER_OUTPUT)/signoff.log
	@[ "$$(cat $(SRAM64_WRAPPER_OUTPUT)/signoff_exit_code.txt)" = 1 ] \
		&& [ "$$(tail -n 1 $(SRAM64_WRAPPER_OUTPUT)/signoff.log | cut -d ' ' -f 1,2)" = "SIGNOFF FAIL" ] \
		|| { echo "MISSED: sign-off did not end in SIGNOFF FAIL on the faulty wrapper"; exit 1; }
	@python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		print(" ".join("%s %s" % (name, checks[name]["status"]) for name in ("design", "bench")))' \
		$(SRAM64_WRAPPER_RUN)/report.json > $(SRAM64_WRAPPER_OUTPUT)/checks.txt \
		|| { echo "MISSED: no design and bench verdicts in $(SRAM64_WRAPPER_RUN)/report.json"; exit 1; }
	@[ "$$(cat $(SRAM64_WRAPPER_OUTPUT)/checks.txt)" = "design pass bench fail" ] \
		|| { echo "MISSED: the verdicts are $$(cat $(SRAM64_WRAPPER_OUTPUT)/checks.txt), not design pass bench fail"; exit 1; }
	@echo "sram64 wrapper: the bench fails on write_halves_swapped as intended"
