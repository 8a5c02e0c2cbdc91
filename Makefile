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
# checks of release 1.2, then those of release 1.3's ECO'd block, and fails
# if any of them fails.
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
	$(MAKE) --no-print-directory eco_signoff || status=1; \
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

# RELEASE 1.3 PROOF
# The patched RTL against release 1.2 at every port of 1.2 (irq aside), from
# the end of a reset, for any traffic that offers no write to 0x0020.
.PHONY: prove_eco
prove_eco: $(ECO_DIR)/design.json
	bash scripts/prove_eco.sh build/prove_eco --rtl $(ECO_SRC)/rtl

# RELEASE 1.3 ECO LAYOUT
# The routed release 1.2 database before fill takes the interrupt logic, the
# irq port and pin and five more flops on scan chain 7, and is filled again.
# Like the layout stages, it runs again only when the sums of its inputs change.
ECO_FLOW = $(ECO_DIR)/flow
ECO_LAYOUT = $(ECO_FLOW)/12_irq
# The frozen flow's folder, kept apart from FLOW_DIR, which the checks of the
# ECO'd block set to their own folder
ECO_START_DIR ?= build/flow
include tools/eco.mk

$(ECO_SRC)/rtl/dceg_irq.v $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc: $(ECO_DIR)/design.json ;

12_irq_INPUTS = eco/eco.tcl eco/eco_paths.tcl eco/eco_timing.tcl $(FLOW_COMMON) $(ECO_CELLS) \
  $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc $(ECO_START_DIR)/10_eco.odb $(ECO_START_DIR)/5_scan_chains.rpt
ECO_ENV = RESULTS_DIR=$(ECO_FLOW) THREADS=$(THREADS)

.PHONY: eco_layout eco_picture eco_scan_sim
eco_layout: $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds
eco_picture: doc/eco_corner_before.png doc/eco_corner_after.png

$(ECO_FLOW)/12_irq.sum: $(12_irq_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(12_irq_INPUTS) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The stage, then the timing of each mode as sign-off reads it
$(ECO_LAYOUT).odb: $(ECO_FLOW)/12_irq.sum
	@mkdir -p $(ECO_FLOW)/logs
	@echo "layout stage 12_irq"
	@start=$$(date +%s); \
	$(ECO_ENV) SDC=$(ECO_SRC)/constraints/func.sdc ECO_START=$(ECO_START_DIR)/10_eco.odb ECO_CELLS=$(ECO_CELLS) \
	  ECO_CHAINS=$(ECO_START_DIR)/5_scan_chains.rpt $(PNR_RUN) eco/eco.tcl > $(ECO_FLOW)/logs/12_irq.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/12_irq.log; rm -f $@; exit 1; }; \
	for mode in func shift; do \
	  $(ECO_ENV) SDC=$(ECO_SRC)/constraints/$$mode.sdc ECO_MODE=$$mode $(PNR_RUN) eco/eco_timing.tcl \
	    > $(ECO_FLOW)/logs/12_irq_$$mode.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/12_irq_$$mode.log; rm -f $@; exit 1; }; \
	done; \
	echo "layout stage 12_irq took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/12_irq.log
	@sed -n '/^changes/,$$p' $(ECO_FLOW)/12_irq.rpt

$(ECO_LAYOUT).def $(ECO_LAYOUT).v $(ECO_LAYOUT).spef $(ECO_FLOW)/12_irq_scan_chains.rpt: $(ECO_LAYOUT).odb ;

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(ECO_LAYOUT).def --top dceg --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS))

# The control corner before and after, the new cells highlighted. Highlights
# need the picture session's window, which is drawn off screen.
doc/eco_corner_before.png: $(FINAL).def eco/picture_corner.tcl flow/settings.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) -gui eco/picture_corner.tcl

doc/eco_corner_after.png: $(ECO_LAYOUT).def eco/picture_corner.tcl flow/settings.tcl
	PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) -gui eco/picture_corner.tcl

# Scan shift through every chain of the ECO'd netlist, chain 7 with its five
# new flops. The netlist and chain report are made here, so the inner make
# takes them as they are.
eco_scan_sim: $(ECO_LAYOUT).v $(ECO_FLOW)/12_irq_scan_chains.rpt
	$(MAKE) --no-print-directory scan_sim SCAN_NETLIST=$(ECO_LAYOUT).v \
	  SCAN_CHAINS=$(ECO_FLOW)/12_irq_scan_chains.rpt SIM_DIR=$(ECO_FLOW)/sim \
	  -o $(ECO_LAYOUT).v -o $(ECO_FLOW)/12_irq_scan_chains.rpt

# RELEASE 1.3 CHECKS
# The view scripts and the routed checks read the final database as
# 11_final in their results folder, so the ECO'd block is given to them as
# links of that name to the ECO stage's files. The inner make takes the links
# as they are and never rebuilds them as a flow stage.
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_HOLD_LISTS = $(addprefix $(ECO_FINAL_DIR)/,7_cts_hold_cells.txt 8_global_route_hold_cells.txt 10_eco_hold_cells.txt)
ECO_FINAL_FILES = $(addprefix $(ECO_FINAL_DIR)/11_final.,odb def v gds spef) $(ECO_HOLD_LISTS)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FINAL_DIR) XCHECK_SYNTH=$(ECO_DIR)/syn/dceg.v \
  VIEWS_DIR=$(ECO_DIR)/views VIEW_SDC_DIR=$(ECO_SRC)/constraints SDC=$(ECO_SRC)/constraints/func.sdc \
  SIM_DIR=$(ECO_DIR)/sim $(addprefix -o ,$(ECO_FINAL_FILES))

.PHONY: eco_final eco_checks eco_clock_report eco_check_targets eco_check_floorplan eco_xcheck eco_views

eco_final: $(ECO_FINAL_FILES)

$(ECO_FINAL_DIR)/11_final.%: $(ECO_LAYOUT).%
	@mkdir -p $(@D)/logs
	ln -sfn $$(realpath -m --relative-to=$(@D) $<) $@

# The ECO adds no hold buffer, so the hold lists are those of the frozen flow.
$(ECO_HOLD_LISTS): $(ECO_FINAL_DIR)/%: $(ECO_START_DIR)/%
	@mkdir -p $(@D)
	ln -sfn $$(realpath -m --relative-to=$(@D) $<) $@

eco_clock_report eco_check_targets: eco_%: $(ECO_FINAL_FILES)
	$(ECO_MAKE) $*

eco_check_floorplan: $(ECO_LAYOUT).def $(ECO_START_DIR)/3_scan_swap.def
	CHECK_ROUTED=1 CHECK_IRQ=1 CHECK_DEF=$(ECO_LAYOUT).def START_DEF=$(ECO_START_DIR)/3_scan_swap.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_FLOW)/check_floorplan.rpt | grep -E "^(PASS|FAIL|CHECK|NOT)"; \
	  exit $${PIPESTATUS[0]}

eco_xcheck: $(ECO_FINAL_FILES) $(ECO_DIR)/syn/dceg.v
	$(ECO_MAKE) XCHECK_BENCH=$(ECO_SRC)/tb/netlist_reset_tb.sv xcheck

eco_views: $(ECO_FINAL_FILES)
	$(ECO_MAKE) -j $(VIEW_JOBS) views compare_views
	$(ECO_MAKE) -j 2 check_handoff
	$(ECO_MAKE) check_views

# Sign-off of the ECO'd block and every own check of release 1.3. make
# signoff runs both configurations, release 1.2's first.
.PHONY: eco_signoff
eco_signoff: eco_synth eco_layout
	@status=0; \
	signoff run signoff/dceg_irq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco_checks || status=1; \
	exit $$status

eco_checks: $(ECO_FINAL_FILES)
	@status=0; \
	$(MAKE) --no-print-directory eco_clock_report || status=1; \
	$(MAKE) --no-print-directory eco_check_targets || status=1; \
	$(MAKE) --no-print-directory eco_check_floorplan || status=1; \
	$(MAKE) --no-print-directory eco_scan_sim || status=1; \
	$(MAKE) --no-print-directory eco_xcheck || status=1; \
	$(MAKE) --no-print-directory eco_equiv EQUIV_NETLIST=$(ECO_LAYOUT).v EQUIV_HINTS= || status=1; \
	$(MAKE) --no-print-directory eco_views || status=1; \
	$(MAKE) --no-print-directory prove_eco || status=1; \
	exit $$status
