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

# Every product places the main line's synthesized netlist, so the
# synthesis stages of the main line guide the search
EQUIVALENCE_HINTS := build/flow/synth/stages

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
# Proof on a bad netlist
# ----------------------------------------------------------------------

# The same proof on a netlist with two output bits swapped must end in
# a difference (exit 1) at those bits; no answer or a refusal fails here
equivalence-bad: $(EQUIVALENCE_NEEDS)
	! $(MAKE) --no-print-directory equivalence \
		EQUIVALENCE_OUTPUT=$(EQUIVALENCE_OUTPUT)/bad \
		EQUIVALENCE_FAULT=tests/cases/equivalence_bad.tcl
	test "$$(cat $(EQUIVALENCE_OUTPUT)/bad/exit_status)" -eq 1
	grep -q "Found difference for PO: m_axis_tdata" $(EQUIVALENCE_OUTPUT)/bad/eqcheck.out
	echo "equivalence: the proof fails on tests/cases/equivalence_bad.tcl as intended"

# ----------------------------------------------------------------------
# Proof of the sign-off layout
# ----------------------------------------------------------------------

EQUIVALENCE_FINAL_OUTPUT := build/equivalence_final/$(PRODUCT)

# The layout's netlist of each product (PRODUCT=zcr or zcr_compact),
# after the ECO, against the RTL
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final \
		EQUIVALENCE_OUTPUT=$(EQUIVALENCE_FINAL_OUTPUT)

# The same proof on two faults: the swapped output bits, and a full
# adder with its sum and carry swapped behind the blender's product
# register chroma_product_high[10], one of the points that the sign-off
# proof leaves to random runs. Each must end in a difference (exit 1) or
# in no answer (exit 2). On the final netlists both faults end in no
# answer, because the search finds no relation between the registers
# once the netlist departs from the synthesis stages, so the proof fails
# without naming the fault. A pass or a refused input fails here, and so
# does a clean netlist that does not pass.
EQUIVALENCE_FINAL_FAULTS := equivalence_bad equivalence_product_bad

equivalence-final-bad: equivalence-final
	mkdir -p $(EQUIVALENCE_FINAL_OUTPUT)_bad
	for fault in $(EQUIVALENCE_FINAL_FAULTS); do \
		$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final \
			EQUIVALENCE_OUTPUT=$(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault \
			EQUIVALENCE_FAULT=tests/cases/$$fault.tcl > $(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault.log 2>&1; \
		status=$$(cat $(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault/exit_status 2>/dev/null || echo none); \
		grep -h "^Fault:" $(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault/netlist.log; \
		grep -h "Found difference for" $(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault/eqcheck.out | head -n 3; \
		case $$status in \
		1) echo "equivalence: $$fault found as a difference (exit 1)" ;; \
		2) echo "equivalence: $$fault left without an answer (exit 2), so the proof fails" ;; \
		*) echo "equivalence: $$fault ended with exit $$status, see $(EQUIVALENCE_FINAL_OUTPUT)_bad/$$fault.log"; exit 1 ;; \
		esac; \
	done
