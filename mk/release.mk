# ----------------------------------------------------------------------
# mk/release.mk
# Clean build, sign-off and checked hand-off views
# ----------------------------------------------------------------------

.PHONY: release

RELEASE_OUTPUT := build/release
RELEASE_TIMES  := $(RELEASE_OUTPUT)/times.txt

# Parts in order; the first that fails stops the release
RELEASE_PARTS := signoff handoff handoff-check handoff-check-bad

# The sign-off part builds the layout from the sources, runs the whole
# sign-off command at the release bars (nothing may be open) and the own
# checks, and fails outside the pending list. The views are then written
# afresh from that layout, so that no view of an earlier layout survives,
# and checked. Each part's time and verdict go to the times file.
release:
	@mkdir -p $(RELEASE_OUTPUT); \
	: > $(RELEASE_TIMES); \
	start=$$(date +%s); \
	for part in $(RELEASE_PARTS); do \
		begin=$$(date +%s); \
		jobs=$(HANDOFF_JOBS); \
		if [ $$part = signoff ]; then \
			jobs=1; \
		fi; \
		if [ $$part = handoff ]; then \
			rm -rf $(HANDOFF_OUTPUT); \
		fi; \
		flags=""; \
		if [ $$part = signoff ]; then \
			flags="SIGNOFF_FLAGS=--release"; \
		fi; \
		if $(MAKE) --no-print-directory -j$$jobs $$part $$flags; then \
			verdict=PASS; \
		else \
			verdict=FAIL; \
		fi; \
		printf 'release: %s %-18s %5d s\n' $$verdict $$part $$(( $$(date +%s) - begin )) | tee -a $(RELEASE_TIMES); \
		if [ $$verdict = FAIL ]; then \
			echo "release: FAIL at $$part" | tee -a $(RELEASE_TIMES); \
			exit 1; \
		fi; \
	done; \
	echo "release: PASS in $$(( ($$(date +%s) - start) / 60 )) min, views in $(HANDOFF_OUTPUT)" | tee -a $(RELEASE_TIMES)
