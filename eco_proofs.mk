# PROOF OF THE PATCHED RTL
# The patched copy against the 2.1 RTL, every port compared from the end of a
# reset. prove_eco assumes that no STATUS write carries a 1 in bits [3:1];
# prove_eco_open drops that rule and passes only on a counterexample.
PROVE_ECO_DIR ?= build/prove_eco
PROVE_ECO_TIME_LIMIT ?= 2400

.PHONY: prove_eco prove_eco_open prove_eco_faults

prove_eco: eco_copy
	bash scripts/prove_eco.sh $(PROVE_ECO_DIR)/assumed --rtl $(ECO_SRC)/rtl --time-limit $(PROVE_ECO_TIME_LIMIT)

prove_eco_open: eco_copy
	@bash scripts/prove_eco.sh $(PROVE_ECO_DIR)/open --rtl $(ECO_SRC)/rtl --any-writes --time-limit $(PROVE_ECO_TIME_LIMIT); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "prove_eco_open: PASS: counterexample without the STATUS write rule"; \
	else echo "prove_eco_open: FAIL: a counterexample was expected (exit $$status)"; exit 1; fi

# FAULTY COPIES
# Each patch of tests/faults is applied to a copy of the RTL that its proof
# reads, and the proof must end with a counterexample. A fault outside the
# sticky clears is caught by either proof; the first one of ECO_FAULTS lies
# in the patched logic itself.
PROVE_ECO_FAULT_DIR ?= build/prove_eco_faults
ECO_FAULTS ?= eco_order_record_dropped write_ready_on_read
RELEASE_FAULTS ?= slverr_reset_high write_ready_on_read

prove_eco_faults: $(addprefix prove_eco_fault_,$(ECO_FAULTS)) $(addprefix prove_release_fault_,$(RELEASE_FAULTS))

prove_eco_fault_%: eco_copy
	bash scripts/prove_eco_fault.sh tests/faults/$*.patch $(ECO_SRC)/rtl $(PROVE_ECO_FAULT_DIR)/eco_$* \
	  scripts/prove_eco.sh --time-limit $(PROVE_ECO_TIME_LIMIT)

prove_release_fault_%:
	bash scripts/prove_eco_fault.sh tests/faults/$*.patch rtl $(PROVE_ECO_FAULT_DIR)/release_$* \
	  scripts/prove_release.sh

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
