# ----------------------------------------------------------------------
# mk/eco.mk
# Release 1.1 sources from the release 1.0 tree and eco/
# ----------------------------------------------------------------------

.PHONY: eco-source eco-synth eco-layout eco-gds eco-signoff eco-patch-bad eco-framing-register \
	eco-handoff eco-handoff-check eco-handoff-check-bad eco-handoff-layout-bad eco-picture

ECO_OUTPUT  := build/eco
ECO_SOURCE  := $(ECO_OUTPUT)/src
ECO_STAMP   := $(ECO_SOURCE)/patched.txt
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN  := eco/design.json

# Patched RTL in the order of the release 1.0 description
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# rtl/ and tb/ of release 1.0 are copied and patched afresh whenever a
# source or a patch changes, so no edit of the copy survives. Files whose
# content is unchanged keep their dates, so that synthesis and the ECO
# stage run again only for a change of the RTL.
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*.sh)
	rm -rf $(ECO_OUTPUT)/src.new
	mkdir -p $(ECO_OUTPUT)/src.new $(ECO_SOURCE)
	cp -r rtl tb $(ECO_OUTPUT)/src.new/
	for patch in $(ECO_PATCHES); do \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_OUTPUT)/src.new < $$patch || exit 1; \
	done
	rsync -a --checksum --delete --exclude patched.txt $(ECO_OUTPUT)/src.new/ $(ECO_SOURCE)/
	rm -rf $(ECO_OUTPUT)/src.new
	sha256sum $(ECO_PATCHES) > $@

$(ECO_RTL_FILES): $(ECO_STAMP)

include tools/eco.mk

eco-synth: $(ECO_SYNTH_NETLIST)

eco-layout: $(FRAMING_DB) $(FRAMING_DEF) $(FRAMING_NETLIST) $(FRAMING_GDS) $(ECO_CHAINS) $(ECO_PATCHED_NETLIST)

eco-gds: $(FRAMING_GDS)

# ----------------------------------------------------------------------
# Patch of the routed database
# ----------------------------------------------------------------------

# Cones of the new and changed registers in the patched netlist, with
# start positions, clock leaves and scan places from the release layout.
# The same patch on the release's synthesized netlist is the reference of
# the equivalence proof: a whole new synthesis builds one lane's luma
# multipliers in another form, which the proof cannot decide.
ECO_CELL_LEFS       = $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)
ECO_PATCHED_NETLIST := $(ECO_RESULTS)/1_3_patched.v

$(ECO_PATCH) $(ECO_PATCHED_NETLIST) &: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/changed_registers.txt scripts/eco_patch.py $(FINAL_DEF)
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		--changed eco/changed_registers.txt --lef $(ECO_CELL_LEFS) --def $(FINAL_DEF) --out $(ECO_PATCH) \
		--netlist $(ECO_PATCHED_NETLIST) | tee $(ECO_OUTPUT)/patch.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/zcr_eco.toml
ECO_SIGNOFF_OUTPUT := build/signoff/zcr_eco
ECO_CHECKS         := build/own_checks/eco

# The release's sign-off target on the ECO's configuration, layout, chain
# file and patched sources
eco-signoff:
	$(MAKE) --no-print-directory signoff-level SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
		SIGNOFF_OUTPUT=$(ECO_SIGNOFF_OUTPUT) SIGNOFF_BUILD=eco-layout \
		SIGNOFF_CHECKS=$(ECO_CHECKS) OWN_CHECKS=$(ECO_CHECKS) \
		CHECK_CHAIN_FILE=$(ECO_CHAINS) BENCH_DESIGN=$(ECO_DESIGN)

# ----------------------------------------------------------------------
# Failure case
# ----------------------------------------------------------------------

# A changed register left off the list must stop the patch script
eco-patch-bad: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call expect_failure,eco_patch,list that register as changed,\
		python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		--changed tests/cases/eco_patch/changed_missing.txt --lef $(ECO_CELL_LEFS) \
		--def /dev/null --out $(BAD_OUTPUT)/eco_patch.json)

# ----------------------------------------------------------------------
# Unit bench of the framing register
# ----------------------------------------------------------------------

# A clear and an error of one lane in the same cycle cannot be lined up
# from the ports, so the register file is tested on its own
ECO_UNIT_OUTPUT := $(ECO_OUTPUT)/framing_register_tb

eco-framing-register: $(ECO_STAMP)
	mkdir -p $(ECO_UNIT_OUTPUT)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(ECO_UNIT_OUTPUT) -o framing_register_tb \
		--top-module framing_register_tb $(ECO_SOURCE)/rtl/zcr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv \
		$(ECO_SOURCE)/rtl/clock_gate.sv $(ECO_SOURCE)/rtl/register_file.sv \
		$(ECO_SOURCE)/tb/framing_register_tb.sv > $(ECO_UNIT_OUTPUT)/build.log 2>&1
	$(ECO_UNIT_OUTPUT)/framing_register_tb > $(ECO_UNIT_OUTPUT)/run.log 2>&1
	grep -v '^- ' $(ECO_UNIT_OUTPUT)/run.log | tail -n 2
	test "$$(grep -v '^- ' $(ECO_UNIT_OUTPUT)/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------

# The release's hand-off targets, written from the ECO's layout and
# checked against the ECO's sign-off run
ECO_HANDOFF_VARS := HANDOFF_DEF_SOURCE=$(FRAMING_DEF) HANDOFF_GDS_SOURCE=$(FRAMING_GDS) \
	HANDOFF_NETLIST_SOURCE=$(FRAMING_NETLIST) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUTPUT)

eco-handoff eco-handoff-check eco-handoff-check-bad: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_HANDOFF_VARS)

# ----------------------------------------------------------------------
# Picture of the release 1.1 layout
# ----------------------------------------------------------------------

eco-picture: doc/images/zcr_eco_routed.png

doc/images/zcr_eco_routed.png: $(FRAMING_DEF) flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(abspath $(PLATFORM_OUTPUT)) DEF=$(FRAMING_DEF) SHOW_ROUTING=1 IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# The sign-off run of an ECO also reads the release DEF it started from;
# the hand-off check must judge the ECO layout that the configuration
# names, so the release DEF offered as the hand-off layout fails
eco-handoff-layout-bad:
	$(call expect_failure,handoff_sdc_eco_layout,whose digest differs,\
		python3 scripts/check_handoff_sdc.py --signoff $(ECO_SIGNOFF_OUTPUT) --def $(FINAL_DEF) --tolerance 1.5 \
		--scene func:ss=$(HANDOFF_OUTPUT)/zcr_func_ss.sdc$(comma)$(HANDOFF_CHECKS)/slacks_func_ss.txt)

eco-handoff-check-bad: eco-handoff-layout-bad
