#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_PATTERN = r"BENCH FAIL"
VERDICTS = ("pass", "fail", "no verdict", "error", "crash", "timeout")


@dataclass
class Simulator:
    name: str
    template: str
    start_texts: dict = field(default_factory=dict)
    fail_patterns: list = field(default_factory=list)
    skip_patterns: list = field(default_factory=list)

    def start_text(self, start):
        text = self.start_texts.get(start, self.start_texts.get("*", ""))
        return text.replace("{start}", start)


@dataclass
class Run:
    simulator: Simulator
    test: str
    seed: int
    start: str
    log: Path
    command: str = ""
    verdict: str = "error"
    seconds: float = 0.0
    first_failure: str = ""


# ARGUMENTS
def seed_list(text):
    seeds = []
    for part in text.replace(",", " ").split():
        first, _, last = part.partition("-")
        try:
            low = int(first)
            high = int(last) if last else low
        except ValueError:
            raise argparse.ArgumentTypeError(f"bad seed range {part!r}")
        if low < 0 or high < low:
            raise argparse.ArgumentTypeError(f"bad seed range {part!r}")
        seeds.extend(range(low, high + 1))
    if not seeds:
        raise argparse.ArgumentTypeError("no seeds")
    return seeds


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run every test, seed and start of a bench in one or more simulators.")
    parser.add_argument("--simulator", nargs=2, action="append", metavar=("NAME", "TEMPLATE"), required=True,
                        help="command template with {test}, {seed}, {start}, {start_text} and {log}")
    parser.add_argument("--start-text", nargs=3, action="append", default=[], metavar=("NAME", "START", "TEXT"),
                        help="what {start_text} gives for a start (START may be *); {start} inside it is replaced")
    parser.add_argument("--fail-pattern", nargs=2, action="append", default=[], metavar=("NAME", "REGEX"),
                        help="a line that fails the run, besides BENCH FAIL (NAME may be *)")
    parser.add_argument("--skip-pattern", nargs=2, action="append", default=[], metavar=("NAME", "REGEX"),
                        help="a report line printed after the verdict, not taken as the last line")
    parser.add_argument("--select", nargs="+", metavar="NAME", help="run only these simulators")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--seeds", type=seed_list, required=True, help="ranges such as 1-20,31")
    parser.add_argument("--starts", nargs="+", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--keep-passing", action="store_true", help="keep the logs of passing runs too")
    parser.add_argument("--label", default="", help="run name printed in the table")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("-j must be 1 or more")
    return arguments


def build_simulators(arguments):
    simulators = {}
    for name, template in arguments.simulator:
        if name in simulators:
            sys.exit(f"simulator {name} given twice")
        simulators[name] = Simulator(name, template)
    for option, entries in (("--start-text", arguments.start_text), ("--fail-pattern", arguments.fail_pattern),
                            ("--skip-pattern", arguments.skip_pattern)):
        for entry in entries:
            name = entry[0]
            targets = simulators.values() if name == "*" else [simulators.get(name)]
            if None in targets:
                sys.exit(f"{option} names an unknown simulator {name}")
            for simulator in targets:
                if option == "--start-text":
                    simulator.start_texts[entry[1]] = entry[2]
                elif option == "--fail-pattern":
                    simulator.fail_patterns.append(re.compile(entry[1]))
                else:
                    simulator.skip_patterns.append(re.compile(entry[1]))
    if arguments.select:
        unknown = [name for name in arguments.select if name not in simulators]
        if unknown:
            sys.exit(f"--select names unknown simulators: {' '.join(unknown)}")
        simulators = {name: simulators[name] for name in arguments.select}
    return list(simulators.values())


# ONE RUN
def judge(run, output):
    patterns = [re.compile(FAIL_PATTERN)] + run.simulator.fail_patterns
    lines = output.splitlines()
    for line in lines:
        if any(pattern.search(line) for pattern in patterns):
            return "fail", line.strip()
    last = ""
    for line in reversed(lines):
        if line.strip() and not any(pattern.search(line) for pattern in run.simulator.skip_patterns):
            last = line.strip()
            break
    if last != PASS_LINE:
        return "no verdict", f"last line: {last}" if last else "no output"
    return "pass", ""


def execute(run, timeout):
    fields = {"test": run.test, "seed": str(run.seed), "start": run.start,
              "start_text": run.simulator.start_text(run.start), "log": str(run.log)}
    try:
        run.command = run.simulator.template.format(**fields)
        words = shlex.split(run.command)
    except (KeyError, IndexError, ValueError) as error:
        run.first_failure = f"bad template: {error}"
        return run
    run.log.parent.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    try:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
    except OSError as error:
        run.first_failure = f"could not start: {error}"
        run.log.write_text(f"$ {run.command}\n{run.first_failure}\n")
        return run
    try:
        output, _ = process.communicate(timeout=timeout)
        timed_out = False
    except subprocess.TimeoutExpired:
        # The whole process group goes, since a simulator may leave a child running.
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        timed_out = True
    run.seconds = time.monotonic() - began
    text = output.decode(errors="replace")
    run.log.write_text(f"$ {run.command}\n{text}")

    verdict, message = judge(run, text)
    if timed_out:
        run.verdict, run.first_failure = "timeout", f"timed out after {timeout:g} s"
    elif process.returncode < 0:
        run.verdict = "crash"
        run.first_failure = message or f"killed by signal {-process.returncode}"
    elif process.returncode != 0:
        run.verdict = "fail" if verdict == "fail" else "error"
        run.first_failure = message if verdict == "fail" else f"exit {process.returncode}"
    else:
        run.verdict, run.first_failure = verdict, message
    return run


# REPORTS
def write_csv(path, runs):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["simulator", "test", "seed", "start", "verdict", "seconds", "first_failure"])
        for run in runs:
            writer.writerow([run.simulator.name, run.test, run.seed, run.start, run.verdict,
                             f"{run.seconds:.2f}", run.first_failure])


def spans(numbers):
    numbers = sorted(set(numbers))
    parts = []
    low = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(low) if low == previous else f"{low} to {previous}")
        if number is not None:
            low = previous = number
    return ", ".join(parts)


def shape(run):
    message = re.sub(rf"\b{re.escape(run.test)}\b", "<test>", run.first_failure)
    return re.sub(r"\b(?:[0-9a-f]*[0-9][0-9a-f]*|x+)\b", "#", message)


def rst_cell(text):
    return text.replace("\\", "\\\\").replace("`", "\\`").replace("*", "\\*") or "none"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_table(path, runs, simulators, tests, starts, label, wall, jobs):
    lines = []
    if label:
        lines += [f"Run ``{label}``, written by ``scripts/regression.py``: {len(runs)} runs in {wall:.0f} s, "
                  f"{jobs} at a time.", ""]
    for simulator in simulators:
        lines += [simulator.name, "~" * len(simulator.name), ""]
        rows = []
        for test in tests:
            mine = [run for run in runs if run.simulator is simulator and run.test == test]
            failed = [run for run in mine if run.verdict != "pass"]
            first = ""
            if failed:
                run = failed[0]
                first = f"{rst_cell(run.first_failure)} (seed {run.seed}, start {run.start})"
            rows.append([test, spans([run.seed for run in mine]), ", ".join(starts), str(len(mine)),
                         str(len(mine) - len(failed)), str(len(failed)), first or "none"])
        mine = [run for run in runs if run.simulator is simulator]
        failed = sum(run.verdict != "pass" for run in mine)
        rows.append(["all", "", "", str(len(mine)), str(len(mine) - failed), str(failed), ""])
        lines += list_table(["test", "seeds", "starts", "runs", "passed", "failed", "first failure"],
                            rows, [12, 8, 8, 6, 6, 6, 54])

    groups = {}
    for run in runs:
        if run.verdict != "pass":
            key = (run.simulator.name, run.verdict, shape(run))
            groups.setdefault(key, []).append(run)
    if groups:
        lines += ["Failure groups", "~~~~~~~~~~~~~~", ""]
        rows = []
        for (name, verdict, pattern), members in sorted(groups.items(), key=lambda item: -len(item[1])):
            example = members[0]
            rows.append([name, verdict, rst_cell(pattern), str(len(members)),
                         ", ".join(sorted({run.test for run in members})),
                         f"{example.test}, seed {example.seed}, start {example.start}"])
        lines += list_table(["simulator", "verdict", "first failure, numbers as #", "runs", "tests", "example"],
                            rows, [10, 8, 48, 6, 14, 14])
    path.write_text("\n".join(lines))


# MAIN
def main():
    arguments = parse_arguments()
    simulators = build_simulators(arguments)
    tests = list(dict.fromkeys(arguments.tests))
    if len(tests) < len(arguments.tests):
        print(f"tests named twice are run once: {len(arguments.tests)} given, {len(tests)} kept")
    starts = list(dict.fromkeys(arguments.starts))
    seeds = sorted(set(arguments.seeds))
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    # Logs of an earlier run in the same folder would pass for this run's.
    shutil.rmtree(out / "logs", ignore_errors=True)

    runs = []
    for simulator in simulators:
        for test in tests:
            for seed in seeds:
                for start in starts:
                    log = out / "logs" / simulator.name / test / f"seed{seed}_start{start}.log"
                    runs.append(Run(simulator, test, seed, start, log))

    began = time.monotonic()
    print(f"{len(runs)} runs: {len(simulators)} simulators, {len(tests)} tests, {len(seeds)} seeds, "
          f"{len(starts)} starts, {arguments.jobs} at a time")
    done = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for run in pool.map(lambda item: execute(item, arguments.timeout), runs):
            done += 1
            if run.verdict != "pass":
                print(f"{run.verdict.upper()}: {run.simulator.name} {run.test} seed {run.seed} start {run.start}: "
                      f"{run.first_failure}", flush=True)
            if done % 200 == 0:
                print(f"{done} of {len(runs)} done", flush=True)
            if run.verdict == "pass" and not arguments.keep_passing and run.log.exists():
                run.log.unlink()
    wall = time.monotonic() - began

    write_csv(out / "runs.csv", runs)
    write_table(out / "table.rst", runs, simulators, tests, starts, arguments.label, wall, arguments.jobs)
    counts = {verdict: sum(run.verdict == verdict for run in runs) for verdict in VERDICTS}
    summary = ", ".join(f"{count} {verdict}" for verdict, count in counts.items() if count)
    print(f"{len(runs)} runs in {wall:.0f} s wall, {arguments.jobs} jobs: {summary}")
    print(f"written: {out / 'runs.csv'}, {out / 'table.rst'}, failing logs in {out / 'logs'}")
    return 0 if counts["pass"] == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
