import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "axi_clk")
ARC_KINDS = ("setup", "hold", "clock to output, late", "clock to output, early")

# Input ports of each interface that must carry a setup arc, and its clock
INTERFACES = {
    "root": (r"root_", "clk"),
    "enable output": (r"out_ready$", "clk"),
    "control port": (r"s_axi_", "axi_clk"),
}

# Slews and load at which the figures are read
CLOCK_SLEW_PS = 20.0
DATA_SLEW_PS = 20.0
OUTPUT_LOAD_FF = 3.0

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# NETLIST
CONSTANT = re.compile(r"\d*'[bodhBODH][0-9a-fA-FxXzZ_]+")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def names_in(expression):
    return [name.lstrip("\\") for name in NAME.findall(CONSTANT.sub(" ", expression))]


def read_netlist(path):
    text = re.sub(r"//.*", "", path.read_text())
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    body = module.group(3)
    ports = {}
    nets = set()
    terminals = Counter()
    aliases = []
    instances = set()
    for statement in body.split(";"):
        declared = re.match(r"\s*(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        assigned = re.match(r"\s*assign\s+(.*?)=(.*)", statement, re.S)
        instance = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance and not declared and not assigned:
            instances.add(instance.group(1).lstrip("\\"))
        if declared:
            kind, msb, lsb, names = declared.groups()
            for name in names.replace(",", " ").split():
                name = name.lstrip("\\")
                expanded = bits(name, int(msb), int(lsb)) if msb is not None else [name]
                nets.update(expanded)
                if kind != "wire":
                    for bit in expanded:
                        ports[bit] = kind
                        terminals[bit] += 1
        elif assigned:
            left, right = (names_in(side) for side in assigned.groups())
            aliases.extend(zip(left, right))
        else:
            for expression in re.findall(r"\.\s*[\w\\][^\s(]*\s*\(([^()]*)\)", statement):
                for name in names_in(expression):
                    terminals[name] += 1
    return module.group(1), ports, nets, aliases, terminals, instances


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    uses = {}
    pin = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
            uses[pin] = "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif pin and words[0] == "USE":
            uses[pin] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    signal = {name: direction for name, direction in pins.items() if uses[name] not in ("POWER", "GROUND")}
    supply = sorted(name for name in pins if name not in signal)
    return macro, size, signal, supply


def read_die(path):
    units = None
    with path.open() as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
    raise ValueError(f"no DIEAREA in {path}")


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        assert take() == "("
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take()
        return values

    def group_body(group):
        while True:
            token = take()
            if token == "}":
                return group
            if stream[position] == ":":
                take()
                value = []
                while stream[position] not in (";", "}"):
                    value.append(take())
                if stream[position] == ";":
                    take()
                group.attributes[token] = " ".join(value).strip('"')
            elif stream[position] == "(":
                args = arguments()
                if stream[position] == "{":
                    take()
                    group.groups.append(group_body(Group(token, args)))
                else:
                    if stream[position] == ";":
                        take()
                    group.attributes.setdefault(token, args)

    kind = take()
    args = arguments()
    assert take() == "{"
    return group_body(Group(kind, args))


def table(group):
    """Template name and values of a lookup table group."""
    def numbers(value):
        return [float(item) for item in ",".join(value).replace(" ", "").split(",") if item]
    values = numbers(group.attributes.get("values", []))
    return group.args[0] if group.args else "scalar", values


def lookup(indices, values, point):
    """Bilinear lookup, clamped to the table's range."""
    if not indices:
        return values[0]
    if len(indices) == 1:
        return interpolate(indices[0], values, point[0])
    first, second = indices
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    column = [interpolate(second, row, point[1]) for row in rows]
    return interpolate(first, column, point[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    x = min(max(x, axis[0]), axis[-1])
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


def read_liberty(path):
    library = parse_liberty(path.read_text())
    templates = {}
    for template in library.groups:
        if template.kind == "lu_table_template":
            axes = {}
            for key in ("variable_1", "variable_2"):
                if key in template.attributes:
                    index = template.attributes.get("index_" + key[-1], [])
                    axes[template.attributes[key]] = [float(v) for v in ",".join(index).split(",") if v]
            templates[template.args[0]] = axes
    widths = {}
    for bus_type in library.children("type"):
        widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = (pin.attributes.get("direction"), pin.attributes.get("clock") == "true", pin.children("timing"))
    for bus in cell.children("bus"):
        msb, lsb = widths[bus.attributes["bus_type"]]
        shared = bus.children("timing")
        own = {pin.args[0]: pin for pin in bus.children("pin")}
        for bit in bits(bus.args[0], msb, lsb):
            pin = own.get(bit)
            direction = pin.attributes.get("direction") if pin else bus.attributes.get("direction")
            pins[bit] = (direction, False, shared + (pin.children("timing") if pin else []))
    return library, cell, pins, templates


def arc_value(arc, templates, point_of):
    """Worst of rise and fall of an arc at the given slews and load."""
    worst = None
    for group in arc.groups:
        if group.kind not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            continue
        name, values = table(group)
        axes = templates.get(name, {})
        indices = list(axes.values())
        point = [point_of[variable] for variable in axes]
        value = lookup(indices, values, point)
        worst = value if worst is None else max(worst, value)
    return worst


# The late arc of an output is the one without an sdf_cond, which marks the
# early one.
def clock_to_output(pins, templates, port):
    point = {"input_net_transition": CLOCK_SLEW_PS, "total_output_net_capacitance": OUTPUT_LOAD_FF}
    late = [arc for arc in pins[port][2]
            if arc.attributes.get("timing_type") == "rising_edge" and "sdf_cond" not in arc.attributes]
    values = [arc_value(arc, templates, point) for arc in late]
    return max(values) if values else None


def setup_time(pins, templates, port):
    point = {"related_pin_transition": CLOCK_SLEW_PS, "constrained_pin_transition": DATA_SLEW_PS}
    arcs = [arc for arc in pins[port][2] if arc.attributes.get("timing_type", "").startswith("setup")]
    values = [arc_value(arc, templates, point) for arc in arcs]
    return max(values) if values else None


# SPEF
def read_spef(path):
    names = {}
    nets = set()
    design = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name))
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
    return design, {name.replace("\\", "") for name in nets}


# HAND-OFF SDC
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_propagated_clock", "set_clock_gating_check", "set_case_analysis",
    "set_disable_timing", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "group_path",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_drive", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_timing_derate", "set_units",
    "set_logic_zero", "set_logic_one",
}


def read_sdc(path):
    """Comment lines, and each command as its first word and the line."""
    comments = []
    commands = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            comments.append(line)
        elif line.strip():
            commands.append((line.split()[0], line))
    return comments, commands


def unbraced(line):
    """The line with every braced word taken out."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "", line)
        if shorter == line:
            return line
        line = shorter


NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def grade_figures(path):
    """Clock periods and reset bounds of an SDC file, in ps.

    write_sdc runs a command on over continued lines, which are joined."""
    text = re.sub(r"\\\n", " ", path.read_text())
    periods = {}
    bounds = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif words[0] == "set_max_delay":
            outside = re.sub(r"\[[^\]]*\]", " ", unbraced(line)).split()
            bounds += [float(word) for word in outside if NUMBER.fullmatch(word)]
    return periods, sorted(bounds)


# COMPARE REPORT
def read_compare(path):
    """Rows of the first table, and the verdict line."""
    text = path.read_text()
    verdicts = re.findall(r"^(?:PASS|FAIL) compare: .*$", text, re.M)
    table = text.split(".. list-table::")[1] if ".. list-table::" in text else ""
    rows = []
    # The table ends at the first blank line after its rows, and the verdict
    # line below it belongs to no cell.
    for block in table.split("   * - ")[2:]:
        rows.append([cell.split("\n\n")[0].strip() for cell in block.split("\n     - ")])
    return rows, verdicts


# GDS
def gds_top_cells(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    return [(cell.name, cell.dbbox()) for cell in layout.top_cells()]


def check(args):
    views = Path(args.views)
    needed = [views / "dceg.v", views / "dceg.lef", views / "dceg.gds", views / "dceg.clocks.rst",
              Path(args.definition), views / "dceg.compare.rst"]
    needed += [views / f"dceg.{corner}.spef" for corner in args.corners]
    needed += [views / f"dceg.{mode}.{grade}.sdc" for grade in args.grades for mode in args.modes]
    needed += [views / f"dceg.{mode}.{corner}.lib" for mode in args.modes for corner in args.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    result("files", not missing, f"missing {listed(missing)}" if missing else f"{len(needed)} files present")
    if missing:
        return

    top, ports, nets, aliases, terminals, instances = read_netlist(views / "dceg.v")
    result("netlist", top == "dceg" and ports, f"module {top}, {len(ports)} port bits, {len(nets)} nets")

    # LEF AGAINST NETLIST
    macro, size, lef_pins, supply = read_lef(views / "dceg.lef")
    result("lef macro", macro == "dceg", f"MACRO {macro}")
    compare_pins("lef pins", lef_pins, ports)
    result("lef supply pins", {"VDD", "VSS"} <= set(supply), f"power and ground pins {listed(supply)}")
    die = read_die(Path(args.definition))
    same = size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    result("lef size", same, f"SIZE {size[0]:.3f} BY {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um"
           if size else "no SIZE")

    # GDS AND CLOCK REPORT
    tops = gds_top_cells(views / "dceg.gds")
    boxes = [box for name, box in tops if name == "dceg"]
    covers = bool(boxes) and boxes[0].width() >= die[0] - 0.0005 and boxes[0].height() >= die[1] - 0.0005
    result("gds top cell", len(tops) == 1 and covers,
           f"top cells {listed(name for name, box in tops)}"
           + (f", dceg {boxes[0].width():.3f} x {boxes[0].height():.3f} um over the die" if boxes else ""))
    clock_text = (views / "dceg.clocks.rst").read_text()
    groups = re.findall(r"^   \* - (clk|axi_clk) flops \((\d+)\)$", clock_text, re.M)
    result("clock report", clock_text.startswith("Clock sink groups of dceg") and len(groups) == 2,
           f"flop groups {listed(f'{clock} ({count})' for clock, count in groups) or 'none'}")

    # HAND-OFF SDC
    # Plain SDC commands only, so that the file reads without the project's
    # scripts, with the reference pins on registers of the netlist. Each
    # grade's file carries its grade's clocks and reset bound, as the
    # project's constraints gave them at that grade (written out beside the
    # views by the copy's own session).
    command_sets = {}
    for grade in args.grades:
        for mode in args.modes:
            name = f"{mode} {grade}"
            path = views / f"dceg.{mode}.{grade}.sdc"
            _, commands = read_sdc(path)
            command_sets[mode, grade] = [line for word, line in commands]
            note = [line for line in path.read_text().splitlines()[:20] if line.startswith("#")]
            generator = any("scripts/handoff_sdc.tcl" in line for line in note)
            stated = any(f" {mode} mode at the {grade} MHz speed grade" in line for line in note[:1])
            result(f"{name} sdc note", generator and stated,
                   f"the note names scripts/handoff_sdc.tcl and the {grade} MHz grade" if generator and stated
                   else f"the note at the top of {path.name} names "
                   f"{'the generator' if generator else 'no generator'} and "
                   f"{'its grade' if stated else 'not the ' + mode + ' mode at the ' + grade + ' MHz grade'}")
            foreign = [line for word, line in commands
                       if word not in SDC_COMMANDS or "$" in unbraced(line) or "GRADE" in line]
            named = [line for line in path.read_text().splitlines() if "/opt/signoff" in line]
            result(f"{name} sdc plain", commands and not foreign and not named,
                   f"{len(named)} lines name /opt/signoff; first other than a plain command: "
                   f"{(foreign or [''])[0][:80]}" if foreign or named
                   else f"{len(commands)} plain SDC commands, none naming /opt/signoff or GRADE")
            clocks = {match for word, line in commands if word == "create_clock"
                      for match in re.findall(r"-name (\S+)", line)}
            drivers = sum(1 for word, line in commands if word == "set_driving_cell")
            result(f"{name} sdc clocks and drivers", set(CLOCKS) <= clocks and drivers > 0,
                   f"clocks {listed(clocks)}, {drivers} set_driving_cell lines")
            references = {match.strip("{}") for word, line in commands
                          for match in re.findall(r"-reference_pin \[get_pins (\{[^}]*\}|[^\s\]]+)\]", line)}
            strangers = [pin for pin in references if pin.rsplit("/", 1)[0] not in instances]
            result(f"{name} sdc reference pins", references and not strangers,
                   f"not in the netlist: {listed(strangers)}" if strangers
                   else f"{len(references)} reference pins on instances of the netlist: {listed(references)}")
            project = views / "work" / f"{mode}.{grade}.project.sdc"
            if not project.is_file():
                result(f"{name} sdc grade", False, f"no {project} to compare with")
                continue
            found, wanted = grade_figures(path), grade_figures(project)
            text = ", ".join(f"{clock} {period:g}" for clock, period in sorted(found[0].items()))
            text += f" ps; reset bound {listed(f'{bound:g}' for bound in found[1]) or 'none'} ps"
            result(f"{name} sdc grade", found == wanted and len(found[0]) == len(CLOCKS) and found[1],
                   text if found == wanted else f"{text}, the project's constraints at {grade} give "
                   + ", ".join(f"{clock} {period:g}" for clock, period in sorted(wanted[0].items()))
                   + f" ps; reset bound {listed(f'{bound:g}' for bound in wanted[1]) or 'none'} ps")

    # One grade's file copied over another's is caught here too.
    for mode in args.modes:
        for first, second in zip(args.grades, args.grades[1:]):
            differing = [line for line in command_sets[mode, second] if line not in command_sets[mode, first]]
            result(f"{mode} {first} {second} sdc apart", bool(differing),
                   f"{len(differing)} commands of {second} not in {first}, first: {differing[0][:80]}" if differing
                   else f"dceg.{mode}.{first}.sdc and dceg.{mode}.{second}.sdc hold the same commands")

    # LIBERTY AGAINST NETLIST
    libraries = {}
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode} {corner}"
            library, cell, pins, templates = read_liberty(views / f"dceg.{mode}.{corner}.lib")
            libraries[mode, corner] = (pins, templates)
            result(f"{name} lib cell", cell.args[0] == "dceg" and library.args[0] == f"dceg_{mode}_{corner}",
                   f"library {library.args[0]}, cell {cell.args[0]}")
            compare_pins(f"{name} lib pins", {pin: value[0] for pin, value in pins.items()}, ports)
            clocks = sorted(pin for pin, value in pins.items() if value[1])
            result(f"{name} lib clocks", set(CLOCKS) <= set(clocks), f"clock pins {listed(clocks)}")
            for interface, (pattern, clock) in INTERFACES.items():
                inputs = [pin for pin in pins if re.match(pattern, pin) and ports.get(pin) == "input"]
                timed = [pin for pin in inputs if has_arc(pins[pin][2], "setup", {clock})]
                result(f"{name} lib setup {interface}", bool(timed),
                       f"{len(timed)} of {len(inputs)} inputs with a setup arc to {clock}")

            # Only the shift mode times the chains, and the functional mode
            # holds every scan output low.
            scan_in = [pin for pin in pins if pin.startswith("scan_in") and ports.get(pin) == "input"]
            scan_out = [pin for pin in pins if pin.startswith("scan_out") and ports.get(pin) == "output"]
            clocked_in = [pin for pin in scan_in if has_arc(pins[pin][2], "setup", set(CLOCKS))]
            clocked_out = [pin for pin in scan_out if has_arc(pins[pin][2], "rising_edge", set(CLOCKS))]
            if mode == "shift":
                result(f"{name} lib chains", scan_in and len(clocked_in) == len(scan_in) == len(clocked_out)
                       == len(scan_out), f"{len(clocked_in)} of {len(scan_in)} scan inputs with a setup arc, "
                       f"{len(clocked_out)} of {len(scan_out)} scan outputs with clock to output")
            else:
                result(f"{name} lib scan outputs", scan_out and not clocked_out,
                       f"{len(clocked_out)} of {len(scan_out)} scan outputs with clock to output")

    # CORNERS APART
    # A model written with another corner's libraries loaded can carry that
    # corner's delays, so clock to output must fall from SS to TT to FF.
    for mode in args.modes:
        if all((mode, corner) in libraries for corner in CORNERS):
            delays = [clock_to_output(*libraries[mode, corner], "out_valid") for corner in CORNERS]
            ordered = None not in delays and delays[0] > delays[1] > delays[2]
            text = ", ".join(f"{corner} {delay:.1f}" if delay is not None else f"{corner} none"
                             for corner, delay in zip(CORNERS, delays))
            result(f"{mode} corners apart", ordered, f"out_valid clock to output {text} ps")

    # SPEF AGAINST NETLIST
    # A net with a single pin (an unloaded carry output) has no wire, so no
    # parasitics are written for it.
    groups = {net: net for net in nets}

    def root(net):
        while groups[net] != net:
            groups[net] = groups[groups[net]]
            net = groups[net]
        return net

    for left, right in aliases:
        groups.setdefault(left, left)
        groups.setdefault(right, right)
        groups[root(left)] = root(right)
    pins_of = Counter()
    for net in groups:
        pins_of[root(net)] += terminals[net]
    wired = {net for net in pins_of if pins_of[net] >= 2}
    single = len(pins_of) - len(wired)
    for corner in args.corners:
        design, extracted = read_spef(views / f"dceg.{corner}.spef")
        covered = {root(net) for net in extracted if net in groups}
        uncovered = wired - covered
        detail = f"design {design}, {len(extracted)} nets, "
        detail += (f"nets without parasitics: {listed(uncovered)}" if uncovered
                   else f"all {len(wired)} netlist nets with two or more pins covered ({single} with one pin)")
        result(f"{corner} spef nets", design == "dceg" and not uncovered, detail)

    # MODELS AGAINST FLAT TIMING
    # The report of compare_views must cover every grade, mode, corner and arc
    # kind, pass, and be newer than every model and hand-off SDC.
    report = views / "dceg.compare.rst"
    rows, verdicts = read_compare(report)
    rows = [row for row in rows if len(row) >= 8]
    groups_seen = {(row[0], row[1], row[2], row[3]) for row in rows}
    expected = {(grade, mode, corner, kind) for grade in args.grades for mode in args.modes
                for corner in args.corners for kind in ARC_KINDS}
    absent = sorted(" ".join(group) for group in expected - groups_seen)
    result("compare groups", not absent and len(verdicts) == 1,
           f"{len(verdicts)} verdict lines; groups not covered: {listed(absent)}" if absent or len(verdicts) != 1
           else f"all {len(expected)} groups of grade, mode, corner and arc kind covered")
    beyond = [row for row in rows if row[7] != "within"]
    passed = len(verdicts) == 1 and verdicts[0].startswith("PASS") and not beyond
    worst = max((row for row in rows if row[5] != "none"), key=lambda row: abs(float(row[5])), default=None)
    detail = verdicts[0] if len(verdicts) == 1 else "no single verdict line"
    if worst:
        detail += f"; worst {worst[5]} ps, {worst[0]} {worst[1]} {worst[2]} {worst[3]} at {worst[6]}"
    result("compare verdict", passed, detail)
    stale = [path.name for path in needed
             if path.suffix in (".lib", ".sdc") and path.stat().st_mtime > report.stat().st_mtime]
    result("compare current", not stale, f"views newer than the report: {listed(stale)}" if stale
           else "the report is newer than every model and hand-off SDC")

    if args.figures:
        figures(libraries, ports)


def has_arc(arcs, kind, clocks):
    return any(arc.attributes.get("timing_type", "").startswith(kind) and arc.attributes.get("related_pin") in clocks
               for arc in arcs)


def compare_pins(name, pins, ports):
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = [pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin]]
    faults = []
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        faults.append(f"not in the netlist {listed(extra)}")
    if turned:
        faults.append(f"other direction {listed(turned)}")
    result(name, not faults, "; ".join(faults) if faults else f"{len(pins)} pins match the netlist's ports")


def figures(libraries, ports):
    """Worst setup and clock to output of each interface, at each mode and corner."""
    print(f"# figures at {CLOCK_SLEW_PS:g} ps clock slew, {DATA_SLEW_PS:g} ps data slew, {OUTPUT_LOAD_FF:g} fF load")
    groups = {"root": r"root_", "enable output": r"out_", "control port": r"s_axi_", "scan": r"scan_"}
    for (mode, corner), (pins, templates) in libraries.items():
        for interface, pattern in groups.items():
            inputs = [name for name in pins if re.match(pattern, name) and ports.get(name) == "input"]
            outputs = [name for name in pins if re.match(pattern, name) and ports.get(name) == "output"]
            setups = {name: setup_time(pins, templates, name) for name in inputs}
            delays = {name: clock_to_output(pins, templates, name) for name in outputs}
            setup_port = max((n for n in setups if setups[n] is not None), key=setups.get, default=None)
            delay_port = max((n for n in delays if delays[n] is not None), key=delays.get, default=None)
            setup_text = f"{setup_port} {setups[setup_port]:.1f} ps" if setup_port else "none"
            delay_text = f"{delay_port} {delays[delay_port]:.1f} ps" if delay_port else "none"
            print(f"figure {mode} {corner} {interface}: worst setup {setup_text}, worst clock to output {delay_text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="definition", default="build/flow/11_final.def")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--grades", nargs="+", required=True, help="speed grades in MHz")
    parser.add_argument("--figures", action="store_true")
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, ValueError, KeyError, AssertionError, IndexError, ImportError) as error:
        result("read", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} views: {failures} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
