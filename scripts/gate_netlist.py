"""Reader of flat structural Verilog netlists, with pin directions from cell models."""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<directive>`\w+)
  | (?P<punct>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
TYPES = {"wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value, match.start()))
    return result


def pin_directions(paths):
    """Direction of every port of every module in the given Verilog models."""
    directions = {}
    for path in paths:
        module = None
        direction = None
        depth = 0
        for kind, value, _ in tokens(Path(path).read_text()):
            if kind == "name" and value == "module":
                module = "?"
                continue
            if module == "?":
                module = value
                directions[module] = {}
                continue
            if module is None:
                continue
            if value == "endmodule":
                module = None
                continue
            if value == "[":
                depth += 1
            elif value == "]":
                depth -= 1
            elif depth:
                continue
            elif value in DIRECTIONS:
                direction = value
            elif value in (";", ")", "("):
                direction = None
            elif kind == "name" and direction and value not in TYPES:
                directions[module][value] = direction
    return directions


class Netlist:
    """One flat module: ports, instances, and the driver and loads of every net bit."""

    def __init__(self, path, directions):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.directions = directions
        self.ports = {}        # name: (direction, [bits])
        self.widths = {}       # declared range of buses: name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin: [bits]})
        self.spans = {}        # name: (start, end) of the instance in the text
        self.aliases = {}      # assigned bit: source bit
        self.driver = {}       # bit: (instance, pin) or ("<port>", port bit)
        self.loads = {}        # bit: [(instance, pin)]
        self.top = None
        self._parse()
        self._connect()

    # PARSING
    def _parse(self):
        self._tokens = tokens(self.text)
        self._index = 0
        while self._peek() is not None and self._peek()[1] != "module":
            self._index += 1
        if self._peek() is None:
            raise NetlistError(f"{self.path}: no module")
        self._next()
        self.top = self._next()[1]
        self._skip_to(";")
        while True:
            token = self._peek()
            if token is None:
                raise NetlistError(f"{self.path}: no endmodule")
            word = token[1]
            if word == "endmodule":
                break
            if word in DIRECTIONS or word in TYPES:
                self._declaration()
            elif word == "assign":
                self._assign()
            elif token[0] == "name":
                self._instance()
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}' at offset {token[2]}")

    def _peek(self):
        return self._tokens[self._index] if self._index < len(self._tokens) else None

    def _next(self):
        token = self._peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        self._index += 1
        return token

    def _expect(self, value):
        token = self._next()
        if token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}' at offset {token[2]}")
        return token

    def _skip_to(self, value):
        while self._next()[1] != value:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    def _declaration(self):
        kind = self._next()[1]
        while self._peek()[1] in TYPES:
            self._next()
        bus = self._range() if self._peek()[1] == "[" else None
        while True:
            name = self._next()[1]
            if bus:
                self.widths[name] = bus
            if kind in DIRECTIONS:
                self.ports[name] = (kind, self._bits_of(name))
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def _bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self):
        """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
        token = self._next()
        if token[1] == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation at offset {token[2]}")
        if token[0] == "constant":
            size, _, value = token[1].partition("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                text = digits.rjust(width, "0")[-width:]
            elif base == "h" and "x" not in digits.lower() and "z" not in digits.lower():
                text = format(int(digits, 16), f"0{width}b")[-width:]
            elif base == "d":
                text = format(int(digits), f"0{width}b")[-width:]
            else:
                raise NetlistError(f"{self.path}: constant {token[1]} not handled")
            return [f"1'b{bit}" for bit in text]
        if token[0] != "name":
            raise NetlistError(f"{self.path}: unexpected '{token[1]}' at offset {token[2]}")
        name = token[1]
        if self._peek()[1] == "[":
            self._next()
            first = int(self._next()[1])
            if self._peek()[1] == ":":
                self._next()
                last = int(self._next()[1])
                self._expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self._expect("]")
            return [f"{name}[{first}]"]
        return self._bits_of(name)

    def _assign(self):
        self._next()
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for bit, origin in zip(target, source):
            self.aliases[bit] = origin

    def _instance(self):
        cell, start = self._next()[1:]
        if self._peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters of {cell} not handled")
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            pins[pin] = [] if self._peek()[1] == ")" else self._expression()
            self._expect(")")
            if self._peek()[1] == ",":
                self._next()
        self._next()
        end = self._expect(";")[2] + 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.spans[name] = (start, end)

    # CONNECTIVITY
    def _connect(self):
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("<port>", bit)
        for name, (cell, pins) in self.instances.items():
            directions = self.directions.get(cell)
            if directions is None and not pins:
                continue
            if directions is None:
                raise NetlistError(f"{self.path}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{self.path}: cell {cell} has no pin {pin} ({name})")
                for bit in bits:
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise NetlistError(f"{self.path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def source(self, bit):
        """The bit behind any chain of assigns."""
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f"{self.path}: assign loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.source(bits[0])


def directions_of_models(cell_paths, macro_paths):
    """Directions of the kit's cells at every threshold, and of the macros."""
    directions = pin_directions(cell_paths)
    for name in list(directions):
        if name.endswith("_ASAP7_75t_R"):
            for threshold in ("L", "SL"):
                directions[name[:-1] + threshold] = directions[name]
    directions.update(pin_directions(macro_paths))
    return directions
