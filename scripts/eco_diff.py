import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CUT_SCRIPT = ROOT / "scripts" / "eco_diff.ys"

EXIT_UNEXPLAINED = 1
EXIT_UNDECIDED = 2

# The Liberty files that the equivalence check reads: SS, three VTs, and the
# two SRAMs. Sequential cells are read as boxes because the flops are cut.
VTS = ("RVT", "LVT", "SLVT")
LOGIC_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA")
MACROS = ("fakeram7_64x28", "fakeregfile_64x64")
BOX_INSTANCE = re.compile(r"^\s+((?:DFF|ICG|fake)\w*)\s+\\?\S+\s*\(", re.M)

GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}

# Two-input forms tried for a changed function: the 2.1 function with the
# value c of one of its inputs replaced by a form of c and a new flop s.
FORMS = ("c & s", "c & ~s", "c | s", "c | ~s")

# The new value of c's pin as a function of the pins of c and s, by truth
# table over (c, s) = 00, 01, 10, 11, and the NOR2s and inverters that give it.
REALIZATIONS = {
    (0, 1, 1, 1): ("OR2", ("nor", "inv")),
    (1, 0, 0, 0): ("NOR2", ("nor",)),
    (0, 0, 0, 1): ("AND2", ("inv", "inv", "nor")),
    (1, 1, 1, 0): ("NAND2", ("inv", "inv", "nor", "inv")),
}

SIMULATION_BITS = 4096
SAT_TIMEOUT = 120


class Undecided(Exception):
    pass


def read_arguments():
    parser = argparse.ArgumentParser(
        description="Registers of two synthesized netlists compared by next-state function, and the "
        "differences derived as gates for a spare-cell ECO.",
        epilog="Exit 0 when every difference is explained and the spares match it, 1 when a difference is not "
        "explained or a spare is flagged, 2 when a file or tool is missing, a step fails or times out, or a "
        "check gives no answer.")
    parser.add_argument("old", help="netlist of the frozen release")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--work", required=True, help="work folder, written anew")
    parser.add_argument("--spares", help="list of used spares (name, tab, use) to hold the mapping against")
    parser.add_argument("--doc", help="reStructuredText table to write")
    parser.add_argument("--command", default=None, help="command named in the table's first lines")
    parser.add_argument("--platform", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for the whole run")
    return parser.parse_args()


def label(path):
    path = Path(path)
    try:
        return str(path.resolve().relative_to(ROOT.resolve()))
    except ValueError:
        pass
    try:
        return str(path.absolute().relative_to(ROOT))
    except ValueError:
        return str(path)


def short_sum(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# LIBRARIES
def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    boxes = []
    logic = []
    for vt in VTS:
        found = sorted(folder.glob(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib*"))
        if not found:
            raise Undecided(f"no SEQ {vt} SS Liberty file in {folder}")
        boxes += found
        for group in LOGIC_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise Undecided(f"no {group} {vt} SS Liberty file in {folder}")
            logic += found
    for macro in MACROS:
        path = folder / f"{macro}.lib"
        if not path.is_file():
            raise Undecided(f"no Liberty file {path}")
        boxes.append(path)
    return boxes, logic


# YOSYS
class Deadline:
    def __init__(self, seconds):
        self.end = time.monotonic() + seconds

    def left(self):
        left = self.end - time.monotonic()
        if left <= 0:
            raise Undecided("time limit reached")
        return left


def start_yosys(folder, script):
    with open(folder / "yosys.out", "w") as log:
        return subprocess.Popen(["yosys", "-q", "-l", "yosys.log", "-s", script], cwd=folder,
                                stdout=log, stderr=subprocess.STDOUT)


def finish_yosys(process, folder, deadline, what):
    try:
        status = process.wait(timeout=deadline.left())
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise Undecided(f"{what} passed the time limit, see {label(folder)}/yosys.log")
    if status != 0:
        errors = [line for line in (folder / "yosys.log").read_text(errors="replace").splitlines()
                  if line.startswith("ERROR")]
        raise Undecided(f"{what} failed (exit {status}): {errors[-1] if errors else 'see yosys.log'}, "
                        f"in {label(folder)}")


def run_yosys(folder, script, deadline, what):
    finish_yosys(start_yosys(folder, script), folder, deadline, what)


def pattern(name):
    # Brackets are pattern characters in a selection, so they match any
    # character there; each selection asserts that it finds exactly one port.
    return re.sub(r"[\[\]*?]", "?", name)


# CUT NETLISTS
class Cut:
    def __init__(self, folder, side):
        self.side = side
        self.folder = folder
        self.cells = {}
        for path in sorted(folder.glob("type_*.txt")):
            kind = path.stem[len("type_"):]
            for line in path.read_text().split():
                if not line.startswith("dceg/"):
                    raise Undecided(f"unread line in {label(path)}: {line}")
                self.cells[line[len("dceg/"):]] = kind
        self.registers = {name: kind for name, kind in self.cells.items() if kind.startswith("DFF")}
        count = re.search(r"(\d+) objects", (folder / "flop_count.txt").read_text())
        if not count or int(count.group(1)) != len(self.registers):
            raise Undecided(f"{side}: the flop lists do not add up to the flop count")

        design = json.loads((folder / "cut.json").read_text())
        if list(design.get("modules", {})) != ["dceg"]:
            raise Undecided(f"{side}: the cut netlist is not the one module dceg")
        module = design["modules"]["dceg"]
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
            elif port["direction"] == "output":
                self.outputs[name] = port["bits"]
            else:
                raise Undecided(f"{side}: port {name} is {port['direction']}")
        self.key_of = {}
        for name, bits in self.inputs.items():
            for index, bit in enumerate(bits):
                if not isinstance(bit, int) or bit in self.key_of:
                    raise Undecided(f"{side}: input {name}[{index}] is not a net of its own")
                self.key_of[bit] = (name, index)
        self.driver = {}
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind not in GATES:
                raise Undecided(f"{side}: cell of type {kind} left in the cut netlist")
            pins = cell["connections"]
            output = pins["Y"][0]
            if output in self.driver or output in self.key_of:
                raise Undecided(f"{side}: net bit {output} has two drivers")
            self.driver[output] = (kind, tuple(pins[pin][0] for pin in GATES[kind]))
        self.readers = None
        self.cones = {}

    def cell_of(self, port):
        cell = port.rsplit(".", 1)[0]
        return cell if cell in self.cells else None

    def output_bit(self, point):
        name, index = point
        return self.outputs[name][index]

    def cone(self, roots):
        order = []
        support = set()
        seen = set()
        stack = [(bit, False) for bit in roots]
        while stack:
            bit, done = stack.pop()
            if done:
                order.append(bit)
                continue
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    raise Undecided(f"{self.side}: a cone reaches the undefined value {bit}")
                continue
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.key_of:
                support.add(self.key_of[bit])
                continue
            if bit not in self.driver:
                raise Undecided(f"{self.side}: net bit {bit} has no driver")
            stack.append((bit, True))
            stack.extend((source, False) for source in self.driver[bit][1])
        return order, support

    def point_cone(self, point):
        if point not in self.cones:
            self.cones[point] = self.cone([self.output_bit(point)])
        return self.cones[point]

    def support(self, point):
        return self.point_cone(point)[1]

    def points_reading(self, key):
        if self.readers is None:
            self.readers = {}
            for bit, (kind, sources) in self.driver.items():
                for source in sources:
                    self.readers.setdefault(source, []).append(bit)
            self.output_points = {}
            for name, bits in self.outputs.items():
                for index, bit in enumerate(bits):
                    self.output_points.setdefault(bit, []).append((name, index))
        start = self.inputs[key[0]][key[1]]
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            found.update(self.output_points.get(bit, ()))
            for reader in self.readers.get(bit, ()):
                if reader not in seen:
                    seen.add(reader)
                    stack.append(reader)
        return found

    def has_inverter_on(self, key):
        bit = self.inputs[key[0]][key[1]]
        return any(kind == "$_NOT_" and sources == (bit,) for kind, sources in self.driver.values())


def inverted(key):
    # The value of a register is the complement of its QN pin.
    return key[0].endswith(".QN")


def key_name(key, cut=None):
    name, index = key
    if inverted(key):
        return name[:-len(".QN")]
    width = len(cut.inputs[name]) if cut and name in cut.inputs else 1
    return name if width == 1 else f"{name}[{index}]"


def point_name(point, cuts):
    name, index = point
    width = max(len(cut.outputs.get(name, ())) for cut in cuts)
    return name if width == 1 else f"{name}[{index}]"


# FUNCTIONS
# A view is one output of one cut netlist, optionally with the value of one
# input replaced by a form of that value and a new flop's value, or else the
# value of one input alone.
class View:
    def __init__(self, cut=None, point=None, replaced=None, form=None, shown=None, key=None):
        self.cut = cut
        self.point = point
        self.replaced = replaced
        self.form = form
        self.shown = shown
        self.key = key

    def keys(self):
        if self.cut is None:
            return {self.key}
        support = set(self.cut.support(self.point))
        if self.replaced in support:
            support.add(self.shown)
        return support


def fill(form, c, s):
    return re.sub(r"\b([cs])\b", lambda match: c if match.group(1) == "c" else s, form)


def form_value(form, c, s, mask):
    if form == "c & s":
        return c & s
    if form == "c & ~s":
        return c & ~s & mask
    if form == "c | s":
        return c | s
    if form == "c | ~s":
        return (c | ~s) & mask
    raise ValueError(form)


def evaluate(kind, values, mask):
    if kind == "$_BUF_":
        return values[0]
    if kind == "$_NOT_":
        return ~values[0] & mask
    a, b = values[0], values[1]
    if kind == "$_AND_":
        return a & b
    if kind == "$_OR_":
        return a | b
    if kind == "$_XOR_":
        return a ^ b
    if kind == "$_XNOR_":
        return ~(a ^ b) & mask
    if kind == "$_NAND_":
        return ~(a & b) & mask
    if kind == "$_NOR_":
        return ~(a | b) & mask
    if kind == "$_ANDNOT_":
        return a & ~b & mask
    if kind == "$_ORNOT_":
        return (a | ~b) & mask
    if kind == "$_MUX_":
        select = values[2]
        return (a & ~select & mask) | (b & select)
    raise ValueError(kind)


def raw_to_value(key, raw, mask):
    return ~raw & mask if inverted(key) else raw


# Random simulation drops a candidate only on a vector where the two sides
# differ. Every candidate left goes to SAT.
class Simulator:
    def __init__(self, seed=1):
        self.random = random.Random(seed)
        self.mask = (1 << SIMULATION_BITS) - 1
        self.values = {}
        self.results = {}

    def raw(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(SIMULATION_BITS)
        return self.values[key]

    def run(self, view):
        mask = self.mask
        if view.cut is None:
            return raw_to_value(view.key, self.raw(view.key), mask)
        cached = view.replaced is None and (id(view.cut), view.point) in self.results
        if cached:
            return self.results[(id(view.cut), view.point)]
        order, support = view.cut.point_cone(view.point)
        inputs = {key: self.raw(key) for key in support}
        if view.replaced in inputs:
            c = raw_to_value(view.replaced, inputs[view.replaced], mask)
            s = raw_to_value(view.shown, self.raw(view.shown), mask)
            inputs[view.replaced] = raw_to_value(view.replaced, form_value(view.form, c, s, mask), mask)
        net = {"0": 0, "1": mask}
        for key, value in inputs.items():
            net[view.cut.inputs[key[0]][key[1]]] = value
        for bit in order:
            kind, sources = view.cut.driver[bit]
            net[bit] = evaluate(kind, [net[source] for source in sources], mask)
        value = net[view.cut.output_bit(view.point)]
        if view.replaced is None:
            self.results[(id(view.cut), view.point)] = value
        return value

    def equal(self, first, second):
        return self.run(first) == self.run(second)


# SAT
VERILOG_GATES = {
    "$_BUF_": "{0}",
    "$_NOT_": "~{0}",
    "$_AND_": "{0} & {1}",
    "$_OR_": "{0} | {1}",
    "$_XOR_": "{0} ^ {1}",
    "$_XNOR_": "~({0} ^ {1})",
    "$_NAND_": "~({0} & {1})",
    "$_NOR_": "~({0} | {1})",
    "$_ANDNOT_": "{0} & ~{1}",
    "$_ORNOT_": "{0} | ~{1}",
    "$_MUX_": "{2} ? {1} : {0}",
}


def q_text(key, raw):
    return f"~{raw}" if inverted(key) else raw


def view_verilog(view, prefix, variables, lines):
    if view.cut is None:
        return q_text(view.key, variables[view.key])
    cut = view.cut
    order, support = cut.point_cone(view.point)
    source_text = {cut.inputs[key[0]][key[1]]: variables[key] for key in support}
    if view.replaced in support:
        c = q_text(view.replaced, variables[view.replaced])
        s = q_text(view.shown, variables[view.shown])
        formed = fill(view.form, f"({c})", f"({s})")
        if inverted(view.replaced):
            formed = f"~({formed})"
        lines.append(f"  wire {prefix}_replaced = {formed};")
        source_text[cut.inputs[view.replaced[0]][view.replaced[1]]] = f"{prefix}_replaced"

    def text(bit):
        if bit == "0":
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return source_text.get(bit, f"{prefix}{bit}")

    for bit in order:
        kind, sources = cut.driver[bit]
        lines.append(f"  wire {prefix}{bit} = {VERILOG_GATES[kind].format(*[text(s) for s in sources])};")
    return text(cut.output_bit(view.point))


class Check:
    def __init__(self, name, first, second):
        self.name = name
        self.first = first
        self.second = second
        self.result = None


def prove(checks, folder, deadline):
    if not checks:
        return
    number = 1
    while folder.with_name(f"{folder.name}_{number}").exists():
        number += 1
    folder = folder.with_name(f"{folder.name}_{number}")
    folder.mkdir(parents=True)
    lines = ["// written by scripts/eco_diff.py"]
    script = ["# written by scripts/eco_diff.py", "read_verilog checks.v"]
    for number, check in enumerate(checks):
        keys = sorted(check.first.keys() | check.second.keys())
        variables = {key: f"v{index}" for index, key in enumerate(keys)}
        lines.append(f"\n// {check.name}")
        for key, variable in variables.items():
            lines.append(f"// {variable}: {key[0]}[{key[1]}]")
        body = []
        first = view_verilog(check.first, "a", variables, body)
        second = view_verilog(check.second, "b", variables, body)
        ports = ", ".join(list(variables.values()) + ["bad"])
        lines.append(f"module check_{number} ({ports});")
        if variables:
            lines.append(f"  input {', '.join(variables.values())};")
        lines.append("  output bad;")
        lines += body
        lines.append(f"  assign bad = ({first}) ^ ({second});")
        lines.append("endmodule")
        script.append(f"tee -q -o check_{number}.txt sat -prove bad 0 -timeout {SAT_TIMEOUT} -show-inputs check_{number}")
    (folder / "checks.v").write_text("\n".join(lines) + "\n")
    (folder / "checks.ys").write_text("\n".join(script) + "\n")
    run_yosys(folder, "checks.ys", deadline, "SAT checks")
    for number, check in enumerate(checks):
        path = folder / f"check_{number}.txt"
        text = path.read_text() if path.is_file() else ""
        if "no model found: SUCCESS" in text:
            check.result = "equal"
        elif "model found: FAIL" in text:
            check.result = "differ"
        else:
            raise Undecided(f"SAT check {check.name} gave no answer, see {label(path)}")


# COMPARISON
def cut_netlists(netlists, work, platform, deadline):
    boxes, logic = liberty_files(platform)
    cells = [f"read_liberty -lib {path}" for path in boxes] + [f"read_liberty {path}" for path in logic]
    processes = []
    for side, netlist in zip(("old", "new"), netlists):
        folder = work / side
        folder.mkdir(parents=True)
        (folder / "netlist.v").symlink_to(Path(netlist).resolve())
        (folder / "cells.ys").write_text("# written by scripts/eco_diff.py\n" + "\n".join(cells) + "\n")
        kinds = sorted(set(BOX_INSTANCE.findall(Path(netlist).read_text())))
        lists = [f"tee -q -o type_{kind}.txt select -list t:{kind}" for kind in kinds]
        (folder / "lists.ys").write_text("# written by scripts/eco_diff.py\n" + "\n".join(lists) + "\n")
        shutil.copy(CUT_SCRIPT, folder / "cut.ys")
        processes.append((start_yosys(folder, "cut.ys"), folder, f"the cut of {label(netlist)}"))
    for process, folder, what in processes:
        finish_yosys(process, folder, deadline, what)
    return [Cut(work / side, side) for side in ("old", "new")]


def compare(old, new, work, deadline):
    script = ["read_rtlil ../old/cut.il", "rename dceg old", "read_rtlil ../new/cut.il", "rename dceg new"]
    return equivalence(work / "compare", "old", old.inputs, old.outputs, new, script, deadline)


def equivalence(folder, first, inputs, outputs, new, script, deadline):
    # The first module against the patched one, every output of both proved
    # equal or left unproven. A port of one side only is added to the other
    # as an unused input, or taken out of the outputs.
    folder.mkdir(exist_ok=True)
    both_directions = set(inputs) & set(new.outputs) | set(outputs) & set(new.inputs)
    if both_directions:
        raise Undecided(f"ports that change direction: {', '.join(sorted(both_directions)[:5])}")
    script = ["# written by scripts/eco_diff.py"] + script
    sides = (({"inputs": inputs, "outputs": outputs}, first), ({"inputs": new.inputs, "outputs": new.outputs}, "new"))
    for (here, name_here), (there, name_there) in (sides, sides[::-1]):
        for name in sorted(set(here["inputs"]) - set(there["inputs"])):
            script.append(f"add -input {name} {len(here['inputs'][name])} {name_there}")
        for name in sorted(set(here["outputs"]) - set(there["outputs"])):
            script.append(f"select -assert-count 1 {name_here}/o:{pattern(name)}")
            script.append(f"delete -port {name_here}/o:{pattern(name)}")
    script += [f"equiv_make {first} new equiv", "hierarchy -top equiv", "equiv_simple", "tee -o status.txt equiv_status"]
    (folder / "compare.ys").write_text("\n".join(script) + "\n")
    run_yosys(folder, "compare.ys", deadline, f"the comparison in {folder.name}")

    compared = set()
    for line in (folder / "yosys.log").read_text().splitlines():
        if line.startswith("Presumably equivalent wires:"):
            match = re.search(r" -> (\S+)$", line)
            if not match:
                raise Undecided(f"unread line in {folder.name}/yosys.log: {line[:120]}")
            compared.add(match.group(1))
    status = (folder / "status.txt").read_text()
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? ", status):
        unproven.add((match.group(1), int(match.group(2) or 0)))
    if not counts and not ("Equivalence successfully proven" in status and not unproven):
        raise Undecided(f"{folder.name}/status.txt holds no count of proven cells")
    if counts and int(counts.group(2)) != len(unproven):
        raise Undecided(f"{folder.name}/status.txt counts {counts.group(2)} unproven cells and lists {len(unproven)}")

    verdict = {}
    for name in sorted(set(outputs) & set(new.outputs)):
        if name not in compared:
            raise Undecided(f"output {name} was not compared in {folder.name}")
        for index in range(len(outputs[name])):
            verdict[(name, index)] = "differ" if (name, index) in unproven else "equal"
    if not unproven <= set(verdict):
        raise Undecided(f"unproven cells outside the compared outputs: {sorted(unproven - set(verdict))[:3]}")
    return verdict


def kind_of(point, cut):
    cell = cut.cell_of(point[0])
    if cell is None:
        return "output"
    kind = cut.cells[cell]
    if kind.startswith("DFF"):
        return "register"
    if kind.startswith("ICG"):
        return "clock gate"
    return "SRAM"


def cell_class(kind):
    return re.sub(r"x\d+_ASAP7_75t_\w+$", "", kind)


def analyse(old, new, verdict, work, deadline):
    simulator = Simulator()
    result = {"fixes": {}, "follows": {}, "explained": {}, "unexplained": [], "notes": []}

    # CONFIRM THE DIFFERENCES
    differ = sorted(point for point, value in verdict.items() if value == "differ")
    checks = [Check(f"{point_name(p, (old, new))} differs", View(old, p), View(new, p)) for p in differ]
    prove(checks, work / "sat_differ", deadline)
    for check, point in zip(checks, differ):
        if check.result != "differ":
            raise Undecided(f"{point_name(point, (old, new))}: not proved by the comparison but equal by SAT")

    # NEW REGISTERS
    new_registers = sorted(set(new.registers) - set(old.registers))
    shown_keys = {}
    for register in new_registers:
        for pin in ("QN", "Q"):
            if f"{register}.{pin}" in new.inputs:
                shown_keys[(f"{register}.{pin}", 0)] = register
    follow_checks = []
    for register in new_registers:
        d_point = (f"{register}.D", 0)
        if d_point[0] not in new.outputs:
            result["unexplained"].append(f"{register}: no D pin")
            continue
        for key in sorted(new.support(d_point)):
            if simulator.equal(View(new, d_point), View(key=key)):
                follow_checks.append((register, key, Check(f"{register} D equals {key_name(key, new)}",
                                                           View(new, d_point), View(key=key))))
    prove([check for _, _, check in follow_checks], work / "sat_follow", deadline)
    clock_checks = []
    for register, key, check in follow_checks:
        if check.result == "equal":
            result["follows"].setdefault(register, []).append(key)
            source = new.cell_of(key[0])
            if source and f"{source}.CLK" in new.outputs and f"{register}.CLK" in new.outputs:
                clock_checks.append((register, key, Check(f"{register} CLK equals {source} CLK",
                                                          View(new, (f"{register}.CLK", 0)),
                                                          View(new, (f"{source}.CLK", 0)))))
    prove([check for _, _, check in clock_checks], work / "sat_clock", deadline)
    result["same_clock"] = {(register, key): check.result == "equal" for register, key, check in clock_checks}
    for register in sorted(set(old.registers) - set(new.registers)):
        result["unexplained"].append(f"{register}: only in 2.1")
    for register in new_registers:
        if register not in result["follows"]:
            result["unexplained"].append(f"{register}: new register whose D equals no register or input")
        extra = [port for port in new.outputs if new.cell_of(port) == register and
                 port.rsplit(".", 1)[1] not in ("D", "CLK")]
        if extra:
            result["unexplained"].append(f"{register}: new register with pins {', '.join(extra)}")

    # CHANGED FUNCTIONS
    # A changed output is explained when it equals its 2.1 function with one
    # input c replaced by a form of c and one new flop s.
    candidates = []
    for point in differ:
        old_support = old.support(point)
        shown = sorted(key for key in new.support(point) if key in shown_keys)
        if not shown:
            result["unexplained"].append(f"{point_name(point, (old, new))}: changed, and no new register in its fan-in")
            continue
        for s in shown:
            for c in sorted(old_support):
                for form in FORMS:
                    replaced = View(old, point, replaced=c, form=form, shown=s)
                    if simulator.equal(replaced, View(new, point)):
                        name = f"{point_name(point, (old, new))} equals 2.1 with {key_name(c, old)} as {form}"
                        candidates.append((point, (c, s, form), Check(name, View(new, point), replaced)))
    prove([check for _, _, check in candidates], work / "sat_replace", deadline)
    for point, fix, check in candidates:
        if check.result == "equal":
            result["fixes"].setdefault(fix, set()).add(point)
            result["explained"].setdefault(point, []).append(fix)
    for point in differ:
        if point not in result["explained"] and not any(line.startswith(point_name(point, (old, new)) + ":")
                                                       for line in result["unexplained"]):
            result["unexplained"].append(f"{point_name(point, (old, new))}: changed, and no single replacement "
                                         "of an input by a form of it and a new register gives the new function")

    # OTHER READERS
    # A fix is made where c leaves its driver only if every other output that
    # reads c keeps its function with c replaced.
    result["global"] = {}
    result["readers"] = {}
    for fix, points in sorted(result["fixes"].items()):
        c, s, form = fix
        readers = sorted(old.points_reading(c) - points)
        result["readers"][fix] = (len(readers) + len(points), readers)
        checks = []
        for reader in readers:
            pair = (View(old, reader, replaced=c, form=form, shown=s), View(old, reader))
            name = f"{point_name(reader, (old, new))} keeps its function with {key_name(c, old)} as {form}"
            checks.append((reader, simulator.equal(*pair), Check(name, *pair)))
        prove([check for _, _, check in checks], work / "sat_readers", deadline)
        for reader, same, check in checks:
            if not same and check.result == "equal":
                raise Undecided(f"simulation and SAT disagree on {check.name}")
        changed = [reader for reader, _, check in checks if check.result != "equal"]
        result["global"][fix] = (not changed, changed[0] if changed else None)

    # One fix for each new register that gates anything: the global one that
    # explains most. Each is applied at its driver, and 2.1 so fixed must
    # equal 2.2 at every compare point.
    result["chosen"] = []
    for s in sorted({fix[1] for fix in result["fixes"]}):
        fixes = [fix for fix in result["fixes"] if fix[1] == s]
        usable = sorted((fix for fix in fixes if result["global"][fix][0]),
                        key=lambda fix: (-len(result["fixes"][fix]), fix))
        if not usable:
            result["unexplained"].append(f"{key_name(s)}: no fix with it can be made at the driver of its input")
            continue
        if len(usable) > 1 and len(result["fixes"][usable[0]]) == len(result["fixes"][usable[1]]):
            result["notes"].append(f"{key_name(s)}: {len(usable)} fixes explain as much; the first by name is used")
        result["chosen"].append(usable[0])
    result["fixed"] = prove_fixed(old, new, result["chosen"], work, deadline) if result["chosen"] else None
    if result["fixed"] is not None:
        left = sorted(point for point, value in result["fixed"].items() if value != "equal")
        for point in left:
            result["unexplained"].append(f"{point_name(point, (old, new))}: differs from 2.1 with the chosen fixes")
    return result


def verilog_name(name):
    return f"\\{name} "


def prove_fixed(old, new, fixes, work, deadline):
    # A wrapper of the cut 2.1 netlist whose input c of each fix is driven by
    # the fix's form of c and s.
    inputs = dict(old.inputs)
    for c, s, form in fixes:
        inputs.setdefault(s[0], new.inputs[s[0]])
    lines = ["// written by scripts/eco_diff.py", "module fixed ("]
    names = list(inputs) + list(old.outputs)
    lines.append(",\n".join(f"  {verilog_name(name)}" for name in names))
    lines.append(");")
    for direction, ports in (("input", inputs), ("output", old.outputs)):
        for name, bits in ports.items():
            width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
            lines.append(f"  {direction} {width}{verilog_name(name)};")
    driven = {}
    for number, (c, s, form) in enumerate(fixes):
        if len(inputs[c[0]]) > 1:
            raise Undecided(f"a fix on bit {c[1]} of the bus {c[0]} is not written")
        value_c = q_text(c, f"{verilog_name(c[0])}[{c[1]}]" if len(inputs[c[0]]) > 1 else verilog_name(c[0]))
        value_s = q_text(s, f"{verilog_name(s[0])}[{s[1]}]" if len(inputs[s[0]]) > 1 else verilog_name(s[0]))
        formed = fill(form, f"({value_c})", f"({value_s})")
        if inverted(c):
            formed = f"~({formed})"
        lines.append(f"  wire fix_{number} = {formed};")
        driven[c[0]] = f"fix_{number}"
    connections = [f"    .{verilog_name(name)}({driven.get(name, verilog_name(name))})"
                   for name in list(old.inputs) + list(old.outputs)]
    lines.append("  old u_old (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    folder = work / "fixed"
    folder.mkdir()
    (folder / "fixed.v").write_text("\n".join(lines) + "\n")
    script = ["read_rtlil ../old/cut.il", "rename dceg old", "read_rtlil ../new/cut.il", "rename dceg new",
              "read_verilog fixed.v", "flatten fixed", "rename -hide fixed/w:* fixed/c:*", "delete old"]
    return equivalence(folder, "fixed", inputs, old.outputs, new, script, deadline)


# MAPPING ONTO SPARES
def bit_name(register):
    base = register.split("$", 1)[0].rsplit(".", 1)[-1]
    return base[:-len("_shown")] if base.endswith("_shown") else base


def realization(fix):
    c, s, form = fix
    table = []
    for raw_c in (0, 1):
        for raw_s in (0, 1):
            value_c = raw_c ^ inverted(c)
            value_s = raw_s ^ inverted(s)
            value = form_value(form, value_c, value_s, 1)
            table.append(value ^ inverted(c))
    return REALIZATIONS.get(tuple(table), (f"truth table {''.join(map(str, table))}", None))


def spare_kind(name, use):
    by_name = "flop" if name.endswith("_flop") else "nor" if "_nor_" in name else "inv" if "_inv_" in name else None
    words = use.split(":", 1)[0].split(None, 1)
    role = words[1] if len(words) > 1 else ""
    by_use = {"shown": "flop", "clear shown": "nor", "clear shown, inverted": "inv"}.get(role)
    return words[0] if words else "", by_name, by_use


def read_spares(path):
    spares = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Undecided(f"{label(path)} line {number}: not a name and a use separated by a tab")
        spares.append((fields[0].strip(), fields[1].strip()))
    return spares


def map_spares(result, spares, old):
    # Each bit needs a flop for its new register and the gates of its fix;
    # a listed spare is matched by the bit and the role named in its use.
    needs = {}
    for register, keys in result["follows"].items():
        bit = bit_name(register)
        needs.setdefault(bit, {"flop": 0, "nor": 0, "inv": 0, "registers": set(), "follows": set()})
        needs[bit]["flop"] += 1
        needs[bit]["follows"].update(key_name(key, old) for key in keys)
    flags = []
    for fix in result["chosen"]:
        c, s, form = fix
        bit = bit_name(s[0].rsplit(".", 1)[0])
        need = needs.setdefault(bit, {"flop": 0, "nor": 0, "inv": 0, "registers": set(), "follows": set()})
        gate, kit = realization(fix)
        if kit is None:
            flags.append(f"{bit}: the fix on {key_name(c, old)} needs a {gate}, which no NOR2 and inverter kit gives")
            continue
        for part in kit:
            need[part] += 1
        need["registers"].update(old.cell_of(point[0]) or point[0] for point in result["fixes"][fix])

    used = {}
    for name, use in spares:
        bit, by_name, by_use = spare_kind(name, use)
        if by_name is None or by_use is None or by_name != by_use:
            flags.append(f"{name}: its name and its use ('{use}') do not give the same role")
            continue
        used.setdefault((bit, by_name), []).append((name, use))
        named = re.findall(r"(\S+\$\S+?)(?:'s|\s|$)", use)
        if bit in needs and by_name == "flop" and named and named[0] not in needs[bit]["follows"]:
            flags.append(f"{name}: its use names {named[0]}, and the derived flop follows "
                         f"{', '.join(sorted(needs[bit]['follows'])) or 'nothing'}")
        if bit in needs and by_name == "inv" and named and named[0] not in needs[bit]["registers"]:
            flags.append(f"{name}: its use names {named[0]}, which the derived fix of {bit} does not change")
    for bit, need in sorted(needs.items()):
        for part in ("flop", "nor", "inv"):
            listed = len(used.get((bit, part), []))
            if listed < need[part]:
                flags.append(f"{bit}: the derived logic needs {need[part]} {part} and {label_count(listed)} listed")
            elif listed > need[part]:
                for name, _ in used[(bit, part)][need[part]:]:
                    flags.append(f"{name}: listed for {bit} {part}, which no derived function needs")
    for (bit, part), entries in sorted(used.items()):
        if bit not in needs:
            for name, _ in entries:
                flags.append(f"{name}: listed for {bit}, which no derived function needs")
    return used, flags


def label_count(count):
    return "none is" if count == 0 else f"{count} are" if count > 1 else "1 is"


# REPORT
def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def register_rows(old, new, verdict, result):
    rows = []
    by_register = {}
    for point in verdict:
        if verdict[point] == "differ":
            by_register.setdefault(old.cell_of(point[0]) or point[0], []).append(point)
    for register, points in sorted(by_register.items()):
        fixes = sorted({fix for point in points for fix in result["explained"].get(point, [])})
        pins = ", ".join(sorted({point[0].rsplit(".", 1)[-1] if old.cell_of(point[0]) else point_name(point, (old, new))
                                 for point in points}))
        if fixes:
            derived = "; ".join(f"2.1 with c = {key_name(c, old)} as {fill(form, 'c', key_name(s))}"
                                for c, s, form in fixes)
        else:
            derived = "not explained"
        rows.append((register, "changed", pins, derived))
    for register in sorted(set(new.registers) - set(old.registers)):
        keys = result["follows"].get(register, [])
        derived = "; ".join(f"D = {key_name(key, new)}" +
                            (", same clock" if result["same_clock"].get((register, key)) else ", clock differs")
                            for key in keys) or "not explained"
        rows.append((register, "new", "D", derived))
    for register in sorted(set(old.registers) - set(new.registers)):
        rows.append((register, "only in 2.1", "", "removed"))
    return rows


def pin_text(key, cut):
    return key[0] if len(cut.inputs.get(key[0], (0,))) == 1 else f"{key[0]}[{key[1]}]"


def write_doc(path, arguments, old, new, verdict, result, used, flags, command):
    counts = {}
    for point, value in verdict.items():
        counts.setdefault(kind_of(point, old), {"equal": 0, "differ": 0})[value] += 1
    both = set(old.registers) & set(new.registers)
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = sorted({old.cell_of(point[0]) or point[0] for point, value in verdict.items() if value == "differ"})
    problems = result["unexplained"] + flags
    lines = [
        f".. Generated by scripts/eco_diff.py ({command}), not edited by hand.",
        f".. 2.1 netlist {label(arguments.old)}, SHA-256 {short_sum(arguments.old)}.",
        f".. 2.2 netlist {label(arguments.new)}, SHA-256 {short_sum(arguments.new)}.",
        f".. Spares {label(arguments.spares)}, SHA-256 {short_sum(arguments.spares)}.",
        "",
        "Release 2.2 ECO mapping from the netlists",
        "=========================================",
        "",
        f"This table is generated by ``{command}`` from the synthesized 2.1 netlist "
        f"``{label(arguments.old)}`` (SHA-256 ``{short_sum(arguments.old)}``) and the synthesized patched netlist "
        f"``{label(arguments.new)}`` (SHA-256 ``{short_sum(arguments.new)}``). Both are read with the SS Liberty "
        "functions that the equivalence check reads, and every flop, clock gate and SRAM is cut into ports named "
        "after its pins, so that each register's next-state function is a function of register outputs and "
        "primary inputs. Registers are matched by name.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - compare points",
        "     - equal",
        "     - changed",
    ]
    for kind in ("register", "clock gate", "SRAM", "output"):
        if kind in counts:
            lines += [f"   * - {kind} pins", f"     - {counts[kind]['equal']:,}", f"     - {counts[kind]['differ']:,}"]
    lines += [
        "",
        f"{len(both):,} registers are in both netlists, and {len(changed)} of them have a changed next-state "
        f"function. {len(added)} registers are only in 2.2 and {len(removed)} only in 2.1.",
        "",
        "A changed function is explained when a SAT check proves it equal to its 2.1 function with one input "
        "``c`` replaced by a two-input form of ``c`` and a new register. A new register is explained when SAT "
        "checks prove its D equal to the value of one register and its clock equal to that register's clock. "
        "Register values are meant, not their QN pins.",
    ]
    if result["fixed"] is not None:
        fixed = list(result["fixed"].values())
        lines += [
            "",
            f"With the {len(result['chosen'])} fixes below made at the driver of each ``c``, a second comparison "
            f"finds 2.1 equal to 2.2 at {fixed.count('equal'):,} of {len(fixed):,} compare points.",
        ]
    lines += [
        "",
        "Derived logic and spares",
        "------------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - register",
        "     - derived from the netlists",
        "     - gates",
        "     - spare cells in eco/spares_used.txt",
    ]
    by_bit = {}
    for (bit, part), entries in used.items():
        for name, _ in entries:
            by_bit.setdefault(bit, {}).setdefault(part, []).append(name)

    def cells(bit, parts):
        names = [name for part in parts for name in by_bit.get(bit, {}).get(part, [])]
        return ", ".join(f"``{name}``" for name in names) or "none listed"

    for register in added:
        bit = bit_name(register)
        keys = result["follows"].get(register, [])
        if not keys:
            lines += [f"   * - ``{register}`` (new)", "     - not explained", "     - none", "     - none"]
        for key in keys:
            if inverted(key):
                value = "the inverter on its QN, present in 2.1" if old.has_inverter_on(key) else \
                    "a new inverter on its QN"
            else:
                value = f"``{pin_text(key, new)}``"
            clock = "same clock" if result["same_clock"].get((register, key)) else "other clock"
            lines += [f"   * - ``{register}`` (new)",
                      f"     - D = ``{key_name(key, new)}``, {clock}",
                      f"     - flop, D from {value}",
                      f"     - {cells(bit, ('flop',))}"]
    for fix in sorted(result["chosen"], key=lambda fix: bit_name(fix[1][0].rsplit(".", 1)[0])):
        c, s, form = fix
        bit = bit_name(s[0].rsplit(".", 1)[0])
        gate, kit = realization(fix)
        total, others = result["readers"][fix]
        registers = sorted({old.cell_of(point[0]) or point_name(point, (old, new)) for point in result["fixes"][fix]})
        # The register that the new flop follows goes first.
        first = [register for register in registers if any(key_name(key) == register for keys in
                 [result["follows"].get(s[0].rsplit(".", 1)[0], [])] for key in keys)]
        registers = first + [register for register in registers if register not in first]
        reach = ("which reaches this register only" if not others and len(registers) == 1 else
                 f"which reaches these {len(registers)} registers only" if not others else
                 f"which also reaches {len(others)} compare points that keep their function")
        parts = " and ".join(("NOR2", "inverter")[("nor", "inv").index(part)] if part in ("nor", "inv") else part
                             for part in kit) if kit else "none"
        gates = (f"{gate} of ``{pin_text(c, old)}`` and ``{pin_text(s, new)}`` ({parts}) in place of "
                 f"``{pin_text(c, old)}``, {reach}")
        replaced = fill(form, key_name(c, old), key_name(s))
        for number, register in enumerate(registers):
            lines += [f"   * - ``{register}``",
                      f"     - 2.1 with ``{key_name(c, old)}`` replaced by ``{replaced}``"]
            if number == 0:
                lines += [f"     - {gates}", f"     - {cells(bit, ('nor', 'inv'))}"]
            else:
                lines += [f"     - as ``{registers[0]}``", "     - as above"]
    explained = {point for fix in result["chosen"] for point in result["fixes"][fix]}
    for point in sorted(point for point, value in verdict.items() if value == "differ" and point not in explained):
        lines += [f"   * - ``{point_name(point, (old, new))}``", "     - changed, not explained", "     - none",
                  "     - none"]
    lines += ["", "Flags", "-----", ""]
    if problems:
        lines += [f"- {problem}" for problem in problems]
    else:
        lines.append("None. Every derived function has its spares in the list, and every listed spare serves a "
                     "derived function.")
    lines += ["", "The synthesized netlists do not hold the routed cells, so the cell pins named in "
              "eco/spares_used.txt, where each gated clear enters in the routed database, are not checked here."]
    wrapped = []
    for line in lines:
        if line.startswith((" ", "..")) or len(line) <= 78:
            wrapped.append(line)
        else:
            # An inline literal stays on one line.
            indent = "  " if line.startswith("- ") else ""
            line = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), line)
            wrapped += [part.replace("\0", " ") for part in
                        textwrap.wrap(line, 78, subsequent_indent=indent, break_long_words=False,
                                      break_on_hyphens=False)]
    Path(path).write_text("\n".join(wrapped) + "\n")


def main():
    arguments = read_arguments()
    start = time.monotonic()
    deadline = Deadline(arguments.time_limit)
    work = Path(arguments.work)
    command = arguments.command or "scripts/eco_diff.py " + " ".join(
        label(word) if Path(word).exists() else word for word in sys.argv[1:])
    try:
        for path in (arguments.old, arguments.new) + ((arguments.spares,) if arguments.spares else ()):
            if not Path(path).is_file():
                raise Undecided(f"no file {path}")
        if arguments.doc and not arguments.spares:
            raise Undecided("--doc needs --spares")
        if shutil.which("yosys") is None:
            raise Undecided("yosys not found")
        platform = arguments.platform or (os.environ.get("FLOW_HOME", "") + "/platforms/asap7")
        if not Path(platform).is_dir():
            raise Undecided(f"no platform folder {platform} (set FLOW_HOME or --platform)")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        old, new = cut_netlists((arguments.old, arguments.new), work, platform, deadline)
        verdict = compare(old, new, work, deadline)
        result = analyse(old, new, verdict, work, deadline)
        used, flags = {}, []
        if arguments.spares:
            used, flags = map_spares(result, read_spares(arguments.spares), old)
    except Undecided as error:
        print(f"eco_diff: UNDECIDED: {error} ({time.monotonic() - start:.0f} s)")
        return EXIT_UNDECIDED

    # TABLE
    lines = [f"eco_diff: 2.1 {label(arguments.old)} ({short_sum(arguments.old)}), "
             f"2.2 {label(arguments.new)} ({short_sum(arguments.new)})"]
    both = set(old.registers) & set(new.registers)
    lines.append(f"registers: {len(old.registers)} in 2.1, {len(new.registers)} in 2.2, {len(both)} in both")
    class_changes = sorted(name for name in both if cell_class(old.registers[name]) != cell_class(new.registers[name]))
    for name in class_changes:
        result["unexplained"].append(f"{name}: {old.registers[name]} in 2.1, {new.registers[name]} in 2.2")
    counts = {}
    for point, value in verdict.items():
        counts.setdefault(kind_of(point, old), {"equal": 0, "differ": 0})[value] += 1
    for kind, count in sorted(counts.items()):
        lines.append(f"{kind} pins compared: {count['equal']} equal, {count['differ']} changed")
    changed_registers = {old.cell_of(point[0]) for point, value in verdict.items() if value == "differ"}
    lines.append(f"registers with an equal next-state function: {len(both - changed_registers)}, "
                 f"changed: {len(both & changed_registers)}")
    lines.append("")
    lines += table(register_rows(old, new, verdict, result), ("register", "state", "pins", "derived"))
    lines.append("")
    for fix in result["chosen"]:
        c, s, form = fix
        gate, kit = realization(fix)
        total, others = result["readers"][fix]
        lines.append(f"fix c = {key_name(c, old)} as {fill(form, 'c', key_name(s))}: explains "
                     f"{len(result['fixes'][fix])} of the {total} outputs that read c, {len(others)} others keep "
                     f"their function; {c[0]} takes {gate}({c[0]}, {s[0]}) ({' + '.join(kit) if kit else 'no kit'})")
    if result["fixed"] is not None:
        fixed = list(result["fixed"].values())
        lines.append(f"2.1 with these {len(result['chosen'])} fixes against 2.2: {fixed.count('equal')} compare points "
                     f"equal, {len(fixed) - fixed.count('equal')} not")
    for line in result["notes"]:
        lines.append(f"note: {line}")
    for line in result["unexplained"]:
        lines.append(f"NOT EXPLAINED: {line}")
    for line in flags:
        lines.append(f"SPARES: {line}")
    failed = bool(result["unexplained"] or flags)
    verdict_line = "FAIL" if failed else "PASS"
    lines.append(f"eco_diff: {verdict_line}: {len(both & changed_registers)} registers changed, "
                 f"{len(set(new.registers) - set(old.registers))} new, {len(result['unexplained'])} not explained, "
                 f"{len(flags)} spare flags ({time.monotonic() - start:.0f} s, {label(work)})")
    text = "\n".join(lines)
    print(text)
    (work / "eco_diff.txt").write_text(text + "\n")
    if arguments.doc:
        write_doc(arguments.doc, arguments, old, new, verdict, result, used, flags, command)
        print(f"eco_diff: wrote {label(arguments.doc)}")
    return EXIT_UNEXPLAINED if failed else 0


if __name__ == "__main__":
    sys.exit(main())
