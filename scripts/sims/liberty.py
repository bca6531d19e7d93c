import gzip
import re
from dataclasses import dataclass, field

CELL = re.compile(r"(?<!\w)cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN = re.compile(r"(?<!\w)pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"(?<!\w)(ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(?<!\w)(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


@dataclass
class Pin:
    name: str
    direction: str = ""
    attributes: dict = field(default_factory=dict)


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    attributes: dict = field(default_factory=dict)
    ff: dict = None
    latch: dict = None
    statetable: dict = None

    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "output"]


# boolean functions: nodes are ("var", name), ("const", 0 or 1), ("not", a), ("and"|"or"|"xor", a, b)
class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = [match for match in TOKEN.findall(text)]
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read Liberty function '{text}'")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    # juxtaposition is a product in Liberty
    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced Liberty function '{self.text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def verilog(self, node=None, inner=False):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            child = node[1]
            text = self.verilog(child, True)
            return "~" + text if child[0] in ("var", "const", "not") or text.startswith("(") else f"~({text})"
        operands = []
        pending = [node[2], node[1]]
        while pending:
            child = pending.pop()
            if child[0] == kind:
                pending += [child[2], child[1]]
            else:
                operands.append(self.verilog(child, True))
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        text = operator.join(operands)
        return f"({text})" if inner else text


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


BRACE = re.compile(r"[{}]")


# end of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces in Liberty")


# attributes of a group itself, outside its nested groups
def own_attributes(body):
    flat = []
    depth = 0
    last = 0
    for match in BRACE.finditer(body):
        if depth == 0:
            flat.append(body[last:match.start()])
        depth += 1 if match.group() == "{" else -1
        last = match.end()
    flat.append(body[last:])
    return {name: unquote(value) for name, value in ATTRIBUTE.findall("".join(flat))}


def parse_cell(name, body):
    cell = Cell(name)
    inner = body[body.index("{") + 1:-1]
    cell.attributes = own_attributes(inner)
    for match in PIN.finditer(inner):
        end = group_end(inner, match.end() - 1)
        pin_body = inner[match.end():end - 1]
        attributes = own_attributes(pin_body)
        pin = Pin(match.group(1), attributes.get("direction", ""), attributes)
        cell.pins[pin.name] = pin
    for match in GROUP.finditer(inner):
        end = group_end(inner, match.end() - 1)
        arguments = [unquote(part) for part in match.group(2).split(",")]
        attributes = own_attributes(inner[match.end():end - 1])
        attributes["variables"] = arguments
        setattr(cell, match.group(1), attributes)
    return cell


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL.finditer(text):
            start, name = match.start(), match.group(1)
            if wanted is not None and name not in wanted:
                continue
            end = group_end(text, text.index("{", start))
            cells[name] = parse_cell(name, text[start:end])
    return cells
