#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SHARE_BINS = [
    ("90% or more", 0.90, math.inf),
    ("50% to 90%", 0.50, 0.90),
    ("5% to 50%", 0.05, 0.50),
    ("under 5%", -math.inf, 0.05),
]
ISOLATIONS = ("input", "group", "none")
SHOWN = 8


class Refused(Exception):
    pass


def refuse_if(problems, summary):
    if problems:
        shown = "; ".join(problems[:SHOWN])
        more = f" (and {len(problems) - SHOWN} more)" if len(problems) > SHOWN else ""
        raise Refused(f"{summary}: {shown}{more}")


def counted(count, noun):
    if count == 1:
        return f"1 {noun}"
    head, _, last = noun.rpartition(" ")
    plural = last[:-1] + "ies" if last.endswith("y") else last + "s"
    return f"{count:,} {head + ' ' if head else ''}{plural}"


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^ \t\r\n{}();:,"\\]+)
''', re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None


def liberty_tokens(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Refused(f"{path}:{line}: unparsed liberty text {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("string", match.group()[1:-1].replace("\\\n", "")))
            lines.append(line)
        elif kind in ("word", "punct"):
            tokens.append((kind, match.group()))
            lines.append(line)
        line += match.group().count("\n")
        position = match.end()
    return tokens, lines


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    tokens, lines = liberty_tokens(text, path)
    position = 0

    def fail(message):
        line = lines[min(position, len(lines) - 1)] if lines else 0
        raise Refused(f"{path}:{line}: {message}")

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            fail(f"expected {value!r}")
        position += 1

    def statement(parent):
        nonlocal position
        kind, name = tokens[position]
        if kind not in ("word", "string"):
            fail(f"unexpected {name!r}")
        position += 1
        if tokens[position][1] == ":":
            # a simple attribute ends at its semicolon or, where that is left out, at the end of its line
            line = lines[position]
            position += 1
            values = []
            while position < len(tokens) and tokens[position][1] not in (";", "}") and lines[position] == line:
                values.append(tokens[position][1])
                position += 1
            if position < len(tokens) and tokens[position][1] == ";":
                position += 1
            parent.attrs[name] = " ".join(values)
            return
        expect("(")
        args = []
        while tokens[position][1] != ")":
            if tokens[position][1] != ",":
                args.append(tokens[position][1])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][1] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position][1] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
            return
        if position < len(tokens) and tokens[position][1] == ";":
            position += 1
        parent.attrs.setdefault(name, args)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        fail("file ends inside a group")
    libraries = root.children("library")
    if not libraries:
        raise Refused(f"{path}: no library group")
    return libraries[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = {}
        if template is not None:
            for index in (1, 2):
                variable = template.attrs.get(f"variable_{index}")
                if variable:
                    variables[index] = variable
        self.axes = {}
        for index in (1, 2):
            raw = group.attrs.get(f"index_{index}")
            if raw is None and template is not None:
                raw = template.attrs.get(f"index_{index}")
            if raw is not None:
                self.axes[variables.get(index, f"index_{index}")] = [float(v) for v in " ".join(raw).replace(",", " ").split()]
        rows = [[float(v) for v in row.replace(",", " ").split()] for row in group.attrs["values"]]
        self.rows = rows

    def value(self, slew, load):
        names = list(self.axes)
        if not names:
            return self.rows[0][0]
        coordinates = [slew if "transition" in name else load for name in names]
        if len(names) == 1:
            return interpolate(self.axes[names[0]], [row[0] for row in self.rows] if len(self.rows) > 1 else self.rows[0], coordinates[0])
        first, second = self.axes[names[0]], self.axes[names[1]]
        column = [interpolate(second, row, coordinates[1]) for row in self.rows]
        return interpolate(first, column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = 0.0
        self.function = None
        self.clock = False
        self.nextstate = None
        self.powers = []


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.pins = {}
        self.buses = {}
        for pin_group in group.children("pin"):
            self.add_pin(pin_group, templates)
        for bus_group in group.children("bus"):
            direction = bus_group.attrs.get("direction", "").strip('"')
            self.buses[bus_group.args[0]] = direction
            for pin_group in bus_group.children("pin"):
                self.add_pin(pin_group, templates, direction)
        self.macro = group.attrs.get("is_macro_cell", "") == "true" or bool(group.children("memory"))
        self.pad = group.attrs.get("is_pad", "") == "true"
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.flop = group.child("ff") or group.child("ff_bank")
        self.sequential = bool(self.flop or group.child("latch") or group.child("latch_bank") or group.child("statetable"))
        self.physical = not any(pin.direction in ("input", "output", "inout") for pin in self.pins.values()) and not self.buses
        self.inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.outputs = [pin for pin in self.pins.values() if pin.direction == "output"]

    def add_pin(self, group, templates, direction=""):
        for name in group.args:
            pin = Pin(name, group.attrs.get("direction", direction).strip('"'))
            pin.capacitance = float(group.attrs.get("capacitance", 0) or 0)
            function = group.attrs.get("function")
            pin.function = function.strip('"') if function else None
            pin.clock = group.attrs.get("clock", "") == "true"
            pin.nextstate = group.attrs.get("nextstate_type")
            for power in group.children("internal_power"):
                tables = {}
                for edge in ("rise_power", "fall_power", "power"):
                    found = power.child(edge)
                    if found is not None:
                        tables[edge] = Table(found, templates)
                when = power.attrs.get("when")
                related = power.attrs.get("related_pin")
                pin.powers.append((when.strip('"') if when else None, related.strip('"') if related else None, tables))
            self.pins[name] = pin

    def follows(self):
        # a buffer or inverter in a clock or data path
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential:
            return False
        function = (self.outputs[0].function or "").replace(" ", "")
        name = self.inputs[0].name
        return function in (name, f"!{name}", f"{name}'", f"({name})", f"(!{name})", f"({name}')")


def read_libraries(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for template in library.children(kind):
                templates[template.args[0]] = template
        for group in library.children("cell"):
            cells[group.args[0]] = Cell(group, templates)
    return cells


# boolean conditions of liberty, evaluated as probabilities of independent pins

CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def probability(expression, values):
    tokens = []
    for match in CONDITION_TOKEN.finditer(expression):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if value == "!":
            result = 1 - primary()
        elif value == "(":
            result = either()
            if take()[1] != ")":
                raise Refused(f"unbalanced condition {expression!r}")
        elif kind == "const":
            result = float(value)
        elif kind == "name":
            if value not in values:
                raise Refused(f"condition {expression!r} names pin {value}, which has no value")
            result = values[value]
        else:
            raise Refused(f"unparsed condition {expression!r}")
        while peek()[1] == "'":
            take()
            result = 1 - result
        return result

    def both():
        result = primary()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "const") or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                take()
            result *= primary()
        return result

    def exclusive():
        result = both()
        while peek()[1] == "^":
            take()
            other = both()
            result = result + other - 2 * result * other
        return result

    def either():
        result = exclusive()
        while peek()[1] in ("+", "|"):
            take()
            other = exclusive()
            result = result + other - result * other
        return result

    result = either()
    if position != len(tokens):
        raise Refused(f"unparsed condition {expression!r}")
    return result


def pin_energy(pin, values, slew, load=0.0):
    # mean of rise and fall per transition, summed over the groups whose condition holds
    energy = 0.0
    related = set()
    for when, related_pin, tables in pin.powers:
        weight = probability(when, values) if when else 1.0
        edges = [table.value(slew, load) for edge, table in tables.items() if edge != "power"] or \
                [tables["power"].value(slew, load)]
        energy += weight * sum(edges) / len(edges)
        related.add(related_pin)
    if related - {None} and len(related) > 1:
        energy /= len(related)
    return energy * 1e-12


def idle_state(cell, data_name):
    # clock stopped low, clear and preset inactive, scan off, other pins even
    values = {pin: 0.5 for pin in cell.pins}
    flop = cell.flop
    clock = flop.attrs.get("clocked_on", "").strip('"')
    for pin in cell.pins.values():
        if pin.clock or pin.name in re.findall(r"[A-Za-z_]\w*", clock):
            values[pin.name] = 0.0
        if (pin.nextstate or "") == "scan_enable":
            values[pin.name] = 0.0
    for control in ("clear", "preset"):
        expression = flop.attrs.get(control)
        if not expression:
            continue
        expression = expression.strip('"')
        for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
            for level in (0.0, 1.0):
                trial = dict(values, **{name: level})
                if probability(expression, trial) == 0.0:
                    values[name] = level
                    break
    values.pop(data_name, None)
    return values


def data_pin(cell):
    for pin in cell.inputs:
        if pin.nextstate == "data":
            return pin.name
    if "D" in cell.pins:
        return "D"
    raise Refused(f"flop cell {cell.name} has no data pin")


def clock_pin(cell):
    for pin in cell.inputs:
        if pin.clock:
            return pin.name
    raise Refused(f"flop cell {cell.name} has no clock pin")


# netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
''', re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        self.aliases = []


def verilog_tokens(text, path):
    tokens = []
    starts = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
            starts.append(match.start())
        elif kind != "space" and kind != "comment":
            tokens.append((kind, match.group()))
            starts.append(match.start())
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Refused(f"{path}:{line}: unparsed netlist text {text[position:position + 30]!r}")
    return tokens, starts


def parse_netlist(path):
    text = Path(path).read_text(errors="replace")
    tokens, starts = verilog_tokens(text, path)
    netlist = Netlist()
    position = 0

    def fail(message):
        line = text.count("\n", 0, starts[min(position, len(starts) - 1)]) + 1 if starts else 0
        raise Refused(f"{path}:{line}: {message}")

    def value():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("netlist ends inside a statement")
        found = tokens[position][1]
        if expected is not None and found != expected:
            fail(f"expected {expected!r}, found {found!r}")
        position += 1
        return found

    def span():
        take("[")
        high = take()
        if value() == ":":
            take(":")
            low = take()
            take("]")
            return int(high), int(low)
        take("]")
        return int(high), None

    def expression():
        bits = []
        if value() == "{":
            take("{")
            while value() != "}":
                bits.extend(expression())
                if value() == ",":
                    take(",")
            take("}")
            return bits
        if tokens[position][0] == "number":
            constant = take()
            if value() == "{":
                fail("replication is not supported")
            return [f"'{constant}"]
        name = take()
        if value() == "[":
            high, low = span()
            if low is None:
                return [f"{name}[{high}]"]
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        word = take()
        if word == "module":
            if netlist.top is not None:
                fail("more than one module, so the netlist is not flat")
            netlist.top = take()
            if value() == "(":
                while take() != ")":
                    pass
            take(";")
        elif word == "endmodule":
            continue
        elif word in DECLARATIONS:
            kind = word
            vector = span() if value() == "[" else None
            while True:
                name = take()
                if vector and vector[1] is not None:
                    netlist.vectors[name] = vector
                if kind in ("input", "output", "inout"):
                    if vector and vector[1] is not None:
                        step = 1 if vector[1] >= vector[0] else -1
                        for index in range(vector[0], vector[1] + step, step):
                            netlist.ports[f"{name}[{index}]"] = kind
                    else:
                        netlist.ports[name] = kind
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign with unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif tokens[position - 1][0] == "name":
            cell = word
            if value() == "#":
                fail(f"parameters on instance of {cell}")
            instance = take()
            if instance in netlist.cells:
                fail(f"instance {instance} appears twice")
            take("(")
            pins = {}
            while value() != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if value() != ")" else []
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if value() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[instance] = cell
            netlist.pins[instance] = pins
        else:
            fail(f"unexpected {word!r}")
    if netlist.top is None:
        raise Refused(f"{path}: no module")
    return netlist


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        for left, right in netlist.aliases:
            alias[left] = right

        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.root = root
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for instance, pins in netlist.pins.items():
            cell = cells.get(netlist.cells[instance])
            for pin, net in pins.items():
                net = root(net)
                direction = cell_direction(cell, pin) if cell else None
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        return self.root(net) if net is not None else None

    def upstream(self, net):
        # walk back through buffers and inverters to the first other driver
        path = [net]
        while True:
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return path, ("port", pin) if pin is not None else ("undriven", net)
            cell = self.cells[self.netlist.cells[instance]]
            if cell.follows():
                net = self.net(instance, cell.inputs[0].name)
                if net is None or net in path:
                    return path, ("undriven", instance)
                path.append(net)
                continue
            return path, ("cell", instance)


def cell_direction(cell, pin):
    if pin in cell.pins:
        return cell.pins[pin].direction
    base = pin.split("[")[0]
    return cell.buses.get(base)


# activity and instance power

ACTIVITY_SET = re.compile(r'^set\s+(?:"((?:[^"\\]|\\.)*)"|(\S+))\s+(?:\{([^{}]*)\}|"([^"\\]*)")\s*$')
TCL_ESCAPE = re.compile(r"\\(.)", re.S)


def tcl_unescape(text):
    return TCL_ESCAPE.sub(lambda match: {"n": "\n", "t": "\t"}.get(match.group(1), match.group(1)), text)


def read_activity(path):
    activity = {}
    problems = []
    depth = 0
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if depth > 0 or text.startswith("foreach "):
                # the block that hands the array to the power tool
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY_SET.match(text)
            name = None
            if match:
                variable = tcl_unescape(match.group(1) if match.group(1) is not None else match.group(2))
                inner = re.fullmatch(r"::so::activity\((.*)\)", variable, re.S)
                name = inner.group(1) if inner else None
            if name is None:
                problems.append(f"cannot parse line {line_number}: {text[:160]}")
                continue
            fields = (match.group(3) if match.group(3) is not None else match.group(4)).split()
            try:
                density, duty = (number(field) for field in fields)
            except ValueError:
                problems.append(f"cannot parse line {line_number}: {text[:160]}")
                continue
            if density < 0 or not 0 <= duty <= 1:
                problems.append(f"line {line_number}: density {density} or duty {duty} out of range")
                continue
            if name in activity and activity[name] != (density, duty):
                problems.append(f"line {line_number}: {name} set twice with different values")
                continue
            activity[name] = (density, duty)
    if depth != 0:
        problems.append("the closing brace of the foreach block is missing")
    refuse_if(problems, f"{counted(len(problems), 'faulty line')} in activity {path}")
    if not activity:
        raise Refused(f"activity {path} holds no entries")
    return activity


INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    problems = []
    with open(path, errors="replace") as handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Refused(f"{path}: header {header} is not {INSTANCE_COLUMNS}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS) or not fields[0] or not fields[1]:
                problems.append(f"cannot parse line {line_number}: {line.strip()[:160]}")
                continue
            try:
                internal, switching, leakage, total = (number(field) for field in fields[2:])
            except ValueError:
                problems.append(f"cannot parse line {line_number}: {line.strip()[:160]}")
                continue
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                problems.append(f"line {line_number}: {fields[0]} components do not add up to its total")
                continue
            if fields[0] in rows:
                problems.append(f"line {line_number}: {fields[0]} listed twice")
                continue
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    refuse_if(problems, f"{counted(len(problems), 'faulty line')} in instances {path}")
    return rows


def read_groups(path):
    groups = []
    problems = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) < 3 or fields[1] not in ISOLATIONS:
            problems.append(f"cannot parse line {line_number}: {line.strip()}")
            continue
        groups.append((fields[0], fields[1], fields[2:], line_number))
    refuse_if(problems, f"{counted(len(problems), 'faulty line')} in groups {path}")
    return groups


def pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text))


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


# the run

class Run:
    pass


def load(args):
    run = Run()
    run.args = args
    run.cells = read_libraries(args.liberty)
    run.instances = read_instances(args.instances)
    run.activity = read_activity(args.activity)
    run.netlist = parse_netlist(args.netlist)
    run.links = Connectivity(run.netlist, run.cells)
    run.groups = read_groups(args.groups)
    try:
        report = json.loads(Path(args.report).read_text())
    except ValueError as error:
        raise Refused(f"{args.report}: {error}")
    run.name = report.get("name", Path(args.report).parent.name)
    run.figures = report.get("figures", {})
    if not isinstance(run.figures.get("power_mw"), (int, float)):
        raise Refused(f"{args.report} holds no power_mw figure")
    return run


def check_instances(run):
    netlist, cells, instances = run.netlist, run.cells, run.instances
    unknown = sorted({cell for cell in netlist.cells.values() if cell not in cells})
    refuse_if(unknown, f"{counted(len(unknown), 'netlist cell')} in none of the liberty files")
    run.key = {instance: instance.replace("\\", "") for instance in netlist.cells}
    run.flops = sorted(instance for instance, cell in netlist.cells.items() if cells[cell].flop and not cells[cell].gate)
    if not run.flops:
        raise Refused("the netlist holds no flops")
    missing = sorted(run.key[instance] for instance in run.flops if run.key[instance] not in instances)
    refuse_if(missing, f"{counted(len(missing), 'flop')} of the netlist missing from instances.tsv")
    listed = set(run.key.values())
    strays = sorted(name for name, row in instances.items()
                    if name not in listed and not (row[0] in cells and cells[row[0]].physical))
    refuse_if(strays, f"{counted(len(strays), 'instance')} of instances.tsv missing from the netlist")
    changed = [f"{name} is a {instances[name][0]} in instances.tsv and a {netlist.cells[instance]} in the netlist"
               for instance, name in run.key.items() if name in instances and instances[name][0] != netlist.cells[instance]]
    refuse_if(changed, f"{counted(len(changed), 'instance')} with another cell in instances.tsv")
    strange = sorted({row[0] for row in instances.values() if row[0] not in cells})
    refuse_if(strange, f"{counted(len(strange), 'cell')} of instances.tsv in none of the liberty files")


def look_up(run, instance, pin):
    # the activity is keyed by pin (instance.pin) and port, with slashes as dots and no escapes
    key = f"{instance}.{pin}".replace("\\", "").replace("/", ".")
    if key in run.activity:
        return run.activity[key]
    net = run.links.net(instance, pin)
    if net is not None and net.replace("\\", "") in run.activity:
        return run.activity[net.replace("\\", "")]
    return None


def trace_clocks(run):
    netlist, cells, links, activity = run.netlist, run.cells, run.links, run.activity
    run.gate = {}
    run.root = {}
    problems = []
    for instance in run.flops:
        net = links.net(instance, clock_pin(cells[netlist.cells[instance]]))
        if net is None:
            problems.append(instance)
            continue
        gate = None
        _, (kind, end) = links.upstream(net)
        while kind == "cell" and cells[netlist.cells[end]].gate:
            gate = gate or end
            net = links.net(end, clock_pin(cells[netlist.cells[end]]))
            _, (kind, end) = links.upstream(net)
        run.gate[instance] = gate
        run.root[instance] = end if kind == "port" else f"{kind} {end}"
    refuse_if(problems, f"{counted(len(problems), 'flop')} with an unconnected clock pin")

    if run.args.clock_port not in activity:
        raise Refused(f"no activity for the clock port {run.args.clock_port}")
    run.measured_hz = activity[run.args.clock_port][0] / 2
    run.hz = {}
    for root in sorted(set(run.root.values())):
        if root == run.args.clock_port:
            run.hz[root] = run.args.clock_hz or run.measured_hz
        elif root in activity and activity[root][0] > 0:
            run.hz[root] = activity[root][0] / 2
        else:
            problems.append(root)
    refuse_if(problems, f"{counted(len(problems), 'clock root')} without a toggling port in the activity")


def measure_flops(run):
    cells, netlist = run.cells, run.netlist
    run.energy = {}
    run.rows = {}
    problems = []
    for instance in run.flops:
        cell = cells[netlist.cells[instance]]
        clock_name, data_name = clock_pin(cell), data_pin(cell)
        clock = look_up(run, instance, clock_name)
        data = look_up(run, instance, data_name)
        if clock is None:
            problems.append(f"{clock_name} of {run.key[instance]}")
        if data is None:
            problems.append(f"{data_name} of {run.key[instance]}")
        if clock is None or data is None:
            continue
        if cell.name not in run.energy:
            run.energy[cell.name] = pin_energy(cell.pins[data_name], idle_state(cell, data_name), run.args.slew)
        frequency = run.hz[run.root[instance]]
        share = clock[0] / (2 * frequency)
        toggles = data[0] / frequency
        idle = max(0.0, 1.0 - share)
        run.rows[instance] = {
            "power": run.instances[run.key[instance]][4],
            "share": share,
            "toggles": toggles,
            "duty": data[1],
            "unclocked": data[0] * idle * run.energy[cell.name],
            "fewest": max(0.0, toggles - share) * frequency * run.energy[cell.name],
            "most": min(toggles, idle) * frequency * run.energy[cell.name],
            "gate": run.gate[instance],
            "root": run.root[instance],
        }
    refuse_if(problems, f"{counted(len(problems), 'activity entry')} missing for flop clock or data pins")

    # never-clocked flops with every other pin still show the D energy that the power tool charged
    run.charged = []
    for instance, row in run.rows.items():
        cell = cells[netlist.cells[instance]]
        data_name = data_pin(cell)
        if row["share"] > 0 or row["toggles"] <= 0:
            continue
        others = [look_up(run, instance, pin.name) for pin in cell.inputs + cell.outputs if pin.name != data_name]
        if all(found is not None and found[0] == 0 for found in others):
            density = row["toggles"] * run.hz[row["root"]]
            run.charged.append(run.instances[run.key[instance]][1] / density)

    run.gate_share = {}
    for gate in sorted({gate for gate in run.gate.values() if gate}):
        output = cells[netlist.cells[gate]].outputs[0].name
        found = look_up(run, gate, output)
        if found is None:
            problems.append(f"{output} of {run.key[gate]}")
            continue
        root = next(run.root[instance] for instance in run.flops if run.gate[instance] == gate)
        run.gate_share[gate] = found[0] / (2 * run.hz[root])
    refuse_if(problems, f"{counted(len(problems), 'activity entry')} missing for clock gate outputs")


def match_groups(run):
    registers = {instance: register_name(run.key[instance]) for instance in run.flops}
    owner = {}
    run.points = []
    run.order = []
    run.kind = {}
    problems = []
    for name, isolation, patterns, line in run.groups:
        if run.kind.setdefault(name, isolation) != isolation:
            problems.append(f"{name} is isolated both at {run.kind[name]} and {isolation} (line {line})")
        if name not in run.order:
            run.order.append(name)
        members = []
        for text in patterns:
            expression = pattern(text)
            matched = [instance for instance in run.flops if expression.fullmatch(registers[instance])]
            if not matched:
                problems.append(f"{text} matches no flop (line {line})")
            for instance in matched:
                if owner.setdefault(instance, name) != name:
                    problems.append(f"{run.key[instance]} is in {owner[instance]} and {name} (line {line})")
            members.extend(matched)
        run.points.append((name, isolation, " ".join(patterns), sorted(set(members))))
    refuse_if(problems, f"{counted(len(problems), 'fault')} in the groups")
    run.members = {name: sorted({instance for point in run.points if point[0] == name for instance in point[3]})
                   for name in run.order}


def categorize(run):
    cells, netlist, links = run.cells, run.netlist, run.links
    clock_nets = set()
    pending = [port for port in run.hz if port in links.driver]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in links.loads.get(net, []):
            cell = cells[netlist.cells[instance]]
            if cell.macro or (cell.sequential and not cell.gate):
                continue
            if cell.gate and not (pin in cell.pins and cell.pins[pin].clock):
                continue
            for output in cell.outputs:
                found = links.net(instance, output.name)
                if found is not None:
                    pending.append(found)
    reverse = {name: instance for instance, name in run.key.items()}
    run.categories = defaultdict(float)
    run.counts = defaultdict(int)
    for name, row in run.instances.items():
        cell = cells[row[0]]
        instance = reverse.get(name)
        if cell.macro:
            category = "macros"
        elif cell.pad:
            category = "pads"
        elif cell.outputs and instance is not None and all(
                links.net(instance, output.name) in clock_nets for output in cell.outputs):
            category = "clock tree cells"
        elif cell.sequential:
            category = "flops and latches"
        else:
            category = "combinational"
        run.categories[category] += row[4]
        run.counts[category] += 1
    run.total = sum(row[4] for row in run.instances.values())
    reported = run.figures["power_mw"] * 1e-3
    if abs(run.total - reported) > run.args.tolerance * reported:
        raise Refused(f"instances.tsv adds up to {run.total * 1e3:.3f} mW and the report gives {reported * 1e3:.3f} mW, "
                      f"{abs(run.total - reported) / reported * 100:.2f}% apart (at most {run.args.tolerance * 100:g}%)")
    if abs(sum(run.categories.values()) - run.total) > 1e-6 * reported:
        raise Refused("the categories do not add up to the instance total")


def isolate(run):
    cells, netlist, args = run.cells, run.netlist, run.args
    and_cell = cells.get(args.and_cell)
    if and_cell is None or len(and_cell.outputs) != 1:
        raise Refused(f"isolation cell {args.and_cell} is in none of the liberty files")
    problems = []
    run.savings = []
    for name in run.order:
        if run.kind[name] == "none":
            continue
        entries = []
        for _, isolation, label, members in (point for point in run.points if point[0] == name):
            by_gate = defaultdict(list)
            for instance in members:
                by_gate[run.rows[instance]["gate"]].append(instance)
            if None in by_gate:
                problems.append(f"{label}: {counted(len(by_gate[None]), 'flop')} on a free-running clock")
                continue
            if isolation == "group":
                # one AND a flop, so each gate's flops form their own point
                for gate in sorted(by_gate):
                    entries.append((run.key[gate], [gate], by_gate[gate], len(by_gate[gate]), 1))
                continue
            widths = sorted({len(flops) for flops in by_gate.values()})
            if len(widths) != 1:
                problems.append(f"{label}: its clock gates load {widths} flops, so the write data width is unclear")
                continue
            entries.append((label, sorted(by_gate), members, widths[0], len(by_gate)))
        result = {"name": name, "isolation": run.kind[name], "points": []}
        for label, gates, members, bits, loads in entries:
            rate = sum(run.gate_share[gate] for gate in gates)
            frequency = run.hz[run.rows[members[0]]["root"]]
            load_cell = cells[netlist.cells[members[0]]]
            load = loads * load_cell.pins[data_pin(load_cell)].capacitance
            and_energy = pin_energy(and_cell.outputs[0], {pin.name: 0.5 for pin in and_cell.inputs}, args.slew, load)
            toggle = loads * run.energy[load_cell.name] + and_energy
            cost = rate * frequency * 2 * bits * toggle
            duty = sum(run.rows[instance]["duty"] for instance in members) / len(members)
            unclocked = sum(run.rows[instance]["unclocked"] for instance in members)
            result["points"].append({"label": label, "rate": rate, "ands": bits, "loads": loads, "unclocked": unclocked,
                                     "cost": cost, "ones": cost * duty, "and_energy": and_energy})
        for field in ("ands", "unclocked", "cost", "ones"):
            result[field] = sum(point[field] for point in result["points"])
        run.savings.append(result)
    refuse_if(problems, f"{counted(len(problems), 'isolation point')} that cannot be costed")


# report

def table(headers, rows, rst=False):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]

    def line(cells):
        parts = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(parts).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]
    return [line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def mw(watts):
    text = f"{watts * 1e3:.2f}"
    return "0.00" if text == "-0.00" else text


def percent(share):
    return f"{share * 100:.1f}%"


def paragraph(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def heading(text, mark="-"):
    return [text, mark * len(text), ""]


def write_rate(run, name):
    # units enabled one at a time: a single gate, or the entries of one write input
    units = []
    free = 0
    for _, isolation, _, members in (point for point in run.points if point[0] == name):
        gates = sorted({run.rows[instance]["gate"] for instance in members if run.rows[instance]["gate"]})
        free += sum(1 for instance in members if not run.rows[instance]["gate"])
        shares = [run.gate_share[gate] for gate in gates]
        units.extend([sum(shares)] if isolation == "input" and shares else shares)
    if not units:
        return "free-running"
    if len(units) == 1:
        text = percent(units[0])
    else:
        text = f"{percent(max(units))} to {percent(min(1.0, sum(units)))}"
    return text + (f", {free} free-running" if free else "")


def report(run):
    args, rows = run.args, run.rows
    out = heading(args.title or f"Flop power of {run.name}", "=")
    rst = []
    flop_power = sum(row["power"] for row in rows.values())
    unclocked = sum(row["unclocked"] for row in rows.values())
    energies = ", ".join(f"{energy * 1e12:.4f} pJ for {cell}" for cell, energy in sorted(run.energy.items()))
    others = ", ".join(f"{root} at {frequency / 1e6:.3f} MHz" for root, frequency in sorted(run.hz.items())
                       if root != args.clock_port)
    setting = f"is taken as {args.clock_hz / 1e6:g} MHz" if args.clock_hz else "is taken from its activity"
    out += paragraph(
        f"The run holds {len(rows):,} flops, which draw {mw(flop_power)} mW of {run.total * 1e3:.3f} mW. "
        f"The clock {args.clock_port} {setting}, and its activity gives {run.measured_hz / 1e6:.3f} MHz. "
        + (f"Flops on other clocks are measured against their own port ({others}). " if others else "")
        + "The clocked share of a flop is the toggle rate of its clock pin over twice its clock frequency, and the "
        "D toggles a cycle are counted in cycles of that clock.")
    out += paragraph(
        "The activity holds only aggregate rates, so the D toggles in unclocked cycles are taken as the D toggles "
        "times one minus the clocked share. This assumes that data toggles do not depend on the enable. For flops "
        "that are never clocked it is exact. Each toggle costs the D-pin internal energy of the liberty with the "
        f"clock low, reset inactive and scan off, at an input slew of {args.slew:g} ns ({energies}).")
    if run.charged:
        out += paragraph(
            f"The power tool charged the {len(run.charged)} never-clocked flops whose other pins are still "
            f"{min(run.charged) * 1e12:.4f} to {max(run.charged) * 1e12:.4f} pJ a D toggle "
            f"(mean {sum(run.charged) / len(run.charged) * 1e12:.4f} pJ) in internal power.")

    share_rows = []
    for label, low, high in SHARE_BINS:
        members = [row for row in rows.values() if low <= row["share"] < high]
        share_rows.append([label, f"{len(members):,}", mw(sum(row["power"] for row in members)),
                           f"{sum(row['toggles'] for row in members) / len(members):.2f}" if members else "none",
                           mw(sum(row["unclocked"] for row in members))])
    share_rows.append(["all flops", f"{len(rows):,}", mw(flop_power),
                       f"{sum(row['toggles'] for row in rows.values()) / len(rows):.2f}", mw(unclocked)])
    headers = ["clocked share", "flops", "power mW", "D toggles a cycle", "D unclocked mW"]
    out += heading("Flops by clocked share") + table(headers, share_rows) + [""]
    fewest = sum(row["fewest"] for row in rows.values())
    most = sum(row["most"] for row in rows.values())
    out += paragraph(
        f"If a D pin toggles at most once a cycle, the D power in unclocked cycles lies between {mw(fewest)} mW "
        f"(every clocked cycle carries a toggle) and {mw(most)} mW (no clocked cycle does).")
    rst += rst_block("Flop power by clocked share", headers, share_rows)

    group_rows = []
    for name in run.order:
        members = run.members[name]
        group_rows.append([name, f"{len(members):,}",
                           percent(sum(rows[instance]["share"] for instance in members) / len(members)),
                           write_rate(run, name), mw(sum(rows[instance]["power"] for instance in members)),
                           mw(sum(rows[instance]["unclocked"] for instance in members)), run.kind[name]])
    grouped = {instance for members in run.members.values() for instance in members}
    rest = [row for instance, row in rows.items() if instance not in grouped]
    if rest:
        group_rows.append(["other flops", f"{len(rest):,}", percent(sum(row["share"] for row in rest) / len(rest)),
                           "", mw(sum(row["power"] for row in rest)), mw(sum(row["unclocked"] for row in rest)), ""])
    group_rows.append(["all flops", f"{len(rows):,}", percent(sum(row["share"] for row in rows.values()) / len(rows)),
                       "", mw(flop_power), mw(unclocked), ""])
    headers = ["register group", "flops", "clocked share", "write rate", "power mW", "D unclocked mW", "isolation"]
    out += heading("Register groups")
    out += paragraph(
        "The clocked share is the mean over the group's flops. The write rate is the share of cycles in which one "
        "of the group's clock gates is enabled, from the toggle rate of the gate outputs. It is exact for a single "
        "gate and for the entries of one write input, which are written one at a time. A group of several such "
        "units is given the range from its busiest unit to the sum over all of them.")
    out += table(headers, group_rows) + [""]
    rst += rst_block("Flop power by register group", headers, group_rows)

    category_rows = []
    for name, figure in (("flops and latches", "sequential_power_mw"), ("clock tree cells", "clock_power_mw"),
                         ("macros", "macro_power_mw"), ("combinational", "combinational_power_mw"),
                         ("pads", "pad_power_mw")):
        if name in run.categories or run.figures.get(figure):
            reported = f"{run.figures[figure]:.3f}" if isinstance(run.figures.get(figure), (int, float)) else "not given"
            category_rows.append([name, f"{run.counts[name]:,}", f"{run.categories[name] * 1e3:.3f}", reported])
    category_rows.append(["total", f"{sum(run.counts.values()):,}", f"{run.total * 1e3:.3f}",
                          f"{run.figures['power_mw']:.3f}"])
    headers = ["category", "instances", "power mW", "report mW"]
    out += heading("Power by category")
    out += paragraph(
        "Clock tree cells are those whose outputs all lie on nets reached from a clock port through buffers, "
        "inverters and clock gates. Fill and antenna cells are counted as combinational, and a scan lock-up latch "
        "with the flops.")
    out += table(headers, category_rows) + [""]
    rst += rst_block("Power by category", headers, category_rows)

    if run.savings:
        and_energies = sorted({point["and_energy"] for result in run.savings for point in result["points"]})
        out += heading("Isolation")
        out += paragraph(
            "An isolated point is held at zero while its clock gates are off. Each write of the point then costs two "
            "toggles on every isolated bit, each charged with the unclocked D energy of every flop that the bit "
            f"loads and with the internal energy of its own {args.and_cell} at that load "
            f"({and_energies[0] * 1e12:.4f} to {and_energies[-1] * 1e12:.4f} pJ). The saving is the D power in "
            "unclocked cycles of the point's flops less this cost. Toggles of the data in clocked cycles, which the "
            "forced values also replace, are not credited. A bit that is zero in a write does not toggle, so the "
            "last column charges the forced toggles only in proportion to the share of time the data bit is one "
            "(its D duty).")
        point_rows = []
        for result in run.savings:
            for point in result["points"]:
                point_rows.append([point["label"], percent(point["rate"]), f"{point['ands']:,}", str(point["loads"]),
                                   mw(point["unclocked"]),
                                   mw(point["cost"]), mw(point["unclocked"] - point["cost"]),
                                   mw(point["unclocked"] - point["ones"])])
        headers = ["isolated point", "write rate", "ANDs", "flops a bit", "D unclocked mW", "cost mW", "saving mW",
                   "ones only mW"]
        out += table(headers, point_rows) + [""]
        rst += rst_block("Isolated points", headers, point_rows)
        saving_rows = [[result["name"], result["isolation"], f"{result['ands']:,}", mw(result["unclocked"]),
                        mw(result["cost"]), mw(result["unclocked"] - result["cost"]),
                        mw(result["unclocked"] - result["ones"])] for result in run.savings]
        saving_rows.append(["total", "", f"{sum(result['ands'] for result in run.savings):,}",
                            mw(sum(result["unclocked"] for result in run.savings)),
                            mw(sum(result["cost"] for result in run.savings)),
                            mw(sum(result["unclocked"] - result["cost"] for result in run.savings)),
                            mw(sum(result["unclocked"] - result["ones"] for result in run.savings))])
        headers = ["register group", "isolation", "ANDs", "D unclocked mW", "cost mW", "saving mW", "ones only mW"]
        out += table(headers, saving_rows) + [""]
        rst += rst_block("Expected saving of the isolation", headers, saving_rows)
    return "\n".join(out), "\n".join(rst)


def rst_block(title, headers, rows):
    return [f".. table:: {title}", ""] + [f"   {line}" for line in table(headers, rows, rst=True)] + [""]


def main():
    parser = argparse.ArgumentParser(description="Split the flop power of a sign-off run by clocked share and by "
                                                 "D toggles in unclocked cycles.")
    parser.add_argument("--instances", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--activity", required=True, help="pin activity that the power was computed with")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run")
    parser.add_argument("--liberty", required=True, action="append", help="a library the power read, repeated")
    parser.add_argument("--groups", required=True, help="register groups by instance pattern")
    parser.add_argument("--report", required=True, help="report.json of the run, for its total")
    parser.add_argument("--clock-hz", type=float, help="frequency of --clock-port, else half its toggle rate")
    parser.add_argument("--clock-port", default="clk")
    # the D energy of the sg13g2 scan flops moves by under 2% between 0.02 and 0.33 ns
    parser.add_argument("--slew", type=float, default=0.1, help="input slew in ns for the liberty tables")
    parser.add_argument("--and-cell", default="sg13g2_and2_1")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative gap to the report's total")
    parser.add_argument("--title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()
    try:
        run = load(args)
        check_instances(run)
        trace_clocks(run)
        measure_flops(run)
        match_groups(run)
        categorize(run)
        isolate(run)
        text, rst = report(run)
    except Refused as refusal:
        print(f"FAIL: {refusal}")
        return 1
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text + "\n")
    if args.rst:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text(rst + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
