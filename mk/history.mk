# ----------------------------------------------------------------------
# mk/history.mk
# Earlier releases rebuilt from their commits
# ----------------------------------------------------------------------

HISTORY_OUTPUT := build/history

# ======================================================================
# Releases
# ======================================================================

# Each release gives its commit and then one entry for each product: the
# target that writes the product's final DEF at that commit, the leading
# digits of that DEF's md5 digest, and the DEF. Variables of the target's
# make call follow the target after commas.
#               commit                                    target                   digest    final DEF
HISTORY_1.0 := e2f4b9da4026c5b255e1ccdf43131350bae6dc54  gds                      53898e2a  build/flow/results/asap7/zcr/base/6_final.def
HISTORY_1.1 := 980fcde2240365d9c28f55acb3449b78a1d1ebe6  eco-layout               bff4ddda  build/eco/flow/results/asap7/zcr/base/8_framing.def
HISTORY_1.2 := 2a171f670cb891ea0cec3b1115c5f97dd744ccc4  eco                      12da6106  build/flow/results/asap7/zcr/base/7_eco.def
HISTORY_1.3 := 88580387a1494dc41450eb8b7168833670477e2e  eco                      12da6106  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  417375b2  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
HISTORY_1.4 := 7a716461d24776921f11b1b45c89c908d4c6eb41  eco                      b31fb2ad  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  7b9d832d  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def
HISTORY_1.5 := 7490e77e60c3cf3c1da71d2a122090f8b687e16b  eco                      b31fb2ad  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  7b9d832d  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_sram64   b3a70145  build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def
HISTORY_1.6 := 4d79fe83c31be670d38e493164f3d58748f4cd17  eco                      680a1f72  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  64163d2a  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_sram64   dc676718  build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def
HISTORY_1.7 := c1ce64fca2fc852d156117c3e7d7bafcde41497a  eco                      1e14a10e  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  fc7c7928  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_sram64   2a70072b  build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def

HISTORY_1.8 := 1db4f6fb20223e3d46a6db38d5520cebf31ec30d  eco                      79eb700d  build/flow/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_compact  e5de1138  build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def \
                                                         eco,PRODUCT=zcr_sram64   72a91f16  build/flow_zcr_sram64/results/asap7/zcr/base/7_eco.def

HISTORY_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8

# Table fields
history_every_third = $(if $(1),$(firstword $(1)) $(call history_every_third,$(wordlist 4,999,$(1))))
history_commit  = $(word 1,$(HISTORY_$(1)))
history_entries = $(wordlist 2,999,$(HISTORY_$(1)))
history_digests = $(call history_every_third,$(wordlist 3,999,$(HISTORY_$(1))))
history_defs    = $(addprefix $(HISTORY_OUTPUT)/$(1)/src/,$(call history_every_third,$(wordlist 4,999,$(HISTORY_$(1)))))

# $(1) release, $(2) entry, the first if empty
history_digest = $(word $(or $(2),1),$(call history_digests,$(1)))
history_def    = $(word $(or $(2),1),$(call history_defs,$(1)))

.PHONY: history-release history-release-bad $(addprefix history-,$(HISTORY_RELEASES)) main-layout main-layout-bad

# ======================================================================
# Build from the history
# ======================================================================

# $(1) DEF, $(2) leading digits of its md5 digest. An empty digest would
# match every DEF, so fewer than eight digits fail. The shell variable
# digest is set here, so $(2) must never be $$digest.
history_compare = \
	test -s $(1) || { echo "FAIL no DEF at $(1)"; exit 1; }; \
	[[ "$(2)" =~ ^[0-9a-f]{8,32}$$ ]] || { echo "FAIL recorded digest '$(2)' is not 8 to 32 hex digits"; exit 1; }; \
	digest=$$(md5sum < $(1) | cut -d ' ' -f 1); \
	echo "RESULT md5 $$digest $(1)"; \
	[[ $$digest == $(2)* ]] || { echo "FAIL md5 $$digest does not start with the recorded $(2)"; exit 1; }; \
	echo "PASS md5 starts with the recorded $(2)"

# The release's own make runs in its own tree, with none of this call's
# flags or variables. Simple expansion keeps make -n from running it.
HISTORY_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEFILES -u RELEASE -u HISTORY_FRESH -u PRODUCT \
	$(MAKE) --no-print-directory

HISTORY_SOURCE = $(HISTORY_OUTPUT)/$(RELEASE)/src
HISTORY_RESULT = $(HISTORY_OUTPUT)/$(RELEASE)/result.txt

# A work tree left at the release commit with no change is reused, so a
# second call only rebuilds what is out of date; HISTORY_FRESH=1 or any
# other state makes it anew. The build folder inside it is its own. The
# products are built one after the other, each into build_N.log, and
# every product's DEF is compared even where an earlier one differs.
history-release:
	@if [ -z "$(HISTORY_$(RELEASE))" ]; then \
		echo "FAIL no release '$(RELEASE)' in the table (RELEASE is one of $(HISTORY_RELEASES))"; exit 1; \
	fi
	@set -- $(call history_entries,$(RELEASE)); \
	if [ $$# -lt 3 ] || [ $$(( $$# % 3 )) -ne 0 ]; then \
		echo "FAIL release $(RELEASE) has $$# words after its commit, not groups of target, digest and DEF"; exit 1; \
	fi

# Work tree at the release commit
	@mkdir -p $(HISTORY_OUTPUT)/$(RELEASE)
	@if [ -z "$(HISTORY_FRESH)" ] && [ -f $(HISTORY_SOURCE)/.git ] \
		&& [ "$$(git -C $(HISTORY_SOURCE) rev-parse HEAD 2>/dev/null)" = $(call history_commit,$(RELEASE)) ] \
		&& [ -z "$$(git -C $(HISTORY_SOURCE) status --porcelain)" ]; then \
		echo "history $(RELEASE): reusing $(HISTORY_SOURCE)"; \
	else \
		git worktree remove --force $(HISTORY_SOURCE) 2>/dev/null || rm -rf $(HISTORY_SOURCE); \
		git worktree add -f --detach $(HISTORY_SOURCE) $(call history_commit,$(RELEASE)) || exit 1; \
	fi

# Release builds and digests
	@: > $(HISTORY_RESULT); \
	set -- $(call history_entries,$(RELEASE)); \
	entry=0; \
	differ=0; \
	while [ $$# -gt 0 ]; do \
		entry=$$(( entry + 1 )); \
		target="$${1//,/ }"; \
		recorded=$$2; \
		def=$(HISTORY_SOURCE)/$$3; \
		shift 3; \
		log=$(HISTORY_OUTPUT)/$(RELEASE)/build_$$entry.log; \
		start=$$(date +%s); \
		echo "history $(RELEASE): make $$target at $(call history_commit,$(RELEASE)), log in $$log"; \
		(cd $(HISTORY_SOURCE) && $(HISTORY_MAKE) $$target) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -ne 0 ]; then \
			tail -n 30 $$log; \
			echo "FAIL history $(RELEASE): make $$target stopped after $$seconds s" | tee -a $(HISTORY_RESULT); \
			exit 1; \
		fi; \
		{ $(call history_compare,$$def,$$recorded); } | tee -a $(HISTORY_RESULT); \
		[ $${PIPESTATUS[0]} -eq 0 ] || differ=$$(( differ + 1 )); \
		echo "history $(RELEASE): make $$target $$seconds s" | tee -a $(HISTORY_RESULT); \
	done; \
	if [ $$differ -ne 0 ]; then \
		echo "FAIL history $(RELEASE): $$differ of $$entry DEFs differ from the recorded digests" | tee -a $(HISTORY_RESULT); \
		exit 1; \
	fi; \
	echo "PASS history $(RELEASE): $$entry of $$entry DEFs give the recorded digests" | tee -a $(HISTORY_RESULT)

$(addprefix history-,$(HISTORY_RELEASES)): history-%:
	@$(MAKE) --no-print-directory history-release RELEASE=$*

# ======================================================================
# Failure cases
# ======================================================================

HISTORY_BAD := $(HISTORY_OUTPUT)/bad

# $(1) case name, $(2) expected text of the FAIL line, $(3) DEF, $(4) digest
define history_expect_failure
	@mkdir -p $(HISTORY_BAD)
	@echo "== $(1)"
	@if ( $(call history_compare,$(strip $(3)),$(strip $(4))) ) > $(HISTORY_BAD)/$(1).log 2>&1; then \
		cat $(HISTORY_BAD)/$(1).log; echo "MISSED: the digest check passed a bad input"; exit 1; \
	fi
	@grep -E '^(FAIL|RESULT)' $(HISTORY_BAD)/$(1).log
	@grep -q -e '^FAIL.*$(2)' $(HISTORY_BAD)/$(1).log || { echo "MISSED: no FAIL line with '$(2)'"; exit 1; }
endef

# The newest release whose DEFs are all built is checked against its own
# digests, then its first DEF against a release with another digest, as
# a copy with one byte added and with an empty digest. With two products
# the second product's DEF is also held to the first one's digest. No
# layout is built for these.
history_reverse = $(if $(1),$(call history_reverse,$(wordlist 2,999,$(1))) $(firstword $(1)))
history_built   = $(if $(strip $(foreach def,$(call history_defs,$(1)),$(if $(wildcard $(def)),,$(def)))),,$(1))

HISTORY_BAD_RELEASE = $(firstword $(foreach release,$(call history_reverse,$(HISTORY_RELEASES)),$(call history_built,$(release))))
HISTORY_BAD_OTHER   = $(firstword $(foreach release,$(HISTORY_RELEASES),\
	$(if $(filter $(call history_digest,$(release)),$(call history_digest,$(HISTORY_BAD_RELEASE))),,$(release))))
HISTORY_BAD_DEF     = $(call history_def,$(HISTORY_BAD_RELEASE))
HISTORY_BAD_ENTRIES = $(words $(call history_defs,$(HISTORY_BAD_RELEASE)))

history-release-bad:
	@if [ -z "$(HISTORY_BAD_RELEASE)" ]; then \
		echo "FAIL no release with all its DEFs built in $(HISTORY_OUTPUT) (make history-release RELEASE=1.0, for one)"; exit 1; \
	fi

# Own digests
	@$(foreach entry,$(shell seq $(HISTORY_BAD_ENTRIES)),\
		echo "== history_own_digest ($(HISTORY_BAD_RELEASE), product $(entry))"; \
		( $(call history_compare,$(call history_def,$(HISTORY_BAD_RELEASE),$(entry)),$(call history_digest,$(HISTORY_BAD_RELEASE),$(entry))) ) || exit 1;)

# Wrong digests and DEFs
	$(call history_expect_failure,history_other_release,does not start with the recorded,\
		$(HISTORY_BAD_DEF),$(call history_digest,$(HISTORY_BAD_OTHER)))
ifneq ($(filter-out 0 1,$(HISTORY_BAD_ENTRIES)),)
	$(call history_expect_failure,history_other_product,does not start with the recorded,\
		$(call history_def,$(HISTORY_BAD_RELEASE),2),$(call history_digest,$(HISTORY_BAD_RELEASE),1))
else
	@echo "== history_other_product: not run, release $(HISTORY_BAD_RELEASE) has one product"
endif
	@mkdir -p $(HISTORY_BAD)
	@sed '1s/$$/ /' $(HISTORY_BAD_DEF) > $(HISTORY_BAD)/changed.def
	$(call history_expect_failure,history_changed_def,does not start with the recorded,\
		$(HISTORY_BAD)/changed.def,$(call history_digest,$(HISTORY_BAD_RELEASE)))
	@rm -f $(HISTORY_BAD)/changed.def
	$(call history_expect_failure,history_empty_digest,is not 8 to 32 hex digits,\
		$(HISTORY_BAD_DEF),)

# ======================================================================
# Sources against the last release
# ======================================================================

HISTORY_RTL_RELEASE := 1.8
HISTORY_RTL_CHANGED :=

# $(1) release, $(2) folder for its rtl/, $(3) tree held to it, $(4)
# files that may differ. Every file that differs, is added or is removed
# is listed, and one outside $(4) fails. A release that is not in the
# table or cannot be unpacked fails.
history_rtl = \
	commit=$(call history_commit,$(1)); \
	[ -n "$$commit" ] || { echo "FAIL no release '$(1)' in the table"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && git archive $$commit rtl | tar -x -C $(2) \
		|| { echo "FAIL rtl/ of release $(1) ($$commit) cannot be unpacked"; exit 1; }; \
	[ -n "$$(ls -A $(3) 2>/dev/null)" ] || { echo "FAIL no files in $(3)"; exit 1; }; \
	echo "history-rtl: $(3) against rtl/ of release $(1) ($${commit:0:7})$(if $(4), where $(4) may differ)"; \
	diff -r -u $(2)/rtl $(3) > $(2).diff; \
	[ $$? -le 1 ] || { echo "FAIL diff of $(3) and release $(1)'s rtl/ did not run"; exit 1; }; \
	differ=""; \
	outside=""; \
	for file in $$( { (cd $(2)/rtl && find . -type f); (cd $(3) && find . -type f); } | sed 's|^\./||' | LC_ALL=C sort -u ); do \
		if [ ! -f $(3)/$$file ]; then \
			change=removed; \
		elif [ ! -f $(2)/rtl/$$file ]; then \
			change=added; \
		elif cmp -s $(2)/rtl/$$file $(3)/$$file; then \
			continue; \
		else \
			added=$$(diff $(2)/rtl/$$file $(3)/$$file | grep -c '^>'); \
			removed=$$(diff $(2)/rtl/$$file $(3)/$$file | grep -c '^<'); \
			change="changed (+$$added -$$removed lines)"; \
		fi; \
		differ="$$differ $$file"; \
		case " $(4) " in \
			*" $$file "*) echo "RESULT $$file $$change";; \
			*) echo "RESULT $$file $$change, outside the files that may differ"; outside="$$outside $$file";; \
		esac; \
	done; \
	[ -z "$$outside" ] || { echo "FAIL $(3) differs from release $(1)'s rtl/ in$$outside (see $(2).diff)"; exit 1; }; \
	if [ -z "$$differ" ]; then \
		echo "PASS $(3) equals release $(1)'s rtl/"; \
	else \
		echo "PASS $(3) differs from release $(1)'s rtl/ only in$$differ"; \
	fi

.PHONY: history-rtl history-rtl-bad

history-rtl:
	@$(call history_rtl,$(HISTORY_RTL_RELEASE),$(HISTORY_OUTPUT)/rtl_$(HISTORY_RTL_RELEASE),rtl,$(HISTORY_RTL_CHANGED))

HISTORY_RTL_BAD  := $(HISTORY_OUTPUT)/rtl_bad
HISTORY_RTL_KEPT := $(firstword $(filter-out $(HISTORY_RTL_CHANGED),$(notdir $(wildcard rtl/*.sv))))

# $(1) case name, $(2) expected text of the FAIL line, $(3) release, $(4)
# tree held to it
define history_rtl_expect_failure
	@echo "== $(1)"
	@if ( $(call history_rtl,$(3),$(HISTORY_RTL_BAD)/$(1)_release,$(4),$(HISTORY_RTL_CHANGED)) ) \
		> $(HISTORY_RTL_BAD)/$(1).log 2>&1; then \
		cat $(HISTORY_RTL_BAD)/$(1).log; echo "MISSED: the RTL check passed a bad input"; exit 1; \
	fi
	@grep -E '^(FAIL|RESULT)' $(HISTORY_RTL_BAD)/$(1).log
	@grep -q -e '^FAIL.*$(2)' $(HISTORY_RTL_BAD)/$(1).log || { echo "MISSED: no FAIL line with '$(2)'"; exit 1; }
endef

# Release 1.0's RTL lacks the framing-error register. The copies of rtl/
# change, add and remove a file that the release keeps.
history-rtl-bad:
	@rm -rf $(HISTORY_RTL_BAD) && mkdir -p $(HISTORY_RTL_BAD)
	@test -n "$(HISTORY_RTL_KEPT)" || { echo "FAIL no file in rtl/ outside $(HISTORY_RTL_CHANGED)"; exit 1; }
	$(call history_rtl_expect_failure,history_rtl_release_1_0,in .*register_file.sv,1.0,rtl)

	@cp -r rtl $(HISTORY_RTL_BAD)/changed && echo '// changed' >> $(HISTORY_RTL_BAD)/changed/$(HISTORY_RTL_KEPT)
	$(call history_rtl_expect_failure,history_rtl_changed_file,in $(HISTORY_RTL_KEPT),$(HISTORY_RTL_RELEASE),$(HISTORY_RTL_BAD)/changed)

	@cp -r rtl $(HISTORY_RTL_BAD)/added && cp rtl/$(HISTORY_RTL_KEPT) $(HISTORY_RTL_BAD)/added/extra_$(HISTORY_RTL_KEPT)
	$(call history_rtl_expect_failure,history_rtl_added_file,in extra_$(HISTORY_RTL_KEPT),$(HISTORY_RTL_RELEASE),$(HISTORY_RTL_BAD)/added)

	@cp -r rtl $(HISTORY_RTL_BAD)/removed && rm $(HISTORY_RTL_BAD)/removed/$(HISTORY_RTL_KEPT)
	$(call history_rtl_expect_failure,history_rtl_removed_file,in $(HISTORY_RTL_KEPT),$(HISTORY_RTL_RELEASE),$(HISTORY_RTL_BAD)/removed)

	$(call history_rtl_expect_failure,history_rtl_no_release,no release .0.9.,0.9,rtl)

# ======================================================================
# Retired
# ======================================================================

# The main line's layout leaves release 1.2's in release 1.4, so its
# digest check went into make history-release RELEASE=1.3
main-layout main-layout-bad:
	@echo "FAIL make $@ is retired: make history-release RELEASE=1.3 builds both products of release 1.3 from its commit and checks their digests"; \
	exit 1
