# LOCKSTEP COMPARISON
# The unchanged RTL and one mutant of the mutant check's own netlist run side
# by side under the testbench, from the same random start. LOCKSTEP_REPORT
# names the check's mutants folder of one draw, LOCKSTEP_MUTANTS its mutant
# numbers (none runs the netlist with no mutant on).
LOCKSTEP_REPORT ?= build/signoff/mutants_seed2/mutants
LOCKSTEP_MUTANTS ?= none
LOCKSTEP_NAME ?= $(notdir $(patsubst %/mutants,%,$(LOCKSTEP_REPORT)))
LOCKSTEP_DIR ?= build/lockstep/$(LOCKSTEP_NAME)
LOCKSTEP_RUNS ?= design random:11-14 axi:15-17 core_reset:18-20 axi_reset:21-23 phase:24-26 control:27-29 \
  stall:30-31 workload:32 directed:33 interrupt:34-35
LOCKSTEP_STARTS ?= 1 2
LOCKSTEP_JOBS ?= 6
LOCKSTEP_TIMEOUT ?= 900
LOCKSTEP_PERIOD_NS ?= 1.176
LOCKSTEP_RUN = poppy sim -f {files} --top dceg_tb --timescale 1ns/1ps --threads 1 --build-threads 1 {start_text} \
  {plusargs} +period_ns=$(LOCKSTEP_PERIOD_NS)

.PHONY: lockstep

lockstep:
	$(PYTHON) tests/lockstep/lockstep.py --report $(LOCKSTEP_REPORT) --out $(LOCKSTEP_DIR) --label $(LOCKSTEP_NAME) \
	  --mutants $(LOCKSTEP_MUTANTS) --runs $(LOCKSTEP_RUNS) --starts $(LOCKSTEP_STARTS) \
	  -j $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT) \
	  --simulator '$(LOCKSTEP_RUN)' \
	  --start-text 0 '--two-state=0 --two-state-module dceg' \
	  --start-text '*' '--two-state=random:{start} --two-state-module dceg' \
	  --fail-pattern '^(ERROR|FATAL)'
