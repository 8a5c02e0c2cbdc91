SHELL := /bin/bash
FLOW_DIR ?= build/flow
THREADS ?= 8
NETLIST ?= build/syn/dceg.v
SDC ?= constraints/func.sdc
PLACED = $(FLOW_DIR)/6_place_repair
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all place floorplan pdn scan_swap global_place scan_stitch check_floorplan early picture ci FORCE

all: place check_floorplan

# LAYOUT STAGES
# Each stage names its script first, then every other file that it reads.
FLOW_COMMON = flow/setup.tcl flow/settings.tcl
1_floorplan_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC)
2_pdn_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/1_floorplan.odb
3_scan_swap_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/2_pdn.odb
4_place_INPUTS = flow/place.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/3_scan_swap.odb
5_scan_stitch_INPUTS = flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/4_place.odb
6_place_repair_INPUTS = flow/place_repair.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/5_scan_stitch.odb

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
global_place: $(FLOW_DIR)/4_place.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
place: $(PLACED).odb

# A stage runs again only when the content of its inputs changes: the sum
# file keeps its date while the sums stay the same.
.SECONDEXPANSION:
$(FLOW_DIR)/%.sum: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); \
	RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) \
	  $(PNR_RUN) $(firstword $($*_INPUTS)) > $(FLOW_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/$*.log; rm -f $@; exit 1; }; \
	echo "layout stage $* took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/$*.log

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

FORCE:

# CHECKS
check_floorplan: $(PLACED).def
	CHECK_DEF=$(PLACED).def $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/check_floorplan.rpt | grep -E "^(PASS|FAIL|CHECK)"; \
	  exit $${PIPESTATUS[0]}

early: $(PLACED).def
	signoff run signoff/dceg.toml --early $(PLACED).def

# PICTURE
picture: doc/layout_placed.png

doc/layout_placed.png: $(PLACED).def flow/picture.tcl
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl

# CONTINUOUS INTEGRATION
ci: place check_floorplan early
