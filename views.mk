# HAND-OFF VIEWS
# The routed block as the chip's integration receives it: abstract, netlist,
# GDS, the constraints of both modes, parasitics at each sign-off corner and
# a timing model for each mode and corner.
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_THREADS ?= 1
PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_FINAL = $(FLOW_DIR)/11_final
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_LIBRARIES = scripts/view_libraries.tcl flow/settings.tcl
VIEW_SDC_DIR ?= constraints

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dceg.$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/dceg.$(mode).sdc)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dceg.$(mode).$(corner).lib))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/dceg.,lef v gds clocks.rst) $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_LIBS)
VIEW_ENV = RESULTS_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS)

# A session that fails leaves the end of its log on the screen.
VIEW_LOG_TAIL = || { tail -n 20 $(1); exit 1; }

.PHONY: views compare_views check_handoff check_views

views: $(VIEW_FILES)

# ABSTRACT
$(VIEWS_DIR)/dceg.lef: $(VIEWS_FINAL).odb flow/views.tcl $(VIEW_LIBRARIES)
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_ENV) VIEW=abstract $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  $(call VIEW_LOG_TAIL,$(VIEWS_WORK)/abstract.log)

# PARASITICS
$(VIEWS_DIR)/dceg.%.spef: $(VIEWS_FINAL).odb flow/views.tcl $(VIEW_LIBRARIES)
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_ENV) VIEW=parasitics VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/parasitics_$*.log 2>&1 \
	  $(call VIEW_LOG_TAIL,$(VIEWS_WORK)/parasitics_$*.log)

# CONSTRAINTS
# The project's constraints source sign-off's helper for the port budgets.
# The hand-off copy names the reference pins that the helper chooses on the
# routed block instead, and is checked to give the same constraints.
$(VIEWS_DIR)/dceg.%.sdc: $(VIEW_SDC_DIR)/%.sdc scripts/handoff_sdc.tcl $(VIEW_LIBRARIES) $(VIEWS_FINAL).odb $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$< $(PNR_RUN) scripts/handoff_sdc.tcl > $(VIEWS_WORK)/handoff_$*.log 2>&1 \
	  $(call VIEW_LOG_TAIL,$(VIEWS_WORK)/handoff_$*.log)
	@tail -n 1 $(VIEWS_WORK)/handoff_$*.log

# The models are written without drivers, because the chip applies its own.
$(VIEWS_WORK)/%.model.sdc: $(VIEWS_DIR)/dceg.%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	grep -q '^create_clock' $@.tmp
	mv $@.tmp $@

# TIMING MODELS
# Each mode and corner has a session of its own, and make -j runs them side
# by side.
define VIEW_MODEL
$(VIEWS_DIR)/dceg.$(1).$(2).lib: $(VIEWS_FINAL).odb $(VIEWS_WORK)/$(1).model.sdc $(VIEWS_DIR)/dceg.$(2).spef \
  flow/views.tcl $(VIEW_LIBRARIES)
	$(VIEW_ENV) VIEW=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_WORK)/$(1).model.sdc \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
	  $(call VIEW_LOG_TAIL,$(VIEWS_WORK)/model_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_MODEL,$(mode),$(corner)))))

# COPIES
# The netlist is written by the same stage as the database.
$(VIEWS_DIR)/dceg.v: $(VIEWS_FINAL).odb
	@mkdir -p $(@D)
	cp $(VIEWS_FINAL).v $@

$(VIEWS_DIR)/dceg.gds: $(VIEWS_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# The per-sink-group clock report goes with the views.
$(VIEWS_DIR)/dceg.clocks.rst: $(VIEWS_FINAL).odb scripts/clock_report.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory clock_report
	cp $(FLOW_DIR)/clock_report.rst $@

# MODELS AGAINST FLAT TIMING
# Port slacks of the routed block with its SPEF and of each model in a
# wrapper, under the same clocks, derates, drivers and loads. The report is
# written whatever the outcome, and compare_views fails on its verdict. The
# bound in ps covers reading the models' tables between their points, and
# still catches a clock driver counted into every arc (about 25 ps).
COMPARE_DIR = $(VIEWS_WORK)/compare
COMPARE_BOUND ?= 5
COMPARE_TABLES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/$(mode).$(corner).tsv))

define VIEW_COMPARE
$(COMPARE_DIR)/$(1).$(2).flat.tsv: $(VIEWS_FINAL).odb $(VIEWS_DIR)/dceg.$(1).sdc $(VIEWS_DIR)/dceg.$(2).spef \
  scripts/compare_views.tcl $(VIEW_LIBRARIES)
	@mkdir -p $(COMPARE_DIR)
	$(VIEW_ENV) COMPARE_SIDE=flat VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR_RUN) scripts/compare_views.tcl \
	  > $(COMPARE_DIR)/flat_$(1)_$(2).log 2>&1 $(call VIEW_LOG_TAIL,$(COMPARE_DIR)/flat_$(1)_$(2).log)

$(COMPARE_DIR)/$(1).$(2).tsv: $(COMPARE_DIR)/$(1).$(2).flat.tsv $(VIEWS_DIR)/dceg.$(1).$(2).lib \
  $(VIEWS_DIR)/dceg.lef $(VIEWS_DIR)/dceg.v scripts/compare_views.tcl $(VIEW_LIBRARIES)
	$(VIEW_ENV) COMPARE_SIDE=model VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR_RUN) scripts/compare_views.tcl \
	  > $(COMPARE_DIR)/model_$(1)_$(2).log 2>&1 $(call VIEW_LOG_TAIL,$(COMPARE_DIR)/model_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_COMPARE,$(mode),$(corner)))))

$(VIEWS_DIR)/dceg.compare.rst: $(COMPARE_TABLES) scripts/compare_views.tcl
	$(VIEW_ENV) COMPARE_SIDE=report COMPARE_BOUND=$(COMPARE_BOUND) COMPARE_TABLES="$(COMPARE_TABLES)" \
	  $(PNR_RUN) scripts/compare_views.tcl > $(COMPARE_DIR)/report.log 2>&1 \
	  $(call VIEW_LOG_TAIL,$(COMPARE_DIR)/report.log)

compare_views: $(VIEWS_DIR)/dceg.compare.rst
	@grep -E '^(PASS|FAIL) ' $<
	@grep -q '^PASS ' $<

# HAND-OFF CONSTRAINTS ON THEIR OWN
# Each copy is read in a fresh session of the open timer from the kit's views
# and the hand-off views alone, in an environment that reaches no sign-off
# installation.
OPENROAD_EXE ?= $(shell command -v openroad)
HANDOFF_ENV = env -i HOME=$(HOME) PATH=/usr/bin:/bin FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR)
HANDOFF_CHECKS = $(addprefix check_handoff_,$(VIEW_MODES))

.PHONY: $(HANDOFF_CHECKS)

check_handoff: $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS): check_handoff_%: $(VIEWS_DIR)/dceg.%.sdc $(VIEWS_DIR)/dceg.v $(VIEWS_DIR)/dceg.SS.spef \
  scripts/check_handoff.tcl $(VIEW_LIBRARIES)
	@! grep -n /opt/signoff $< || { echo "FAIL $* names the sign-off installation"; exit 1; }
	@$(HANDOFF_ENV) HANDOFF_MODE=$* $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_handoff.tcl \
	  > $(VIEWS_WORK)/check_handoff_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|note|figure) ' $(VIEWS_WORK)/check_handoff_$*.log || tail -n 20 $(VIEWS_WORK)/check_handoff_$*.log; \
	test $$status -eq 0 && grep -q '^PASS $* handoff' $(VIEWS_WORK)/check_handoff_$*.log

# CHECK
check_views: views $(VIEWS_DIR)/dceg.compare.rst
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_FINAL).def --figures
