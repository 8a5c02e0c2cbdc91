import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_(x\d+_y\d+(?:_[we])?)_(\w+)$")
SPARE_INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?spare_\S*\s*\(", re.M)
TIE_ROLES = ("tie_lo", "tie_hi")
FLOP_ROLE = "flop"
SCAN_OUT_GATE = re.compile(r"scan_out_gate_\d+$")
SCAN_OUT_PORT = re.compile(r"scan_out\[\d+\]$")
SCAN_IN_PORT = re.compile(r"scan_in\[\d+\]$")
TIE_MASTER = re.compile(r"TIE(LO|HI)")
REPEATER = re.compile(r"(BUF|INV|HB\d|CKINV)")
SHOWN = 20


class CannotCheck(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[macro].setdefault(pin, None)
            elif pin and words[0] == "DIRECTION":
                masters[macro][pin] = words[1].lower()
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if pin and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def default_lefs():
    if "FLOW_HOME" not in os.environ:
        raise CannotCheck("FLOW_HOME is not set and no --lef was given")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    paths = sorted(folder.glob("asap7sc7p5t_28_*.lef")) + sorted(folder.glob("fake*.lef"))
    if not paths:
        raise CannotCheck(f"no cell LEF in {folder}")
    return paths


# NETLIST
TOKEN = re.compile(r"\\\S+|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if current:
                raise CannotCheck(f"statement without ';' before endmodule: {' '.join(current[:8])}")
            yield [token]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise CannotCheck(f"statement without ';' at the end: {' '.join(current[:8])}")


class Netlist:
    def __init__(self, path, text):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.assigns = []
        self.modules = 0
        for words in statements(text):
            if words and words[0] == "module":
                self.modules += 1
                if self.modules > 1:
                    raise CannotCheck(f"{path} holds more than one module; a flat netlist is expected")
            elif words and words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words and words[0] == "assign":
                self.assign(words)
            elif words and words[0] != "endmodule":
                self.instance(words)
        if self.modules != 1:
            raise CannotCheck(f"no module in {path}")
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port].append(("port", port))
            else:
                self.loads[port].append(("port", port))
        for left, right in self.assigns:
            if right is not None:
                self.loads[right].append(("assign", left))
            self.drivers[left].append(("assign", right))

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        bounds = None
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                raise CannotCheck(f"unread declaration: {' '.join(words[:8])}")
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            name = name.lstrip("\\")
            if bounds:
                self.widths[name] = bounds
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind

    def bits(self, name, select=None):
        if select is None and name not in self.widths:
            return [name]
        high, low = select if select is not None else self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # An expression as a list of net bits, most significant first, with None
    # for a constant bit.
    def expression(self, words, position):
        word = words[position]
        if word == "{":
            nets = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(words, position)
                nets.extend(part)
            return nets, position + 1
        if "'" in word:
            width = int(word.split("'")[0] or 1)
            return [None] * width, position + 1
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            raise CannotCheck(f"unread expression at '{word}'")
        name = word.lstrip("\\")
        position += 1
        if position < len(words) and words[position] == "[":
            if words[position + 2] == "]":
                index = int(words[position + 1])
                return [f"{name}[{index}]"], position + 3
            if words[position + 2] == ":" and words[position + 4] == "]":
                select = (int(words[position + 1]), int(words[position + 3]))
                return self.bits(name, select), position + 5
            raise CannotCheck(f"unread select after {name}")
        return self.bits(name), position

    def assign(self, words):
        if "=" not in words:
            raise CannotCheck(f"unread assign: {' '.join(words[:8])}")
        split = words.index("=")
        left, left_end = self.expression(words[1:split] + ["<end>"], 0)
        right, right_end = self.expression(words[split + 1:] + ["<end>"], 0)
        if left_end != split - 1 or right_end != len(words) - split - 1:
            raise CannotCheck(f"unread assign: {' '.join(words[:8])}")
        if len(left) != len(right):
            raise CannotCheck(f"assign of {len(right)} bits to {len(left)}: {' '.join(words[:8])}")
        for bit_left, bit_right in zip(left, right):
            if bit_left is None:
                raise CannotCheck(f"assign to a constant: {' '.join(words[:8])}")
            self.assigns.append((bit_left, bit_right))

    def instance(self, words):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise CannotCheck(f"unread statement: {' '.join(words[:8])}")
        master = words[0]
        name = words[1].lstrip("\\")
        pins = []
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise CannotCheck(f"{name}: connections by order are not read")
            pin = words[position + 1].lstrip("\\")
            if words[position + 2] != "(":
                raise CannotCheck(f"{name}: unread connection of pin {pin}")
            position += 3
            nets = []
            if words[position] != ")":
                nets, position = self.expression(words, position)
            if words[position] != ")":
                raise CannotCheck(f"{name}: unread connection of pin {pin}")
            position += 1
            pins.append((pin, nets))
        if name in self.instances:
            raise CannotCheck(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def connect(self, masters):
        unknown = sorted({master for master, _ in self.instances.values() if master not in masters})
        if unknown:
            raise CannotCheck(f"no LEF view of {', '.join(unknown[:5])}")
        self.outputs = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins:
                direction = masters[master].get(pin)
                if direction is None:
                    raise CannotCheck(f"{name}: pin {pin} of {master} has no direction in the LEF")
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if direction == "output":
                        self.drivers[net].append(("pin", name, label))
                        self.outputs[name].append((label, net))
                    else:
                        self.loads[net].append(("pin", name, label))

    def describe(self, load):
        if load[0] == "port":
            return f"port {load[1]}"
        if load[0] == "assign":
            return f"assign to {load[1]}"
        return f"{load[1]}/{load[2]} ({self.instances[load[1]][0]})"


# USED SPARES
# The list that a metal-only fix keeps of the spares it took: instance, a
# tab, then its use.
def read_used(path):
    used = {}
    unread = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, tab, use = line.partition("\t")
        if not tab or not re.fullmatch(r"\S+", name) or not use.strip():
            unread.append(f"line {number} not understood: {line!r}")
        elif name in used:
            unread.append(f"{name} listed twice")
        else:
            used[name] = use.strip()
    return used, unread


# The cell that drives a net, seen back through repeaters and assigns, as a
# driver entry of the netlist or the reason the trace stopped.
def source_of(netlist, masters, net):
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {net}"
        driver = drivers[0]
        if driver[0] == "assign":
            if driver[1] is None:
                return None, f"a constant on {net}"
            net = driver[1]
            continue
        if driver[0] == "pin" and is_repeater(netlist.instances[driver[1]][0], masters):
            inputs = [nets for pin, nets in netlist.instances[driver[1]][1]
                      if masters[netlist.instances[driver[1]][0]].get(pin) == "input"]
            if len(inputs) != 1 or len(inputs[0]) != 1 or inputs[0][0] is None:
                return None, f"{driver[1]} has no input net"
            net = inputs[0][0]
            continue
        return driver, ""
    return None, f"more than 64 repeaters before {net}"


# Start of the repeaters and assigns that feed a net: how it reaches a tie
# cell, a constant or no driver, or None when logic drives it, and the
# repeaters passed on the way.
def tie_source(netlist, masters, net):
    passed = []
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        tie = [d for d in drivers if d[0] == "pin" and TIE_MASTER.match(netlist.instances[d[1]][0])]
        if tie:
            return f"driven by {tie[0][1]}", passed
        if not drivers:
            return "which nothing drives" if not passed else f"undriven at {net}", passed
        if len(drivers) != 1:
            return None, passed
        driver = drivers[0]
        if driver[0] == "assign":
            if driver[1] is None:
                return "a constant" if not passed else f"a constant at {net}", passed
            net = driver[1]
            continue
        master = netlist.instances[driver[1]][0] if driver[0] == "pin" else None
        if master is None or not is_repeater(master, masters):
            return None, passed
        inputs = [nets for pin, nets in netlist.instances[driver[1]][1] if masters[master].get(pin) == "input"]
        passed.append(f"{driver[1]} ({master})")
        if len(inputs) != 1 or len(inputs[0]) != 1:
            return f"{driver[1]} has no input net", passed
        if inputs[0][0] is None:
            return f"a constant at {driver[1]}", passed
        net = inputs[0][0]
    return f"more than 64 repeaters before {net}", passed


# Clock port of a flop, traced back through repeaters, assigns and clock
# gates (GCLK back to CLK), or what the trace stopped at.
def clock_port(netlist, masters, name):
    nets = dict(netlist.instances[name][1]).get("CLK", [])
    net = nets[0] if len(nets) == 1 else None
    for _ in range(64):
        if net is None:
            return "no clock net"
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}"
        driver = drivers[0]
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = netlist.instances[driver[1]]
        if is_repeater(master, masters):
            inputs = [nets for pin, nets in pins if masters[master].get(pin) == "input"]
        elif driver[2] == "GCLK":
            inputs = [nets for pin, nets in pins if pin == "CLK"]
        else:
            return netlist.describe(driver)
        net = inputs[0][0] if len(inputs) == 1 and len(inputs[0]) == 1 else None
    return f"more than 64 cells before {net}"


# Scan flops next to a flop on its chain: the one whose QN reaches its SI
# and those whose SI its QN reaches, through repeaters and assigns.
def chain_neighbours(netlist, masters, name):
    neighbours = []
    nets = dict(netlist.instances[name][1]).get("SI", [])
    if len(nets) == 1 and nets[0] is not None:
        driver, _ = source_of(netlist, masters, nets[0])
        if driver and driver[0] == "pin" and {"SI", "SE"} <= masters[netlist.instances[driver[1]][0]].keys():
            neighbours.append(driver[1])
    pending = [net for _, net in netlist.outputs[name]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads[net]:
            if load[0] == "assign":
                pending.append(load[1])
            elif load[0] == "pin":
                load_master = netlist.instances[load[1]][0]
                if load[2] == "SI" and "SE" in masters[load_master]:
                    neighbours.append(load[1])
                elif is_repeater(load_master, masters):
                    pending.extend(next_net for _, next_net in netlist.outputs[load[1]])
    return neighbours


def check_used(netlist, masters, groups, used, faults):
    spares = {name: (group, role) for group, roles in groups.items() for role, name in roles.items()}
    found = []
    for name in used:
        if name not in spares:
            faults["used spare list"].append(f"{name} is no spare of the netlist")
        elif spares[name][1] in TIE_ROLES:
            faults["used spare list"].append(f"{name} is a tie cell, which stays with its group")
        else:
            found.append(name)

    # A used spare keeps the cell of its role in the other groups.
    role_masters = defaultdict(lambda: defaultdict(int))
    for name, (group, role) in spares.items():
        if name not in used:
            role_masters[role][netlist.instances[name][0]] += 1
    for name in found:
        role = spares[name][1]
        master = netlist.instances[name][0]
        usual = max(role_masters[role], key=role_masters[role].get) if role_masters[role] else None
        if master != usual:
            faults["used spare cell"].append(f"{name} is {master}, the other {role} spares {usual}")

    for name in found:
        master, pins = netlist.instances[name]
        role = spares[name][1]
        connected = dict(pins)

        # Inputs leave the ties; a flop keeps SI, SE and CLK.
        for pin, direction in masters[master].items():
            if direction != "input" or (role == FLOP_ROLE and pin in ("SI", "SE", "CLK")):
                continue
            nets = connected.get(pin, [])
            if not nets or None in nets:
                faults["used spare input on a tie"].append(f"{name}/{pin} is {'a constant' if nets else 'open'}")
                continue
            start, passed = tie_source(netlist, masters, nets[0])
            if start:
                through = f" through {', '.join(passed)}" if passed else ""
                faults["used spare input on a tie"].append(f"{name}/{pin} on {nets[0]}, {start}{through}")

        if role != FLOP_ROLE:
            loads = sum(len(netlist.loads[net]) for _, net in netlist.outputs[name])
            if loads == 0:
                faults["used spare output open"].append(f"{name} ({master}) drives nothing")
            continue

        # The flop stays on its chain and its clock.
        for pin, wanted, label in (("SI", None, "a scan flop or scan_in"), ("SE", "scan_en", "scan_en"),
                                   ("CLK", ("clk", "axi_clk"), "clk or axi_clk")):
            nets = connected.get(pin, [])
            if len(nets) != 1 or nets[0] is None:
                faults["used spare flop scan and clock"].append(f"{name}/{pin} is {'a constant' if nets else 'open'}")
                continue
            driver, stop = source_of(netlist, masters, nets[0])
            if driver is None:
                ok = False
            elif pin == "SI":
                ok = (driver[0] == "port" and SCAN_IN_PORT.match(driver[1])) or \
                     (driver[0] == "pin" and "SE" in masters[netlist.instances[driver[1]][0]])
            else:
                ok = driver[0] == "port" and driver[1] in ((wanted,) if isinstance(wanted, str) else wanted)
            if not ok:
                faults["used spare flop scan and clock"].append(
                    f"{name}/{pin} on {nets[0]} comes from {netlist.describe(driver) if driver else stop}, not {label}")
            elif pin == "CLK":
                # Either clock passes above, so the chain tells which one.
                neighbours = {other: clock_port(netlist, masters, other)
                              for other in chain_neighbours(netlist, masters, name)}
                others = [f"{other} on {port}" for other, port in neighbours.items() if port != driver[1]]
                if not neighbours:
                    faults["used spare flop scan and clock"].append(f"{name} has no scan flop beside it on a chain")
                elif others:
                    faults["used spare flop scan and clock"].append(
                        f"{name}/CLK on {nets[0]} comes from {driver[1]}, its chain's {', '.join(others)}")
    return found


# RULES
def check(netlist, masters, used=None):
    faults = defaultdict(list)
    groups = defaultdict(dict)
    for name in netlist.instances:
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                raise CannotCheck(f"{name} names no group and role")
            groups[match.group(1)][match.group(2)] = name
    used_names = set(used or ())
    found = check_used(netlist, masters, groups, used, faults) if used is not None else []

    def group_of(load):
        if load[0] != "pin":
            return None
        match = SPARE.match(load[1])
        return match.group(1) if match else None

    # Combinational spares drive nothing
    for group, roles in groups.items():
        for role, name in roles.items():
            if role in TIE_ROLES or role == FLOP_ROLE or name in used_names:
                continue
            for pin, net in netlist.outputs[name]:
                for load in netlist.loads[net]:
                    faults["loaded spare output"].append(
                        f"{name} ({netlist.instances[name][0]}) drives {netlist.describe(load)} on net {net}")

    # Tie cells serve their own group alone
    for group, roles in groups.items():
        for role in TIE_ROLES:
            if role not in roles:
                continue
            name = roles[role]
            for pin, net in netlist.outputs[name]:
                for load in netlist.loads[net]:
                    if group_of(load) != group:
                        faults["tie outside its group"].append(
                            f"{name} drives {netlist.describe(load)} on net {net}, outside group {group}")

    # Spare flops reach the next scan input or a scan-out gate alone
    chained = 0
    repeated = 0
    for group, roles in groups.items():
        if FLOP_ROLE not in roles:
            continue
        name = roles[FLOP_ROLE]
        ends = 0
        off = []
        for pin, net in netlist.outputs[name]:
            pending = [(net, [f"{name}/{pin}"])]
            seen = set()
            while pending:
                net, path = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load in netlist.loads[net]:
                    kind = load[0]
                    if kind == "port" and SCAN_OUT_PORT.match(load[1]):
                        ends += 1
                        continue
                    if kind == "assign":
                        pending.append((load[1], path + [f"assign {load[1]}"]))
                        continue
                    if kind == "pin":
                        inst, load_pin = load[1], load[2]
                        master = netlist.instances[inst][0]
                        if SCAN_OUT_GATE.match(inst) and master.startswith("AND2"):
                            ends += 1
                            repeated += len(path) > 1
                            continue
                        if load_pin == "SI" and "SE" in masters[master]:
                            ends += 1
                            repeated += len(path) > 1
                            continue
                        if is_repeater(master, masters):
                            for _, next_net in netlist.outputs[inst]:
                                pending.append((next_net, path + [f"{inst} ({master})"]))
                            continue
                    off.append(f"{' -> '.join(path)} reaches {netlist.describe(load)} on net {net}")
        # A used flop's output also feeds its fix, beside exactly one scan load.
        if name in used_names:
            if ends != 1:
                faults["used spare flop scan and clock"].append(f"{name} reaches {ends} scan inputs")
        elif off:
            faults["spare flop output off the scan chain"].extend(off)
        chained += ends > 0
    flops = sum(FLOP_ROLE in roles for roles in groups.values())
    return groups, faults, flops, chained, repeated, found


def is_repeater(master, masters):
    pins = masters[master]
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    return bool(REPEATER.match(master)) and len(inputs) == 1 and len(outputs) == 1


# REPORT
USED_RULES = ("used spare list", "used spare cell", "used spare input on a tie", "used spare output open",
              "used spare flop scan and clock")


def report(path, groups, faults, flops, chained, repeated, used_found, lines, used=None):
    cells = sum(len(roles) for roles in groups.values())
    lines.append(f"spares: {cells} cells in {len(groups)} groups of {path}, "
                 f"{flops} flops, {chained} of them in a scan chain, {repeated} scan loads behind repeaters")
    rules = ("loaded spare output", "tie outside its group", "spare flop output off the scan chain")
    if used is not None:
        lines.append(f"spares: {len(used_found)} used by the list")
        for name in sorted(used_found):
            lines.append(f"used {name}: {used[name]}")
        rules += USED_RULES
    for rule in rules:
        found = faults.get(rule, [])
        for text in found[:SHOWN]:
            lines.append(f"FAIL {rule}: {text}")
        if len(found) > SHOWN:
            lines.append(f"FAIL {rule}: and {len(found) - SHOWN} more")
        lines.append(f"{'FAIL' if found else 'PASS'} {rule}: {len(found)} found")
    if flops > chained:
        lines.append(f"NOTE {flops - chained} spare flops reach no scan input")
    failed = any(faults.values())
    lines.append(f"spares: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Structural rules of the spare cells of a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the ASAP7 platform's)")
    parser.add_argument("--report", help="a copy of the printed lines")
    parser.add_argument("--used", help="list of the spares that a fix uses (instance, tab, use)")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        text = Path(args.netlist).read_text()
        used = None
        unread = []
        if args.used:
            used, unread = read_used(args.used)
        if SPARE_INSTANCE.search(text):
            masters = read_lef(args.lef or default_lefs())
            netlist = Netlist(args.netlist, text)
            netlist.connect(masters)
            groups, faults, *rest = check(netlist, masters, used)
            if unread:
                faults["used spare list"][:0] = unread
            if used is not None and not used and not unread:
                faults["used spare list"].append(f"{args.used} names no spare")
            status = report(args.netlist, groups, faults, *rest, lines, used)
        elif used is not None:
            lines.append(f"spares: FAIL, {args.used} names {len(used)} spares and {args.netlist} has none")
            status = 1
        else:
            lines.append(f"spares: no spare cell in {args.netlist}, so no rule applies")
            lines.append("spares: PASS")
    except (CannotCheck, OSError, ValueError, IndexError) as error:
        lines.append(f"spares: FAIL, the netlist could not be checked: {error}")
        status = 2
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
