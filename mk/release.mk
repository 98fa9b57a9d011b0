# ----------------------------------------------------------------------
# mk/release.mk
# Clean build, sign-off and checked hand-off views of every product
# ----------------------------------------------------------------------

.PHONY: release

RELEASE_OUTPUT := build/release
RELEASE_TIMES  := $(RELEASE_OUTPUT)/times.txt

# Simple expansion keeps make -n from running the parts
RELEASE_MAKE := $(MAKE) --no-print-directory

# Steps in order, each as PART:PRODUCTS, where products joined by '+'
# run side by side; the first step that fails stops the release. Sign-off
# runs one product at a time, the main line first, since the derivative
# on 256x64 SRAMs holds its pins to the main line's signed-off layout.
RELEASE_STEPS := \
	signoff-level:zcr \
	signoff-level:zcr_compact \
	signoff-level:zcr_sram64 \
	handoff:zcr+zcr_compact+zcr_sram64 \
	handoff-check:zcr+zcr_compact+zcr_sram64 \
	handoff-check-bad:zcr+zcr_compact+zcr_sram64

# The sign-off part builds the product's layout from the sources, runs
# the whole sign-off command at the release bars (nothing may be open)
# and the own checks, and fails outside the pending list. The views are
# then written afresh from that layout, so that no view of an earlier
# layout survives, and checked. Each part's time and verdict go to the
# times file, with the end of its log where it fails.
release:
	@mkdir -p $(RELEASE_OUTPUT); \
	: > $(RELEASE_TIMES); \
	start=$$(date +%s); \
	folders=""; \
	for step in $(RELEASE_STEPS); do \
		part=$${step%%:*}; \
		products=$${step#*:}; \
		begin=$$(date +%s); \
		jobs=$(HANDOFF_JOBS); \
		flags=""; \
		if [ $$part = signoff-level ]; then \
			jobs=1; \
			flags="SIGNOFF_FLAGS=--release"; \
		fi; \
		pids=""; \
		for product in $${products//+/ }; do \
			if [ $$part = handoff ]; then \
				folder=$$($(RELEASE_MAKE) -s PRODUCT=$$product release-handoff-folder); \
				rm -rf $$folder; \
				folders="$$folders$${folders:+, }$$folder"; \
			fi; \
			log=$(RELEASE_OUTPUT)/$${part}_$$product.log; \
			$(RELEASE_MAKE) -j$$jobs PRODUCT=$$product $$part $$flags > $$log 2>&1 & \
			pids="$$pids $$!:$$product"; \
		done; \
		verdict=PASS; \
		for entry in $$pids; do \
			if ! wait $${entry%%:*}; then \
				verdict=FAIL; \
				tail -n 30 $(RELEASE_OUTPUT)/$${part}_$${entry#*:}.log; \
			fi; \
		done; \
		printf 'release: %s %-18s %-27s %5d s\n' $$verdict $$part $${products//+/,} $$(( $$(date +%s) - begin )) \
			| tee -a $(RELEASE_TIMES); \
		if [ $$verdict = FAIL ]; then \
			echo "release: FAIL at $$part ($$products)" | tee -a $(RELEASE_TIMES); \
			exit 1; \
		fi; \
	done; \
	echo "release: PASS in $$(( ($$(date +%s) - start) / 60 )) min, views in $$folders" \
		| tee -a $(RELEASE_TIMES)

# The product's hand-off folder, which the release empties first
.PHONY: release-handoff-folder
release-handoff-folder:
	@echo $(HANDOFF_OUTPUT)
