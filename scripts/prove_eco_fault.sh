#!/usr/bin/env bash
# usage: scripts/prove_eco_fault.sh PATCH RTL_DIR WORK_DIR PROOF_SCRIPT [PROOF_ARGUMENT...]
# Applies a fault patch to a copy of RTL_DIR and runs the proof on the copy.
# Only a counterexample (exit 1 of the proof) passes.
set -u -o pipefail

[ $# -ge 4 ] || { sed -n '2p' "$0" >&2; exit 2; }
fault=$1
source_dir=$2
work=$3
proof=$4
shift 4
name=$(basename "$fault" .patch)

fail() {
    echo "prove_eco_fault: FAIL: $name: $*"
    exit 1
}

[ -s "$fault" ] || fail "no patch $fault"
head -n 1 "$fault" | grep -q '^deliberate test bug' || fail "$fault does not begin with 'deliberate test bug'"
[ -d "$source_dir" ] || fail "no folder $source_dir"

# FAULTY COPY
# The patch must apply exactly, so that the fault is the one it states.
rm -rf "$work/src"
mkdir -p "$work/src/rtl" || fail "cannot create $work/src"
cp "$source_dir"/*.v "$work/src/rtl/" || fail "no Verilog in $source_dir"
output=$(patch -p1 -F0 -N --no-backup-if-mismatch -r - -d "$work/src" < "$fault" 2>&1)
status=$?
if [ $status -ne 0 ] || grep -qiE "offset|fuzz|fail|reject|reversed|malformed" <<< "$output"; then
    echo "$output"
    fail "$fault does not apply exactly to $source_dir"
fi

# PROOF
bash "$proof" "$work/proof" --rtl "$work/src/rtl" "$@"
status=$?
case $status in
    1) echo "prove_eco_fault: PASS: $name: the proof found the fault" ;;
    0) fail "the proof passed on the faulty copy" ;;
    *) fail "the proof ended without an answer (exit $status)" ;;
esac
