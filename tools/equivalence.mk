# ----------------------------------------------------------------------
# tools/equivalence.mk
# Equivalence proof of the flow's netlist against the RTL
# ----------------------------------------------------------------------
#
# Included by the root Makefile after tools/flow.mk, whose databases,
# synthesis folder and variables it reads.

EQUIVALENCE_EXE     := eqcheck
EQUIVALENCE_OUTPUT  := build/equivalence
EQUIVALENCE_THREADS := 8
EQUIVALENCE_WALL_S  := 900

# The placed database is proved. EQUIVALENCE_STAGE=synth proves the
# synthesized netlist instead, as the flow reads it before the floorplan,
# and EQUIVALENCE_STAGE=final the netlist of the layout that sign-off
# judges (the DEF of its configuration), with its chains stitched.
EQUIVALENCE_STAGE ?= placed
ifeq ($(EQUIVALENCE_STAGE),synth)
EQUIVALENCE_DB := $(FLOW_RESULTS)/1_synth.odb
EQUIVALENCE_NEEDS := $(FLOORPLAN_DB)
else ifeq ($(EQUIVALENCE_STAGE),final)
EQUIVALENCE_VERILOG ?= $(SIGNOFF_DEF:.def=.v)
EQUIVALENCE_DB :=
EQUIVALENCE_NEEDS :=
else ifeq ($(EQUIVALENCE_STAGE),placed)
EQUIVALENCE_DB := $(PLACED_DB)
EQUIVALENCE_NEEDS := $(PLACED_DB)
else
$(error EQUIVALENCE_STAGE must be placed, synth or final)
endif

# The final netlist is made when it is missing and never remade here, so
# that the proof judges the layout that sign-off read
EQUIVALENCE_MISSING := $(if $(EQUIVALENCE_VERILOG),$(filter-out $(wildcard $(EQUIVALENCE_VERILOG)),$(EQUIVALENCE_VERILOG)))
EQUIVALENCE_VIEWS   := $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)

# The synthesis stages of the product's own netlist guide the search;
# the compact derivative places the main line's
EQUIVALENCE_HINTS := $(if $(filter $(PRODUCT),$(OWN_NETLIST_PRODUCTS)),$(SYNTH_OUTPUT),build/flow/synth)/stages

# Slow corner libraries, as synthesis read them, resolved when the
# recipe runs because eqcheck refuses a path through a link
EQUIVALENCE_LIBERTY = $(call flow_variable,SLOW_LIB_FILES)

# Scan outputs are tied low in the RTL and driven by the chains in the
# netlist; they are left out on both sides
EQUIVALENCE_REMOVED_PORTS := scan_out

EQUIVALENCE_INPUTS := $(EQUIVALENCE_OUTPUT)/inputs

# Netlist edit applied before both netlists are written
EQUIVALENCE_FAULT ?=

.PHONY: equivalence equivalence-bad equivalence-final equivalence-final-bad

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# eqcheck runs in the resolved build folder with every input one folder
# below it. Only exit 0 passes: 1 is a difference, 2 no answer within
# the budget, 3 to 5 a refused input or a tool fault.
equivalence: $(EQUIVALENCE_NEEDS) $(RTL_FILES) tools/equivalence_netlist.tcl tools/equivalence_job.yaml $(EQUIVALENCE_FAULT) \
		| $(EQUIVALENCE_MISSING)
	rm -rf $(EQUIVALENCE_OUTPUT)
	mkdir -p $(EQUIVALENCE_INPUTS)
	$(if $(EQUIVALENCE_VERILOG),sha256sum $(EQUIVALENCE_VERILOG) | tee $(EQUIVALENCE_OUTPUT)/netlist_digest.txt)
	NETLIST_DB=$(EQUIVALENCE_DB) \
	NETLIST_VERILOG=$(EQUIVALENCE_VERILOG) \
	NETLIST_LEFS="$(EQUIVALENCE_VIEWS)" \
	NETLIST_TOP=zcr \
	NETLIST=$(EQUIVALENCE_OUTPUT)/zcr_$(EQUIVALENCE_STAGE).v \
	CANDIDATE=$(EQUIVALENCE_INPUTS)/candidate.v \
	REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" \
	NETLIST_FAULT=$(EQUIVALENCE_FAULT) \
	$(PNR_EXE) -exit -no_init tools/equivalence_netlist.tcl > $(EQUIVALENCE_OUTPUT)/netlist.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_OUTPUT)/netlist.log; exit 1; }
	libraries="$$(realpath $(EQUIVALENCE_LIBERTY))" && test -n "$$libraries" \
		&& echo "$$libraries" > $(EQUIVALENCE_OUTPUT)/libraries.txt
	$(SYNTH_EXE) ref --top zcr \
		$$(sed 's/^/--lib /' $(EQUIVALENCE_OUTPUT)/libraries.txt) \
		$(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--remove-port $(port)) \
		--threads $(EQUIVALENCE_THREADS) \
		--findings $(EQUIVALENCE_OUTPUT)/reference_findings.txt \
		-o $(EQUIVALENCE_INPUTS)/reference.v \
		$(RTL_FILES) > $(EQUIVALENCE_OUTPUT)/reference.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_OUTPUT)/reference.log; exit 1; }
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_INPUTS)/stages
	sed -e '/^#/d' \
		-e "s|@LIBERTY_FILES@|$$(paste -s -d, $(EQUIVALENCE_OUTPUT)/libraries.txt | sed 's/,/, /g')|" \
		-e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
		-e 's|@WALL_SECONDS@|$(EQUIVALENCE_WALL_S)|' \
		tools/equivalence_job.yaml > $(EQUIVALENCE_OUTPUT)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_OUTPUT))" \
		&& { $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; }
	status=$$(cat $(EQUIVALENCE_OUTPUT)/exit_status); \
	grep -h "Verdict\|Found difference\|diagnosis" $(EQUIVALENCE_OUTPUT)/eqcheck.out | head -n 12; \
	echo "equivalence: RTL against the $(EQUIVALENCE_STAGE) netlist, exit $$status"; \
	test "$$status" -eq 0

# ----------------------------------------------------------------------
# Proofs on bad netlists
# ----------------------------------------------------------------------

# Each case is FAULT:PORT, a fault script of tests/cases and the port or
# macro pin at which its difference must be reported (any, where PORT
# is empty). A found case must end in that difference (exit 1). A listed
# case may instead end in no answer (exit 2), which fails the proof
# without naming the fault, and is printed as a miss. A pass, a refused
# input or a fault script that finds nothing to change fails the target.
#
# $(1) the stage, $(2) the results folder, $(3) the found cases, $(4) the
# listed cases
define equivalence_fault_cases
	mkdir -p $(2)
	for case in $(3) $(4); do \
		fault=$${case%%:*}; port=$${case#*:}; \
		$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=$(1) \
			EQUIVALENCE_OUTPUT=$(2)/$$fault \
			EQUIVALENCE_FAULT=tests/cases/$$fault.tcl > $(2)/$$fault.log 2>&1; \
		status=$$(cat $(2)/$$fault/exit_status 2>/dev/null || echo none); \
		grep -h "^Fault:" $(2)/$$fault/netlist.log; \
		grep -h "Found difference for" $(2)/$$fault/eqcheck.out 2>/dev/null | head -n 3; \
		case " $(4) " in *" $$case "*) listed=yes ;; *) listed=no ;; esac; \
		if [ "$$status" = 1 ] && grep -q "Found difference for PO: $$port" $(2)/$$fault/eqcheck.out; then \
			echo "equivalence: $$fault found as a difference at $${port:-a compared point} (exit 1)"; \
		elif [ "$$status" = 2 ] && [ $$listed = yes ]; then \
			echo "equivalence: $$fault left without an answer (exit 2), a listed miss"; \
		else \
			echo "equivalence: $$fault ended with exit $$status, not as its case requires, see $(2)/$$fault.log"; \
			exit 1; \
		fi; \
	done
endef

# The placed netlist. The output buffer of pslverr turned into an
# inverter must be found. The two lowest output data bits swapped are
# listed, because on the placed netlist that case ends in no answer.
EQUIVALENCE_BAD_FOUND  := equivalence_output_inverted:pslverr
EQUIVALENCE_BAD_LISTED := equivalence_bad:m_axis_tdata

equivalence-bad: $(EQUIVALENCE_NEEDS)
	$(call equivalence_fault_cases,$(EQUIVALENCE_STAGE),$(EQUIVALENCE_OUTPUT)/bad,$(EQUIVALENCE_BAD_FOUND),$(EQUIVALENCE_BAD_LISTED))

# ----------------------------------------------------------------------
# Proof of the sign-off layout
# ----------------------------------------------------------------------

EQUIVALENCE_FINAL_OUTPUT := build/equivalence_final/$(PRODUCT)

# The layout's netlist of each product (PRODUCT=zcr, zcr_compact or
# zcr_sram64), after the ECO, against its RTL
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final \
		EQUIVALENCE_OUTPUT=$(EQUIVALENCE_FINAL_OUTPUT)

# The same proof on the clean netlist first, which must pass, and then
# on the cases below. The inverted pslverr must be found. Two cases are
# listed: the swapped output bits, and a full adder with its sum and
# carry swapped behind the blender's product register
# chroma_product_high[10], one of the points that the sign-off proof
# leaves to random runs. On the final netlists both end in no answer,
# because the search finds no relation between the registers once the
# netlist departs from the synthesis stages.
EQUIVALENCE_FINAL_FOUND  := equivalence_output_inverted:pslverr
EQUIVALENCE_FINAL_LISTED := equivalence_bad:m_axis_tdata equivalence_product_bad:

equivalence-final-bad: equivalence-final
	$(call equivalence_fault_cases,final,$(EQUIVALENCE_FINAL_OUTPUT)_bad,$(EQUIVALENCE_FINAL_FOUND),$(EQUIVALENCE_FINAL_LISTED))
