#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODELS = {"fakeram7_64x28": "models/fakeram7_64x28.v", "fakeregfile_64x64": "models/fakeregfile_64x64.v"}
DESCRIPTOR_PINS = ("ce_in", "we_in", "addr_in", "wd_in")
STATE_PINS = ("ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in", "wmask_in")


class Refused(Exception):
    pass


# ARGUMENTS
def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        low = int(first)
        high = int(last) if last else low
        if low < 0 or high < low:
            raise ValueError(part)
        seeds.extend(range(low, high + 1))
    return seeds


def run_list(words):
    runs = []
    for word in words:
        if word == "design":
            bench = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
            for plusargs in bench:
                found = dict(re.findall(r"\+(test|seed)=(\S+)", plusargs))
                runs.append((found["test"], int(found["seed"])))
            continue
        test, _, seeds = word.partition(":")
        try:
            runs.extend((test, seed) for seed in seed_list(seeds))
        except ValueError:
            raise Refused(f"bad run {word!r}: write TEST:SEEDS, such as random:11-14, or design")
    return list(dict.fromkeys(runs))


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run the testbench on the unchanged RTL and a mutant of sign-off's mutated netlist side by side.")
    parser.add_argument("--report", type=Path, required=True,
                        help="the mutant check's folder with mutated.v and rtl.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mutants", nargs="+", required=True, help="mutant numbers of the report, or none")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="TEST:SEEDS, such as random:11-14, or design for the bench runs of design.json")
    parser.add_argument("--starts", nargs="+", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {start_text}, {plusargs} and {log}")
    parser.add_argument("--start-text", nargs=2, action="append", default=[], metavar=("START", "TEXT"),
                        help="what {start_text} gives for a start (START may be *); {start} inside it is replaced")
    parser.add_argument("--fail-pattern", action="append", default=[], help="a line that fails the run")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run")
    parser.add_argument("--label", default="")
    return parser.parse_args()


# NETLIST READING
def netlist_registers(text):
    """Registers of the mutated netlist in the order of their always blocks, with width and clock."""
    widths = {}
    for match in re.finditer(r"^\s*(?:reg|wire|input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+ |[\w$]+)\s*;",
                             text, re.M):
        width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
        widths[match.group(3).strip().removeprefix("\\")] = width
    blocks = list(re.finditer(r"^\s*always @\(posedge (\\\S+ |[\w$]+)(?:, negedge (\\\S+ |[\w$]+))?\)\s*\n"
                              r"\s*(?:if \(!\S+\) )?(\\\S+ |[\w$]+) <=", text, re.M))
    if len(blocks) != text.count("always @("):
        raise Refused(f"{text.count('always @(')} always blocks in the netlist, {len(blocks)} of them understood")
    registers = []
    for block in blocks:
        name = block.group(3).strip().removeprefix("\\")
        if name not in widths:
            raise Refused(f"register {name} of the netlist has no declaration")
        registers.append({"name": name, "width": widths[name], "clock": block.group(1).strip(),
                          "asynchronous": block.group(2) is not None})
    return registers


def design_registers(report):
    """Flip-flops of the check's flattened RTL, in order, each with the RTL variable that drives it."""
    design = json.loads((report / "rtl.json").read_text())["modules"]["dceg"]
    nets = design["netnames"]
    bit_names = {}
    for name, net in nets.items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)
    registers = []
    for cell_name, cell in design["cells"].items():
        if cell["type"] not in ("$dff", "$aldff"):
            continue
        if cell["type"] == "$dff" and set(cell["connections"]) != {"CLK", "D", "Q"}:
            raise Refused(f"{cell_name}: a flip-flop with pins {sorted(cell['connections'])}")
        if not cell_name.startswith("$driver$"):
            raise Refused(f"{cell_name}: a flip-flop that names no RTL variable")
        driver = cell_name[len("$driver$"):]
        base, bounds = driver, None
        sliced = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", driver)
        if sliced and driver not in nets:
            base, bounds = sliced.group(1), (int(sliced.group(2)), int(sliced.group(3)))
        net = nets.get(base)
        if net is None or net.get("upto"):
            raise Refused(f"{cell_name}: no RTL variable {base} with a descending range")
        q = cell["connections"]["Q"]
        offset = net.get("offset", 0)
        low, high = (bounds[1], bounds[0]) if bounds else (offset, offset + len(net["bits"]) - 1)
        if net["bits"][low - offset:high - offset + 1] != q:
            raise Refused(f"{cell_name}: its Q pins are not bits {high}:{low} of {base}")
        registers.append({"path": driver, "width": len(q), "clock": bit_names.get(cell["connections"]["CLK"][0]),
                          "asynchronous": cell["type"] == "$aldff"})
    return registers


def register_pairs(report, text):
    """Pairs each register of the netlist with its RTL variable. The check writes the netlist from its
    flattened RTL without names, in the same order, so order, widths, reset kinds and a one-to-one
    match of clocks must all agree."""
    changed = netlist_registers(text)
    unchanged = design_registers(report)
    if len(changed) != len(unchanged):
        raise Refused(f"{len(changed)} registers in the netlist, {len(unchanged)} in rtl.json")
    clocks, reverse = {}, {}
    for mine, theirs in zip(changed, unchanged):
        where = f"{mine['name']} against {theirs['path']}"
        if mine["width"] != theirs["width"] or mine["asynchronous"] != theirs["asynchronous"]:
            raise Refused(f"{where}: width or reset kind differs")
        if clocks.setdefault(mine["clock"], theirs["clock"]) != theirs["clock"] \
                or reverse.setdefault(theirs["clock"], mine["clock"]) != mine["clock"]:
            raise Refused(f"{where}: clock {mine['clock']} is already paired with another RTL clock")
    return list(zip(changed, unchanged))


def sram_instances(text):
    found = re.findall(r"^\s*(fakeram7_64x28|fakeregfile_64x64) (\\\S+)\s+\($", text, re.M)
    if len(found) != 20:
        raise Refused(f"{len(found)} SRAM instances in the netlist, 20 expected")
    return [(kind, name[1:]) for kind, name in found]


# SOURCES
def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name


def plain_model(module):
    """The project's SRAM model without its pin record, so that the mutated copy logs nothing."""
    text = (ROOT / MODELS[module]).read_text()
    text = re.sub(r"^// PIN RECORD\n.*?^endpackage\n\n?", "", text, flags=re.S | re.M)
    head, marker, _ = text.partition("    // PIN RECORD\n")
    if not marker or "_pins" in head or f"module {module} (" not in head:
        raise Refused(f"{MODELS[module]}: its pin record is not where it was")
    return head.replace(f"module {module} (", f"module lockstep_{module} (").rstrip() + "\n\nendmodule\n"


def pairs_include(pairs, srams):
    copy, compare, pins, words, clocks = [], [], [], [], []
    ports = []
    for mine, theirs in pairs:
        left, right = f"mutated.{escaped(mine['name'])}", f"reference.{theirs['path']}"
        copy.append(f"        {left} = {right};")
        compare.append(f"        if ({left} !== {right}) begin differ++; "
                       f"register_difference(\"{theirs['path']}\", record); end")
    for kind, name in srams:
        left, right = f"mutated.{escaped(name)}", f"reference.{name}"
        label = name.removesuffix(".u_macro")
        copy += [f"        for (int word = 0; word < 64; word++)",
                 f"            {left}.memory[word] = {right}.memory[word];",
                 f"        {left}.read_q = {right}.read_q;"]
        words += [f"        differ = 0;",
                  f"        for (int word = 0; word < 64; word++)",
                  f"            if ({left}.memory[word] !== {right}.memory[word]) differ++;",
                  f"        if (report && differ > 0) $display(\"LOCKSTEP WORDS {label} %0d differ\", differ);",
                  f"        total += differ;"]
        for clock, enable in (("clk", "ce_in"),) if kind == "fakeram7_64x28" else (("rclk", "ren_in"),
                                                                                       ("wclk", "wen_in")):
            for copy_index, side in enumerate((right, left)):
                clocks += [f"    always @(posedge {side}.{clock}) begin",
                           f"        clock_edges[{copy_index}][{len(ports)}]++;",
                           f"        if ({side}.{enable} === 1'b1) enabled_edges[{copy_index}][{len(ports)}]++;",
                           f"    end"]
            ports.append(f"{label} {clock}")
        names = DESCRIPTOR_PINS if kind == "fakeram7_64x28" else STATE_PINS
        task = "compare_descriptor" if kind == "fakeram7_64x28" else "compare_state"
        arguments = [f"{right}.{pin}" for pin in names] + [f"{left}.{pin}" for pin in names]
        pins.append(f"        {task}(\"{label}\",\n            " + ",\n            ".join(arguments) + ");")
    return "\n".join([
        "    // Written by tests/lockstep/lockstep.py from the mutant check's netlist and rtl.json.",
        "    function automatic void copy_start();", *copy, "    endfunction", "",
        "    function automatic int compare_registers(bit record);", "        int differ = 0;", *compare,
        "        return differ;", "    endfunction", "",
        "    function automatic void compare_srams();", *pins, "    endfunction", "",
        f"    localparam int CLOCK_PINS = {len(ports)};",
        "    localparam string CLOCK_NAMES [CLOCK_PINS] = '{" + ", ".join(f'"{port}"' for port in ports) + "};",
        "    int clock_edges [2][CLOCK_PINS];", "    int enabled_edges [2][CLOCK_PINS];", *clocks, "",
        "    function automatic int compare_words(bit report);", "        int differ;", "        int total = 0;",
        *words, "        return total;", "    endfunction", ""])


def prepare(report, out):
    sources = out / "sources"
    sources.mkdir(parents=True, exist_ok=True)
    text = (report / "mutated.v").read_text()
    if not re.search(r"^module dceg\(", text, re.M) or "signoff_mutant=" not in text:
        raise Refused(f"{report / 'mutated.v'} is not the check's mutated netlist of dceg with its mutant selector")
    pairs = register_pairs(report, text)
    srams = sram_instances(text)

    netlist = re.sub(r"^module dceg\(", "module lockstep_mutated(", text, count=1, flags=re.M)
    for module in MODELS:
        netlist = re.sub(rf"^(\s*){module} (\\\S+\s+\()$", rf"\1lockstep_{module} \2", netlist, flags=re.M)
    (sources / "mutated.v").write_text(netlist)
    reference = (ROOT / "rtl/dceg.v").read_text()
    if len(re.findall(r"^module dceg\b", reference, re.M)) != 1:
        raise Refused("rtl/dceg.v does not declare module dceg once")
    (sources / "reference.v").write_text(re.sub(r"^module dceg\b", "module lockstep_reference", reference,
                                                flags=re.M))
    (sources / "srams.v").write_text("".join(plain_model(module) for module in MODELS))
    (sources / "lockstep_pairs.svh").write_text(pairs_include(pairs, srams))

    files = []
    for line in (ROOT / "tb/dceg.f").read_text().split():
        if line == "rtl/dceg.v":
            files.append(str(sources / "reference.v"))
        elif line.startswith("tb/"):
            if str(sources / "mutated.v") not in files:
                files += [str(sources / "srams.v"), str(sources / "mutated.v"),
                          str(HERE.relative_to(ROOT) / "dceg_lockstep.sv")]
            files.append(line)
        else:
            files.append(line)
    (sources / "lockstep.f").write_text(f"+incdir+{sources}\n" + "\n".join(files) + "\n")
    print(f"{len(pairs)} registers paired by order, width, reset and clock; {len(srams)} SRAMs; "
          f"sources in {sources}")
    return sources / "lockstep.f"


# RUNS
@dataclass
class Run:
    mutant: str
    test: str
    seed: int
    start: str
    log: Path
    verdict: str = "error"
    seconds: float = 0.0
    note: str = ""
    counts: dict = field(default_factory=dict)
    details: list = field(default_factory=list)


SUMMARY = re.compile(r"^LOCKSTEP SUMMARY clk edges (\d+), compared (\d+): port (\d+), SRAM access (\d+), "
                     r"SRAM idle (\d+), register (\d+)$")
START = re.compile(r"^LOCKSTEP START (\d+) registers and (\d+) SRAM words differ")
END = re.compile(r"^LOCKSTEP END (\d+) SRAM words differ$")


def judge(run, text, fail_patterns):
    lines = text.splitlines()
    bench = "no verdict"
    for line in lines:
        if line.startswith("BENCH FAIL") or any(pattern.search(line) for pattern in fail_patterns):
            bench = "fail"
            run.note = run.note or line.strip()
        elif line.strip() == "BENCH PASS" and bench != "fail":
            bench = "pass"
    found = {}
    for line in lines:
        for key, pattern in (("summary", SUMMARY), ("start", START), ("end", END)):
            match = pattern.match(line)
            if match:
                found[key] = [int(number) for number in match.groups()]
        if re.match(r"^LOCKSTEP (PORT|PINS|REGISTER|WORDS) ", line):
            run.details.append(line[len("LOCKSTEP "):].strip())
    if set(found) != {"summary", "start", "end"}:
        run.verdict = "no comparison"
        run.note = run.note or f"lockstep lines missing: {', '.join(sorted({'summary', 'start', 'end'} - set(found)))}"
        return
    edges, compared, port, access, idle, register = found["summary"]
    run.counts = {"edges": compared, "port": port, "access": access, "idle": idle, "register": register,
                  "start": found["start"][0] + found["start"][1], "words": found["end"][0]}
    run.verdict = bench
    if compared == 0:
        run.verdict, run.note = "no comparison", "rst_n was never released"


def execute(run, template, start_texts, fail_patterns, files, timeout):
    start_text = start_texts.get(run.start, start_texts.get("*", "")).replace("{start}", run.start)
    plusargs = f"+test={run.test} +seed={run.seed}" + ("" if run.mutant == "none" else
                                                       f" +signoff_mutant={run.mutant}")
    command = template.format(files=files, start_text=start_text, plusargs=plusargs, log=run.log)
    run.log.parent.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    try:
        process = subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, start_new_session=True)
        output, _ = process.communicate(timeout=timeout)
        text = output.decode(errors="replace")
        judge(run, text, fail_patterns)
        if process.returncode != 0:
            run.verdict = "fail" if run.verdict == "fail" else "error"
            run.note = run.note or f"exit {process.returncode}"
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text = process.communicate()[0].decode(errors="replace")
        run.verdict, run.note = "timeout", f"timed out after {timeout:g} s"
    except OSError as error:
        text, run.note = "", f"could not start: {error}"
    run.seconds = time.monotonic() - began
    run.log.write_text(f"$ {command}\n{text}")
    return run


# REPORT
def summarize(mutant, runs):
    mine = [run for run in runs if run.mutant == mutant]
    compared = [run for run in mine if run.counts]

    def runs_with(key):
        return sum(run.counts[key] > 0 for run in compared)

    def edges(key):
        return sum(run.counts[key] for run in compared)

    details = {}
    for run in compared:
        for line in run.details:
            key = re.sub(r" (differs?|at) .*$| \d+ differ$", "", line)
            details.setdefault(key, 0)
            details[key] += 1
    return {"mutant": mutant, "runs": len(mine), "passed": sum(run.verdict == "pass" for run in mine),
            "port": f"{runs_with('port')} runs, {edges('port')} edges",
            "access": f"{runs_with('access')} runs, {edges('access')} edges",
            "idle": f"{runs_with('idle')} runs, {edges('idle')} edges",
            "register": f"{runs_with('register')} runs, {edges('register')} edges",
            "words": f"{runs_with('words')} runs",
            "where": "; ".join(f"{key} ({count} runs)" for key, count in sorted(details.items()))}


def write_reports(out, runs, mutants, label, wall, jobs):
    with (out / "runs.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mutant", "test", "seed", "start", "verdict", "seconds", "edges", "port", "access", "idle",
                         "register", "start_differences", "end_words", "note"])
        for run in runs:
            counts = [run.counts.get(key, "") for key in ("edges", "port", "access", "idle", "register", "start",
                                                           "words")]
            writer.writerow([run.mutant, run.test, run.seed, run.start, run.verdict, f"{run.seconds:.1f}", *counts,
                             run.note])
    lines = [f"Lockstep run ``{label}``, written by ``tests/lockstep/lockstep.py``: {len(runs)} runs in "
             f"{wall:.0f} s, {jobs} at a time. Differences count clk edges from the first release of rst_n.", ""]
    rows = [summarize(mutant, runs) for mutant in mutants]
    header = ["mutant", "runs passed", "port differences", "SRAM access differences", "idle SRAM pin differences",
              "register differences", "SRAM words differing at the end"]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + [[row["mutant"], f"{row['passed']} of {row['runs']}", row["port"], row["access"],
                            row["idle"], row["register"], row["words"]] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    for row in rows:
        lines.append(f"- {row['mutant']}: {row['where'] or 'no difference'}")
    failed = [run for run in runs if run.verdict != "pass"]
    if failed:
        lines += ["", "Runs that did not pass:", ""]
        lines += [f"- {run.mutant}, {run.test} seed {run.seed} start {run.start}: {run.verdict}, {run.note}"
                  for run in failed]
    (out / "table.rst").write_text("\n".join(lines) + "\n")
    return rows


def main():
    arguments = parse_arguments()
    try:
        runs_wanted = run_list(arguments.runs)
        for mutant in arguments.mutants:
            if mutant != "none" and not mutant.isdigit():
                raise Refused(f"mutant {mutant!r}: give a number of the report or none")
        out = arguments.out.resolve()
        files = prepare(arguments.report.resolve(), out)
    except (Refused, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"LOCKSTEP ERROR: {error}")
        return 2
    start_texts = dict(arguments.start_text)
    fail_patterns = [re.compile(pattern) for pattern in arguments.fail_pattern]
    mutants = list(dict.fromkeys(arguments.mutants))
    runs = [Run(mutant, test, seed, start, out / "logs" / f"mutant_{mutant}" / f"{test}_seed{seed}_start{start}.log")
            for mutant in mutants for test, seed in runs_wanted for start in arguments.starts]
    print(f"{len(runs)} runs: mutants {' '.join(mutants)}, {len(runs_wanted)} test seeds, starts "
          f"{' '.join(arguments.starts)}, {arguments.jobs} at a time")

    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for run in pool.map(lambda run: execute(run, arguments.simulator, start_texts, fail_patterns, files,
                                                arguments.timeout), runs):
            counts = run.counts
            flag = "" if run.verdict == "pass" else f" {run.verdict.upper()}: {run.note}"
            print(f"mutant {run.mutant} {run.test} seed {run.seed} start {run.start}: "
                  + (f"port {counts['port']} access {counts['access']} idle {counts['idle']} "
                     f"register {counts['register']} start {counts['start']}" if counts else "no comparison")
                  + f", {run.seconds:.0f} s{flag}", flush=True)
    wall = time.monotonic() - began
    rows = write_reports(out, runs, mutants, arguments.label or out.name, wall, arguments.jobs)

    # A port or access difference, a start that was not copied, or a run without a verdict fails the target.
    # With no mutant on, any difference at all fails it, since it means the register pairs are wrong.
    def bad_run(run):
        if run.verdict != "pass" or run.counts["port"] or run.counts["access"] or run.counts["start"]:
            return True
        return run.mutant == "none" and any(run.counts[key] for key in ("idle", "register", "words"))

    bad = [run for run in runs if bad_run(run)]
    for row in rows:
        print(f"mutant {row['mutant']}: {row['passed']} of {row['runs']} runs passed; port {row['port']}; "
              f"SRAM access {row['access']}; idle {row['idle']}; register {row['register']}")
    print(f"written: {out / 'runs.csv'}, {out / 'table.rst'}")
    print(f"LOCKSTEP {'FAIL' if bad else 'PASS'}: {len(bad)} of {len(runs)} runs with a bench failure, a port or "
          f"access difference, a start difference, or any difference with no mutant on")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
