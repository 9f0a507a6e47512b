#!/usr/bin/env python3
"""Patch from a routed netlist to a changed one, written as edits for the ECO stage."""

import argparse
import collections
import gzip
import hashlib
import itertools
import math
import re

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = cell_body(text, match.end())
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position)
        close = text.find("}", position)
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position - 1]


def compile_function(expression):
    # !A is written as (MASK ^ A), so that Python's unbounded integers stay in range
    python = expression.replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: "v['%s']" % m.group(1), python)
    while "!" in python:
        python = re.sub(r"!(v\['[A-Za-z0-9_]+'\])", r"(MASK ^ \1)", python)
        python = re.sub(r"!(\([^()]*\))", r"(MASK ^ \1)", python)
    return eval("lambda v: " + python, {"MASK": MASK})


# structural verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value in ("input", "output", "wire"):
                position, names = self.declaration(stream, position + 1)
                if value == "input":
                    self.inputs += names
                elif value == "output":
                    self.outputs += names
            elif kind == "name" and value in cells and position + 2 < len(stream) \
                    and stream[position + 1][0] == "name" and stream[position + 2][1] == "(":
                name = stream[position + 1][1]
                position, pins = self.connections(stream, position + 3)
                self.instances[name] = (value, pins)
            else:
                position += 1
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def declaration(stream, position):
        low = high = None
        if stream[position][1] == "[":
            high = int(stream[position + 1][1])
            low = int(stream[position + 3][1])
            position += 5
        names = []
        while stream[position][1] != ";":
            if stream[position][0] == "name":
                base = stream[position][1]
                if low is None:
                    names.append(base)
                else:
                    step = 1 if high >= low else -1
                    names += ["%s[%d]" % (base, index) for index in range(low, high + step, step)]
            position += 1
        return position + 1, names

    @staticmethod
    def connections(stream, position):
        pins = {}
        while stream[position][1] != ";":
            if stream[position][1] == ".":
                pin = stream[position + 1][1]
                position += 3
                net = None
                if stream[position][0] == "name":
                    net = stream[position][1]
                    if stream[position + 1][1] == "[":
                        net = "%s[%s]" % (net, stream[position + 2][1])
                        position += 3
                    position += 1
                elif stream[position][0] == "const":
                    net = "'" + stream[position][1][-1]
                    position += 1
                if net is not None:
                    pins[pin] = net
            else:
                position += 1
        return position + 1, pins

    def flops(self):
        return {name: pins for name, (master, pins) in self.instances.items()
                if self.cells[master]["sequential"] and "QN" in pins}

    def clock_gates(self):
        return {name: pins for name, (master, pins) in self.instances.items()
                if "GCLK" in self.cells[master]["outputs"]}


# simulation

# Each bus takes, in each block of 64 patterns, a density of its own, from all 0 to all 1,
# so that carries and wide gates, which plain random values almost never exercise, are seen.
BLOCK = 64
DENSITIES = 8
bus_masks = {}


def words(key, count):
    digest = hashlib.shake_256(key.encode()).digest(count * PATTERNS // 8)
    size = PATTERNS // 8
    return [int.from_bytes(digest[index * size:(index + 1) * size], "little") for index in range(count)]


def density_masks(bus):
    if bus not in bus_masks:
        choice = hashlib.shake_256(("bus " + bus).encode()).digest(PATTERNS // BLOCK)
        block = (1 << BLOCK) - 1
        masks = [0] * DENSITIES
        for index, byte in enumerate(choice):
            masks[byte % DENSITIES] |= block << (index * BLOCK)
        bus_masks[bus] = masks
    return bus_masks[bus]


def random_word(key):
    r = words(key, 6)
    dense = [r[0], r[1], r[0] & r[1] & r[2], r[0] | r[1] | r[2],
             r[0] & r[1] & r[2] & r[3] & r[4] & r[5], r[0] | r[1] | r[2] | r[3] | r[4] | r[5], 0, MASK]
    bus = re.sub(r"\[\d+\]", "", key.split(" ", 1)[1].split("$")[0])
    word = 0
    for mask, value in zip(density_masks(bus), dense):
        word |= mask & value
    return word


def simulate(netlist, functions, held):
    values = {"'0": 0, "'1": MASK}
    for port in netlist.inputs:
        values[port] = held.get(port, random_word("port " + port))
    pending = {}
    ready = collections.deque()
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["sequential"]:
            state = random_word("register " + name)
            for pin, net in pins.items():
                if pin == "QN":
                    values[net] = MASK ^ state
                elif pin in cell["outputs"]:
                    values[net] = random_word("output %s %s" % (name, pin))
            continue
        inputs = [net for pin, net in pins.items() if pin in cell["inputs"]]
        pending[name] = len(inputs)
        if not inputs:
            ready.append(name)
    waiting = collections.defaultdict(list)
    for name in pending:
        for pin, net in netlist.instances[name][1].items():
            if pin in netlist.cells[netlist.instances[name][0]]["inputs"]:
                if net in values:
                    pending[name] -= 1
                else:
                    waiting[net].append(name)
        if pending[name] == 0 and name not in ready:
            ready.append(name)
    while ready:
        name = ready.popleft()
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        arguments = {pin: values[net] for pin, net in pins.items() if pin in cell["inputs"]}
        for pin in cell["inputs"]:
            arguments.setdefault(pin, 0)
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                values[net] = functions[master][pin](arguments)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if waiting:
        raise SystemExit("undriven or looped nets in %s: %s" % (netlist, list(waiting)[:5]))
    return values


def cell_functions(cells):
    functions = {}
    for master, cell in cells.items():
        functions[master] = {}
        for pin, expression in cell["outputs"].items():
            if cell["sequential"]:
                continue
            if master.startswith("TIELO"):
                functions[master][pin] = lambda v: 0
            elif master.startswith("TIEHI"):
                functions[master][pin] = lambda v: MASK
            elif expression:
                functions[master][pin] = compile_function(expression)
    return functions


# placement of the start

def read_def_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


class Patch:
    """New cells and nets on the start netlist, with the signature of every net."""

    def __init__(self, start, changed, start_values, changed_values, places, functions):
        self.start = start
        self.changed = changed
        self.values = dict(start_values)
        self.changed_values = changed_values
        self.places = places
        self.functions = functions
        self.by_signature = collections.defaultdict(list)
        for net, value in start_values.items():
            if not net.startswith("'"):
                self.by_signature[value].append(net)
        self.cells = []
        self.nets = []
        self.reconnected = []
        self.endpoints = []
        self.register_net = {}
        self.copied = {}
        self.counter = collections.Counter()

    def new_net(self, value=None):
        self.counter["net"] += 1
        name = "eco1_net_%d" % self.counter["net"]
        self.nets.append(name)
        if value is not None:
            self.values[name] = value
            self.by_signature[value].append(name)
        return name

    def new_cell(self, master, pins, place=None, name=None):
        if name is None:
            self.counter["cell"] += 1
            name = "eco1_cell_%d" % self.counter["cell"]
        self.cells.append({"name": name, "master": master, "pins": pins, "place": place})
        return self.cells[-1]

    def place_of(self, net):
        driver = self.start.drivers.get(net)
        return self.places.get(driver[0]) if driver else None

    def nearest(self, candidates, target):
        def distance(net):
            place = self.place_of(net)
            if place is None or target is None:
                return math.inf
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        return min(candidates, key=lambda net: (distance(net), net))

    def find(self, value, target):
        """A net of this signature, from an inverter on its complement if need be."""
        if self.by_signature.get(value):
            return self.nearest(self.by_signature[value], target)
        if self.by_signature.get(MASK ^ value):
            source = self.nearest(self.by_signature[MASK ^ value], target)
            return self.gate("INVx1_ASAP7_75t_R", {"A": source}, "Y")
        return None

    def gate(self, master, inputs, output):
        """A net of the gate's function on these inputs, made only where none exists."""
        arguments = {pin: self.values[net] for pin, net in inputs.items()}
        value = self.functions[master][output](arguments)
        if self.by_signature.get(value):
            return self.nearest(self.by_signature[value], None)
        net = self.new_net(value)
        self.new_cell(master, dict(inputs, **{output: net}))
        return net

    def copy_cone(self, net, target):
        """The changed netlist's cone of a net, down to nets that the start has."""
        if net in self.copied:
            return self.copied[net]
        value = self.changed_values[net]
        driver = self.changed.drivers.get(net)
        flops = self.changed.flops()
        if driver and driver[1] == "QN" and driver[0] in flops:
            result = self.register_net.get(driver[0]) or self.start.instances[driver[0]][1]["QN"]
        else:
            result = self.find(value, target)
        if result is None:
            if driver is None:
                raise SystemExit("no driver of %s in the changed netlist" % net)
            name, _ = driver
            master, pins = self.changed.instances[name]
            outputs = self.changed.cells[master]["outputs"]
            connections = {}
            for pin, output_net in pins.items():
                if pin in outputs:
                    connections[pin] = self.copied.setdefault(output_net, self.new_net(self.changed_values[output_net]))
            for pin, input_net in pins.items():
                if pin not in outputs:
                    connections[pin] = self.copy_cone(input_net, target)
            self.new_cell(master, connections)
            return self.copied[net]
        self.copied[net] = result
        return result


# hand-derived parts, each checked against the changed netlist's signatures

def increment(patch, nets, targets):
    """Adds 1 to a register's next state: bit i flips where every lower bit is 1. Each
    prefix takes the one two bits down and the two bits between, so that it follows the
    start's ripple adder by one gate. Where the range leaves it equal, the top bit is
    d & !(p & d') in one gate, which waits for no prefix of its own. The cells are LVT,
    since the start's adders end about 75 ps before the clock and the new loads slow them."""
    data = [patch.values[net] for net in nets]
    carry = MASK
    for bit, value in enumerate(data):
        if targets[bit] != value ^ carry:
            return None
        carry &= value
    prefixes = {1: nets[0]}

    def prefix(bit):
        if bit not in prefixes:
            if bit == 2:
                prefixes[bit] = patch.gate("AND2x2_ASAP7_75t_L", {"A": nets[0], "B": nets[1]}, "Y")
            else:
                prefixes[bit] = patch.gate("AND3x1_ASAP7_75t_L", {
                    "A": prefix(bit - 2), "B": nets[bit - 2], "C": nets[bit - 1]}, "Y")
        return prefixes[bit]

    result = [patch.find(MASK ^ data[0], None)]
    for bit in range(1, len(nets)):
        if nets[bit] == nets[bit - 1] and targets[bit] == targets[bit - 1]:
            result.append(result[-1])
        elif bit > 1 and targets[bit] == data[bit] & (MASK ^ (patch.values[prefix(bit - 1)] & data[bit - 1])):
            result.append(patch.gate("AOI21x1_ASAP7_75t_L", {
                "A1": prefix(bit - 1), "A2": nets[bit - 1], "B": patch.find(MASK ^ data[bit], None)}, "Y"))
        else:
            result.append(patch.gate("XOR2x2_ASAP7_75t_L", {"A": nets[bit], "B": prefix(bit)}, "Y"))
    return result


def carry_operand(patch, old, new, roots, targets):
    """Where another adder reads the incremented register's next state (flagged = plain + x),
    its operand pins are moved from the old bits to the new ones, so that it adds the 1 too
    and needs no incrementer of its own. A pin that reads a bit's complement gets an XNOR
    beside the bit's XOR. Returns the moved pins, or None where the result is not exactly
    the targets or a changed net reaches other logic."""
    start = patch.start
    cells = start.cells
    bits = collections.defaultdict(list)
    for bit, net in enumerate(old):
        value = patch.values[net]
        if (bit, False) not in bits[value]:
            bits[value].append((bit, False))
            bits[MASK ^ value].append((bit, True))

    # the roots' cone, down to nets of the old bits, registers and ports
    cone = []
    seen = set()
    frontier = []

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        driver = start.drivers.get(net)
        if driver is None or cells[start.instances[driver[0]][0]]["sequential"]:
            return
        name = driver[0]
        master, pins = start.instances[name]
        for pin, other in pins.items():
            if pin in cells[master]["inputs"]:
                if not other.startswith("'") and patch.values.get(other) in bits and other not in roots:
                    if (name, pin, other) not in frontier:
                        frontier.append((name, pin, other))
                else:
                    visit(other)
        cone.append(name)

    for root in roots:
        visit(root)
    cone_set = set(cone)
    if not frontier:
        return None

    # the cone again, on the new bits; where old bits are one net (a sign extended), each
    # pin that reads it may stand for any of them
    def evaluate(choice):
        replaced = {(name, pin): (MASK ^ patch.values[new[bit]]) if inverted else patch.values[new[bit]]
                    for (name, pin, net), (bit, inverted) in zip(frontier, choice) if bit is not None}
        values = dict(patch.values)
        for name in cone:
            master, pins = start.instances[name]
            arguments = {pin: replaced.get((name, pin), values.get(net, 0))
                         for pin, net in pins.items() if pin in cells[master]["inputs"]}
            for pin in cells[master]["inputs"]:
                arguments.setdefault(pin, 0)
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    values[net] = patch.functions[master][pin](arguments)
        return values

    options = [bits[patch.values[net]] + ([(None, False)] if len(bits[patch.values[net]]) > 1 else [])
               for name, pin, net in frontier]
    if math.prod(len(option) for option in options) > 4096:
        return None
    # the choice that gets the most roots right; a root net that is still off gets one
    # gate after it, against a gate on two nets of the patch
    best = None
    for choice in itertools.product(*options):
        values = evaluate(choice)
        score = sum(values[root] == target for root, target in zip(roots, targets))
        if best is None or score > best[0]:
            best = (score, choice, values)
        if score == len(roots):
            break
    score, choice, values = best
    wrong = {}
    for root, target in zip(roots, targets):
        if values[root] != target:
            if wrong.get(root, target) != target:
                return None
            wrong[root] = target
    if len(wrong) > 1:
        return None
    mends = []
    for root, target in wrong.items():
        forms = ((first, last, a, b)
                 for index, a in enumerate(patch.nets) for b in patch.nets[index + 1:]
                 for first, value in (("NAND2xp5", MASK ^ (patch.values[a] & patch.values[b])),
                                      ("XNOR2x1", MASK ^ patch.values[a] ^ patch.values[b]),
                                      ("OR2x2", patch.values[a] | patch.values[b]),
                                      ("AND2x2", patch.values[a] & patch.values[b]))
                 for last, result in (("AND2x2", values[root] & value), ("OR2x2", values[root] | value))
                 if result == target)
        found = next(forms, None)
        if found is None:
            return None
        mends.append((root, found))
    moved = [(name, pin, net, bit, inverted) for (name, pin, net), (bit, inverted) in zip(frontier, choice)
             if bit is not None]
    for name in cone:
        master, pins = start.instances[name]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] and values[net] != patch.values[net]:
                for load, load_pin in start.loads.get(net, []):
                    if load not in cone_set and not (net in roots and load_pin == "D"):
                        return None

    # the cone's nets take their new values
    for net, value in values.items():
        if patch.values.get(net) != value and net in patch.values:
            patch.by_signature[patch.values[net]].remove(net)
            patch.values[net] = value
            patch.by_signature[value].append(net)

    # complements of new bits, beside the bit's own gate
    result = []
    complements = {}
    for name, pin, net, bit, inverted in moved:
        target = new[bit]
        if inverted:
            if bit not in complements:
                gate = next((cell for cell in patch.cells if cell["pins"].get("Y") == new[bit]), None)
                if gate and gate["master"].startswith("XOR2"):
                    inputs = {key: value for key, value in gate["pins"].items() if key != "Y"}
                    complements[bit] = patch.gate(gate["master"].replace("XOR2", "XNOR2"), inputs, "Y")
                else:
                    complements[bit] = patch.find(MASK ^ patch.values[new[bit]], None)
            target = complements[bit]
        result.append((name, pin, net, target))
    flops = start.flops()
    for root, (first, last, a, b) in mends:
        mask = patch.gate(first + "_ASAP7_75t_L", {"A": a, "B": b}, "Y")
        net = patch.gate(last + "_ASAP7_75t_L", {"A": root, "B": mask}, "Y")
        for load, load_pin in start.loads[root]:
            if load_pin == "D" and load in flops:
                result.append((load, "D", root, net))
    return result


def majority(patch, values, target):
    """MAJx2 on the inputs or on their complements, whichever the start has more of."""
    missing = [sum(1 for value in values if not patch.by_signature.get(value ^ polarity)) for polarity in (0, MASK)]
    polarity = 0 if missing[0] <= missing[1] else MASK
    nets = [patch.find(value ^ polarity, target) for value in values]
    return patch.gate("MAJx2_ASAP7_75t_L", dict(zip("ABC", nets)), "Y")


def estimate_top(patch, register_net, angle, wanted, target):
    """Bit 11 of floored + bias, as f11 ^ b11 ^ MAJ(f10, b10, c10) on the nets that the
    start's sum bit 10 reads. The majority and the last XOR are placed at that gate, so
    that bit 11 settles one gate after sum bit 10."""
    def value_of(name):
        return MASK ^ patch.values[register_net(name)]
    cell = "g_cell[%d].u_cell." % angle
    flag = value_of(cell + "flag_bit$_DFF_P_")
    floored = [value_of(cell + "floored_q[%d]$_DFF_P_" % bit) for bit in range(12)]
    plain = [value_of("estimate_bias_plain_q[%d]$_DFF_P_" % bit) for bit in range(12)]
    flagged = [value_of("estimate_bias_flagged_q[%d]$_DFF_P_" % bit) for bit in range(12)]
    bias = [(flag & f) | ((MASK ^ flag) & p) for f, p in zip(flagged, plain)]
    carry = 0
    for bit in range(10):
        carry = (floored[bit] & bias[bit]) | (floored[bit] & carry) | (bias[bit] & carry)

    # the start's sum bit 10, and its gate's place
    sum10 = floored[10] ^ bias[10] ^ carry
    nets = patch.by_signature.get(sum10) or patch.by_signature.get(MASK ^ sum10)
    if not nets:
        return None
    adder = patch.place_of(patch.nearest(nets, target)) or target

    # bias bit 11 as the complement, from the registers' QN, and f11 ^ b11
    not_bias11 = patch.gate("AO22x1_ASAP7_75t_R", {
        "A1": patch.find(flag, target), "A2": register_net("estimate_bias_flagged_q[11]$_DFF_P_"),
        "B1": register_net(cell + "flag_bit$_DFF_P_"), "B2": register_net("estimate_bias_plain_q[11]$_DFF_P_")}, "Y")
    half = patch.gate("XOR2x2_ASAP7_75t_R", {"A": register_net(cell + "floored_q[11]$_DFF_P_"), "B": not_bias11}, "Y")

    # carry into bit 11 from the adder's own carry into bit 10
    carry11 = majority(patch, [floored[10], bias[10], carry], adder)
    cells = [patch.cells[-1]] if patch.cells and patch.cells[-1]["pins"].get("Y") == carry11 else []
    carry11_value = (floored[10] & bias[10]) | (floored[10] & carry) | (bias[10] & carry)
    half_value = floored[11] ^ bias[11]
    inversions = (patch.values[half] != half_value) + (patch.values[carry11] != carry11_value)
    master = "XNOR2x2" if inversions % 2 else "XOR2x2"
    result = patch.gate(master + "_ASAP7_75t_L", {"A": carry11, "B": half}, "Y")
    if patch.cells[-1]["pins"].get("Y") == result:
        cells.append(patch.cells[-1])
    for item in cells:
        item["place"] = adder
    return result if patch.values[result] == wanted else None


def clone_sibling(patch, root, substitutes):
    """A copy of the start's cone of root, in its own cells and sizes, in which the nets
    of substitutes are replaced. Nets that depend on none of them are shared."""
    start = patch.start
    cells = start.cells
    depends = set(substitutes)
    frontier = list(substitutes)
    while frontier:
        net = frontier.pop()
        for name, _ in start.loads.get(net, []):
            master, pins = start.instances[name]
            if cells[master]["sequential"]:
                continue
            for pin, output in pins.items():
                if pin in cells[master]["outputs"] and output not in depends:
                    depends.add(output)
                    frontier.append(output)
    copies = {}

    def copy(net):
        if net in substitutes:
            return substitutes[net]
        if net not in depends:
            return net
        if net in copies:
            return copies[net]
        name, _ = start.drivers[net]
        master, pins = start.instances[name]
        outputs = cells[master]["outputs"]
        connections = {pin: copy(other) for pin, other in pins.items() if pin not in outputs}
        arguments = {pin: patch.values[other] for pin, other in connections.items()}
        for pin, other in pins.items():
            if pin in outputs:
                copies[other] = connections[pin] = patch.new_net(patch.functions[master][pin](arguments))
        patch.new_cell(master, connections)
        return copies[net]

    result = copy(root)
    return result, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the released layout")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-swap", required=True, help="plain flop and scan twin pairs")
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--cone-only", action="store_true", help="no hand-derived parts")
    parser.add_argument("--no-carry-operand", action="store_true", help="an incrementer for each cut bias")
    parser.add_argument("--run-max", type=int, default=8, help="new flops in one run of a chain")
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    functions = cell_functions(cells)
    start = Netlist(arguments.start, cells)
    changed = Netlist(arguments.changed, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if int(value) else 0
    start_values = simulate(start, functions, held)
    changed_values = simulate(changed, functions, held)
    places = read_def_places(arguments.start_def)

    # next state, register by register
    start_flops = start.flops()
    changed_flops = changed.flops()
    added = sorted(name for name in changed_flops if name not in start_flops)
    gone = sorted(name for name in start_flops if name not in changed_flops)
    differing = sorted(name for name in changed_flops if name in start_flops
                       and start_values[start_flops[name]["D"]] != changed_values[changed_flops[name]["D"]])
    start_gates = start.clock_gates()
    gates_differing = sorted(name for name, pins in changed.clock_gates().items()
                             if name not in start_gates
                             or start_values[start_gates[name]["ENA"]] != changed_values[pins["ENA"]])
    outputs_differing = sorted(port for port in changed.outputs
                               if not port.startswith("scan_out")
                               and start_values.get(port) != changed_values.get(port))
    if gone or gates_differing or outputs_differing:
        raise SystemExit("registers missing %s, clock gates %s, outputs %s differ"
                         % (gone[:5], gates_differing[:5], outputs_differing[:5]))

    patch = Patch(start, changed, start_values, changed_values, places, functions)

    # new registers, each a scan flop beside its neighbour, on its clock leaf and scan enable
    swap = dict(zip(*[iter(arguments.scan_swap.split())] * 2))
    register_cell = {}
    for name in added:
        master, pins = changed.instances[name]
        cell, vt = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master).groups()
        other = neighbour(name)
        if changed_flops[other]["CLK"] != pins["CLK"]:
            raise SystemExit("%s and %s have different clocks" % (name, other))
        other_pins = start.instances[other][1]
        output = patch.new_net(changed_values[pins["QN"]])
        patch.register_net[name] = output
        register_cell[name] = patch.new_cell("%s_ASAP7_75t_%s" % (swap[cell], vt),
                                             {"CLK": other_pins["CLK"], "SE": other_pins["SE"], "QN": output},
                                             places[other], name=name)

    def register_net(name):
        return patch.register_net.get(name) or start_flops[name]["QN"]

    def target_of(name):
        return places.get(name) or places[neighbour(name)]

    def connect(name, net):
        if name in register_cell:
            register_cell[name]["pins"]["D"] = net
        else:
            patch.reconnected.append((name, "D", start_flops[name]["D"], net))

    # hand-derived parts first, the rest copied from the changed netlist
    done = set()
    hand = collections.Counter()
    if not arguments.cone_only:
        plain_old = None
        for group in ("cut_bias_plain_q", "cut_bias_flagged_q"):
            names = ["%s[%d]$_DFF_P_" % (group, bit) for bit in range(15)]
            before = len(patch.cells)
            targets = [changed_values[changed_flops[name]["D"]] for name in names]
            moved = None
            if plain_old and not arguments.no_carry_operand:
                moved = carry_operand(patch, plain_old, plain_new, [start_flops[name]["D"] for name in names], targets)
            if moved:
                patch.reconnected += moved
                patch.endpoints += [(name, "D") for name in names]
            else:
                nets = increment(patch, [start_flops[name]["D"] for name in names], targets)
                if not nets:
                    raise SystemExit("the next state of %s is not the start's plus 1" % group)
                for name, net in zip(names, nets):
                    connect(name, net)
                plain_old, plain_new = [start_flops[name]["D"] for name in names], nets
            done.update(names)
            hand[group] = len(patch.cells) - before
        for angle in range(16):
            names = ["u_queue.g_entry[%d].entry_estimate_top_q[%d]$_DFF_P_" % (entry, angle) for entry in range(4)]
            target = changed_values[changed_flops[names[0]]["D"]]
            if any(changed_values[changed_flops[name]["D"]] != target for name in names):
                continue
            before = len(patch.cells)
            net = estimate_top(patch, register_net, angle, target, target_of(names[0]))
            if not net:
                raise SystemExit("the hand-derived estimate bit 11 of angle %d differs" % angle)
            for name in names:
                connect(name, net)
            done.update(names)
            hand["entry_estimate_top_q"] += len(patch.cells) - before
        # record bit 38 as a copy of bit 37's logic, with the estimate's bit 11 in place of bit 10
        name = "u_queue.rec_data[38]$_DFFE_PP_"
        sibling = "u_queue.rec_data[37]$_DFFE_PP_"
        substitutes = {start_flops[sibling]["QN"]: register_net(name)}
        for entry in range(4):
            for angle in range(16):
                field = "u_queue.g_entry[%d].entry_fields_q[%d]$_DFF_P_" % (entry, 25 * angle + 22)
                top = "u_queue.g_entry[%d].entry_estimate_top_q[%d]$_DFF_P_" % (entry, angle)
                substitutes[start_flops[field]["QN"]] = register_net(top)
        before = len(patch.cells)
        net, _ = clone_sibling(patch, start_flops[sibling]["D"], substitutes)
        if patch.values[net] != changed_values[changed_flops[name]["D"]]:
            raise SystemExit("the copy of record bit 37's logic differs from bit 38's next state")
        connect(name, net)
        done.add(name)
        hand["rec_data[38]"] = len(patch.cells) - before
    for name in added + differing:
        if name in done:
            continue
        connect(name, patch.copy_cone(changed_flops[name]["D"], target_of(name)))

    # every new next state against the changed netlist
    for cell in register_cell.values():
        if patch.values[cell["pins"]["D"]] != changed_values[changed_flops[cell["name"]]["D"]]:
            raise SystemExit("the patched next state of %s differs" % cell["name"])
    for name, pin, old, net in patch.reconnected:
        if pin == "D" and name in start_flops and patch.values[net] != changed_values[changed_flops[name]["D"]]:
            raise SystemExit("the patched next state of %s differs" % name)

    # scan chains of the start, traced from scan_in through buffers
    def chain_source(net):
        while True:
            if net.startswith("scan_in["):
                return ("port", net)
            driver = start.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if pin == "QN" and name in start_flops:
                return ("flop", name)
            master, pins = start.instances[name]
            inputs = [pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins]
            if len(inputs) != 1:
                return None
            net = inputs[0]

    successor = {}
    for name, pins in start_flops.items():
        source = chain_source(pins["SI"])
        if source is None:
            raise SystemExit("scan input of %s traces to no chain" % name)
        successor[source] = name
    chains = []
    for index in range(len([port for port in start.inputs if port.startswith("scan_in[")])):
        chain = []
        node = ("port", "scan_in[%d]" % index)
        while node in successor:
            chain.append(successor[node])
            node = ("flop", successor[node])
        chains.append(chain)
    chain_of = {name: index for index, chain in enumerate(chains) for name in chain}
    if len(chain_of) != len(start_flops):
        raise SystemExit("%d of %d flops are on no chain" % (len(start_flops) - len(chain_of), len(start_flops)))
    lengths = [len(chain) for chain in chains]
    before = list(lengths)

    # New flops go into the chains in runs, X -> new ... new -> Y, so that a run splits only
    # the one scan net into Y. A run holds flops of one group (a queue entry, whose flops
    # share its gated clock, or the rest), in order of place, and Y is a flop on the clock
    # leaf of the run's first flop, in a chain that has room and takes no other run.
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    domains = collections.defaultdict(list)
    for name in added:
        entry = re.match(r"^u_queue\.g_entry\[(\d+)\]\.", name)
        domains[entry.group(1) if entry else "cells"].append(name)
    runs = []
    for domain, members in sorted(domains.items()):
        count = -(-len(members) // arguments.run_max)
        members = sorted(members, key=lambda name: register_cell[name]["place"])
        size = -(-len(members) // count)
        for first in range(0, len(members), size):
            group = members[first:first + size]
            order = [group.pop(0)]
            while group:
                here = register_cell[order[-1]]["place"]
                group.sort(key=lambda name: (distance(register_cell[name]["place"], here), name))
                order.append(group.pop(0))
            runs.append(order)
    insertions = []
    taken = set()
    for run in sorted(runs, key=len, reverse=True):
        head = register_cell[run[0]]["place"]
        tail = register_cell[run[-1]]["place"]
        leaf = register_cell[run[0]]["pins"]["CLK"]
        candidates = [flop for flop in start_flops if chain_of[flop] not in taken
                      and lengths[chain_of[flop]] + len(run) <= arguments.chain_max]
        if not candidates:
            raise SystemExit("no chain has room for a run of %d flops" % len(run))
        ahead = min(candidates, key=lambda flop: (start_flops[flop]["CLK"] != leaf,
                                                   distance(places[flop], head) + distance(places[flop], tail), flop))
        taken.add(chain_of[ahead])
        previous = start_flops[ahead]["SI"]
        for name in run:
            register_cell[name]["pins"]["SI"] = previous
            previous = patch.register_net[name]
            insertions.append((name, chain_of[ahead], ahead))
        patch.reconnected.append((ahead, "SI", start_flops[ahead]["SI"], previous))
        lengths[chain_of[ahead]] += len(run)

    # places of new gates, from what they join
    position = {cell["name"]: cell["place"] for cell in patch.cells if cell["place"]}
    net_members = collections.defaultdict(list)
    for cell in patch.cells:
        for net in cell["pins"].values():
            net_members[net].append(cell["name"])
    for flop, pin, old, net in patch.reconnected:
        net_members[net].append(flop)
    for net in list(net_members):
        net_members[net] += [name for name, _ in start.loads.get(net, [])]
        if net in start.drivers:
            net_members[net].append(start.drivers[net][0])
    for _ in range(30):
        for cell in patch.cells:
            if cell["place"]:
                continue
            points = [position.get(other) or places.get(other)
                      for net in cell["pins"].values() for other in net_members[net] if other != cell["name"]]
            points = [point for point in points if point]
            if points:
                position[cell["name"]] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))
    for cell in patch.cells:
        cell["place"] = cell["place"] or position[cell["name"]]

    # report
    report = []
    touched = set()
    for cell in patch.cells:
        touched.update(net for net in cell["pins"].values() if net not in patch.nets)
    for flop, pin, old, net in patch.reconnected:
        touched.add(old)
        if net not in patch.nets:
            touched.add(net)
    report.append("registers added: %d" % len(added))
    report += ["  %s (%d)" % item for item in group_names(added).items()]
    report.append("registers with a changed next state: %d" % len(differing))
    report += ["  %s (%d)" % item for item in group_names(differing).items()]
    types = collections.Counter(cell["master"].split("_ASAP7_75t_")[0] for cell in patch.cells)
    report.append("cells added: %d" % len(patch.cells))
    report += ["  %-10s %d" % item for item in sorted(types.items(), key=lambda item: (-item[1], item[0]))]
    report.append("cells added by hand-derived parts: %s" % dict(hand))
    report.append("cells removed: 0")
    report.append("nets touched: %d (%d new, %d existing with changed connections)"
                  % (len(patch.nets) + len(touched), len(patch.nets), len(touched)))
    kinds = collections.Counter()
    for net in touched:
        pins = [pin for cell in patch.cells for pin, other in cell["pins"].items() if other == net]
        if any(old == net for _, pin, old, _ in patch.reconnected if pin == "D"):
            kinds["next state, now read by the patch"] += 1
        elif any(old == net for _, pin, old, _ in patch.reconnected if pin == "SI"):
            kinds["scan path, split for a new flop"] += 1
        elif "CLK" in pins:
            kinds["clock leaf"] += 1
        elif "SE" in pins:
            kinds["scan enable"] += 1
        else:
            kinds["logic, read by the patch"] += 1
    report += ["  existing, %s: %d" % item for item in sorted(kinds.items())]
    dead = [old for name, pin, old, net in patch.reconnected
            if pin == "D" and not any(load != (name, "D") for load in start.loads.get(old, []))
            and not any(old in cell["pins"].values() for cell in patch.cells)]
    report.append("start nets left without loads: %d %s" % (len(dead), " ".join(
        "%s (driven by %s)" % (net, start.drivers[net][0]) for net in dead)))
    report.append("pins of start cells reconnected: %d (%d D, %d SI, %d adder operands)" % (
        len(patch.reconnected), sum(1 for item in patch.reconnected if item[1] == "D"),
        sum(1 for item in patch.reconnected if item[1] == "SI"),
        sum(1 for item in patch.reconnected if item[1] not in ("D", "SI"))))
    report.append("scan chains: %d to %d flops before, %d to %d after"
                  % (min(before), max(before), min(lengths), max(lengths)))
    report += ["  chain %d: %d -> %d" % (index, old, new)
               for index, (old, new) in enumerate(zip(before, lengths)) if old != new]
    report.append("new registers and their places (um):")
    report += ["  %s at %.3f %.3f, chain %d, run ahead of %s" % (
        name, register_cell[name]["place"][0] / 1000, register_cell[name]["place"][1] / 1000, chain, ahead)
        for name, chain, ahead in insertions]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:40]))
    if not arguments.tcl:
        return

    # edits for the ECO stage
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from %s and %s\n" % (arguments.start, arguments.changed))
        for net in patch.nets:
            handle.write("eco_net {%s}\n" % net)
        for cell in patch.cells:
            pins = " ".join("%s {%s}" % item for item in sorted(cell["pins"].items()))
            handle.write("eco_cell {%s} %s %d %d {%s}\n" % (cell["name"], cell["master"], cell["place"][0],
                                                          cell["place"][1], pins))
        for flop, pin, old, net in patch.reconnected:
            handle.write("eco_connect {%s} %s {%s} {%s}\n" % (flop, pin, old, net))
        for flop, pin in patch.endpoints:
            handle.write("eco_endpoint {%s} %s\n" % (flop, pin))


# a new register's neighbour: the register beside which it is placed and clocked
NEIGHBOURS = [
    (r"^(g_cell\[\d+\]\.u_cell\.floored_q)\[11\](.*)$", lambda m: "%s[10]%s" % (m.group(1), m.group(2))),
    (r"^(estimate_bias_\w+_q)\[11\](.*)$", lambda m: "%s[10]%s" % (m.group(1), m.group(2))),
    (r"^(u_queue\.g_entry\[\d+\]\.)entry_estimate_top_q\[(\d+)\](.*)$",
     lambda m: "%sentry_fields_q[%d]%s" % (m.group(1), 25 * int(m.group(2)) + 22, m.group(3))),
]


def neighbour(name):
    for pattern, replace in NEIGHBOURS:
        match = re.match(pattern, name)
        if match:
            return replace(match)
    raise SystemExit("no neighbour rule for the new register %s" % name)


def group_names(names):
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
    return dict(sorted(groups.items()))


if __name__ == "__main__":
    main()
