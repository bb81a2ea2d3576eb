"""Structural Verilog netlists as written by synthesis and the router, read bit by bit."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb), lsb None for a scalar
        self.widths = {}         # name -> (msb, lsb) of every vector
        self.instances = []      # (master, name, {pin: [bit, ...]})
        self.assigns = []        # (left bits, right bits)

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit.lower() for bit in bits]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError("expected %s, found %s near token %d" % (expected, token, self.index))
        self.index += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    """Bits of a connection or assignment, most significant first."""
    token = reader.peek()
    if token == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if token == ")":
        return []
    token = reader.take()
    if "'" in token:
        return constant_bits(token)
    name = plain(token)
    if token.startswith("\\"):
        # an escaped name may be followed by a select of a declared vector
        if reader.peek() == "[" and name in module.widths:
            pass
        else:
            return [name]
    if reader.peek() == "[":
        reader.take()
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take()
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        reader.take("]")
        return ["%s[%d]" % (name, high)]
    return module.port_bits(name)


def read_module(reader):
    module = Module(plain(reader.take()))
    reader.skip_to(";")
    declared = {}
    while True:
        token = reader.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            width = None
            if reader.peek() in ("wire", "reg", "logic"):
                reader.take()
            if reader.peek() == "[":
                width = read_range(reader)
            while True:
                name = plain(reader.take())
                if width:
                    module.widths[name] = width
                if token in ("input", "output", "inout"):
                    declared[name] = (token, width)
                separator = reader.take()
                if separator == ";":
                    break
        elif token == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            module.assigns.append((left, right))
        elif token in ("always", "initial", "function", "task", "generate", "specify"):
            raise NetlistError("%s: behavioural code in a netlist (%s)" % (module.name, token))
        else:
            master = plain(token)
            if reader.peek() == "#":
                raise NetlistError("%s: parameterized instance of %s" % (module.name, master))
            name = plain(reader.take())
            reader.take("(")
            connections = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = plain(reader.take())
                reader.take("(")
                connections[pin] = read_expression(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, connections))
    for name, (direction, width) in declared.items():
        module.ports.append((name, direction) + (width if width else (None, None)))
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        reader = Reader(TOKEN.findall(text))
        while reader.peek() is not None:
            token = reader.take()
            if token == "module":
                module = read_module(reader)
                modules[module.name] = module
            elif token == "`timescale":
                reader.take()
    return modules
