# SYNTHESIS
SYNTH_DIR ?= build/syn
SYNTH_SOURCES := $(sort $(wildcard rtl/*.v))
SYNTH_INPUTS := $(SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl

.PHONY: synth synth-trials equiv

synth: $(SYNTH_DIR)/dceg.v

$(SYNTH_DIR)/dceg.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042\|SDC-00" $(SYNTH_DIR)/synth.log || true

# Trial sizes beside the RTL's own LANES, with the parameter set on the command line
synth-trials: $(SYNTH_DIR)/lanes8/dceg.v $(SYNTH_DIR)/lanes9/dceg.v $(SYNTH_DIR)/lanes10/dceg.v

$(SYNTH_DIR)/lanes%/dceg.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/lanes$*
	gatesyn tools/synth.tcl $(SYNTH_DIR)/lanes$* LANES=$* > $(SYNTH_DIR)/lanes$*/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/lanes$*/synth.log; exit 1)

# EQUIVALENCE
# EQUIV_NETLIST is the netlist to prove, by default the synthesized one, and
# EQUIV_PARAMETERS the parameters it was built with (LANES=10). Only exit 0
# passes; the work folder holds the job, the report and the log.
EQUIV_NETLIST ?= $(SYNTH_DIR)/dceg.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_PARAMETERS ?=
EQUIV_DIR ?= $(SYNTH_DIR)/equiv/$(subst /,_,$(basename $(EQUIV_NETLIST)))
EQUIV_WALL ?= 3600

equiv: $(SYNTH_DIR)/dceg.v
	tclsh tools/eqcheck.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) -hints $(EQUIV_HINTS) -wall $(EQUIV_WALL) $(EQUIV_PARAMETERS)

# RELEASE 1.3 ECO
# synth.tcl reads rtl/*.v and constraints/func.sdc from its working folder,
# so it runs unchanged inside the patched copy and writes to an absolute path.
ECO_DIR ?= build/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/syn
ECO_SYNTH_OUT = $(abspath $(ECO_SYNTH_DIR))

.PHONY: eco_synth eco_equiv

eco_synth: $(ECO_SYNTH_DIR)/dceg.v

# eco_copy writes the whole copy anew, so synthesis follows the sums of the
# files it reads rather than their dates.
$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_DIR)/design.json tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@(cd $(ECO_DIR)/src && sha256sum rtl/*.v constraints/func.sdc) > $@.new && sha256sum tools/synth.tcl >> $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The run record lists every file that synthesis read, with its sum. The RTL
# and SDC in it must be exactly the copy's, or the netlist is deleted.
$(ECO_SYNTH_DIR)/dceg.v: $(ECO_SYNTH_DIR)/inputs.sum
	rm -f $(ECO_SYNTH_DIR)/synth.run.json
	cd $(ECO_DIR)/src && gatesyn --run-record $(ECO_SYNTH_OUT)/synth.run.json $(CURDIR)/tools/synth.tcl $(ECO_SYNTH_OUT) \
	  > $(ECO_SYNTH_OUT)/synth.log 2>&1 || (tail -n 20 $(ECO_SYNTH_OUT)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042\|SDC-00" $(ECO_SYNTH_DIR)/synth.log || true
	$(PYTHON) -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  [print(item["sha256"] + "  " + item["path"]) for item in record["inputs"] if item["role"] in ("rtl", "sdc")]' \
	  $(ECO_SYNTH_DIR)/synth.run.json | sort -k 2 > $(ECO_SYNTH_DIR)/read.sum
	(cd $(ECO_DIR)/src && sha256sum rtl/*.v constraints/func.sdc) | sort -k 2 | diff - $(ECO_SYNTH_DIR)/read.sum \
	  || { echo "synthesis did not read exactly the RTL and SDC of $(ECO_DIR)/src"; exit 1; }
	@echo "read $$(grep -c ' rtl/' $(ECO_SYNTH_DIR)/read.sum) RTL files and constraints/func.sdc of $(ECO_DIR)/src"

# EQUIVALENCE OF THE ECO
# The synthesized ECO netlist by default. EQUIV_NETLIST given on the command
# line chooses another, such as the ECO'd routed netlist.
# The stages of the ECO synthesis are hints for its own netlist alone. The
# routed netlist is the 1.2 layout with cells added, and with these hints the
# proof of build/eco/flow/12_irq.v ended with no answer after 389 s, where
# it passes in 6 s without them. EQUIV_HINTS still sets them by hand.
ECO_GIVEN = $(filter command line environment,$(origin $(1)))
ECO_EQUIV_NETLIST := $(if $(call ECO_GIVEN,EQUIV_NETLIST),$(EQUIV_NETLIST),$(ECO_SYNTH_DIR)/dceg.v)
ECO_OWN_HINTS := $(if $(filter $(ECO_SYNTH_DIR)/dceg.v,$(ECO_EQUIV_NETLIST)),$(ECO_SYNTH_DIR)/stages)
ECO_EQUIV_HINTS := $(strip $(if $(call ECO_GIVEN,EQUIV_HINTS),$(EQUIV_HINTS),$(ECO_OWN_HINTS)))
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv/$(subst /,_,$(basename $(ECO_EQUIV_NETLIST)))

eco_equiv: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/design.json
	tclsh tools/eqcheck.tcl $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR) -rtl $(ECO_DIR)/src/rtl \
	  $(if $(ECO_EQUIV_HINTS),-hints $(ECO_EQUIV_HINTS)) -wall $(EQUIV_WALL)
