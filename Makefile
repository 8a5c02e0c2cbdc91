SHELL := /bin/bash
FLOW_DIR ?= build/flow
THREADS ?= 8
NETLIST ?= build/syn/dceg.v
SDC ?= constraints/func.sdc
PLACED = $(FLOW_DIR)/6_place_repair
FINAL = $(FLOW_DIR)/11_final
PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include views.mk

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all place floorplan pdn scan_swap global_place scan_stitch check_floorplan route_usage prove_release early picture ci FORCE \
  cts global_route route eco final gds clock_report check_targets bump_sources signoff regression_builds

all: place check_floorplan gds

# LAYOUT STAGES
# Each stage names its script first, then every other file that it reads.
FLOW_COMMON = flow/setup.tcl flow/settings.tcl
1_floorplan_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC)
2_pdn_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/1_floorplan.odb
3_scan_swap_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/2_pdn.odb
4_place_INPUTS = flow/place.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/3_scan_swap.odb
5_scan_stitch_INPUTS = flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/4_place.odb
6_place_repair_INPUTS = flow/place_repair.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/5_scan_stitch.odb
7_cts_INPUTS = flow/cts.tcl flow/clock_sinks.tcl $(PNR_CTS_HOOK) $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/6_place_repair.odb
8_global_route_INPUTS = flow/global_route.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/7_cts.odb
9_route_INPUTS = flow/route.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/8_global_route.odb
10_eco_INPUTS = flow/eco.tcl flow/clock_sinks.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/9_route.odb
11_final_INPUTS = flow/finish.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/10_eco.odb

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
global_place: $(FLOW_DIR)/4_place.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
place: $(PLACED).odb
cts: $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FINAL).odb
gds: $(FINAL).gds

# GDS
# Cells keep their own layouts as instances. The SRAMs have none and stay
# empty cells.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL).gds: $(FINAL).def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(FINAL).def --top dceg --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS))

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
check_floorplan: $(PLACED).def $(FLOW_DIR)/3_scan_swap.def
	CHECK_DEF=$(PLACED).def START_DEF=$(FLOW_DIR)/3_scan_swap.def $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/check_floorplan.rpt | grep -E "^(PASS|FAIL|CHECK)"; \
	  exit $${PIPESTATUS[0]}

# Global-route usage at the lane boundaries and over the regfiles, with the
# nets on the tightest edges by group
route_usage: $(FLOW_DIR)/8_global_route.odb scripts/route_usage.tcl
	RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_STAGE=8_global_route USAGE_HOOK=$(PNR_ROUTE_USAGE_HOOK) \
	  USAGE_REPORT=$(FLOW_DIR)/route_usage.rst $(PNR_RUN) scripts/route_usage.tcl \
	  > $(FLOW_DIR)/logs/route_usage.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/route_usage.log; exit 1; }
	@sed -n '/^Global route$$/,/^Overflow/p' $(FLOW_DIR)/route_usage.rst

early: $(PLACED).def
	signoff run signoff/dceg.toml --early $(PLACED).def

# ROUTED CHECKS
# Both read the final database with the router's extraction at SS and FF.
REPORT_ENV = RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) REPORT_STAGE=11_final

clock_report: $(FINAL).odb
	$(REPORT_ENV) REPORT_FILE=$(FLOW_DIR)/clock_report.rst $(PNR_RUN) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_report.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/clock_report.log; exit 1; }
	@sed -n '/^Clock sink groups/,$$p' $(FLOW_DIR)/clock_report.rst | tail -n 2

check_targets: $(FINAL).odb
	$(REPORT_ENV) $(PNR_RUN) scripts/check_targets.tcl 2>&1 \
	  | tee $(FLOW_DIR)/check_targets.rpt | grep -E "^(PASS|FAIL|CHECK)|rror"; \
	  exit $${PIPESTATUS[0]}

# Feed points of sign-off's static drop analysis, for [power] in signoff/dceg.toml
bump_sources: $(FINAL).def
	@BUMP_DEF=$(FINAL).def $(PNR_RUN) scripts/bump_sources.tcl 2>&1 | grep -E "^(sources|# V)|rror"

# RELEASE PROOF
# The RTL against release 1.0's, every port compared from the end of a reset.
prove_release:
	bash scripts/prove_release.sh build/prove_release

# BENCH REGRESSION
# Verilator builds the bench once, as sign-off's bench check does, and each run
# of tools/sim.mk's regression draws every register and memory from its start.
VERILATOR_BENCH = $(REGRESSION_DIR)/verilator/dceg_tb
BENCH_FILES = $(subst $$FLOW_HOME,$(FLOW_HOME),$(shell cat $(REGRESSION_FILES) 2>/dev/null))

regression_builds: $(VERILATOR_BENCH)

$(VERILATOR_BENCH): $(REGRESSION_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --top-module dceg_tb -f $(REGRESSION_FILES) \
	  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j $(REGRESSION_JOBS) \
	  --Mdir $(@D)/obj -o $(abspath $@) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

REGRESSION_MORE = --simulator verilator '$(VERILATOR_BENCH) {start_text} +test={test} +seed={seed} +period_ns=$(REGRESSION_PERIOD_NS)' \
  --start-text verilator 0 '+verilator+rand+reset+0' \
  --start-text verilator '*' '+verilator+rand+reset+2 +verilator+seed+{start}' \
  --fail-pattern verilator '%(Error|Fatal)' --skip-pattern verilator '^- '

# SIGN-OFF
# Rebuilds everything from synthesis to GDS, then runs sign-off and the own
# checks, and fails if any of them fails.
SIGNOFF_JOBS ?= 8
VIEW_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_DIR)/dceg.v $(FINAL).gds
	@status=0; \
	signoff run signoff/dceg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory check_targets || status=1; \
	$(MAKE) --no-print-directory scan_sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views compare_views || status=1; \
	$(MAKE) --no-print-directory -j 2 check_handoff || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	$(MAKE) --no-print-directory prove_release || status=1; \
	exit $$status

# PICTURE
picture: doc/layout_placed.png doc/layout_routed.png

doc/layout_placed.png: $(PLACED).def flow/picture_floorplan.tcl flow/settings.tcl
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture_floorplan.tcl

doc/layout_routed.png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# RELEASE 1.3 INTERRUPT ECO
# The frozen design's files stay as they are. The ECO's changes are patches
# that apply, in this order and without offset or fuzz, to a copy under
# build/eco/src. design.json in the copy names its files from the project's
# root, so that sign-off can judge the copy from here.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/constraints.patch eco/bench.patch eco/reset_check.patch
ECO_FROZEN = rtl tb tests constraints models design.json
ECO_FROZEN_FILES = $(shell find $(ECO_FROZEN) -type f 2>/dev/null | sort)

.PHONY: eco_copy
eco_copy: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) $(ECO_FROZEN_FILES) scripts/eco_copy.sh
	bash scripts/eco_copy.sh $(ECO_SRC) $@ $(ECO_PATCHES)
