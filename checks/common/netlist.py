# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}       # every declared net or port -> (msb, lsb)
        self.instances = []    # (cell, instance, {pin: [bits]})
        self.assigns = []      # (left bits, right bits)

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Modules of a structural Verilog netlist by name."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    modules = {}
    for statement in split_statements(TOKEN.findall(text)):
        head = statement[0]
        if head == "module":
            current = Module(clean(statement[1]))
            modules[current.name] = current
        elif head == "endmodule":
            current = None
        elif head in ("input", "output", "inout", "wire"):
            declare(current, statement)
        elif head == "assign":
            equal = statement.index("=")
            current.assigns.append((expression(current, statement[1:equal]), expression(current, statement[equal + 1:])))
        else:
            instance(current, statement)
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def declare(module, statement):
    direction = statement[0]
    rest = statement[1:]
    msb = lsb = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        name = clean(name)
        module.ranges[name] = (msb, lsb)
        if direction != "wire":
            module.ports[name] = (direction, msb, lsb)


def expression(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            bits += [f"1'b{(number >> position) & 1}" for position in range(int(width) - 1, -1, -1)]
            index += 1
            continue
        name = clean(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 2:close]
            if ":" in inner:
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits += [f"{name}[{position}]" for position in range(high, low + step, step)]
            else:
                bits.append(f"{name}[{inner[0]}]")
            index = close + 1
            continue
        bits += module.bits(name)
        index += 1
    return bits


def instance(module, statement):
    cell, name = statement[0], clean(statement[1])
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression(module, statement[start + 1:end])
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, pins))
