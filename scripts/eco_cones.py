import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

# LIBERTY
# Direction of every pin, the function of each combinational output, and which cells hold state. A cell
# with state, a macro and a port end a cone.


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = group.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": False, "buses": set()})
                elif kind in ("pin", "bus") and cell is not None and stack.count("bus") + stack.count("pin") == 1:
                    pin = name
                    cell["pins"].setdefault(pin, "input")
                    if kind == "bus":
                        cell["buses"].add(pin)
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["state"] = True
            else:
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.groups()
                    if key == "clock_gating_integrated_cell":
                        cell["state"] = True
                    elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                        if key == "direction":
                            cell["pins"][pin] = value.strip()
                        elif key == "function":
                            cell["functions"][pin] = value.strip()
            opened = line.count("{") - (1 if match else 0)
            stack.extend(["other"] * max(0, opened))
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


# NETLIST
# A flat structural netlist as synthesis writes it: ports, wires and cell instances with named pins.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}       # name: (direction, [bit names])
        self.ranges = {}      # name: (msb, lsb) of buses
        self.instances = {}   # name: (master, {pin: net bit})
        self.parse(tokens_of(read_text(path)))
        self.index()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if token == ")":
            return [], position
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"'{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
        name = plain(token)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return self.bits(name), position

    def parse(self, tokens):
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("module",):
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(plain(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if width is not None:
                        self.ranges[name] = width
                    if token != "wire":
                        self.ports[name] = (token, self.bits(name))
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                sys.exit(f"eco_cones: {self.path} has an assign statement, which this reader does not take")
            else:
                master = token
                name = plain(tokens[position + 1])
                position += 2
                if tokens[position] != "(":
                    sys.exit(f"eco_cones: {self.path}: cannot read the instance {name} of {master}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    bits, position = self.expression(tokens, position + 3)
                    position += 1
                    if master in self.cells and pin in self.cells[master]["buses"]:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                    elif bits:
                        sys.exit(f"eco_cones: {self.path}: {name}/{pin} has {len(bits)} bits")
                position += 2
                self.instances[name] = (master, pins)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            sys.exit(f"eco_cones: {self.path}: no Liberty cell {master}")
        base = pin.split("[")[0]
        if base not in cell["pins"]:
            sys.exit(f"eco_cones: {self.path}: {master} has no pin {pin}")
        return cell["pins"][base]

    def is_leaf_cell(self, master):
        cell = self.cells[master]
        return cell["state"] or not cell["functions"] or bool(cell["buses"])

    def index(self):
        self.driver = {}
        for name, (direction, bits) in self.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {self.path}: {net} has several drivers")
                    self.driver[net] = ("cell", name, pin)

    # What a net is named by in the other netlist and in the layout: a port, a pin of a register or
    # macro, a constant, or else the gate that drives it.
    def leaf(self, net):
        if net.startswith("'"):
            return ("const", net[1:])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return source
        _, name, pin = source
        if self.is_leaf_cell(self.instances[name][0]):
            return ("pin", name, pin)
        return None

    # Every input pin of a register, latch, clock gate or macro, and every output port.
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    points[("pin", name, pin)] = net
        for name, (direction, bits) in self.ports.items():
            if direction == "output":
                for bit in bits:
                    points[("port", bit)] = bit
        return points


# CONE SIGNATURES
# Structure: a hash of each net over the gates behind it, with leaves by name. Function: random words on
# the leaves, seeded by the leaf's name so that both netlists get the same, pushed through the gates'
# Liberty functions. Words that are mostly 0 or mostly 1 (the AND or OR of several draws) meet conditions
# that a plain draw rarely meets.
PATTERN_BITS = 1024
DRAWS = (1, 3, -3, 6, -6)


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return text


class Evaluator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.cells[master]["functions"][pin]
            if text in ("0", "1"):
                constant = int(text)
                self.compiled[key] = lambda v, mask, constant=constant: mask if constant else 0
            else:
                code = compile(python_function(text), f"{master}/{pin}", "eval")
                self.compiled[key] = lambda v, mask, code=code: eval(code) & mask
        return self.compiled[key]

    def values(self, nets, leaf_value, mask):
        value = {}
        netlist = self.netlist
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                leaf = netlist.leaf(net)
                if leaf is not None:
                    value[net] = leaf_value(leaf)
                    stack.pop()
                    continue
                _, name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                inputs = {p: n for p, n in pins.items() if netlist.direction(master, p) == "input"}
                missing = [n for n in inputs.values() if n not in value]
                if missing:
                    stack.extend(missing)
                    continue
                words = {p: value[n] for p, n in inputs.items()}
                value[net] = self.function(master, pin)(words, mask)
                stack.pop()
        return value

    def structure(self, nets):
        digest = {}
        netlist = self.netlist
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in digest:
                    stack.pop()
                    continue
                leaf = netlist.leaf(net)
                if leaf is not None:
                    digest[net] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                    stack.pop()
                    continue
                _, name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                inputs = sorted((p, n) for p, n in pins.items() if netlist.direction(master, p) == "input")
                missing = [n for _, n in inputs if n not in digest]
                if missing:
                    stack.extend(missing)
                    continue
                text = master + "/" + pin + "(" + ",".join(f"{p}={digest[n]}" for p, n in inputs) + ")"
                digest[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return digest


def leaf_words(draws, round_index):
    mask = (1 << PATTERN_BITS) - 1

    def value(leaf):
        if leaf[0] == "const":
            return mask if leaf[1] == "1" else 0
        seed = hashlib.sha256(f"{round_index} {draws} {leaf!r}".encode()).digest()
        generator = random.Random(seed)
        word = generator.getrandbits(PATTERN_BITS)
        for _ in range(abs(draws) - 1):
            if draws > 0:
                word &= generator.getrandbits(PATTERN_BITS)
            else:
                word |= generator.getrandbits(PATTERN_BITS)
        return word
    return value, mask


# CONE OF A CHANGED ENDPOINT
# The gates between an endpoint and its leaves, in the new netlist, from the leaves up.
def cone(netlist, start):
    gates = []
    seen = set()
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if netlist.leaf(net) is not None:
            continue
        _, name, _ = netlist.driver[net]
        if expanded:
            if name not in seen:
                seen.add(name)
                gates.append(name)
            continue
        if name in seen:
            continue
        stack.append((net, True))
        master, pins = netlist.instances[name]
        for pin in sorted(pins, reverse=True):
            if netlist.direction(master, pin) == "input":
                stack.append((pins[pin], False))
    return gates


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(leaf, names):
    kind = leaf[0]
    if kind == "pin":
        return "{pin " + tcl_word(leaf[1]) + " " + tcl_word(leaf[2]) + "}"
    if kind == "port":
        return "{port " + tcl_word(leaf[1]) + "}"
    if kind == "new":
        return "{net " + tcl_word(names[leaf[1]]) + "}"
    sys.exit(f"eco_cones: a cone ends on {leaf}, which the layout cannot connect")


def main():
    parser = argparse.ArgumentParser(description="find the registers whose logic the ECO changes and write their cones")
    parser.add_argument("--old", required=True, help="netlist of the signed-off synthesis")
    parser.add_argument("--new", required=True, help="netlist of the ECO's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="cones for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    lines = [f"old netlist {args.old}: {len(old.instances)} cells", f"new netlist {args.new}: {len(new.instances)} cells"]

    # ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    common = sorted(set(old_points) & set(new_points))
    lines.append(f"endpoints: {len(common)} in both, {len(added)} new, {len(removed)} gone")
    if added or removed:
        for point in added:
            lines.append(f"  new endpoint {point}")
        for point in removed:
            lines.append(f"  gone endpoint {point}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit("eco_cones: the ECO adds or removes registers, macros or ports, which this script does not stitch; "
                 f"see {args.report}")

    # STRUCTURE
    old_evaluator = Evaluator(old)
    new_evaluator = Evaluator(new)
    old_digest = old_evaluator.structure([old_points[p] for p in common])
    new_digest = new_evaluator.structure([new_points[p] for p in common])
    different = [p for p in common if old_digest[old_points[p]] != new_digest[new_points[p]]]
    lines.append(f"structure: {len(common) - len(different)} endpoints with the same cone, {len(different)} with another")

    # FUNCTION
    changed = set()
    for round_index, draws in enumerate(DRAWS):
        value, mask = leaf_words(draws, round_index)
        old_values = old_evaluator.values([old_points[p] for p in different], value, mask)
        new_values = new_evaluator.values([new_points[p] for p in different], value, mask)
        for point in different:
            if old_values[old_points[point]] != new_values[new_points[point]]:
                changed.add(point)
    changed = sorted(changed)
    lines.append(f"function: {len(changed)} endpoints differ in {len(DRAWS)} x {PATTERN_BITS} patterns, "
                 f"{len(different) - len(changed)} other cones agree on every pattern")
    if not changed:
        Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit(f"eco_cones: no endpoint changes its function; see {args.report}")
    for point in changed:
        if point[0] != "pin":
            sys.exit(f"eco_cones: the output port {point[1]} changes, which this script does not rewire")

    # CONES
    # One copy of each gate, shared where cones of several endpoints meet.
    gates = []
    for point in changed:
        for gate in cone(new, new_points[point]):
            if gate not in gates:
                gates.append(gate)
    names = {}
    for index, gate in enumerate(gates):
        master, pins = new.instances[gate]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                names[net] = f"{args.prefix}net_{len(names)}"

    def reference(net):
        leaf = new.leaf(net)
        return tcl_reference(("new", net) if leaf is None else leaf, names)

    out = ["set eco_cells {"]
    for index, gate in enumerate(gates):
        master, pins = new.instances[gate]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        out.append(f"    {{{args.prefix}cell_{index} {master} {{{connections}}} {tcl_word(gate)}}}")
    out.append("}")
    out.append("set eco_endpoints {")
    for point in changed:
        out.append(f"    {{{tcl_word(point[1])} {point[2]} {reference(new_points[point])}}}")
    out.append("}")
    Path(args.tcl).write_text("\n".join(out) + "\n")

    lines.append(f"cones copied: {len(gates)} gates, {len(names)} nets")
    for point in changed:
        gate_count = len(cone(new, new_points[point]))
        old_count = len(cone(old, old_points[point]))
        lines.append(f"  {point[1]}/{point[2]}: {gate_count} gates in the new cone, {old_count} in the old")
    leaves = sorted({new.leaf(net) for gate in gates for net in new.instances[gate][1].values()} - {None},
                    key=repr)
    lines.append(f"leaves: {len(leaves)}")
    for leaf in leaves:
        lines.append("  " + " ".join(leaf))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
