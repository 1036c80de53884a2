#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional ECO patch: the new synthesized logic mapped onto a database
# ============================================================================
"""Compute the netlist patch of a functional ECO.

    eco_patch.py --start START.v --new NEW.v --places START.places
                 --lib LIB ... --tcl PATCH.tcl --report PATCH.rpt
                 --registers REGISTERS.txt [--chains REPORT --chains-out REPORT]
                 [--hold NET=VALUE ...] [--keep PATTERN ...] [--prefix eco1]
                 [--chain-place REGISTER] [--fault wrong_gate]

START.v is the netlist of the start database (written by OpenROAD), NEW.v
the synthesized netlist of the patched RTL. Both are flat. Registers, latches,
clock gates, macros and pads are matched by instance name, a register that
synthesis named by number by its output net's name; every other cell and net
may differ.

Both netlists are simulated on the same 1,024 random values of every
register, latch, macro and pad output, each drawn from a hash of its
instance and pin name, in eight groups with a probability of a one from 2 %
to 98 %, so that rare values such as a count at zero come up, with the
inputs of --hold fixed. An input of a
register, latch, macro or output pad of NEW.v whose values differ from those
of the start's same-named cell is a changed point; a register that the start
lacks is added, one that NEW.v lacks is removed.

Each changed point's net is then built in the start netlist from NEW.v's
cone. A net of the cone whose values equal those of a start net is taken from
the start (the driver nearest to the removed or changed cells wins), and so is
one whose values equal a start net's in every pattern in which the cone's net
is seen at a point (observability don't-cares); one whose values are a start
net's complement gets an inverter. Any other net gets a copy of its driving
cell, whose inputs are built the same way; synthesis buffers are passed
through, not copied. New registers take the scan version of their cell and
the removed register's place in its scan chain, clock leaf and scan enable;
with several removed registers, --chain-place names the one whose place they
take, and the chains close over the others.
Cells that drive nothing once the patch is in are removed. The patched start
netlist is then simulated against NEW.v on other random values than those
that chose the patch, and any point that differs fails the script.

The patch is written as a Tcl script of odb edits (create, connect,
disconnect, destroy), a report lists every edit and point, and --chains
rewrites the start's scan chain report for the new registers. The script
stops on anything it cannot map: a cell with no match, a clock that differs,
added registers without one removed register's chain place, a point that
differs after the patch. --fault wrong_gate changes one added gate's function,
which the check must catch. Start cells whose names match a --keep pattern
(spare cells and their ties) are left out of the comparison and stay as
they are.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock = set()
        self.sequential = False

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|'
                       r'(direction|function|clock)\s*:\s*"?([^";]+)"?\s*;|'
                       r'\b(ff|latch|statetable)\s*\(|(\{)|(\})')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in token.finditer(text):
            kind, name, key, value, seq, opening, closing = match.groups()
            if kind:
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
            elif opening:
                stack.append(("group", None))
            elif closing:
                if stack:
                    kind_closed, _ = stack.pop()
                    if kind_closed == "cell":
                        cell = None
            elif seq and cell is not None:
                cell.sequential = True
            elif key and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                pin = stack[-1][1]
                if key == "direction":
                    cell.direction[pin] = value.strip()
                elif key == "function":
                    cell.function[pin] = value.strip()
                elif key == "clock" and value.strip() == "true":
                    cell.clock.add(pin)
    return cells


def compile_function(text):
    """Liberty function to a Python expression on bit vectors."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", " 0 ", expression)
    expression = re.sub(r"\b1\b", " MASK ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    code = compile(expression.strip(), text, "eval")
    return names, code


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

LEX = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|"
                 r"(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([{},().;=])|(\d+)")


def tokens(text):
    position = 0
    for match in LEX.finditer(text):
        escaped, name, size, base, digits, index, punct, number = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif size is not None:
            yield ("const", (int(size), base, digits))
        elif index is not None:
            yield ("index", index)
        elif punct is not None:
            yield ("p", punct)
        elif number is not None:
            yield ("num", number)
        position = match.end()


def const_bits(size, base, digits):
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise SystemExit(f"eco_patch: unknown constant {size}'{base}{digits}")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(size))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.parent = {}
        self.read(path)

    # Union of nets joined by assign statements
    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant or a port name stays the representative
        if second.startswith("1'b") or (second in self.port_bits and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def bits(self, name, index=None):
        if index is not None:
            found = re.match(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", index)
            high = int(found.group(1))
            low = int(found.group(2)) if found.group(2) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self, items):
        """Bits, most significant first, of a connection expression."""
        out = []
        i = 0
        while i < len(items):
            kind, value = items[i]
            if kind == "id":
                if i + 1 < len(items) and items[i + 1][0] == "index":
                    out += self.bits(value, items[i + 1][1])
                    i += 2
                    continue
                out += self.bits(value)
            elif kind == "const":
                out += const_bits(*value)
            elif kind == "p" and value in "{},":
                pass
            else:
                raise SystemExit(f"eco_patch: {self.path}: cannot read {value!r} in a connection")
            i += 1
        return out

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        statements = body.split(";")
        assigns = []
        self.port_bits = set()
        for statement in statements:
            items = list(tokens(statement))
            if not items:
                continue
            head = items[0][1]
            if head in ("wire", "input", "output", "inout"):
                index = None
                names = []
                for kind, value in items[1:]:
                    if kind == "index":
                        index = value
                    elif kind == "id":
                        names.append(value)
                for name in names:
                    if index:
                        found = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", index)
                        self.widths[name] = (int(found.group(1)), int(found.group(2)))
                    if head == "input":
                        self.inputs.append(name)
                    elif head == "output":
                        self.outputs.append(name)
                continue
            if head == "assign":
                equal = [k for k, item in enumerate(items) if item == ("p", "=")][0]
                assigns.append((items[1:equal], items[equal + 1:]))
                continue
            # Instance: MASTER NAME ( .PIN(expr), ... )
            master, name = items[0][1], items[1][1]
            pins = {}
            i = 3
            while i < len(items):
                if items[i] == ("p", "."):
                    pin = items[i + 1][1]
                    depth = 0
                    j = i + 2
                    start = j + 1
                    while True:
                        if items[j] == ("p", "("):
                            depth += 1
                        elif items[j] == ("p", ")"):
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    pins[pin] = items[start:j]
                    i = j + 1
                else:
                    i += 1
            self.insts[name] = [master, pins]
        for name in self.inputs + self.outputs:
            self.port_bits.update(self.bits(name))
        for lhs, rhs in assigns:
            left, right = self.expression(lhs), self.expression(rhs)
            if len(left) != len(right):
                raise SystemExit(f"eco_patch: {path}: assign of unequal widths")
            for a, b in zip(left, right):
                self.union(a, b)
        # Pin connections as bit lists, through the union
        for name, (master, pins) in self.insts.items():
            for pin in list(pins):
                pins[pin] = [self.find(bit) for bit in self.expression(pins[pin])]

    def connect(self, cells):
        """Drivers and loads of every net, pin bits counted from the right."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                way = cell.direction.get(pin) if cell else None
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if way == "output":
                        if net.startswith("1'b"):
                            continue
                        if net in self.driver:
                            raise SystemExit(f"eco_patch: {self.path}: {net} has two drivers")
                        self.driver[net] = (name, key)
                    elif way == "input":
                        self.loads[net].append((name, key))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Eight groups of 128 patterns, each with its own probability of a one, so
# that rare values (a 16-bit count at zero, two 12-bit registers equal) come
# up in the biased groups
BIASES = [0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98]
GROUP = WIDTH // len(BIASES)
TABLES = [bytes.maketrans(bytes(range(256)), bytes(ord("1") if byte < bias * 256 else ord("0")
                                                    for byte in range(256))) for bias in BIASES]


def random_value(key, salt=""):
    digest = hashlib.shake_256((salt + key).encode()).digest(WIDTH)
    value = 0
    for index, table in enumerate(TABLES):
        value |= int(digest[index * GROUP:(index + 1) * GROUP].translate(table), 2) << (index * GROUP)
    return value


class Simulator:
    def __init__(self, netlist, cells, held, salt=""):
        self.salt = salt
        self.n = netlist
        self.cells = cells
        self.held = held
        self.memo = {}
        self.functions = {}

    def source(self, name, pin):
        key = f"{name}/{pin}"
        if key in self.held:
            return MASK if self.held[key] else 0
        return random_value(key, self.salt)

    def value(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == "1'b0":
                memo[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                memo[current] = MASK
                stack.pop()
                continue
            driver = self.n.driver.get(current)
            if driver is None:
                if current in self.held:
                    memo[current] = MASK if self.held[current] else 0
                else:
                    memo[current] = random_value(f"undriven:{current}", self.salt)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.n.insts[name]
            cell = self.cells[master]
            if cell.sequential or pin not in cell.function:
                memo[current] = self.source(name, pin)
                stack.pop()
                continue
            names, code = self.compiled(master, pin)
            missing = [pins[p][0] for p in names if pins[p][0] not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: memo[pins[p][0]] for p in names}
            scope["MASK"] = MASK
            memo[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return memo[net]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master].function[pin])
        return self.functions[key]

    def inputs_of(self, name, master, pins):
        """Values of a cell's non-clock input pins."""
        cell = self.cells[master]
        out = {}
        for pin, nets in pins.items():
            if cell.direction.get(pin) != "input" or pin in cell.clock:
                continue
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                out[key] = self.value(net)
        return out


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

SCAN_PINS = {"SCD", "SCE"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|clkbuf|inv)")


def report_name(name):
    """An instance name as the chain report writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_chains(path, out_path, chain, added, bypassed=()):
    """The chain report with the chain place given to the added registers, in
    the order of the patch's stitching, and the bypassed removed registers
    left out; positions and lengths are counted again."""
    if not chain:
        raise SystemExit("eco_patch: no chain place to write")
    old = report_name(chain["old"])
    gone = {report_name(name) for name in bypassed}
    with open(path) as handle:
        lines = handle.read().splitlines()
    cells = [line.split() for line in lines if line.startswith("cell ")]
    found = [fields for fields in cells if fields[-1] == old]
    if len(found) != 1:
        raise SystemExit(f"eco_patch: {old} is {len(found)} times in {path}")
    missing = gone - {fields[-1] for fields in cells}
    if missing:
        raise SystemExit(f"eco_patch: {sorted(missing)} not in {path}")
    number, _, domain, _ = found[0][1:5]
    change = defaultdict(int)
    change[(number, domain)] += len(added) - 1
    for fields in cells:
        if fields[-1] in gone:
            change[(fields[1], fields[3])] -= 1
    changed_chains = {key[0] for key in change}
    names = ", ".join(report_name(n) for n in added)
    header = f"# {path} after the ECO patch (flow/scripts/eco_patch.py): {old} replaced by {names}"
    if gone:
        header += "; left out: " + ", ".join(sorted(gone))
    out = [header]
    positions = defaultdict(int)
    for line in lines:
        fields = line.split()
        if line.startswith("cell ") and fields[1] in changed_chains:
            if fields[-1] in gone:
                continue
            names = [report_name(n) for n in added] if fields[-1] == old else [fields[-1]]
            for name in names:
                positions[fields[1]] += 1
                out.append(f"cell {fields[1]:>4} {positions[fields[1]]:>6}  {fields[3]:<29} {name}")
            continue
        out.append(line)
    final = []
    segments = defaultdict(int)
    for line in out:
        fields = line.split()
        if line.startswith("chain ") and fields[1] in changed_chains:
            delta = sum(count for key, count in change.items() if key[0] == fields[1])
            line = line.replace(f"length  {fields[3]}", f"length  {int(fields[3]) + delta}")
            if fields[-3] in gone | {old} or fields[-1] in gone | {old}:
                raise SystemExit("eco_patch: a removed register heads or ends its chain")
        if line.startswith("segment ") and (fields[1], fields[2]) in change:
            line = f"segment {fields[1]}  {fields[2]:<30} {int(fields[-1]) + change[(fields[1], fields[2])]:>4}"
            segments[(fields[1], fields[2])] += 1
        final.append(line)
    for key in change:
        if segments[key] != 1:
            raise SystemExit(f"eco_patch: chain {key[0]} has {segments[key]} segments of {key[1]}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(final) + "\n")


def main():
    global WIDTH, MASK, GROUP
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--chains", help="the start's scan chain report")
    parser.add_argument("--chains-out", help="the chain report after the patch")
    parser.add_argument("--keep", nargs="*", default=[])
    parser.add_argument("--chain-place", help="the removed register whose chain place the added ones take")
    parser.add_argument("--exact", action="store_true", help="take start nets only where their values are equal")
    parser.add_argument("--same-support", action="store_true",
                        help="take start nets only for nets of the same registers, macros and ports")
    parser.add_argument("--patterns", type=int, default=WIDTH, help="random patterns a simulation, a multiple of 8")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--fault", default="")
    args = parser.parse_args()
    if args.patterns % len(BIASES):
        raise SystemExit(f"eco_patch: --patterns must be a multiple of {len(BIASES)}")
    WIDTH = args.patterns
    MASK = (1 << WIDTH) - 1
    GROUP = WIDTH // len(BIASES)

    cells = read_liberty(args.lib)
    held = {}
    for item in args.hold:
        pin, value = item.split("=")
        held[pin] = int(value)

    start = Netlist(args.start)
    new = Netlist(args.new)
    for netlist in (start, new):
        unknown = sorted({m for m, _ in netlist.insts.values() if m not in cells})
        # Cells without a Liberty view are physical only or analog pads
        netlist.physical = {name for name, (m, _) in netlist.insts.items() if m not in cells}
        for name in netlist.physical:
            del netlist.insts[name]
        netlist.unknown = unknown
    kept = [name for name in start.insts if any(fnmatch.fnmatchcase(name, p) for p in args.keep)]
    for name in kept:
        del start.insts[name]
    if args.keep:
        print(f"eco_patch: {len(kept)} start cells kept out by {' '.join(args.keep)}")
    for netlist in (start, new):
        netlist.connect(cells)
    places = {}
    with open(args.places) as handle:
        for line in handle:
            name, x, y = line.split()
            places[name] = (float(x), float(y))

    # Registers that synthesis named by number are matched by their output
    # net's name, and take the start's instance name
    def by_output(netlist):
        out = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells[master]
            if cell.sequential and "Q" in pins and not pins["Q"][0].startswith("_"):
                out[pins["Q"][0]] = name
        return out
    start_by_q = by_output(start)
    for q_net, name in sorted(by_output(new).items()):
        if name not in start.insts and q_net in start_by_q:
            other = start_by_q[q_net]
            if other in new.insts:
                if cells[new.insts[other][0]].sequential:
                    continue
                new.insts[f"new${other}"] = new.insts.pop(other)
            new.insts[other] = new.insts.pop(name)
            print(f"eco_patch: register {name} of the new netlist is {start_by_q[q_net]} by its output {q_net}")
    new.connect(cells)

    sim_start = Simulator(start, cells, held)
    sim_new = Simulator(new, cells, held)
    report = []

    def is_register(netlist, name):
        return cells[netlist.insts[name][0]].sequential

    # Points: registers, latches, clock gates, macros and the cells that
    # drive a port (the output pads)
    def points(netlist):
        out = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells[master]
            drives_port = any(net in netlist.port_bits for pin in cell.outputs() if pin in pins
                              for net in pins[pin])
            if (cell.sequential or not cell.function or drives_port) and cell.direction:
                out[name] = master
        return out

    start_points = points(start)
    new_points = points(new)
    added = sorted(set(new_points) - set(start_points))
    removed = sorted(name for name in set(start_points) - set(new_points)
                     if is_register(start, name) and not name.startswith("scan_lockup")
                     and not BUFFERS.match(start.insts[name][0]))
    added_registers = [name for name in added if is_register(new, name)]
    other_added = [name for name in added if name not in added_registers]
    if other_added:
        raise SystemExit(f"eco_patch: cells of the new netlist without a match: {other_added[:10]}")

    changed = []
    for name in sorted(set(new_points) & set(start_points)):
        master_new, pins_new = new.insts[name]
        master_start, pins_start = start.insts[name]
        values_new = sim_new.inputs_of(name, master_new, pins_new)
        values_start = sim_start.inputs_of(name, master_start, pins_start)
        for pin, value in sorted(values_new.items()):
            if pin in SCAN_PINS:
                continue
            if pin not in values_start:
                raise SystemExit(f"eco_patch: {name}/{pin} is missing from the start netlist")
            if values_start[pin] != value:
                changed.append((name, pin))
    report.append(f"registers added: {len(added_registers)}")
    report += [f"  add {name} ({new.insts[name][0]})" for name in added_registers]
    report.append(f"registers removed: {len(removed)}")
    report += [f"  remove {name} ({start.insts[name][0]})" for name in removed]
    report.append(f"points changed: {len(changed)}")
    report += [f"  change {name}/{pin}" for name, pin in changed]

    # Anchor: the cells that the change touches
    touched = removed + [name for name, _ in changed]
    anchor_points = [places[name] for name in touched if name in places]
    if not anchor_points:
        raise SystemExit("eco_patch: the change touches no placed cell")
    ax = sum(p[0] for p in anchor_points) / len(anchor_points)
    ay = sum(p[1] for p in anchor_points) / len(anchor_points)
    report.append(f"anchor: {ax:.1f} {ay:.1f} um")

    def distance(name):
        x, y = places.get(name, (1e9, 1e9))
        return abs(x - ax) + abs(y - ay)

    # Start nets by value, nearest driver first. The nets that a removed
    # register feeds, up to the next register, go with it, so none is taken
    removed_set = set(removed)
    start_points_set = set(start_points)
    fed = set()
    stack = [pins[p][0] for name in removed for p, pins in [(q, start.insts[name][1]) for q in
             cells[start.insts[name][0]].outputs()] if p in pins]
    while stack:
        net = stack.pop()
        if net in fed:
            continue
        fed.add(net)
        for name, pin in start.loads.get(net, []):
            if name in start_points_set:
                continue
            master, pins = start.insts[name]
            stack += [pins[p][0] for p in cells[master].outputs() if p in pins]

    # A kept point that still reads a removed register through logic, where
    # the random values found its input unchanged, is built again as well
    changed_set = set(changed)
    kept_points = sorted(set(new_points) & start_points_set - removed_set)
    for name in kept_points:
        master, pins = start.insts[name]
        for pin, nets in sorted(pins.items()):
            if cells[master].direction.get(pin) != "input" or pin in SCAN_PINS:
                continue
            for position, net in enumerate(nets):
                key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if net in fed and (name, key) not in changed_set:
                    changed.append((name, key))
                    changed_set.add((name, key))
                    report.append(f"  change {name}/{key} (reads a removed register)")
    index = {}
    for net, (name, pin) in sorted(start.driver.items(), key=lambda item: (distance(item[1][0]), item[0])):
        if name in removed_set or net in fed:
            continue
        value = sim_start.value(net)
        index.setdefault(value, []).append(net)
    index_items = list(index.items())

    # Fanout: the start's loads less the pins that the patch takes away,
    # and the loads that it adds. A start net is taken only while it has
    # room under the limit.
    leaving = {(name, pin) for name in removed for pin in start.insts[name][1]}
    leaving |= set(changed)
    added_loads = defaultdict(int)

    def fanout(net):
        return sum(1 for load in start.loads.get(net, []) if load not in leaving) + added_loads[net]

    def take(net):
        added_loads[net] += 1
        return net

    def pick(nets):
        for net in nets:
            if fanout(net) < args.max_fanout:
                return net
        return None

    # Patterns in which a net of the new netlist is seen at a point
    new_point_set = set(new_points)

    def care(net):
        cone = []
        seen = {net}
        stack = [net]
        observed = []
        while stack:
            current = stack.pop()
            cone.append(current)
            for name, pin in new.loads.get(current, []):
                if name in new_point_set:
                    observed.append((name, pin, current))
                    continue
                master, pins = new.insts[name]
                for out in cells[master].outputs():
                    if out in pins and pins[out][0] not in seen:
                        seen.add(pins[out][0])
                        stack.append(pins[out][0])
        flipped = {net: (~sim_new.value(net)) & MASK}
        cone_set = set(cone)

        def value(current):
            if current in flipped:
                return flipped[current]
            if current not in cone_set:
                return sim_new.value(current)
            todo = [current]
            while todo:
                item = todo[-1]
                if item in flipped:
                    todo.pop()
                    continue
                name, pin = new.driver[item]
                master, pins = new.insts[name]
                names, code = sim_new.compiled(master, pin)
                missing = [pins[p][0] for p in names
                           if pins[p][0] in cone_set and pins[p][0] not in flipped]
                if missing:
                    todo.extend(missing)
                    continue
                scope = {p: (flipped[pins[p][0]] if pins[p][0] in flipped else sim_new.value(pins[p][0]))
                         for p in names}
                scope["MASK"] = MASK
                flipped[item] = eval(code, {}, scope) & MASK
                todo.pop()
            return flipped[current]

        seen_patterns = 0
        for name, pin, current in observed:
            seen_patterns |= value(current) ^ sim_new.value(current)
        return seen_patterns

    edits = []
    new_cells = []
    new_nets = []
    counter = [0]
    made = {}
    reused = []

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def clone(start_net):
        """A copy of a start net's driving gate, for loads that its net has
        no room for, if its inputs have room."""
        name, pin = start.driver[start_net]
        master, pins = start.insts[name]
        cell = cells[master]
        if cell.sequential or pin not in cell.function:
            return None
        inputs = {p: nets[0] for p, nets in pins.items() if cell.direction.get(p) == "input"}
        if any(fanout(net) >= args.max_fanout for net in inputs.values()):
            return None
        target = fresh("net")
        new_nets.append(target)
        connections = {pin: target}
        for other, net in inputs.items():
            connections[other] = take(net)
        new_cells.append((fresh("clone"), master, connections))
        reused.append((start_net, target, f"gate {name} cloned, its net full"))
        return target

    def split(start_net):
        """A buffer on a full start net that takes two of its loads, scan
        inputs first, where its driver cannot be cloned: the net and the
        buffer's output then both have room."""
        movable = sorted((load for load in start.loads.get(start_net, []) if load not in leaving),
                         key=lambda load: (load[1] != "SCD", load))
        if len(movable) < 2:
            return None
        target = fresh("net")
        new_nets.append(target)
        connections = {"A": take(start_net), "X": target}
        for load in movable[:2]:
            leaving.add(load)
            edits.append(("connect", load[0], load[1], target))
            added_loads[target] += 1
        new_cells.append((fresh("split"), "sg13g2_buf_1", connections))
        reused.append((start_net, target, "buffered, its net full"))
        return target

    # Support of a net: the registers, macros and ports it depends on, as a
    # 256-bit signature. With --same-support a start net stands in only for a
    # net of the same support, so that a rare term that the random values
    # never set does not pass for equal.
    def signature(netlist):
        memo = {}

        def sig(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    base = current.split("[")[0]
                    held_net = current in held or base in held
                    memo[current] = 0 if held_net or current.startswith("1'b") else \
                        1 << (int(hashlib.sha256(current.encode()).hexdigest(), 16) % 256)
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = netlist.insts[name]
                cell = cells[master]
                if cell.sequential or not cell.function:
                    memo[current] = 1 << (int(hashlib.sha256(name.encode()).hexdigest(), 16) % 256)
                    stack.pop()
                    continue
                inputs = [n for p, nets in pins.items() if cell.direction.get(p) == "input" for n in nets]
                pending = [n for n in inputs if n not in memo]
                if pending:
                    stack += pending
                    continue
                value = 0
                for n in inputs:
                    value |= memo[n]
                memo[current] = value
                stack.pop()
            return memo[net]
        return sig

    start_support = signature(start)
    new_support = signature(new)

    def same_support(candidates, net):
        if not args.same_support:
            return candidates
        return [candidate for candidate in candidates
                if candidate not in start.driver or start_support(candidate) == new_support(net)]

    def realize(net):
        """A start net that carries NEW.v's net, built where needed; each
        call is one more load on it."""
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: a constant {net} needs a tie cell, which is not written")
        if net in made:
            return made[net]
        value = sim_new.value(net)
        candidates = same_support(index.get(value, []), net)
        if candidates:
            chosen = pick(candidates)
            if chosen is not None:
                reused.append((net, chosen, "equal"))
                return take(chosen)
            cloned = clone(candidates[0])
            if cloned is not None:
                made[net] = cloned
                return take(cloned)
            buffered = split(candidates[0])
            if buffered is not None:
                index[value].append(buffered)
                made[net] = buffered
                return take(buffered)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: {net} of the new netlist has no driver")
        name, pin = driver
        master, pins = new.insts[name]
        cell = cells[master]
        # Synthesis's buffers are not copied: repair buffers where the
        # placed nets need them
        if re.match(r"sg13g2_buf_\d+$", master):
            return realize(pins["A"][0])
        # Equal where it is seen: the start net stands in, unless --exact
        if not cell.sequential and not args.exact:
            seen = care(net)
            if seen:
                for candidate_value, candidates in index_items:
                    if not ((candidate_value ^ value) & seen):
                        chosen = pick(candidates)
                        if chosen is not None:
                            reused.append((net, chosen, "equal where seen"))
                            return take(chosen)
        if cell.sequential:
            raise SystemExit(f"eco_patch: register output {name}/{pin} has no equal in the start")
        target = fresh("net")
        new_nets.append(target)
        made[net] = target
        complement = (~value) & MASK
        chosen = pick(same_support(index.get(complement, []), net))
        if chosen is not None:
            new_cells.append((fresh("inv"), "sg13g2_inv_1", {"A": take(chosen), "Y": target}))
            return target
        connections = {pin: target}
        for other, nets in pins.items():
            if cell.direction.get(other) == "input":
                connections[other] = realize(nets[0])
        new_cells.append((fresh("cell"), master, connections))
        return target

    # The nets of the same pin on other start registers, nearest first: the
    # clock leaves and scan enables that a new register may join
    def peer_nets(pin, registers):
        nets = {}
        for name in registers:
            net = start.insts[name][1].get(pin, [None])[0]
            if net is not None and net not in nets:
                nets[net] = distance(start.driver[net][0]) if net in start.driver else 1e9
        return sorted(nets, key=lambda net: (nets[net], net))

    # Scan chain: one removed register's place goes to the added ones, and
    # the chains close over any other removed register
    chain = {}
    bypassed = []
    if added_registers:
        if args.chain_place:
            if args.chain_place not in removed:
                raise SystemExit(f"eco_patch: chain place {args.chain_place} is not a removed register; "
                                 f"removed: {removed}")
            old = args.chain_place
        elif len(removed) == 1:
            old = removed[0]
        else:
            raise SystemExit(f"eco_patch: {len(added_registers)} added registers need the chain place "
                             f"of one removed register; removed: {removed}")
        bypassed = [name for name in removed if name != old]
        old_pins = start.insts[old][1]
        old_q = old_pins["Q"][0]
        chain = {"old": old, "scan_in": old_pins["SCD"][0],
                 "scan_out": [(n, p) for n, p in start.loads[old_q] if p == "SCD" and n not in removed_set]}
    elif removed:
        raise SystemExit(f"eco_patch: removed registers without added ones: {removed}")

    # The scan input that reaches a register past removed ones; None where
    # that is the chain place, whose output the last added register takes
    def scan_source(name):
        net = start.insts[name][1]["SCD"][0]
        while net in start.driver and start.driver[net][0] in removed_set:
            if start.driver[net][0] == chain["old"]:
                return None
            net = start.insts[start.driver[net][0]][1]["SCD"][0]
        return net
    if chain:
        chain["scan_in"] = scan_source(chain["old"])
        report.append(f"chain place of {chain['old']}: scan in {chain['scan_in']}, "
                      f"scan out to {', '.join(n + '/' + p for n, p in chain['scan_out'])}")

    # Build: added registers first, then the changed points
    previous = chain.get("scan_in")
    for name in added_registers:
        master, pins = new.insts[name]
        cell = cells[master]
        twin = SCAN_TWIN.get(master)
        if twin is None:
            raise SystemExit(f"eco_patch: {master} has no scan version here")
        q_net = pins["Q"][0]
        # A start net of the same name is another signal
        target = q_net if q_net not in start.driver and q_net not in start.loads else fresh("net")
        made[q_net] = target
        new_nets.append(target)
    for name in added_registers:
        master, pins = new.insts[name]
        cell = cells[master]
        clock_pin = sorted(cell.clock)[0]
        # Registers on the same clock in both netlists, and scan registers
        same_clock = [other for other, (m, p) in new.insts.items()
                      if other in start.insts and cells[m].sequential
                      and p.get(clock_pin, [None])[0] == pins[clock_pin][0]]
        scan_registers = [other for other, (m, p) in start.insts.items() if "SCE" in p]
        connections = {}
        for pin, nets in pins.items():
            way = cell.direction.get(pin)
            if pin == clock_pin:
                leaf = pick(peer_nets("CLK", same_clock))
                if leaf is None:
                    raise SystemExit(f"eco_patch: no clock leaf of {name}'s clock has room")
                connections[pin] = take(leaf)
            elif way == "input":
                connections[pin] = realize(nets[0])
            elif way == "output":
                connections[pin] = made.get(nets[0], nets[0])
        connections["SCD"] = take(previous) if previous in start.driver else previous
        enable = pick(peer_nets("SCE", scan_registers))
        if enable is None:
            raise SystemExit("eco_patch: no scan enable net has room")
        connections["SCE"] = take(enable)
        previous = connections["Q"]
        new_cells.append((name, SCAN_TWIN[master], connections))
    for name, pin in changed:
        master, pins = new.insts[name]
        net = pins[pin.split("[")[0]]
        if "[" in pin:
            bit = int(pin.split("[")[1].rstrip("]"))
            net = net[len(net) - 1 - bit]
        else:
            net = net[0]
        edits.append(("connect", name, pin, realize(net)))
    for load, pin in chain.get("scan_out", []):
        edits.append(("connect", load, pin, previous))
    for name in bypassed:
        source = scan_source(name)
        for load, pin in start.loads[start.insts[name][1]["Q"][0]]:
            if pin == "SCD" and load not in removed_set:
                edits.append(("connect", load, pin, previous if source is None else take(source)))
                report.append(f"chain closed over {name}: {load}/{pin}")

    # No start net that the patch loads may exceed the fanout limit
    over = [(net, fanout(net)) for net in added_loads if net in start.driver and fanout(net) > args.max_fanout]
    if over:
        raise SystemExit(f"eco_patch: nets over the fanout limit of {args.max_fanout}: {over}")

    # Remove, then sweep what drives nothing
    loads = defaultdict(set)
    for net, items in start.loads.items():
        for name, pin in items:
            loads[net].add((name, pin))
    for kind, name, pin, net in edits:
        old_net = start.insts[name][1][pin.split("[")[0]][0]
        loads[old_net].discard((name, pin))
    for name, master, connections in new_cells:
        cell = cells[master]
        for pin, net in connections.items():
            if cell.direction.get(pin) == "input" and net in start.driver:
                loads[net].add((name, pin))
    for load, pin in chain.get("scan_out", []):
        loads[start.insts[chain["old"]][1]["Q"][0]].discard((load, pin))
    gone = set(removed)
    queue = []
    for name in removed:
        master, pins = start.insts[name]
        for pin, nets in pins.items():
            if cells[master].direction.get(pin) == "input":
                for net in nets:
                    loads[net].discard((name, pin))
                    queue.append(net)
    for kind, name, pin, net in edits:
        queue.append(start.insts[name][1][pin.split("[")[0]][0])
    while queue:
        net = queue.pop()
        driver = start.driver.get(net)
        if driver is None or driver[0] in gone:
            continue
        name = driver[0]
        master, pins = start.insts[name]
        cell = cells[master]
        if cell.sequential or not cell.function:
            continue
        outputs = [pins[p][0] for p in cell.outputs() if p in pins]
        if any(net in start.port_bits for net in outputs):
            continue
        if any(load[0] not in gone for net in outputs for load in loads[net]):
            continue
        gone.add(name)
        for pin, nets in pins.items():
            if cell.direction.get(pin) == "input":
                for net in nets:
                    loads[net].discard((name, pin))
                    queue.append(net)
    # Pins of swept cells need no new net
    edits = [edit for edit in edits if edit[1] not in gone]

    # A removed register's output still read elsewhere is an error
    for name in removed:
        master, pins = start.insts[name]
        for pin in cells[master].outputs():
            if pin in pins:
                left = [load for load in loads[pins[pin][0]] if load[0] not in gone]
                if left:
                    raise SystemExit(f"eco_patch: {name}/{pin} still drives {left[:4]}")

    # A planted fault: the first added gate takes another function
    if args.fault == "wrong_gate":
        for item in new_cells:
            if item[1] == "sg13g2_nand2_1":
                new_cells[new_cells.index(item)] = (item[0], "sg13g2_nor2_1", item[2])
                break

    report.append(f"nets taken from the start: {len(reused)}")
    report += [f"  net {net} is {start_net} ({how})" for net, start_net, how in reused]
    report.append(f"cells added: {len(new_cells)}")
    for name, master, connections in new_cells:
        pins = " ".join(f"{p}={n}" for p, n in sorted(connections.items()))
        report.append(f"  cell {name} {master} {pins}")
    report.append(f"cells removed: {len(gone)}")
    report += [f"  cell {name} {start.insts[name][0]}" for name in sorted(gone)]
    report.append(f"pins reconnected: {len(edits)}")
    report += [f"  pin {name}/{pin} to {net}" for _, name, pin, net in edits]

    # Check: the patched start netlist against the new one, at every point
    patched_driver = dict(start.driver)
    patched_insts = {name: [m, {p: list(n) for p, n in pins.items()}] for name, (m, pins) in start.insts.items()
                     if name not in gone}
    for name, master, connections in new_cells:
        patched_insts[name] = [master, {p: [n] for p, n in connections.items()}]
    for kind, name, pin, net in edits:
        patched_insts[name][1][pin] = [net]
    check = Netlist.__new__(Netlist)
    check.path = "patched"
    check.insts = patched_insts
    check.port_bits = start.port_bits
    check.connect(cells)
    # Other patterns than those that chose the patch
    sim_check = Simulator(check, cells, held, "check:")
    sim_new = Simulator(new, cells, held, "check:")
    unequal = []
    for name in sorted(set(new_points)):
        master_new, pins_new = new.insts[name]
        if name not in check.insts:
            unequal.append(f"{name} missing")
            continue
        master_check, pins_check = check.insts[name]
        values_new = sim_new.inputs_of(name, master_new, pins_new)
        values_check = sim_check.inputs_of(name, master_check, pins_check)
        for pin, value in values_new.items():
            if pin in SCAN_PINS:
                continue
            if values_check.get(pin) != value:
                unequal.append(f"{name}/{pin}")
    report.append(f"points unequal after the patch: {len(unequal)}")
    report += [f"  unequal {item}" for item in unequal[:50]]

    with open(args.report, "w") as handle:
        handle.write("# written by flow/scripts/eco_patch.py\n")
        handle.write("\n".join(report) + "\n")
    if unequal:
        print("\n".join(report))
        raise SystemExit(f"FAIL eco_patch: {len(unequal)} points differ from the new netlist after the patch")

    # Tcl
    lines = ["# Functional ECO patch, written by flow/scripts/eco_patch.py",
             f"# from {args.start} and {args.new}",
             "set eco_block [ord::get_db_block]",
             "set eco_db [ord::get_db]",
             "# The database keeps a bracket inside a name escaped",
             "proc eco_escaped {name} {",
             "  return [string map {[ \\\\[ ] \\\\]} $name]",
             "}",
             "proc eco_inst {name} {",
             "  set inst [$::eco_block findInst $name]",
             "  if {$inst eq \"NULL\"} { set inst [$::eco_block findInst [eco_escaped $name]] }",
             "  if {$inst eq \"NULL\"} { error \"ECO: no instance $name\" }",
             "  return $inst",
             "}",
             "proc eco_net {name} {",
             "  set net [$::eco_block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [$::eco_block findNet [eco_escaped $name]] }",
             "  if {$net eq \"NULL\"} { error \"ECO: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_new_net {name} {",
             "  if {[$::eco_block findNet $name] ne \"NULL\"} { error \"ECO: net $name exists\" }",
             "  odb::dbNet_create $::eco_block $name",
             "}",
             "proc eco_connect {inst_name pin net_name} {",
             "  set iterm [[eco_inst $inst_name] findITerm $pin]",
             "  if {$iterm eq \"NULL\"} { error \"ECO: no pin $inst_name/$pin\" }",
             "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
             "  $iterm connect [eco_net $net_name]",
             "  lappend ::eco_touched_nets [[eco_net $net_name] getName]",
             "}",
             "set ::eco_new_cells {}",
             "set ::eco_touched_nets {}",
             "set ::eco_removed_cells {}",
             "set ::eco_removed_nets {}"]
    for name in sorted(gone):
        lines.append(f"set inst [eco_inst {{{name}}}]")
        lines.append("foreach iterm [$inst getITerms] { set net [$iterm getNet]; "
                     "if {$net ne \"NULL\" && [$net getSigType] eq \"SIGNAL\"} "
                     "{ lappend ::eco_touched_nets [$net getName] } }")
        lines.append(f"lappend ::eco_removed_cells {{{name}}}")
        lines.append("odb::dbInst_destroy $inst")
    for net in new_nets:
        lines.append(f"eco_new_net {{{net}}}")
    for name, master, connections in new_cells:
        lines.append(f"set master [$eco_db findMaster {master}]")
        lines.append(f"if {{$master eq \"NULL\"}} {{ error \"ECO: no master {master}\" }}")
        lines.append(f"odb::dbInst_create $eco_block $master {{{name}}}")
        lines.append(f"lappend ::eco_new_cells {{{name}}}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for _, name, pin, net in edits:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    lines += ["# Nets left without pins lose their wires and go",
              "foreach name [lsort -unique $::eco_touched_nets] {",
              "  set net [$eco_block findNet $name]",
              "  if {$net eq \"NULL\"} continue",
              "  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {",
              "    lappend ::eco_removed_nets $name",
              "    odb::dbNet_destroy $net",
              "  }",
              "}"]
    if args.chains:
        write_chains(args.chains, args.chains_out, chain, added_registers, bypassed)
    registers = sorted(set(added_registers) | {name for name, _ in changed})
    lines.append("set ::eco_changed_registers {" + " ".join("{" + n + "}" for n in registers) + "}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.registers, "w") as handle:
        handle.write("\n".join(registers) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
