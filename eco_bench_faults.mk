# W1C TEST AGAINST FAULTS IN THE SHOWN CLEARS
# Each fault patch is applied after the ECO's patches, exactly, to a copy of
# its own, and the W1C test of the patched bench runs on that copy in every
# simulator of ECO_BENCH_FAULTS_SELECT. Every run of a fault must stop at a
# BENCH FAIL, and the same runs on a copy without a fault (control) must
# pass. The copies are built and run one after the other, so that no more
# than ECO_BENCH_FAULTS_JOBS threads work at a time.
ECO_BENCH_FAULTS_DIR ?= build/eco_bench_faults
ECO_BENCH_FAULT_PATCH_DIR ?= tests/faults
ECO_BENCH_FAULTS ?= eco_order_record_dropped eco_order_clear_ungated eco_order_gated_by_sequence eco_order_shown_two_stages \
  eco_sequence_clear_from_bit eco_sequence_shown_two_stages eco_break_shown_next eco_break_shown_two_stages \
  eco_record_clear_ungated eco_sequence_gated_by_break eco_break_gated_by_order
ECO_BENCH_FAULTS_TEST ?= w1c
ECO_BENCH_FAULTS_SEED ?= 1-10
ECO_BENCH_FAULTS_STARTS ?= 0
ECO_BENCH_FAULTS_PERIOD_NS ?= 1.176
ECO_BENCH_FAULTS_SELECT ?= $(REGRESSION_SELECT)
ECO_BENCH_FAULTS_JOBS ?= 4
ECO_BENCH_FAULTS_TIMEOUT ?= 60

.PHONY: eco_bench_faults

eco_bench_faults:
	@[ -n "$(strip $(ECO_BENCH_FAULTS))" ] || { echo "eco_bench_faults: FAIL: ECO_BENCH_FAULTS names no fault"; exit 1; }
	@start=$$(date +%s); \
	for name in control $(ECO_BENCH_FAULTS); do \
	  $(MAKE) --no-print-directory eco_bench_fault_$$name; \
	done; \
	$(PYTHON) scripts/eco_bench_faults.py $(ECO_BENCH_FAULTS_DIR) --control control --faults $(ECO_BENCH_FAULTS) \
	  --select $(ECO_BENCH_FAULTS_SELECT) --seeds "$(ECO_BENCH_FAULTS_SEED)" --starts $(ECO_BENCH_FAULTS_STARTS) --label "test $(ECO_BENCH_FAULTS_TEST), seed $(ECO_BENCH_FAULTS_SEED), start $(ECO_BENCH_FAULTS_STARTS), $(ECO_BENCH_FAULTS_PERIOD_NS) ns"; \
	status=$$?; \
	echo "eco_bench_faults took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# One copy and its runs. A step that fails leaves its reason in the case's
# folder as the file problem, which the summary reports. The targets are not
# phony, since make looks for no pattern rule for a phony target.
# The fault is applied here, after scripts/eco_copy.sh, with the same demand
# that it apply exactly.
eco_bench_fault_%:
	@dir=$(ECO_BENCH_FAULTS_DIR)/$*; \
	rm -rf $$dir; mkdir -p $$dir; \
	problem() { echo "$$1" > $$dir/problem; echo "eco_bench_faults: $*: $$1"; exit 1; }; \
	bash scripts/eco_copy.sh $$dir/src $$dir $(ECO_PATCHES) > $$dir/copy.log 2>&1 \
	  || problem "the ECO's patches do not apply, see $$dir/copy.log"; \
	if [ "$*" != control ]; then \
	  fault=$(ECO_BENCH_FAULT_PATCH_DIR)/$*.patch; \
	  [ -s $$fault ] || problem "no patch $$fault"; \
	  head -n 1 $$fault | grep -q '^deliberate test bug' || problem "$$fault does not begin with 'deliberate test bug'"; \
	  patch -p1 -F0 -N --no-backup-if-mismatch -r - -d $$dir/src < $$fault > $$dir/fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -qiE "offset|fuzz|fail|reject|reversed|malformed" $$dir/fault.log; then \
	    problem "$$fault does not apply exactly to the patched copy, see $$dir/fault.log"; \
	  fi; \
	fi; \
	diff -r -q tests/cases $$dir/src/tests/cases > /dev/null || problem "the copy's tests/cases differ from the project's"; \
	sed -E "s#^(rtl|tb|models)/#$$dir/src/&#" $$dir/src/tb/dceg.f > $$dir/dceg.f; \
	echo "eco_bench_faults: $*: building and running"; \
	$(MAKE) --no-print-directory regression_builds REGRESSION_FILES=$$dir/dceg.f REGRESSION_DIR=$$dir/bench \
	  REGRESSION_JOBS=$(ECO_BENCH_FAULTS_JOBS) > $$dir/build.log 2>&1 \
	  || problem "the bench build failed, see $$dir/build.log"; \
	$(MAKE) --no-print-directory regression REGRESSION_FILES=$$dir/dceg.f REGRESSION_DIR=$$dir/bench \
	  REGRESSION_TESTS=$(ECO_BENCH_FAULTS_TEST) REGRESSION_SEEDS=$(ECO_BENCH_FAULTS_SEED) REGRESSION_STARTS="$(ECO_BENCH_FAULTS_STARTS)" \
	  REGRESSION_SELECT="$(ECO_BENCH_FAULTS_SELECT)" REGRESSION_PERIOD_NS=$(ECO_BENCH_FAULTS_PERIOD_NS) \
	  REGRESSION_JOBS=$(ECO_BENCH_FAULTS_JOBS) REGRESSION_TIMEOUT=$(ECO_BENCH_FAULTS_TIMEOUT) \
	  > $$dir/regression.log 2>&1; \
	[ -s $$dir/bench/runs.csv ] || problem "the regression wrote no runs.csv, see $$dir/regression.log"
