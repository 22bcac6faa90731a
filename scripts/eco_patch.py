#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch from two synthesized netlists
# ==============================================================================

import argparse
import hashlib
import heapq
import itertools
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

SCAN_PINS = {"SCD", "SCE"}


class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.kind = "comb"
        self.state = {}

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]


def read_liberty(paths):
    masters = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        bus = None
        for line in open(path, errors="replace"):
            text = re.sub(r'"[^"]*"', lambda m: m.group(0).replace("{", "").replace("}", ""), line)
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                cell = masters.setdefault(match.group(1), Master(match.group(1)))
            elif cell is not None:
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", text)
                if match:
                    name = re.sub(r"\[.*", "", match.group(2))
                    if match.group(1) == "bus":
                        bus = name
                        pin = name
                        pin_depth = depth
                    elif bus is None:
                        pin = name
                        pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", text)
                if match and pin is not None:
                    if cell.direction.get(pin) is None:
                        cell.direction[pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if match and pin is not None:
                    cell.function[pin] = match.group(1)
                match = re.match(r"\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    cell.kind = match.group(1)
                    cell.state = {match.group(2): "", match.group(3): "!"}
                if re.match(r"\s*(clock_gating_integrated_cell|statetable)\b", text):
                    cell.kind = "gate"
                if re.match(r"\s*memory\s*\(", text):
                    cell.kind = "box"
            depth += text.count("{") - text.count("}")
            if cell is not None and pin is not None and depth <= pin_depth:
                if bus is not None and depth <= pin_depth:
                    bus = None
                pin = None
            if depth <= 1:
                cell = None
    for master in masters.values():
        if master.kind == "comb" and master.outputs and not all(p in master.function for p in master.outputs):
            master.kind = "box"
        if master.kind == "comb" and not master.outputs:
            master.kind = "none"
    return masters


# Boolean functions of Liberty: ! and ' negate, ^ before * (or space) before +.
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        else:
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "*", "&")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    return eval(f"lambda v, mask: ({body}) & mask")


# ------------------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def tokenize(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_verilog(path):
    tokens = tokenize(path)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SyntaxError(f"{path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                parts.append(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return ("cat", parts)
        if token == ")":
            return None
        position += 1
        if re.match(r"\d+'", token):
            return ("const", token)
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = tokens[position]
            position += 1
            if tokens[position] == ":":
                low = tokens[position + 1]
                position += 3
                return ("slice", token, int(high), int(low))
            position += 1
            return ("bit", token, int(high))
        return ("name", token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                position += 1
                if tokens[position] not in (",", ")"):
                    module.ports.append(tokens[position])
                    position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    name = tokens[position]
                    if name != ",":
                        if keyword in ("input", "output", "inout"):
                            module.direction[name] = keyword
                        if width:
                            module.ranges[name] = width
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                master = tokens[position]
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
    return modules


def range_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    """A flattened netlist: nets by index, leaf cells, and module boundaries."""

    def __init__(self):
        self.net_names = ["<0>", "<1>"]
        self.cells = []
        self.boundaries = []
        self.inputs = []
        self.outputs = []
        self.modules = {}

    def new_net(self, name):
        self.net_names.append(name)
        return len(self.net_names) - 1


def flatten(path, masters, top):
    modules = read_verilog(path)
    netlist = Netlist()
    netlist.modules = {}

    def bits_of(expr, scope, module):
        if expr is None:
            return []
        kind = expr[0]
        if kind == "cat":
            return [bit for part in expr[1] for bit in bits_of(part, scope, module)]
        if kind == "const":
            digits = re.sub(r"^\d+'[bB]", "", expr[1])
            if not re.fullmatch(r"[01]+", digits):
                value = int(re.sub(r"^\d+'[hH]", "", expr[1]), 16)
                size = int(expr[1].split("'")[0])
                digits = format(value, f"0{size}b")
            return [int(digit) for digit in digits]
        if kind == "name":
            names = range_bits(expr[1], module.ranges.get(expr[1]))
        elif kind == "bit":
            names = [f"{expr[1]}[{expr[2]}]"]
        else:
            names = range_bits(expr[1], (expr[2], expr[3]))
        return [scope_net(scope, module, name) for name in names]

    def scope_net(scope, module, name):
        nets, prefix = scope
        if name not in nets:
            nets[name] = netlist.new_net(prefix + name)
        return nets[name]

    def expand(module, prefix, nets):
        scope = (nets, prefix)
        for left, right in module.assigns:
            targets = bits_of(left, scope, module)
            sources = bits_of(right, scope, module)
            for target, source in zip(targets, sources):
                netlist.cells.append((f"{prefix}assign${target}", "$buf", {"A": source, "X": target}))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                netlist.modules[path] = master
                child_nets = {}
                for pin, expr in connections.items():
                    bits = bits_of(expr, scope, module)
                    names = range_bits(pin, child.ranges.get(pin))
                    for bit_name, bit in zip(names, bits):
                        child_nets[bit_name] = bit
                        if child.direction.get(pin) in ("input", "output"):
                            netlist.boundaries.append((path, bit_name, bit, child.direction[pin]))
                expand(child, path + "/", child_nets)
                continue
            if master not in masters:
                raise KeyError(f"{path}: no Liberty view of {master}")
            pins = {}
            for pin, expr in connections.items():
                bits = bits_of(expr, scope, module)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            netlist.cells.append((path, master, pins))

    root = modules[top]
    nets = {}
    for port in root.ports:
        for name in range_bits(port, root.ranges.get(port)):
            nets[name] = netlist.new_net(name)
            (netlist.inputs if root.direction[port] == "input" else netlist.outputs).append(name)
    expand(root, "", nets)
    netlist.port_net = {name: nets[name] for name in netlist.inputs + netlist.outputs}
    return netlist


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Uniform patterns seldom reach a conjunction of several rare signals, such
# as a valid that needs four lanes at once, and two functions that differ
# only there would look equal. Each block of patterns therefore draws every
# source with its own bias, from 1/16 to 15/16, and the first is uniform.
PATTERN_BLOCK = 256


def free_value(name, width):
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
    generator = random.Random(seed)
    value = 0
    for start in range(0, width, PATTERN_BLOCK):
        bits = generator.getrandbits(PATTERN_BLOCK)
        if start:
            for _ in range(generator.randrange(4)):
                other = generator.getrandbits(PATTERN_BLOCK)
                bits = bits & other if generator.random() < 0.5 else bits | other
        value |= bits << start
    return value & ((1 << width) - 1)


class Simulation:
    """Values of every net, with registers, macros, clock gates and inputs free."""

    def __init__(self, netlist, masters, width):
        self.netlist = netlist
        self.masters = masters
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}

    def function(self, master_name, pin):
        key = (master_name, pin)
        if key not in self.compiled:
            master = self.masters[master_name]
            inputs = master.inputs
            self.compiled[key] = (compile_function(master.function[pin], inputs), inputs)
        return self.compiled[key]

    def run(self):
        netlist = self.netlist
        cells = netlist.cells
        mask = self.mask
        value = {0: 0, 1: mask}
        for name in netlist.inputs:
            value[netlist.port_net[name]] = free_value("port:" + name, self.width)
        driver = {}
        pending = []
        for index, (name, master_name, pins) in enumerate(cells):
            if master_name == "$buf":
                driver[pins["X"]] = index
                pending.append(index)
                continue
            master = self.masters[master_name]
            if master.kind in ("ff", "latch"):
                state = free_value("reg:" + name, self.width)
                for pin in master.outputs:
                    net = pins.get(pin)
                    if net is None:
                        continue
                    text = master.function.get(pin, "")
                    inverted = text.startswith("!") or text in [s for s, way in master.state.items() if way == "!"]
                    value[net] = (~state & mask) if inverted else state
            elif master.kind in ("gate", "box"):
                for pin in master.outputs:
                    net = pins.get(pin)
                    if net is not None:
                        value[net] = free_value(f"out:{name}/{pin}", self.width)
            elif master.kind == "comb":
                for pin in master.outputs:
                    if pins.get(pin) is not None:
                        driver[pins[pin]] = index
                pending.append(index)

        # Each combinational cell runs once its inputs are known.
        order = []
        state = {}
        for start in pending:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state.get(index) == 2:
                    continue
                if state.get(index) == 1:
                    raise RuntimeError(f"combinational loop through {cells[index][0]}")
                state[index] = 1
                stack.append((index, True))
                for pin, net in cells[index][2].items():
                    if self.is_input(cells[index], pin) and net in driver and net not in value:
                        source = driver[net]
                        if state.get(source) == 1:
                            raise RuntimeError(f"combinational loop through {cells[source][0]}")
                        if state.get(source) != 2:
                            stack.append((source, False))
        for index in order:
            name, master_name, pins = cells[index]
            if master_name == "$buf":
                value[pins["X"]] = value.get(pins["A"], 0)
                continue
            master = self.masters[master_name]
            for pin in master.outputs:
                net = pins.get(pin)
                if net is None or net in value:
                    continue
                function, inputs = self.function(master_name, pin)
                value[net] = function([value.get(pins.get(p), 0) for p in inputs], mask)
        self.order = order
        return value

    def evaluate(self, cell, inputs_of):
        """Output values of one combinational cell, with its inputs from inputs_of(pin)."""
        name, master_name, pins = cell
        if master_name == "$buf":
            return {"X": inputs_of("A")}
        outputs = {}
        for pin in self.masters[master_name].outputs:
            if pins.get(pin) is None:
                continue
            function, inputs = self.function(master_name, pin)
            outputs[pin] = function([inputs_of(p) for p in inputs], self.mask)
        return outputs

    def is_input(self, cell, pin):
        if cell[1] == "$buf":
            return pin == "A"
        return self.masters[cell[1]].direction.get(base_pin(pin)) == "input"


def endpoints(netlist, masters, cells=None):
    """Pins whose value the next state depends on, keyed by a name common to both netlists."""
    result = {}
    for name, master_name, pins in (netlist.cells if cells is None else cells):
        if master_name == "$buf":
            continue
        master = masters[master_name]
        if master.kind == "comb" or master.kind == "none":
            continue
        for pin, net in pins.items():
            if master.direction.get(base_pin(pin)) != "input":
                continue
            if master.kind in ("ff", "latch") and pin in SCAN_PINS:
                continue
            result[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        result["port:" + port] = netlist.port_net[port]
    return result




# ------------------------------------------------------------------------------
# Structure of a netlist
# ------------------------------------------------------------------------------

def is_output(masters, master_name, pin):
    if master_name == "$buf":
        return pin == "X"
    return masters[master_name].direction.get(base_pin(pin)) == "output"


class Graph:
    """Drivers and loads of each net, for one list of cells."""

    def __init__(self, cells, masters, netlist):
        self.cells = cells
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (name, master_name, pins) in enumerate(cells):
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(masters, master_name, pin):
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        self.output_nets = {netlist.port_net[port] for port in netlist.outputs}
        self.ports = {net: name for name, net in netlist.port_net.items()}

    def kind(self, index):
        master_name = self.cells[index][1]
        return "comb" if master_name == "$buf" else self.masters[master_name].kind

    def is_buffer(self, index):
        name, master_name, pins = self.cells[index]
        if master_name == "$buf":
            return True
        master = self.masters[master_name]
        return master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1 \
            and master.function[master.outputs[0]].strip("() ") == master.inputs[0]

    def is_inverter(self, index):
        name, master_name, pins = self.cells[index]
        if master_name == "$buf":
            return False
        master = self.masters[master_name]
        return master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1 \
            and master.function[master.outputs[0]].replace(" ", "") in (f"!{master.inputs[0]}", f"!({master.inputs[0]})")

    def output_net(self, index):
        name, master_name, pins = self.cells[index]
        return next((n for p, n in pins.items() if is_output(self.masters, master_name, p)), None)

    def input_nets(self, index):
        name, master_name, pins = self.cells[index]
        return [n for p, n in pins.items() if n is not None and not is_output(self.masters, master_name, p)]

    def sources(self, net, limit):
        """Registers, macros, clock gates and inputs that a net depends on, up to limit of them."""
        found = set()
        seen = {net}
        stack = [net]
        while stack and len(found) <= limit:
            current = stack.pop()
            if current in (0, 1):
                continue
            driver = self.driver.get(current)
            if driver is None:
                found.add("port:" + self.ports.get(current, str(current)))
                continue
            index, pin = driver
            if self.kind(index) != "comb":
                name = self.cells[index][0]
                found.add(("reg:" if self.kind(index) in ("ff", "latch") else f"out:{pin}:") + name)
                continue
            for source in self.input_nets(index):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return frozenset(found) if len(found) <= limit else None

    def clock_root(self, net):
        while net in self.driver:
            index, pin = self.driver[net]
            if not self.is_buffer(index):
                return "cell:" + self.cells[index][0]
            net = self.input_nets(index)[0]
        return "port:" + self.ports.get(net, "?")


def read_locations(path):
    locations = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            if re.match(r"sg13g2_(fill|decap)", match.group(2)):
                name = None
        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and name is not None:
            locations[name] = (int(match.group(1)), int(match.group(2)))
    return locations


# ------------------------------------------------------------------------------
# Values of the layout netlist with some load pins given other signals
# ------------------------------------------------------------------------------

class Propagator:
    def __init__(self, simulation, graph, values, point_of_pin):
        self.simulation = simulation
        self.graph = graph
        self.values = values
        self.rank = {index: number for number, index in enumerate(simulation.order)}
        self.point_of_pin = point_of_pin

    def run(self, overrides):
        """New values of nets and end points when each (cell, pin) in overrides sees its value."""
        graph = self.graph
        changed = {}
        points = {}
        heap = []
        queued = set()

        def visit(index):
            if graph.kind(index) == "comb":
                if index not in queued:
                    queued.add(index)
                    heapq.heappush(heap, (self.rank[index], index))
            else:
                name, master_name, pins = graph.cells[index]
                for pin, net in pins.items():
                    key = self.point_of_pin.get((index, pin))
                    if key is not None:
                        points[key] = overrides.get((index, pin), changed.get(net, self.values.get(net, 0)))

        for index, pin in overrides:
            visit(index)
        while heap:
            _, index = heapq.heappop(heap)
            cell = graph.cells[index]
            pins = cell[2]
            outputs = self.simulation.evaluate(
                cell, lambda p: overrides.get((index, p), changed.get(pins.get(p), self.values.get(pins.get(p), 0))))
            for pin, value in outputs.items():
                net = pins[pin]
                if value != changed.get(net, self.values.get(net, 0)):
                    changed[net] = value
                    for load, load_pin in graph.loads.get(net, ()):
                        visit(load)
                    if net in graph.output_nets:
                        points["port:" + graph.ports[net]] = value
        return changed, points


# ------------------------------------------------------------------------------
# Netlists side by side
# ------------------------------------------------------------------------------

BUFFER_PENALTY = 100000
CONE_LIMIT = 64
SOURCE_LIMIT = 64
MATCH_SOURCE_LIMIT = 512
CHOICES = 8
LEVEL_WEIGHT = 2


class Context:
    def __init__(self, args):
        self.masters = read_liberty(args.liberty)
        masters = self.masters
        self.width = args.patterns
        self.mask = (1 << self.width) - 1
        self.base = flatten(args.base_synth, masters, args.top)
        self.layout = flatten(args.base_layout, masters, args.top)
        self.eco = flatten(args.eco_synth, masters, args.top)
        self.ignored = set()
        for pattern in args.ignore_port:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$")
            self.ignored |= {port for port in self.eco.outputs + self.layout.outputs if regex.match(port)}

        self.base_values = Simulation(self.base, masters, self.width).run()
        self.layout_simulation = Simulation(self.layout, masters, self.width)
        self.layout_values = self.layout_simulation.run()
        self.eco_values = Simulation(self.eco, masters, self.width).run()
        self.layout_graph = Graph(self.layout.cells, masters, self.layout)
        self.eco_graph = Graph(self.eco.cells, masters, self.eco)
        self.eco_value_set = set(self.eco_values.values())
        self.eco_by_value = defaultdict(list)
        for net, value in self.eco_values.items():
            self.eco_by_value[value].append(net)

        clock_nets = set()
        for name, master_name, pins in self.layout.cells:
            if master_name != "$buf" and masters[master_name].kind != "comb" and "CLK" in pins:
                clock_nets.add(pins["CLK"])
        self.layout_by_value = defaultdict(list)
        for net, value in self.layout_values.items():
            if net > 1 and value not in (0, self.mask) and net not in clock_nets:
                self.layout_by_value[value].append(net)
        self.locations = read_locations(args.base_def)

        self.ties = {}
        for master in masters.values():
            if master.kind == "comb" and not master.inputs and len(master.outputs) == 1:
                level = master.function[master.outputs[0]].strip()
                if level in ("0", "1") and int(level) not in self.ties:
                    self.ties[int(level)] = (master.name, master.outputs[0])
        single = [m for m in masters.values() if m.kind == "comb" and len(m.inputs) == 1 and len(m.outputs) == 1]
        self.buffer = min((m for m in single if m.function[m.outputs[0]].strip("() ") == m.inputs[0]
                           and "buf" in m.name), key=lambda m: m.name)
        self.inverter = min((m for m in single if m.function[m.outputs[0]].replace(" ", "") in
                             (f"!{m.inputs[0]}", f"!({m.inputs[0]})", f"{m.inputs[0]}'") and "inv" in m.name),
                            key=lambda m: m.name)

        used = {master_name for _, master_name, _ in self.eco.cells if master_name != "$buf"}
        self.gate_kinds = sorted((name for name in used if masters[name].kind == "comb" and masters[name].inputs),
                                 key=lambda name: (not name.endswith("_1"), name))

        self.registers_by_clock = defaultdict(list)
        for index, (name, master_name, pins) in enumerate(self.layout.cells):
            if master_name != "$buf" and masters[master_name].kind == "ff" and "CLK" in pins:
                self.registers_by_clock[self.layout_graph.clock_root(pins["CLK"])].append(name)

        self.base_points = self.points(self.base)
        self.layout_points = self.points(self.layout)
        self.eco_points = self.points(self.eco)
        self.layout_pins = {}
        cell_index = {cell[0]: number for number, cell in enumerate(self.layout.cells)}
        for key in self.layout_points:
            if not key.startswith("port:"):
                name, pin = key.rsplit("/", 1)
                self.layout_pins[(cell_index[name], pin)] = key
        self.cell_index = cell_index
        self.eco_cell_index = {cell[0]: number for number, cell in enumerate(self.eco.cells)}
        self.source_cache = {}

    def sources(self, side, net):
        key = (side, net)
        if key not in self.source_cache:
            graph = self.eco_graph if side == "eco" else self.layout_graph
            self.source_cache[key] = graph.sources(net, MATCH_SOURCE_LIMIT)
        return self.source_cache[key]

    def points(self, netlist, cells=None):
        return {key: net for key, net in endpoints(netlist, self.masters, cells).items()
                if not (key.startswith("port:") and key[5:] in self.ignored)}

    def neighbours(self, root, anchor, count=20):
        def distance(name):
            place = self.locations.get(name)
            if place is None or anchor is None:
                return BUFFER_PENALTY * 10
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return sorted(self.registers_by_clock.get(root, ()), key=distance)[:count]

    def anchor_of_net(self, net):
        driver = self.layout_graph.driver.get(net)
        return self.locations.get(self.layout.cells[driver[0]][0]) if driver else None

    def differ(self, first_points, first_values, second_points, second_values):
        return sorted(key for key in second_points if key in first_points
                      and first_values.get(first_points[key], 0) != second_values.get(second_points[key], 0))

    def mismatches(self, patch):
        view = patch.netlist()
        values = Simulation(view, self.masters, self.width).run()
        points = self.points(view)
        bad = self.differ(points, values, self.eco_points, self.eco_values)
        missing = sorted(key for key in self.eco_points if key not in points)
        return bad, missing


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register_of(key):
    return key.rsplit("/", 1)[0] if not key.startswith("port:") else key


# ------------------------------------------------------------------------------
# Signals to replace: old nets of the layout and new nets of the new netlist
# ------------------------------------------------------------------------------

def cone_cost(context, net, limit, memo):
    """Cells that a copy of this new net would take, counted up to limit."""
    if net in memo:
        return memo[net]
    cells = set()
    stack = [net]
    seen = {net}
    while stack and len(cells) <= limit:
        current = stack.pop()
        value = context.eco_values.get(current, 0)
        if current in (0, 1) or value in (0, context.mask) or value in context.layout_by_value:
            continue
        if (value ^ context.mask) in context.layout_by_value:
            cells.add(("inverter", current))
            continue
        driver = context.eco_graph.driver.get(current)
        if driver is None:
            cells.add(("open", current))
            continue
        cells.add(driver[0])
        if context.eco_graph.kind(driver[0]) in ("gate", "box"):
            cells.add(("macro", current))
            continue
        for source in context.eco_graph.input_nets(driver[0]):
            if source not in seen:
                seen.add(source)
                stack.append(source)
    memo[net] = len(cells) if len(cells) <= limit else limit + 1
    return memo[net]


def new_outputs(context):
    """New nets that a small copy can make and that feed larger new logic or end points."""
    memo = {}
    graph = context.eco_graph
    small = set()
    for net, value in context.eco_values.items():
        if net > 1 and value not in (0, context.mask) and value not in context.layout_by_value \
                and net in graph.driver and cone_cost(context, net, CONE_LIMIT, memo) <= CONE_LIMIT:
            small.add(net)
    outputs = []
    for net in small:
        for index, pin in graph.loads.get(net, ()):
            if graph.kind(index) != "comb" or graph.output_net(index) not in small:
                outputs.append(net)
                break
        else:
            if net in graph.output_nets:
                outputs.append(net)
    return outputs, memo


def frontier(context, changed):
    """Old signals whose loads lie on the changed paths, with those load pins."""
    graph = context.layout_graph
    points = context.layout_points
    cone = set()
    stack = [points[key] for key in changed if key in points]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = graph.driver.get(net)
        if driver is not None and graph.kind(driver[0]) == "comb":
            stack.extend(graph.input_nets(driver[0]))
    affected = {net for net in cone if context.layout_values.get(net, 0) not in context.eco_value_set}
    changed_set = set(changed)

    # An old signal and its complement form one class, and each load pin
    # carries the polarity of its net within it.
    mask = context.mask
    loads = defaultdict(set)
    for value, nets in context.layout_by_value.items():
        if value not in context.eco_value_set and value ^ mask not in context.eco_value_set:
            continue
        canonical = min(value, value ^ mask)
        polarity = int(value != canonical)
        for net in nets:
            for index, pin in graph.loads.get(net, ()):
                kind = graph.kind(index)
                if kind == "comb":
                    if graph.is_buffer(index) or graph.is_inverter(index):
                        output_value = context.layout_values.get(graph.output_net(index), 0)
                        if output_value in (value, value ^ mask):
                            continue
                    if graph.output_net(index) in affected:
                        loads[canonical].add((index, pin, polarity))
                elif kind != "none" and not (kind in ("ff", "latch") and pin in SCAN_PINS):
                    if context.layout_pins.get((index, pin)) in changed_set:
                        loads[canonical].add((index, pin, polarity))
    return loads


def class_nets(context, value):
    return context.layout_by_value.get(value, []) + context.layout_by_value.get(value ^ context.mask, [])


def candidates(context, loads, outputs, costs):
    """New signals to try for each old one: those that depend on all that it
    depends on, nearest first."""
    eco_sources = {net: context.eco_graph.sources(net, SOURCE_LIMIT) for net in outputs}
    choices = {}
    for value in loads:
        sources = context.layout_graph.sources(class_nets(context, value)[0], SOURCE_LIMIT)
        if not sources:
            continue
        ranked = []
        for new_net in outputs:
            new_sources = eco_sources[new_net]
            if new_sources is None or not sources <= new_sources:
                continue
            new_value = context.eco_values[new_net]
            for inverted in (False, True):
                distance = (new_value ^ value ^ (context.mask if inverted else 0)).bit_count()
                ranked.append((distance, len(new_sources), costs.get(new_net, 0), new_net, inverted))
        # The nearest signals by value, and those on the fewest sources: a
        # change of the lowest bit flips half the patterns, and is found by
        # its sources alone.
        by_distance = sorted(ranked)[:CHOICES]
        by_sources = sorted(ranked, key=lambda item: (item[1], item[0]))[:CHOICES]
        options = []
        for _, _, _, net, inverted in by_distance + by_sources:
            if (net, inverted) not in options:
                options.append((net, inverted))
        if options:
            choices[value] = options
    return choices


def reach(context, pins):
    """End points that a change on these load pins can reach."""
    graph = context.layout_graph
    found = set()
    seen = set()
    stack = [(index, pin) for index, pin, _ in pins]
    while stack:
        index, pin = stack.pop()
        if graph.kind(index) != "comb":
            key = context.layout_pins.get((index, pin))
            if key is not None:
                found.add(key)
            continue
        net = graph.output_net(index)
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in graph.output_nets:
            found.add("port:" + graph.ports[net])
        stack.extend(graph.loads.get(net, ()))
    return found


def search(context, changed, loads, choices, costs, log):
    """Choose a new signal for each old one, or none, so that most end points agree."""
    changed_set = set(changed)
    propagator = Propagator(context.layout_simulation, context.layout_graph, context.layout_values, context.layout_pins)
    eco_values = context.eco_values
    eco_points = context.eco_points
    fanout = {value: reach(context, loads[value]) for value in choices}

    def run(assignment):
        overrides = {}
        for value, (net, inverted) in assignment.items():
            new_value = eco_values[net] ^ (context.mask if inverted else 0)
            for index, pin, polarity in loads[value]:
                overrides[(index, pin)] = new_value ^ (context.mask if polarity else 0)
        _, points = propagator.run(overrides)
        return points

    def agrees(key, points):
        if key not in eco_points:
            return True
        value = points[key] if key in points else context.layout_values.get(context.layout_points[key], 0)
        return value == eco_values.get(eco_points[key], 0)

    def score(points):
        total = 0
        for key, value in points.items():
            if key in eco_points:
                same = value == eco_values.get(eco_points[key], 0)
                total += same if key in changed_set else (-10 if not same else 0)
        return total

    # Each old signal first takes, on its own, the new one that makes most of
    # its end points agree; those whose end points still differ with all
    # signals replaced then try the others, or none.
    assignment = {}
    for value, options in choices.items():
        single = [(score(run({value: option})), -costs.get(option[0], 0), -number) for number, option in enumerate(options)]
        result, _, number = max(single)
        number = -number
        if result > 0:
            assignment[value] = options[number]
    points = run(assignment)
    best = score(points)
    for _ in range(4):
        unsettled = [value for value in choices if not all(agrees(key, points) for key in fanout[value])]
        improved = False
        for value in sorted(unsettled, key=lambda v: class_nets(context, v)[0]):
            current = assignment.get(value)
            for option in [None] + choices[value]:
                if option == current:
                    continue
                trial = dict(assignment)
                if option is None:
                    trial.pop(value, None)
                else:
                    trial[value] = option
                trial_points = run(trial)
                result = score(trial_points)
                if result > best or (result == best and option is None):
                    best, assignment, points, current = result, trial, trial_points, option
                    improved = True
        if not improved:
            break
    log(f"  {best} of {len(changed)} changed end points agree with the old signals replaced")
    return assignment


# ------------------------------------------------------------------------------
# Patch on a copy of the layout netlist
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, context, tag):
        self.context = context
        self.tag = tag
        layout = context.layout
        self.cells = [[name, master, dict(pins)] for name, master, pins in layout.cells]
        self.index = dict(context.cell_index)
        self.net_names = list(layout.net_names)
        self.net_index = {name: number for number, name in enumerate(self.net_names)}
        self.first_new_net = len(self.net_names)
        self.first_new_cell = len(self.cells)
        self.mapped = {}
        self.inverted = {}
        self.excluded = set()
        self.moves = {}
        self.flops = {}
        self.replaced = []
        self.counter = 0
        self.removed = []

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f"{self.tag}_{kind}{self.counter}"
            if name not in self.index and name not in self.net_index:
                return name

    def add_net(self, name):
        self.net_names.append(name)
        self.net_index[name] = len(self.net_names) - 1
        return len(self.net_names) - 1

    def add_cell(self, name, master, pins):
        self.cells.append([name, master, pins])
        self.index[name] = len(self.cells) - 1
        return len(self.cells) - 1

    def connect(self, index, pin, net):
        self.cells[index][2][pin] = net
        if index < self.first_new_cell:
            self.moves[(self.cells[index][0], pin)] = net

    def choose(self, candidates, anchor):
        context = self.context

        def cost(net):
            driver = context.layout_graph.driver.get(net)
            if driver is None:
                return (3 * BUFFER_PENALTY, net)
            place = context.locations.get(context.layout.cells[driver[0]][0])
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place and anchor else BUFFER_PENALTY
            if context.layout_graph.is_buffer(driver[0]):
                distance += BUFFER_PENALTY
            return (distance, net)
        return min(candidates, key=cost)

    def invert(self, net):
        if net not in self.inverted:
            master = self.context.inverter
            output = self.add_net(self.fresh("net"))
            self.add_cell(self.fresh("cell"), master.name, {master.inputs[0]: net, master.outputs[0]: output})
            self.inverted[net] = output
        return self.inverted[net]

    def map_net(self, net, anchor):
        """A net of the patched layout with the value of this net of the new netlist."""
        context = self.context
        value = context.eco_values.get(net, 0)
        if value in self.mapped:
            return self.mapped[value]
        if net in (0, 1) or self.tied(net):
            master, pin = context.ties[1 if value == context.mask else 0]
            tie = self.add_net(self.fresh("net"))
            self.add_cell(self.fresh("tie"), master, {pin: tie})
            return tie
        found = self.equals(value, net)
        if found:
            self.mapped[value] = self.choose(found, anchor)
            return self.mapped[value]
        complement = self.available(value ^ context.mask, anchor, net)
        if complement is not None:
            self.mapped[value] = self.invert(complement)
            return self.mapped[value]
        net = self.cheapest(net)
        driver = context.eco_graph.driver.get(net)
        if driver is None:
            raise RuntimeError(f"net {context.eco.net_names[net]} of the new netlist has no driver and no equal in the layout")
        index, out_pin = driver
        name, master_name, pins = context.eco.cells[index]
        kind = context.eco_graph.kind(index)
        if kind == "comb":
            inputs = {pin: source for pin, source in pins.items()
                      if pin != out_pin and not is_output(context.masters, master_name, pin)}
            for source in inputs.values():
                if context.eco_values.get(source, 0) == value:
                    self.mapped[value] = self.map_net(source, anchor)
                    return self.mapped[value]
            cell_pins = {}
            flipped = {}
            for pin, source in inputs.items():
                source_value = context.eco_values.get(source, 0)
                if source not in (0, 1) and source_value not in (0, context.mask) \
                        and self.available(source_value, anchor, source) is None:
                    complement = self.available(source_value ^ context.mask, anchor, source)
                    if complement is not None:
                        flipped[pin] = complement
                        continue
                cell_pins[pin] = self.map_net(source, anchor)
            if value in self.mapped:
                return self.mapped[value]
            if flipped:
                literals = list(cell_pins.values()) + list(flipped.values())
                match = self.rematch(value, literals)
                if match is None:
                    for pin, complement in flipped.items():
                        cell_pins[pin] = self.invert(complement)
                else:
                    master_name, cell_pins = match
                    out_pin = self.context.masters[master_name].outputs[0]
            new_net = self.add_net(self.fresh("net"))
            self.mapped[value] = new_net
            cell_pins[out_pin] = new_net
            if master_name == "$buf":
                buffer = context.buffer
                master_name, cell_pins = buffer.name, {buffer.inputs[0]: cell_pins["A"], buffer.outputs[0]: new_net}
            self.add_cell(self.fresh("cell"), master_name, cell_pins)
            return new_net
        if kind in ("ff", "latch"):
            if name in self.index:
                raise RuntimeError(f"register {name} has another output in the layout than in the new netlist")
            q_name = context.eco.net_names[net]
            new_net = self.add_net(q_name if q_name not in self.net_index else self.fresh("net"))
            self.mapped[value] = new_net
            cell_pins = {}
            for pin, source in pins.items():
                if is_output(context.masters, master_name, pin):
                    if source == net:
                        cell_pins[pin] = new_net
                elif pin == "CLK":
                    root = context.eco_graph.clock_root(source)
                    neighbours = context.neighbours(root, anchor)
                    if not neighbours:
                        raise RuntimeError(f"no register of the layout shares the clock {root} of {name}")
                    self.flops[name] = (root, neighbours)
                    cell_pins[pin] = self.cells[self.index[neighbours[0]]][2]["CLK"]
                else:
                    cell_pins[pin] = self.map_net(source, anchor)
            self.add_cell(name, master_name, cell_pins)
            return new_net
        raise RuntimeError(f"{name} ({master_name}) is new and is neither a gate nor a register")

    def tied(self, net):
        """A net that a tie cell of the new netlist drives; a net that only
        the patterns hold still is copied like any other."""
        driver = self.context.eco_graph.driver.get(net)
        if driver is None:
            return False
        master_name = self.context.eco.cells[driver[0]][1]
        return master_name != "$buf" and not self.context.masters[master_name].inputs

    def cheapest(self, net):
        """Of the nets of the new netlist with this value, the one whose copy
        takes the fewest new cells, each level of logic counting as two."""
        context = self.context
        nets = [n for n in context.eco_by_value.get(context.eco_values.get(net, 0), ()) if n in context.eco_graph.driver]
        if len(nets) < 2:
            return net
        memo = {}

        def combine(sources, depth):
            costs = [cost(source, depth + 1) for source in sources]
            return (1 + sum(c for c, _ in costs), 1 + max((l for _, l in costs), default=0))

        def cost(current, depth):
            value = context.eco_values.get(current, 0)
            if current in (0, 1) or value in (0, context.mask) or value in self.mapped \
                    or any(n not in self.excluded for n in context.layout_by_value.get(value, ())):
                return (0, 0)
            if depth > 12:
                return (CONE_LIMIT, CONE_LIMIT)
            if value ^ context.mask in self.mapped or context.layout_by_value.get(value ^ context.mask):
                return (1, 1)
            if value in memo:
                return memo[value]
            memo[value] = (CONE_LIMIT, CONE_LIMIT)
            best = (CONE_LIMIT, CONE_LIMIT)
            for other in context.eco_by_value.get(value, ()):
                driver = context.eco_graph.driver.get(other)
                if driver is None or context.eco_graph.kind(driver[0]) != "comb":
                    option = (1, 1) if driver else (CONE_LIMIT, CONE_LIMIT)
                else:
                    option = combine(context.eco_graph.input_nets(driver[0]), depth)
                if option[0] + LEVEL_WEIGHT * option[1] < best[0] + LEVEL_WEIGHT * best[1]:
                    best = option
            memo[value] = best
            return best

        def net_cost(candidate):
            driver = context.eco_graph.driver[candidate]
            if context.eco_graph.kind(driver[0]) != "comb":
                return 1
            cells, levels = combine(context.eco_graph.input_nets(driver[0]), 0)
            return cells + LEVEL_WEIGHT * levels
        return min(nets, key=lambda n: (net_cost(n), n))

    def complement(self, net, anchor):
        context = self.context
        value = context.eco_values.get(net, 0) ^ context.mask
        if value in self.mapped:
            return self.mapped[value]
        net = self.cheapest(net)
        driver = context.eco_graph.driver.get(net)
        if driver is None or context.eco_graph.kind(driver[0]) != "comb" or context.eco.cells[driver[0]][1] == "$buf":
            return None
        literals = [self.map_net(source, anchor) for source in context.eco_graph.input_nets(driver[0])]
        if value in self.mapped:
            return self.mapped[value]
        match = self.rematch(value, literals)
        if match is None:
            return None
        master_name, cell_pins = match
        output = self.add_net(self.fresh("net"))
        cell_pins[context.masters[master_name].outputs[0]] = output
        self.add_cell(self.fresh("cell"), master_name, cell_pins)
        self.mapped[value] = output
        return output

    def available(self, value, anchor, net):
        """A net that already carries this value, without new cells."""
        if value in self.mapped:
            return self.mapped[value]
        found = self.equals(value, net)
        if found:
            self.mapped[value] = self.choose(found, anchor)
            return self.mapped[value]
        return None

    def equals(self, value, net):
        """Nets of the layout with this value that also depend on the same
        registers and inputs as the net of the new netlist: two functions
        that part only in a rare case can share every pattern, seldom their
        sources."""
        context = self.context
        wanted = context.sources("eco", net)
        return [n for n in context.layout_by_value.get(value, ()) if n not in self.excluded
                and (wanted is None or context.sources("layout", n) in (wanted, None))]

    def rematch(self, value, literals):
        """A gate of the new netlist's kinds that makes value from these nets as they are."""
        context = self.context
        values = [self.value_of(net) for net in literals]
        for master_name in context.gate_kinds:
            master = context.masters[master_name]
            if len(master.inputs) != len(literals) or len(master.outputs) != 1:
                continue
            function, inputs = self.context.layout_simulation.function(master_name, master.outputs[0])
            for order in itertools.permutations(range(len(literals))):
                if function([values[i] for i in order], context.mask) == value:
                    return master_name, {pin: literals[i] for pin, i in zip(inputs, order)}
        return None

    def value_of(self, net):
        if net < self.first_new_net:
            return self.context.layout_values.get(net, 0)
        return next(value for value, mapped in self.mapped.items() if mapped == net)

    # Loads of an old signal that take the new one: a buffer or inverter of
    # the signal goes along with all its loads, so that it keeps its place
    def plan_moves(self, value, pins):
        context = self.context
        graph = context.layout_graph
        polarity = {net: 0 for net in context.layout_by_value.get(value, ())}
        polarity.update({net: 1 for net in context.layout_by_value.get(value ^ context.mask, ())})
        moving = {(index, pin) for index, pin, _ in pins}

        def inside(index):
            return (graph.is_buffer(index) or graph.is_inverter(index)) and graph.output_net(index) in polarity

        roots = [net for net in polarity if net not in graph.driver or not inside(graph.driver[net][0])]
        actions = []

        def walk(net):
            verdicts = set()
            local = []
            for index, pin in graph.loads.get(net, ()):
                if graph.kind(index) == "none":
                    continue
                if inside(index):
                    verdict, inner = walk(graph.output_net(index))
                    if verdict == {"move"}:
                        local.append((index, pin, polarity[net]))
                        verdicts.add("move")
                    elif verdict <= {"stay"}:
                        verdicts.add("stay")
                    else:
                        actions.extend(inner)
                        verdicts.add("mixed")
                elif (index, pin) in moving:
                    local.append((index, pin, polarity[net]))
                    verdicts.add("move")
                else:
                    verdicts.add("stay")
            if net in graph.output_nets:
                verdicts.add("stay")
            return verdicts, local

        for root in roots:
            verdict, local = walk(root)
            actions.extend(local)
        moved = set()
        for index, pin, _ in actions:
            if inside(index):
                moved |= self.downstream(graph.output_net(index))
        return actions, moved

    def downstream(self, net):
        graph = self.context.layout_graph
        nets = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for index, pin in graph.loads.get(current, ()):
                if (graph.is_buffer(index) or graph.is_inverter(index)) and graph.output_net(index) not in nets:
                    nets.add(graph.output_net(index))
                    queue.append(graph.output_net(index))
        return nets

    def replace(self, plans):
        """plans: (old value, load pins, new net, inverted); exclusions first, then the copies."""
        prepared = []
        for value, pins, new_net, inverted in plans:
            actions, moved = self.plan_moves(value, pins)
            self.excluded |= moved
            prepared.append((value, actions, new_net, inverted))
        for value, actions, new_net, inverted in prepared:
            nets = class_nets(self.context, value)
            anchor = self.context.anchor_of_net(nets[0])
            value_new = self.context.eco_values[new_net]
            target = {}
            if value_new ^ self.context.mask in self.mapped:
                target[1] = self.mapped[value_new ^ self.context.mask]

            # An old inverter that would need the new signal inverted gives
            # its loads the new signal itself, and is left without loads.
            graph = self.context.layout_graph
            expanded = []
            for index, pin, polarity in actions:
                if int(inverted) ^ polarity and 1 not in target and graph.is_inverter(index):
                    expanded.extend((load, load_pin, polarity ^ 1)
                                    for load, load_pin in graph.loads.get(graph.output_net(index), ())
                                    if graph.kind(load) != "none")
                else:
                    expanded.append((index, pin, polarity))
            actions = expanded

            # The complement comes from a gate of the other polarity on the
            # same inputs where the library has one, else from an inverter.
            wanted_all = {int(inverted) ^ polarity for _, _, polarity in actions}
            if 1 in wanted_all and 1 not in target:
                complement = self.complement(new_net, anchor)
                if complement is not None:
                    target[1] = complement
            if 0 in wanted_all or 1 not in target:
                target[0] = self.map_net(new_net, anchor)
            for index, pin, polarity in actions:
                wanted = int(inverted) ^ polarity
                if wanted not in target:
                    target[wanted] = self.invert(target[0])
                self.connect(index, pin, target[wanted])
            self.replaced.append((nets[0], new_net, inverted, len(actions)))

    def retarget(self, key, net):
        context = self.context
        if key.startswith("port:"):
            port_net = context.layout.port_net[key[5:]]
            driver = context.layout_graph.driver.get(port_net)
            if driver is None or not context.layout_graph.is_buffer(driver[0]):
                raise RuntimeError(f"output {key[5:]} changes and has no buffer to take the new signal")
            new_net = self.map_net(net, context.locations.get(self.cells[driver[0]][0]))
            self.connect(driver[0], next(p for p, n in self.cells[driver[0]][2].items()
                                         if not is_output(context.masters, self.cells[driver[0]][1], p)), new_net)
            return
        name, pin = key.rsplit("/", 1)
        if name not in self.index:
            index = context.eco_cell_index[name]
            output = next(n for p, n in context.eco.cells[index][2].items()
                          if is_output(context.masters, context.eco.cells[index][1], p))
            self.map_net(output, None)
            return
        new_net = self.map_net(net, context.locations.get(name))
        self.connect(self.index[name], pin, new_net)

    # Old cells left without loads
    def sweep(self):
        masters = self.context.masters
        original = self.context.layout_graph
        removed = set()
        while True:
            graph = Graph([cell if number not in removed else [cell[0], cell[1], {}] for number, cell in enumerate(self.cells)],
                          masters, self.context.layout)
            dead = []
            for index in range(self.first_new_cell):
                if index in removed or graph.kind(index) != "comb":
                    continue
                output = graph.output_net(index)
                if output is None:
                    continue
                loaded = output in graph.output_nets or any(graph.kind(load) != "none" for load, _ in graph.loads.get(output, ()))
                was_loaded = output in original.output_nets or any(original.kind(load) != "none"
                                                                    for load, _ in original.loads.get(output, ()))
                if was_loaded and not loaded:
                    dead.append(index)
            if not dead:
                break
            removed |= set(dead)
        graph = Graph([cell if number not in removed else [cell[0], cell[1], {}] for number, cell in enumerate(self.cells)],
                      masters, self.context.layout)
        for index in range(self.first_new_cell):
            name, master_name, pins = self.cells[index]
            if index in removed or graph.kind(index) != "none" or not pins:
                continue
            if all(net not in graph.driver and net not in graph.ports for net in pins.values() if net is not None):
                removed.add(index)
        for index in sorted(removed):
            self.removed.append(self.cells[index][0])
            self.cells[index] = [self.cells[index][0], self.cells[index][1], {}]

    def netlist(self):
        layout = self.context.layout
        view = Netlist()
        view.net_names = self.net_names
        view.cells = [tuple(cell) for cell in self.cells]
        view.inputs = layout.inputs
        view.outputs = layout.outputs
        view.port_net = layout.port_net
        return view


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(items) + "]" if items else "[list]"


def write_tcl(path, patch, tag):
    names = patch.net_names
    new_cells = patch.cells[patch.first_new_cell:]
    used = {net for _, _, pins in new_cells for net in pins.values()} | set(patch.moves.values())
    pins = []
    for name, master, connections in new_cells:
        for pin, net in sorted(connections.items()):
            if not (name in patch.flops and pin == "CLK"):
                pins.append(f"{{{tcl_word(name)} {pin} {tcl_word(names[net])}}}")
    sections = [
        f"set eco_tag {tag}",
        "set eco_nets " + tcl_list([tcl_word(names[n]) for n in range(patch.first_new_net, len(names)) if n in used]),
        "set eco_cells " + tcl_list([f"{{{tcl_word(name)} {master}}}" for name, master, _ in new_cells]),
        "set eco_pins " + tcl_list(pins),
        "set eco_moves " + tcl_list([f"{{{tcl_word(name)} {pin} {tcl_word(names[net])}}}"
                                     for (name, pin), net in sorted(patch.moves.items())]),
        "set eco_removals " + tcl_list([tcl_word(name) for name in patch.removed]),
        "set eco_flops " + tcl_list([f"{{{tcl_word(name)} {{{' '.join(tcl_word(n) for n in neighbours)}}}}}"
                                     for name, (root, neighbours) in sorted(patch.flops.items())]),
    ]
    with open(path, "w") as file:
        file.write("\n\n".join(sections) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed netlist from two synthesized netlists")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--base-layout", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--ignore-port", nargs="*", default=[])
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--budget", type=int, default=250)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    lines = []

    def log(text=""):
        print(text, flush=True)
        lines.append(text)

    context = Context(args)

    # Changed registers
    stale = context.differ(context.layout_points, context.layout_values, context.base_points, context.base_values)
    if stale:
        log(f"FAIL: the layout netlist differs from its own synthesis at {len(stale)} end points, such as {stale[:5]}")
        return 1
    changed = context.differ(context.base_points, context.base_values, context.eco_points, context.eco_values)
    added = sorted({register_of(k) for k in context.eco_points if k not in context.base_points})
    dropped = sorted({register_of(k) for k in context.base_points if k not in context.eco_points})
    registers = defaultdict(list)
    for key in changed:
        registers[register_of(key)].append(key.rsplit("/", 1)[-1])
    log(f"Changed between the two synthesized netlists: {len(changed)} inputs of {len(registers)} registers, macros and ports")
    for name, pins in sorted(registers.items()):
        log(f"  {name}: {' '.join(sorted(pins, key=natural))}")
    log(f"Registers only in the new netlist: {len(added)}")
    for name in added:
        log(f"  {name}")
    log(f"Registers only in the old netlist: {len(dropped)}")
    for name in dropped:
        log(f"  {name}")

    # Old signals replaced by new ones
    changed = context.differ(context.layout_points, context.layout_values, context.eco_points, context.eco_values)
    outputs, costs = new_outputs(context)
    loads = frontier(context, changed)
    choices = candidates(context, loads, outputs, costs)
    log(f"Old signals on the changed paths: {len(loads)}, {len(choices)} with new signals to try")
    assignment = search(context, changed, loads, choices, costs, log)

    patch = Patch(context, args.tag)
    patch.replace([(value, loads[value], net, inverted) for value, (net, inverted) in sorted(
        assignment.items(), key=lambda item: class_nets(context, item[0])[0])])
    targets = []
    for _ in range(4):
        bad, missing = context.mismatches(patch)
        if not bad and not missing:
            break
        targets.extend(key for key in bad + missing if key not in targets)
        patch = Patch(context, args.tag)
        patch.replace([(value, loads[value], net, inverted) for value, (net, inverted) in sorted(
            assignment.items(), key=lambda item: class_nets(context, item[0])[0])])
        for key in targets:
            patch.retarget(key, context.eco_points[key])
    patch.sweep()
    bad, missing = context.mismatches(patch)

    log(f"Old signals replaced: {len(patch.replaced)}")
    for root, new_net, inverted, moved in patch.replaced:
        driver = context.layout_graph.driver.get(root)
        source = f"{context.layout.cells[driver[0]][0]}/{driver[1]}" if driver else "port"
        log(f"  {context.layout.net_names[root]} ({source}): {moved} loads to {'not ' if inverted else ''}"
            f"{context.eco.net_names[new_net]} of the new netlist")
    log(f"End points patched through their own inputs: {len(targets)}")
    for key in targets:
        log(f"  {key}")

    new_cells = patch.cells[patch.first_new_cell:]
    by_master = defaultdict(int)
    for _, master, _ in new_cells:
        by_master[master] += 1
    log(f"Patch: {len(new_cells)} cells added ({len(patch.flops)} registers), {len(patch.removed)} removed, "
        f"{len(patch.moves)} pins moved")
    log("  " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    status = 0
    if bad or missing:
        log(f"FAIL: {len(bad)} end points still differ and {len(missing)} are missing, such as {(bad + missing)[:5]}")
        status = 1
    elif len(new_cells) > args.budget:
        log(f"FAIL: {len(new_cells)} new cells exceed the budget of {args.budget}")
        status = 1
    else:
        log(f"PASS: every end point of the patched layout netlist equals the new netlist over {args.patterns} random patterns")
    write_tcl(args.tcl, patch, args.tag)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
