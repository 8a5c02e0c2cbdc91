import argparse
import hashlib
import os
import re
import sys
import tempfile


class ParseError(Exception):
    pass


def read_arguments():
    parser = argparse.ArgumentParser(
        description="Write the timing record of the release 2.2 ECO from the endpoint slack and path reports "
                    "of eco/eco_slack.tcl, the list of used spares and the DEFs before and after.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default=None, help="the command to name as the generator")
    parser.add_argument("--used", required=True, help="list of used spares, name and use a line")
    parser.add_argument("--before-db", required=True)
    parser.add_argument("--after-db", required=True)
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--eco-report", required=True, help="the ECO step's report, for its list of rerouted nets")
    parser.add_argument("--slack", nargs="+", required=True, help="slack files, one label and grade each")
    parser.add_argument("--paths", nargs="+", required=True, metavar="GRADE=FILE",
                        help="path reports of the ECO'd database")
    return parser.parse_args()


def short_sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


# USED SPARES
def read_used(path):
    used = []
    for number, line in enumerate(read_lines(path), 1):
        if line == "":
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not re.fullmatch(r"\S+", fields[0]) or not fields[1].strip():
            raise ParseError(f"{path}:{number}: not a name and a use: {line!r}")
        used.append((fields[0], fields[1].strip()))
    if not used:
        raise ParseError(f"{path}: no used spare")
    return used


# ENDPOINT SLACK
SLACK_FIELDS = ("setup_ss", "hold_ss", "setup_ff", "hold_ff")


def read_slack(paths):
    slack = {}
    file_runs = {}
    for path in paths:
        runs = set()
        for number, line in enumerate(read_lines(path), 1):
            if line == "":
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[0] not in ("before", "after") or not re.fullmatch(r"\d+", fields[1]):
                raise ParseError(f"{path}:{number}: not a slack line: {line!r}")
            if not all(re.fullmatch(r"-?\d+\.\d", value) for value in fields[3:]):
                raise ParseError(f"{path}:{number}: not a figure in ps to 0.1: {line!r}")
            run = (fields[0], int(fields[1]))
            runs.add(run)
            pins = slack.setdefault(run, {})
            if fields[2] in pins:
                raise ParseError(f"{path}:{number}: {fields[2]} given twice for {run[0]} at {run[1]} MHz")
            pins[fields[2]] = dict(zip(SLACK_FIELDS, fields[3:]))
        if len(runs) != 1:
            raise ParseError(f"{path}: holds {len(runs)} runs, not one")
        file_runs[path] = runs.pop()
    for run, pins in slack.items():
        if "(every endpoint)" not in pins:
            raise ParseError(f"no whole-design line for {run[0]} at {run[1]} MHz")
    return slack, file_runs


# PATH REPORTS
POINT = re.compile(r"^(?P<figures>(?:\s+-?\d+\.\d)+) (?P<edge>[\^v]) (?P<pin>\S+) \((?P<master>\S+)\)$")
FIGURES_TEXT = re.compile(r"^(?P<figures>(?:\s+-?\d+\.\d)+)\s+(?P<text>.+)$")
KNOWN_TEXT = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock uncertainty|"
    r"inter-clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|"
    r"data (arrival|required) time|slack \((MET|VIOLATED)\))$")
HEADER = re.compile(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


def read_paths(path):
    lines = read_lines(path)
    blocks = []
    block = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            block = {"start": line.split(": ", 1)[1], "lines": [line], "points": [], "where": where}
            blocks.append(block)
            continue
        if block is None:
            if line.strip():
                raise ParseError(f"{where}: text ahead of the first path: {line!r}")
            continue
        block["lines"].append(line)
        heading = re.fullmatch(r"(Endpoint|Path Group|Path Type|Corner): (\S+)", line)
        if heading:
            block[heading.group(1)] = heading.group(2)
            continue
        if line == "" or re.fullmatch(r"-+", line) or HEADER.match(line):
            continue
        if re.fullmatch(r"\s+\((rising|falling) edge-triggered flip-flop clocked by \S+\)|\s+\(input port( clocked by \S+)?\)|\s+\(output port( clocked by \S+)?\)", line):
            continue
        # Points after the data arrival time belong to the capture clock.
        point = POINT.match(line)
        if point:
            if "arrival" not in block:
                block["points"].append((point.group("pin"), point.group("master"), point.group("figures").split()[-1]))
            continue
        text = FIGURES_TEXT.match(line)
        if text and KNOWN_TEXT.match(text.group("text")):
            if text.group("text") == "data arrival time":
                block.setdefault("arrival", text.group("figures").split()[-1])
            if text.group("text").startswith("slack"):
                if "slack" in block:
                    raise ParseError(f"{where}: a second slack in one path")
                block["slack"] = text.group("figures").split()[-1]
            continue
        raise ParseError(f"{where}: not a line of a path report: {line!r}")
    if not blocks:
        raise ParseError(f"{path}: no path")
    for block in blocks:
        for key in ("Endpoint", "Path Type", "Corner", "arrival", "slack"):
            if key not in block:
                raise ParseError(f"{block['where']}: the path has no {key.lower()}")
        if block["Path Type"] not in ("max", "min") or not block["points"]:
            raise ParseError(f"{block['where']}: an incomplete path")
        block["kind"] = {"max": "setup", "min": "hold"}[block["Path Type"]]
    return blocks


def path_cells(block):
    cells = []
    for pin, master, time in block["points"]:
        cell = pin.rsplit("/", 1)[0] if "/" in pin else None
        if cell and cell not in cells:
            cells.append(cell)
    return cells


def passes_used_gate(block, used_names):
    """Whether the path passes a used spare beyond its startpoint."""
    return any(cell in used_names for cell in path_cells(block)[1:])


def path_macros(block):
    return [master for pin, master, time in block["points"] if not re.search(r"_ASAP7_75t_(R|L|SL)$", master)]


# DEF
def def_lines(path, section):
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = bool(re.match(rf"^{section} \d+ ;", line))
                continue
            if line.startswith(f"END {section}"):
                return
            yield line
    raise ParseError(f"{path}: no complete {section} section")


def def_tokens(path, section):
    tokens = []
    for line in def_lines(path, section):
        tokens.extend(line.split())
    return tokens


def read_def_nets(path):
    tokens = def_tokens(path, "NETS")
    nets = {}
    position = 0
    count = len(tokens)

    def fail(message):
        raise ParseError(f"{path}: NETS, token {position}: {message}")

    def point():
        nonlocal position
        if tokens[position] != "(":
            fail(f"'(' expected, not {tokens[position]!r}")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
            fail(f"not a point: {values}")
        position = end + 1
        return values

    while position < count:
        if tokens[position] != "-":
            fail(f"'-' expected, not {tokens[position]!r}")
        name = tokens[position + 1]
        position += 2
        pins = []
        while tokens[position] == "(":
            end = tokens.index(")", position)
            if end - position != 3:
                fail(f"not a connection of {name}")
            pins.append((tokens[position + 1], tokens[position + 2]))
            position = end + 1
        wires = []
        while tokens[position] == "+":
            keyword = tokens[position + 1]
            position += 2
            if keyword == "USE":
                position += 1
            elif keyword == "ROUTED":
                while True:
                    layer = tokens[position]
                    if not re.fullmatch(r"M\d+", layer):
                        fail(f"a metal layer expected in {name}, not {layer!r}")
                    position += 1
                    points = []
                    last = None
                    while position < count and tokens[position] == "(":
                        values = point()
                        if last is not None:
                            values = [last[index] if value == "*" else value for index, value in enumerate(values[:2])] + values[2:]
                        elif "*" in values:
                            fail(f"a first point with '*' in {name}")
                        points.append(tuple(values))
                        last = values
                    if not points:
                        fail(f"no point after {layer} in {name}")
                    rect = via = None
                    if tokens[position] == "RECT":
                        position += 1
                        if tokens[position] != "(" or tokens[position + 5] != ")":
                            fail(f"not a RECT in {name}")
                        rect = tuple(tokens[position + 1:position + 5])
                        position += 6
                    elif re.fullmatch(r"VIA\w+", tokens[position]):
                        via = tokens[position]
                        position += 1
                    wires.append((layer, tuple(points), rect, via))
                    if tokens[position] == "NEW":
                        position += 1
                        continue
                    break
            else:
                fail(f"unknown keyword + {keyword} in {name}")
        if tokens[position] != ";":
            fail(f"';' expected after {name}, not {tokens[position]!r}")
        position += 1
        if name in nets:
            fail(f"net {name} given twice")
        nets[name] = (tuple(sorted(pins)), tuple(sorted(wires, key=repr)))
    return nets


def read_def_masters(path, names):
    wanted = set(names)
    masters = {}
    for line in def_lines(path, "COMPONENTS"):
        match = re.match(r"^\s*- (\S+) (\S+)", line)
        if match and match.group(1) in wanted:
            masters[match.group(1)] = match.group(2)
    missing = wanted - set(masters)
    if missing:
        raise ParseError(f"{path}: no component {', '.join(sorted(missing))}")
    return masters


def metal_span(wires):
    levels = set()
    for layer, points, rect, via in wires:
        levels.add(int(layer[1:]))
        if via:
            match = re.fullmatch(r"VIA(\d)(\d)(_\w+)?", via)
            if not match:
                raise ParseError(f"unknown via {via}")
            levels.update(int(level) for level in match.group(1, 2))
    return f"M{min(levels)} to M{max(levels)}" if levels else "none"


def rerouted_nets(before, after):
    rerouted = []
    for name in sorted(set(before) | set(after)):
        wires_before = before[name][1] if name in before else ()
        wires_after = after[name][1] if name in after else ()
        if wires_before != wires_after:
            pins_changed = name not in before or name not in after or before[name][0] != after[name][0]
            rerouted.append((name, pins_changed, metal_span(wires_after)))
    return rerouted


def read_eco_rerouted(path):
    lines = read_lines(path)
    for index, line in enumerate(lines):
        match = re.fullmatch(r"nets rerouted: (\d+), of which (\d+) without changed pins(: .*)?", line)
        if match:
            names = []
            for number, entry in enumerate(lines[index + 1:index + 1 + int(match.group(1))], index + 2):
                found = re.fullmatch(r"  (\S+): [MV0-9 via]+, x [\d.]+ to [\d.]+ um, y [\d.]+ to [\d.]+ um", entry)
                if not found:
                    raise ParseError(f"{path}:{number}: not a rerouted net: {entry!r}")
                names.append(found.group(1))
            return names
    raise ParseError(f"{path}: no line 'nets rerouted'")


def read_eco_mapping(path):
    """Names of the spare cells that the ECO step's report maps the patch onto."""
    lines = read_lines(path)
    if "mapping of the patch onto spares" not in lines:
        raise ParseError(f"{path}: no line 'mapping of the patch onto spares'")
    names = []
    index = lines.index("mapping of the patch onto spares")
    for number, entry in enumerate(lines[index + 1:], index + 2):
        if not entry.strip():
            break
        found = re.fullmatch(r"  \w+: flop (\S+) \([\d.]+ um from the bit\), NOR2 (\S+), inverter (\S+)", entry)
        if not found:
            raise ParseError(f"{path}:{number}: not a mapping line: {entry!r}")
        names += list(found.groups())
    if not names:
        raise ParseError(f"{path}: the mapping names no spare")
    return names


# RECORD
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def grade_name(grade):
    return f"{grade:,} MHz"


def excerpt(block):
    kept = []
    arrival = False
    for line in block["lines"]:
        if line.startswith(("Startpoint:", "Endpoint:", "Corner:")):
            kept.append(line)
        elif HEADER.match(line):
            arrival = True
            kept.extend(["", line])
        elif arrival:
            kept.append(line)
            if line.endswith("data arrival time"):
                arrival = False
                kept.append("   ...")
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            kept.append(line)
    return ["::", ""] + [f"   {line}".rstrip() for line in kept] + [""]


def write_record(arguments):
    used = read_used(arguments.used)
    used_names = [name for name, use in used]
    mapped = read_eco_mapping(arguments.eco_report)
    if sorted(mapped) != sorted(used_names):
        raise ParseError(f"{arguments.used} names {len(used_names)} spares and {arguments.eco_report} maps the "
                         f"patch onto {len(mapped)}; the two differ in "
                         f"{' '.join(sorted(set(mapped) ^ set(used_names))) or 'their repeats'}")
    masters = read_def_masters(arguments.after_def, used_names)

    slack, file_runs = read_slack(arguments.slack)
    grades = sorted({grade for label, grade in slack})
    for label in ("before", "after"):
        for grade in grades:
            if (label, grade) not in slack:
                raise ParseError(f"no {label} slack at {grade} MHz")
            if set(slack[(label, grade)]) != set(slack[(label, grades[0])]):
                raise ParseError(f"the {label} slack names other pins at {grade} MHz than at {grades[0]} MHz")

    paths = {}
    for entry in arguments.paths:
        match = re.fullmatch(r"(\d+)=(.+)", entry)
        if not match:
            raise ParseError(f"--paths takes GRADE=FILE, not {entry!r}")
        paths[int(match.group(1))] = (match.group(2), read_paths(match.group(2)))
    if sorted(paths) != grades:
        raise ParseError(f"path reports for {sorted(paths)} MHz, slack for {grades} MHz")

    before_nets = read_def_nets(arguments.before_def)
    after_nets = read_def_nets(arguments.after_def)
    rerouted = rerouted_nets(before_nets, after_nets)
    eco_names = read_eco_rerouted(arguments.eco_report)
    if sorted(eco_names) != [name for name, changed, span in rerouted]:
        raise ParseError(f"the DEFs differ in the wires of {len(rerouted)} nets, {arguments.eco_report} "
                         f"lists {len(eco_names)} rerouted nets, and the two lists differ")

    command = arguments.command or " ".join(["python3"] + sys.argv)
    out = [f".. Generated by {command} (scripts/eco_timing_report.py) from the inputs listed below.",
           "   Edits are lost at the next run.", ""]
    out += heading("Timing of the STATUS clear ECO at both grades", "=")
    out += [
        "The release 2.2 ECO (``make eco_layout``, eco/eco.tcl) rewires spare cells of the routed 2.1",
        "database. The figures below come from eco/eco_slack.tcl, run on the 2.1 database and on the",
        "ECO'd one at each grade under constraints/func.sdc in the functional mode (scan_en held at 0),",
        "with the parasitics that the router extracted. Setup and hold are given at both the SS and",
        "the FF corner. Both corners read the SRAMs' typical timing view, the only one there is, so a",
        "figure of a path that starts or ends at an SRAM is an estimate.",
        "",
    ]
    inputs = [
        ("2.1 database", arguments.before_db), ("2.1 parasitics", arguments.before_spef),
        ("2.1 DEF", arguments.before_def), ("ECO'd database", arguments.after_db),
        ("ECO'd parasitics", arguments.after_spef), ("ECO'd DEF", arguments.after_def),
        ("ECO report", arguments.eco_report), ("used spares", arguments.used),
    ]
    inputs += [(f"endpoint slack, {file_runs[path][0]} at {file_runs[path][1]} MHz", path) for path in arguments.slack]
    inputs += [(f"paths through the new logic at {grade} MHz", paths[grade][0]) for grade in grades]
    out += heading("Inputs", "-")
    out += table(["input", "file", "SHA-256 (first 16 digits)"],
                 [[role, f"``{path}``", f"``{short_sha(path)}``"] for role, path in inputs], [30, 50, 20])

    # Cells used
    out += heading("Cells used", "-")
    out += [f"The ECO uses {len(used)} spare cells, as {arguments.used} lists them.", ""]
    out += table(["cell", "master", "use"], [[f"``{name}``", f"``{masters[name]}``", use] for name, use in used],
                 [25, 20, 55])

    # Nets rerouted
    changed = sum(1 for name, pins_changed, span in rerouted if pins_changed)
    out += heading("Nets rerouted", "-")
    out += [
        f"The wires of {len(rerouted)} nets differ between the two DEFs, and the ECO step's report lists",
        f"the same nets. {changed} of them have new or changed connections.",
        "",
    ]
    out += table(["net", "connections changed", "metal after the ECO"],
                 [[f"``{name}``", "yes" if pins_changed else "no", span] for name, pins_changed, span in rerouted],
                 [40, 25, 35])

    # Endpoint slack
    out += heading("Endpoint slack", "-")
    out += [
        "Slack in ps at the D pins, before / after the ECO. Before the ECO the spare flops' D pins are",
        "on their tie nets and have no timing path, which the tables mark as tie. The last row is the",
        "worst endpoint of the whole design.",
        "",
    ]
    for grade in grades:
        before = slack[("before", grade)]
        after = slack[("after", grade)]
        extra = set(before) - set(after)
        if extra:
            raise ParseError(f"{', '.join(sorted(extra))} timed before but not after at {grade} MHz")
        for pin in set(after) - set(before):
            if pin.rsplit("/", 1)[0] not in used_names:
                raise ParseError(f"{pin} is timed after the ECO only, and is not a used spare")
        pins = sorted(pin for pin in after if pin != "(every endpoint)") + ["(every endpoint)"]
        rows = []
        for pin in pins:
            row = [f"``{pin}``" if pin != "(every endpoint)" else "whole design"]
            for field in ("setup_ss", "setup_ff", "hold_ss", "hold_ff"):
                row.append(f"{before[pin][field] if pin in before else 'tie'} / {after[pin][field]}")
            rows.append(row)
        worst = {field: min(((float(after[pin][field]), pin) for pin in pins if pin != "(every endpoint)"))
                 for field in SLACK_FIELDS}
        out += heading(f"Slack at {grade_name(grade)}", "~")
        out += [
            f"The least setup slack at SS among these pins is {worst['setup_ss'][0]:.1f} ps after the ECO",
            f"(``{worst['setup_ss'][1]}``), and the least hold slack at FF is {worst['hold_ff'][0]:.1f} ps",
            f"(``{worst['hold_ff'][1]}``).",
            "",
        ]
        out += table(["D pin", "setup SS", "setup FF", "hold SS", "hold FF"], rows, [40, 15, 15, 15, 15])

    # Paths
    out += heading("Paths through the new logic", "-")
    out += [
        "For every net that a used spare's output drives, eco/eco_slack.tcl found the worst setup path",
        "at SS and the worst hold path at FF through it, and through each ordered pair of such nets, and",
        "wrote each path once. Slack is in ps after the ECO.",
        "",
    ]
    for grade in grades:
        source, blocks = paths[grade]
        for block in blocks:
            expected = {"setup": "ss", "hold": "ff"}[block["kind"]]
            if block["Corner"] != expected:
                raise ParseError(f"{block['where']}: a {block['kind']} path at {block['Corner']}, not {expected}")
            if not set(path_cells(block)) & set(used_names):
                raise ParseError(f"{block['where']}: the path passes no used spare")
            if path_macros(block):
                raise ParseError(f"{block['where']}: the path passes {', '.join(path_macros(block))}")
        out += heading(f"Paths at {grade_name(grade)}", "~")
        rows = [[block["kind"], f"``{block['start']}``", f"``{block['points'][-1][0]}``",
                 ", ".join(f"``{cell}``" for cell in path_cells(block) if cell in used_names), block["slack"]]
                for block in blocks]
        out += table(["check", "startpoint", "endpoint pin", "used spares on the path", "slack"], rows,
                     [8, 25, 25, 32, 10])
        out += ["No path shown here passes an SRAM.", ""]
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            chosen = [block for block in blocks if block["kind"] == kind]
            if not chosen:
                raise ParseError(f"{source}: no {kind} path")
            worst = min(chosen, key=lambda block: float(block["slack"]))
            out += [f"Worst {kind} path at {corner}, {grade_name(grade)}, data arrival only:", ""]
            out += excerpt(worst)
            if not passes_used_gate(worst, used_names):
                gated = [block for block in chosen if passes_used_gate(block, used_names)]
                if not gated:
                    raise ParseError(f"{source}: no {kind} path passes a used spare beyond its startpoint")
                worst_gated = min(gated, key=lambda block: float(block["slack"]))
                out += [f"That path passes no used spare beyond its startpoint. The worst {kind} path at",
                        f"{corner} that does, {grade_name(grade)}:", ""]
                out += excerpt(worst_gated)
    return "\n".join(out).rstrip() + "\n"


def main():
    arguments = read_arguments()
    try:
        text = write_record(arguments)
    except Exception as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"eco_timing_report: FAIL: {error}", file=sys.stderr)
        return 1
    folder = os.path.dirname(os.path.abspath(arguments.out))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write(text)
    mask = os.umask(0)
    os.umask(mask)
    os.chmod(stream.name, 0o666 & ~mask)
    os.replace(stream.name, arguments.out)
    print(f"eco_timing_report: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
