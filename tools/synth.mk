# SYNTHESIS
SYNTH_DIR ?= build/syn
SYNTH_SOURCES := $(sort $(wildcard rtl/*.v))
SYNTH_INPUTS := $(SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl $(SYNTH_DIR)/grade.txt

.PHONY: synth synth-trials equiv

synth: $(SYNTH_DIR)/dceg.v

# Synthesis reads the constraints at SYNTH_GRADE, 850 MHz. Synthesized at
# 1,000 MHz, the netlist grew by 996 cells and 20% of wire length, and its
# global route overflowed at the lane 6 regfile's channel mouth; the 850 MHz
# netlist met 1,000 MHz after the layout's own repair (runs/grade_closure.rst).
# The grade file keeps its date while the grade stays the same.
SYNTH_GRADE ?= 850
$(SYNTH_DIR)/grade.txt: FORCE
	@mkdir -p $(@D)
	@echo "GRADE $(SYNTH_GRADE)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/dceg.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042\|SDC-00" $(SYNTH_DIR)/synth.log || true

# Trial sizes beside the RTL's own LANES, with the parameter set on the command line
synth-trials: $(SYNTH_DIR)/lanes8/dceg.v $(SYNTH_DIR)/lanes9/dceg.v $(SYNTH_DIR)/lanes10/dceg.v

$(SYNTH_DIR)/lanes%/dceg.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/lanes$*
	GRADE=$(SYNTH_GRADE) gatesyn tools/synth.tcl $(SYNTH_DIR)/lanes$* LANES=$* > $(SYNTH_DIR)/lanes$*/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/lanes$*/synth.log; exit 1)

# EQUIVALENCE
# EQUIV_NETLIST is the netlist to prove, by default the synthesized one, and
# EQUIV_PARAMETERS the parameters it was built with (LANES=10). Only exit 0
# passes; the work folder holds the job, the report and the log.
EQUIV_NETLIST ?= $(SYNTH_DIR)/dceg.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_PARAMETERS ?=
EQUIV_DIR ?= $(SYNTH_DIR)/equiv/$(subst /,_,$(basename $(EQUIV_NETLIST)))
EQUIV_WALL ?= 3600
EQUIV_THREADS ?= 4

# The spare cells stay in the netlist that eqcheck reads, where they reach no
# compare point. That holds only while their structural rules hold, so the
# proof does not start until those pass.
equiv: $(SYNTH_DIR)/dceg.v
	$(PYTHON) scripts/check_spare_netlist.py $(EQUIV_NETLIST) --report $(EQUIV_DIR)/spares.txt
	tclsh tools/eqcheck.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) $(if $(EQUIV_HINTS),-hints $(EQUIV_HINTS)) -wall $(EQUIV_WALL) \
	  -threads $(EQUIV_THREADS) $(EQUIV_PARAMETERS)

# RELEASE 2.2 ECO
# synth.tcl reads rtl/*.v and constraints/func.sdc from its working folder,
# so it runs unchanged inside the patched copy, at the same grade as the
# frozen design, and writes to an absolute path.
ECO_DIR ?= build/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/syn
ECO_SYNTH_OUT = $(abspath $(ECO_SYNTH_DIR))

.PHONY: eco_synth eco_equiv

eco_synth: $(ECO_SYNTH_DIR)/dceg.v

# eco_copy can write the copy anew, so synthesis follows the sums of the
# files it reads rather than their dates.
$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_DIR)/design.json tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ (cd $(ECO_DIR)/src && sha256sum rtl/*.v constraints/func.sdc); sha256sum tools/synth.tcl; echo "GRADE $(SYNTH_GRADE)"; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The run record lists every file that synthesis read, with its sum. The RTL
# and SDC in it must be exactly the copy's, or the netlist is deleted.
$(ECO_SYNTH_DIR)/dceg.v: $(ECO_SYNTH_DIR)/inputs.sum
	rm -f $(ECO_SYNTH_DIR)/synth.run.json
	cd $(ECO_DIR)/src && GRADE=$(SYNTH_GRADE) gatesyn --run-record $(ECO_SYNTH_OUT)/synth.run.json $(CURDIR)/tools/synth.tcl \
	  $(ECO_SYNTH_OUT) > $(ECO_SYNTH_OUT)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_OUT)/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|SDC-00" $(ECO_SYNTH_DIR)/synth.log || true
	$(PYTHON) -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  [print(item["sha256"] + "  " + item["path"]) for item in record["inputs"] if item["role"] in ("rtl", "sdc")]' \
	  $(ECO_SYNTH_DIR)/synth.run.json | sort -k 2 > $(ECO_SYNTH_DIR)/read.sum
	(cd $(ECO_DIR)/src && sha256sum rtl/*.v constraints/func.sdc) | sort -k 2 | diff - $(ECO_SYNTH_DIR)/read.sum \
	  || { echo "synthesis did not read exactly the RTL and SDC of $(ECO_DIR)/src"; rm -f $@; exit 1; }
	@echo "read $$(grep -c ' rtl/' $(ECO_SYNTH_DIR)/read.sum) RTL files and constraints/func.sdc of $(ECO_DIR)/src"

# EQUIVALENCE OF THE ECO
# The synthesized ECO netlist by default, with its own stages as hints.
# EQUIV_NETLIST given on the command line chooses another, such as the ECO'd
# routed netlist, which is proved without hints unless EQUIV_HINTS is given.
# The spare rules run first, with the list of used spares.
ECO_GIVEN = $(filter command line environment,$(origin $(1)))
ECO_EQUIV_NETLIST := $(if $(call ECO_GIVEN,EQUIV_NETLIST),$(EQUIV_NETLIST),$(ECO_SYNTH_DIR)/dceg.v)
ECO_OWN_HINTS := $(if $(filter $(ECO_SYNTH_DIR)/dceg.v,$(ECO_EQUIV_NETLIST)),$(ECO_SYNTH_DIR)/stages)
ECO_EQUIV_HINTS := $(strip $(if $(call ECO_GIVEN,EQUIV_HINTS),$(EQUIV_HINTS),$(ECO_OWN_HINTS)))
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv/$(subst /,_,$(basename $(ECO_EQUIV_NETLIST)))
ECO_SPARES_USED ?= eco/spares_used.txt

eco_equiv: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/design.json
	$(if $(filter $(ECO_SYNTH_DIR)/dceg.v,$(ECO_EQUIV_NETLIST)),,$(PYTHON) scripts/check_spare_netlist.py $(ECO_EQUIV_NETLIST) \
	  --used $(ECO_SPARES_USED) --report $(ECO_EQUIV_DIR)/spares.txt)
	tclsh tools/eqcheck.tcl $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR) -rtl $(ECO_DIR)/src/rtl \
	  $(if $(ECO_EQUIV_HINTS),-hints $(ECO_EQUIV_HINTS)) -wall $(EQUIV_WALL) -threads $(EQUIV_THREADS)
