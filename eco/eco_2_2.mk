# Release 2.2's STATUS clear ECO, the part of the Makefile that built and
# checked it, as it stood at commit 5be1597. The build does not include this
# file: the ECO, its patches and checks run in a checkout of 5be1597.

# RELEASE 2.2 STATUS CLEAR ECO
# The frozen 2.1 design's files stay as they are. The ECO's changes are
# patches that apply, in this order and without offset or fuzz, to a copy
# under build/eco/src. build/eco/design.json and design_1g.json name the
# copy's files from the project's root, so that sign-off judges the copy from
# here.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
# Every patch is named, so that a missing one stops make rather than leaving
# a partly patched copy.
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch eco/reset_check.patch
ECO_FROZEN = rtl tb tests constraints models design.json design_1g.json
ECO_FROZEN_FILES = $(shell find $(ECO_FROZEN) -type f 2>/dev/null | sort)

.PHONY: eco_copy
eco_copy: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json $(ECO_DIR)/design_1g.json: $(ECO_PATCHES) $(ECO_FROZEN_FILES) scripts/eco_copy.sh
	bash scripts/eco_copy.sh $(ECO_SRC) $(ECO_DIR) $(ECO_PATCHES)
	@touch $(ECO_DIR)/design.json $(ECO_DIR)/design_1g.json

# ECO LAYOUT
# The routed and filled 2.1 database takes the fix on its spares: only
# connections and wires change. Like the layout stages, the step runs again
# only when the sums of its inputs change. ECO_START_DIR is the frozen
# flow's folder, kept apart from FLOW_DIR, which the checks of the ECO'd
# layout set to their own folder.
ECO_FLOW = $(ECO_DIR)/flow
ECO_LAYOUT = $(ECO_FLOW)/12_w1c
ECO_START_DIR ?= build/flow
# The 2.1 abstract sets the ECO's keep-out (eco/eco.tcl, section KEEP-OUT).
ECO_ABSTRACT ?= build/views/dceg.lef
12_w1c_INPUTS = eco/eco.tcl eco/eco_slack.tcl eco/spares_used.txt $(PNR_ECO_ROUTE_HOOK) $(FLOW_COMMON) constraints/func.sdc \
  $(ECO_START_DIR)/11_final.odb $(ECO_START_DIR)/11_final.spef scripts/lef_keepout.py $(ECO_ABSTRACT)

.PHONY: eco_layout
eco_layout: $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds

# The ECO starts only from the released 2.1 layout: the rebuilt final DEF,
# database and parasitics must have the sums in eco/start.md5 (the DEF's is
# that of the 2.1 release record).
$(ECO_FLOW)/12_w1c.sum: $(12_w1c_INPUTS) eco/start.md5 FORCE
	@mkdir -p $(@D)
	@cd $(ECO_START_DIR) && md5sum --check --quiet $(CURDIR)/eco/start.md5 \
	  || { echo "ECO start: $(ECO_START_DIR) does not hold the released 2.1 layout of eco/start.md5"; exit 1; }
	@{ sha256sum $(12_w1c_INPUTS); echo "GRADE $(LAYOUT_GRADE)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_LAYOUT).odb: $(ECO_FLOW)/12_w1c.sum
	@mkdir -p $(ECO_FLOW)/logs
	@echo "layout stage 12_w1c"
	@start=$$(date +%s); \
	GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(ECO_FLOW) THREADS=$(THREADS) SDC=constraints/func.sdc \
	  ECO_START=$(ECO_START_DIR)/11_final.odb ECO_ABSTRACT=$(ECO_ABSTRACT) PYTHON=$(PYTHON) \
	  $(PNR_RUN) eco/eco.tcl > $(ECO_FLOW)/logs/12_w1c.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/12_w1c.log; rm -f $@; exit 1; }; \
	echo "layout stage 12_w1c took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/12_w1c.log

$(ECO_LAYOUT).def $(ECO_LAYOUT).v $(ECO_LAYOUT).spef: $(ECO_LAYOUT).odb ;

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(ECO_LAYOUT).def --top dceg --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS))

include eco_proofs.mk
include eco_bench_faults.mk
include eco_diff.mk
include lib_compare.mk
include eco_script_faults.mk

# RELEASE 2.2 CHECKS
# The routed checks and the view scripts read the final database as 11_final
# in their results folder, so the ECO'd layout is given to them as links of
# that name to the ECO stage's files. The ECO adds no cell, so the hold lists,
# the scan chains and the floorplan's start are those of the frozen flow. The
# inner make takes the links as they are and never rebuilds them as a stage.
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FROZEN_LINKS = $(addprefix $(ECO_FINAL_DIR)/,7_cts_hold_cells.txt 8_global_route_hold_cells.txt \
  10_eco_hold_cells.txt 5_scan_chains.rpt 3_scan_swap.def)
ECO_FINAL_FILES = $(addprefix $(ECO_FINAL_DIR)/11_final.,odb def v gds spef) $(ECO_FROZEN_LINKS)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views SIM_DIR=$(ECO_DIR)/sim \
  VIEW_LEF_KEEP=$(ECO_ABSTRACT) \
  XCHECK_SYNTH=$(ECO_SYNTH_DIR)/dceg.v XCHECK_BENCH=$(ECO_SRC)/tb/netlist_reset_tb.sv $(addprefix -o ,$(ECO_FINAL_FILES))
ECO_CONFIGS = signoff/dceg_w1c.toml signoff/dceg_w1c_1g.toml

# The ECO levels judged early. CI builds no ECO'd layout, so they read the
# patched copy's synthesized netlist.
.PHONY: eco_early
eco_early: $(ECO_SYNTH_DIR)/dceg.v
	@status=0; for config in $(ECO_CONFIGS); do \
	  signoff run $$config --early $(ECO_SYNTH_DIR)/dceg.v --out build/signoff/early_$$(basename $$config .toml) || status=1; \
	done; exit $$status

.PHONY: eco_final eco_checks eco_signoff eco_check_floorplan eco_xcheck eco_views \
  $(foreach grade,$(GRADES),eco_clock_report_$(grade) eco_check_targets_$(grade))

eco_final: $(ECO_FINAL_FILES)

$(ECO_FINAL_DIR)/11_final.%: $(ECO_LAYOUT).%
	@mkdir -p $(@D)/logs
	ln -sfn $$(realpath -m --relative-to=$(@D) $<) $@

$(ECO_FROZEN_LINKS): $(ECO_FINAL_DIR)/%: $(ECO_START_DIR)/%
	@mkdir -p $(@D)
	ln -sfn $$(realpath -m --relative-to=$(@D) $<) $@

define ECO_GRADE_CHECKS
eco_clock_report_$(1) eco_check_targets_$(1): eco_%_$(1): $$(ECO_FINAL_FILES)
	$$(ECO_MAKE) $$* GRADE=$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call ECO_GRADE_CHECKS,$(grade))))

# Floorplan, pins, chains and spares of the ECO'd layout, the used spares
# judged by their own rules
eco_check_floorplan: $(ECO_FINAL_FILES) $(ECO_SPARES_USED) $(ECO_START_DIR)/11_final.def
	GRADE=$(LAYOUT_GRADE) CHECK_ROUTED=1 CHECK_IRQ=1 CHECK_DEF=$(ECO_FINAL_DIR)/11_final.def \
	  CHECK_ODB=$(ECO_FINAL_DIR)/11_final.odb START_DEF=$(ECO_FINAL_DIR)/3_scan_swap.def \
	  CHECK_SPARES_USED=$(ECO_SPARES_USED) CHECK_SPARES_START=$(ECO_START_DIR)/11_final.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_FLOW)/check_floorplan_routed.rpt | grep -E "^(PASS|FAIL|CHECK|NOT)"; \
	  exit $${PIPESTATUS[0]}

eco_scan_sim: $(ECO_FINAL_FILES)
	$(ECO_MAKE) scan_sim

# The reset check finds the spare flop of each shown bit by its use in the
# list of used spares.
ECO_SHOWN_BITS = order sequence break
ECO_SHOWN_FLOP = $(shell awk -F'\t' '$$2 ~ /^$(1) shown:/ {print $$1}' $(ECO_SPARES_USED))
ECO_XCHECK_DEFINES = $(foreach bit,$(ECO_SHOWN_BITS),+define+SHOWN_$(shell echo $(bit) | tr a-z A-Z)_FLOP=dut.$(call ECO_SHOWN_FLOP,$(bit)))

eco_xcheck: $(ECO_FINAL_FILES) $(ECO_SYNTH_DIR)/dceg.v $(ECO_DIR)/design.json $(ECO_SPARES_USED)
	@$(foreach bit,$(ECO_SHOWN_BITS),[ $(words $(call ECO_SHOWN_FLOP,$(bit))) -eq 1 ] \
	  || { echo "eco_xcheck: $(ECO_SPARES_USED) names $(words $(call ECO_SHOWN_FLOP,$(bit))) spares for '$(bit) shown'"; exit 1; };)
	$(ECO_MAKE) xcheck XCHECK_DEFINES="$(ECO_XCHECK_DEFINES)"

# The hand-off keeps 2.1's LEF: the abstract written from the ECO'd database
# must keep its size and pins and block no area that 2.1's leaves free
# (views.mk, VIEW_LEF_KEEP), and its differences from 2.1's are listed. The
# timing models keep 2.1's pins and arcs, and their changes are listed.
eco_views: $(ECO_FINAL_FILES) $(VIEWS_DIR)/dceg.lef
	@status=0; \
	$(ECO_MAKE) -j $(VIEW_JOBS) views compare_views || status=1; \
	$(ECO_MAKE) -j 2 check_handoff || status=1; \
	$(ECO_MAKE) check_views || status=1; \
	$(PYTHON) scripts/lef_compare.py $(VIEWS_DIR)/dceg.lef $(ECO_DIR)/views/work/written/dceg.lef --corner-report $(ECO_LAYOUT).rpt || status=1; \
	cmp $(VIEWS_DIR)/dceg.lef $(ECO_DIR)/views/dceg.lef && echo "eco_views: the hand-off LEF is 2.1's" || status=1; \
	$(MAKE) --no-print-directory lib_compare LIB_COMPARE_OLD=$(VIEWS_DIR) LIB_COMPARE_NEW=$(ECO_DIR)/views || status=1; \
	exit $$status

# Every own check of the ECO'd layout, at each grade where its figures follow
# the grade
eco_checks: $(ECO_FINAL_FILES)
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory eco_clock_report_$$grade || status=1; \
	  $(MAKE) --no-print-directory eco_check_targets_$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory eco_check_floorplan || status=1; \
	$(MAKE) --no-print-directory eco_scan_sim || status=1; \
	$(MAKE) --no-print-directory eco_xcheck || status=1; \
	$(MAKE) --no-print-directory eco_equiv EQUIV_NETLIST=$(ECO_LAYOUT).v || status=1; \
	$(MAKE) --no-print-directory eco_views || status=1; \
	$(MAKE) --no-print-directory eco_timing_report || status=1; \
	$(MAKE) --no-print-directory eco_diff || status=1; \
	$(MAKE) --no-print-directory -j 2 prove_eco prove_eco_open || status=1; \
	exit $$status

# Sign-off of the ECO'd layout at both grades, then its own checks
eco_signoff: eco_synth eco_layout
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco_checks || status=1; \
	exit $$status

# PICTURE OF THE ECO
# The sequencer's part of the control corner after the ECO: used spares, the
# three sticky bits and the new nets.
.PHONY: eco_picture
eco_picture: doc/layout_eco_2_2.png

doc/layout_eco_2_2.png: $(ECO_LAYOUT).def eco/picture_corner.tcl eco/spares_used.txt flow/settings.tcl
	PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_USED=eco/spares_used.txt PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) -gui eco/picture_corner.tcl

# The spare table of the integration notes, printed from the ECO database
# with the used spares marked
.PHONY: eco_spare_table
eco_spare_table: doc/spare_groups_2_2.rst

doc/spare_groups_2_2.rst: $(ECO_LAYOUT).odb scripts/spare_table.tcl flow/settings.tcl $(ECO_SPARES_USED)
	TABLE_DB=$(ECO_LAYOUT).odb TABLE_FILE=$@ TABLE_USED=$(ECO_SPARES_USED) \
	  TABLE_SOURCE="the release 2.2 ECO database, 12_w1c.odb" \
	  $(PNR_RUN) scripts/spare_table.tcl 2>&1 | grep -E "^spare_table|rror"

include eco_timing.mk
