# ============================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================

import re

HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
RANGE = re.compile(r"^(\\\S+|\w+)\s*\[(\d+):(\d+)\]$")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    parts = []
    current = ""
    depth = 0
    escaped = False
    for char in text[1:-1]:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char in "{(":
            depth += 1
            current += char
        elif char in "})":
            depth -= 1
            current += char
        elif char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    bits = []
    for part in parts:
        bits += split_concatenation(part)
    return bits


def expand(expression):
    """Bits of a connection, most significant first, as net names or constants."""
    bits = []
    for item in split_concatenation(expression):
        item = item.strip()
        found = RANGE.match(item)
        if found:
            name, high, low = bare(found.group(1)), int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        elif re.match(r"^\d*'[bhd]", item):
            bits.append(item)
        elif item:
            bits.append(bare(item.replace(" ", "")) if not item.startswith("\\") else bare(item.split()[0]))
    return bits


def connection_text(body, start):
    """Text between the parenthesis at start and its partner."""
    depth = 0
    index = start
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return body[start + 1:index], index + 1
        index += 1
    raise ValueError("unbalanced connection")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read(path):
    text = open(path).read()
    modules = {}
    for piece in re.split(r"^\s*endmodule\b", text, flags=re.M):
        header = HEADER.search(piece)
        if not header:
            continue
        module = Module(header.group(1))
        for found in DECLARATION.finditer(piece):
            port = bare(found.group(4))
            module.ports[port] = found.group(1)
            if found.group(2) is not None:
                module.widths[port] = (int(found.group(2)), int(found.group(3)))
        body_start = piece.find(";", header.end())
        for found in INSTANCE.finditer(piece, body_start + 1):
            cell, name, body = found.group(1), bare(found.group(2)), found.group(3)
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            position = 0
            while True:
                pin = PIN.search(body, position)
                if not pin:
                    break
                inner, position = connection_text(body, pin.end() - 1)
                pins[pin.group(1)] = expand(inner) if inner.strip() else []
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


class Connectivity:
    """Driver and loads of every net bit of one module."""

    def __init__(self, module, outputs_of):
        self.module = module
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            outputs = outputs_of(cell)
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if pin in outputs or label in outputs:
                        self.driver[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
