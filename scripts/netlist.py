import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)",
    re.S,
)


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)

    def drivers(self, outputs):
        """net bit -> (instance, pin) for every pin named in outputs[cell]"""
        table = {}
        for inst in self.instances.values():
            for pin in outputs.get(inst.cell, ()):
                for bit in inst.pins.get(pin, ()):
                    table[bit] = (inst, pin)
        return table

    def loads(self):
        table = {}
        for inst in self.instances.values():
            for pin, bits in inst.pins.items():
                for bit in bits:
                    table.setdefault(bit, []).append((inst, pin))
        return table


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif constant:
            yield "'" + constant
        elif number:
            yield number
        elif other:
            yield other


def constant_bits(text):
    size, _, rest = text[1:].partition("'")
    base = rest[0].lower()
    if rest[0] in "sS":
        base = rest[1].lower()
        rest = rest[1:]
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + b.lower() for b in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def skip_until(self, stop):
        while self.take() != stop:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item.startswith("'"):
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{item}[{i}]" for i in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        if item in module.widths:
            msb, lsb = module.widths[item]
            step = -1 if msb >= lsb else 1
            return [f"{item}[{i}]" for i in range(msb, lsb + step, step)]
        return [item]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_until(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if item != "wire":
                        module.ports[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif item in ("supply0", "supply1", "tri", "reg"):
                self.skip_until(";")
            else:
                cell = item
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        part = self.take()
                        depth += part == "("
                        depth -= part == ")"
                        if depth == 0:
                            break
                inst = Instance(self.take(), cell)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    inst.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[inst.name] = inst


def read(path, top=None):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if top:
        return modules[top]
    return list(modules.values())[-1]


def port_bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def escape(name):
    """a net or instance name as the netlist spells it"""
    base, bracket, index = name.rpartition("[")
    if bracket and index.rstrip("]").isdigit() and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    """cell -> {"pins": {pin: direction}, "function": {pin: text}, "ff"/"latch"/"gate": {attribute: text}}"""
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    name = name.strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name.strip(), {"pins": {}, "function": {}})
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin = name.strip()
                    elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                        cell[kind] = {"state": name}
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if line.strip().startswith("}"):
                    if stack:
                        ended = stack.pop()
                        if ended == "cell" and len(stack) == 1:
                            cell = None
                        elif ended == "pin" and len(stack) == 2:
                            pin = None
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute or cell is None:
                    continue
                key, value = attribute.groups()
                value = value.strip()
                if len(stack) == 3 and stack[-1] == "pin" and pin:
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "function":
                        cell["function"][pin] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.setdefault("gate", {})[pin] = "enable"
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.setdefault("gate", {})[pin] = "test"
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell[stack[-1]][key] = value
                elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.setdefault("gate", {})["kind"] = value
    return cells


def outputs(cells):
    return {name: [pin for pin, way in cell["pins"].items() if way == "output"] for name, cell in cells.items()}
