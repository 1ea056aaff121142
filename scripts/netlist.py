# ============================================================================
# netlist.py  Reader for structural Verilog netlists
# ============================================================================

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(strip(text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            yield ("other", match.group())
        elif kind == "escaped":
            # Escaped names keep their backslash, so that \a[0] stays apart
            # from bit 0 of a bus a.
            yield ("name", match.group())
        else:
            yield (kind, match.group())


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if value is not None and text != value:
            raise ValueError(f"netlist: expected '{value}', found '{text}' at token {self.position}")
        self.position += 1
        return text

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise ValueError(f"netlist: missing '{value}'")
            self.position += 1
        self.position += 1

    # Expressions
    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, text = self.peek()
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return expand(module, name)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def module(self):
        self.take("module")
        module = Module(self.take().lstrip("\\"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, word = self.peek()
                self.take()
                if kind == "name" and word not in ("input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                bits = self.range()
                while self.peek()[1] != ";":
                    name = self.take()
                    if name == ",":
                        continue
                    if bits:
                        module.ranges[name] = bits
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("specify", "initial", "always", "function", "task", "primitive",
                          "parameter", "localparam", "timeunit", "timeprecision"):
                raise ValueError(f"netlist: {module.name} is not structural ('{word}')")
            else:
                module.instances.append(self.instance(module))

    def instance(self, module):
        cell = self.take().lstrip("\\")
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                text = self.take()
                depth += (text == "(") - (text == ")")
        name = self.take().lstrip("\\")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(cell, name, pins)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, _, rest = text.partition("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    digits = digits.replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


def expand(module, name):
    bits = module.ranges.get(name)
    if not bits:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(text):
    """Modules of a structural netlist, by name."""
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def port_directions(text):
    """Port directions of every module in a Verilog file, structural or not."""
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", strip(text), flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", body):
            words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
            for word in re.split(r"[\s,]+", words):
                if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word) and word not in ("wire", "reg", "logic", "signed"):
                    pins[word] = declaration.group(1)
        directions[name] = pins
    return directions
