# HAND-OFF VIEWS
# The routed block as the chip's integration receives it: abstract, netlist,
# GDS and constraints, and Liberty and parasitics at each sign-off corner.
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
VIEW_CORNERS = SS TT FF
VIEW_THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_FINAL = $(FLOW_DIR)/11_final
VIEWS_WORK = $(VIEWS_DIR)/work

VIEW_FILES = $(addprefix $(VIEWS_DIR)/dceg.,lef v gds func.sdc shift.sdc clocks.rst) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dceg.$(corner).lib $(VIEWS_DIR)/dceg.$(corner).spef)
VIEW_ENV = RESULTS_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS)

.PHONY: views check_views

views: $(VIEW_FILES)

# ABSTRACT
$(VIEWS_DIR)/dceg.lef: $(VIEWS_FINAL).odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_ENV) VIEW=abstract $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }

# TIMING AND PARASITICS
# The timing model is written from a copy of the SDC without its drivers,
# because the top applies its own. Each corner has a session of its own, and
# make -j runs them side by side.
$(VIEWS_WORK)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/dceg.%.lib $(VIEWS_DIR)/dceg.%.spef: $(VIEWS_FINAL).odb $(VIEWS_WORK)/func.sdc flow/views.tcl flow/settings.tcl
	$(VIEW_ENV) VIEW=$* VIEW_SDC=$(VIEWS_WORK)/func.sdc $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/$*.log; rm -f $(VIEWS_DIR)/dceg.$*.lib $(VIEWS_DIR)/dceg.$*.spef; exit 1; }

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

$(VIEWS_DIR)/dceg.%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# CHECK
check_views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_FINAL).def --figures
