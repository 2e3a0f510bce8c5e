import argparse
import gzip
import hashlib
import os
import random
import subprocess
import time
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR\d|XNOR\d|MAJ|MAJI|FA|HA)$")
SUM_OF_PRODUCTS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    match = re.match(r"^(.*?)(x\d+|xp\d+)f?(_ASAP7_75t_[A-Z]+)?$", master)
    return match.group(1) if match else master


# LIBRARY
class Library:
    def __init__(self, lef_files):
        self.pins = {}
        self.blocks = set()
        for path in lef_files:
            master = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                    self.pins[master][pin] = ["INPUT", "SIGNAL"]
                elif master and pin and words[0] == "DIRECTION":
                    self.pins[master][pin][0] = words[1]
                elif master and pin and words[0] == "USE":
                    self.pins[master][pin][1] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def direction(self, master, pin):
        entry = self.pins.get(master, {}).get(pin)
        if entry is None:
            raise KeyError(f"{master} has no pin {pin}")
        return entry[0]

    def is_supply(self, master, pin):
        return self.pins[master][pin][1] in ("POWER", "GROUND")

    def bus_width(self, master, bus):
        return sum(1 for pin in self.pins.get(master, {}) if pin.startswith(bus + "["))

    def kind(self, master):
        if master in self.blocks:
            return "macro"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if REGISTER.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        if not any(entry[0] == "OUTPUT" and entry[1] != "POWER" for entry in self.pins.get(master, {}).values()):
            return "physical"
        return "gate"


# NETLIST
def database_name(raw, escaped):
    """Names as the layout database keeps them: escaped identifiers with their brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", raw) if escaped else raw


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain, index, number, other = match.groups()
        if escaped is not None:
            yield ("name", database_name(escaped, True))
        elif plain is not None:
            yield ("name", plain)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.parse(list(tokens(text)))
        self.index()

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", None)

        def skip_statement():
            while take() != ("punct", ";"):
                pass

        def net_name():
            kind, value = take()
            if kind != "name":
                raise ValueError(f"{self.path}: net expected, found {value}")
            if peek()[0] == "index":
                value += take()[1]
            return value

        while position < len(stream):
            kind, word = take()
            if word in ("module",):
                skip_statement()
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout"):
                bits = None
                if peek()[0] == "index":
                    high, low = (int(value) for value in peek()[1][1:-1].split(":"))
                    take()
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    name = net_name()
                    for bit in ([name] if bits is None else [f"{name}[{i}]" for i in bits]):
                        self.ports[bit] = word
                    if take() == ("punct", ";"):
                        break
            elif word in ("wire", "supply0", "supply1"):
                skip_statement()
            elif word == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            elif kind == "name":
                master = word
                name = take()[1]
                if take() != ("punct", "("):
                    raise ValueError(f"{self.path}: instance {name} has no pin list")
                pins = {}
                while peek() != ("punct", ")"):
                    if take() != ("punct", "."):
                        raise ValueError(f"{self.path}: {name}: named pins only")
                    pin = take()[1]
                    take()
                    nets = []
                    if peek() == ("punct", "{"):
                        take()
                        while peek() != ("punct", "}"):
                            if peek() == ("punct", ","):
                                take()
                                continue
                            nets.append(net_name())
                        take()
                    elif peek() != ("punct", ")"):
                        nets.append(net_name())
                    take()
                    if len(nets) == 1 and self.library.bus_width(master, pin) == 0:
                        pins[pin] = nets[0]
                    elif nets:
                        width = self.library.bus_width(master, pin)
                        if width != len(nets):
                            raise ValueError(f"{self.path}: {name}.{pin} takes {width} bits, not {len(nets)}")
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{width - 1 - offset}]"] = net
                    if peek() == ("punct", ","):
                        take()
                take()
                if take() != ("punct", ";"):
                    raise ValueError(f"{self.path}: {name}: ';' expected")
                self.cells[name] = (master, pins)
            else:
                raise ValueError(f"{self.path}: unexpected {word}")

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                if self.library.is_supply(master, pin):
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.library.kind(self.cells[name][0])

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if self.library.direction(master, pin) != "OUTPUT" and not self.library.is_supply(master, pin)}

    def sequential(self):
        return [name for name in self.cells if self.kind(name) in ("register", "clock_gate", "macro")]


# STRUCTURAL HASH
# A net's hash names the cone behind it: gates by function and pin, buffers
# and inverter pairs left out, the inputs of symmetric gates sorted. The cone
# ends at registers, clock gates, macros and ports, which go by name.
class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverse = {}
        self.depth = {}

    @staticmethod
    def digest(*parts):
        return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()

    def inputs_key(self, function, inputs):
        if SYMMETRIC.match(function):
            return tuple(sorted(inputs.values()))
        if SUM_OF_PRODUCTS.match(function):
            groups = defaultdict(list)
            for pin, value in inputs.items():
                groups[pin[0]].append(value)
            return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        return tuple(sorted(inputs.items()))

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.memo[current] = self.digest("undriven", current)
                self.depth[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.memo[current] = self.digest("port", pin)
                self.depth[current] = 0
                stack.pop()
                continue
            kind = self.netlist.kind(name)
            master = self.netlist.cells[name][0]
            if kind in ("register", "clock_gate", "macro"):
                self.memo[current] = self.digest("leaf", name, pin)
                self.depth[current] = 0
                stack.pop()
                continue
            if kind == "tie":
                self.memo[current] = self.digest("constant", master.startswith("TIEHI"))
                self.depth[current] = 0
                stack.pop()
                continue
            inputs = self.netlist.inputs(name)
            pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if pending:
                if len(stack) > 100000:
                    raise RecursionError(f"combinational loop near {name}")
                stack.extend(pending)
                continue
            function = function_of(master)
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            depth = max([self.depth[input_net] for input_net in inputs.values()] + [0])
            if BUFFER.match(function) and len(values) == 1:
                value = next(iter(values.values()))
                self.depth[current] = depth + 1
            elif INVERTER.match(function) and len(values) == 1:
                inner = next(iter(values.values()))
                if inner in self.inverse:
                    value = self.inverse[inner]
                else:
                    value = self.digest("INV", inner)
                    self.inverse[value] = inner
                self.depth[current] = depth + 1
            else:
                value = self.digest(function, pin, self.inputs_key(function, values))
                self.depth[current] = 0
            self.memo[current] = value
            stack.pop()
        return self.memo[net]


def endpoints(netlist, hasher):
    """Inputs of registers, clock gates and macros, and output ports, with the hash of their cone."""
    found = {}
    for name in netlist.sequential():
        master, pins = netlist.cells[name]
        for pin, entry in netlist.library.pins[master].items():
            if entry[0] == "OUTPUT" or entry[1] in ("POWER", "GROUND"):
                continue
            net = pins.get(pin)
            found[(name, pin)] = hasher(net) if net is not None else "open"
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = hasher(port)
    return found


# CELL FUNCTIONS
class Functions:
    """Output functions of the cells from their Liberty, as Python functions of bit-parallel words."""

    def __init__(self, liberty_files):
        self.outputs = {}
        self.formulas = {}
        for path in liberty_files:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as liberty:
                for line in liberty:
                    match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match:
                        if match.group(1) == "cell":
                            cell, pin = match.group(2), None
                        else:
                            pin = match.group(2)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.outputs.setdefault(cell, {})[pin] = self.compile(match.group(1))
                        self.formulas.setdefault(cell, {})[pin] = self.compile(match.group(1), formula=True)

    @staticmethod
    def compile(text, formula=False):
        items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        position = 0

        def peek():
            return items[position] if position < len(items) else None

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        def either():
            left = exclusive()
            while peek() in ("+", "|"):
                take()
                left = f"(or {left} {exclusive()})" if formula else f"({left} | {exclusive()})"
            return left

        def exclusive():
            left = both()
            while peek() == "^":
                take()
                left = f"(xor {left} {both()})" if formula else f"({left} ^ {both()})"
            return left

        def both():
            left = unary()
            while peek() is not None and peek() not in ("+", "|", "^", ")"):
                if peek() in ("*", "&"):
                    take()
                left = f"(and {left} {unary()})" if formula else f"({left} & {unary()})"
            return left

        def unary():
            if peek() == "!":
                take()
                return f"(not {unary()})" if formula else f"(mask ^ {unary()})"
            item = take()
            if item == "(":
                value = either()
                take()
            elif item == "0":
                value = "false" if formula else "0"
            elif item == "1":
                value = "true" if formula else "mask"
            else:
                value = "{" + item + "}" if formula else f"values[{item!r}]"
            while peek() == "'":
                take()
                value = f"(not {value})" if formula else f"(mask ^ {value})"
            return value

        if formula:
            return either()
        return eval("lambda values, mask: " + either())


# SIMULATION
# Every leaf (port, register, clock gate or macro output) takes a word of
# random patterns that depends on its name alone, so that the same leaf gets
# the same patterns in every netlist. Part of the patterns makes all bits of
# one index equal across buses, and part is mostly 0 or mostly 1, so that
# comparisons and wide terms also toggle.
WIDTH = 4096


def leaf_pattern(key):
    generator = random.Random(key)
    quarter = WIDTH // 4
    plain = generator.getrandbits(2 * quarter)
    indices = re.findall(r"(\d+)\\?\]", key)
    bus = random.Random("bit " + (indices[-1] if indices else "")).getrandbits(quarter)
    eighth = WIDTH // 8
    sparse = generator.getrandbits(eighth) & generator.getrandbits(eighth) & generator.getrandbits(eighth)
    dense = generator.getrandbits(eighth) | generator.getrandbits(eighth) | generator.getrandbits(eighth)
    return plain | bus << (2 * quarter) | sparse << (3 * quarter) | dense << (3 * quarter + eighth)


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = (1 << WIDTH) - 1

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.memo[current] = leaf_pattern(pin)
                stack.pop()
                continue
            kind = self.netlist.kind(name)
            if kind in ("register", "clock_gate", "macro"):
                self.memo[current] = leaf_pattern(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = self.netlist.inputs(name)
            pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            function = self.functions.outputs.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"{master} has no function for {pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = function(values, self.mask)
            stack.pop()
        return self.memo[net]


class Levels:
    """Gates between a net and the leaves of its cone, buffers and inverters not counted."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port" or self.netlist.kind(source[0]) != "gate":
                self.memo[current] = 0
                stack.pop()
                continue
            inputs = self.netlist.inputs(source[0])
            pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = function_of(self.netlist.cells[source[0]][0])
            step = 0 if BUFFER.match(function) or INVERTER.match(function) else 1
            self.memo[current] = max([self.memo[input_net] for input_net in inputs.values()] + [0]) + step
            stack.pop()
        return self.memo[net]


def simulated_endpoints(netlist, simulator):
    found = {}
    for name in netlist.sequential():
        for pin, net in netlist.inputs(name).items():
            found[(name, pin)] = simulator(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = simulator(port)
    return found


# PROOF
# Pairs of nets that agree in simulation but differ in structure are proved
# equal in one run of ABC: both cones go into a miter, one output for each
# pair, and the outputs that fraiging leaves constant 0 are proved. An output
# that it cannot settle counts as a difference.
class Prover:
    def __init__(self, functions, netlists, work):
        self.functions = functions
        self.netlists = netlists
        self.work = work
        self.covers = {}

    def cover(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.covers:
            count = len(inputs)
            values = {}
            for position, name in enumerate(inputs):
                values[name] = sum(1 << row for row in range(1 << count) if row >> position & 1)
            onset = self.functions.outputs[master][pin](values, (1 << (1 << count)) - 1)
            rows = [row for row in range(1 << count) if onset >> row & 1]
            value = "1"
            if len(rows) > (1 << count) // 2:
                rows = [row for row in range(1 << count) if not onset >> row & 1]
                value = "0"
            lines = ["".join("1" if row >> position & 1 else "0" for position in range(count)) + " " + value
                     for row in rows]
            if not lines:
                lines = [] if value == "1" else ["-" * count + " 1"]
            self.covers[key] = lines
        return self.covers[key]

    def prove(self, pairs):
        """pairs: ((side, net), (side, net), inverted); returns True for each pair proved equal (or complementary)."""
        if not pairs:
            return []
        names = {}
        leaves = {}
        lines = []

        def name_of(side, net):
            netlist = self.netlists[side]
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in names:
                    stack.pop()
                    continue
                label = f"{side}{len(names)}"
                source = netlist.driver.get(current)
                if source is None or (source[0] != "port" and netlist.kind(source[0]) == "tie"):
                    high = source is not None and netlist.cells[source[0]][0].startswith("TIEHI")
                    lines.append(f".names {label}" + ("\n1" if high else ""))
                    names[(side, current)] = label
                    stack.pop()
                    continue
                name, pin = source
                if name == "port" or netlist.kind(name) in ("register", "clock_gate", "macro"):
                    key = pin if name == "port" else f"{name}/{pin}"
                    if key not in leaves:
                        leaves[key] = f"x{len(leaves)}"
                    names[(side, current)] = leaves[key]
                    stack.pop()
                    continue
                inputs = netlist.inputs(name)
                pending = [input_net for input_net in inputs.values() if (side, input_net) not in names]
                if pending:
                    stack.extend(pending)
                    continue
                order = sorted(inputs)
                master = netlist.cells[name][0]
                lines.append(".names " + " ".join(names[(side, inputs[input_pin])] for input_pin in order) + f" {label}")
                lines.extend(self.cover(master, pin, order))
                names[(side, current)] = label
                stack.pop()
            return names[(side, net)]

        outputs = []
        for (side_a, net_a), (side_b, net_b), inverted in pairs:
            a, b = name_of(side_a, net_a), name_of(side_b, net_b)
            output = f"m{len(outputs)}"
            outputs.append(output)
            lines.append(f".names {a} {b} {output}\n" + ("11 1\n00 1" if inverted else "10 1\n01 1"))
        miter = os.path.join(self.work, "eco_cones_miter.blif")
        proved = os.path.join(self.work, "eco_cones_proved.blif")
        with open(miter, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(leaves.values()) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig; write_blif {proved}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(proved):
            raise RuntimeError(f"ABC failed: {result.stdout[-500:]} {result.stderr[-500:]}")
        constant = set()
        text = open(proved).read()
        for match in re.finditer(r"^\.names (\S+)\n((?:[ 01-]*\n)*?)(?=\.|\Z)", text, re.M):
            if match.group(2).strip() in ("", "0"):
                constant.add(match.group(1))
        return [output in constant for output in outputs]


# EDIT SCRIPT
def tcl_word(value):
    if re.search(r"[{}\s\\$\[\]\";]", value):
        if value.endswith("\\") or value.count("{") != value.count("}"):
            raise ValueError(f"name not writable in Tcl: {value}")
        return "{" + value + "}"
    return value


class Patch:
    """The gates of the changed cones, copied from the new netlist onto the layout's nets."""

    def __init__(self, new, new_hash, layout, layout_hash, prefix, added):
        self.new = new
        self.new_hash = new_hash
        self.layout = layout
        self.layout_hash = layout_hash
        self.prefix = prefix
        self.added = added
        self.cells = {}
        self.nets = []
        self.connections = []
        self.pin_nets = []
        self.by_hash = {}
        self.reused = 0
        self.proven = {}
        self.inverter = None
        self.inverted = {}
        self.layout_by_hash = {}
        for net in layout.driver:
            value = layout_hash(net)
            rank = (layout_hash.depth.get(net, 0), net)
            if layout.driver[net][0] == "port":
                rank = (1, net)
            best = self.layout_by_hash.get(value)
            if best is None or rank < best[0]:
                self.layout_by_hash[value] = (rank, net)
        # An input port's own net ranks after its buffer's, so that new loads hang on the buffer.
        for net, source in layout.driver.items():
            if source[0] != "port":
                continue
            value = layout_hash(net)
            for load, pin in layout.loads.get(net, []):
                if load != "port" and BUFFER.match(function_of(layout.cells[load][0])):
                    buffered = layout.cells[load][1].get("Y")
                    if buffered and layout_hash(buffered) == value:
                        self.layout_by_hash[value] = ((0, buffered), buffered)

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def realize(self, net):
        """The layout net, existing or new, that carries what net carries in the new netlist."""
        value = self.new_hash(net)
        if value in self.by_hash:
            return self.by_hash[value]
        if value in self.layout_by_hash:
            self.reused += 1
            result = self.layout_by_hash[value][1]
            self.by_hash[value] = result
            return result
        if net in self.proven:
            self.reused += 1
            result, inverted = self.proven[net]
            if inverted and ("inverter", result) in self.cells:
                result = self.inverted[result]
            elif inverted:
                copy = f"{self.prefix}cell_{len(self.cells)}"
                self.cells[("inverter", result)] = (copy, self.inverter)
                output = self.new_net()
                self.connections.append((copy, "Y", output))
                self.connections.append((copy, "A", result))
                self.inverted[result] = output
                result = output
            self.by_hash[value] = result
            return result
        source = self.new.driver.get(net)
        if source is None:
            raise ValueError(f"{net} is undriven in the new netlist")
        name, pin = source
        if name == "port":
            raise ValueError(f"input port {pin} is not in the layout")
        kind = self.new.kind(name)
        if kind in ("register", "clock_gate", "macro"):
            if name not in self.layout.cells and name not in self.added:
                raise ValueError(f"{name} is in neither the layout nor the added registers")
            result = self.new_net()
            self.pin_nets.append((name, pin, result))
            self.by_hash[value] = result
            return result
        master, pins = self.new.cells[name]
        function = function_of(master)
        if BUFFER.match(function) and len(self.new.inputs(name)) == 1:
            result = self.realize(next(iter(self.new.inputs(name).values())))
            self.by_hash[value] = result
            return result
        # An inverter pair shares its hash with the net before it, so the pair
        # is left out; a copy of it could close a loop through the memo.
        if INVERTER.match(function) and len(self.new.inputs(name)) == 1:
            inner = self.new.driver.get(next(iter(self.new.inputs(name).values())))
            if inner and inner[0] != "port" and self.new.kind(inner[0]) == "gate" \
                    and INVERTER.match(function_of(self.new.cells[inner[0]][0])) and len(self.new.inputs(inner[0])) == 1:
                result = self.realize(next(iter(self.new.inputs(inner[0]).values())))
                self.by_hash[value] = result
                return result
        copy = self.cells.get(name, (None,))[0]
        if copy is None:
            copy = f"{self.prefix}cell_{len(self.cells)}"
            self.cells[name] = (copy, master)
        inputs = [(input_pin, self.realize(input_net)) for input_pin, input_net in self.new.inputs(name).items()]
        result = self.new_net()
        self.connections.append((copy, pin, result))
        self.connections.extend((copy, input_pin, input_net) for input_pin, input_net in inputs)
        self.by_hash[value] = result
        return result


def clock_root(netlist, net):
    """The clock port behind a net, through clock gates and buffers."""
    for _ in range(1000):
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "port":
            return pin
        inputs = netlist.inputs(name)
        net = inputs.get("CLK") or (next(iter(inputs.values())) if len(inputs) == 1 else None)
        if net is None:
            return None
    return None


def masters_of(patch, registers):
    masters = {copy: master for copy, master in patch.cells.values()}
    masters.update({name: master for name, master, status, root in registers})
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--changes", required=True, help="change list to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan-swap", default="DFFHQN:SDFH", help="register master prefix and its scan twin")
    parser.add_argument("--level-slack", type=int, default=1, help="extra gate levels allowed on a reused net")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="cell for a layout net taken inverted")
    args = parser.parse_args()
    env = os.environ
    library = Library([env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split())

    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    new_hash = Hasher(new)
    layout_hash = Hasher(layout)
    new_ends = endpoints(new, new_hash)

    old = Netlist(args.old, library)
    old_hash = Hasher(old)
    old_ends = endpoints(old, old_hash)

    # CHANGED LOGIC
    old_sequential = {name: old.cells[name][0] for name in old.sequential()}
    new_sequential = {name: new.cells[name][0] for name in new.sequential()}
    added = sorted(set(new_sequential) - set(old_sequential))
    removed = sorted(set(old_sequential) - set(new_sequential))
    for name in set(old_sequential) & set(new_sequential):
        if function_of(old_sequential[name]) != function_of(new_sequential[name]):
            raise ValueError(f"{name} changes from {old_sequential[name]} to {new_sequential[name]}")
    for name in added:
        if new.kind(name) not in ("register", "clock_gate"):
            raise ValueError(f"new {new.kind(name)} {name}: only registers and clock gates can be added")
    for name in removed:
        if old.kind(name) not in ("register", "clock_gate"):
            raise ValueError(f"removed {old.kind(name)} {name}: only registers and clock gates can be removed")
    for name in added:
        if name in layout.cells:
            raise ValueError(f"added register {name} is already in the layout")
    # An endpoint changes where simulation tells its cone from the release's.
    # Resynthesis rebuilds many cones that it leaves equal, which only the
    # structural hash would count as changed.
    functions = Functions(args.liberty)
    old_simulated = simulated_endpoints(old, Simulator(old, functions))
    new_simulated = simulated_endpoints(new, Simulator(new, functions))
    changed = [key for key, value in new_simulated.items()
               if key in old_simulated and old_simulated[key] != value and key[0] not in added]
    rebuilt = [key for key, value in new_ends.items()
               if key in old_ends and old_ends[key] != value and old_simulated[key] == new_simulated[key]]
    work = os.path.dirname(os.path.abspath(args.changes))
    prover = Prover(functions, {"o": old, "n": new, "l": layout}, work)
    endpoint_net = lambda netlist, key: key[1] if key[0] == "port" else netlist.inputs(key[0])[key[1]]
    proved = prover.prove([(("o", endpoint_net(old, key)), ("n", endpoint_net(new, key)), False) for key in rebuilt])
    unproved = [key for key, equal in zip(rebuilt, proved) if not equal]
    changed = sorted(changed + unproved)
    layout_ends = endpoints(layout, layout_hash)
    restructured = sum(1 for key, value in old_ends.items()
                       if key in layout_ends and key[1] != "CLK" and layout_ends[key] != value)

    # PATCH
    patch = Patch(new, new_hash, layout, layout_hash, args.prefix, set(added))

    # Nets of the changed cones that some layout net matches in simulation are
    # proved equal to it, and the patch then takes the layout's net.
    new_simulator = Simulator(new, functions)
    layout_simulator = Simulator(layout, functions)
    # A layout net stands in for a net of the new netlist only if it is no
    # deeper in gates, by ECO_LEVEL_SLACK at most: a layout net that the
    # release computed late, at the end of a long path, would otherwise make
    # the copied logic behind it later still.
    new_levels = Levels(new)
    layout_levels = Levels(layout)
    layout_by_value = {}
    for net in layout.driver:
        if layout.driver[net][0] == "port" or layout.kind(layout.driver[net][0]) not in ("register", "clock_gate", "macro"):
            value = layout_simulator(net)
            rank = (layout_levels(net), layout_hash.depth.get(net, 0), net)
            if value not in layout_by_value or rank < layout_by_value[value][0]:
                layout_by_value[value] = (rank, net)
    roots = [pin if name == "port" else new.inputs(name)[pin] for name, pin in changed if pin != "CLK"]
    roots += [net for name in added for pin, net in new.inputs(name).items() if pin != "CLK"]
    candidates = []
    seen = set()
    while roots:
        net = roots.pop()
        if net in seen or new_hash(net) in patch.layout_by_hash:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None or source[0] == "port" or new.kind(source[0]) != "gate":
            continue
        value = new_simulator(net)
        inverse = new_simulator.mask ^ value
        limit = new_levels(net) + args.level_slack
        if value in layout_by_value and layout_by_value[value][0][0] <= limit:
            candidates.append((net, layout_by_value[value][1], False))
        elif inverse in layout_by_value and layout_by_value[inverse][0][0] <= limit:
            candidates.append((net, layout_by_value[inverse][1], True))
        roots.extend(new.inputs(source[0]).values())
    results = prover.prove([(("n", net), ("l", layout_net), inverted) for net, layout_net, inverted in candidates])
    patch.proven = {net: (layout_net, inverted)
                    for (net, layout_net, inverted), equal in zip(candidates, results) if equal}
    patch.inverter = args.inverter
    reconnect = []
    clocks = []
    for key in changed:
        name, pin = key
        if pin == "CLK" and name != "port":
            clocks.append((name, pin, new.inputs(name)["CLK"]))
            continue
        net = patch.realize(pin if name == "port" else new.inputs(name)[pin])
        reconnect.append((name, pin, net))
    registers = []
    swap_from, swap_to = args.scan_swap.split(":")
    for name in added:
        master = new.cells[name][0]
        scan = master.startswith(swap_from)
        layout_master = swap_to + master[len(swap_from):].replace("_ASAP7_75t_SL", "_ASAP7_75t_L") if scan else master
        clock_net = new.inputs(name)["CLK"]
        if new.kind(name) == "clock_gate":
            status = "clock_gate"
        else:
            status = "scan" if scan else "no scan twin with this reset"
        registers.append((name, layout_master, status, clock_root(new, clock_net)))
        # A register behind an added clock gate takes that gate's output.
        if new.driver.get(clock_net, ("port",))[0] in added:
            reconnect.append((name, "CLK", patch.realize(clock_net)))
        else:
            clocks.append((name, "CLK", clock_net))
        for pin, net in new.inputs(name).items():
            if pin != "CLK":
                reconnect.append((name, pin, patch.realize(net)))
    clock_candidates = []
    for name, pin, net in clocks:
        value = new_hash(net)
        leaves = sorted(layout_net for layout_net in layout.driver if layout_hash(layout_net) == value
                        and any(load != "port" and layout.kind(load) == "register" and load_pin == "CLK"
                                for load, load_pin in layout.loads.get(layout_net, [])))
        if not leaves:
            raise ValueError(f"no clock leaf in the layout carries the clock of {name}")
        clock_candidates.append((name, pin, leaves))

    # The patch must hold no loop: the cells' inputs come from nets that were
    # realized before their outputs.
    masters = masters_of(patch, registers)
    drivers = {net: copy for copy, pin, net in patch.connections if library.direction(masters[copy], pin) == "OUTPUT"}
    reads = defaultdict(set)
    for copy, pin, net in patch.connections:
        if library.direction(masters[copy], pin) != "OUTPUT" and net in drivers:
            reads[copy].add(drivers[net])
    state = {}
    for start in reads:
        stack = [(start, iter(reads[start]))]
        state[start] = 1
        while stack:
            cell, pending = stack[-1]
            following = next(pending, None)
            if following is None:
                state[cell] = 2
                stack.pop()
            elif state.get(following) == 1:
                raise ValueError(f"the patch has a loop through {following}")
            elif following not in state:
                state[following] = 1
                stack.append((following, iter(reads.get(following, ()))))

    # Every connection must name a cell of the patch and a pin of its master.
    if len(masters) != len(patch.cells) + len(registers):
        raise ValueError("two cells of the patch share a name")
    for copy, pin, net in patch.connections:
        if pin not in library.pins.get(masters.get(copy), {}):
            raise ValueError(f"{copy} ({masters.get(copy)}) has no pin {pin}")

    # EDIT SCRIPT
    with open(args.edits, "w") as script:
        script.write("# Written by flow/eco_cones.py\n")
        script.write(f"set eco_prefix {args.prefix}\n")
        script.write("set eco_cells {\n")
        for copy, master in patch.cells.values():
            script.write(f"    {{{copy} {master}}}\n")
        script.write("}\nset eco_nets {\n")
        for net in patch.nets:
            script.write(f"    {net}\n")
        script.write("}\nset eco_connections {\n")
        for copy, pin, net in patch.connections:
            script.write(f"    {{{copy} {pin} {tcl_word(net)}}}\n")
        script.write("}\n# Existing or added registers whose output pin gets a net of the patch\nset eco_pin_nets {\n")
        for name, pin, net in patch.pin_nets:
            script.write(f"    {{{tcl_word(name)} {pin} {net}}}\n")
        script.write("}\nset eco_added_registers {\n")
        for name, master, scan, root in registers:
            script.write(f"    {{{tcl_word(name)} {master} {tcl_word(scan)} {root}}}\n")
        script.write("}\nset eco_removed_registers {\n")
        for name in removed:
            script.write(f"    {tcl_word(name)}\n")
        script.write("}\n# Endpoints and the nets that now drive them: instance (or port) and pin\nset eco_endpoints {\n")
        for name, pin, net in reconnect:
            script.write(f"    {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        script.write("}\n# Clock pins and the clock leaf nets that carry their clock\nset eco_clock_pins {\n")
        for name, pin, leaves in clock_candidates:
            script.write(f"    {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(leaf) for leaf in leaves)}}}}}\n")
        script.write("}\n")

    # CHANGE LIST
    with open(args.changes, "w") as report:
        report.write(f"endpoints compared {len(new_ends)}\n")
        report.write(f"endpoints changed {len(changed)}\n")
        report.write(f"endpoints rebuilt by synthesis and proved equal {len(rebuilt) - len(unproved)}\n")
        report.write(f"endpoints rebuilt by synthesis, not proved and so copied {len(unproved)}\n")
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers removed {len(removed)}\n")
        report.write(f"gates copied {len(patch.cells)}\n")
        report.write(f"layout nets reused {patch.reused}\n")
        report.write(f"layout nets proved equal to nets of the patch {len(patch.proven)} of {len(candidates)}\n")
        report.write(f"endpoints whose layout cone differs from the release netlist {restructured}\n")
        for name, pin in changed:
            report.write(f"changed {name} {pin}\n")
        for name, master, scan, root in registers:
            report.write(f"added {name} {master} {root} {scan}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} registers added, {len(removed)} removed, "
          f"{len(patch.cells)} gates copied, {patch.reused} layout nets reused")


if __name__ == "__main__":
    main()
