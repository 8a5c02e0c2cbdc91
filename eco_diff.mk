# ECO MAPPING FROM THE NETLISTS
# The synthesized 2.1 and patched netlists are compared register by register,
# each difference is derived as gates, and the gates are held against the
# spares that eco/spares_used.txt lists. The table goes to ECO_DIFF_DOC. The
# netlists are read as they stand (make synth eco_synth writes them), and a
# missing one stops the run.
ECO_DIFF_DIR ?= $(ECO_DIR)/diff
ECO_DIFF_OLD ?= $(SYNTH_DIR)/dceg.v
ECO_DIFF_NEW ?= $(ECO_SYNTH_DIR)/dceg.v
ECO_DIFF_SPARES ?= eco/spares_used.txt
ECO_DIFF_DOC ?= doc/eco_mapping_2_2.rst
ECO_DIFF_TIME_LIMIT ?= 1800

.PHONY: eco_diff

eco_diff:
	$(PYTHON) scripts/eco_diff.py $(ECO_DIFF_OLD) $(ECO_DIFF_NEW) --work $(ECO_DIFF_DIR) --spares $(ECO_DIFF_SPARES) \
	  --doc $(ECO_DIFF_DOC) --time-limit $(ECO_DIFF_TIME_LIMIT) --command "make eco_diff"
