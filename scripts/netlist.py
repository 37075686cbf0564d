"""Structural Verilog netlist reader."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<range>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<symbol>[(){},;.=])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def bounds(text):
    numbers = [int(n) for n in re.findall(r"\d+", text)]
    return (numbers[0], numbers[-1])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name, selection=None):
        """Bit names of a net reference, most significant first."""
        if selection is not None:
            high, low = bounds(selection)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.width:
            high, low = self.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_expression(module, stream, first):
    """Bits of one connection: a net, a bit or part select, a constant or a concatenation."""
    kind, value = first
    if kind == "symbol" and value == "{":
        bits = []
        while True:
            item = next(stream)
            if item == ("symbol", "}"):
                return bits, None
            if item == ("symbol", ","):
                continue
            part, following = read_expression(module, stream, item)
            bits.extend(part)
            if following == ("symbol", "}"):
                return bits, None
            if following is not None and following != ("symbol", ","):
                raise ValueError(f"unexpected {following} in a concatenation")
    if kind == "constant":
        return constant_bits(value), None
    if kind in ("name", "escaped"):
        following = next(stream)
        if following[0] == "range":
            return module.bits(value, following[1]), None
        return module.bits(value), following
    raise ValueError(f"unexpected {value!r} in a connection")


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        binary = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        binary = format(int(digits), "b")
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in binary]


def read_modules(path):
    """Modules of a netlist file, by name."""
    with open(path) as handle:
        stream = iter(list(tokens(handle.read())))
    modules = {}
    for kind, value in stream:
        if (kind, value) != ("name", "module"):
            continue
        module = Module(next(stream)[1])
        modules[module.name] = module
        item = next(stream)
        if item == ("symbol", "("):
            for item in stream:
                if item == ("symbol", ")"):
                    break
                if item[0] in ("name", "escaped"):
                    module.ports.append(item[1])
        for item in stream:
            if item == ("symbol", ";"):
                break
        read_body(module, stream)
    return modules


def read_body(module, stream):
    for kind, value in stream:
        if (kind, value) == ("name", "endmodule"):
            return
        if kind == "name" and value in DECLARATION:
            width = None
            for item in stream:
                if item == ("symbol", ";"):
                    break
                if item[0] == "range":
                    width = bounds(item[1])
                elif item[0] in ("name", "escaped") and item[1] not in ("signed", "logic", "wire", "reg"):
                    if width is not None:
                        module.width[item[1]] = width
                    if value in ("input", "output", "inout"):
                        module.direction[item[1]] = value
            continue
        if (kind, value) == ("name", "assign"):
            target, following = read_expression(module, stream, next(stream))
            if following != ("symbol", "="):
                following = next(stream)
            source, following = read_expression(module, stream, next(stream))
            if following is None:
                following = next(stream)
            module.assigns.append((target, source))
            continue
        if kind in ("name", "escaped"):
            read_instance(module, value, stream)


def read_instance(module, cell, stream):
    name = next(stream)[1]
    pins = {}
    if next(stream) != ("symbol", "("):
        raise ValueError(f"instance {name} of {cell} has no connection list")
    for item in stream:
        if item == ("symbol", ")"):
            break
        if item == ("symbol", "."):
            pin = next(stream)[1]
            next(stream)
            item = next(stream)
            if item == ("symbol", ")"):
                pins[pin] = []
                continue
            bits, following = read_expression(module, stream, item)
            if following is None:
                following = next(stream)
            pins[pin] = bits
    if next(stream) != ("symbol", ";"):
        raise ValueError(f"instance {name} of {cell} is not closed")
    module.instances[name] = (cell, pins)


def read_directions(paths):
    """Output pins of each cell or macro module in behavioural model files."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                names.update(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ",
                                                                declaration.group(1))))
            outputs.setdefault(name, names)
    return outputs


class Connectivity:
    """Drivers and loads of every bit of one module."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.pin_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for name, (cell, pins) in module.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise ValueError(f"no pin directions for {cell} (instance {name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    self.pin_bits[key] = bit
                    if pin in cell_outputs:
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.loads.setdefault(right, []).append(("ASSIGN", left))
                self.driver[left] = ("ASSIGN", right)

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, instance, pin):
        return self.pin_bits.get((instance, pin))
