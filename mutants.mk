# MUTANT PROOFS
# Proves mutants of one draw of the sign-off mutant check equal to the RTL
# after a reset, from the check's own mutated netlist. MUTANT_COMPARE=pins
# compares every SRAM pin at every step, and access compares the enables at
# every step and the other pins only under their enable. MUTANT_RTL must be
# the RTL that the draw mutated, so a draw on the release 2.2 copy takes
# MUTANT_RTL=build/eco/src/rtl.
MUTANT_REPORT ?= build/signoff/mutants_seed2/mutants
MUTANT_RTL ?= rtl
MUTANTS ?= 92 94 100
MUTANT_COMPARE ?= pins
MUTANT_DIR ?= build/prove_mutants/$(notdir $(patsubst %/,%,$(dir $(MUTANT_REPORT))))
MUTANT_TIME_LIMIT ?= 3600

.PHONY: prove_mutants

prove_mutants: $(addprefix prove_mutant_,$(MUTANTS))

# One target for each mutant, so that make -j runs them side by side.
prove_mutant_%:
	bash scripts/prove_mutant.sh $(MUTANT_REPORT) $* --compare $(MUTANT_COMPARE) --rtl $(MUTANT_RTL) \
	  --work $(MUTANT_DIR)/$*_$(MUTANT_COMPARE) --time-limit $(MUTANT_TIME_LIMIT)
