"""Reader for the structural Verilog that OpenROAD and Yosys write."""

import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#]"
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        """Bits of a connection expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    return bits
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (token, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, msb)]
        if module is not None and token in module.ranges:
            return module.port_bits(token)
        return [token]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.take()
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take()
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    width = (msb, lsb)
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    self.take()
                    depth = 0
                    while True:
                        parameter = self.take()
                        depth += parameter == "("
                        depth -= parameter == ")"
                        if depth == 0:
                            break
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                modules[module.name] = module
            else:
                self.take()
        return modules


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def cells_used(modules):
    """Cell names instantiated but not defined among the modules."""
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.add(instance.cell)
    return used
