# ----------------------------------------------------------------------
# mk/eco.mk
# Release 1.1 sources from the release 1.0 tree and eco/
# ----------------------------------------------------------------------

.PHONY: eco-source

ECO_OUTPUT  := build/eco
ECO_SOURCE  := $(ECO_OUTPUT)/src
ECO_STAMP   := $(ECO_SOURCE)/patched.txt
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN  := eco/design.json

# Patched RTL in the order of the release 1.0 description
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# rtl/ and tb/ of release 1.0 are copied and patched afresh whenever a
# source or a patch changes, so no edit of the copy survives
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/*.sh)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

$(ECO_RTL_FILES): $(ECO_STAMP)
