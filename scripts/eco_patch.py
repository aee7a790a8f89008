#!/usr/bin/env python3
"""Functional patch of a change order: cones of the changed synthesis copied onto the frozen netlist."""

import argparse
import gzip
import hashlib
import heapq
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import Netlist, NetlistError

PATTERNS = 8192
SECOND_DRAW = 1000
COPY_LIMIT = 400
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet)")
INVERTER_MASTER = "INVx1_ASAP7_75t_R"


class PatchError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "clock", "bus_type", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_out_pin"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin: attributes
        self.state = None        # (variable, next_state) of a flip-flop
        self.latch = False
        self.gate = False        # integrated clock gate
        self.functions = {}      # output pin: (inputs, compiled function)

    def direction(self, pin):
        return self.pins[pin].get("direction")

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def clock_pins(self):
        return {pin for pin, attributes in self.pins.items() if attributes.get("clock") == "true"}

    @property
    def flop(self):
        return self.state is not None

    @property
    def combinational(self):
        outputs = self.outputs()
        return bool(outputs) and not (self.flop or self.latch or self.gate) and \
            all(pin in self.functions for pin in outputs)


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    types = {}
    stack = []
    cell = None
    pending = ""
    with opener(path, "rt") as stream:
        for line in stream:
            if pending:
                line = pending + line
                pending = ""
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            if "{" in line:
                match = GROUP.match(line)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("?", "")
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    cell.pins.setdefault(name, {})
                elif kind == "latch" and cell is not None:
                    cell.latch = True
            elif ":" in line:
                match = ATTRIBUTE.match(line)
                if match and stack:
                    key, value = match.group(1), match.group(2).strip('"')
                    kind, name = stack[-1]
                    if kind == "cell" and key in CELL_ATTRIBUTES:
                        cell.gate = True
                    elif kind in ("pin", "bus") and len(stack) == 3 and key in PIN_ATTRIBUTES:
                        cell.pins[name][key] = value
                    elif kind == "ff" and key == "next_state":
                        cell.state = (name.split(",")[0].strip(), value)
                    elif kind == "type" and key in ("bit_from", "bit_to"):
                        types.setdefault(name, {})[key] = int(value)
            closing = line.count("}")
            for _ in range(closing):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        for pin, attributes in cell.pins.items():
            bus = types.get(attributes.get("bus_type"))
            if bus:
                attributes["width"] = abs(bus["bit_from"] - bus["bit_to"]) + 1


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text, pins):
    """Python source of a Liberty function over the pins' values, with M as the all-ones mask."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PatchError(f"function '{text}' not understood")
    position = 0
    used = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternative():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        result = atom()
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def atom():
        token = take()
        if token == "(":
            result = alternative()
            if take() != ")":
                raise PatchError(f"function '{text}': unbalanced")
            return result
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in pins:
            raise PatchError(f"function '{text}': {token} is no input")
        if token not in used:
            used.append(token)
        return f"v_{token}"

    source = alternative()
    if position != len(tokens):
        raise PatchError(f"function '{text}': trailing input")
    return used, source


def build_functions(cells):
    for cell in cells.values():
        inputs = set(cell.inputs())
        for pin in cell.outputs():
            text = cell.pins[pin].get("function")
            if not text:
                continue
            try:
                used, source = compile_function(text, inputs)
            except PatchError:
                continue
            arguments = ", ".join(f"v_{name}" for name in used)
            function = eval(f"lambda {arguments}{', ' if used else ''}M: {source}")
            cell.functions[pin] = (used, function)
        if cell.state:
            variable, text = cell.state
            used, source = compile_function(text, inputs)
            arguments = ", ".join(f"v_{name}" for name in used)
            cell.state = (variable, used, eval(f"lambda {arguments}{', ' if used else ''}M: {source}"))


def load_library(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    build_functions(cells)
    return cells


def directions_of(cells):
    return {name: {pin: attributes.get("direction", "input") for pin, attributes in cell.pins.items()}
            for name, cell in cells.items()}


# DESIGN VIEW
class Design:
    """A flat netlist as instances and nets, editable, with the cell library behind it."""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.ports = {name: (direction, list(bits)) for name, (direction, bits) in netlist.ports.items()}
        self.buses = set(netlist.widths)
        self.instances = {}      # name: [master, {pin: net}]
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                if pins:
                    raise PatchError(f"no Liberty for {master} ({name})")
                continue
            connections = {}
            for pin, bits in pins.items():
                width = cells[master].pins.get(pin, {}).get("width")
                if width or len(bits) > 1:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = netlist.source(bit)
                elif bits:
                    connections[pin] = netlist.source(bits[0])
            self.instances[name] = [master, connections]
        self.index()

    def pin_direction(self, master, pin):
        return self.cells[master].direction(pin.split("[")[0])

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.loads[bit].append(("<port>", bit))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.pin_direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if self.cells[master].flop}

    def gates(self):
        return {name for name, (master, _) in self.instances.items() if self.cells[master].gate}

    def clock_source(self, net):
        """Port or clock gate behind a clock net, through buffers."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "<port>":
                return ("port", pin)
            master = self.instances[instance][0]
            if self.cells[master].gate:
                return ("gate", instance)
            if not BUFFER.match(master):
                return ("cell", instance)
            net = self.instances[instance][1].get("A")
        return None


# RANDOM SIMULATION
# Half the patterns are uniform. The rest come in slices where each bit is 1 with a
# probability of 1/4, 3/4, 1/32 or 1/1024, so that wide comparisons meet equal words and
# rare terms show. A register's bias is on the value that it holds, not on its QN pin, so
# that the slices near 0 come close to the state after reset.
SLICES = ((0, 4096), (2, 1024), (-2, 1024), (5, 1024), (10, 1024))


def pattern(seed, key, width):
    value = 0
    shift = 0
    for terms, bits in SLICES:
        bits = bits * width // PATTERNS
        words = []
        for term in range(max(1, abs(terms))):
            digest = hashlib.shake_128(f"{seed}/{key}/{terms}/{term}".encode()).digest(bits // 8)
            words.append(int.from_bytes(digest, "little"))
        slice_value = words[0]
        for word in words[1:]:
            slice_value = slice_value & word if terms > 0 else slice_value | word
        value |= slice_value << shift
        shift += bits
    return value


def held_low(cell, mask):
    """Output of a flip-flop that has taken a 0, which is high on a QN pin."""
    if not cell.flop:
        return 0
    variable, used, function = cell.state
    state = function(*[0 for _ in used], mask)
    output = cell.pins.get("QN", cell.pins.get("Q", {})).get("function", variable)
    return state if output == variable else mask ^ state


def simulate(design, seed, width=PATTERNS, zero=()):
    """Value of every net over the patterns, the boundaries drawn by name, scan_en held at 0
    and the registers in zero holding 0. Also the order of evaluation."""
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for port, (direction, bits) in design.ports.items():
        if direction == "input":
            for bit in bits:
                values[bit] = 0 if port == SCAN_ENABLE else pattern(seed, bit, width)

    waiting = defaultdict(list)
    missing = {}
    ready = []
    for name, (master, connections) in design.instances.items():
        cell = design.cells[master]
        if not cell.combinational:
            outputs = set(cell.outputs())
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    low = held_low(cell, mask)
                    values[net] = low if name in zero else low ^ pattern(seed, f"{name}/{pin}", width)
            continue
        inputs = {connections[pin] for pin in cell.inputs() if pin in connections}
        missing[name] = len(inputs)
        for net in inputs:
            waiting[net].append(name)
    for name, count in missing.items():
        if count == 0:
            ready.append(name)
    for net in list(values):
        for name in waiting.pop(net, ()):
            missing[name] -= 1
            if missing[name] == 0:
                ready.append(name)

    order = {}
    while ready:
        name = ready.pop()
        order[name] = len(order)
        master, connections = design.instances[name]
        for pin, (used, function) in design.cells[master].functions.items():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = function(*[values.get(connections.get(item), 0) for item in used], mask)
            for load in waiting.pop(net, ()):
                missing[load] -= 1
                if missing[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in missing.items() if count > 0]
    if stuck:
        raise PatchError(f"{len(stuck)} cells not evaluated (a loop or an undriven input), such as {stuck[0]}")
    return values, mask, order


def instance_ends(design, name, value_of, mask):
    """Endpoints of one instance: next state of a flip-flop, enable of a clock gate, or the
    data pins of a macro, from a function that gives each input pin's value."""
    master, connections = design.instances[name]
    cell = design.cells[master]
    if cell.flop:
        variable, used, function = cell.state
        state = function(*[value_of(pin) for pin in used], mask)
        output = cell.pins.get("QN", cell.pins.get("Q", {})).get("function", variable)
        return {("register", name): state if output == variable else mask ^ state}
    if cell.gate:
        enable = 0
        for pin, attributes in cell.pins.items():
            if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                enable |= value_of(pin)
        return {("gate", name): enable}
    clocks = cell.clock_pins()
    return {("macro", f"{name}/{pin}"): value_of(pin) for pin in connections
            if cell.direction(pin.split("[")[0]) == "input" and pin.split("[")[0] not in clocks}


def end_key(design, name, pin):
    cell = design.cell(name)
    if cell.flop:
        return ("register", name)
    if cell.gate:
        return ("gate", name)
    return ("macro", f"{name}/{pin}")


def endpoints(design, values, mask):
    """Signature of every endpoint, the output ports but the scan outputs among them."""
    result = {}
    for name, (master, connections) in design.instances.items():
        if not design.cells[master].combinational:
            result.update(instance_ends(design, name, lambda pin: values.get(connections.get(pin), 0), mask))
    for port, (direction, bits) in design.ports.items():
        if direction == "output" and port != SCAN_OUTPUT:
            for bit in bits:
                result[("port", bit)] = values.get(bit, 0)
    return result


def endpoint_pin(design, key):
    """Instance and pin, or port, whose net an endpoint reads."""
    kind, name = key
    if kind == "register":
        return name, "D"
    if kind == "gate":
        for pin, attributes in design.cell(name).pins.items():
            if attributes.get("clock_gate_enable_pin") == "true":
                return name, pin
    if kind == "macro":
        instance, pin = name.split("/", 1)
        return instance, pin
    return "<port>", name


def read_net(design, key):
    instance, pin = endpoint_pin(design, key)
    if instance == "<port>":
        return pin
    return design.instances[instance][1].get(pin)


def fanout_of(design, instances):
    """Nets reached from the outputs of these instances through combinational cells."""
    reached = set()
    stack = []
    for name in instances:
        master, connections = design.instances[name]
        cell = design.cells[master]
        stack += [net for pin, net in connections.items() if cell.direction(pin.split("[")[0]) == "output"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, _ in design.loads.get(net, ()):
            if load == "<port>":
                continue
            master, connections = design.instances[load]
            cell = design.cells[master]
            if cell.combinational:
                stack += [out for pin, out in connections.items() if cell.direction(pin) == "output"]
    return reached


def scan_master(master):
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


class Support:
    """Boundaries (ports, register and macro outputs) behind each net, through combinational
    cells. Two nets of equal signature are taken as equal only with the same support, which a
    rare term that the patterns never open still shows."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.memo[current] = frozenset()
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.memo[current] = frozenset() if pin == SCAN_ENABLE else frozenset([pin])
                stack.pop()
                continue
            master, connections = self.design.instances[instance]
            cell = self.design.cells[master]
            if not cell.combinational:
                self.memo[current] = frozenset([f"{instance}/{pin}"])
                stack.pop()
                continue
            inputs = [connections[item] for item in cell.inputs() if item in connections]
            missing = [item for item in inputs if item not in self.memo]
            if missing:
                stack += missing
                continue
            self.memo[current] = frozenset().union(*[self.memo[item] for item in inputs])
            stack.pop()
        return self.memo[net]


# PROOF
# A cut point that the patterns find is proved by z3 before the patch uses it: the cones of
# both nets down to the boundaries, which carry the same names in both netlists.
PROOF_TIMEOUT_MS = 20000
PROOF_CONE_LIMIT = 20000
CONSTANTS = {"1'b0": "false", "1'b1": "true"}


class Term:
    """A Boolean term in SMT-LIB form that the compiled cell functions can compute on."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        if value is ALL_ONES:
            return "true"
        if value == 0:
            return "false"
        raise PatchError(f"no term for {value!r}")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other)})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other)})")

    __ror__ = __or__

    def __xor__(self, other):
        if other is ALL_ONES:
            return Term(f"(not {self.text})")
        return Term(f"(xor {self.text} {Term.of(other)})")

    __rxor__ = __xor__


class AllOnes:
    def __xor__(self, other):
        return Term(f"(not {Term.of(other)})")

    __rxor__ = __xor__

    def __and__(self, other):
        return other

    __rand__ = __and__

    def __or__(self, other):
        return self

    __ror__ = __or__


ALL_ONES = AllOnes()


class Prover:
    def __init__(self, frozen, changed, new_registers):
        self.designs = {"f": frozen, "n": changed}
        self.held = {}
        for name in new_registers:
            master, connections = changed.instances[name]
            cell = changed.cells[master]
            for pin in cell.outputs():
                if pin in connections:
                    self.held[connections[pin]] = "true" if held_low(cell, 1) else "false"
        self.cache = {}
        self.calls = 0
        if not shutil.which("z3"):
            raise PatchError("z3 is not on PATH; cut points cannot be proved")

    def cone(self, side, net, zero, lines, boundaries):
        design = self.designs[side]
        done = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            symbol = f"|{side}!{current}|"
            driver = design.driver.get(current)
            if side == "n" and zero and current in self.held:
                lines.append(f"(define-fun {symbol} () Bool {self.held[current]})")
            elif current in CONSTANTS:
                lines.append(f"(define-fun {symbol} () Bool {CONSTANTS[current]})")
            elif driver is None:
                raise PatchError(f"net {current} has no driver")
            elif driver[0] == "<port>" or not design.cell(driver[0]).combinational:
                key = driver[1] if driver[0] == "<port>" else f"{driver[0]}/{driver[1]}"
                if key == SCAN_ENABLE:
                    lines.append(f"(define-fun {symbol} () Bool false)")
                else:
                    boundaries.add(key)
                    lines.append(f"(define-fun {symbol} () Bool |b!{key}|)")
            else:
                master, connections = design.instances[driver[0]]
                used, function = design.cells[master].functions[driver[1]]
                inputs = [connections.get(pin, "1'b0") for pin in used]
                missing = [item for item in inputs if item not in done]
                if missing:
                    stack += missing
                    continue
                result = function(*[Term(f"|{side}!{item}|") for item in inputs], ALL_ONES)
                lines.append(f"(define-fun {symbol} () Bool {Term.of(result)})")
            done.add(current)
            stack.pop()
            if len(done) > PROOF_CONE_LIMIT:
                raise PatchError("cone too large")

    def equal(self, changed_net, frozen_net, inverted, zero):
        key = (changed_net, frozen_net, inverted, zero)
        if key in self.cache:
            return self.cache[key]
        lines = [f"(set-option :timeout {PROOF_TIMEOUT_MS})"]
        body = []
        boundaries = set()
        try:
            self.cone("n", changed_net, zero, body, boundaries)
            self.cone("f", frozen_net, False, body, boundaries)
        except PatchError:
            self.cache[key] = False
            return False
        lines += [f"(declare-const |b!{name}| Bool)" for name in sorted(boundaries)]
        lines += body
        frozen_term = f"|f!{frozen_net}|"
        if inverted:
            frozen_term = f"(not {frozen_term})"
        lines.append(f"(assert (not (= |n!{changed_net}| {frozen_term})))")
        lines.append("(check-sat)")
        self.calls += 1
        result = subprocess.run(["z3", "-in"], input="\n".join(lines), capture_output=True, text=True)
        proved = result.stdout.strip() == "unsat"
        self.cache[key] = proved
        return proved


# PATCH
GATES = {"xor": "XOR2x1_ASAP7_75t_R", "xnor": "XNOR2x1_ASAP7_75t_R",
         "or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R"}
SEARCH_LIMIT = 12


class Builder:
    """Builds the patch on a working copy of the frozen design.

    First, where a new register changes a net of the changed netlist, the frozen net of the
    old value takes the change with one gate (an XOR with the register, or an AND or OR with
    a small copied cone), and those of its loads that lead only to changed endpoints move to
    the new value. The endpoints that still differ then take a copy of their cone in the
    changed netlist, cut at proved frozen nets, where a net behind a new register may also be
    built from the frozen net of its old value and one more net."""

    def __init__(self, frozen, changed, seed, limit):
        self.frozen = frozen
        self.changed = changed
        self.limit = limit
        self.work = Design.__new__(Design)
        self.work.cells = frozen.cells
        self.work.ports = frozen.ports
        self.work.buses = frozen.buses
        self.work.instances = {name: [master, dict(connections)] for name, (master, connections) in frozen.instances.items()}
        self.work.index()

        self.fvalues, self.mask, self.forder = simulate(frozen, seed)
        self.nvalues, _, norder = simulate(changed, seed)
        self.fends = endpoints(frozen, self.fvalues, self.mask)
        self.nends = endpoints(changed, self.nvalues, self.mask)

        registers = changed.registers() | changed.gates()
        self.new_registers = sorted(registers - (frozen.registers() | frozen.gates()))
        self.nvalues0, _, _ = simulate(changed, seed, zero=set(self.new_registers))

        # A second draw confirms each cut point that the first one finds.
        self.fsecond, _, _ = simulate(frozen, seed + SECOND_DRAW)
        self.nsecond, _, _ = simulate(changed, seed + SECOND_DRAW)
        self.nsecond0, _, _ = simulate(changed, seed + SECOND_DRAW, zero=set(self.new_registers))
        self.support = fanout_of(changed, self.new_registers)
        self.level = {}
        for name, position in norder.items():
            master, connections = changed.instances[name]
            for pin in changed.cells[master].outputs():
                if pin in connections:
                    self.level[connections[pin]] = position
        self.fsupport = Support(frozen)
        self.nsupport = Support(changed)
        self.prover = Prover(frozen, changed, self.new_registers)
        self.refuted = 0

        # An endpoint changes where its signature or its support changes, or where it reads a
        # net behind a new register.
        self.changed_ends = set()
        for key, value in self.nends.items():
            if key not in self.fends:
                continue
            changed_net = read_net(changed, key)
            frozen_net = read_net(frozen, key)
            if (self.fends[key] != value or changed_net in self.support or
                    self.nsupport.of(changed_net) != self.fsupport.of(frozen_net)):
                self.changed_ends.add(key)

        # CUT POINTS
        # A constant signature is never a cut point, because a rare term can read constant.
        self.by_signature = defaultdict(list)
        self.stale = set()
        self.new_keys = set()
        for name in self.new_registers:
            master, connections = changed.instances[name]
            self.new_keys |= {f"{name}/{pin}" for pin in changed.cells[master].outputs()}
        for net, value in self.fvalues.items():
            self.offer(net, value)

        self.new_nets = []
        self.new_cells = {}
        self.rewired = []
        self.memo = {}
        self.gate_memo = {}
        self.copied = {}
        self.reached = {}
        self.substitutions = []
        self.cut_points = 0
        self.inverted_cuts = 0

    def offer(self, net, value):
        if value in (0, self.mask) or net.startswith("1'b"):
            return
        driver = self.frozen.driver.get(net)
        if driver is None or CLOCK_TREE.match(net):
            return
        instance = driver[0]
        if instance != "<port>" and CLOCK_TREE.match(instance):
            return
        rank = 0 if instance == "<port>" else (2 if BUFFER.match(self.frozen.instances[instance][0]) else 1)
        self.by_signature[value].append((rank, net))

    def frozen_net(self, value, support, second, changed_net, inverted, zero=False):
        """A frozen net equal to a net of the changed netlist (its old value with zero), or to
        its complement: the same signature in both draws and support, then a proof. The least
        buffered first."""
        for _, net in sorted(self.by_signature.get(value, ())):
            if net in self.stale or self.fsupport.of(net) != support or self.fsecond.get(net) != second:
                continue
            if self.prover.equal(changed_net, net, inverted, zero):
                return net
            self.refuted += 1
        return None

    # NAMES
    # A netlist reader may refuse a cell and a net of one name, so new nets and new cells
    # take names of their own kind that neither the frozen netlist nor the patch holds.
    def taken(self, name):
        return (name in self.work.driver or name in self.work.loads or name in self.new_nets
                or name in self.work.instances or name in self.new_cells)

    @staticmethod
    def plain(name):
        return re.sub(r"[^\w]", "_", re.sub(r"^eco_(net_)?", "", name)).strip("_")

    def net_name(self, base):
        base = "eco_net_" + self.plain(base)
        name = base
        count = 1
        while self.taken(name):
            count += 1
            name = f"{base}_{count}"
        self.new_nets.append(name)
        return name

    def cell_name(self, base, keep=False):
        if keep and not self.taken(base):
            return base
        base = "eco_" + self.plain(base)
        name = base
        count = 1
        while self.taken(name):
            count += 1
            name = f"{base}_{count}"
        return name

    def add_cell(self, master, base, pins, keep=False):
        if len(self.new_cells) >= self.limit:
            raise PatchError(f"more than {self.limit} cells added: the cut points are wrong")
        name = self.cell_name(base, keep)
        self.new_cells[name] = [master, pins]
        return name

    # DRY RUNS
    def state(self):
        return (list(self.new_nets), dict(self.new_cells), dict(self.memo), dict(self.gate_memo),
                dict(self.copied), self.cut_points, self.inverted_cuts)

    def restore(self, state):
        (self.new_nets, self.new_cells, self.memo, self.gate_memo, self.copied,
         self.cut_points, self.inverted_cuts) = state

    def cost(self, build):
        state = self.state()
        before = len(self.new_cells)
        try:
            build()
            added = len(self.new_cells) - before
        except PatchError:
            added = None
        self.restore(state)
        return added

    # NEW LOGIC
    def gate(self, kind, first, second):
        key = (kind, first, second)
        if key not in self.gate_memo:
            output = self.net_name(f"{first}_{kind}")
            self.add_cell(GATES[kind], f"{first}_{kind}", {"A": first, "B": second, "Y": output})
            self.gate_memo[key] = output
        return self.gate_memo[key]

    def inverter(self, net):
        key = ("inv", net, None)
        if key not in self.gate_memo:
            output = self.net_name(f"{net}_inverted")
            self.add_cell(INVERTER_MASTER, f"{net}_inverted", {"A": net, "Y": output})
            self.gate_memo[key] = output
        return self.gate_memo[key]

    def output_net(self, net):
        if net not in self.memo:
            self.memo[net] = self.net_name(net)
        return self.memo[net]

    def clock_net(self, net):
        source = self.changed.clock_source(net)
        if source is None or source[0] == "cell":
            raise PatchError(f"clock net {net} comes from no port or clock gate")
        kind, name = source
        if kind == "port":
            return name
        if name in self.frozen.instances:
            return self.frozen.instances[name][1]["GCLK"]
        self.copy_sequential(name)
        return self.new_cells[self.copied[name]][1]["GCLK"]

    def copy_sequential(self, name):
        if name in self.copied:
            return
        master, connections = self.changed.instances[name]
        cell = self.changed.cells[master]
        new_master = scan_master(master)
        pins = {}
        self.copied[name] = self.add_cell(new_master, name, pins, keep=True)
        for pin, net in connections.items():
            if cell.direction(pin) == "output":
                pins[pin] = self.output_net(net)
        for pin, net in connections.items():
            if cell.direction(pin) == "output":
                continue
            if pin in cell.clock_pins():
                pins[pin] = self.clock_net(net)
            elif cell.pins[pin].get("clock_gate_test_pin") == "true" or net == SCAN_ENABLE:
                pins[pin] = SCAN_ENABLE
            else:
                pins[pin] = self.build(net)
        if new_master != master:
            pins["SE"] = SCAN_ENABLE

    def available(self, value, below=None):
        """Ways to get a net of this value or its complement: the output of a new register or,
        given a level, a copy of a changed net below it. (cost, maker, inverted)"""
        for wanted, inverted in ((value, False), (self.mask ^ value, True)):
            for net in self.register_outputs.get(wanted, ()):
                return 0, lambda net=net: self.build(net), inverted
        if below is None:
            return None
        best = None
        for wanted, inverted in ((value, False), (self.mask ^ value, True)):
            for net in self.by_value.get(wanted, ()):
                if self.level.get(net, -1) < below:
                    cost = self.cost(lambda net=net: self.build(net, search=False))
                    if cost is not None and (best is None or cost < best[0]):
                        best = (cost, lambda net=net: self.build(net, search=False), inverted)
        return best

    def build(self, net, hints=(), search=True):
        """A net of the patch that carries the changed netlist's net."""
        if net in self.memo:
            return self.memo[net]
        if net == SCAN_ENABLE:
            return SCAN_ENABLE
        driver = self.changed.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the changed netlist has no driver")
        instance, pin = driver
        if instance == "<port>":
            self.memo[net] = net
            return net
        master, connections = self.changed.instances[instance]
        cell = self.changed.cells[master]
        if not cell.combinational:
            if instance in self.frozen.instances:
                frozen_net = self.frozen.instances[instance][1].get(pin)
                if frozen_net is None:
                    raise PatchError(f"{instance}/{pin} is open in the frozen netlist")
                self.memo[net] = frozen_net
                return frozen_net
            self.copy_sequential(instance)
            return self.memo[net]

        value = self.nvalues[net]
        if net not in self.support and value not in (0, self.mask):
            support = self.nsupport.of(net)
            second = self.nsecond[net]
            found = self.frozen_net(value, support, second, net, False)
            if found is not None:
                self.cut_points += 1
                self.memo[net] = found
                return found
            found = self.frozen_net(self.mask ^ value, support, self.mask ^ second, net, True)
            if found is not None:
                self.cut_points += 1
                self.inverted_cuts += 1
                self.memo[net] = self.inverter(found)
                return self.memo[net]

        # A NET BEHIND A NEW REGISTER
        if net in self.support:
            options = []
            bases = list(hints)
            old = self.nvalues0[net]
            old_support = self.nsupport.of(net) - self.new_keys
            for wanted, second, inverted in ((old, self.nsecond0[net], False),
                                             (self.mask ^ old, self.mask ^ self.nsecond0[net], True)):
                found = self.frozen_net(wanted, old_support, second, net, inverted, zero=True)
                if found is not None and found not in bases:
                    bases.append(found)
            for base in bases:
                base_value = self.fvalues[base]
                change = value ^ base_value
                if change == 0:
                    # Equal over the patterns but behind a new register: a rare term that the
                    # patterns miss, never the frozen net as it is.
                    continue
                other = self.available(change, self.level.get(net) if search else None)
                if other is not None:
                    cost, maker, inverted = other
                    options.append((cost + 1, lambda base=base, maker=maker, inverted=inverted:
                                    self.gate("xnor" if inverted else "xor", base, maker())))
                if search:
                    options += self.combine(net, value, base, base_value)
            if options:
                if search:
                    copy_cost = self.cost(lambda: self.copy_driver(net, search=False))
                    if copy_cost is not None:
                        options.append((copy_cost, None))
                options.sort(key=lambda option: option[0])
                if options[0][1] is not None:
                    result = options[0][1]()
                    self.memo[net] = result
                    return result
        return self.copy_driver(net, search)

    def combine(self, net, value, base, base_value):
        """Ways to build a net as a frozen net OR or AND one net of the changed netlist."""
        options = []
        for kind, fits in (("or", base_value & ~value & self.mask == 0), ("and", value & ~base_value & self.mask == 0)):
            if not fits:
                continue
            below = self.level.get(net, 0)
            found = []
            for other in self.by_level:
                if self.level[other] >= below:
                    break
                other_value = self.nvalues[other]
                if kind == "or" and other_value & ~value & self.mask == 0 and value & ~base_value & ~other_value & self.mask == 0:
                    found.append(other)
                if kind == "and" and value & ~other_value & self.mask == 0 and base_value & other_value & ~value & self.mask == 0:
                    found.append(other)
            for other in found[-SEARCH_LIMIT:]:
                cost = self.cost(lambda: self.build(other, search=False))
                if cost is not None:
                    options.append((cost + 1, lambda kind=kind, base=base, other=other:
                                    self.gate(kind, base, self.build(other, search=False))))
        return options

    def copy_driver(self, net, search):
        instance, _ = self.changed.driver[net]
        master, connections = self.changed.instances[instance]
        cell = self.changed.cells[master]
        pins = {}
        self.copied[instance] = self.add_cell(master, instance, pins)
        for output in cell.outputs():
            if output in connections:
                pins[output] = self.output_net(connections[output])
        for input_pin in cell.inputs():
            if input_pin in connections:
                pins[input_pin] = self.build(connections[input_pin], search=search)
        return self.memo[net]

    # SUBSTITUTION
    def propagate(self, overrides, limit=20000):
        """Values behind pins that take new values: the nets that change, and the endpoints
        whose inputs change."""
        changed_nets = {}
        reached = {}
        heap = []
        queued = set()
        touched = defaultdict(set)
        ports = set()

        def push(name, pin):
            touched[name].add(pin)
            if name not in queued:
                queued.add(name)
                heapq.heappush(heap, (self.forder.get(name, -1), name))

        for name, pin in overrides:
            push(name, pin)
        while heap:
            if len(queued) > limit:
                return None, None
            _, name = heapq.heappop(heap)
            master, connections = self.work.instances[name]
            cell = self.work.cells[master]

            def value_of(pin):
                if (name, pin) in overrides:
                    return overrides[(name, pin)]
                net = connections.get(pin)
                return changed_nets.get(net, self.fvalues.get(net, 0))

            if not cell.combinational:
                ends = instance_ends(self.work, name, value_of, self.mask)
                for pin in touched[name]:
                    key = end_key(self.work, name, pin)
                    if key in ends:
                        reached[key] = ends[key]
                continue
            for pin, (used, function) in cell.functions.items():
                net = connections.get(pin)
                if net is None:
                    continue
                new = function(*[value_of(item) for item in used], self.mask)
                if new != self.fvalues.get(net):
                    changed_nets[net] = new
                    for load, load_pin in self.work.loads.get(net, ()):
                        if load == "<port>":
                            ports.add(load_pin)
                        else:
                            push(load, load_pin)
        for port in ports:
            reached[("port", port)] = changed_nets.get(port, self.fvalues.get(port, 0))
        return changed_nets, reached

    def dedicated(self, load, limit=3000):
        """Whether every endpoint behind a load is a changed one."""
        stack = [load]
        seen = set()
        while stack:
            name, pin = stack.pop()
            if name == "<port>":
                if ("port", pin) not in self.changed_ends:
                    return False
                continue
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > limit:
                return False
            master, connections = self.work.instances[name]
            cell = self.work.cells[master]
            if not cell.combinational:
                if end_key(self.work, name, pin) not in self.changed_ends:
                    return False
                continue
            for out in cell.outputs():
                for next_load in self.work.loads.get(connections.get(out), ()):
                    stack.append(next_load)
        return True

    def changes(self, net):
        """Ways to turn the old value of a net into the new one with one gate and a net that
        is at hand or cheap: (kind, other value, cost, maker)."""
        value = self.nvalues[net]
        old = self.nvalues0[net]
        other = self.available(value ^ old)
        if other is not None:
            cost, maker, inverted = other
            return [("xnor" if inverted else "xor", (value ^ old) ^ (self.mask if inverted else 0), cost, maker)]
        result = []
        for kind, fits in (("and", value & ~old & self.mask == 0), ("or", old & ~value & self.mask == 0)):
            if not fits:
                continue
            found = []
            for candidate in self.by_level:
                if self.level[candidate] >= self.level[net] or len(found) >= SEARCH_LIMIT:
                    break
                candidate_value = self.nvalues[candidate]
                if (old & candidate_value if kind == "and" else old | candidate_value) == value:
                    found.append(candidate)
            for candidate in found:
                cost = self.cost(lambda: self.build(candidate, search=False))
                if cost is not None:
                    result.append((kind, self.nvalues[candidate], cost,
                                   lambda candidate=candidate: self.build(candidate, search=False)))
        return sorted(result, key=lambda way: way[2])[:1]

    def substitute(self):
        for net in self.by_level:
            if self.nvalues[net] == self.nvalues0[net]:
                continue
            ways = self.changes(net)
            if not ways:
                continue
            kind, other_value, _, maker = ways[0]

            # The frozen nets of the old value and their buffered and inverted copies: their
            # loads that lead only to changed endpoints take the change.
            old = self.nvalues0[net]
            old_support = self.nsupport.of(net) - self.new_keys
            family = [item for value, second, inverted in ((old, self.nsecond0[net], False),
                                                           (self.mask ^ old, self.mask ^ self.nsecond0[net], True))
                      for _, item in self.by_signature.get(value, ())
                      if item not in self.stale and self.fsupport.of(item) == old_support
                      and self.fsecond.get(item) == second and self.prover.equal(net, item, inverted, True)]
            members = set(family)
            same = {item for item in family if self.fvalues[item] == old}
            loads = []
            for member in family:
                for load in self.work.loads.get(member, ()):
                    if load[0] == "<port>":
                        continue
                    outputs = self.work.instances[load[0]][1]
                    if any(outputs.get(pin) in members for pin in self.work.cell(load[0]).outputs()):
                        continue
                    if self.dedicated(load):
                        loads.append((load, member))
            if not loads:
                continue
            overrides = {load: self.changed_value(kind, self.fvalues[member], other_value, member in same)
                         for load, member in loads}
            changed_nets, reached = self.propagate(overrides)
            if not reached:
                continue
            if any(self.nends.get(key) != value for key, value in reached.items()):
                continue
            if all(self.current_ends.get(key) == self.nends.get(key) for key in reached):
                continue

            # COMMIT
            other_net = maker()
            complements = {}
            for item in family:
                complements.setdefault(self.fvalues[item], item)
            for load, member in loads:
                opposite = complements.get(self.mask ^ self.fvalues[member])
                # The spares hold XORs, not XNORs: an XNOR becomes an XOR on an inverted copy
                # of the frozen net where there is one, else on the inverted other net, which
                # is one inverter for each register bit.
                if kind == "xnor" and opposite is not None:
                    source = self.gate("xor", opposite, other_net)
                elif kind == "xnor":
                    source = self.gate("xor", member, self.inverter(other_net))
                elif member in same or kind == "xor":
                    source = self.gate(kind, member, other_net)
                else:
                    source = self.gate("or" if kind == "and" else "and", member, self.inverter(other_net))
                self.fvalues[source] = overrides[load]
                name, pin = load
                self.work.instances[name][1][pin] = source
                self.work.loads[member].remove(load)
                self.work.loads[source].append(load)
                self.rewired.append((name, pin, member, source))
            self.fvalues.update(changed_nets)
            self.drop_signatures(set(changed_nets))
            self.current_ends.update(reached)
            self.reached.update(reached)
            self.substitutions.append((net, family[0]))

    def changed_value(self, kind, member_value, other_value, same):
        if kind == "xor":
            return member_value ^ other_value
        if kind == "xnor":
            return member_value ^ other_value ^ self.mask
        if kind == "and":
            return member_value & other_value if same else member_value | (self.mask ^ other_value)
        return member_value | other_value if same else member_value & (self.mask ^ other_value)

    def drop_signatures(self, nets):
        self.stale |= nets

    # ENDPOINTS
    def patch_endpoints(self):
        for key in sorted(self.changed_ends):
            if key in self.reached and self.nends[key] == self.reached[key]:
                continue
            instance, pin = endpoint_pin(self.changed, key)
            if instance == "<port>":
                raise PatchError(f"output port {pin} changes; ports are not patched")
            old_net = self.work.instances[instance][1].get(pin)
            new_net = self.build(read_net(self.changed, key), hints=(old_net,) if old_net else ())
            if new_net != old_net:
                self.work.instances[instance][1][pin] = new_net
                self.rewired.append((instance, pin, old_net, new_net))

    def run(self):
        self.by_value = defaultdict(list)
        self.by_level = sorted((net for net in self.support if net in self.level), key=lambda net: self.level[net])
        for net in self.by_level:
            self.by_value[self.nvalues[net]].append(net)
        self.register_outputs = defaultdict(list)
        for name in self.new_registers:
            master, connections = self.changed.instances[name]
            for pin in self.changed.cells[master].outputs():
                if pin in connections and not self.changed.cells[master].gate:
                    self.register_outputs[self.nvalues[connections[pin]]].append(connections[pin])
        self.current_ends = dict(self.fends)
        for name in self.new_registers:
            self.copy_sequential(name)
        self.substitute()
        self.patch_endpoints()


def apply_patch(frozen, builder):
    """The frozen design with the patch applied, and the sweep of the cells left without loads."""
    design = Design.__new__(Design)
    design.cells = frozen.cells
    design.ports = frozen.ports
    design.buses = frozen.buses
    design.instances = {name: [master, dict(connections)] for name, (master, connections) in frozen.instances.items()}
    for name, (master, connections) in builder.new_cells.items():
        design.instances[name] = [master, dict(connections)]
    for instance, pin, _, new_net in builder.rewired:
        design.instances[instance][1][pin] = new_net
    design.index()

    # SWEEP
    candidates = [design.driver.get(old) for _, _, old, _ in builder.rewired]
    candidates += [design.driver.get(net) for net in builder.new_nets]
    removed = []
    while candidates:
        driver = candidates.pop()
        if driver is None or driver[0] == "<port>" or driver[0] not in design.instances:
            continue
        name = driver[0]
        master, connections = design.instances[name]
        cell = design.cells[master]
        if not cell.combinational or name.startswith("spare_") or master.startswith("TIE") or CLOCK_TREE.match(name):
            continue
        outputs = [net for pin, net in connections.items() if cell.direction(pin) == "output"]
        if any(design.loads.get(net) for net in outputs):
            continue
        del design.instances[name]
        removed.append(name)
        for pin, net in connections.items():
            if cell.direction(pin) == "output":
                design.driver.pop(net, None)
            else:
                design.loads[net] = [load for load in design.loads[net] if load[0] != name]
                if not design.loads[net]:
                    candidates.append(design.driver.get(net))
    builder.removed = [name for name in removed if name in frozen.instances]
    builder.dropped = [name for name in removed if name in builder.new_cells]
    for name in builder.dropped:
        del builder.new_cells[name]
    used = set()
    for _, connections in design.instances.values():
        used.update(connections.values())
    ports = {bit for _, bits in design.ports.values() for bit in bits}
    builder.new_nets = [net for net in builder.new_nets if net in used]
    builder.destroyed_nets = sorted({net for _, _, net, _ in builder.rewired
                                     if net and net not in used and net not in ports and net in frozen.driver})
    design.index()
    return design


def compare(changed, candidate, seed):
    changed_values, mask, _ = simulate(changed, seed)
    candidate_values, _, _ = simulate(candidate, seed)
    reference = endpoints(changed, changed_values, mask)
    result = endpoints(candidate, candidate_values, mask)
    missing = sorted(key for key in reference if key not in result)
    differing = sorted(key for key in reference if key in result and result[key] != reference[key])
    return missing, differing


# TCL
def tcl_name(name, design):
    """The database's form of a name: brackets escaped unless the name is a bit of a bus port."""
    base = name.split("[")[0]
    if "[" in name and base in design.buses:
        return "{" + name + "}"
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def write_tcl(path, patch, frozen):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_added {}", "set eco_removed {}", ""]
    lines.append("# NEW NETS")
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net, frozen)}")
    lines.append("")
    lines.append("# NEW CELLS")
    for name, (master, connections) in patch.new_cells.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(name, frozen)}]")
        lines.append("lappend eco_added $inst")
        for pin, net in connections.items():
            lines.append(f"[$inst findITerm {{{pin}}}] connect [$block findNet {tcl_name(net, frozen)}]")
    lines.append("")
    lines.append("# REWIRED PINS")
    for instance, pin, _, new_net in patch.rewired:
        lines.append(f"set iterm [[$block findInst {tcl_name(instance, frozen)}] findITerm {{{pin}}}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(new_net, frozen)}]")
    lines.append("")
    lines.append("# REMOVED CELLS")
    for name in patch.removed:
        lines.append(f"lappend eco_removed {tcl_name(name, frozen)}")
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(name, frozen)}]")
    for net in patch.destroyed_nets:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_name(net, frozen)}]")
    path.write_text("\n".join(lines) + "\n")


TCL_CELL = re.compile(r"^set inst \[odb::dbInst_create \$block \[\$db findMaster (\S+)\] \{(.+)\}\]$")
TCL_CONNECT = re.compile(r"^\[\$inst findITerm \{(\S+)\}\] connect \[\$block findNet \{(.+)\}\]$")
TCL_PIN = re.compile(r"^set iterm \[\[\$block findInst \{(.+)\}\] findITerm \{(\S+)\}\]$")
TCL_REWIRE = re.compile(r"^\$iterm connect \[\$block findNet \{(.+)\}\]$")
TCL_REMOVE = re.compile(r"^odb::dbInst_destroy \[\$block findInst \{(.+)\}\]$")


def read_tcl(path, frozen):
    """The patch back from its Tcl file, as a design to compare."""
    design = Design.__new__(Design)
    design.cells = frozen.cells
    design.ports = frozen.ports
    design.buses = frozen.buses
    design.instances = {name: [master, dict(connections)] for name, (master, connections) in frozen.instances.items()}
    current = None
    pin = None

    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if match := TCL_CELL.match(line):
            master, name = match.group(1), plain(match.group(2))
            if master not in design.cells:
                raise PatchError(f"{path}:{number}: no cell {master}")
            current = design.instances[name] = [master, {}]
        elif match := TCL_CONNECT.match(line):
            current[1][match.group(1)] = plain(match.group(2))
        elif match := TCL_PIN.match(line):
            current = design.instances[plain(match.group(1))]
            pin = match.group(2)
        elif line == "$iterm disconnect":
            current[1].pop(pin, None)
        elif match := TCL_REWIRE.match(line):
            current[1][pin] = plain(match.group(1))
        elif match := TCL_REMOVE.match(line):
            del design.instances[plain(match.group(1))]
    design.index()
    return design


# REPORT
def summary_lines(builder, verdict):
    kinds = Counter(key[0] for key in builder.changed_ends)
    frozen = builder.frozen
    lines = [f"changed endpoints: {len(builder.changed_ends)} "
             f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
             f"new registers and clock gates: {len(builder.new_registers)}",
             f"changes put on frozen nets: {len(builder.substitutions)}"]
    added = Counter(master for master, _ in builder.new_cells.values())
    lines.append(f"added cells: {len(builder.new_cells)}")
    for master, count in sorted(added.items()):
        lines.append(f"  {count:4d} {master}")
    lines.append(f"cut points: {builder.cut_points}, of them complemented: {builder.inverted_cuts}")
    lines.append(f"proofs: {builder.prover.calls}, candidates refuted: {builder.refuted}")
    lines.append(f"rewired pins: {len(builder.rewired)}")
    for instance, pin, old, new in builder.rewired:
        lines.append(f"  {instance}/{pin}: {old} -> {new}")
    removed = Counter(frozen.instances[name][0] for name in builder.removed)
    lines.append(f"removed cells: {len(builder.removed)}")
    for master, count in sorted(removed.items()):
        lines.append(f"  {count:4d} {master}")
    lines.append(verdict)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", type=Path, required=True, help="netlist of the frozen layout")
    parser.add_argument("--changed", type=Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", type=Path, nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--tcl", type=Path, help="patch to write, as database commands")
    parser.add_argument("--summary", type=Path, help="summary to write")
    parser.add_argument("--verify", type=Path, help="read this patch back and compare it, writing nothing")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=COPY_LIMIT, help="most cells the patch may add")
    args = parser.parse_args()

    try:
        cells = load_library(args.lib)
        directions = directions_of(cells)
        frozen = Design(Netlist(args.frozen, directions), cells)
        changed = Design(Netlist(args.changed, directions), cells)
        print(f"eco_patch: frozen {len(frozen.instances)} cells, changed {len(changed.instances)} cells")

        if args.verify:
            candidate = read_tcl(args.verify, frozen)
            for seed in (args.seed + 100, args.seed + 200):
                missing, differing = compare(changed, candidate, seed)
                if missing or differing:
                    for key in (missing + differing)[:20]:
                        print(f"eco_patch: {'missing' if key in missing else 'differs'}: {key[0]} {key[1]}")
                    sys.exit(f"eco_patch: FAIL: {args.verify}: {len(missing)} endpoints missing, "
                             f"{len(differing)} differ from {args.changed} (seed {seed})")
            print(f"eco_patch: PASS: {args.verify} gives every endpoint of {args.changed} over two seeds")
            return

        builder = Builder(frozen, changed, args.seed, args.limit)
        stray = [name for name in (frozen.registers() | frozen.gates()) - (changed.registers() | changed.gates())
                 if not name.startswith("spare_")]
        if stray:
            raise PatchError(f"{len(stray)} frozen registers are gone from the changed netlist, such as {stray[0]}")
        lost = [key for key in builder.fends if key not in builder.nends and not key[1].startswith("spare_")]
        if lost:
            raise PatchError(f"{len(lost)} endpoints of the frozen netlist are gone, such as {lost[0]}")
        for name in sorted((frozen.registers() & changed.registers())):
            before = frozen.clock_source(frozen.instances[name][1].get("CLK"))
            after = changed.clock_source(changed.instances[name][1].get("CLK"))
            if before != after:
                raise PatchError(f"clock of {name} moves from {before} to {after}; not patched")

        builder.run()
        patched = apply_patch(frozen, builder)
        print(f"eco_patch: {len(builder.changed_ends)} changed endpoints, {len(builder.new_registers)} new "
              f"registers and clock gates, {len(builder.new_cells)} cells added, {len(builder.rewired)} pins rewired")

        # CHECK
        seeds = (args.seed + 1, args.seed + 2)
        for seed in seeds:
            missing, differing = compare(changed, patched, seed)
            if missing or differing:
                for key in (missing + differing)[:20]:
                    print(f"eco_patch: {'missing' if key in missing else 'differs'}: {key[0]} {key[1]}")
                raise PatchError(f"the patched netlist differs from the changed one: {len(missing)} endpoints "
                                 f"missing, {len(differing)} differ (seed {seed})")
        verdict = f"check: every endpoint equal to the changed netlist on 2 x {PATTERNS} new patterns (seeds {seeds[0]}, {seeds[1]})"
    except (PatchError, NetlistError, OSError) as error:
        sys.exit(f"eco_patch: FAIL: {error}")

    lines = summary_lines(builder, verdict)
    if args.tcl:
        args.tcl.parent.mkdir(parents=True, exist_ok=True)
        write_tcl(args.tcl, builder, frozen)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_patch: PASS: {len(builder.new_cells)} cells added, {len(builder.removed)} removed")


if __name__ == "__main__":
    main()
