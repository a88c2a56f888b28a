"""Readers for structural Verilog netlists and LEF macros."""

import re
import sys


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENTS.sub(" ", text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in reversed(range(32))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h" or base == "o":
        step = 4 if base == "h" else 3
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * step)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8), f"0{step}b"))
    else:
        if any(digit in "xz?" for digit in digits):
            raise NetlistError(f"unknown digits in decimal constant {text}")
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    width = int(size) if size else len(bits)
    if len(bits) < width:
        pad = bits[0] if bits[0] in "xz" else "0"
        bits = [pad] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> (direction, msb, lsb) with msb None for scalars
        self.wires = {}       # name -> (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits]})
        self.assigns = []     # (left bits, right bits)

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))

    def port_bits(self, name):
        msb, lsb = self.ports[name][1:]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        msb, lsb = self.range_of(name)
        return 1 if msb is None else abs(msb - lsb) + 1


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, text = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and text != expected:
            raise NetlistError(f"expected '{expected}', found '{text}' at token {self.position}")
        self.position += 1
        return text

    def identifier(self):
        kind, text = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{text}' at token {self.position}")
        self.position += 1
        return text

    def integer(self):
        return int(self.take())

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.integer()
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                second = self.integer()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        msb, lsb = module.range_of(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on module {module.name} are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                text = self.peek()[1]
                if text in ("input", "output", "inout"):
                    self.declaration(module, inline=True)
                    continue
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        if len(right) > len(left):
                            right = right[len(right) - len(left):]
                        else:
                            right = ["0"] * (len(left) - len(right)) + right
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{text}' in module {module.name}")

    def declaration(self, module, inline=False):
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.identifier()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, msb, lsb)
                if inline:
                    module.port_order.append(name)
            else:
                module.wires[name] = (msb, lsb)
            if self.peek()[1] != ",":
                break
            if inline and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not inline:
            self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on instance of {cell} are not expected in a netlist")
        name = self.identifier()
        if name.startswith("\\"):
            name = name[1:]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name} of {cell} connects by order, not by name")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    """All modules of a netlist file, by name."""
    try:
        with open(path) as handle:
            tokens = tokenize(handle.read())
        parser = Parser(tokens)
        modules = {}
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                raise NetlistError(f"expected 'module', found '{parser.peek()[1]}'")
            module = parser.module()
            modules[module.name] = module
    except NetlistError as error:
        fail(f"{path}: {error}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not modules:
        fail(f"{path}: no module")
    return modules


def read_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        fail(f"{path}: no module {name} (found {', '.join(sorted(modules))})")
    return modules[name]


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


def read_lefs(paths):
    """Class, size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


def read_sites(paths):
    """Width and height of every site in the LEF files."""
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.DOTALL | re.MULTILINE):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "CORE ENDCAP")


def is_physical(macro):
    return any(macro.kind.startswith(kind) for kind in PHYSICAL_CLASSES)
