"""Flat gate-level netlist and Liberty cell views for the scan and four-state scripts."""

import re


class NetlistError(Exception):
    pass


# Liberty

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN_START = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)
FLOP_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", re.M)
CLOCKED_ON = re.compile(r"clocked_on\s*:\s*\"([^\"]*)\"")
CLEAR = re.compile(r"clear\s*:\s*\"([^\"]*)\"")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.signal_type = {}
        self.gate_role = {}
        self.sequential = False
        self.clock_pin = None
        self.clear_pin = None

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def follower_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        if self.sequential or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.function.get(self.outputs()[0], "").replace(" ", "")
        if function in (source, "(" + source + ")"):
            return "buffer"
        if function in ("!" + source, source + "'", "(!" + source + ")"):
            return "inverter"
        return None

    def scan_pin(self, kind):
        for pin, value in self.signal_type.items():
            if value == kind:
                return pin
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        if not starts:
            raise NetlistError(f"no cell in Liberty {path}")
        starts.append((len(text), None))
        for (begin, name), (end, _) in zip(starts, starts[1:]):
            body = text[begin:end]
            cell = cells.setdefault(name, Cell(name))
            if FLOP_GROUP.search(body):
                cell.sequential = True
                clocked = CLOCKED_ON.search(body)
                if clocked:
                    cell.clock_pin = clocked.group(1).strip("() ")
                clear = CLEAR.search(body)
                if clear:
                    cell.clear_pin = clear.group(1).strip("()! ")
            pins = [(match.start(), match.group(2)) for match in PIN_START.finditer(body)]
            pins.append((len(body), None))
            for (pin_begin, pin), (pin_end, _) in zip(pins, pins[1:]):
                pin_body = body[pin_begin:pin_end]
                for attribute, value in ATTRIBUTE.findall(pin_body):
                    value = value.strip()
                    if attribute == "direction":
                        cell.direction.setdefault(pin, value)
                    elif attribute == "function":
                        cell.function.setdefault(pin, value)
                    elif attribute == "signal_type":
                        cell.signal_type[pin] = value
                    elif attribute.startswith("clock_gate_") and value == "true":
                        cell.gate_role[pin] = attribute
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)

CONSTANT = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    match_at = TOKEN.match
    while position < length:
        match = match_at(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:], position))
        elif kind != "space":
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


def constant_bits(text):
    match = CONSTANT.fullmatch(text.replace(" ", ""))
    if match is None:
        value = int(text)
        return ["1" if value >> bit & 1 else "0" for bit in reversed(range(32))]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base.lower()]
    if per_digit is None:
        if not digits.isdigit():
            raise NetlistError(f"unsupported constant {text}")
        value = int(digits)
        width = int(width) if width else 32
        return ["1" if value >> bit & 1 else "0" for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend("1" if value >> bit & 1 else "0" for bit in reversed(range(per_digit)))
    if width:
        width = int(width)
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([fill] * width + bits)[-width:]
    return bits


class Netlist:
    """One flat module: ports, instances with their pin bits, and nets merged across assigns."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self.tokens = tokenize(text)
        self.position = 0
        self.text = text
        self.parse()
        del self.tokens
        del self.text
        self.merge()

    # token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}")
        self.position += 1
        return token

    def fail(self, message):
        token = self.peek()
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}, found {token[1]!r}")

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected module")
            modules += 1
            if modules > 1:
                self.fail("only a flat netlist of one module is read")
            self.parse_module()

    def parse_module(self):
        self.take("module")
        self.name = self.take()[1]
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.port_order.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, word, _ = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout"):
                self.parse_declaration(word)
            elif word == "wire":
                self.parse_declaration(None)
            elif word == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                self.fail("unexpected item")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def parse_declaration(self, direction):
        self.take()
        if self.peek()[1] == "wire":
            self.take()
        width = self.parse_range()
        while True:
            name = self.take()[1]
            if name in self.ranges and self.ranges[name] != width:
                self.fail(f"{name} declared with two widths")
            self.ranges[name] = width
            if direction is not None:
                self.ports[name] = direction
            if self.peek()[1] == "=":
                self.fail("declaration with an assignment")
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(left) != len(right):
                if len(right) > len(left) and all(bit in ("0", "1") for bit in right[:len(right) - len(left)]):
                    right = right[len(right) - len(left):]
                else:
                    self.fail("assign of unequal widths")
            self.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("positional connection")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def parse_expression(self):
        kind, word, _ = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = []
                    while True:
                        inner.extend(self.parse_expression())
                        if self.peek()[1] != ",":
                            break
                        self.take(",")
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.parse_expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(word)
        if kind != "name":
            self.fail("expected a net")
        self.take()
        if word not in self.ranges:
            self.fail(f"undeclared net {word}")
        declared = self.ranges[word]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            if declared is None:
                self.fail(f"bit select of scalar {word}")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        if declared is None:
            return [word]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        declared = self.ranges[name]
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # connectivity
    def merge(self):
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in self.assigns:
            for a, b in zip(left, right):
                a, b = find(a), find(b)
                if a != b:
                    # constants stay the root so a tied net is seen as the constant
                    if a in ("0", "1", "x", "z"):
                        a, b = b, a
                    parent[a] = b
        self.find = find

    def net(self, bit):
        return self.find(bit)

    def connectivity(self, cells):
        """Drivers and loads of every net: lists of (instance, pin) or ('port', bit)."""
        drivers = {}
        loads = {}
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    drivers.setdefault(net, []).append(("port", bit))
                elif direction == "output":
                    loads.setdefault(net, []).append(("port", bit))
                else:
                    raise NetlistError(f"inout port {name} is not handled")
        unknown = set()
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            for pin, bits in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"pin {pin} of {cell_name} ({name}) is not in the Liberty")
                table = drivers if direction == "output" else loads
                for index, bit in enumerate(bits):
                    table.setdefault(self.find(bit), []).append((name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))
        if unknown:
            raise NetlistError("cells not in the Liberty: " + " ".join(sorted(unknown)))
        return drivers, loads
