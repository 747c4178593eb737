"""Reader for the flat structural Verilog that Yosys and OpenROAD write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# output pins of the kit's cells and of the SRAM macros
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.vectors = {}     # name -> (msb, lsb)
        self.aliases = {}     # bit -> bit, from assign statements
        self.instances = []   # (master, name, {pin: [bits, msb first]})

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def input_bits(self):
        return {bit for name, (direction, _, _) in self.ports.items() if direction == "input"
                for bit in self.port_bits(name)}

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if value[0] in "sS":
        base, digits = value[1].lower(), value[2:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(digit, 16), f"0{bits_per_digit}b") if digit not in "xXzZ?"
                       else digit.lower() * bits_per_digit for digit in digits)
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


def read_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def read_expression(tokens, module):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.take() == "}":
                return bits
    if "'" in token:
        return constant_bits(token)
    if tokens.peek() == "[":
        tokens.take("[")
        first = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            second = int(tokens.take())
            tokens.take("]")
            step = -1 if first >= second else 1
            return [f"{token}[{index}]" for index in range(first, second + step, step)]
        tokens.take("]")
        return [f"{token}[{first}]"]
    if token in module.vectors:
        msb, lsb = module.vectors[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
    return [token]


def read_module(tokens):
    module = Module(tokens.take())
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            token = tokens.take()
            if token != ",":
                module.port_order.append(token)
        tokens.take(")")
    tokens.take(";")

    while True:
        keyword = tokens.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            if tokens.peek() in ("wire", "reg"):
                tokens.take()
            msb = lsb = None
            if tokens.peek() == "[":
                msb, lsb = read_range(tokens)
            while True:
                name = tokens.take()
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, msb, lsb)
                if tokens.take() == ";":
                    break
        elif keyword == "assign":
            left = read_expression(tokens, module)
            tokens.take("=")
            right = read_expression(tokens, module)
            tokens.take(";")
            for target, source in zip(reversed(left), reversed(right)):
                module.aliases[target] = source
        else:
            if tokens.peek() == "#":
                tokens.take("#")
                tokens.take("(")
                depth = 1
                while depth:
                    token = tokens.take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
            name = tokens.take()
            pins = {}
            tokens.take("(")
            while tokens.peek() != ")":
                if tokens.peek() == ",":
                    tokens.take()
                    continue
                tokens.take(".")
                pin = tokens.take()
                tokens.take("(")
                pins[pin] = [] if tokens.peek() == ")" else read_expression(tokens, module)
                tokens.take(")")
            tokens.take(")")
            tokens.take(";")
            module.instances.append((keyword, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = Tokens(handle.read())
        while tokens.peek() is not None:
            if tokens.take() == "module":
                module = read_module(tokens)
                modules[module.name] = module
    return modules


def drivers(module, modules):
    """Map each driven bit of a module to its driving instance and pin bit."""
    found = {}
    for master, name, pins in module.instances:
        child = modules.get(master)
        for pin, bits in pins.items():
            if child is not None:
                if pin not in child.ports or child.ports[pin][0] != "output":
                    continue
                for pin_bit, bit in zip(child.port_bits(pin), bits):
                    found[bit] = (master, name, pin_bit)
            elif pin in CELL_OUTPUTS:
                for bit in bits:
                    found[bit] = (master, name, pin)
    return found
