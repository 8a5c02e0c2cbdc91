#!/usr/bin/env bash
# Continuous-integration steps; each runs even after another has failed.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# FUNCTION
step design_1g make check_design_1g
step bench signoff run signoff/dceg.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_function

# LAYOUT THROUGH PLACEMENT
# The layout is built at the 1,000 MHz grade, and the placed design is judged
# early at both grades.
step place make place THREADS="$threads"
step floorplan_check make check_floorplan THREADS="$threads"
step equivalence make equiv EQUIV_NETLIST=build/flow/6_place_repair.v
step early make early

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
