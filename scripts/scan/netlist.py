"""Structural Verilog netlists as written by OpenROAD, flattened to nets and pins."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<directive>`[^\n]*)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise NetlistError(f"unreadable text near {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # port names in header order
        self.directions = {}         # port name to input, output or inout
        self.ranges = {}             # vector name to (msb, lsb)
        self.instances = []          # (cell, instance, {pin: [bits]})
        self.assigns = []            # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    size, rest = text.split("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (digit * 4 if digit in "xz" else f"{int(digit, 16):04b}")]
    elif base == "o":
        bits = [bit for digit in digits for bit in (digit * 3 if digit in "xz" else f"{int(digit, 8):03b}")]
    else:
        bits = list(f"{int(digits):b}")
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} in {module.name}")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in Parser(handle.read()).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} defined twice")
                modules[name] = module
    return modules


class Design:
    """A flattened design: every net bit, and the cell pins on it."""

    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError(f"top module {top} not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.cell_pins = cell_pins   # cell to {pin: direction} for leaf cells
        self.parent = {}
        self.cells = {}              # instance path to cell name
        self.pins = {}               # (instance path, pin bit) to net
        self.ports = {}              # top port bit to net
        self.port_directions = {}
        self.unknown = set()
        self._flatten(self.top, "", {})
        for bit in list(self.ports):
            self.ports[bit] = self.find(self.ports[bit])
        self.drivers = {}
        self.loads = {}
        for key, net in self.pins.items():
            net = self.find(net)
            self.pins[key] = net
            instance, pin = key
            direction = self.pin_direction(self.cells[instance], pin)
            table = self.drivers if direction == "output" else self.loads
            table.setdefault(net, []).append(key)
        for bit, net in self.ports.items():
            table = self.drivers if self.port_directions[bit] == "input" else self.loads
            table.setdefault(net, []).append(("", bit))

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
        # Constants win, so a tied net keeps its value as its name.
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, module, prefix, outside):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        if not prefix:
            for port in module.ports:
                for bit in module.bits(port):
                    self.ports[bit] = bit
                    self.port_directions[bit] = module.directions.get(port, "input")
        for left, right in module.assigns:
            self.union(local(left), local(right))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, port has {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        mapping[inner_bit] = local(bit)
                self._flatten(child, path + "/", mapping)
                continue
            self.cells[path] = cell
            if cell not in self.cell_pins:
                self.unknown.add(cell)
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pins[(path, pin)] = local(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        self.pins[(path, f"{pin}[{len(bits) - 1 - index}]")] = local(bit)

    def pin_direction(self, cell, pin):
        pins = self.cell_pins.get(cell, {})
        return pins.get(pin.split("[")[0], "input")
