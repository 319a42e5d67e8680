#!/usr/bin/env python3
"""Metal-only patch from a resynthesized netlist onto spare cells."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

# Spare kinds by cell, and the kit's fan-out limit
KIND_OF_CELL = {
    "sg13g2_nand2_1": "nand", "sg13g2_nor2_1": "nor", "sg13g2_and2_1": "and", "sg13g2_or2_1": "or",
    "sg13g2_xor2_1": "xor", "sg13g2_mux2_1": "mux", "sg13g2_inv_2": "inv", "sg13g2_buf_2": "buf",
    "sg13g2_dfrbpq_1": "flop",
}
FANOUT_LIMIT = 8
NEW_LOADS_LIMIT = 4
MAX_ALTERNATIVES = 24
# The deepest chains (the counter's borrow) weigh most in binding, so their gates stay a cluster apart at most
WEIGHT_SCALE = 30
WEIGHT_POWER = 4
FAR_LOAD_UM = 80
RESET_LEAF_LIMIT = 8
PATTERN_WIDTH = 512
PATTERN_GROUPS = (0, 0, 4, -4, 7, -7, 10, -10, "w4", "w6")
EXACT_SUPPORT = 22
MIN_ONES = 16


def fail(message):
    sys.exit(f"FAIL {message}")


# Liberty functions
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"out": {}, "in": [], "seq": False}
            pin = None
            continue
        if name is None:
            continue
        if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
            cells[name]["seq"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input" and pin not in cells[name]["in"]:
                cells[name]["in"].append(pin)
            elif match.group(1) == "output":
                cells[name]["out"].setdefault(pin, None)
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and pin:
            cells[name]["out"][pin] = match.group(1)
    return cells


FUNCTIONS = {}


def compile_function(text):
    if text not in FUNCTIONS:
        expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
        expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
        FUNCTIONS[text] = eval("lambda v, M: (" + expr + ") & M")
    return FUNCTIONS[text]


# Structural Verilog
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    body = text[header.end():]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    for match in re.finditer(r"(?m)^\s*([A-Za-z_]\w*)\s+(" + IDENT + r")\s*\((.*?)\);", body, flags=re.S):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", match.group(3)):
            parts = re.findall(IDENT + r"(?:\[\d+\])?|1'b[01]", pin.group(2))
            for index, net in enumerate(reversed(parts)):
                pins[f"{pin.group(1)}[{index}]"] = clean(net)
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + IDENT + r"(?:\[\d+\])?|1'b[01])?\s*\)", match.group(3)):
            if pin.group(2) is not None:
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(match.group(2))] = (cell, pins)
    if re.search(r"^\s*assign\b", body, flags=re.M):
        fail(f"{path} holds assign statements, which this script does not read")
    return ports, instances


class Design:
    """A flat netlist with its free variables and combinational order."""

    def __init__(self, path, lib, held):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.lib = lib
        self.held = held
        self.driver = {}
        self.key = {}
        self.loads = defaultdict(list)
        for inst, (cell, pins) in self.instances.items():
            info = lib.get(cell)
            for pin, net in pins.items():
                if info and pin in info["out"]:
                    if info["seq"] or info["out"][pin] is None:
                        self.key[net] = f"{inst}/{pin}"
                    else:
                        self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.key[port] = port
        for inst, (cell, pins) in self.instances.items():
            if cell not in lib:
                for pin, net in pins.items():
                    if net not in self.driver and net not in self.key and not net.startswith("1'b"):
                        self.key[net] = f"{inst}/{pin}"
        self.net_of_key = {}
        for net, key in self.key.items():
            self.net_of_key.setdefault(key, net)
        self.sort()

    def sort(self):
        count = {}
        users = defaultdict(list)
        for inst in set(i for i, _ in self.driver.values()):
            cell, pins = self.instances[inst]
            count[inst] = 0
            for pin in self.lib[cell]["in"]:
                net = pins.get(pin)
                if net in self.driver:
                    users[self.driver[net][0]].append(inst)
                    count[inst] += 1
        ready = [inst for inst, n in count.items() if n == 0]
        self.order = []
        while ready:
            inst = ready.pop()
            self.order.append(inst)
            for user in users[inst]:
                count[user] -= 1
                if count[user] == 0:
                    ready.append(user)
        if len(self.order) != len(count):
            fail(f"{self.path} has a combinational loop")

    def evaluate(self, net, values, mask, memo=None):
        """One net's value from its cone alone."""
        memo = {} if memo is None else memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                memo[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.key:
                key = self.key[current]
                memo[current] = (mask if self.held[key] else 0) if key in self.held else values[key]
                stack.pop()
                continue
            if current not in self.driver:
                memo[current] = 0
                stack.pop()
                continue
            inst, pin = self.driver[current]
            cell, pins = self.instances[inst]
            inputs = [pins[p] for p in self.lib[cell]["in"] if p in pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            levels = {p: memo[pins[p]] if p in pins else 0 for p in self.lib[cell]["in"]}
            memo[current] = compile_function(self.lib[cell]["out"][pin])(levels, mask)
            stack.pop()
        return memo[net]

    def simulate(self, values, mask):
        sig = {"1'b0": 0, "1'b1": mask}
        for net, key in self.key.items():
            sig[net] = (mask if self.held[key] else 0) if key in self.held else values[key]
        for inst in self.order:
            cell, pins = self.instances[inst]
            info = self.lib[cell]
            levels = {p: sig.get(pins.get(p), 0) for p in info["in"]}
            for pin, function in info["out"].items():
                if pin in pins:
                    sig[pins[pin]] = compile_function(function)(levels, mask)
        return sig

    def support(self, net, limit):
        keys, seen, stack = set(), set(), [net]
        while stack and len(keys) <= limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.key:
                if self.key[current] not in self.held:
                    keys.add(self.key[current])
            elif current in self.driver:
                cell, pins = self.instances[self.driver[current][0]]
                stack.extend(pins[p] for p in self.lib[cell]["in"] if p in pins)
        return keys


# Input patterns
def bus_of(key):
    match = re.match(r"(.*)\[(\d+)\](.*)$", key)
    return (match.group(1) + "[]" + match.group(3), int(match.group(2))) if match else (key, 0)


class Patterns(dict):
    """Biased random values per variable, with groups where words of a bus take small values."""

    def __init__(self, seed):
        super().__init__()
        self.seed = seed
        self.words = {}
        self.mask = (1 << (PATTERN_WIDTH * len(PATTERN_GROUPS))) - 1

    def __missing__(self, key):
        draw = random.Random(f"{self.seed}:{key}")
        value = 0
        for group, kind in enumerate(PATTERN_GROUPS):
            if isinstance(kind, str):
                bus, index = bus_of(key)
                if (bus, kind) not in self.words:
                    words = random.Random(f"{self.seed}:{bus}:{kind}")
                    self.words[(bus, kind)] = [words.getrandbits(int(kind[1:])) for _ in range(PATTERN_WIDTH)]
                bits = sum(1 << i for i, word in enumerate(self.words[(bus, kind)]) if (word >> index) & 1)
            elif kind == 0:
                bits = draw.getrandbits(PATTERN_WIDTH)
            elif kind > 0:
                bits = 0
                for _ in range(kind):
                    bits |= draw.getrandbits(PATTERN_WIDTH)
            else:
                bits = (1 << PATTERN_WIDTH) - 1
                for _ in range(-kind):
                    bits &= draw.getrandbits(PATTERN_WIDTH)
            value |= bits << (group * PATTERN_WIDTH)
        self[key] = value
        return value


class Override(dict):
    def __init__(self, base, fixed):
        super().__init__(fixed)
        self.base = base

    def __missing__(self, key):
        return self.base[key]


def truth_tables(keys):
    size = 1 << len(keys)
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(keys):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        word = 0
        for repeat in range(size // (2 * block)):
            word |= unit << (repeat * 2 * block)
        values[key] = word
    return values, mask


# Placement
def read_def(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Patch:
    def __init__(self, args):
        print("patch: reading the libraries and netlists")
        self.lib = read_liberty(args.liberty)
        base = args.base
        self.held_loops = set()
        if args.base_record:
            base = self.name_taken_flops(args.base, args.base_record, args.tcl + ".base.v")
        self.base = Design(base, self.lib, {args.scan_enable: 0})
        self.new = Design(args.new, self.lib, {args.scan_enable: 0})
        self.places = read_def(args.base_def)
        self.scan_enable = args.scan_enable
        self.args = args
        self.nets = 0
        self.gates = []
        self.edits = []
        self.notes = []

    def name_taken_flops(self, netlist, record, output):
        """Copy of the base in which the flops that an earlier change took carry their registers' names."""
        text = open(netlist).read()
        for spare in json.load(open(record))["spares"]:
            if spare["role"] != "flop":
                continue
            name = spare["register"] + "$_DFF_PP0_"
            text, count = re.subn(r"(\b%s\s+)%s(\s*\()" % (re.escape(spare["master"]), re.escape(spare["instance"])),
                                  lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
            if count != 1:
                fail(f"{spare['instance']} of the earlier change appears {count} times in {netlist}")
            self.held_loops.add(name)
        open(output, "w").write(text)
        print(f"patch: {len(self.held_loops)} flops of the earlier change named after their registers")
        return output

    def fresh_net(self):
        self.nets += 1
        name = f"{self.args.net_prefix}{self.nets}"
        if name in self.base.driver or name in self.base.loads or name in self.base.key:
            fail(f"the new net {name} exists in the base already")
        return name

    # Signatures and cut candidates
    def signatures(self):
        print("patch: simulating both netlists on "
              f"{PATTERN_WIDTH * len(PATTERN_GROUPS)} patterns")
        self.values = Patterns(self.args.seed)
        self.mask = self.values.mask
        self.base_sig = self.base.simulate(self.values, self.mask)
        self.new_sig = self.new.simulate(self.values, self.mask)
        shifted = Design.__new__(Design)
        shifted.__dict__.update(self.base.__dict__)
        shifted.held = {self.scan_enable: 1}
        scan_sig = shifted.simulate(self.values, self.mask)
        width = self.mask.bit_length()
        self.candidates = defaultdict(list)
        refused = 0
        for net, value in self.base_sig.items():
            if net not in self.base.driver:
                if net not in self.base.key or "/" not in self.base.key[net] or net in self.base.ports:
                    continue
            if scan_sig.get(net) != value or value in (0, self.mask):
                refused += 1
                continue
            if re.match(r"(spare_|reset_tree|scan_enable_tree|clknet|eco_)", net) or net.startswith(self.args.net_prefix):
                refused += 1
                continue
            driver = self.base.driver.get(net)
            if driver and re.search(r"dlygate|tie", self.base.instances[driver[0]][0]):
                refused += 1
                continue
            self.candidates[value].append(net)
        print(f"patch: {sum(len(v) for v in self.candidates.values())} base nets can be cuts, {refused} refused")

    def match(self, net):
        """A base net equal to a net of the new netlist, or to its complement, and the other equal nets."""
        value = self.new_sig[net]
        for inverted in (False, True):
            found = []
            for candidate in sorted(self.candidates.get(value ^ self.mask if inverted else value, []),
                                    key=lambda n: (len(self.base.loads[n]), n))[:MAX_ALTERNATIVES]:
                proof = self.prove(net, candidate, inverted)
                if proof is not False:
                    found.append((candidate, proof))
            if found:
                self.alternatives[(found[0][0], inverted)] = [candidate for candidate, _ in found]
                return found[0][0], inverted, found[0][1]
        return None

    def nearest_copies(self):
        """Each input that equal base nets offer takes the copy whose driver is nearest, with room for a load."""
        taken = defaultdict(int)
        changed = 0
        for gate in self.gates:
            for pin, term in gate["inputs"].items():
                if term[0] != "base" or (term[1], term[2]) not in self.alternatives:
                    continue
                options = []
                for candidate in self.alternatives[(term[1], term[2])]:
                    loads = len(self.base.loads[candidate]) - self.removed_loads(candidate) + taken[candidate]
                    place = self.place_of(("base", candidate, False))
                    if place is not None and loads < FANOUT_LIMIT:
                        options.append((distance(place, gate["place"]), candidate))
                if not options:
                    continue
                best = min(options)[1]
                taken[best] += 1
                if best != term[1]:
                    gate["inputs"][pin] = ("base", best, term[2])
                    changed += 1
        print(f"patch: {changed} inputs take a nearer copy of their base net")

    def prove(self, net, candidate, inverted):
        keys = sorted(self.new.support(net, EXACT_SUPPORT) | self.base.support(candidate, EXACT_SUPPORT))
        if len(keys) > EXACT_SUPPORT:
            ones = bin(self.new_sig[net]).count("1")
            return "sampled" if MIN_ONES <= ones <= self.mask.bit_length() - MIN_ONES else False
        values, mask = truth_tables(keys)
        left = self.new.evaluate(net, values, mask)
        right = self.base.evaluate(candidate, values, mask)
        if inverted:
            right ^= mask
        return "exact" if left == right else False

    def gated_next(self, inst, net):
        """Next state of a new register behind a clock gate: its data where the gate is enabled, else itself."""
        cell, pins = self.new.instances[inst]
        owner = self.new.key.get(pins["CLK"], "").rsplit("/", 1)[0]
        if not self.new.instances.get(owner, ("",))[0].startswith("sg13g2_slgcp"):
            return self.new_sig.get(net)
        enable = self.new_sig[self.new.instances[owner][1]["GATE"]]
        state = self.new_sig[self.new.net_of_key[f"{inst}/Q"]]
        return (enable & self.new_sig[net]) | (~enable & state & self.mask)

    # Changed points
    def points(self):
        lib = self.lib
        self.new_registers = sorted(i for i, (c, p) in self.new.instances.items()
                                    if c in lib and lib[c]["seq"] and not c.startswith("sg13g2_slgcp")
                                    and i not in self.base.instances)
        new_keys = {f"{r}/Q" for r in self.new_registers}
        depends = {net: (frozenset([key]) if key in new_keys else frozenset()) for net, key in self.new.key.items()}
        for inst in self.new.order:
            cell, pins = self.new.instances[inst]
            inputs = frozenset().union(*[depends.get(pins.get(p), frozenset()) for p in lib[cell]["in"]])
            for pin in lib[cell]["out"]:
                if pin in pins:
                    depends[pins[pin]] = inputs
        self.depends = depends
        points = []
        for inst, (cell, pins) in sorted(self.new.instances.items()):
            if cell not in lib:
                names = [p for p, n in pins.items() if self.new.key.get(n) != f"{inst}/{p}"]
            elif lib[cell]["seq"]:
                names = [p for p in ("D", "GATE") if p in pins]
            else:
                continue
            for pin in names:
                net = pins[pin]
                if inst in self.new_registers:
                    points.append((inst, pin, net))
                    continue
                if inst not in self.base.instances:
                    fail(f"{inst} of the new netlist has no partner in the base")
                base_net = self.base.instances[inst][1].get(pin)
                if inst in self.held_loops and pin == "D":
                    # An earlier change holds this register with a loop on the free clock, so its next state is
                    # compared with the new register's gated one
                    if depends.get(net) or self.base_sig.get(base_net) != self.gated_next(inst, net):
                        fail(f"{inst} of the earlier change changes, which this script does not patch")
                    continue
                if depends.get(net) or self.new_sig.get(net) != self.base_sig.get(base_net):
                    points.append((inst, pin, net))
        for port, direction in self.new.ports.items():
            if direction == "output" and self.depends.get(port):
                fail(f"output port {port} changes, which this script does not patch")
        print(f"patch: {len(self.new_registers)} new registers and {len(points)} changed points")
        return points

    # Logic
    def resolve(self, net):
        """A base net, a new register, a constant or a patch gate for a net of the new netlist."""
        if net in self.cut:
            return self.cut[net]
        if net in ("1'b0", "1'b1"):
            self.cut[net] = ("const", int(net[-1]))
            return self.cut[net]
        if net in self.new.key:
            key = self.new.key[net]
            register = key.rsplit("/", 1)[0]
            if register in self.new_registers:
                self.cut[net] = ("register", register)
            elif key in self.new.ports and self.match(net):
                # Take an input port from its buffer tree, never from the pin, which only the port buffer may load
                found = self.match(net)
                self.cut[net] = ("base", found[0], found[1])
            elif key in self.base.net_of_key:
                self.cut[net] = ("base", self.base.net_of_key[key], False)
            else:
                fail(f"no base net for {key}")
            return self.cut[net]
        driver_inst, driver_pin = self.new.driver[net]
        cell, pins = self.new.instances[driver_inst]
        function = self.lib[cell]["out"][driver_pin]
        if function in ("0", "1"):
            self.cut[net] = ("const", int(function))
            return self.cut[net]
        if not self.depends.get(net):
            found = self.match(net)
            if found:
                self.proofs[found[2]] += 1
                self.cut[net] = ("base", found[0], found[1])
                return self.cut[net]
        if KIND_OF_CELL.get(cell) == "buf":
            self.cut[net] = self.resolve(pins["A"])
            return self.cut[net]
        if cell not in KIND_OF_CELL:
            fail(f"{driver_inst} is a {cell}, which no spare provides")
        inputs = {p: self.resolve(pins[p]) for p in self.lib[cell]["in"] if p in pins}
        output = self.fresh_net()
        self.gates.append({"kind": KIND_OF_CELL[cell], "master": cell, "inputs": inputs, "output_pin": driver_pin,
                           "net": output, "from": driver_inst})
        self.cut[net] = ("gate", output)
        return self.cut[net]

    def add_gate(self, kind, master, inputs, output_pin, origin):
        output = self.fresh_net()
        self.gates.append({"kind": kind, "master": master, "inputs": inputs, "output_pin": output_pin,
                           "net": output, "from": origin})
        return ("gate", output)

    def rectify(self, inst, pin, net):
        """Old net OR (new bit AND difference) where one new register bit changes a point."""
        keys = self.depends.get(net)
        if not keys or len(keys) != 1 or inst not in self.base.instances:
            return None
        key = next(iter(keys))
        old = self.base.instances[inst][1].get(pin)
        high = self.new.evaluate(net, Override(self.values, {key: self.mask}), self.mask)
        low = self.new.evaluate(net, Override(self.values, {key: 0}), self.mask)
        if low != self.base_sig.get(old):
            return None
        difference = high ^ low
        for inverted in (False, True):
            for candidate in sorted(self.candidates.get(difference ^ self.mask if inverted else difference, []),
                                    key=lambda n: (len(self.base.loads[n]), n)):
                term = ("base", candidate, inverted)
                bit = self.resolve(self.new.net_of_key[key])
                both = self.add_gate("and", "sg13g2_and2_1", {"A": bit, "B": term}, "X", inst)
                disjoint = (self.base_sig[old] & difference) == 0
                if disjoint:
                    result = self.add_gate("or", "sg13g2_or2_1", {"A": ("base", old, False), "B": both}, "X", inst)
                else:
                    result = self.add_gate("xor", "sg13g2_xor2_1", {"A": ("base", old, False), "B": both}, "X", inst)
                self.notes.append(f"{inst} {pin}: old net {old} {'OR' if disjoint else 'XOR'} "
                                  f"({key.rsplit('/', 1)[0]} AND {'NOT ' if inverted else ''}{candidate})")
                return result
        return None

    def rectify_mask(self, inst, pin, net):
        """Old net AND a condition, or old net OR a condition, where a point only clears or only sets.

        The condition is one register or input of the point's support, or two of them in an AND2 or OR2, either
        possibly inverted, and is shared between points."""
        if self.depends.get(net) or inst not in self.base.instances:
            return None
        old = self.base.instances[inst][1].get(pin)
        if old not in self.base_sig:
            return None
        before, after = self.base_sig[old], self.new_sig[net]
        clears, sets = before & ~after & self.mask, after & ~before & self.mask
        if clears and sets:
            return None
        pool = []
        for key in sorted(self.new.support(net, 64)):
            base_net = self.base.net_of_key.get(key)
            if base_net and key not in self.new.ports and base_net in self.base_sig:
                pool.append(base_net)
        terms = [(n, inverted) for n in pool for inverted in (False, True)]

        # Take an inverted term from an existing net of the complement where one is proved equal, to save an
        # inverter
        def plain(term):
            if not term[1]:
                return term
            if term in self.complements:
                return self.complements[term]
            self.complements[term] = complement(term)
            return self.complements[term]

        def complement(term):
            options = sorted(self.candidates.get(self.base_sig[term[0]] ^ self.mask, []),
                             key=lambda n: (len(self.base.loads[n]), n))
            for candidate in options[:MAX_ALTERNATIVES]:
                keys = self.base.support(candidate, EXACT_SUPPORT) | self.base.support(term[0], EXACT_SUPPORT)
                if len(keys) > EXACT_SUPPORT:
                    continue
                values, mask = truth_tables(sorted(keys))
                if self.base.evaluate(candidate, values, mask) == self.base.evaluate(term[0], values, mask) ^ mask:
                    return (candidate, False)
            return term

        def value(term):
            return self.base_sig[term[0]] ^ (self.mask if term[1] else 0)

        def fits(condition):
            return (before & condition) == after if clears else (before | condition) == after

        # Take the condition that needs the fewest spare gates, counting an inverter for each inverted term
        # that no existing net gives
        options = [(term,) for term in terms if fits(value(term))]
        for index, first in enumerate(terms):
            for second in terms[index + 1:]:
                if first[0] == second[0]:
                    continue
                for kind in ("or", "and"):
                    both = value(first) | value(second) if kind == "or" else value(first) & value(second)
                    if fits(both):
                        options.append((first, second, kind))

        def gates(option):
            inverters = sum(1 for t in option if isinstance(t, tuple) and t[1] and plain(t)[1])
            return (len(option) > 1) + inverters

        found = min(options, key=gates) if options else None
        if found is None:
            return None
        found = tuple(plain(t) if isinstance(t, tuple) else t for t in found)
        if found not in self.conditions:
            if len(found) == 1:
                self.conditions[found] = ("base", found[0][0], found[0][1])
            else:
                first, second, kind = found
                self.conditions[found] = self.add_gate(kind, f"sg13g2_{kind}2_1", {
                    "A": ("base", first[0], first[1]), "B": ("base", second[0], second[1])}, "X", inst)
        condition = self.conditions[found]
        kind = "and" if clears else "or"
        result = self.add_gate(kind, f"sg13g2_{kind}2_1", {"A": ("base", old, False), "B": condition}, "X", inst)
        names = " ".join(("NOT " if t[1] else "") + t[0] for t in found if isinstance(t, tuple))
        joined = f" {found[2].upper()} " if len(found) == 3 else ""
        if len(found) == 3:
            names = joined.join(("NOT " if t[1] else "") + t[0] for t in found[:2])
        self.notes.append(f"{inst} {pin}: old net {old} {kind.upper()} ({names}), checked on the patterns")
        return result

    def logic(self, points):
        self.cut = {}
        self.alternatives = {}
        self.conditions = {}
        self.complements = {}
        self.proofs = defaultdict(int)
        self.targets = {}
        for inst, pin, net in points:
            result = self.rectify(inst, pin, net)
            if result is None and self.args.second:
                result = self.rectify_mask(inst, pin, net)
            if result is None:
                result = self.resolve(net)
            self.targets[(inst, pin)] = result
        print(f"patch: {len(self.gates)} gates before the new registers' hold loops; cuts proved exactly "
              f"{self.proofs['exact']}, sampled {self.proofs['sampled']}")
        for note in self.notes:
            print(f"patch: {note}")

    # New registers
    def clock_source(self, design, net):
        seen = 0
        while net in design.driver and seen < 200:
            inst, _ = design.driver[net]
            cell, pins = design.instances[inst]
            if len(design.lib[cell]["in"]) != 1:
                return inst
            net = pins[design.lib[cell]["in"][0]]
            seen += 1
        if net in design.key:
            return design.key[net].rsplit("/", 1)[0]
        return net

    def registers(self):
        self.flops = {}
        for register in self.new_registers:
            cell, pins = self.new.instances[register]
            clock = pins["CLK"]
            gate = None
            if clock in self.new.key:
                owner = self.new.key[clock].rsplit("/", 1)[0]
                if self.new.instances.get(owner, ("",))[0].startswith("sg13g2_slgcp"):
                    gate = owner
            if gate is None:
                fail(f"{register} is not clocked through a clock gate, which this script expects")
            if gate not in self.base.instances:
                fail(f"clock gate {gate} of {register} is not in the base")
            base_gate_pins = self.base.instances[gate][1]
            domain = self.clock_source(self.base, base_gate_pins["CLK"])
            enable = self.targets.get((gate, "GATE"), ("base", base_gate_pins["GATE"], False))
            data = self.targets[(register, "D")]
            hold = self.add_gate("mux", "sg13g2_mux2_1", {"S": enable, "A0": ("register", register), "A1": data},
                                 "X", register)
            reset_net = pins.get("RESET_B")
            self.flops[register] = {"domain": domain, "gate": gate, "data": hold, "reset": reset_net}
        print(f"patch: {len(self.gates)} gates with the hold loops")

    # Binding
    def read_clock_names(self):
        """Names of the clocks that the constraints generate at root clock gates."""
        text = open(self.args.sdc).read().replace("\\\n", " ")
        self.clock_names = {}
        for match in re.finditer(r"create_generated_clock\s+-name\s+(\S+)[^\n]*?\[get_pins\s+\{?([^\]\s}]+)/\w+\}?\]",
                                 text):
            self.clock_names[match.group(2)] = match.group(1)
        if not self.clock_names:
            fail(f"{self.args.sdc} generates no clock at a gate")

    def spares(self):
        self.free = defaultdict(list)
        self.spare_flops = []
        taken = 0
        for inst, (cell, pins) in self.base.instances.items():
            match = re.match(r"spare_(\d+)_(\d+)_(flop|flop_1|mux|xor|nand|nor|and|or|inv|buf)$", inst)
            if not match:
                continue
            kind = "flop" if match.group(3).startswith("flop") else match.group(3)
            # On a base that a change has used, a spare is free while its inputs are tied, flops by their data
            # input alone
            inputs = ["D"] if kind == "flop" else self.lib[cell]["in"]
            drivers = [self.base.driver.get(pins.get(pin), ("", ""))[0] for pin in inputs]
            if self.args.second and not all(re.search(r"tie", self.base.instances.get(d, ("",))[0]) for d in drivers):
                taken += 1
                continue
            entry = {"instance": inst, "cluster": f"{match.group(1)}_{match.group(2)}", "kind": kind,
                     "master": cell, "place": self.places[inst]}
            if kind == "flop":
                entry["domain"] = self.clock_source(self.base, pins["CLK"])
                self.spare_flops.append(entry)
            else:
                self.free[kind].append(entry)
        print(f"patch: {taken} spares taken before, {len(self.spare_flops)} free spare flops, "
              + ", ".join(f"{len(v)} {k}" for k, v in sorted(self.free.items())))

    def sibling_place(self, register):
        bus, index = bus_of(register)
        best = None
        for inst in self.base.instances:
            other_bus, other_index = bus_of(inst)
            if other_bus == bus and inst in self.places:
                if best is None or abs(other_index - index) < abs(best[0] - index):
                    best = (other_index, inst)
        return self.places[best[1]] if best else None

    def bind_flops(self):
        pairs = []
        for register, flop in self.flops.items():
            target = self.sibling_place(register)
            flop["target"] = target
            for spare in self.spare_flops:
                if spare["domain"] == flop["domain"]:
                    pairs.append((distance(spare["place"], target), register, spare["instance"]))
        taken = set()
        for _, register, instance in sorted(pairs):
            if "spare" in self.flops[register] or instance in taken:
                continue
            self.flops[register]["spare"] = instance
            taken.add(instance)
        for register, flop in self.flops.items():
            if "spare" not in flop:
                fail(f"no spare flop of domain {flop['domain']} is left for {register}")
            flop["place"] = self.places[flop["spare"]]

    def bind_resets(self):
        leaves = defaultdict(list)
        for net, loads in self.base.loads.items():
            if loads and all(pin == "RESET_B" for _, pin in loads) and net in self.base.driver:
                leaves[self.base_sig[net]].append(net)
        used = defaultdict(int)
        requests = []
        for register, flop in self.flops.items():
            value = self.new_sig[flop["reset"]]
            for net in leaves.get(value, []):
                driver = self.places.get(self.base.driver[net][0])
                requests.append((distance(driver, flop["place"]), register, net))
        for _, register, net in sorted(requests):
            flop = self.flops[register]
            if "reset_leaf" in flop or len(self.base.loads[net]) + used[net] >= RESET_LEAF_LIMIT:
                continue
            flop["reset_leaf"] = net
            used[net] += 1
        for register, flop in self.flops.items():
            if "reset_leaf" not in flop:
                fail(f"no reset tree leaf with a free slot has the function of {register}'s reset")

    def place_of(self, term):
        kind = term[0]
        if kind == "base":
            driver = self.base.driver.get(term[1])
            if driver:
                return self.places.get(driver[0])
            key = self.base.key.get(term[1], "")
            return self.places.get(key.rsplit("/", 1)[0])
        if kind == "register":
            return self.flops[term[1]]["place"]
        if kind == "gate":
            gate = self.gate_by_net[term[1]]
            return gate.get("place")
        return None

    def bind_gates(self):
        self.gate_by_net = {g["net"]: g for g in self.gates}
        readers = defaultdict(list)
        for gate in self.gates:
            for term in gate["inputs"].values():
                if term[0] == "gate":
                    readers[term[1]].append(("gate", gate["net"]))
        for (inst, pin), term in self.targets.items():
            if term[0] == "gate" and inst not in self.flops:
                readers[term[1]].append(("fixed", self.places.get(inst)))
        for register, flop in self.flops.items():
            readers[flop["data"][1]].append(("fixed", flop["place"]))
        self.readers = readers

        def wanted(gate):
            points = [self.place_of(t) for t in gate["inputs"].values()]
            for kind, value in readers[gate["net"]]:
                points.append(value if kind == "fixed" else self.gate_by_net[value].get("place"))
            return centre(points)

        free = {kind: list(entries) for kind, entries in self.free.items()}
        for gate in self.gates:
            target = wanted(gate) or centre([f["place"] for f in self.flops.values()]
                                            + [self.places.get(inst) for inst, _ in self.targets])
            options = free.get(gate["kind"], [])
            if not options:
                fail(f"no spare {gate['kind']} is left")
            best = min(options, key=lambda e: distance(e["place"], target))
            options.remove(best)
            gate["spare"] = best
            gate["place"] = best["place"]
        self.refine(free)
        self.free_left = free

    def refine(self, free):
        """Moves and swaps that shorten the connections, weighted by the depth of the logic through each gate."""
        by_net = self.gate_by_net
        inputs_of = {g["net"]: [t for t in g["inputs"].values() if t[0] != "const"] for g in self.gates}
        level_in = {}
        for gate in self.gates:
            level_in[gate["net"]] = 1 + max([level_in.get(t[1], 0) for t in inputs_of[gate["net"]]
                                             if t[0] == "gate"], default=0)
        level_out = {}
        for gate in reversed(self.gates):
            level_out[gate["net"]] = 1 + max([level_out.get(v, 0) for k, v in self.readers[gate["net"]]
                                              if k == "gate"], default=0)
        depth = max(level_in[n] + level_out[n] for n in level_in)
        weight = {n: 1 + WEIGHT_SCALE * ((level_in[n] + level_out[n]) / depth) ** WEIGHT_POWER for n in level_in}

        def links(gate):
            net = gate["net"]
            found = []
            for term in inputs_of[net]:
                other = by_net[term[1]] if term[0] == "gate" else None
                found.append((other, self.place_of(term) if other is None else None,
                              max(weight[net], weight[term[1]]) if other else weight[net]))
            for kind, value in self.readers[net]:
                if kind == "fixed":
                    found.append((None, value, weight[net]))
                else:
                    found.append((by_net[value], None, max(weight[net], weight[value])))
            return found

        def cost(gate, place):
            total = 0.0
            for other, fixed, scale in links(gate):
                where = other["place"] if other is not None else fixed
                if where is not None:
                    total += scale * distance(place, where)
            return total

        for _ in range(8):
            moved = 0
            for gate in self.gates:
                kind = gate["kind"]
                here = cost(gate, gate["place"])
                best = None
                for spare in free.get(kind, []):
                    gain = here - cost(gate, spare["place"])
                    if gain > 1e-6 and (best is None or gain > best[0]):
                        best = (gain, spare, None)
                for other in self.gates:
                    if other is gate or other["kind"] != kind:
                        continue
                    before = here + cost(other, other["place"])
                    gate["place"], other["place"] = other["place"], gate["place"]
                    after = cost(gate, gate["place"]) + cost(other, other["place"])
                    gate["place"], other["place"] = other["place"], gate["place"]
                    gain = before - after
                    if gain > 1e-6 and (best is None or gain > best[0]):
                        best = (gain, None, other)
                if best is None:
                    continue
                if best[1] is not None:
                    free[kind].remove(best[1])
                    free[kind].append(gate["spare"])
                    gate["spare"] = best[1]
                    gate["place"] = best[1]["place"]
                else:
                    other = best[2]
                    gate["spare"], other["spare"] = other["spare"], gate["spare"]
                    gate["place"], other["place"] = other["place"], gate["place"]
                moved += 1
            if moved == 0:
                break
        print(f"patch: binding refined, logic depth {depth} gates")

    # Fan-out
    def buffer_loads(self):
        """Spare buffers near groups of new loads, where a net would exceed the fan-out limit or fan out far."""
        loads = defaultdict(list)
        for gate in self.gates:
            for pin, term in gate["inputs"].items():
                if term[0] in ("base", "register", "gate"):
                    loads[term].append((gate, pin))
        added = 0
        for term, readers in sorted(loads.items(), key=lambda item: str(item[0])):
            if term[0] == "base":
                existing = len(self.base.loads[term[1]]) - self.removed_loads(term[1])
            elif term[0] == "register":
                existing = 1
            else:
                existing = len(self.readers[term[1]]) - len(readers)
            source = self.place_of(term)
            spread = max(distance(source, g["place"]) for g, _ in readers) if source else 0.0
            far = term[0] == "base" and existing > 0 and spread > FAR_LOAD_UM

            # A far load is buffered only where a free buffer stands beside the driver, since a buffer a cluster
            # away would add its own round trip
            if far and source is not None and self.args.second:
                near = [e for e in self.free_left.get("buf", []) if distance(e["place"], source) <= FAR_LOAD_UM / 2]
                far = bool(near)
            if existing + len(readers) <= FANOUT_LIMIT and len(readers) <= NEW_LOADS_LIMIT and not far:
                continue
            readers = sorted(readers, key=lambda reader: (reader[0]["place"][1], reader[0]["place"][0]))
            size = NEW_LOADS_LIMIT
            for start in range(0, len(readers), size):
                group = readers[start:start + size]
                place = centre([g["place"] for g, _ in group])
                # A base driver is sized for its own loads, so its buffer stands beside it and drives the wire
                if far and source is not None:
                    place = source
                options = self.free_left.get("buf", [])
                if not options:
                    fail("no spare buf is left for fan-out")
                best = min(options, key=lambda e: distance(e["place"], place))
                options.remove(best)
                buffered = self.fresh_net()
                buffer = {"kind": "buf", "master": "sg13g2_buf_2", "inputs": {"A": term}, "output_pin": "X",
                          "net": buffered, "from": "fan-out", "spare": best, "place": best["place"]}
                self.gates.append(buffer)
                self.gate_by_net[buffered] = buffer
                for gate, pin in group:
                    gate["inputs"][pin] = ("gate", buffered)
                added += 1
        if added:
            print(f"patch: {added} spare buffers drive groups of at most {NEW_LOADS_LIMIT} new loads")

    def removed_loads(self, net):
        return sum(1 for (inst, pin) in self.targets if self.base.instances.get(inst, (None, {}))[1].get(pin) == net
                   and inst not in self.flops)

    # Output
    def net_of(self, term, gate=None):
        kind = term[0]
        if kind == "base":
            if term[2]:
                return self.inverted_net(term[1], gate)
            return term[1]
        if kind == "register":
            return self.flops[term[1]]["q_net"]
        if kind == "gate":
            return term[1]
        if kind == "const":
            cluster = gate["spare"]["cluster"] if gate else None
            return f"spare_{cluster}_high" if term[1] else f"spare_{cluster}_low_0"
        fail(f"unknown term {term}")

    def inverted_net(self, net, gate):
        if net not in self.inverters:
            options = self.free_left.get("inv", [])
            place = gate["place"] if gate else None
            best = min(options, key=lambda e: distance(e["place"], place or (0, 0)))
            options.remove(best)
            output = self.fresh_net()
            inverter = {"kind": "inv", "master": "sg13g2_inv_2", "inputs": {"A": ("base", net, False)},
                        "output_pin": "Y", "net": output, "from": "complement", "spare": best,
                        "place": best["place"]}
            self.extra.append(inverter)
            self.gate_by_net[output] = inverter
            self.inverters[net] = output
        return self.inverters[net]

    def write(self):
        self.inverters = {}
        self.extra = []
        for register, flop in self.flops.items():
            flop["q_net"] = register.replace("$_DFF_PP0_", "")
        lines = ["# Metal-only patch, written by scripts/eco_patch.py; do not edit", ""]
        connections = []
        record = {"spares": [], "reset_slots": [], "nets_changed": [], "ties_released": []}
        gates = list(self.gates)
        for gate in gates:
            inputs = {pin: self.net_of(term, gate) for pin, term in gate["inputs"].items()}
            gate["connections"] = dict(inputs, **{gate["output_pin"]: gate["net"]})
        for gate in self.extra:
            gate["connections"] = {"A": gate["inputs"]["A"][1], gate["output_pin"]: gate["net"]}
        for gate in gates + self.extra:
            for pin, net in gate["connections"].items():
                connections.append((gate["spare"]["instance"], pin, net))
            record["spares"].append({"instance": gate["spare"]["instance"], "kind": gate["kind"],
                                     "cluster": gate["spare"]["cluster"], "master": gate["master"],
                                     "role": "buffer" if gate["from"] == "fan-out" else "gate",
                                     "serves": gate["from"], "connections": gate["connections"]})
        for register, flop in self.flops.items():
            spare = flop["spare"]
            base_pins = self.base.instances[spare][1]
            data = self.net_of(flop["data"])
            connections.append((spare, "D", data))
            connections.append((spare, "RESET_B", flop["reset_leaf"]))
            lines.append(f"eco_rename_net {{{base_pins['Q']}}} {{{flop['q_net']}}}")
            record["spares"].append({"instance": spare, "kind": "flop_1" if spare.endswith("_flop_1") else "flop",
                                     "cluster": spare[6:].rsplit("_flop", 1)[0],
                                     "master": self.base.instances[spare][0], "role": "flop",
                                     "register": flop["q_net"],
                                     "domain": self.clock_names.get(flop["domain"], flop["domain"]),
                                     "q_net_before": base_pins["Q"],
                                     "connections": {"D": data, "RESET_B": flop["reset_leaf"],
                                                     "Q": flop["q_net"], "CLK": base_pins["CLK"],
                                                     "SCD": base_pins["SCD"], "SCE": base_pins["SCE"]}})
            record["reset_slots"].append({"flop": spare, "register": flop["q_net"], "net": flop["reset_leaf"],
                                          "loads_before": len(self.base.loads[flop["reset_leaf"]])})
        for (inst, pin), term in sorted(self.targets.items()):
            if inst in self.flops:
                continue
            connections.append((inst, pin, self.net_of(term)))
        changed = set()
        tie_loads = {}
        for inst, pin, net in connections:
            old = self.base.instances[inst][1].get(pin)
            if old == net:
                continue
            for tie, step in ((old, -1), (net, 1)):
                if tie and tie.startswith("spare_") and re.search(r"_(low_\d|high)$", tie):
                    tie_loads.setdefault(tie, len(self.base.loads[tie]))
                    tie_loads[tie] += step
            if old:
                changed.add(old)
            changed.add(net)
            lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        record["ties_released"] = [tie for tie, loads in tie_loads.items() if loads == 0]
        for slot in record["reset_slots"]:
            slot["loads_after"] = slot["loads_before"] + sum(1 for s in record["reset_slots"]
                                                             if s["net"] == slot["net"])
        renamed = {self.base.instances[f["spare"]][1]["Q"]: f["q_net"] for f in self.flops.values()}
        record["nets_changed"] = sorted(renamed.get(n, n) for n in changed)
        for spare in record["spares"]:
            spare["connections"] = {pin: renamed.get(net, net) for pin, net in spare["connections"].items()}
        record["ties_released"] = sorted(set(record["ties_released"]))
        record["tie_loads_after"] = dict(sorted(tie_loads.items()))
        record["notes"] = self.notes
        lines.append("")
        open(self.args.tcl, "w").write("\n".join(lines))
        pins = [f"{g['spare']['instance']}/{g['output_pin']}" for g in gates + self.extra]
        pins += [f"{flop['spare']}/Q" for flop in self.flops.values()]
        pins += [f"{inst}/{pin}" for (inst, pin) in sorted(self.targets) if inst not in self.flops]
        open(self.args.pins, "w").write("\n".join(pins) + "\n")
        json.dump(record, open(self.args.record, "w"), indent=1)
        self.summary(record)

    def summary(self, record):
        kinds = defaultdict(int)
        clusters = set()
        for entry in record["spares"]:
            kinds[entry["kind"]] += 1
            clusters.add(entry["cluster"])
        print("patch: spares taken: " + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
              + f", in {len(clusters)} clusters")
        print(f"patch: {len(record['nets_changed'])} nets change their pins, "
              f"{len(record['ties_released'])} tie nets are left without loads")
        far = 0.0
        for gate in self.gates + self.extra:
            for term in gate["inputs"].values():
                place = self.place_of(term) if term[0] != "const" else None
                if place:
                    far = max(far, distance(place, gate["place"]))
        print(f"patch: longest connection between bound cells, by Manhattan distance of their origins: {far:.0f} um")
        for register, flop in sorted(self.flops.items()):
            print(f"patch: {register} on {flop['spare']} ({flop['domain']}), reset from {flop['reset_leaf']}, "
                  f"{distance(flop['place'], flop['target']):.0f} um from its sibling")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base")
    parser.add_argument("--new", required=True, help="new RTL synthesized onto the spare kinds")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--sdc", required=True, help="constraints that name the generated clocks")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--tcl", required=True, help="connection edits to write")
    parser.add_argument("--record", required=True, help="record of the spares taken")
    parser.add_argument("--pins", required=True, help="list of the pins whose paths the change makes")
    parser.add_argument("--base-record", help="record of an earlier change on the base, whose flops it names")
    parser.add_argument("--second", action="store_true",
                        help="a later change: spares must be free, points that only set or clear take one gate on "
                             "their old net, and far loads take a buffer only beside their driver")
    parser.add_argument("--net-prefix", default="eco_net_", help="name of the new nets, before their number")
    args = parser.parse_args()

    patch = Patch(args)
    patch.signatures()
    points = patch.points()
    patch.logic(points)
    patch.read_clock_names()
    patch.spares()
    patch.registers()
    patch.bind_flops()
    patch.bind_resets()
    patch.bind_gates()
    patch.nearest_copies()
    patch.buffer_loads()
    patch.write()
    print("patch written")


if __name__ == "__main__":
    main()
