#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
scripts=$root/scripts
work=$root/build/prove_release
rtl_old=""
rtl_new=$root/rtl
reset_cycles=6  # the interface's shortest reset, in axi_clk cycles
time_limit=1800
reference=702a169
new_name="the checked-out RTL"
release_name=""

usage() {
    echo "usage: scripts/prove_release.sh [WORK_DIR] [--rtl-1.0 DIR] [--rtl DIR] [--release NAME] [--reset-cycles N] [--time-limit SECONDS]" >&2
    exit 2
}

# ARGUMENTS
while [ $# -gt 0 ]; do
    case $1 in
        --rtl-1.0) [ $# -ge 2 ] || usage; rtl_old=$2; shift 2 ;;
        --rtl|--rtl-1.1) [ $# -ge 2 ] || usage; rtl_new=$2; new_name="the RTL"; shift 2 ;;
        --release) [ $# -ge 2 ] || usage; release_name=$2; shift 2 ;;
        --reset-cycles) [ $# -ge 2 ] || usage; reset_cycles=$2; shift 2 ;;
        --time-limit) [ $# -ge 2 ] || usage; time_limit=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) work=$1; shift ;;
    esac
done

start=$(date +%s)
[ -n "$release_name" ] && new_name="release $release_name"

summary() {
    local verdict=$1
    shift
    echo "prove_release: $verdict: $* ($(( $(date +%s) - start )) s, $work)"
}

undecided() {
    summary UNDECIDED "$@"
    exit 2
}

[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 2 ] && [ "$reset_cycles" -le 63 ] \
    || undecided "reset length must be 2 to 63 cycles of axi_clk, not '$reset_cycles'"
[[ $time_limit =~ ^[0-9]+$ ]] || undecided "time limit must be whole seconds, not '$time_limit'"
for tool in yosys yosys-abc git timeout; do
    command -v $tool > /dev/null || undecided "$tool not found"
done

# WORK FOLDER
# The default path goes through the build link, so the check is made on the
# resolved path.
work=$(realpath -m -- "$work")
case $work/ in
    "$root"/*) undecided "work folder $work lies inside the repository" ;;
esac
mkdir -p "$work" || undecided "cannot create $work"
rm -rf "$work/release_1.0" "$work/release_1.1"
rm -f "$work"/*.f "$work"/*.v "$work"/*.vh "$work"/*.log "$work"/*.aig "$work"/*.aim "$work"/*.txt "$work"/*.ys

# SOURCES
mkdir -p "$work/release_1.0" "$work/release_1.1"
if [ -z "$rtl_old" ]; then
    git -C "$root" archive "$reference" rtl | tar -x -C "$work/release_1.0" \
        || undecided "cannot read rtl/ of $reference"
    old_label="$reference"
else
    mkdir -p "$work/release_1.0/rtl"
    cp "$rtl_old"/*.v "$work/release_1.0/rtl/" || undecided "no Verilog in $rtl_old"
    old_label=$rtl_old
fi
mkdir -p "$work/release_1.1/rtl"
cp "$rtl_new"/*.v "$work/release_1.1/rtl/" || undecided "no Verilog in $rtl_new"
new_label=$rtl_new
for release in 1.0 1.1; do
    ls "$work/release_$release/rtl/"*.v > "$work/release_$release.f"
done

# SRAM BOXES
# The models keep a pin record in SystemVerilog that synthesis cannot read,
# so only their port lists are taken, as black boxes.
for macro in fakeram7_64x28 fakeregfile_64x64; do
    model=$root/models/$macro.v
    [ -f "$model" ] || undecided "missing $model"
    echo "(* blackbox *)"
    sed -n "/^module $macro\b/,/);/p" "$model"
    echo "endmodule"
done > "$work/sram_boxes.v"
[ "$(grep -c '^module' "$work/sram_boxes.v")" -eq 2 ] || undecided "SRAM port lists not found in models/"

cp "$scripts/prove_release.ys" "$scripts/prove_release_cells.v" "$scripts/prove_release_top.v" "$work/"
echo "\`define RESET_AXI_CYCLES $reset_cycles" > "$work/reset_window.vh"

# MITER
cd "$work"
timeout "$time_limit" yosys -q -l yosys.log prove_release.ys > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && undecided "miter build passed the time limit ($time_limit s), see yosys.log"
[ $status -eq 0 ] && [ -s miter.aig ] || undecided "miter build failed (exit $status), see yosys.log"
cmp -s <(sed -n 's,^gold/,,p' ports_1.0.txt | sort) <(sed -n 's,^gate/,,p' ports_1.1.txt | sort) \
    || undecided "the two releases differ in their outputs, see ports_1.0.txt and ports_1.1.txt"
compared=$(grep -c '^gold/' ports_1.0.txt)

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

if grep -q "Networks are NOT EQUIVALENT" abc.log; then
    cycle=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' abc.log | tail -1)
    summary COUNTEREXAMPLE "release 1.0 ($old_label) and $new_name ($new_label) differ in axi_clk cycle ${cycle:-?} after the reset, see abc.log"
    exit 1
fi
grep -q "No output failed in $(( steps - 1 )) frames" abc.log || undecided "reset window not checked, see abc.log"
[ $status -eq 0 ] && grep -q "Networks are equivalent" abc.log || undecided "no proof (exit $status), see abc.log"
summary PROVED "release 1.0 ($old_label) and $new_name ($new_label) equal after a reset of $reset_cycles axi_clk cycles, $compared ports compared"
exit 0
