#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
scripts=$root/scripts
report_dir=""
mutant=""
rtl_dir=$root/rtl
compare=pins
work=""
reset_cycles=6  # the interface's shortest reset, in axi_clk cycles
time_limit=3600
pdr_limit=1200

usage() {
    echo "usage: scripts/prove_mutant.sh REPORT_DIR MUTANT|none [--compare pins|access] [--rtl DIR] [--work DIR] [--reset-cycles N] [--time-limit SECONDS] [--pdr-limit SECONDS]" >&2
    exit 2
}

# ARGUMENTS
positional=()
while [ $# -gt 0 ]; do
    case $1 in
        --compare) [ $# -ge 2 ] || usage; compare=$2; shift 2 ;;
        --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
        --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        --reset-cycles) [ $# -ge 2 ] || usage; reset_cycles=$2; shift 2 ;;
        --time-limit) [ $# -ge 2 ] || usage; time_limit=$2; shift 2 ;;
        --pdr-limit) [ $# -ge 2 ] || usage; pdr_limit=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) positional+=("$1"); shift ;;
    esac
done
[ ${#positional[@]} -eq 2 ] || usage
report_dir=${positional[0]}
mutant=${positional[1]}

start=$(date +%s)

# Messages name folders of the repository from its root.
report_label=${report_dir#"$root"/}
rtl_folder=${rtl_dir#"$root"/}
rtl_label="the RTL ($rtl_folder)"
rtl_dir=$(realpath -m -- "$rtl_dir")
if [ "$mutant" = none ]; then
    mutant_label="the check's netlist with no mutant ($report_label)"
else
    mutant_label="mutant $mutant ($report_label)"
fi
case $compare in
    pins) compared_label="every port and SRAM pin" ;;
    access) compared_label="every port, SRAM enable and enabled SRAM access" ;;
    *) compared_label="" ;;
esac
if [ -z "$work" ]; then
    draw=$(basename "$(dirname "$(realpath -m -- "$report_dir")")")
    work=$root/build/prove_mutants/$draw/${mutant}_$compare
fi
work_label=${work#"$root"/}

summary() {
    local verdict=$1
    shift
    echo "prove_mutant: $verdict: $* ($(( $(date +%s) - start )) s, $work_label)"
}

undecided() {
    summary UNDECIDED "$@"
    exit 2
}

[ -n "$compared_label" ] || undecided "compare must be pins or access, not '$compare'"
[[ $mutant =~ ^([0-9]+|none)$ ]] || undecided "mutant must be a number or none, not '$mutant'"
[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 2 ] && [ "$reset_cycles" -le 63 ] \
    || undecided "reset length must be 2 to 63 cycles of axi_clk, not '$reset_cycles'"
[[ $time_limit =~ ^[0-9]+$ ]] || undecided "time limit must be whole seconds, not '$time_limit'"
[[ $pdr_limit =~ ^[0-9]+$ ]] || undecided "PDR limit must be whole seconds, not '$pdr_limit'"
for tool in yosys yosys-abc timeout realpath python3; do
    command -v $tool > /dev/null || undecided "$tool not found"
done

# REPORT
netlist=$report_dir/mutated.v
table=$report_dir/mutants.csv
[ -f "$netlist" ] || undecided "no mutated.v in $report_label"
[ -f "$table" ] || undecided "no mutants.csv in $report_label"

# The netlist ends with the select module that reads the plusarg. Anything
# else there leaves the run undecided, so a changed writer is noticed.
select_line=$(grep -n '^module signoff_select(output \[[0-9]*:0\] on);$' "$netlist" | cut -d: -f1)
[ "$(wc -w <<< "$select_line")" -eq 1 ] || undecided "no single signoff_select module in $report_label/mutated.v"
count=$(sed -n "${select_line}s/.*\[\([0-9]*\):0\].*/\1/p" "$netlist")
count=$(( count + 1 ))
expected_select="module signoff_select(output [$(( count - 1 )):0] on);
  function automatic int chosen();
    if (!\$value\$plusargs(\"signoff_mutant=%d\", chosen)) chosen = $count;
  endfunction
  int number = chosen();
  assign on = $count'(1) << number;
endmodule"
[ "$(tail -n +"$select_line" "$netlist")" = "$expected_select" ] \
    || undecided "the signoff_select module of $report_label/mutated.v is not in its known form"
[ "$(grep -c '^module ' "$netlist")" -eq 2 ] || undecided "$report_label/mutated.v holds other modules than dceg and signoff_select"

if [ "$mutant" = none ]; then
    number=$count
    change="no mutant"
else
    number=$((10#$mutant))
    [ "$number" -lt "$count" ] || undecided "mutant $mutant is outside the check's $count mutants"
    row=$(grep "^$number," "$table")
    [ "$(grep -c . <<< "$row")" -eq 1 ] || undecided "mutant $mutant is not listed once in $report_label/mutants.csv"
    # The run column is quoted and may hold commas.
    change=$(python3 -c 'import csv, sys; print(next(csv.reader(sys.stdin))[4])' <<< "$row") \
        || undecided "the row of mutant $mutant in $report_label/mutants.csv cannot be read"
fi

# REFERENCE
# The reference must be the RTL that the check mutated, unchanged since the
# draw, because a proof against other RTL cannot close where the two differ.
# The 2.1 RTL and the release 2.2 copy differ in the STATUS clear rule. The
# check names the files it read in read_slang.ys and their hashes in
# report.json.
ls "$rtl_dir"/*.v > /dev/null 2>&1 || undecided "no Verilog in $rtl_folder"
python3 - "$root" "$rtl_dir" "$report_dir/read_slang.ys" "$(dirname -- "$report_dir")/report.json" > /dev/null <<'PYTHON' \
    || undecided "$rtl_label is not the RTL that the check read in $report_label, see read_slang.ys and report.json"
import glob, hashlib, json, os, shlex, sys
root, rtl_dir, script_path, report_path = sys.argv[1:5]
def resolved(path):
    return os.path.realpath(path if os.path.isabs(path) else os.path.join(root, path))
lines = [line for line in open(script_path) if line.startswith("read_slang ")]
if len(lines) != 1:
    sys.exit(1)
read = {resolved(word) for word in shlex.split(lines[0]) if word.endswith(".v") and not word.startswith("-")}
reference = {os.path.realpath(path) for path in glob.glob(os.path.join(rtl_dir, "*.v"))}
if not reference or read != reference:
    sys.exit(1)
hashes = {resolved(path): digest for path, digest in json.load(open(report_path))["inputs"].items()}
for path in reference:
    if hashes.get(path) != hashlib.sha256(open(path, "rb").read()).hexdigest():
        sys.exit(1)
PYTHON

# WORK FOLDER
# The default path goes through the build link, so the check is made on the
# resolved path.
work=$(realpath -m -- "$work")
case $work/ in
    "$root"/*) undecided "work folder $work_label lies inside the repository" ;;
esac
mkdir -p "$work" || undecided "cannot create $work_label"
rm -f "$work"/*.f "$work"/*.v "$work"/*.vh "$work"/*.log "$work"/*.aig "$work"/*.aim "$work"/*.txt "$work"/*.ys

# INPUTS
ls "$rtl_dir"/*.v > "$work/reference.f" 2> /dev/null || undecided "no Verilog in $rtl_folder"
head -n $(( select_line - 1 )) "$netlist" > "$work/netlist.v"
[ "$(grep -c '^  signoff_select ' "$work/netlist.v")" -eq 1 ] || undecided "mutated.v of $report_label instantiates signoff_select other than once"
{
    echo "\`define MUTANT_COUNT $count"
    echo "\`define MUTANT_NUMBER $number"
} > "$work/mutant.vh"
cp "$scripts/prove_mutant_$compare.v" "$work/sram_macros.v"
cp "$scripts/prove_mutant.ys" "$scripts/prove_mutant_boxes.v" "$scripts/prove_mutant_select.v" \
    "$scripts/prove_release_cells.v" "$scripts/prove_release_top.v" "$work/" || undecided "proof scripts missing in scripts/"
echo "\`define RESET_AXI_CYCLES $reset_cycles" > "$work/reset_window.vh"
echo "$change" > "$work/change.txt"

# MITER
cd "$work"
timeout "$time_limit" yosys -q -l yosys.log prove_mutant.ys > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && undecided "miter build passed the time limit ($time_limit s), see yosys.log"
[ $status -eq 0 ] && [ -s miter.aig ] || undecided "miter build failed (exit $status), see yosys.log"
cmp -s <(sed -n 's,^gold/,,p' ports_reference.txt | sort) <(sed -n 's,^gate/,,p' ports_candidate.txt | sort) \
    || undecided "$rtl_label and $mutant_label differ in their outputs, see ports_reference.txt and ports_candidate.txt"
compared=$(grep -c '^gold/' ports_reference.txt)
[ "$compared" -gt 0 ] || undecided "no output to compare, see ports_reference.txt"

# PROOF
# As in the release proof, the reset window is unrolled into the initial
# state and one axi_clk period is folded into one frame. PDR at the end of
# dprove gets far more than its default minute, because a mutant may leave
# registers that differ for good and that no correspondence pairs.
steps=$(( 4 * reset_cycles ))
left=$(( time_limit - ($(date +%s) - start) ))
[ $left -gt 0 ] || undecided "no time left for the proof"
abc_script="read_aiger miter.aig; print_stats; tempor -F $steps; &get; &trim -o; &put; print_stats"
abc_script="$abc_script; phase -F 4; print_stats; dprove -v -T $pdr_limit"
TMPDIR=/tmp timeout "$left" yosys-abc -c "$abc_script" > abc.log 2>&1
status=$?
[ $status -eq 124 ] && undecided "proof passed the time limit ($time_limit s), see abc.log"

# ABC reports a difference as "NOT EQUIVALENT" after a proof attempt and as
# "not equivalent" when its first bounded check finds it.
if grep -qi "Networks are not equivalent" abc.log; then
    cycle=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' abc.log | tail -1)
    summary COUNTEREXAMPLE "$rtl_label and $mutant_label differ in axi_clk cycle ${cycle:-?} after the reset, with $compared_label compared, see abc.log"
    exit 1
fi
grep -q "No output failed in $(( steps - 1 )) frames" abc.log || undecided "reset window not checked, see abc.log"
[ $status -eq 0 ] && grep -q "Networks are equivalent" abc.log || undecided "no proof (exit $status), see abc.log"
summary PROVED "$rtl_label and $mutant_label equal at $compared_label after a reset of $reset_cycles axi_clk cycles, $compared ports compared"
exit 0
