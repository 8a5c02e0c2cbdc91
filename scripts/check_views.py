import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "axi_clk")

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
    for statement in body.split(";"):
        declared = re.match(r"\s*(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        assigned = re.match(r"\s*assign\s+(.*?)=(.*)", statement, re.S)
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
    return module.group(1), ports, nets, aliases, terminals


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


def check(args):
    views = Path(args.views)
    needed = [views / "dceg.v", views / "dceg.lef", Path(args.definition)]
    needed += [views / f"dceg.{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    missing = [str(path) for path in needed if not path.is_file()]
    result("files", not missing, f"missing {listed(missing)}" if missing else f"{len(needed)} files present")
    if missing:
        return

    top, ports, nets, aliases, terminals = read_netlist(views / "dceg.v")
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

    # LIBERTY AGAINST NETLIST
    libraries = {}
    for corner in args.corners:
        library, cell, pins, templates = read_liberty(views / f"dceg.{corner}.lib")
        libraries[corner] = (pins, templates)
        result(f"{corner} lib cell", cell.args[0] == "dceg", f"library {library.args[0]}, cell {cell.args[0]}")
        compare_pins(f"{corner} lib pins", {name: value[0] for name, value in pins.items()}, ports)
        clocks = sorted(name for name, value in pins.items() if value[1])
        result(f"{corner} lib clocks", set(CLOCKS) <= set(clocks), f"clock pins {listed(clocks)}")
        for interface, (pattern, clock) in INTERFACES.items():
            inputs = [name for name in pins if re.match(pattern, name) and ports.get(name) == "input"]
            timed = [name for name in inputs
                     if any(arc.attributes.get("timing_type", "").startswith("setup")
                            and arc.attributes.get("related_pin") == clock for arc in pins[name][2])]
            result(f"{corner} lib setup {interface}", bool(timed),
                   f"{len(timed)} of {len(inputs)} inputs with a setup arc to {clock}")

    # CORNERS APART
    # A model written with another corner's libraries loaded can carry that
    # corner's delays, so clock to output must fall from SS to TT to FF.
    if all(corner in libraries for corner in CORNERS):
        delays = [clock_to_output(*libraries[corner], "out_valid") for corner in CORNERS]
        ordered = None not in delays and delays[0] > delays[1] > delays[2]
        text = ", ".join(f"{corner} {delay:.1f}" if delay is not None else f"{corner} none"
                         for corner, delay in zip(CORNERS, delays))
        result("corners apart", ordered, f"out_valid clock to output {text} ps")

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

    if args.figures:
        figures(libraries, ports)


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
    """Worst setup and clock to output of each interface, at each corner."""
    print(f"# figures at {CLOCK_SLEW_PS:g} ps clock slew, {DATA_SLEW_PS:g} ps data slew, {OUTPUT_LOAD_FF:g} fF load")
    groups = {"root": r"root_", "enable output": r"out_", "control port": r"s_axi_"}
    for corner, (pins, templates) in libraries.items():
        for interface, pattern in groups.items():
            inputs = [name for name in pins if re.match(pattern, name) and ports.get(name) == "input"]
            outputs = [name for name in pins if re.match(pattern, name) and ports.get(name) == "output"]
            setups = {name: setup_time(pins, templates, name) for name in inputs}
            delays = {name: clock_to_output(pins, templates, name) for name in outputs}
            setup_port = max((n for n in setups if setups[n] is not None), key=setups.get, default=None)
            delay_port = max((n for n in delays if delays[n] is not None), key=delays.get, default=None)
            setup_text = f"{setup_port} {setups[setup_port]:.1f} ps" if setup_port else "none"
            delay_text = f"{delay_port} {delays[delay_port]:.1f} ps" if delay_port else "none"
            print(f"figure {corner} {interface}: worst setup {setup_text}, worst clock to output {delay_text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="definition", default="build/flow/11_final.def")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--figures", action="store_true")
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, ValueError, KeyError, AssertionError, IndexError) as error:
        result("read", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} views: {failures} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
