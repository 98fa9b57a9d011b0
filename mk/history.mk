# ----------------------------------------------------------------------
# mk/history.mk
# Earlier releases rebuilt from their commits
# ----------------------------------------------------------------------

HISTORY_OUTPUT := build/history

# ======================================================================
# Releases
# ======================================================================

# The target is the one that writes the final DEF at that commit, and
# the digest gives the leading digits of that DEF's md5 digest
#               commit                                    target      digest    final DEF
HISTORY_1.0 := e2f4b9da4026c5b255e1ccdf43131350bae6dc54  gds         53898e2a  build/flow/results/asap7/zcr/base/6_final.def
HISTORY_1.1 := 980fcde2240365d9c28f55acb3449b78a1d1ebe6  eco-layout  bff4ddda  build/eco/flow/results/asap7/zcr/base/8_framing.def
HISTORY_1.2 := 2a171f670cb891ea0cec3b1115c5f97dd744ccc4  eco         12da6106  build/flow/results/asap7/zcr/base/7_eco.def

HISTORY_RELEASES := 1.0 1.1 1.2

history_commit = $(word 1,$(HISTORY_$(1)))
history_target = $(word 2,$(HISTORY_$(1)))
history_digest = $(word 3,$(HISTORY_$(1)))
history_def    = $(HISTORY_OUTPUT)/$(1)/src/$(word 4,$(HISTORY_$(1)))

.PHONY: history-release history-release-bad $(addprefix history-,$(HISTORY_RELEASES)) main-layout main-layout-bad

# ======================================================================
# Build from the history
# ======================================================================

# $(1) DEF, $(2) leading digits of its md5 digest. An empty digest would
# match every DEF, so fewer than eight digits fail.
history_compare = \
	test -s $(1) || { echo "FAIL no DEF at $(1)"; exit 1; }; \
	[[ "$(2)" =~ ^[0-9a-f]{8,32}$$ ]] || { echo "FAIL recorded digest '$(2)' is not 8 to 32 hex digits"; exit 1; }; \
	digest=$$(md5sum < $(1) | cut -d ' ' -f 1); \
	echo "RESULT md5 $$digest $(1)"; \
	[[ $$digest == $(2)* ]] || { echo "FAIL md5 $$digest does not start with the recorded $(2)"; exit 1; }; \
	echo "PASS md5 starts with the recorded $(2)"

# The release's own make runs in its own tree, with none of this call's
# flags or variables. Simple expansion keeps make -n from running it.
HISTORY_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEFILES -u RELEASE -u HISTORY_FRESH \
	$(MAKE) --no-print-directory

HISTORY_SOURCE = $(HISTORY_OUTPUT)/$(RELEASE)/src
HISTORY_LOG    = $(HISTORY_OUTPUT)/$(RELEASE)/build.log
HISTORY_RESULT = $(HISTORY_OUTPUT)/$(RELEASE)/result.txt

# A work tree left at the release commit with no change is reused, so a
# second call only rebuilds what is out of date; HISTORY_FRESH=1 or any
# other state makes it anew. The build folder inside it is its own.
history-release:
	@if [ -z "$(HISTORY_$(RELEASE))" ]; then \
		echo "FAIL no release '$(RELEASE)' in the table (RELEASE is one of $(HISTORY_RELEASES))"; exit 1; \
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

# Release build and digest
	@start=$$(date +%s); \
	echo "history $(RELEASE): make $(call history_target,$(RELEASE)) at $(call history_commit,$(RELEASE)), log in $(HISTORY_LOG)"; \
	(cd $(HISTORY_SOURCE) && $(HISTORY_MAKE) $(call history_target,$(RELEASE))) > $(HISTORY_LOG) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
		tail -n 30 $(HISTORY_LOG); \
		echo "FAIL history $(RELEASE): make $(call history_target,$(RELEASE)) stopped after $$seconds s"; \
		exit 1; \
	fi; \
	{ $(call history_compare,$(call history_def,$(RELEASE)),$(call history_digest,$(RELEASE))); } | tee $(HISTORY_RESULT); \
	verdict=$${PIPESTATUS[0]}; \
	echo "history $(RELEASE): build $$seconds s" | tee -a $(HISTORY_RESULT); \
	exit $$verdict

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

# The first release built here, checked against its own digest, then
# against the other release's, as a copy with one byte added and with
# an empty digest. No layout is built for these.
HISTORY_BAD_RELEASE = $(firstword $(foreach release,$(HISTORY_RELEASES),$(if $(wildcard $(call history_def,$(release))),$(release))))
HISTORY_BAD_OTHER   = $(firstword $(filter-out $(HISTORY_BAD_RELEASE),$(HISTORY_RELEASES)))
HISTORY_BAD_DEF     = $(call history_def,$(HISTORY_BAD_RELEASE))

history-release-bad:
	@if [ -z "$(HISTORY_BAD_RELEASE)" ]; then \
		echo "FAIL no release DEF built in $(HISTORY_OUTPUT) (make history-1.0 or history-1.1 first)"; exit 1; \
	fi
	@echo "== history_own_digest ($(HISTORY_BAD_RELEASE))"
	@$(call history_compare,$(HISTORY_BAD_DEF),$(call history_digest,$(HISTORY_BAD_RELEASE)))
	$(call history_expect_failure,history_other_release,does not start with the recorded,\
		$(HISTORY_BAD_DEF),$(call history_digest,$(HISTORY_BAD_OTHER)))
	@mkdir -p $(HISTORY_BAD)
	@sed '1s/$$/ /' $(HISTORY_BAD_DEF) > $(HISTORY_BAD)/changed.def
	$(call history_expect_failure,history_changed_def,does not start with the recorded,\
		$(HISTORY_BAD)/changed.def,$(call history_digest,$(HISTORY_BAD_RELEASE)))
	@rm -f $(HISTORY_BAD)/changed.def
	$(call history_expect_failure,history_empty_digest,is not 8 to 32 hex digits,\
		$(HISTORY_BAD_DEF),)

# ======================================================================
# Sources of the grade against release 1.1
# ======================================================================

# The grade keeps release 1.1's behaviour cycle for cycle because its RTL
# is release 1.1's, byte for byte: the release commit's rtl/ with its
# patch applied. $(1) commit, $(2) patch in that commit or empty, $(3)
# folder. A missing commit or a patch that fails to apply fails.
history_rtl = \
	rm -rf $(3) && mkdir -p $(3) && \
	git archive $(1) rtl $(2) | tar -x -C $(3) && \
	$(if $(2),patch --no-backup-if-mismatch -s -p1 -d $(3) < $(3)/$(2) &&) \
	if diff -r $(3)/rtl rtl > $(3).diff; then \
		echo "PASS rtl/ equals rtl/ of $(1)$(if $(2), with $(2))"; \
	else \
		echo "FAIL rtl/ differs from rtl/ of $(1)$(if $(2), with $(2)) ($$(grep -c '^diff' $(3).diff) files, see $(3).diff)"; exit 1; \
	fi

.PHONY: history-rtl history-rtl-bad

history-rtl:
	@$(call history_rtl,$(call history_commit,1.1),eco/rtl.patch,$(HISTORY_OUTPUT)/rtl_1.1)

# Release 1.0's RTL lacks the framing-error change and must differ
history-rtl-bad:
	@if ( $(call history_rtl,$(call history_commit,1.0),,$(HISTORY_OUTPUT)/rtl_1.0) ) > $(HISTORY_OUTPUT)/rtl_bad.log 2>&1; then \
		cat $(HISTORY_OUTPUT)/rtl_bad.log; echo "MISSED: release 1.0's RTL passed as the grade's"; exit 1; \
	fi; \
	grep '^FAIL' $(HISTORY_OUTPUT)/rtl_bad.log

# ======================================================================
# Main line's layout
# ======================================================================

# The main line keeps release 1.2's layout: its layout after the ECO must
# give release 1.2's digest, built in this tree
MAIN_LAYOUT     := build/flow/results/asap7/zcr/base/7_eco.def
MAIN_LAYOUT_LOG := $(HISTORY_OUTPUT)/main_layout.txt

main-layout:
	@mkdir -p $(HISTORY_OUTPUT)
	@{ $(call history_compare,$(MAIN_LAYOUT),$(call history_digest,1.2)); } | tee $(MAIN_LAYOUT_LOG); \
	exit $${PIPESTATUS[0]}

# The same comparison fails on the main line's layout held to release
# 1.1's digest, and on the derivative's layout
main-layout-bad:
	$(call history_expect_failure,main_layout_release_1_1,does not start with the recorded,\
		$(MAIN_LAYOUT),$(call history_digest,1.1))
	$(call history_expect_failure,main_layout_compact,does not start with the recorded,\
		build/flow_zcr_compact/results/asap7/zcr/base/7_eco.def,$(call history_digest,1.2))
