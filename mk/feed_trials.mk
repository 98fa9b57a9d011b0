# ----------------------------------------------------------------------
# mk/feed_trials.mk
# Static drop of each product on partial feeds
# ----------------------------------------------------------------------

.PHONY: feed-trials feed-trials-table feed-trials-bad

# ======================================================================
# Trials
# ======================================================================

# Each trial feeds the product at the strap ends of two edges alone.
# The sign-off configuration of a trial (signoff/trials) is the
# product's with the feed points that power_sources.py writes for those
# edges from the layout in the build. The trials build nothing.
FEED_TRIAL_OUTPUT  := build/feed_trials
FEED_TRIAL_SOURCES := $(FEED_TRIAL_OUTPUT)/sources
FEED_TRIALS        := ns we
FEED_TRIAL_JOBS    := 8

FEED_EDGES_ns := north,south
FEED_EDGES_we := west,east
FEED_LABEL_ns := north and south
FEED_LABEL_we := west and east

feed_trial_name    = $(PRODUCT)_feed_$(1)
feed_trial_config  = signoff/trials/$(call feed_trial_name,$(1)).toml
feed_trial_sources = $(FEED_TRIAL_SOURCES)/$(call feed_trial_name,$(1)).toml
feed_trial_run     = $(FEED_TRIAL_OUTPUT)/$(call feed_trial_name,$(1))

# With --only ir the run computes the workload's power but neither
# judges nor reports it, so the power check is named too. A drop over
# the limit ends the run with exit 1, which is a result of the trial, so
# the exit code is kept for the table and the next trial starts. The
# stale report is removed first, so that a run that writes none leaves
# no report to be read. One trial runs at a time.
define feed_trial
	python3 scripts/power_sources.py $(SIGNOFF_DEF) $(call feed_trial_sources,$(1)) --edges $(FEED_EDGES_$(1))
	python3 scripts/feed_trials.py config $(call feed_trial_config,$(1)) $(SIGNOFF_CONFIG) \
		$(POWER_SOURCES) $(call feed_trial_sources,$(1))
	rm -f $(call feed_trial_run,$(1))/report.json $(call feed_trial_run,$(1)).exit $(call feed_trial_run,$(1)).time
	/usr/bin/time -v -o $(call feed_trial_run,$(1)).time \
		signoff run $(call feed_trial_config,$(1)) --only power,ir --out $(call feed_trial_run,$(1)) -j $(FEED_TRIAL_JOBS) \
		2>&1 | tee $(call feed_trial_run,$(1)).log; \
		echo $${PIPESTATUS[0]} > $(call feed_trial_run,$(1)).exit

endef

feed-trials:
	mkdir -p $(FEED_TRIAL_SOURCES)
	$(foreach feed,$(FEED_TRIALS),$(call feed_trial,$(feed)))
	$(MAKE) --no-print-directory feed-trials-table

# The four-edge row is the product's last sign-off run, which may judge
# another layout than the trials: the table then says so.
feed-trials-table:
	python3 scripts/feed_trials.py table --product $(PRODUCT) --out $(FEED_TRIAL_OUTPUT)/$(PRODUCT).txt \
		--signoff "all four edges" $(SIGNOFF_OUTPUT) $(POWER_SOURCES) \
		$(foreach feed,$(FEED_TRIALS),--trial "$(FEED_LABEL_$(feed))" $(call feed_trial_run,$(feed)) $(call feed_trial_sources,$(feed)))

# ======================================================================
# Failure cases
# ======================================================================

FEED_TRIAL_CASES := tests/cases/feed_trials
FEED_BAD_EDGES   := north,top

# $(1) run folder of the case
feed_trial_case = python3 scripts/feed_trials.py table --product case --out $(FEED_TRIAL_OUTPUT)/bad/$(1).txt \
	--trial case $(FEED_TRIAL_CASES)/$(1) $(FEED_TRIAL_CASES)/sources.toml

feed-trials-bad: BAD_OUTPUT := $(FEED_TRIAL_OUTPUT)/bad
feed-trials-bad:
	mkdir -p $(BAD_OUTPUT)
	$(call feed_trial_case,good) > $(BAD_OUTPUT)/good.log 2>&1 \
		|| { grep '^FAIL' $(BAD_OUTPUT)/good.log; echo "MISSED: the good case does not pass"; exit 1; }
	$(call expect_failure,feed_trials_truncated,cannot read,$(call feed_trial_case,truncated))
	$(call expect_failure,feed_trials_no_vss,no item drop/VSS,$(call feed_trial_case,no_vss))
	$(call expect_failure,feed_trials_no_power,the power check is missing,$(call feed_trial_case,no_power))
	$(call expect_failure,feed_trials_ir_not_run,the ir check is n/a,$(call feed_trial_case,ir_not_run))
	$(call expect_failure,feed_trials_points,fed VDD at 206 points,$(call feed_trial_case,all_points))
	$(call expect_failure,feed_trials_exit,exit 2,$(call feed_trial_case,config_error))
	$(call expect_failure,feed_trials_config,differs from signoff/zcr.toml in files,\
		python3 scripts/feed_trials.py config $(FEED_TRIAL_CASES)/other_layout.toml signoff/zcr.toml \
		signoff/zcr_power_sources.toml build/feed_trials/sources/zcr_feed_ns.toml)
	$(call expect_failure,feed_trials_edges,give each of,\
		python3 scripts/power_sources.py $(SIGNOFF_DEF) $(BAD_OUTPUT)/edges.toml --edges $(FEED_BAD_EDGES))

# ======================================================================
# Drop of the 256x64 derivative's bank columns
# ======================================================================

# The main line's layout with twice the macro allowance in its bank
# columns, for plan section 18.6. The limits are the main line's with
# that one value changed, written here and never committed.
DROP_TRIAL_LIMITS := $(FEED_TRIAL_SOURCES)/zcr_macro_6mw.limits.toml
DROP_TRIAL_RUN    := $(FEED_TRIAL_OUTPUT)/zcr_sram64_drop

.PHONY: drop-trial
drop-trial:
	mkdir -p $(FEED_TRIAL_SOURCES)
	sed 's/^macro_mw = { fakeram_256x128 = 3.0 }$$/macro_mw = { fakeram_256x128 = 6.0 }/' signoff/zcr.limits.toml > $(DROP_TRIAL_LIMITS)
	grep -q '^macro_mw = { fakeram_256x128 = 6.0 }$$' $(DROP_TRIAL_LIMITS) \
		|| { echo "FAIL drop-trial: the main line's limits hold no macro allowance of 3.0 mW"; exit 1; }
	test $$(diff signoff/zcr.limits.toml $(DROP_TRIAL_LIMITS) | grep -c '^[<>]') -eq 2 \
		|| { echo "FAIL drop-trial: the trial's limits differ in more than the macro allowance"; exit 1; }
	rm -f $(DROP_TRIAL_RUN)/report.json
	signoff run signoff/trials/zcr_sram64_drop.toml --only power,ir --out $(DROP_TRIAL_RUN) -j $(FEED_TRIAL_JOBS)
