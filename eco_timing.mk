# TIMING RECORD OF THE ECO
# Endpoint slack of the 2.1 database and of the ECO'd one at both grades,
# the worst paths through the nets that the used spares drive, and the
# record in runs/ that is written from them.
ECO_TIMING_DIR ?= $(ECO_DIR)/timing
ECO_TIMING_RECORD ?= runs/eco_timing_2_2.rst
ECO_TIMING_SLACK = $(foreach label,before after,$(foreach grade,$(GRADES),$(ECO_TIMING_DIR)/slack_$(label)_$(grade).tsv))
ECO_TIMING_PATHS = $(foreach grade,$(GRADES),$(ECO_TIMING_DIR)/paths_after_$(grade).rpt)
ECO_TIMING_INPUTS = eco/eco_slack.tcl $(FLOW_COMMON) constraints/func.sdc

.PHONY: eco_timing_report
eco_timing_report: $(ECO_TIMING_RECORD)

$(ECO_LAYOUT).rpt: $(ECO_LAYOUT).odb ;

# The slack file is appended to, so each run starts it afresh.
$(ECO_TIMING_DIR)/slack_before_%.tsv: $(ECO_TIMING_INPUTS) $(ECO_START_DIR)/11_final.odb $(ECO_START_DIR)/11_final.spef
	@mkdir -p $(@D)/logs
	@rm -f $@
	GRADE=$* RESULTS_DIR=$(ECO_TIMING_DIR) THREADS=$(THREADS) SDC=constraints/func.sdc \
	  SLACK_DB=$(ECO_START_DIR)/11_final.odb SLACK_SPEF=$(ECO_START_DIR)/11_final.spef SLACK_FILE=$@ \
	  SLACK_LABEL=before SLACK_SPARES= SLACK_USED= SLACK_THROUGH= \
	  $(PNR_RUN) eco/eco_slack.tcl > $(@D)/logs/slack_before_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/slack_before_$*.log; rm -f $@; exit 1; }

$(ECO_TIMING_DIR)/slack_after_%.tsv $(ECO_TIMING_DIR)/paths_after_%.rpt: $(ECO_TIMING_INPUTS) $(ECO_SPARES_USED) \
  $(ECO_LAYOUT).odb $(ECO_LAYOUT).spef
	@mkdir -p $(@D)/logs
	@rm -f $(@D)/slack_after_$*.tsv $(@D)/paths_after_$*.rpt
	GRADE=$* RESULTS_DIR=$(ECO_TIMING_DIR) THREADS=$(THREADS) SDC=constraints/func.sdc \
	  SLACK_DB=$(ECO_LAYOUT).odb SLACK_SPEF=$(ECO_LAYOUT).spef SLACK_FILE=$(@D)/slack_after_$*.tsv \
	  SLACK_LABEL=after SLACK_SPARES= SLACK_USED=$(ECO_SPARES_USED) SLACK_THROUGH= \
	  SLACK_PATHS=$(@D)/paths_after_$*.rpt \
	  $(PNR_RUN) eco/eco_slack.tcl > $(@D)/logs/slack_after_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/slack_after_$*.log; rm -f $(@D)/slack_after_$*.tsv $(@D)/paths_after_$*.rpt; exit 1; }

$(ECO_TIMING_RECORD): scripts/eco_timing_report.py $(ECO_TIMING_SLACK) $(ECO_TIMING_PATHS) $(ECO_SPARES_USED) \
  $(ECO_START_DIR)/11_final.def $(ECO_LAYOUT).def $(ECO_LAYOUT).rpt
	$(PYTHON) scripts/eco_timing_report.py --out $@ --command "make eco_timing_report" \
	  --used $(ECO_SPARES_USED) --eco-report $(ECO_LAYOUT).rpt \
	  --before-db $(ECO_START_DIR)/11_final.odb --before-spef $(ECO_START_DIR)/11_final.spef \
	  --before-def $(ECO_START_DIR)/11_final.def \
	  --after-db $(ECO_LAYOUT).odb --after-spef $(ECO_LAYOUT).spef --after-def $(ECO_LAYOUT).def \
	  --slack $(ECO_TIMING_SLACK) --paths $(foreach grade,$(GRADES),$(grade)=$(ECO_TIMING_DIR)/paths_after_$(grade).rpt)
