"""Reader for the flat structural Verilog that OpenROAD's write_verilog gives."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expression(module, tokens, position):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = _expression(module, tokens, position)
            bits += part
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(f"{int(d, 16):04b}" for d in digits)
        else:
            text = bin(int(digits))[2:]
        width = int(size) if size else len(text)
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{b}" for b in text], position + 1
    name = _name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            low = tokens[position + 3]
            msb, lsb = int(index), int(low)
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[position]!r}")
        module = Module(_name(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            if tokens[position] not in "(),":
                module.ports.append(_name(tokens[position]))
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            _statement(module, statement, path)
        modules[module.name] = module
        position += 1
    return modules


def _statement(module, statement, path):
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = _name(token)
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if head != "wire":
                module.directions[name] = head
        return
    if head == "assign":
        equals = statement.index("=")
        left, _ = _expression(module, statement, 1)
        right, _ = _expression(module, statement, equals + 1)
        if len(left) != len(right):
            raise NetlistError(f"{path}: assign widths differ in {' '.join(statement)}")
        module.assigns += list(zip(left, right))
        return
    cell, instance = head, _name(statement[1])
    if statement[2] != "(":
        raise NetlistError(f"{path}: unparsed statement {' '.join(statement[:6])}")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        token = statement[position]
        if token == ",":
            position += 1
            continue
        if token != ".":
            raise NetlistError(f"{path}: positional connection on {instance}")
        pin = _name(statement[position + 1])
        if statement[position + 3] == ")":
            pins[pin] = []
            position += 4
            continue
        bits, position = _expression(module, statement, position + 3)
        pins[pin] = bits
        position += 1
    module.cells.append((_name(cell), instance, pins))
