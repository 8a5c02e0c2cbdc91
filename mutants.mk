# MUTANT PROOFS
# Proves mutants of one draw of the sign-off mutant check equal to the RTL
# after a reset, from the check's own mutated netlist. MUTANT_COMPARE=pins
# compares every SRAM pin at every step, and access compares the enables at
# every step and the other pins only under their enable.
MUTANT_REPORT ?= build/signoff/mutants_seed2/mutants
MUTANTS ?= 92 94 100
MUTANT_COMPARE ?= pins
MUTANT_DIR ?= build/prove_mutants/$(notdir $(patsubst %/,%,$(dir $(MUTANT_REPORT))))
MUTANT_TIME_LIMIT ?= 3600

.PHONY: prove_mutants

prove_mutants: $(addprefix prove_mutant_,$(MUTANTS))

# One target for each mutant, so that make -j runs them side by side.
prove_mutant_%:
	bash scripts/prove_mutant.sh $(MUTANT_REPORT) $* --compare $(MUTANT_COMPARE) \
	  --work $(MUTANT_DIR)/$*_$(MUTANT_COMPARE) --time-limit $(MUTANT_TIME_LIMIT)
