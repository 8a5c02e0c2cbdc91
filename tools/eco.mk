# INTERRUPT CELLS
# The interrupt logic of release 1.3 alone, synthesized for the ECO to copy
# into the routed database. eco_copy writes the copy anew, so the netlist
# follows the sums of its inputs rather than their dates.
ECO_CELLS_DIR = $(ECO_FLOW)/irq_cells
ECO_CELLS = $(ECO_CELLS_DIR)/dceg_irq_cells.v
ECO_CELLS_INPUTS = tools/eco_synth.tcl eco/dceg_irq_cells.v eco/dceg_irq_cells.sdc $(ECO_SRC)/rtl/dceg_irq.v

$(ECO_CELLS_DIR)/inputs.sum: $(ECO_CELLS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_CELLS_INPUTS) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CELLS): $(ECO_CELLS_DIR)/inputs.sum
	gatesyn tools/eco_synth.tcl $(ECO_CELLS_DIR) $(ECO_SRC)/rtl > $(ECO_CELLS_DIR)/synth.log 2>&1 \
	  || (tail -n 20 $(ECO_CELLS_DIR)/synth.log; exit 1)
	grep -h "PROOF-001\|FLOW-040" $(ECO_CELLS_DIR)/synth.log
