#!/usr/bin/env python3
"""Functional patch of a routed level, from its synthesized netlist and the synthesis of the patched RTL."""

import argparse
import fnmatch
import hashlib
import math
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from eco_prove import Prover

# random words for each leaf: a uniform part and parts biased towards 0 and 1,
# so that wide AND and OR terms are exercised too
UNIFORM_BITS = 4096
BIASED_BITS = 1024
BIASES = [(3, "and"), (3, "or"), (5, "and"), (5, "or")]
WIDTH = UNIFORM_BITS + BIASED_BITS * len(BIASES)
MASK = (1 << WIDTH) - 1
SCAN_MASTER = "sg13g2_sdfrbp_1"
OUTPUT_BUFFER = "sg13g2_buf_1"
# A repeater costs about as much delay as this much wire from a small gate, when the
# patch picks among equal routed nets.
REPEATER_UM = 100
# a new register takes a leaf of the clock tree within this reach, else a new leaf
LEAF_REACH_UM = 60
# routed nets of a new net's signature that are tried one by one when the sweep left them apart
PROOF_TRIES = 8


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = []
        self.sequential = False
        self.area = 0.0

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def is_leaf_output(self, pin):
        return self.sequential or self.functions.get(pin) is None


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        term = atom()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def atom():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    code = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return code, sorted(set(re.findall(r"v\['([^']+)'\]", code)))


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    bus = None
    group = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for line in Path(path).read_text(errors="replace").splitlines():
        found = group.match(line)
        if found:
            kind, name = found[1], found[2].replace('"', "").strip()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind == "bus" and cell:
                bus = name
            elif kind == "pin" and cell:
                pin = name
            elif kind in ("ff", "latch") and cell:
                cell.sequential = True
                cell.state = [part.strip() for part in name.split(",")]
            elif kind == "statetable" and cell:
                cell.sequential = True
            line = line[found.end():]
        else:
            found = attribute.match(line)
            if found and cell and stack:
                key, value = found[1], found[2].strip()
                where = stack[-1]
                target = pin if where == "pin" else bus if where == "bus" else None
                if key == "direction" and target:
                    cell.directions[target] = value
                elif key == "function" and where == "pin":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true" and where == "pin":
                    cell.clock_pins.add(pin)
                elif key == "clock_gating_integrated_cell" and where == "cell":
                    cell.sequential = True
                elif key == "area" and where == "cell":
                    cell.area = float(value)
        for _ in range(line.count("}")):
            if not stack:
                break
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            elif kind == "bus":
                bus = None
    return cells


def prepare_cells(cells):
    for cell in cells.values():
        compiled = {}
        for pin, text in cell.functions.items():
            if cell.sequential or cell.direction(pin) != "output":
                continue
            code, inputs = compile_function(text)
            compiled[pin] = (eval(f"lambda v, M: {code}"), inputs, code)
        cell.compiled = compiled


# gate-level Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.vectors = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return [f"<{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]


def read_verilog(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, number, other in TOKEN.findall(text):
        tokens.append(("id", escaped) if escaped else ("id", name) if name else ("num", number) if number else ("op", other))
    netlist = Netlist(Path(path).name)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected and token[1] != expected:
            raise SystemExit(f"{path}: '{expected}' expected, '{token[1]}' found")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits():
        kind, value = take()
        if value == "{":
            found = []
            while True:
                found += bits()
                if take()[1] == "}":
                    return found
        if kind == "num":
            return constant_bits(value) if "'" in value else [f"<{value}>"]
        if peek() == "[":
            take()
            high = int(take()[1])
            if peek() == ":":
                take()
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        if value in netlist.vectors:
            high, low = netlist.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while position < len(tokens):
        kind, word = take()
        if word == "module":
            take()
            while take()[1] != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take()
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                span = (high, low)
            while True:
                name = take()[1]
                if span:
                    netlist.vectors[name] = span
                    step = -1 if span[0] >= span[1] else 1
                    names = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                else:
                    names = [name]
                if word == "input":
                    netlist.inputs += names
                elif word == "output":
                    netlist.outputs += names
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = bits()
            take("=")
            right = bits()
            take(";")
            for target, source in zip(left, right):
                netlist.instances[f"<assign {target}>"] = ("<buffer>", {"A": source, "X": target})
        elif word == "endmodule":
            pass
        elif kind == "id":
            master = word
            name = take()[1]
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                connected = [] if peek() == ")" else bits()
                take(")")
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - index}]"] = net
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.instances[name] = (master, pins)
        else:
            raise SystemExit(f"{path}: cannot read '{word}'")

    for name, (master, pins) in netlist.instances.items():
        if master == "<buffer>":
            netlist.drivers[pins["X"]] = (name, "X")
            netlist.loads[pins["A"]].append((name, "A"))
            continue
        cell = cells.get(master)
        if cell is None:
            if pins:
                raise SystemExit(f"{path}: no Liberty view of {master} ({name})")
            continue
        for pin, net in pins.items():
            direction = cell.direction(pin)
            if direction == "output":
                if net in netlist.drivers:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            elif direction == "input":
                netlist.loads[net].append((name, pin))
            elif direction is None:
                raise SystemExit(f"{path}: {master} has no pin {pin}")
    for port in netlist.inputs:
        netlist.drivers.setdefault(port, ("<port>", port))
    for port in netlist.outputs:
        netlist.port_loads[port].append(port)
    return netlist


# simulation

def leaf_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    draw = random.Random(seed)
    word = draw.getrandbits(UNIFORM_BITS)
    shift = UNIFORM_BITS
    for count, join in BIASES:
        part = draw.getrandbits(BIASED_BITS)
        for _ in range(count - 1):
            other = draw.getrandbits(BIASED_BITS)
            part = part & other if join == "and" else part | other
        word |= part << shift
        shift += BIASED_BITS
    return word


def leaf_name(netlist, cells, driver):
    """Name of the leaf that drives a net, and whether the net is its complement, else None."""
    name, pin = driver
    if name == "<port>":
        return f"port {pin}", False
    master, _ = netlist.instances[name]
    if master == "<buffer>":
        return None
    cell = cells[master]
    if not cell.is_leaf_output(pin):
        return None
    function = cell.functions.get(pin, "").strip()
    if cell.sequential and len(cell.state) == 2 and function in cell.state:
        return f"{name}/{cell.state[0]}", function == cell.state[1]
    return f"{name}/{pin}", False


class Simulation:
    """Random words on every net; leaves of the same name draw the same words in every netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.mask = MASK
        self.values = {}

    def leaf_value(self, name):
        return leaf_word(name)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("<"):
                self.values[current] = self.mask if current == "<1>" else 0
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            leaf = leaf_name(self.netlist, self.cells, driver)
            if leaf:
                word = self.leaf_value(leaf[0])
                self.values[current] = (self.mask ^ word) if leaf[1] else word
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if master == "<buffer>":
                inputs = {"A": pins["A"]}
                function = (lambda v, M: v["A"]), ["A"]
            else:
                function = self.cells[master].compiled[pin][:2]
                inputs = {input_pin: pins.get(input_pin, "<0>") for input_pin in function[1]}
            waiting = [each for each in inputs.values() if each not in self.values]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 200000:
                    raise SystemExit(f"{self.netlist.name}: a loop through {current}")
                continue
            self.values[current] = function[0]({pin: self.values[each] for pin, each in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]


def compare_points(netlist, cells):
    """Pins whose functions the comparison judges: inputs of registers, latches,
    clock gates and macros, and output ports. {point: net}"""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or master == "<buffer>":
            continue
        if not (cell.sequential or any(cell.is_leaf_output(pin) for pin in pins if cell.direction(pin) == "output")):
            continue
        for pin, net in pins.items():
            if cell.direction(pin) == "input":
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[f"port {port}"] = port
    return points


# placement of the routed level

def read_def_places(path):
    places = {}
    pins = {}
    section = None
    units = 1000
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if placed:
                (places if section == "components" else pins)[name] = (int(placed[1]), int(placed[2]))
    return places, pins, units


# the patch

class Patch:
    def __init__(self, args):
        self.args = args
        self.cells = {}
        for path in args.lib:
            read_liberty(path, self.cells)
        prepare_cells(self.cells)
        self.old = read_verilog(args.old, self.cells)
        self.new = read_verilog(args.new, self.cells)
        self.routed = read_verilog(args.routed, self.cells)
        self.pair_registers()
        self.places, self.port_places, self.units = read_def_places(args.routed_def)
        self.old_sim = Simulation(self.old, self.cells)
        self.new_sim = Simulation(self.new, self.cells)
        self.routed_sim = Simulation(self.routed, self.cells)
        self.prover = Prover(self.cells, MASK, leaf_name)
        self.old_lits = self.prover.add("old", self.old, self.old_sim)
        self.new_lits = self.prover.add("new", self.new, self.new_sim)
        self.routed_lits = self.prover.add("routed", self.routed, self.routed_sim)
        self.max_fanout = args.max_fanout
        self.added = {}
        self.new_nets = {}
        self.resolved = {}
        self.positions = {}
        self.fixed = {}
        self.roots = {}
        self.extra_cells = []
        self.clock_leaves = []
        self.extra_loads = Counter()
        self.moved = []

    # functions of the three netlists

    def pair_registers(self):
        """A register of the new netlist that only changed its synthesis suffix
        takes the name that it has in the routed netlist, and keeps its instance."""
        old_names = {name for name, (master, _) in self.old.instances.items()
                     if master in self.cells and self.cells[master].sequential}
        new_names = {name for name, (master, _) in self.new.instances.items()
                     if master in self.cells and self.cells[master].sequential}
        base = lambda name: name.split("$", 1)[0]
        old_bases = defaultdict(list)
        for name in old_names - new_names:
            old_bases[base(name)].append(name)
        new_bases = Counter(base(name) for name in new_names - old_names)
        self.renamed = {}
        for name in sorted(new_names - old_names):
            match = old_bases.get(base(name), [])
            if len(match) == 1 and new_bases[base(name)] == 1:
                self.renamed[name] = match[0]
        if not self.renamed:
            return
        instances = {}
        for name, entry in self.new.instances.items():
            instances[self.renamed.get(name, name)] = entry
        self.new.instances = instances
        for net, (name, pin) in list(self.new.drivers.items()):
            self.new.drivers[net] = (self.renamed.get(name, name), pin)
        for net, loads in self.new.loads.items():
            self.new.loads[net] = [(self.renamed.get(name, name), pin) for name, pin in loads]

    def compare(self):
        old_points = compare_points(self.old, self.cells)
        new_points = compare_points(self.new, self.cells)
        old_names = {point.rsplit("/", 1)[0] for point in old_points if not point.startswith("port ")}
        new_names = {point.rsplit("/", 1)[0] for point in new_points if not point.startswith("port ")}
        self.added_instances = sorted(new_names - old_names)
        self.removed_instances = sorted(old_names - new_names)
        self.changed = []
        for point, net in sorted(new_points.items()):
            owner = point.rsplit("/", 1)[0]
            if point.startswith("port "):
                if point not in old_points:
                    raise SystemExit(f"new output port {point[5:]}: ports are frozen")
                if not self.prover.same(self.old_lits.get(old_points[point]), self.new_lits.get(net)):
                    self.changed.append(point)
                continue
            if owner in self.added_instances:
                self.changed.append(point)
                continue
            old_point = point
            if old_point not in old_points or not self.prover.same(self.old_lits.get(old_points[old_point]),
                                                                   self.new_lits.get(net)):
                self.changed.append(point)
        for owner in self.added_instances:
            master = self.new.instances[owner][0]
            if not self.cells[master].sequential:
                raise SystemExit(f"new macro or partition {owner}: only registers may be added")
        self.changed_owners = sorted({point.rsplit("/", 1)[0] for point in self.changed if not point.startswith("port ")})
        for owner in self.removed_instances:
            if not self.cells[self.old.instances[owner][0]].sequential:
                raise SystemExit(f"macro or partition {owner} is gone: only registers may be removed")

    def index_routed(self):
        """Routed nets by their literal, the clock literals, and each net's loads."""
        self.by_literal = defaultdict(list)
        self.routed_fanout = Counter()
        for net, loads in self.routed.loads.items():
            self.routed_fanout[net] += len(loads)
        for port in self.routed.outputs:
            self.routed_fanout[port] += 1
        self.clock_literals = set()
        self.pin_nets = defaultdict(lambda: defaultdict(list))
        for name, (master, pins) in self.routed.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell.sequential:
                continue
            for pin, net in pins.items():
                if cell.direction(pin) != "input":
                    continue
                literal = self.routed_lits.get(net, 0)
                if pin in cell.clock_pins:
                    self.clock_literals.add(literal)
                # a new register takes its clock and reset beside other registers, not off
                # the leaf of a clock gate, which a weak buffer drives alone
                if "GCLK" not in pins:
                    self.pin_nets[pin][literal].append((name, net))
        for net, driver in self.routed.drivers.items():
            if driver[0] != "<port>" and self.routed.instances[driver[0]][0] == "<buffer>":
                continue
            self.by_literal[self.routed_lits[net]].append(net)
        self.by_signature_literals = defaultdict(list)
        for literal in self.by_literal:
            if literal >= 2 and literal not in self.clock_literals:
                self.by_signature_literals[self.prover.signature(literal)].append(literal)

    # places

    def place_of_routed_driver(self, net):
        driver = self.routed.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "<port>":
            return self.port_places.get(driver[1])
        return self.places.get(driver[0])

    def distance(self, first, second):
        if first is None or second is None:
            return 0
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def nearest(self, candidates, place, place_of, fanout_of, depth_of=lambda each: 0):
        """The candidate nearest to place, among those below the fanout limit if any is; each
        repeater between a candidate and its logic counts as REPEATER_UM of distance."""
        below = [each for each in candidates if fanout_of(each) < self.max_fanout]
        pool = below or candidates
        step = REPEATER_UM * self.units
        return min(pool, key=lambda each: (self.distance(place_of(each), place) + step * depth_of(each), str(each)))

    def repeater_depth(self, net):
        """Buffers and inverters between a routed net and the gate, port or register that makes it."""
        depth = 0
        while True:
            driver = self.routed.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                return depth
            master, pins = self.routed.instances[driver[0]]
            if not re.match(r"sg13g2_(buf|inv|dlygate)_", master):
                return depth
            net = pins["A"]
            depth += 1

    # references to routed nets

    def routed_reference(self, net):
        driver = self.routed.drivers[net]
        if driver[0] == "<port>":
            return f"port:{driver[1]}"
        return f"pin:{driver[0]}/{driver[1]}"

    def equal_routed_nets(self, new_net, clocks=False):
        """Routed nets proved equal to a net of the new netlist."""
        literal = self.new_lits[new_net]
        if literal < 2 or (literal in self.clock_literals and not clocks):
            return []
        found = [net for net in self.by_literal.get(literal, []) if not net.startswith("<")]
        if not found:
            # nets that the sweep left apart, tried one by one
            signature = self.prover.signature(literal)
            for other in self.by_signature_literals.get(signature, [])[:PROOF_TRIES]:
                if self.prover.prove(literal, other):
                    found += [net for net in self.by_literal[other] if not net.startswith("<")]
        return found

    # cones of the new netlist

    def new_net_name(self, net):
        if net not in self.new_nets:
            plain = re.sub(r"[^A-Za-z0-9_.]", "_", net).strip("_")
            name = f"eco_{plain}"
            while name in self.new_nets.values() or name in self.routed.drivers:
                name += "_"
            self.new_nets[net] = name
        return self.new_nets[net]

    def cell_name(self, name):
        if name in self.added_instances:
            return name
        plain = re.sub(r"[^A-Za-z0-9_.]", "_", name).strip("_")
        candidate = f"eco_{plain}"
        while candidate in self.routed.instances:
            candidate += "_"
        return candidate

    def resolve(self, net):
        """What a pin of the patch connects to for a net of the new netlist:
        ('new', name), ('routed', [nets]) or ('tie', value)."""
        if net in self.resolved:
            return self.resolved[net]
        if net in ("<0>", "<1>"):
            result = ("tie", int(net[1]))
            self.resolved[net] = result
            return result
        driver = self.new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "<port>":
            result = ("routed", self.equal_routed_nets(net) or [driver[1]])
        elif self.new.instances[name][0] != "<buffer>" and self.cells[self.new.instances[name][0]].is_leaf_output(pin):
            if name in self.added_instances:
                result = ("new", self.new_net_name(net))
                self.resolved[net] = result
                self.add_instance(name)
            else:
                found = self.equal_routed_nets(net, clocks=True)
                if not found:
                    raise SystemExit(f"no routed net carries the output {name}/{pin}")
                result = ("routed", found)
        else:
            found = self.equal_routed_nets(net)
            master = self.new.instances[name][0]
            if found:
                result = ("routed", found)
            elif master != "<buffer>" and not self.cells[master].compiled[pin][1]:
                result = ("tie", self.new_lits[net])
            else:
                result = ("new", self.new_net_name(net))
                self.resolved[net] = result
                self.add_instance(name)
        self.resolved[net] = result
        return result

    def from_new_cell(self, net):
        """Whether a net of the new netlist comes from a register or clock gate that the patch adds."""
        driver = self.new.drivers.get(net)
        return driver is not None and driver[0] in self.added_instances

    def add_instance(self, name):
        if name in self.added:
            return
        master, pins = self.new.instances[name]
        if master == "<buffer>":
            master = "sg13g2_buf_1"
        cell = self.cells[master]
        entry = {"name": self.cell_name(name), "master": master, "pins": {}, "register": cell.sequential,
                 "source": name}
        self.added[name] = entry
        for pin, net in sorted(pins.items()):
            if cell.direction(pin) == "output":
                entry["pins"][pin] = ("new", self.new_net_name(net))
        for pin, net in sorted(pins.items()):
            if cell.direction(pin) == "input":
                if cell.sequential and pin in cell.clock_pins | {"RESET_B"} and not self.from_new_cell(net):
                    entry["pins"][pin] = ("like", pin, self.new_lits[net])
                else:
                    entry["pins"][pin] = self.resolve(net)

    def output_buffer(self, port):
        """The buffer that drives an output port and nothing else, if any."""
        driver = self.routed.drivers.get(port)
        if driver and driver[0] != "<port>" and not self.routed.loads.get(port):
            if re.match(r"sg13g2_buf_", self.routed.instances[driver[0]][0]):
                return driver[0]
        return None

    def build(self):
        # The buffer of a changed port takes the new function, so its output
        # is no net to reuse: the new logic would loop through it.
        for point in self.changed:
            if point.startswith("port ") and self.output_buffer(point[5:]):
                for nets in self.by_literal.values():
                    if point[5:] in nets:
                        nets.remove(point[5:])
        for point in self.changed:
            if point.startswith("port "):
                port = point[5:]
                buffer = self.output_buffer(port)
                if buffer:
                    self.moved.append(("pin", buffer, "A", self.resolve(port)))
                    continue
                # an output that the start tied gets a buffer at its pin, as the flow's ports have
                name = self.cell_name(f"output_{port}")
                net = self.new_net_name(f"{port}_output")
                self.added[name] = {"name": name, "master": OUTPUT_BUFFER, "register": False, "source": port,
                                    "pins": {"A": self.resolve(port), "X": ("new", net)}}
                self.fixed[name] = self.port_places[port]
                self.moved.append(("port", port, ("new", net)))
                continue
            owner, pin = point.rsplit("/", 1)
            if owner in self.added_instances:
                self.add_instance(owner)
                continue
            master = self.new.instances[owner][0]
            cell = self.cells[master]
            net = self.new.instances[owner][1][pin]
            routed_owner = owner
            if cell.sequential and pin in cell.clock_pins | {"RESET_B"} and not self.from_new_cell(net):
                self.moved.append(("pin", routed_owner, pin, ("like", pin, self.new_lits[net])))
            else:
                self.moved.append(("pin", routed_owner, pin, self.resolve(net)))

    # places of the new cells, then the choice among equal routed nets

    def plan(self):
        sinks = defaultdict(list)
        for entry in self.added.values():
            for pin, target in entry["pins"].items():
                if target[0] == "new" and self.cells[entry["master"]].direction(pin) == "input":
                    sinks[target[1]].append(entry["name"])
        driver_of = {}
        for entry in self.added.values():
            for pin, target in entry["pins"].items():
                if target[0] == "new" and self.cells[entry["master"]].direction(pin) == "output":
                    driver_of[target[1]] = entry["name"]
        sink_places = defaultdict(list)
        for move in self.moved:
            target = move[-1]
            if target[0] != "new":
                continue
            if move[0] == "port":
                place = self.port_places.get(move[1])
            else:
                place = self.places.get(move[1])
            if place:
                sink_places[target[1]].append(place)
        entries = {entry["name"]: entry for entry in self.added.values()}

        def routed_centre(nets):
            places = [self.place_of_routed_driver(net) for net in nets]
            places = [each for each in places if each]
            if not places:
                return None
            return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

        self.positions.update(self.fixed)
        for _ in range(6):
            for name, entry in entries.items():
                if name in self.fixed:
                    continue
                cell = self.cells[entry["master"]]
                found = []
                for pin, target in entry["pins"].items():
                    if cell.direction(pin) != "input":
                        continue
                    if target[0] == "new" and target[1] in driver_of and driver_of[target[1]] in self.positions:
                        found.append(self.positions[driver_of[target[1]]])
                    elif target[0] == "routed":
                        here = self.positions.get(name)
                        if here is None:
                            centre = routed_centre(target[1])
                        else:
                            centre = self.place_of_routed_driver(min(
                                target[1], key=lambda net: (self.distance(self.place_of_routed_driver(net), here), net)))
                        if centre:
                            found.append(centre)
                # Loads count as well as the fan-in: on the fan-in alone a cone strings out towards its inputs
                # and leaves a long wire into the register it feeds.
                for pin, target in entry["pins"].items():
                    if target[0] == "new" and cell.direction(pin) == "output":
                        found += sink_places.get(target[1], [])
                        found += [self.positions[each] for each in sinks.get(target[1], []) if each in self.positions]
                if found:
                    self.positions[name] = (round(sum(x for x, _ in found) / len(found)),
                                            round(sum(y for _, y in found) / len(found)))
        for name in entries:
            if name not in self.positions:
                raise SystemExit(f"no place for the new cell {name}")

    def choose(self, target, place):
        """A concrete net for a pin of the patch at place."""
        kind = target[0]
        if kind == "new":
            return f"new:{target[1]}"
        if kind == "tie":
            return target
        if kind == "like":
            _, pin, literal = target
            siblings = self.pin_nets[pin].get(literal, [])
            if not siblings:
                for other, pairs in self.pin_nets[pin].items():
                    if self.prover.same(literal, other):
                        siblings = pairs
                        break
            if not siblings:
                if pin == "RESET_B" and literal == 1:
                    return ("tie", 1)
                raise SystemExit(f"no routed register has a {pin} like the new one")
            load = lambda each: self.routed_fanout[each[1]] + self.extra_loads[each[1]]
            name, net = self.nearest(siblings, place, lambda each: self.places.get(each[0]), load)
            if pin == "CLK" and (load((name, net)) >= self.max_fanout
                                 or self.distance(self.places.get(name), place) > LEAF_REACH_UM * self.units):
                return self.clock_leaf(literal, siblings, place)
            self.extra_loads[net] += 1
            return self.routed_reference(net)
        # an input port keeps its buffer as its only load, as the sign-off asks of every port
        nets = [each for each in target[1] if self.routed.drivers.get(each, ("",))[0] != "<port>"] or target[1]
        net = self.nearest(nets, place, self.place_of_routed_driver,
                           lambda each: self.routed_fanout[each] + self.extra_loads[each], self.repeater_depth)
        self.extra_loads[net] += 1
        return self.routed_reference(net)

    def clock_leaf(self, literal, siblings, place):
        """A new leaf of the clock tree beside place, a copy of the nearest leaf buffer on
        the same parent net, where no leaf near by has room for another sink."""
        reach = LEAF_REACH_UM * self.units
        for leaf in self.clock_leaves:
            if leaf["literal"] == literal and leaf["loads"] < self.max_fanout and self.distance(leaf["place"], place) <= reach:
                leaf["loads"] += 1
                return f"new:{leaf['net']}"
        for name, net in sorted(siblings, key=lambda each: (self.distance(self.places.get(each[0]), place), each[0])):
            driver = self.routed.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            master, pins = self.routed.instances[driver[0]]
            parent = pins.get("A")
            if not re.match(r"sg13g2_buf_", master) or parent is None:
                continue
            if self.routed_fanout[parent] + self.extra_loads[parent] >= self.max_fanout:
                continue
            self.extra_loads[parent] += 1
            index = len(self.clock_leaves)
            leaf = {"name": f"eco_clock_leaf_{index}", "net": f"eco_clock_leaf_{index}_net", "literal": literal,
                    "loads": 1, "place": place}
            self.clock_leaves.append(leaf)
            self.extra_cells.append((leaf["name"], master, {"A": self.routed_reference(parent), "X": f"new:{leaf['net']}"},
                                     place))
            return f"new:{leaf['net']}"
        raise SystemExit("no leaf of the clock tree has room for a new register, nor any parent for a new leaf")

    # scan

    def chain_successor(self, flop):
        """The pin that the chain takes from a scan flop, through buffers and pairs of inverters:
        (net feeding it, instance, pin), or (net, None, port) at a scan output."""
        _, pins = self.routed.instances[flop]
        todo = [(pins["Q"], 0)]
        seen = set()
        found = []
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for name, pin in self.routed.loads.get(net, []):
                master, other = self.routed.instances[name]
                repeater = re.match(r"sg13g2_(buf|dlygate|inv)", master)
                if repeater:
                    flip = inverted ^ (repeater[1] == "inv")
                    todo += [(each, flip) for each_pin, each in other.items()
                             if self.cells[master].direction(each_pin) == "output"]
                elif inverted:
                    continue
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append((net, name, pin))
                elif name.endswith("_lockup") and pin == "D":
                    found.append((net, name, pin))
            if not inverted and net in self.routed.outputs and net.startswith("scan_out"):
                found.append((net, None, net))
        if len(found) != 1:
            raise SystemExit(f"scan flop {flop} leads to {len(found)} chain pins")
        return found[0]

    def chain_of(self, flop):
        """Index of the chain that holds a flop, by the scan_out port it reaches."""
        current = flop
        for _ in range(100000):
            net, name, pin = self.chain_successor(current)
            if name is None:
                return int(re.search(r"\[(\d+)\]", pin)[1])
            current = name
        raise SystemExit(f"the chain after {flop} does not end")

    def clock_root(self, netlist, net, literals):
        """Literal of the clock that reaches a net, back through repeaters and clock gates; a
        chain keeps to one such clock, as the flow's chains keep to one clock of the timer."""
        key = (id(netlist), net)
        if key in self.roots:
            return self.roots[key]
        path = []
        while True:
            path.append(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "<port>" or (id(netlist), net) in self.roots:
                break
            master, pins = netlist.instances[driver[0]]
            cell = self.cells.get(master)
            if master == "<buffer>" or re.match(r"sg13g2_(buf|clkbuf|dlygate)", master):
                net = pins["A"]
            elif cell is not None and cell.sequential and cell.clock_pins & pins.keys() and "GCLK" in pins:
                net = pins[next(iter(cell.clock_pins & pins.keys()))]
            else:
                break
        root = self.roots.get((id(netlist), net), literals.get(net))
        for each in path:
            self.roots[(id(netlist), each)] = root
        return root

    def stitch(self):
        """Each new register goes into the chain of its nearest scan flop of the same clock."""
        self.chain_changes = Counter()
        self.scan = []
        chain_of = {}
        after = {}
        for entry in self.added.values():
            if not entry["register"] or not entry["master"].startswith("sg13g2_dfrbp"):
                continue
            entry["scan_master"] = SCAN_MASTER
            name = entry["name"]
            place = self.positions[name]
            clock = self.clock_root(self.new, self.new.instances[entry["source"]][1]["CLK"], self.new_lits)
            flops = [flop for flop, (master, pins) in self.routed.instances.items() if master.startswith("sg13g2_sdf")
                     and self.prover.same(clock, self.clock_root(self.routed, pins["CLK"], self.routed_lits))]
            order = sorted(flops, key=lambda flop: (self.distance(self.places.get(flop), place), flop))
            for flop in order:
                net, successor, pin = self.chain_successor(flop)
                if successor is None:
                    continue
                break
            else:
                raise SystemExit(f"no scan flop of the clock of {name} to follow")
            if flop not in chain_of:
                chain_of[flop] = self.chain_of(flop)
            chain = chain_of[flop]
            self.chain_changes[chain] += 1
            self.scan.append((name, flop, net, successor, pin, chain))
            if flop in after:
                entry["pins"]["SCD"] = ("new", after[flop])
                self.moved = [move for move in self.moved if move[1:3] != (successor, pin)]
            else:
                entry["pins"]["SCD"] = ("routed", [net])
            after[flop] = entry["pins"]["Q"][1]
            entry["pins"]["SCE"] = ("like", "SCE", self.routed_lits[self.routed.instances[flop][1]["SCE"]])
            self.moved.append(("pin", successor, pin, ("new", entry["pins"]["Q"][1])))
        for owner in self.removed_instances:
            master, pins = self.routed.instances.get(owner, (None, {}))
            if master is None:
                raise SystemExit(f"removed register {owner} is not in the routed netlist")
            if not master.startswith("sg13g2_sdf"):
                continue
            net, successor, pin = self.chain_successor(owner)
            chain = self.chain_of(owner)
            if successor is None:
                raise SystemExit(f"removed register {owner} ends chain {chain}: choose its new end by hand")
            self.chain_changes[chain] -= 1
            self.moved.append(("pin", successor, pin, ("routed", [pins["SCD"]])))

    # dead cells of the routed netlist once the pins have moved

    def sweep(self):
        moved_pins = {(owner, pin) for kind, owner, pin, _ in self.concrete_moves if kind == "pin"}
        moved_ports = {owner for kind, owner, _, _ in self.concrete_moves if kind == "port"}
        used = set()
        for entry in self.added.values():
            used.update(entry["concrete"].values())
        used.update(target for _, _, _, target in self.concrete_moves)
        used.update(target for _, _, pins, _ in self.extra_cells for target in pins.values())
        loads = defaultdict(list)
        for net, items in self.routed.loads.items():
            loads[net] = [load for load in items if load not in moved_pins]
        lost = set(self.routed.instances[owner][1].get(pin) for owner, pin in moved_pins if owner in self.routed.instances)
        lost |= moved_ports
        gone = set()
        for name in self.removed_instances:
            gone.add(name)
            master, pins = self.routed.instances[name]
            lost.update(net for pin, net in pins.items() if self.cells[master].direction(pin) == "input")
        while lost:
            net = lost.pop()
            driver = self.routed.drivers.get(net)
            if net is None or driver is None or driver[0] == "<port>" or driver[0] in gone:
                continue
            name = driver[0]
            master, pins = self.routed.instances[name]
            cell = self.cells[master]
            if cell.sequential or cell.is_leaf_output(driver[1]):
                continue
            outputs = [(pin, each) for pin, each in pins.items() if cell.direction(pin) == "output"]
            alive = False
            for pin, each in outputs:
                if f"pin:{name}/{pin}" in used or (each in self.routed.outputs and each not in moved_ports):
                    alive = True
                if any(load[0] not in gone and not self.is_diode(load[0]) for load in loads[each]):
                    alive = True
            if alive:
                continue
            gone.add(name)
            for pin, each in outputs:
                gone.update(load[0] for load in loads[each] if self.is_diode(load[0]))
            lost.update(each for pin, each in pins.items() if cell.direction(pin) == "input")
        self.dead = sorted(gone - set(self.removed_instances))

    def verify(self):
        """Applies the patch to a copy of the routed netlist and compares every register input,
        macro input and output port with the new netlist; returns the differences."""
        patched = Netlist("patched")
        patched.inputs = list(self.routed.inputs)
        patched.outputs = list(self.routed.outputs)
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.routed.instances.items()}

        def net_of(target):
            if target.startswith("new:"):
                return target[4:]
            return self.net_of_reference(target)

        for entry in self.added.values():
            instances[entry["name"]] = (entry.get("scan_master", entry["master"]),
                                        {pin: net_of(target) for pin, target in entry["concrete"].items()})
        for name, master, pins, _ in self.extra_cells:
            instances[name] = (master, {pin: net_of(target) for pin, target in pins.items()})
        for kind, owner, pin, target in self.concrete_moves:
            if kind == "pin":
                instances[owner][1][pin] = net_of(target)
            else:
                driver = self.routed.drivers[owner]
                if driver[0] != "<port>":
                    instances[driver[0]][1][driver[1]] = f"<detached {owner}>"
                instances[f"<assign {owner}>"] = ("<buffer>", {"A": net_of(target), "X": owner})
        for name in self.removed_instances + self.dead:
            del instances[name]
        patched.instances = instances
        for name, (master, pins) in instances.items():
            if master == "<buffer>":
                patched.drivers[pins["X"]] = (name, "X")
                patched.loads[pins["A"]].append((name, "A"))
                continue
            cell = self.cells[master]
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    patched.drivers[net] = (name, pin)
                elif cell.direction(pin) == "input":
                    patched.loads[net].append((name, pin))
        for port in patched.inputs:
            patched.drivers.setdefault(port, ("<port>", port))
        simulation = Simulation(patched, self.cells)
        literals = self.prover.add("patched", patched, simulation)
        differences = []
        for point, net in sorted(compare_points(self.new, self.cells).items()):
            if point.startswith("port "):
                # the synthesized netlists tie the scan outputs, which the chains drive after layout
                if fnmatch.fnmatch(point[5:], self.args.scan_outputs):
                    continue
                routed_net = point[5:]
            else:
                owner, pin = point.rsplit("/", 1)
                if owner not in instances:
                    differences.append(f"{point}: no such instance after the patch")
                    continue
                routed_net = instances[owner][1].get(pin)
                if routed_net is None:
                    differences.append(f"{point}: pin not connected after the patch")
                    continue
            if not self.prover.same(literals.get(routed_net), self.new_lits.get(net)):
                if simulation.value(routed_net) != self.new_sim.value(net):
                    differences.append(f"{point}: differs after the patch")
                else:
                    differences.append(f"{point}: not proved equal after the patch")
        undriven = sorted(net for net, loads in patched.loads.items()
                          if loads and net not in patched.drivers and not net.startswith("<"))
        differences += [f"net {net} has loads and no driver" for net in undriven]
        self.differences = differences
        return differences

    def is_diode(self, name):
        master, pins = self.routed.instances[name]
        return master in self.cells and not any(self.cells[master].direction(pin) == "output" for pin in pins)

    # output

    def finish(self):
        """Concrete connections, in the order that the layout script applies them."""
        ties = 0

        def concrete(target, place, sink_name):
            nonlocal ties
            chosen = self.choose(target, place)
            if isinstance(chosen, tuple) and chosen[0] == "tie":
                master = "sg13g2_tiehi" if chosen[1] else "sg13g2_tielo"
                name = f"eco_tie_{ties}"
                net = f"eco_tie_{ties}_net"
                ties += 1
                self.extra_cells.append((name, master, {"L_HI" if chosen[1] else "L_LO": f"new:{net}"}, place))
                return f"new:{net}"
            return chosen

        for entry in self.added.values():
            place = self.positions[entry["name"]]
            entry["concrete"] = {pin: concrete(target, place, entry["name"]) for pin, target in entry["pins"].items()}
        self.concrete_moves = []
        for move in self.moved:
            if move[0] == "port":
                place = self.port_places.get(move[1])
                self.concrete_moves.append(("port", move[1], None, concrete(move[2], place, move[1])))
            else:
                place = self.places.get(move[1])
                self.concrete_moves.append(("pin", move[1], move[2], concrete(move[3], place, move[1])))

    def nets_changed(self):
        """The new nets, and the routed nets that gain or lose pins."""
        targets = [target for entry in self.added.values() for target in entry["concrete"].values()]
        targets += [target for _, _, pins, _ in self.extra_cells for target in pins.values()]
        targets += [target for _, _, _, target in self.concrete_moves]
        new = {target[4:] for target in targets if target.startswith("new:")}
        touched = {self.net_of_reference(target) for target in targets if not target.startswith("new:")}
        for kind, owner, pin, _ in self.concrete_moves:
            touched.add(self.routed.instances[owner][1].get(pin) if kind == "pin" else owner)
        for name in self.dead + self.removed_instances:
            touched.update(net for net in self.routed.instances[name][1].values() if not net.startswith("<"))
        return sorted(new), sorted(touched - {None})

    def net_of_reference(self, reference):
        if reference.startswith("port:"):
            return reference[5:]
        name, pin = reference[4:].rsplit("/", 1)
        return self.routed.instances[name][1][pin]

    def write(self, path):
        out = [f"# patch of {self.args.level}: {self.args.old} to {self.args.new}, onto {self.args.routed}",
               "# cell NAME MASTER X Y; connect INSTANCE PIN NET; drive PORT NET; remove INSTANCE",
               "# NET is new:NAME, pin:INSTANCE/PIN (the net that pin drives) or port:NAME", ""]
        out.append("# new cells")
        for entry in self.added.values():
            x, y = self.positions[entry["name"]]
            master = entry.get("scan_master", entry["master"])
            # a bracket in a cell's name is escaped in the database, as for the
            # registers that the netlist reader named, or the SPEF names it apart
            name = entry["name"].replace("[", "\\[").replace("]", "\\]")
            out.append(f"cell {name} {master} {x} {y}")
        for name, master, _, (x, y) in self.extra_cells:
            out.append(f"cell {name} {master} {round(x)} {round(y)}")
        out.append("")
        out.append("# their pins")
        for entry in self.added.values():
            for pin, target in sorted(entry["concrete"].items()):
                out.append(f"connect {entry['name']} {pin} {target}")
        for name, _, pins, _ in self.extra_cells:
            for pin, target in sorted(pins.items()):
                out.append(f"connect {name} {pin} {target}")
        out.append("")
        out.append("# moved pins of start cells")
        for kind, owner, pin, target in self.concrete_moves:
            if kind == "port":
                out.append(f"drive {owner} {target}")
            else:
                out.append(f"connect {owner} {pin} {target}")
        out.append("")
        out.append("# removed registers and dead cells")
        for name in self.removed_instances + self.dead:
            out.append(f"remove {name}")
        Path(path).write_text("\n".join(out) + "\n")

    def write_chains(self, source, path):
        lines = Path(source).read_text().splitlines()
        out = [lines[0]]
        for line in lines[1:]:
            fields = line.split()
            if fields and int(fields[0]) in self.chain_changes:
                fields[1] = str(int(fields[1]) + self.chain_changes[int(fields[0])])
            out.append(" ".join(fields))
        Path(path).write_text("\n".join(out) + "\n")

    def routed_extra_share(self):
        """Cells that the 1.1 layout added for each synthesized logic cell: buffers,
        hold and antenna cells, which the patch may need in the same proportion."""
        def logic(netlist):
            count = 0
            for name, (master, pins) in netlist.instances.items():
                if master in self.cells and pins and not self.cells[master].sequential and not master.startswith("sg13g2_tie"):
                    if any(self.cells[master].direction(pin) == "output" for pin in pins):
                        count += 1
            return count
        old = logic(self.old)
        kept = sum(1 for name in self.old.instances if name in self.routed.instances)
        extra = sum(1 for name, (master, pins) in self.routed.instances.items()
                    if name not in self.old.instances and pins and master in self.cells
                    and not self.cells[master].sequential and not name.startswith(("clkbuf", "clkload"))
                    and not master.startswith("sg13g2_tie"))
        return extra / max(old, 1), old, extra

    def summary(self, path):
        masters = Counter(entry.get("scan_master", entry["master"]) for entry in self.added.values())
        masters.update(master for _, master, _, _ in self.extra_cells)
        patch_cells = sum(masters.values())
        share, old_logic, extra = self.routed_extra_share()
        registers = sum(1 for entry in self.added.values() if entry["register"])
        new_nets, touched = self.nets_changed()
        # The 1.1 layout's share is an average over all paths, but the patch's cells sit in
        # paths that it lengthens, where the repair may give each new cell a repeater. Hold
        # repair may pad each new register's data and scan inputs, and long new nets may
        # take a diode.
        cell_margin = max(2, patch_cells + 2 * registers + math.ceil(len(new_nets) / 10))
        # the detailed router moves about one neighbour for each net it routes again, and each cell of the
        # margin splits or joins a net
        net_margin = len(new_nets) + len(touched) + 2 * cell_margin
        out = [f"ECO patch of {self.args.level}", ""]
        out.append(f"changed registers: {len([o for o in self.changed_owners if o not in self.added_instances])}")
        for owner in self.changed_owners:
            if owner in self.added_instances:
                continue
            pins = [point.rsplit('/', 1)[1] for point in self.changed if point.startswith(owner + "/")]
            out.append(f"  {owner} ({', '.join(pins)})")
        if self.renamed:
            out.append(f"registers that synthesis named anew, paired by name: {len(self.renamed)}")
            out += [f"  {new} is {old}" for new, old in sorted(self.renamed.items())]
        out.append(f"added registers: {len(self.added_instances)}")
        out += [f"  {name}" for name in self.added_instances]
        out.append(f"removed registers: {len(self.removed_instances)}")
        out += [f"  {name}" for name in self.removed_instances]
        ports = [point[5:] for point in self.changed if point.startswith("port ")]
        out.append(f"changed output ports: {len(ports)}")
        out += [f"  {port}" for port in ports]
        out.append("")
        out.append(f"cells to add: {patch_cells}")
        out += [f"  {master} {count}" for master, count in sorted(masters.items())]
        out.append(f"dead start cells: {len(self.dead)}")
        out += [f"  {name} {self.routed.instances[name][0]}" for name in self.dead]
        out.append(f"new nets: {len(new_nets)}")
        out.append(f"start nets whose pins change: {len(touched)}")
        out += [f"  {net}" for net in touched]
        if self.scan:
            out.append("scan chains:")
            for name, flop, net, successor, pin, chain in self.scan:
                out.append(f"  {name} after {flop} in chain {chain}, before {successor}/{pin}")
        out.append("")
        out.append(f"The 1.1 layout added {extra} cells to {old_logic} synthesized logic cells ({share:.3f} a cell); "
                   f"the margin allows one a cell of the patch.")
        out.append(f"bound on cells added: {patch_cells + cell_margin} ({patch_cells} of the patch, {cell_margin} for "
                   f"buffers and diodes)")
        out.append(f"bound on nets rerouted: {len(new_nets) + len(touched) + net_margin} ({len(new_nets)} new, "
                   f"{len(touched)} with other pins, {net_margin} for neighbours and the margin's cells)")
        proofs = ", ".join(f"{count} {kind}" for kind, count in self.prover.proofs.items())
        out.append(f"check of the patched routed netlist against the new one: {len(self.differences)} points "
                   f"not proved equal (net pairs: {proofs})")
        Path(path).write_text("\n".join(out) + "\n")
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed level")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed level")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed level, for places")
    parser.add_argument("--chains", required=True, help="scan chain table of the routed level")
    parser.add_argument("--lib", action="append", required=True, help="Liberty views of every cell, macro and partition")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--scan-outputs", default="scan_out*", help="output ports that the scan chains drive")
    parser.add_argument("--out", required=True, help="folder for patch.txt, patch_summary.txt and scan_chains.txt")
    args = parser.parse_args()

    patch = Patch(args)
    patch.compare()
    patch.index_routed()
    patch.build()
    patch.plan()
    patch.stitch()
    patch.finish()
    patch.sweep()
    differences = patch.verify()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    patch.write(out / "patch.txt")
    patch.write_chains(args.chains, out / "scan_chains.txt")
    print("\n".join(patch.summary(out / "patch_summary.txt")))
    if differences:
        print("\n".join(differences[:50]))
        return 1


if __name__ == "__main__":
    sys.exit(main())
