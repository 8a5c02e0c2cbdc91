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
