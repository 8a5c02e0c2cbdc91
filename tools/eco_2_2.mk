# Release 2.2's ECO targets of the tools, taken out of synth.mk, sim.mk and
# pnr.mk as they stood at commit 5be1597. The build does not include this
# file. They run in a checkout of 5be1597, whose Makefile includes them.

# HOOKS
export PNR_ECO_ROUTE_HOOK := tools/pnr_eco_route.tcl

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

# ECO BENCH REGRESSION
# The regression of the release 2.2 patched copy, with the W1C test added.
# make eco_copy may rewrite the copy while the runs read it, so the runs read
# a snapshot in ECO_REGRESSION_DIR. The bench takes its cases from the
# project's tests/cases/, which no patch changes, and the recipe stops where
# the snapshot's differ. ECO_DIR on the command line puts the copy elsewhere.
ECO_REGRESSION_DIR ?= build/eco_bench/regression
ECO_REGRESSION_TESTS ?= $(REGRESSION_TESTS) w1c

.PHONY: eco_regression

eco_regression:
	$(MAKE) --no-print-directory eco_copy
	rm -rf $(ECO_REGRESSION_DIR)/src
	mkdir -p $(ECO_REGRESSION_DIR)
	cp -r $(ECO_SRC) $(ECO_REGRESSION_DIR)/src
	diff -r -q tests/cases $(ECO_REGRESSION_DIR)/src/tests/cases
	sed -E 's#^(rtl|tb|models)/#$(ECO_REGRESSION_DIR)/src/&#' $(ECO_REGRESSION_DIR)/src/tb/dceg.f > $(ECO_REGRESSION_DIR)/dceg.f
	$(MAKE) --no-print-directory regression REGRESSION_FILES=$(ECO_REGRESSION_DIR)/dceg.f \
	  REGRESSION_DIR=$(ECO_REGRESSION_DIR) REGRESSION_TESTS="$(ECO_REGRESSION_TESTS)"
