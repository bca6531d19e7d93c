import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DIRECTIONS = ("input", "output", "inout")
BEHAVIOURAL = ("reg", "always", "initial", "parameter", "localparam")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    connections: dict


@dataclass
class Module:
    name: str
    port_order: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    escaped: set = field(default_factory=set)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def declare(self, name, bounds):
        if name in self.ranges and self.ranges[name] != bounds and bounds is not None:
            raise NetlistError(f"{self.name}: {name} is declared with two ranges")
        if bounds is not None or name not in self.ranges:
            self.ranges[name] = bounds

    def indices(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return None
        high, low = bounds
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # bits of every port, most significant first
    def port_bits(self, name):
        indices = self.indices(name)
        if indices is None:
            return [name]
        return [f"{name}[{index}]" for index in indices]

    def check_names(self):
        for name in self.escaped:
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match and self.ranges.get(match.group(1)) is not None:
                raise NetlistError(f"{self.name}: escaped net {name} collides with a bit of bus {match.group(1)}")


class Reader:
    def __init__(self, text, source):
        self.source = source
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise NetlistError(f"{source}: unexpected character '{match.group()}'")
            if kind == "escaped":
                self.tokens.append(("name", match.group("escaped"), True))
            else:
                self.tokens.append((kind, match.group(), False))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, False)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' and found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self, module=None):
        kind, value, escaped = self.take()
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name and found '{value}'")
        if escaped and module is not None:
            module.escaped.add(value)
        return value

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.expression(module)]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression(module))
            self.take("}")
            return ("concat", parts)
        if token[0] == "constant":
            self.take()
            return ("constant", token[1])
        name = self.take_name(module)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return ("slice", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("net", name)

    def declaration(self, module, keyword):
        bounds = self.take_range()
        while True:
            name = self.take_name(module)
            module.declare(name, bounds)
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((("net", name), self.expression(module)))
            if self.peek()[1] == ",":
                self.take(",")
                if self.peek()[1] in DIRECTIONS + ("wire",):
                    return
                continue
            return

    def header(self, module):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: module {module.name} has parameters")
        if self.peek()[1] != "(":
            return
        self.take("(")
        while self.peek()[1] != ")":
            keyword = self.peek()[1]
            if keyword in DIRECTIONS:
                self.take()
                if self.peek()[1] in ("wire", "logic"):
                    self.take()
                self.declaration(module, keyword)
            else:
                module.port_order.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
        self.take(")")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: instance of {cell} in {module.name} has parameters")
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: {module.name}/{name} connects by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.take_name())
            self.header(module)
            self.take(";")
            while True:
                keyword = self.peek()[1]
                if keyword == "endmodule":
                    self.take()
                    break
                if keyword in DIRECTIONS or keyword == "wire":
                    self.take()
                    self.declaration(module, keyword)
                    self.take(";")
                elif keyword == "assign":
                    self.take()
                    while True:
                        target = self.expression(module)
                        self.take("=")
                        module.assigns.append((target, self.expression(module)))
                        if self.peek()[1] != ",":
                            break
                        self.take(",")
                    self.take(";")
                elif self.peek()[0] == "name" and keyword not in BEHAVIOURAL:
                    self.instance(module, self.take_name())
                else:
                    raise NetlistError(f"{self.source}: module {module.name} has a statement that is not structural "
                                       f"('{keyword}')")
            module.check_names()
            found[module.name] = module
        return found


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


# bits of an expression, most significant first; a constant bit reads 1'b0, 1'b1, 1'bx or 1'bz
def bits(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "constant":
        return constant_bits(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    return module.port_bits(name)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Reader(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# module names and ports of behavioural models, for pin directions
def read_model_ports(paths):
    header = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
    port = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:(?:signed\s*)?\[(\d+)\s*:\s*(\d+)\])?\s*"
                      r"(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)")
    models = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in header.finditer(text):
            ports = {}
            for direction, high, low, names in port.findall(match.group(2)):
                for name in re.split(r"\s*,\s*", names.strip()):
                    ports[name] = (direction, (int(high), int(low)) if high else None)
            models[match.group(1)] = ports
    return models
