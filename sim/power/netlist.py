# ============================================================================
# netlist.py : structural netlist and SAIF readers for power runs
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(", re.S)


def plain_name(name):
    """Escaped identifiers lose their backslash and closing blank."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Cell:
    __slots__ = ("name", "kind", "pins")

    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.cells = []
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for statement in text.split(";"):
            self._parse(statement)
        if self.module is None:
            raise ValueError(f"{path}: no module")

    def _parse(self, statement):
        head = statement.lstrip()
        if not head or head.startswith("endmodule") or head.startswith("assign"):
            return
        if head.startswith("module"):
            match = MODULE.match(head)
            self.module = match.group(1) if match else None
            return
        match = DECLARATION.match(head)
        if match:
            if match.group(1) != "wire":
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    self.ports[plain_name(name)] = (match.group(1), width)
            return
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement.strip()[:120]}")
        pins = {}
        for pin, expression in CONNECTION.findall(match.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                pins[pin] = [plain_name(part) for part in expression[1:-1].split(",")]
            elif expression:
                pins[pin] = plain_name(expression)
        self.cells.append(Cell(plain_name(match.group(2)), match.group(1), pins))


# ----------------------------------------------------------------------------
# Pin directions of cell models
# ----------------------------------------------------------------------------
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$", re.M)


def model_outputs(paths):
    """Output pin names of each module in the given model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        starts = [(match.start(), match.group(1)) for match in MODEL_MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            names = set()
            for match in MODEL_OUTPUT.finditer(body):
                names.update(part.strip() for part in match.group(1).split(",") if part.strip())
            outputs[name] = names
    return outputs


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Saif:
    """Net durations by scope path (instance names joined with '/')."""

    def __init__(self, path):
        self.duration = None
        self.timescale = None
        self.scopes = {}
        with open(path) as handle:
            tokens = SAIF_TOKEN.findall(handle.read())
        self._walk(tokens)
        if not self.duration or not self.scopes:
            raise ValueError(f"{path}: no duration or no nets")

    def _walk(self, tokens):
        stack = []
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "(":
                keyword = tokens[index + 1]
                if keyword == "INSTANCE":
                    stack.append(unescape(tokens[index + 2]))
                    index += 3
                    continue
                if keyword == "DURATION":
                    self.duration = int(tokens[index + 2])
                elif keyword == "TIMESCALE":
                    self.timescale = " ".join(tokens[index + 2:index + 4])
                elif keyword == "NET":
                    index = self._nets("/".join(name for name in stack if name), tokens, index + 2)
                    continue
                stack.append(None)
                index += 1
                continue
            if token == ")":
                if stack:
                    stack.pop()
            index += 1

    def _nets(self, scope, tokens, index):
        nets = self.scopes.setdefault(scope, {})
        while tokens[index] == "(":
            name = unescape(tokens[index + 1])
            index += 2
            values = {}
            while tokens[index] == "(":
                values[tokens[index + 1]] = int(tokens[index + 2])
                index += 4
            nets[name] = (values.get("T0", 0), values.get("T1", 0), values.get("TX", 0), values.get("TC", 0))
            index += 1
        return index + 1
