# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.start = start
        # pin name -> (list of bits, MSB first, and the text span of the expression)
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        # signal name -> (direction or "wire", msb, lsb); msb is None for a scalar
        self.signals = {}
        self.instances = []
        self.assigns = []

    def direction(self, port):
        return self.signals[port][0]

    def bits(self, name):
        kind, msb, lsb = self.signals[name]
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            yield kind, value, match.start(), match.end()
        position = match.end()


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            return (None, None, None, None)
        return self.items[self.position]

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r} at offset {item[2]}, found {item[1]!r}")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass


def read_range(reader):
    if reader.peek()[1] != "[":
        return None, None
    reader.take("[")
    msb = int(reader.take()[1])
    reader.take(":")
    lsb = int(reader.take()[1])
    reader.take("]")
    return msb, lsb


def constant_bits(text, width_hint=None):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value = int(text)
        width = width_hint or 32
        return [str((value >> shift) & 1) for shift in range(width - 1, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list("xxxx") if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [b for digit in digits for b in format(int(digit, 8), "03b")]
    else:
        value = int(digits)
        bits = list(format(value, f"0{width}b"))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


def read_expression(reader, module):
    """Bits of an expression, MSB first. A constant bit is '0', '1' or 'x'."""
    kind, value, start, end = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take()[1] == "}":
                return bits
    if kind == "number":
        reader.take()
        return constant_bits(value)
    if kind != "name":
        raise NetlistError(f"{reader.path}: unexpected {value!r} at offset {start}")
    reader.take()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take()[1])
        low = high
        if reader.peek()[1] == ":":
            reader.take(":")
            low = int(reader.take()[1])
        reader.take("]")
        step = -1 if high >= low else 1
        return [(value, index) for index in range(high, low + step, step)]
    if value not in module.signals:
        # An undeclared name is an implicit scalar wire
        module.signals[value] = ("wire", None, None)
    return module.bits(value)


def read_file(path, modules):
    with open(path) as stream:
        text = stream.read()
    reader = Reader(text, path)
    while reader.peek()[0] is not None:
        kind, value, start, end = reader.take()
        if value == "module":
            module = read_module(reader, path)
            modules[module.name] = module
    return modules


def read_module(reader, path):
    module = Module(reader.take()[1], path)
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            kind, value, start, end = reader.take()
            if kind == "name":
                module.ports.append(value)
        reader.take(")")
    reader.take(";")

    while True:
        kind, value, start, end = reader.take()
        if value == "endmodule":
            return module
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            direction = value if value in ("input", "output", "inout") else "wire"
            while reader.peek()[1] in ("wire", "reg", "logic", "signed"):
                reader.take()
            msb, lsb = read_range(reader)
            while True:
                name = reader.take()[1]
                previous = module.signals.get(name)
                if previous is None or previous[0] == "wire":
                    module.signals[name] = (direction, msb, lsb)
                separator = reader.take()[1]
                if separator == ";":
                    break
            continue
        if value == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            module.assigns.append((target, source))
            continue
        if kind == "name":
            module.instances.append(read_instance(reader, module, value, start))
            continue
        raise NetlistError(f"{path}: unexpected {value!r} at offset {start} in module {module.name}")


def read_instance(reader, module, master, start):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.take("(")
        depth = 1
        while depth:
            value = reader.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    instance = Instance(master, reader.take()[1], start)
    reader.take("(")
    while reader.peek()[1] != ")":
        if reader.peek()[1] == ",":
            reader.take(",")
            continue
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        if reader.peek()[1] == ")":
            instance.pins[pin] = ([], None)
            reader.take(")")
            continue
        first = reader.peek()[2]
        bits = read_expression(reader, module)
        last = reader.items[reader.position - 1][3]
        reader.take(")")
        instance.pins[pin] = (bits, (first, last))
    reader.take(")")
    reader.take(";")
    return instance


def model_ports(path):
    """Port directions of every module in a model file, from either style of header."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        ports = {}
        header = match.group(3) or ""
        for declaration in re.finditer(r"\b(input|output|inout)\b[^,;]*?(\w+)\s*(?=,|$)", header, re.M):
            ports[declaration.group(2)] = declaration.group(1)
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(4)):
            names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
            for name in re.findall(r"\w+", names):
                ports[name] = declaration.group(1)
        result[match.group(1)] = ports
    return result
