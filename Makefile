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

# SPEED GRADES
# The constraints read GRADE, the speed grade in MHz. Synthesis and every
# layout stage work at the faster grade, and the one layout is signed off at
# both. GRADE chooses the grade of the routed checks and reports.
GRADES = 850 1000
LAYOUT_GRADE = 1000
GRADE ?= $(LAYOUT_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)': the speed grades are $(GRADES))
endif

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include views.mk

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all place floorplan pdn scan_swap global_place spares scan_stitch check_floorplan route_usage prove_release early picture ci FORCE \
  cts global_route route eco final gds clock_report check_targets bump_sources signoff regression_builds grade_timing

all: place check_floorplan gds

# LAYOUT STAGES
# Each stage names its script first, then every other file that it reads.
FLOW_COMMON = flow/setup.tcl flow/settings.tcl
1_floorplan_INPUTS = flow/floorplan.tcl flow/pins_1_3.tsv $(FLOW_COMMON) $(NETLIST) $(SDC)
2_pdn_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/1_floorplan.odb
3_scan_swap_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/2_pdn.odb
4_place_INPUTS = flow/place.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/3_scan_swap.odb
4_spares_INPUTS = flow/spares.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/4_place.odb
5_scan_stitch_INPUTS = flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/4_spares.odb
6_place_repair_INPUTS = flow/place_repair.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/5_scan_stitch.odb
7_cts_INPUTS = flow/cts.tcl flow/clock_sinks.tcl flow/lane_columns.tcl $(PNR_CTS_HOOK) $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/6_place_repair.odb
8_global_route_INPUTS = flow/global_route.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/7_cts.odb
9_route_INPUTS = flow/route.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/8_global_route.odb
10_eco_INPUTS = flow/eco.tcl flow/clock_sinks.tcl flow/lane_columns.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/9_route.odb
11_final_INPUTS = flow/finish.tcl $(FLOW_COMMON) $(SDC) $(FLOW_DIR)/10_eco.odb

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
global_place: $(FLOW_DIR)/4_place.odb
spares: $(FLOW_DIR)/4_spares.odb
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

# A stage runs again only when the content of its inputs or the layout's
# grade changes: the sum file keeps its date while the sums stay the same.
.SECONDEXPANSION:
$(FLOW_DIR)/%.sum: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS); echo "GRADE $(LAYOUT_GRADE)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); \
	GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) \
	  $(PNR_RUN) $(firstword $($*_INPUTS)) > $(FLOW_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/$*.log; rm -f $@; exit 1; }; \
	echo "layout stage $* took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/$*.log

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(FINAL).v $(FINAL).spef: $(FINAL).odb ;

FORCE:

# CHECKS
check_floorplan: $(PLACED).def $(FLOW_DIR)/3_scan_swap.def
	GRADE=$(LAYOUT_GRADE) CHECK_DEF=$(PLACED).def CHECK_ODB=$(PLACED).odb START_DEF=$(FLOW_DIR)/3_scan_swap.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.rpt | grep -E "^(PASS|FAIL|CHECK|NOT)"; \
	  exit $${PIPESTATUS[0]}

# The routed design held to the same floorplan, pins and chains; utilization
# is printed, not judged, since the tree, hold buffers and fill are in it.
.PHONY: check_floorplan_routed
check_floorplan_routed: $(FINAL).def $(FLOW_DIR)/3_scan_swap.def
	GRADE=$(LAYOUT_GRADE) CHECK_ROUTED=1 CHECK_IRQ=1 CHECK_DEF=$(FINAL).def CHECK_ODB=$(FINAL).odb \
	  START_DEF=$(FLOW_DIR)/3_scan_swap.def $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan_routed.rpt | grep -E "^(PASS|FAIL|CHECK|NOT)"; \
	  exit $${PIPESTATUS[0]}

# Global-route usage at the lane boundaries and over the regfiles, with the
# nets on the tightest edges by group
route_usage: $(FLOW_DIR)/8_global_route.odb scripts/route_usage.tcl
	GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) REPORT_STAGE=8_global_route USAGE_HOOK=$(PNR_ROUTE_USAGE_HOOK) \
	  USAGE_REPORT=$(FLOW_DIR)/route_usage.rst $(PNR_RUN) scripts/route_usage.tcl \
	  > $(FLOW_DIR)/logs/route_usage.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/route_usage.log; exit 1; }
	@sed -n '/^Global route$$/,/^Overflow/p' $(FLOW_DIR)/route_usage.rst

# The placed design judged early at each grade
EARLY_CONFIGS = signoff/dceg.toml signoff/dceg_1g.toml

early: $(PLACED).def
	@status=0; for config in $(EARLY_CONFIGS); do \
	  signoff run $$config --early $(PLACED).def --out build/signoff/early_$$(basename $$config .toml) || status=1; \
	done; exit $$status

# ROUTED CHECKS
# Both read the final database with the router's extraction at SS and FF, at
# the grade that GRADE names, and write reports named after it.
REPORT_ENV = GRADE=$(GRADE) RESULTS_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) REPORT_STAGE=11_final

clock_report: $(FINAL).odb
	@mkdir -p $(FLOW_DIR)/logs
	$(REPORT_ENV) REPORT_FILE=$(FLOW_DIR)/clock_report_$(GRADE).rst $(PNR_RUN) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_report_$(GRADE).log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/clock_report_$(GRADE).log; exit 1; }
	@sed -n '/^Clock sink groups/,$$p' $(FLOW_DIR)/clock_report_$(GRADE).rst | tail -n 2

check_targets: $(FINAL).odb
	$(REPORT_ENV) $(PNR_RUN) scripts/check_targets.tcl 2>&1 \
	  | tee $(FLOW_DIR)/check_targets_$(GRADE).rpt | grep -E "^(PASS|FAIL|CHECK)|rror"; \
	  exit $${PIPESTATUS[0]}

# SETUP BY PATH GROUP
# One database timed at GRADE, with WNS, TNS and failing endpoints for each
# path group and the worst paths' make-up. TIMING_STAGE names the stage:
# placed stages are timed on the router's placement estimate, the routed
# global route on its global routes, and later ones on their extraction.
# TIMING_DIR and TIMING_STAGE can point at another build, such as a release's.
TIMING_DIR ?= $(FLOW_DIR)
TIMING_STAGE ?= 11_final
TIMING_PARASITICS = $(strip $(if $(filter 4_place 5_scan_stitch 6_place_repair 7_cts,$(TIMING_STAGE)),placement,\
  $(if $(filter 8_global_route,$(TIMING_STAGE)),global_routing,$(TIMING_DIR)/$(TIMING_STAGE).spef)))
TIMING_TREE = $(if $(filter 4_place 5_scan_stitch 6_place_repair,$(TIMING_STAGE)),0,1)

grade_timing: $(TIMING_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(TIMING_DIR)/logs
	GRADE=$(GRADE) SDC=$(SDC) RESULTS_DIR=$(TIMING_DIR) THREADS=$(THREADS) REPORT_DB=$< \
	  REPORT_PARASITICS=$(TIMING_PARASITICS) REPORT_TREE_BUILT=$(TIMING_TREE) \
	  REPORT_FILE=$(TIMING_DIR)/grade_timing_$(TIMING_STAGE)_$(GRADE).rst $(PNR_RUN) scripts/grade_timing.tcl \
	  > $(TIMING_DIR)/logs/grade_timing_$(TIMING_STAGE)_$(GRADE).log 2>&1 \
	  || { tail -n 20 $(TIMING_DIR)/logs/grade_timing_$(TIMING_STAGE)_$(GRADE).log; exit 1; }
	@sed -n '/^- ss/p;/^   \* - /{N;N;N;p}' $(TIMING_DIR)/grade_timing_$(TIMING_STAGE)_$(GRADE).rst | paste - - - - | awk 'NF' | head -n 20

# Feed points of sign-off's static drop analysis, for [power] in signoff/dceg.toml
bump_sources: $(FINAL).def
	@BUMP_DEF=$(FINAL).def $(PNR_RUN) scripts/bump_sources.tcl 2>&1 | grep -E "^(sources|# V)|rror"

# RELEASE PROOF
# The control port against release 2.2's, built from git, with every other
# RTL file checked unchanged, for a master that holds each valid until its
# handshake. prove_release_open drops that rule and passes only on a
# counterexample. The whole RTL against 2.2 under the same rule ended with
# no answer at its time limit, so prove_release_design stays out of
# sign-off.
PROVE_PORT_DIR ?= build/prove_port

.PHONY: prove_release_open prove_release_design

prove_release:
	bash scripts/prove_port.sh $(PROVE_PORT_DIR)/rule

prove_release_open:
	@bash scripts/prove_port.sh $(PROVE_PORT_DIR)/open --any-valids; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "prove_release_open: PASS: counterexample without the valid rule"; \
	else echo "prove_release_open: FAIL: a counterexample was expected (exit $$status)"; exit 1; fi

prove_release_design:
	bash scripts/prove_release.sh build/prove_release_design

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
# Rebuilds everything from synthesis to GDS, then signs the one layout off at
# 850 MHz (signoff/dceg.toml) and at 1,000 MHz (signoff/dceg_1g.toml), runs
# the own checks whose figures follow the grade at each grade and the others
# once, and fails if any of them fails.
SIGNOFF_JOBS ?= 8
VIEW_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_DIR)/dceg.v $(FINAL).gds
	@status=0; \
	for config in signoff/dceg.toml signoff/dceg_1g.toml; do \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory clock_report GRADE=$$grade || status=1; \
	  $(MAKE) --no-print-directory check_targets GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory check_floorplan_routed || status=1; \
	$(MAKE) --no-print-directory scan_sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views compare_views || status=1; \
	$(MAKE) --no-print-directory -j 2 check_handoff || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	$(MAKE) --no-print-directory prove_release || status=1; \
	$(MAKE) --no-print-directory prove_release_open || status=1; \
	exit $$status

# PICTURES
picture: doc/layout_placed.png doc/layout_routed.png doc/layout_spares.png

doc/layout_placed.png: $(PLACED).def flow/picture_floorplan.tcl flow/settings.tcl
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture_floorplan.tcl

doc/layout_routed.png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl

doc/layout_spares.png: $(FINAL).def flow/picture_spares.tcl flow/settings.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture_spares.tcl

# SPARE GROUPS
# The table of the integration notes, printed from the routed database.
.PHONY: spare_table
spare_table: doc/spare_groups.rst

doc/spare_groups.rst: $(FINAL).odb scripts/spare_table.tcl flow/settings.tcl
	TABLE_DB=$(FINAL).odb TABLE_FILE=$@ TABLE_SOURCE="the routed database, 11_final.odb" \
	  $(PNR_RUN) scripts/spare_table.tcl 2>&1 | grep -E "^spare_table|rror"

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# PIN TABLE
# The pins of a routed DEF as a table. flow/pins_1_3.tsv was printed from the
# final DEF of release 1.3 (build/eco/flow/12_irq.def, made by make eco_layout
# in a clone of 1c85056); the floorplan places the pins from it.
PIN_DEF ?= build/release_1_3/12_irq.def
PIN_TABLE ?= flow/pins_1_3.tsv

.PHONY: pin_table
pin_table:
	PIN_DEF=$(PIN_DEF) PIN_TABLE=$(PIN_TABLE) \
	  PIN_SOURCE="the release 1.3 final DEF (make eco_layout at commit 1c85056, MD5 $$(md5sum < $(PIN_DEF) | cut -c1-16))" \
	  $(PNR_RUN) scripts/pin_table.tcl

# DESIGN FILE OF THE 1 GHZ GRADE
# Sign-off runs the bench with the first clock's period of the design file,
# so dceg_1g has a copy of design.json with the periods of 1,000 MHz. It is
# generated, committed, and checked by make ci to be up to date.
design_1g.json: design.json
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  periods = {"clk": 1.0, "axi_clk": 2.0}; \
	  [c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in d["clocks"]]; \
	  d["generated"] = "by make design_1g.json from design.json, with the clock periods of the 1,000 MHz grade"; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' $< $@

.PHONY: check_design_1g
check_design_1g:
	@$(PYTHON) -c 'import json, sys; a = json.load(open("design.json")); b = json.load(open("design_1g.json")); \
	  b.pop("generated", None); [c.update(period_ns=None, target_ns=None) for c in a["clocks"] + b["clocks"]]; \
	  sys.exit(0 if a == b else "design_1g.json differs from design.json beyond the clock periods: run make design_1g.json")'
	@echo "design_1g.json agrees with design.json beyond the clock periods"

# LOCKSTEP COMPARISON OF MUTANT SURVIVORS
include tools/lockstep.mk

# PROOFS OF MUTANT SURVIVORS
include mutants.mk

# FAULTY COPIES OF THE RTL
# Each patch of tests/faults is applied to a copy of the RTL, and the release
# proof must end with a counterexample.
PROVE_FAULT_DIR ?= build/prove_faults
RELEASE_FAULTS ?= slverr_reset_high write_ready_on_read

.PHONY: prove_release_faults
prove_release_faults: $(addprefix prove_release_fault_,$(RELEASE_FAULTS))

prove_release_fault_%:
	bash scripts/prove_eco_fault.sh tests/faults/$*.patch rtl $(PROVE_FAULT_DIR)/release_$* \
	  scripts/prove_port.sh

# GDS DIGEST
# A digest of the GDS stream that a rebuild reproduces, and the layers whose
# shapes differ between two GDS files.
GDS_FILE ?= $(FINAL).gds
GDS_OTHER ?=

.PHONY: gds_digest gds_layers

gds_digest:
	$(PYTHON) scripts/gds_digest.py $(GDS_FILE)

gds_layers:
	@[ -n "$(GDS_OTHER)" ] || { echo "gds_layers: set GDS_OTHER to the GDS to compare with $(GDS_FILE)"; exit 2; }
	$(PYTHON) scripts/gds_layers.py $(GDS_FILE) $(GDS_OTHER)

# TIMING MODELS OF TWO BUILDS
include lib_compare.mk
