#!/usr/bin/env python3
import argparse
import re
import sys

TIME_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
PIN_GROUPS = ("pin", "bus", "bundle")
TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3}
# Attributes that name a run rather than describe the model.
IGNORED = {"comment", "date", "revision"}


class Unreadable(Exception):
    pass


# READING
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            tokens.append((match.group(0), number))
    return tokens


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    tokens = tokenize(text)
    position = 0

    def fail(message, index):
        where = f"line {tokens[index][1]}" if index < len(tokens) else "end of file"
        raise Unreadable(f"{path}: {where}: {message}")

    def body(group, closed):
        nonlocal position
        while True:
            if position >= len(tokens):
                if closed:
                    fail(f"group {group.kind} from line {group.line} is not closed", position)
                return
            word, line = tokens[position]
            if word == "}":
                if not closed:
                    fail("'}' without a group", position)
                position += 1
                return
            if word in "(){}:;,":
                fail(f"unexpected '{word}'", position)
            position += 1
            following = tokens[position][0] if position < len(tokens) else None
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}") \
                        and (not value or tokens[position][1] == line):
                    value.append(unquote(tokens[position][0]))
                    position += 1
                if not value:
                    fail(f"attribute {word} has no value", position)
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.simple[word] = " ".join(value)
            elif following == "(":
                position += 1
                args, current = [], []
                while True:
                    if position >= len(tokens):
                        fail(f"'(' of {word} from line {line} is not closed", position)
                    token = tokens[position][0]
                    position += 1
                    if token == ")":
                        break
                    if token == ",":
                        args.append(" ".join(current))
                        current = []
                    elif token in "(){};:":
                        fail(f"unexpected '{token}' in the arguments of {word}", position - 1)
                    else:
                        current.append(unquote(token))
                if current or args:
                    args.append(" ".join(current))
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(word, args, line)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.complex.setdefault(word, []).append(args)
            else:
                fail(f"{word} is neither an attribute nor a group", position - 1)

    top = Group("file", [], 0)
    body(top, False)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def numbers(text, where):
    values = []
    for word in text.split(","):
        value = number(word.strip())
        if value is None:
            raise Unreadable(f"{where}: '{word.strip()}' is not a number")
        values.append(value)
    return values


# MODEL
class Library:
    def __init__(self, path):
        self.path = path
        root = parse(path)
        self.name = root.args[0] if root.args else ""
        self.simple = {key: value for key, value in root.simple.items() if key not in IGNORED}
        unit = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", root.simple.get("time_unit", ""))
        if not unit:
            raise Unreadable(f"{path}: time_unit '{root.simple.get('time_unit', '')}' is missing or not understood")
        self.time_unit = root.simple["time_unit"]
        self.to_ps = float(unit.group(1)) * TIME_SCALE[unit.group(2)]
        self.cap_unit, self.to_ff = "library unit", None
        load = root.complex.get("capacitive_load_unit")
        if load and len(load[0]) == 2 and number(load[0][0]) is not None and load[0][1].lower() in CAP_SCALE:
            self.cap_unit = f"{load[0][0]}{load[0][1]}"
            self.to_ff = number(load[0][0]) * CAP_SCALE[load[0][1].lower()]
        self.strings = {args[0] for args in root.complex.get("define", []) if len(args) == 3 and args[2] == "string"}
        self.templates = {}
        for group in root.groups:
            if group.kind.endswith("_template") and group.args:
                variables = [group.simple.get(f"variable_{axis}", "") for axis in (1, 2, 3)]
                axes = self.indices(group, [], f"{path}: template {group.args[0]}")
                self.templates[group.args[0]] = (variables[:len(axes)], axes)
        self.cells = {}
        for cell in root.groups:
            if cell.kind == "cell" and cell.args:
                self.cells[cell.args[0]] = self.read_cell(cell)
        if not self.cells:
            raise Unreadable(f"{path}: no cell")
        for name, cell in self.cells.items():
            if not any(pin["arcs"] for pin in cell["pins"].values()):
                raise Unreadable(f"{path}: cell {name} holds no timing arc")

    def unit(self, variable):
        if "capacitance" in variable:
            return self.to_ff or 1.0
        if "transition" in variable or "time" in variable:
            return self.to_ps
        return 1.0

    def indices(self, group, inherited, where):
        result = list(inherited)
        for axis in (1, 2, 3):
            entries = group.complex.get(f"index_{axis}")
            if entries:
                while len(result) < axis:
                    result.append(None)
                result[axis - 1] = numbers(",".join(entries[0]), f"{where} index_{axis}")
        if None in result:
            raise Unreadable(f"{where}: index_{result.index(None) + 1} missing")
        return result

    def read_cell(self, cell):
        pins, order = {}, []
        self.read_pins(cell, pins, order)
        others = sorted({group.kind for group in cell.groups if group.kind not in PIN_GROUPS + ("pg_pin",)})
        return {"simple": {key: value for key, value in cell.simple.items() if key not in IGNORED},
                "pins": pins, "order": order, "others": others,
                "pg_pins": sorted(name for group in cell.groups if group.kind == "pg_pin" for name in group.args)}

    def read_pins(self, parent, pins, order):
        for group in parent.groups:
            if group.kind not in PIN_GROUPS:
                continue
            for name in group.args:
                key = name if group.kind == "pin" else f"{group.kind} {name}"
                if key in pins:
                    raise Unreadable(f"{self.path}: line {group.line}: {key} given twice")
                pins[key] = self.read_pin(group, key)
                order.append(key)
            self.read_pins(group, pins, order)

    def read_pin(self, group, name):
        arcs, others = {}, set()
        for timing in group.groups:
            if timing.kind != "timing":
                if timing.kind not in PIN_GROUPS:
                    others.add(timing.kind)
                continue
            key = arc_name(name, timing.simple)
            base, count = key, 2
            while key in arcs:
                key = f"{base} #{count}"
                count += 1
            tables, skipped = {}, set()
            for table in timing.groups:
                where = f"{self.path}: line {table.line}: {table.kind}"
                if table.kind not in TIME_TABLES:
                    skipped.add(table.kind)
                    continue
                template = table.args[0] if table.args else "scalar"
                if template == "scalar":
                    variables, axes = [], []
                elif template in self.templates:
                    variables, axes = self.templates[template]
                else:
                    raise Unreadable(f"{where}: template {template} is not defined")
                axes = self.indices(table, axes, where)
                if len(variables) < len(axes):
                    raise Unreadable(f"{where}: index_{len(axes)} without a variable in template {template}")
                axes = [[value * self.unit(variable) for value in axis] for variable, axis in zip(variables, axes)]
                values = table.complex.get("values")
                if not values:
                    raise Unreadable(f"{where}: no values")
                flat = [value * self.to_ps for value in numbers(",".join(values[0]), where)]
                size = 1
                for axis in axes:
                    size *= len(axis)
                if size != len(flat):
                    raise Unreadable(f"{where}: {len(flat)} values for an index of {size}")
                if table.kind in tables:
                    raise Unreadable(f"{where}: second {table.kind} in one timing group")
                tables[table.kind] = (axes, flat)
            attributes = {k: v for k, v in timing.simple.items() if k not in ARC_KEYS}
            arcs[key] = {"tables": tables, "skipped": skipped, "simple": attributes}
        simple = dict(group.simple)
        for key, entries in group.complex.items():
            simple[key] = ", ".join(entries[0])
        return {"simple": simple, "arcs": arcs, "others": others, "kind": group.kind}


def arc_name(pin, simple):
    words = [pin]
    if "related_pin" in simple:
        words.append(f"<- {simple['related_pin']}")
    words.append(simple.get("timing_type", "combinational"))
    for key in ("timing_sense", "sdf_cond", "when"):
        if key in simple:
            words.append(f"{key}={simple[key]}" if key != "timing_sense" else simple[key])
    return " ".join(words)


# TABLES
def interpolate(axes, values, point):
    if not axes:
        return values[0]
    axis, rest = axes[0], axes[1:]
    stride = len(values) // len(axis)

    def along(index):
        return interpolate(rest, values[index * stride:(index + 1) * stride], point[1:])

    if len(axis) == 1:
        return along(0)
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point[0]:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point[0] - low) / (high - low) if high != low else 0.0
    return along(upper - 1) + share * (along(upper) - along(upper - 1))


def grid(axes):
    points = [[]]
    for axis in axes:
        points = [point + [value] for point in points for value in axis]
    return points


def close(a, b):
    return abs(a - b) <= 1e-9 * max(1.0, abs(a), abs(b))


def table_change(old, new):
    (old_axes, old_values), (new_axes, new_values) = old, new
    if len(old_axes) == len(new_axes) and all(
            len(a) == len(b) and all(close(x, y) for x, y in zip(a, b)) for a, b in zip(old_axes, new_axes)):
        pairs = zip(old_values, new_values)
        same = True
    else:
        # Both tables are taken at every point of either index, linearly
        # interpolated, so that no point of one table is left out.
        if len(old_axes) != len(new_axes):
            return None, False
        axes = [sorted(set(a) | set(b)) for a, b in zip(old_axes, new_axes)]
        points = grid(axes)
        pairs = [(interpolate(old_axes, old_values, point), interpolate(new_axes, new_values, point))
                 for point in points]
        same = False
    change = 0.0
    for before, after in pairs:
        step = 0.0 if close(before, after) else after - before
        if abs(step) > abs(change):
            change = step
    return change, same


def shown(value):
    return "absent" if value is None else value


def text(value):
    return f"{round(value, 5):+g}" if value else "0"


# COMPARISON
def compare(old, new, count_ps):
    faults, lines = [], []
    if not (old.to_ff and new.to_ff) and old.cap_unit != new.cap_unit:
        faults.append(f"capacitive_load_unit {old.cap_unit} against {new.cap_unit}")
    if old.name != new.name:
        faults.append(f"library {old.name} against {new.name}")
    for key in sorted(set(old.simple) | set(new.simple)):
        a, b = old.simple.get(key), new.simple.get(key)
        if key != "time_unit" and a != b:
            faults.append(f"library attribute {key}: {shown(a)} against {shown(b)}")
    worst = (0.0, None, None)
    arcs_total, arcs_over, over_pins = 0, 0, set()
    index_changed, skipped = 0, set()
    cap_worst = (0.0, None, None)
    for cell_name in sorted(set(old.cells) | set(new.cells)):
        if cell_name not in old.cells or cell_name not in new.cells:
            faults.append(f"cell {cell_name} in {'new' if cell_name in new.cells else 'old'} file only")
            continue
        a_cell, b_cell = old.cells[cell_name], new.cells[cell_name]
        for key in sorted(set(a_cell["simple"]) | set(b_cell["simple"])):
            a, b = a_cell["simple"].get(key), b_cell["simple"].get(key)
            if a != b:
                if number(a or "") is not None and number(b or "") is not None:
                    lines.append(f"cell {cell_name} {key}: {a} against {b}")
                else:
                    faults.append(f"cell {cell_name} {key}: {shown(a)} against {shown(b)}")
        if a_cell["pg_pins"] != b_cell["pg_pins"]:
            faults.append(f"cell {cell_name} supply pins {a_cell['pg_pins']} against {b_cell['pg_pins']}")
        skipped.update(f"cell {kind}" for kind in a_cell["others"] + b_cell["others"])
        a_pins, b_pins = a_cell["pins"], b_cell["pins"]
        names = a_cell["order"] + [name for name in b_cell["order"] if name not in a_pins]
        for pin in names:
            if pin not in a_pins or pin not in b_pins:
                side = "new" if pin in b_pins else "old"
                faults.append(f"pin {pin} in {side} file only")
                lines.append(f"FAIL pin {pin}: in {side} file only")
                continue
            a_pin, b_pin = a_pins[pin], b_pins[pin]
            skipped.update(f"pin {kind}" for kind in a_pin["others"] | b_pin["others"])
            changes = []
            for key in sorted(set(a_pin["simple"]) | set(b_pin["simple"])):
                a, b = a_pin["simple"].get(key), b_pin["simple"].get(key)
                if a == b:
                    continue
                a_numbers = [number(word) for word in (a or "x").split(",")]
                b_numbers = [number(word) for word in (b or "x").split(",")]
                if key in old.strings or None in a_numbers + b_numbers or len(a_numbers) != len(b_numbers):
                    faults.append(f"pin {pin} {key}: {shown(a)} against {shown(b)}")
                    lines.append(f"FAIL pin {pin} {key}: {shown(a)} against {shown(b)}")
                    continue
                steps = [0.0 if close(x * old.unit(key), y * new.unit(key)) else y * new.unit(key) - x * old.unit(key)
                         for x, y in zip(a_numbers, b_numbers)]
                step = max(steps, key=abs) / old.unit(key)
                if not step:
                    continue
                changes.append(f"{key} {text(step)}")
                if "capacitance" in key and "max_" not in key and "min_" not in key and abs(step) > abs(cap_worst[0]):
                    cap_worst = (step, pin, key)
            if changes:
                lines.append(f"pin {pin}: {', '.join(changes)}")
            a_arcs, b_arcs = a_pin["arcs"], b_pin["arcs"]
            for arc in list(a_arcs) + [arc for arc in b_arcs if arc not in a_arcs]:
                if arc not in a_arcs or arc not in b_arcs:
                    side = "new" if arc in b_arcs else "old"
                    faults.append(f"arc {arc} in {side} file only")
                    lines.append(f"FAIL arc {arc}: in {side} file only")
                    continue
                a_arc, b_arc = a_arcs[arc], b_arcs[arc]
                skipped.update(a_arc["skipped"] | b_arc["skipped"])
                if a_arc["simple"] != b_arc["simple"]:
                    faults.append(f"arc {arc}: attributes {a_arc['simple']} against {b_arc['simple']}")
                arcs_total += 1
                arc_worst, parts, flags = (0.0, None), [], ""
                for table in [t for t in TIME_TABLES if t in a_arc["tables"] or t in b_arc["tables"]]:
                    if table not in a_arc["tables"] or table not in b_arc["tables"]:
                        side = "new" if table in b_arc["tables"] else "old"
                        faults.append(f"arc {arc} table {table} in {side} file only")
                        parts.append(f"{table} in {side} file only")
                        continue
                    change, same = table_change(a_arc["tables"][table], b_arc["tables"][table])
                    if change is None:
                        faults.append(f"arc {arc} table {table}: index dimensions differ")
                        parts.append(f"{table} index dimensions differ")
                        continue
                    if not same:
                        index_changed += 1
                        flags = " (index differs, interpolated)"
                    parts.append(f"{table} {text(change / old.to_ps)}")
                    if abs(change) > abs(arc_worst[0]):
                        arc_worst = (change, table)
                if abs(arc_worst[0]) > count_ps:
                    arcs_over += 1
                    over_pins.add(pin)
                if abs(arc_worst[0]) > abs(worst[0]) or worst[1] is None:
                    worst = (arc_worst[0], arc, arc_worst[1])
                lines.append(f"arc {arc}: {text(arc_worst[0])} ps ({text(arc_worst[0] / old.to_ps)} x {old.time_unit}); "
                             f"{'; '.join(parts)}{flags}")
    return faults, lines, {"worst": worst, "arcs": arcs_total, "over": arcs_over, "over_pins": over_pins,
                           "index_changed": index_changed, "skipped": skipped, "cap_worst": cap_worst}


def main():
    parser = argparse.ArgumentParser(
        description="Compare two Liberty models of one block arc by arc.",
        epilog="Exit 0 when pins and arcs agree, 1 when they do not or a change exceeds --max-ps, "
               "2 when a file cannot be read or holds no cell or arc.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--max-ps", type=float, help="fail when an arc changes by more than this")
    parser.add_argument("--count-ps", type=float, default=1.0,
                        help="count the arcs that change by more than this (default 1)")
    options = parser.parse_args()
    try:
        old, new = Library(options.old), Library(options.new)
    except Unreadable as error:
        print(f"lib_compare: FAIL: cannot compare: {error}")
        return 2
    except RecursionError:
        print("lib_compare: FAIL: cannot compare: groups nested too deep")
        return 2

    faults, lines, figures = compare(old, new, options.count_ps)
    print(f"lib_compare: {options.old} against {options.new}")
    print(f"table figures in the old file's time unit ({old.time_unit}, the new file's is {new.time_unit}), "
          f"pin capacitances in units of {old.cap_unit}")
    for line in lines:
        print(line)

    # SUMMARY
    change, arc, table = figures["worst"]
    cap, cap_pin, cap_key = figures["cap_worst"]
    over = ", ".join(sorted(figures["over_pins"])[:8]) + (" ..." if len(figures["over_pins"]) > 8 else "")
    largest = f" at {arc} {table}" if table else ", no table value changed"
    print(f"summary: {figures['arcs']} arcs in both; largest change {text(change)} ps "
          f"({text(change / old.to_ps)} x {old.time_unit}){largest}; "
          f"arcs changed by more than {options.count_ps:g} ps: {figures['over']}"
          + (f" on pins {over}" if over else ""))
    print(f"summary: largest pin capacitance change {text(cap)} x {old.cap_unit}"
          + (f" at {cap_pin} {cap_key}" if cap_pin else "")
          + f"; tables with a different index {figures['index_changed']}"
          + f"; not compared: {', '.join(sorted(figures['skipped'])) or 'nothing'}")
    if options.max_ps is not None and abs(change) > options.max_ps:
        faults.append(f"{arc} {table} changed by {text(change)} ps, above {options.max_ps:g} ps")
    if faults:
        listed = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
        print(f"lib_compare: FAIL: {listed} ({len(faults)} in all)")
        return 1
    print(f"lib_compare: PASS: same cells, pins and arcs; largest change {text(change)} ps")
    return 0


if __name__ == "__main__":
    # Exit 1 means a difference, so a fault of the script itself must not
    # end with Python's own exit 1.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"lib_compare: FAIL: cannot compare: {type(error).__name__}: {error}")
        sys.exit(2)
