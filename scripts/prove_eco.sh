#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
scripts=$root/scripts
work=$root/build/prove_eco/assumed
reference_dir=$root/rtl
candidate_dir=$root/build/eco/src/rtl
reset_cycles=6  # the interface's shortest reset, in axi_clk cycles
time_limit=2400
constrained=1

usage() {
    echo "usage: scripts/prove_eco.sh [WORK_DIR] [--reference DIR] [--rtl DIR] [--any-writes] [--reset-cycles N] [--time-limit SECONDS]" >&2
    exit 2
}

# ARGUMENTS
while [ $# -gt 0 ]; do
    case $1 in
        --reference) [ $# -ge 2 ] || usage; reference_dir=$2; shift 2 ;;
        --rtl) [ $# -ge 2 ] || usage; candidate_dir=$2; shift 2 ;;
        --any-writes) constrained=0; shift ;;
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
reference_label="release 2.1 (${reference_dir#"$root"/})"
candidate_label="the patched RTL (${candidate_dir#"$root"/})"
if [ $constrained -eq 1 ]; then
    traffic="with no 1 written to STATUS bits [3:1]"
else
    traffic="with any traffic"
fi

summary() {
    local verdict=$1
    shift
    echo "prove_eco: $verdict: $* ($(( $(date +%s) - start )) s, $work_label)"
}

undecided() {
    summary UNDECIDED "$@"
    exit 2
}

[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 2 ] && [ "$reset_cycles" -le 63 ] \
    || undecided "reset length must be 2 to 63 cycles of axi_clk, not '$reset_cycles'"
[[ $time_limit =~ ^[0-9]+$ ]] || undecided "time limit must be whole seconds, not '$time_limit'"
for tool in yosys yosys-abc timeout; do
    command -v $tool > /dev/null || undecided "$tool not found"
done

[ -d "$reference_dir" ] || undecided "no folder for $reference_label"
[ -d "$candidate_dir" ] || undecided "no folder for $candidate_label (run make eco_copy)"

# WORK FOLDER
# The default path goes through the build link, so the check is made on the
# resolved path.
work=$(realpath -m -- "$work")
case $work/ in
    "$root"/*) undecided "work folder $work_label lies inside the repository" ;;
esac
mkdir -p "$work" || undecided "cannot create $work_label"
rm -rf "$work/reference" "$work/candidate"
rm -f "$work"/*.f "$work"/*.v "$work"/*.vh "$work"/*.log "$work"/*.aig "$work"/*.aim "$work"/*.txt "$work"/*.ys

# SOURCES
# A candidate equal to the reference would make the proof empty, so it is
# refused: the patch has not been applied.
for side in reference candidate; do
    mkdir -p "$work/$side/rtl"
done
cp "$reference_dir"/*.v "$work/reference/rtl/" || undecided "no Verilog in $reference_label"
cp "$candidate_dir"/*.v "$work/candidate/rtl/" || undecided "no Verilog in $candidate_label"
diff -r -q "$work/reference/rtl" "$work/candidate/rtl" > "$work/changed_files.txt"
[ $? -eq 1 ] || undecided "$candidate_label does not differ from $reference_label, so no patch is applied"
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

cp "$scripts/prove_eco.ys" "$scripts/prove_eco_top.v" "$scripts/prove_release_cells.v" "$work/"
{
    echo "\`define RESET_AXI_CYCLES $reset_cycles"
    echo "\`define NO_STICKY_CLEAR $constrained"
} > "$work/proof_settings.vh"

# MITER
cd "$work"
timeout "$time_limit" yosys -q -l yosys.log prove_eco.ys > /dev/null 2>&1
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
# Without the write rule, induction barely reduces the miter and dprove
# passed 2,400 s without an answer. That mode runs signal correspondence and
# then PDR alone, which is also complete and found the difference in about
# 1,000 s.
steps=$(( 4 * reset_cycles ))
left=$(( time_limit - ($(date +%s) - start) ))
[ $left -gt 0 ] || undecided "no time left for the proof"
abc_script="read_aiger miter.aig; print_stats; tempor -F $steps; &get; &trim -o; &put; print_stats"
if [ $constrained -eq 1 ]; then
    abc_script="$abc_script; phase -F 4; print_stats; dprove -v"
else
    abc_script="$abc_script; phase -F 4; print_stats; &get; &scorr; &put; print_stats; pdr"
fi
timeout "$left" yosys-abc -c "$abc_script" > abc.log 2>&1
status=$?
[ $status -eq 124 ] && undecided "proof passed the time limit ($time_limit s), see abc.log"
grep -qiE "counter-example is invalid|verification has failed" abc.log \
    && undecided "ABC could not confirm its counterexample, see abc.log"

# ABC reports a difference as "NOT EQUIVALENT" after a proof attempt and as
# "not equivalent" when its first bounded check finds it. PDR names only the
# output and frame. A folded frame has four outputs, one for each step of the
# axi_clk cycle.
if grep -qi "Networks are not equivalent" abc.log \
    || { [ $constrained -eq 0 ] && grep -q "Output [0-9]* of miter .* was asserted in frame" abc.log; }; then
    where=$(sed -n 's/.*Output \([0-9]*\) of miter .* was asserted in frame \([0-9]*\).*/\2 \1/p' abc.log | tail -1)
    if [ -n "$where" ]; then
        read -r cycle output <<< "$where"
        where="in axi_clk cycle $cycle after the reset, at step $(( output + 1 )) of 4"
    else
        where="in an axi_clk cycle that abc.log does not name"
    fi
    summary COUNTEREXAMPLE "$reference_label and $candidate_label differ $where, $traffic, see abc.log"
    exit 1
fi
grep -q "No output failed in $(( steps - 1 )) frames" abc.log || undecided "reset window not checked, see abc.log"
if [ $constrained -eq 1 ]; then
    verdict="Networks are equivalent"
else
    verdict="Property proved"
fi
[ $status -eq 0 ] && grep -q "$verdict" abc.log || undecided "no proof (exit $status), see abc.log"
summary PROVED "$reference_label and $candidate_label equal after a reset of $reset_cycles axi_clk cycles, $traffic, $compared ports compared"
exit 0
