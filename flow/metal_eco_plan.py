#!/usr/bin/env python3
import argparse
import math
import re
import sys

sys.path.insert(0, "scripts")
import netlist  # noqa: E402

SPARE_NAME = re.compile(r"spare_(g\d+)_(\d+|tie\d+)$")
FANOUT_LIMIT = 8


def python_function(text):
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", text):
        raise SystemExit(f"FAIL liberty function '{text}' has an implied operator")
    text = re.sub(r"\b1\b", "ONES", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def evaluate(module, cells, address, width):
    """truth table of every net that depends on the address bits alone, as an integer over all 2**width addresses"""
    full = (1 << (1 << width)) - 1
    values = {}
    for bit in range(width):
        pattern = 0
        for word in range(1 << width):
            if word >> bit & 1:
                pattern |= 1 << word
        values[f"{address}[{bit}]"] = pattern
    for constant, value in (("'0", 0), ("'1", full)):
        values[constant] = value
    for left, right in module.assigns:
        for target, source in zip(left, right):
            if source in values:
                values[target] = values[source]

    pending = [inst for inst in module.instances.values()
               if inst.cell in cells and not {"ff", "latch", "statetable", "gate"} & cells[inst.cell].keys()]
    changed = True
    while changed:
        changed = False
        waiting = []
        for inst in pending:
            cell = cells[inst.cell]
            inputs = {pin: inst.pins.get(pin, [None])[0] for pin, way in cell["pins"].items() if way == "input"}
            if any(net not in values for net in inputs.values()):
                waiting.append(inst)
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            scope["ONES"] = full
            for pin, function in cell["function"].items():
                net = inst.pins.get(pin, [None])[0]
                if net is None:
                    continue
                values[net] = eval(python_function(function), {}, scope) & full
            changed = True
        pending = waiting
    return values


def read_layout(path):
    """placements, pin places and net wiring points by layer, in um"""
    dbu, section, statement = None, None, ""
    places, pins, wiring = {}, {}, {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            continue
        head = line.split()[:1]
        if head and head[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = head[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words, statement = statement.split(), ""
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if at:
                places[name] = (words[2], float(words[at[0] + 2]) / dbu, float(words[at[0] + 3]) / dbu)
        elif section == "PINS":
            if "PLACED" in words or "FIXED" in words:
                at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")][0]
                pins[name] = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        elif section == "NETS":
            points, layer, last = [], None, None
            text = " ".join(words)
            for part in re.split(r"\+ ROUTED |NEW ", text)[1:]:
                tokens = part.split()
                layer = tokens[0]
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    if x == "*":
                        x = last[0]
                    if y == "*":
                        y = last[1]
                    last = (x, y)
                    points.append((layer, float(x) / dbu, float(y) / dbu))
                via = [token for token in tokens[1:] if token.startswith("Via")]
                if via:
                    points.append((via[0].split("_")[0], *points[-1][1:]))
            wiring[name] = points
    if dbu is None:
        raise SystemExit(f"FAIL {path}: no UNITS line")
    return places, pins, wiring


def main():
    parser = argparse.ArgumentParser(description="finds the nets and spare gates of the release 1.3 ID term")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register", required=True, help="register whose next state takes the new term, such as u_regs.read_low[8]")
    parser.add_argument("--port", required=True, help="output port of that register")
    parser.add_argument("--address", required=True, help="address input bus")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    cells = netlist.read_liberty([arguments.liberty])
    module = netlist.read(arguments.netlist)
    outputs = netlist.outputs(cells)
    drivers = module.drivers(outputs)
    loads = {}
    for inst in module.instances.values():
        for pin, bits in inst.pins.items():
            if inst.cell in cells and cells[inst.cell]["pins"].get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append(f"{inst.name}/{pin}")
    record = []

    # the register and its present next-state net
    flops = [name for name in module.instances if name.startswith(arguments.register + "$")]
    if len(flops) != 1:
        raise SystemExit(f"FAIL {len(flops)} instances of {arguments.register} in {arguments.netlist}")
    flop = module.instances[flops[0]]
    old_d = flop.pins["D"][0]
    if old_d not in drivers:
        raise SystemExit(f"FAIL the D net {old_d} of {flop.name} has no driver")
    record.append(f"register {flop.name} ({flop.cell}), D on {old_d} from {drivers[old_d][0].name} "
                  f"({drivers[old_d][0].cell}), {len(loads.get(old_d, []))} loads")

    # the term: the register's word selected with a valid address, true only at address 0
    values = evaluate(module, cells, arguments.address, arguments.width)
    full = (1 << (1 << arguments.width)) - 1
    term = 1
    found = {"true": [], "inverted": []}
    for net, value in values.items():
        if net.startswith("'") or net not in drivers:
            continue
        if value == term:
            found["true"].append(net)
        elif value == full ^ term:
            found["inverted"].append(net)
    record.append(f"nets of the {arguments.address} cone with a truth table: {len(values) - 2}")

    # the fallback's address-valid term, recorded only
    valid = 0
    for word in range(1 << arguments.width):
        if word & ~0x1c == 0 and word != 0x1c:
            valid |= 1 << word
    valid_nets = [net for net, value in values.items() if net in drivers and value in (valid, full ^ valid)]
    record.append(f"address-valid nets (either polarity), for a decode from {arguments.address}[4:2]: {' '.join(sorted(valid_nets)) or 'none'}")
    for polarity in ("true", "inverted"):
        for net in sorted(found[polarity]):
            inst = drivers[net][0]
            record.append(f"{polarity} ID select: {net} from {inst.name} ({inst.cell}), {len(loads.get(net, []))} loads: "
                          + " ".join(sorted(loads.get(net, []))))
    choice = None
    for polarity in ("true", "inverted"):
        usable = [net for net in sorted(found[polarity]) if len(loads.get(net, [])) < FANOUT_LIMIT]
        if usable:
            choice = (polarity, usable[0])
            break
    if choice is None:
        raise SystemExit(f"FAIL no net of {arguments.address} equal to zero, or its inverse, with room under the fanout of {FANOUT_LIMIT}")
    polarity, tap = choice
    record.append(f"tapped: {tap} ({polarity}), {len(loads[tap])} loads before, {len(loads[tap]) + 1} after")

    # nearest spare group with free gates of the kinds needed
    places, pins, wiring = read_layout(arguments.layout)
    flop_place = places.get(flop.name)
    if flop_place is None or arguments.port not in pins:
        raise SystemExit(f"FAIL {flop.name} or port {arguments.port} is not placed in {arguments.layout}")
    groups = {}
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[name] = (master, x, y)
    distances = []
    for group, members in groups.items():
        first = min(members.values(), key=lambda place: (place[2], place[1]))
        distances.append((math.hypot(first[1] - flop_place[1], first[2] - flop_place[2]), group, first))
    distances.sort()
    for distance, group, first in distances[:3]:
        to_port = math.hypot(first[1] - pins[arguments.port][0], first[2] - pins[arguments.port][1])
        record.append(f"spare group {group} at ({first[1]:.2f}, {first[2]:.2f}): {distance:.1f} um from the register, "
                      f"{to_port:.1f} um from {arguments.port}")
    group = distances[0][1]
    members = groups[group]

    def free(master):
        names = sorted((name for name, place in members.items() if place[0] == master),
                       key=lambda name: int(SPARE_NAME.match(name).group(2)))
        if not names:
            raise SystemExit(f"FAIL spare group {group} has no {master}")
        return names[0]

    inverter = free("sg13g2_inv_2") if polarity == "inverted" else ""
    gate = free("sg13g2_or2_2")
    buffer = free("sg13g2_buf_2")
    record.append(f"spares used: {gate} (sg13g2_or2_2)" + (f", {inverter} (sg13g2_inv_2)" if inverter else "")
                  + f"; hold delay in reserve: {buffer} (sg13g2_buf_2)")

    # layers of the touched nets, whole and within 150 um of the group
    centre = distances[0][2][1:]
    for net in (tap, old_d):
        points = wiring.get(net)
        if not points:
            raise SystemExit(f"FAIL net {net} has no wiring in {arguments.layout}")
        near = [point for point in points if math.hypot(point[1] - centre[0], point[2] - centre[1]) <= 150.0]
        closest = min(points, key=lambda point: math.hypot(point[1] - centre[0], point[2] - centre[1]))
        record.append(f"{net} layers: {' '.join(sorted({point[0] for point in points}))}; within 150 um of {group}: "
                      f"{' '.join(sorted({point[0] for point in near})) or 'none'}; closest point "
                      f"{closest[0]} ({closest[1]:.2f}, {closest[2]:.2f}), "
                      f"{math.hypot(closest[1] - centre[0], closest[2] - centre[1]):.1f} um")

    with open(arguments.plan, "w") as plan:
        plan.write(f"set eco_register {{{flop.name}}}\n")
        plan.write(f"set eco_old_d {{{old_d}}}\n")
        plan.write(f"set eco_tap {{{tap}}}\n")
        plan.write(f"set eco_inverter {{{inverter}}}\n")
        plan.write(f"set eco_gate {{{gate}}}\n")
        plan.write(f"set eco_buffer {{{buffer}}}\n")
        plan.write(f"set eco_group {{{group}}}\n")
    with open(arguments.record, "w") as out:
        out.write("\n".join(record) + "\n")
    print("\n".join(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
