#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Judge the runs of make eco_bench_faults: every fault run must stop at a BENCH FAIL "
                    "and every control run must pass.")
    parser.add_argument("folder", type=Path, help="ECO_BENCH_FAULTS_DIR, one subfolder a case")
    parser.add_argument("--control", required=True, help="the case without a fault")
    parser.add_argument("--faults", nargs="+", required=True)
    parser.add_argument("--select", nargs="+", required=True, help="simulators that each case must have run in")
    parser.add_argument("--seeds", required=True, help="seeds that each simulator must have run, as 1-10 or 3 5")
    parser.add_argument("--starts", nargs="+", required=True, help="starts that each seed must have run")
    parser.add_argument("--label", default="")
    return parser.parse_args()


def numbers(text):
    """The seeds of a list such as '1-10' or '3 5,7'."""
    found = []
    for word in text.replace(",", " ").split():
        low, _, high = word.partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            sys.exit(f"eco_bench_faults: FAIL: cannot read the seed list '{text}'")
        found += [str(n) for n in range(int(low), int(high or low) + 1)]
    if not found:
        sys.exit(f"eco_bench_faults: FAIL: the seed list '{text}' names no seed")
    return found


def read_runs(case_dir, simulators, seeds, starts):
    """The case's runs by simulator, seed and start, or the reason why they
    are not all there."""
    problem = case_dir / "problem"
    if problem.exists():
        return None, problem.read_text().strip() or "a step failed without a reason"
    table = case_dir / "bench" / "runs.csv"
    if not table.exists():
        return None, f"no {table}"
    try:
        with table.open(newline="") as stream:
            rows = list(csv.DictReader(stream))
    except (OSError, csv.Error) as error:
        return None, f"cannot read {table}: {error}"
    # A run is named by its simulator, seed and start; each may appear once.
    runs = {}
    for row in rows:
        key = (row.get("simulator"), row.get("seed"), row.get("start"))
        if key in runs:
            return None, f"{table} holds two runs of {key[0]}, seed {key[1]}, start {key[2]}"
        runs[key] = row
    missing = [name for name in simulators if not any(key[0] == name for key in runs)]
    if missing:
        return None, f"{table} holds no run of {', '.join(missing)}"
    absent = [f"{name}, seed {seed}, start {start}" for name in simulators for seed in seeds for start in starts
              if (name, seed, start) not in runs]
    if absent:
        return None, f"{table} lacks {len(absent)} runs, the first {absent[0]}"
    return runs, ""


def judge(runs, simulators, is_control):
    """(passed, one text a run) for a case; runs of other simulators are not judged."""
    passed = True
    texts = []
    keys = [key for name in simulators for key in sorted(runs, key=lambda k: (k[1].zfill(9), k[2].zfill(9)))
            if key[0] == name]
    for key in keys:
        row = runs[key]
        name = f"{key[0]}, seed {key[1]}, start {key[2]}"
        verdict, message, seconds = row["verdict"], row["first_failure"], row["seconds"]
        if is_control:
            good = verdict == "pass"
            text = f"{name}: {'pass' if good else verdict + ': ' + message} ({seconds} s)"
        else:
            good = verdict == "fail" and message.startswith("BENCH FAIL")
            if good:
                text = f"{name}: {message} ({seconds} s)"
            elif verdict == "pass":
                text = f"{name}: SURVIVED, the test passed ({seconds} s)"
            else:
                text = f"{name}: {verdict.upper()}, not a BENCH FAIL: {message or 'no message'} ({seconds} s)"
        passed = passed and good
        texts.append(text)
    return passed, texts


def rst_cell(text):
    return text.replace("\\", "\\\\").replace("`", "\\`").replace("*", "\\*")


def main():
    arguments = parse_arguments()
    seeds = numbers(arguments.seeds)
    results = []
    for name in [arguments.control] + arguments.faults:
        is_control = name == arguments.control
        runs, problem = read_runs(arguments.folder / name, arguments.select, seeds, arguments.starts)
        if runs is None:
            passed, texts = False, [f"NOT RUN: {problem}"]
        else:
            passed, texts = judge(runs, arguments.select, is_control)
        results.append((name, is_control, passed, texts))
        word = ("passed" if passed else "FAILED") if is_control else ("caught" if passed else "NOT CAUGHT")
        for text in texts:
            print(f"eco_bench_faults: {name}: {word}: {text}")

    # SUMMARY TABLE
    lines = [f"Written by ``scripts/eco_bench_faults.py`` from ``{arguments.folder}``"
             + (f", {arguments.label}." if arguments.label else "."), "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 25 12 63", "",
             "   * - case", "     - result", "     - runs"]
    for name, is_control, passed, texts in results:
        word = ("pass" if passed else "FAIL") if is_control else ("caught" if passed else "FAIL")
        lines += [f"   * - ``{name}``", f"     - {word}", f"     - {rst_cell(texts[0])}"]
        lines += [f"\n       {rst_cell(text)}" for text in texts[1:]]
    (arguments.folder / "summary.rst").write_text("\n".join(lines) + "\n")

    control_ok = results[0][2]
    missed = [name for name, is_control, passed, _ in results if not is_control and not passed]
    caught = len(arguments.faults) - len(missed)
    if control_ok and not missed:
        print(f"eco_bench_faults: PASS: control passed, {caught} of {len(arguments.faults)} faults stopped at a "
              f"BENCH FAIL in every run ({' '.join(arguments.select)})")
        return 0
    reasons = []
    if not control_ok:
        reasons.append("the control did not pass")
    if missed:
        reasons.append(f"{len(missed)} of {len(arguments.faults)} faults not caught in every run: {' '.join(missed)}")
    print(f"eco_bench_faults: FAIL: {', '.join(reasons)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
