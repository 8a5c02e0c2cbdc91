#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
scripts=$root/scripts
work=$root/build/prove_release
reference_dir=""
candidate_dir=$root/rtl
candidate_name="the checked-out RTL"
release_name=""
reset_cycles=6  # the interface's shortest reset, in axi_clk cycles
time_limit=2400
valid_rule=1
candidate_readies=0

# Release 2.2 is the frozen 2.1 RTL of its commit with the STATUS clear patch
# of the same commit.
reference_commit=5be1597
reference_patch=eco/rtl.patch

usage() {
    echo "usage: scripts/prove_release.sh [WORK_DIR] [--reference DIR] [--rtl DIR] [--release NAME] [--any-valids] [--candidate-readies] [--reset-cycles N] [--time-limit SECONDS]" >&2
    exit 2
}

# ARGUMENTS
while [ $# -gt 0 ]; do
    case $1 in
        --reference) [ $# -ge 2 ] || usage; reference_dir=$2; shift 2 ;;
        --rtl) [ $# -ge 2 ] || usage; candidate_dir=$2; candidate_name="the RTL"; shift 2 ;;
        --release) [ $# -ge 2 ] || usage; release_name=$2; shift 2 ;;
        --any-valids) valid_rule=0; shift ;;
        --candidate-readies) candidate_readies=1; shift ;;
        --reset-cycles) [ $# -ge 2 ] || usage; reset_cycles=$2; shift 2 ;;
        --time-limit) [ $# -ge 2 ] || usage; time_limit=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) work=$1; shift ;;
    esac
done

start=$(date +%s)

# Messages name folders as given, and those of the repository from its root.
work_label=${work#"$root"/}
[ -n "$release_name" ] && candidate_name="release $release_name"
candidate_label="$candidate_name (${candidate_dir#"$root"/})"
if [ -z "$reference_dir" ]; then
    reference_label="release 2.2 ($reference_commit with its $reference_patch)"
else
    reference_label="the reference RTL (${reference_dir#"$root"/})"
fi
if [ $valid_rule -eq 0 ]; then
    traffic="with any valids"
elif [ $candidate_readies -eq 1 ]; then
    traffic="with every valid held up to the candidate's ready"
else
    traffic="with every valid held up to the reference's ready"
fi

summary() {
    local verdict=$1
    shift
    echo "prove_release: $verdict: $* ($(( $(date +%s) - start )) s, $work_label)"
}

undecided() {
    summary UNDECIDED "$@"
    exit 2
}

[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 2 ] && [ "$reset_cycles" -le 63 ] \
    || undecided "reset length must be 2 to 63 cycles of axi_clk, not '$reset_cycles'"
[[ $time_limit =~ ^[0-9]+$ ]] || undecided "time limit must be whole seconds, not '$time_limit'"
for tool in yosys yosys-abc git patch tar timeout; do
    command -v $tool > /dev/null || undecided "$tool not found"
done

[ -d "$candidate_dir" ] || undecided "no folder for $candidate_label"
[ -z "$reference_dir" ] || [ -d "$reference_dir" ] || undecided "no folder for $reference_label"

# WORK FOLDER
# The default path goes through the build link, so the check is made on the
# resolved path.
work=$(realpath -m -- "$work")
case $work/ in
    "$root"/*) undecided "work folder $work_label lies inside the repository" ;;
esac
mkdir -p "$work" || undecided "cannot create $work_label"
rm -rf "$work/reference" "$work/candidate"
rm -f "$work"/*.f "$work"/*.v "$work"/*.vh "$work"/*.log "$work"/*.aig "$work"/*.aim "$work"/*.txt "$work"/*.ys "$work"/*.patch

# REFERENCE
# The patch must apply exactly. Only "patching file" lines are accepted, so
# an offset, fuzz, reject or prompt leaves the reference undecided.
mkdir -p "$work/reference/rtl"
if [ -z "$reference_dir" ]; then
    # A shallow clone lacks the release commit: that is a fault of the
    # checkout, not an open question about the design.
    if ! git -C "$root" rev-parse -q --verify "$reference_commit^{commit}" > /dev/null; then
        if [ "$(git -C "$root" rev-parse --is-shallow-repository 2> /dev/null)" = true ]; then
            summary FAIL "this clone is shallow and the proof needs the history of release 2.2 (commit $reference_commit): run git fetch --unshallow, or clone without --depth"
            exit 1
        fi
        undecided "commit $reference_commit is not in the history of this clone"
    fi
    git -C "$root" show "$reference_commit:$reference_patch" > "$work/reference.patch" 2> /dev/null \
        || undecided "no $reference_patch in $reference_commit"
    patched=$(sed -n 's,^+++ b/\([^[:space:]]*\).*,\1,p' "$work/reference.patch")
    [ -n "$patched" ] || undecided "$reference_patch of $reference_commit names no file"
    existing=$(git -C "$root" ls-tree -r --name-only "$reference_commit" -- rtl $patched) \
        || undecided "cannot list the files of $reference_commit"
    git -C "$root" archive "$reference_commit" $existing | tar -x -C "$work/reference" \
        || undecided "cannot read rtl/ of $reference_commit"
    patch -p1 -F0 -N -t --no-backup-if-mismatch -r - -d "$work/reference" \
        -i "$work/reference.patch" > "$work/reference_patch.log" 2>&1
    status=$?
    [ $status -eq 0 ] || undecided "$reference_patch does not apply to $reference_commit (exit $status), see reference_patch.log"
    grep -qv '^patching file ' "$work/reference_patch.log" \
        && undecided "$reference_patch does not apply exactly to $reference_commit, see reference_patch.log"
    [ "$(grep -c '^patching file ' "$work/reference_patch.log")" -eq "$(wc -w <<< "$patched")" ] \
        || undecided "$reference_patch did not patch every file it names, see reference_patch.log"
else
    cp "$reference_dir"/*.v "$work/reference/rtl/" || undecided "no Verilog in $reference_label"
fi

# CANDIDATE
mkdir -p "$work/candidate/rtl"
cp "$candidate_dir"/*.v "$work/candidate/rtl/" || undecided "no Verilog in $candidate_label"
for side in reference candidate; do
    ls "$work/$side/rtl/"*.v > "$work/$side.f"
done

# SRAM BOXES
# The models keep a pin record in SystemVerilog that synthesis cannot read,
# so only their port lists are taken, as black boxes.
for macro in fakeram7_64x28 fakeregfile_64x64; do
    model=$root/models/$macro.v
    [ -f "$model" ] || undecided "missing models/$macro.v"
    echo "(* blackbox *)"
    sed -n "/^module $macro\b/,/);/p" "$model"
    echo "endmodule"
done > "$work/sram_boxes.v"
[ "$(grep -c '^module' "$work/sram_boxes.v")" -eq 2 ] || undecided "SRAM port lists not found in models/"

cp "$scripts/prove_release.ys" "$scripts/prove_release_cells.v" "$scripts/prove_release_handshake_top.v" "$work/"
{
    echo "\`define RESET_AXI_CYCLES $reset_cycles"
    echo "\`define VALID_RULE $valid_rule"
    echo "\`define CANDIDATE_READIES $candidate_readies"
} > "$work/proof_settings.vh"

# MITER
cd "$work"
timeout "$time_limit" yosys -q -l yosys.log prove_release.ys > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && undecided "miter build passed the time limit ($time_limit s), see yosys.log"
[ $status -eq 0 ] && [ -s miter.aig ] || undecided "miter build failed (exit $status), see yosys.log"
cmp -s <(sed -n 's,^gold/,,p' ports_reference.txt | sort) <(sed -n 's,^gate/,,p' ports_candidate.txt | sort) \
    || undecided "$reference_label and $candidate_label differ in their outputs, see ports_reference.txt and ports_candidate.txt"
compared=$(grep -c '^gold/' ports_reference.txt)
[ "$compared" -gt 0 ] || undecided "no output to compare, see ports_reference.txt"

# PROOF
# The reset window is unrolled into the initial state, the four steps of one
# axi_clk period are folded into one, and the rest is left to signal
# correspondence, with interpolation and PDR behind it.
steps=$(( 4 * reset_cycles ))
left=$(( time_limit - ($(date +%s) - start) ))
[ $left -gt 0 ] || undecided "no time left for the proof"
abc_script="read_aiger miter.aig; print_stats; tempor -F $steps; &get; &trim -o; &put; print_stats"
abc_script="$abc_script; phase -F 4; print_stats; dprove -v"
timeout "$left" yosys-abc -c "$abc_script" > abc.log 2>&1
status=$?
[ $status -eq 124 ] && undecided "proof passed the time limit ($time_limit s), see abc.log"

# ABC reports a difference as "NOT EQUIVALENT" after a proof attempt and as
# "not equivalent" when its first bounded check finds it.
if grep -qi "Networks are not equivalent" abc.log; then
    cycle=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' abc.log | tail -1)
    summary COUNTEREXAMPLE "$reference_label and $candidate_label differ in axi_clk cycle ${cycle:-?} after the reset, $traffic, see abc.log"
    exit 1
fi
grep -q "No output failed in $(( steps - 1 )) frames" abc.log || undecided "reset window not checked, see abc.log"
[ $status -eq 0 ] && grep -q "Networks are equivalent" abc.log || undecided "no proof (exit $status), see abc.log"
summary PROVED "$reference_label and $candidate_label equal after a reset of $reset_cycles axi_clk cycles, $traffic, $compared ports compared"
exit 0
