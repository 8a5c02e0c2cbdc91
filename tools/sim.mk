# GATE-LEVEL SIMULATION
SIM_DIR ?= build/sim
FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/syn
SIM_THREADS ?= 4
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# dff.v is left out, because it repeats flops of the sequential file
CELL_MODELS = $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS = models/fakeram7_64x28.v models/fakeregfile_64x64.v
SIM_RUN = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# The cell models carry only RVT names, so each run simulates a copy of its
# netlist in which the LVT and SLVT cells bear the RVT name of the same function.
RVT_NAMES = sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /'

.PHONY: scan_sim xcheck xcheck_final xcheck_synth regression

# SCAN SHIFT
# The chain table holds each chain's flop count and its inversion (one per
# SDFHx1 stage) from the stitch report. Its total must match the scan flops
# of the netlist.
SCAN_NETLIST ?= $(FLOW_DIR)/11_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/5_scan_chains.rpt
SCAN_SEED ?= 1

scan_sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv $(SRAM_MODELS)
	@mkdir -p $(SIM_DIR)/scan
	awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ { printf "%x %x\n", $$3, $$3 % 2 }' $(SCAN_CHAINS) > $(SIM_DIR)/scan/chains.hex
	@chained=$$(awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ { total += $$3 } END { print total + 0 }' $(SCAN_CHAINS)); \
	placed=$$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_' $(SCAN_NETLIST)); \
	echo "$$chained flops in the chain report, $$placed scan flops in $(SCAN_NETLIST)"; \
	test "$$chained" -gt 0 && test "$$chained" -eq "$$placed"
	$(RVT_NAMES) $(SCAN_NETLIST) > $(SIM_DIR)/scan/netlist.v
	@start=$$(date +%s); \
	$(SIM_RUN) --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/scan/netlist.v tb/scan_shift_tb.sv \
	  +chains=$(SIM_DIR)/scan/chains.hex +seed=$(SCAN_SEED) > $(SIM_DIR)/scan/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(chain [0-9]|SCAN SHIFT)" $(SIM_DIR)/scan/sim.log || tail -n 20 $(SIM_DIR)/scan/sim.log; \
	echo "scan shift took $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SIM_DIR)/scan/sim.log

# RESET X CHECK
# Both netlists start from X and are reset as the interface specification
# states. XCHECK_FINAL and XCHECK_SYNTH choose the netlists.
XCHECK_FINAL ?= $(FLOW_DIR)/11_final.v
XCHECK_SYNTH ?= $(SYNTH_DIR)/dceg.v
XCHECK_SEED ?= 1
XCHECK_BENCH ?= tb/netlist_reset_tb.sv
XCHECK_DEFINES ?=

xcheck: xcheck_final xcheck_synth

# Each run defines XCHECK_NETLIST_FINAL or XCHECK_NETLIST_SYNTH, so that a bench
# can reach cells that the two netlists name differently (the release 2.2
# shown flops). tb/netlist_reset_tb.sv reads neither.
xcheck_final: XCHECK_NETLIST = $(XCHECK_FINAL)
xcheck_final: XCHECK_KIND = FINAL
xcheck_final: $(XCHECK_FINAL)
xcheck_synth: XCHECK_NETLIST = $(XCHECK_SYNTH)
xcheck_synth: XCHECK_KIND = SYNTH
xcheck_synth: $(XCHECK_SYNTH)

xcheck_final xcheck_synth: $(XCHECK_BENCH) $(SRAM_MODELS)
	@mkdir -p $(SIM_DIR)/$@
	$(RVT_NAMES) $(XCHECK_NETLIST) > $(SIM_DIR)/$@/netlist.v
	@start=$$(date +%s); \
	$(SIM_RUN) --top netlist_reset_tb $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/$@/netlist.v $(XCHECK_BENCH) \
	  +define+XCHECK_NETLIST_$(XCHECK_KIND) $(XCHECK_DEFINES) +seed=$(XCHECK_SEED) > $(SIM_DIR)/$@/sim.log 2>&1; \
	status=$$?; \
	grep -E "^RESET XCHECK" $(SIM_DIR)/$@/sim.log || tail -n 20 $(SIM_DIR)/$@/sim.log; \
	echo "$(XCHECK_NETLIST) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(SIM_DIR)/$@/sim.log

# BENCH REGRESSION
# Every test, seed and start of the RTL bench, in the simulator and in the
# runs that the Makefile adds in REGRESSION_MORE. Start 0 is all zeros, start
# N draws every register and memory word from seed N, and start x runs in four
# states from unknown values. Passing logs are deleted, failing ones kept.
REGRESSION_FILES ?= tb/dceg.f
REGRESSION_TESTS ?= workload random stall axi core_reset axi_reset phase control directed interrupt w1c withdraw
REGRESSION_SEEDS ?= 1-20
REGRESSION_STARTS ?= 0 1 2
REGRESSION_JOBS ?= 6
REGRESSION_TIMEOUT ?= 120
REGRESSION_DIR ?= build/regression
REGRESSION_SELECT ?= simulator verilator
REGRESSION_PERIOD_NS ?= 1.176
REGRESSION_RUN = poppy sim -f $(REGRESSION_FILES) --top dceg_tb --timescale 1ns/1ps --threads 1 --build-threads 1

regression: regression_builds
	$(PYTHON) scripts/regression.py --out $(REGRESSION_DIR) --label $(REGRESSION_DIR) \
	  -j $(REGRESSION_JOBS) --timeout $(REGRESSION_TIMEOUT) --select $(REGRESSION_SELECT) \
	  --tests $(REGRESSION_TESTS) --seeds $(REGRESSION_SEEDS) --starts $(REGRESSION_STARTS) \
	  --simulator simulator '$(REGRESSION_RUN) {start_text} +test={test} +seed={seed} +period_ns=$(REGRESSION_PERIOD_NS)' \
	  --start-text simulator 0 '--two-state=0 --two-state-module dceg' \
	  --start-text simulator x '' \
	  --start-text simulator '*' '--two-state=random:{start} --two-state-module dceg' \
	  --fail-pattern simulator '^(ERROR|FATAL)' \
	  $(REGRESSION_MORE)
