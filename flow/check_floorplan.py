#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

import spare_table


LAYER_NAME = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")
SPARE_TOLERANCE = 10.0
THROUGH_FAMILIES = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
USED_BEGIN = ".. used spares, release 1.3"
USED_END = ".. end of the used spares"
USED_TABLES = {("cell", "master", "pin", "net"): "pins", ("net", "load", "pin"): "loads"}


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif value.startswith("["):
            continue
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(path, section):
    """The statements of a DEF section, each as a list of words."""
    inside = False
    words = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") or stripped == section:
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        words += stripped.split()
        if stripped.endswith(";"):
            if words and words[0] == "-":
                yield words
            words = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "layers": set()}
    rules = False
    for line in open(path):
        words = line.split()
        # a non-default rule names layers that it may use, and draws nothing on them
        if words[:1] == ["NONDEFAULTRULES"] or words[:2] == ["END", "NONDEFAULTRULES"]:
            rules = words[0] == "NONDEFAULTRULES"
            continue
        if rules:
            continue
        if words[:1] == ["UNITS"]:
            layout["dbu"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[:1] == ["ROW"]:
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            layout["rows"].append((x, y, x + count * step))
        layout["layers"].update(word for word in words if LAYER_NAME.match(word))
    dbu = layout["dbu"]
    layout["die"] = [value / dbu for value in layout["die"]]
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5], key)
        layout["components"][name] = {"master": master, "place": place}
    for words in statements(path, "PINS"):
        name = words[1]
        pin = {"net": words[words.index("NET") + 1], "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            pin["place"] = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        layout["pins"][name] = pin
    for words in statements(path, "NETS"):
        # read connections only up to the first option outside parentheses, because the points of
        # routed wiring, such as ( * 1632960 ), look like pins
        depth, end = 0, len(words)
        for at, word in enumerate(words):
            depth += (word == "(") - (word == ")")
            if word == "+" and depth == 0:
                end = at
                break
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[:end]))
        layout["nets"][words[1]] = [(owner, pin) for owner, pin in connections if not re.match(r"-?\d", owner)]
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [float(words[at + i]) / dbu for i in (2, 3, 6, 7)]
            layout["blockages"].append(("SOFT" in words, box))
    xs = [row[0] for row in layout["rows"]] + [row[2] for row in layout["rows"]]
    ys = [row[1] for row in layout["rows"]]
    layout["core"] = [min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, (max(ys) / dbu)]
    return layout


def plain(name):
    return name.replace("\\", "")


def box_of(component, masters):
    x, y, orient, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def check_utilization(check, layout, masters, settings, row_height):
    area = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    core = layout["core"]
    core[3] += row_height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = settings["target_utilization"]
    check.expect(abs(utilization - target) <= settings["utilization_tolerance"],
                 f"utilization at the floorplan is {utilization:.3f}, target {target} within {settings['utilization_tolerance']}")
    die = layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio - settings["aspect_ratio"]) < 0.002, f"die width over height is {ratio:.4f}, not {settings['aspect_ratio']}")
    return utilization


def check_macros(check, layout, masters, settings):
    macros = {name: component for name, component in layout["components"].items() if masters[component["master"]]["block"]}
    check.expect(len(macros) == 9, f"{len(macros)} macros found, 9 expected")
    boxes = {}
    for name, component in macros.items():
        check.expect(component["master"] == settings["macro_master"], f"macro {plain(name)} is a {component['master']}")
        if component["place"] is None:
            check.expect(False, f"macro {plain(name)} is not placed")
            continue
        orient = component["place"][2]
        check.expect(orient in ("N", "FS"), f"macro {plain(name)} has orientation {orient}, only R0 (N) and MX (FS) are allowed")
        boxes[name] = box_of(component, masters)
    linemem = [name for name in boxes if fnmatch.fnmatch(plain(name), settings["linemem_pattern"])]
    strip = [name for name in boxes if fnmatch.fnmatch(plain(name), settings["strip_pattern"])]
    check.expect(len(linemem) == 4 and len(strip) == 5, f"{len(linemem)} line-memory and {len(strip)} strip macros, 4 and 5 expected")
    die = layout["die"]
    middle = (die[0] + die[2]) / 2
    if linemem and strip:
        west = sum((boxes[name][0] + boxes[name][2]) / 2 for name in linemem) / len(linemem)
        east = sum((boxes[name][0] + boxes[name][2]) / 2 for name in strip) / len(strip)
        check.expect(west < middle < east, "line-memory column must stand west of the middle and the strip column east of it")

    halo = settings["macro_halo"]
    channel = settings["macro_channel"]
    gap = settings["macro_edge_gap"]
    for name, box in boxes.items():
        check.expect(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3], f"macro {plain(name)} leaves the die")
        pins_north = macros[name]["place"][2] == "FS"
        above = None
        for other, them in boxes.items():
            if other == name:
                continue
            check.expect(not overlap(box, them), f"macros {plain(name)} and {plain(other)} overlap")
            if them[0] < box[2] and box[0] < them[2] and them[1] >= box[3]:
                if above is None or them[1] < boxes[above][1]:
                    above = other
        if above is not None:
            space = boxes[above][1] - box[3]
            needed = channel if pins_north else gap
            check.expect(space >= needed - 1e-6, f"{plain(name)} and {plain(above)} stand {space:.2f} um apart, {needed} needed")
            if pins_north:
                check.expect(space > 2 * channel or macros[above]["place"][2] == "N",
                             f"the pins of {plain(name)} face {plain(above)}, whose pins point away")
            else:
                check.expect(macros[above]["place"][2] == "FS", f"{plain(above)} faces the edge of {plain(name)} that has no pins")
        if macros[name]["place"][2] == "N":
            check.expect(box[1] - channel >= layout["core"][1] - 1e-6, f"the channel under {plain(name)} leaves the core")

    # no cell within the halo or the gaps, and soft blockages at each channel mouth
    cells = [(name, box_of(component, masters)) for name, component in layout["components"].items()
             if component["place"] and not masters[component["master"]]["block"]]
    for name, box in boxes.items():
        keep_out = [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]
        inside = [plain(cell) for cell, cell_box in cells if overlap(cell_box, keep_out)]
        check.expect(not inside, f"{len(inside)} cells in the keep-out of {plain(name)}, such as {inside[:3]}")
        if macros[name]["place"][2] == "N":
            channel_box = [box[0], box[1] - channel, box[2], box[1]]
            for end in (box[0], box[2]):
                mouth = [end - halo - 1, channel_box[1], end + halo + 1, channel_box[3]]
                check.expect(any(soft and overlap(mouth, blockage) for soft, blockage in layout["blockages"]),
                             f"no soft blockage at the channel mouth x={end:.1f} of {plain(name)}")


def check_strip_ends(check, layout, masters, settings, row_height):
    if not settings.get("strip_ends_blocked"):
        return
    strip = [box_of(component, masters) for name, component in layout["components"].items()
             if component["place"] and masters[component["master"]]["block"] and fnmatch.fnmatch(plain(name), settings["strip_pattern"])]
    if not strip:
        check.expect(False, "no strip macro to hold the column ends to")
        return
    halo = settings["macro_halo"]
    west = min(box[0] for box in strip) - halo
    east = max(box[2] for box in strip) + halo
    # the channel under the lowest bank is stacked in whole rows, as the floorplan stacks it
    south = round(min(box[1] for box in strip) - math.ceil(settings["macro_channel"] / row_height - 1e-9) * row_height, 3)
    north = max(box[3] for box in strip)
    # filler cells fill every row, blocked or not, and carry no logic
    fillers = set(settings.get("fill_cells", []))
    ends = [plain(name) for name, component in layout["components"].items()
            if component["place"] and not masters[component["master"]]["block"] and component["master"] not in fillers
            for box in [box_of(component, masters)]
            if box[0] < east and west < box[2] and (box[1] < south or box[3] > north)]
    check.expect(not ends, f"{len(ends)} cells north or south of the strip column, such as {ends[:3]}")


def edge_of(point, die):
    x, y = point
    if abs(x - die[0]) < 1:
        return "west"
    if abs(x - die[2]) < 1:
        return "east"
    if abs(y - die[1]) < 1:
        return "south"
    if abs(y - die[3]) < 1:
        return "north"
    return "inside"


def check_pins(check, layout, settings):
    die = layout["die"]
    sides = [("corner_pins", "west"), ("west_pins", "west"), ("east_pins", "east"), ("north_pins", "north"), ("south_pins", "south")]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin.get("layer") == settings["stripe_layer"], f"supply pin {name} is on {pin.get('layer')}")
            continue
        if "place" not in pin:
            check.expect(False, f"pin {name} is not placed")
            continue
        edge = edge_of(pin["place"], die)
        wanted = None
        for key, side in sides:
            if any(fnmatch.fnmatch(name, pattern) for pattern in settings[key]):
                wanted = (key, side)
                break
        check.expect(wanted is not None, f"pin {name} belongs to no edge in the settings")
        if wanted:
            check.expect(edge == wanted[1], f"pin {name} is on the {edge} edge, not the {wanted[1]}")
            if wanted[0] == "corner_pins":
                limit = layout["core"][1] + settings["corner_pin_span"]
                check.expect(pin["place"][1] <= limit, f"pin {name} stands at y={pin['place'][1]:.1f}, above the south end (y <= {limit:.1f})")


def check_layers(check, layout, settings):
    used = sorted(layout["layers"] & set(settings["forbidden_layers"]))
    check.expect(not used, f"layers above {settings['top_signal_layer']} are used: {used}")
    check.expect(settings["signal_layers"].split("-")[-1] == settings["top_signal_layer"],
                 f"signal routing ends on {settings['signal_layers']}, not {settings['top_signal_layer']}")
    check.expect(settings["stripe_pitch"] <= 75.6, f"supply stripe pitch {settings['stripe_pitch']} um is over 75.6")


def check_chains(check, layout, masters, settings):
    components = layout["components"]
    pins_of = collections.defaultdict(dict)
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pins_of[owner][pin] = net
    readers = {net: connections for net, connections in layout["nets"].items()}

    def direction(owner, pin):
        if owner == "PIN":
            return "INPUT" if "scan_out" not in pin else "OUTPUT"
        return masters[components[owner]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN" and direction(owner, pin) == "INPUT":
                return owner, pin
            if owner != "PIN" and direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    roots = {}

    def clock_root(net):
        start = net
        while net not in roots:
            source = driver(net)
            if source is None:
                roots[start] = None
                break
            owner, pin = source
            if owner == "PIN":
                roots[start] = pin
                break
            inputs = pins_of[owner]
            net = inputs.get("CLK", inputs.get("A"))
            if net is None:
                roots[start] = None
                break
        else:
            roots[start] = roots[net]
        return roots[start]

    scan_flops = {name for name, component in components.items() if "SCD" in masters[component["master"]]["pins"]}
    ties = {settings["tie_high"][0], settings["tie_low"][0]}

    def first_stage(flop):
        if fnmatch.fnmatch(plain(flop), settings["synchronizer_first_stage"]):
            return True
        net = pins_of[flop].get("D")
        while net is not None:
            source = driver(net)
            if source is None or source[0] == "PIN":
                return False
            owner = source[0]
            if components[owner]["master"] in ties:
                return True
            if owner in scan_flops:
                return clock_root(pins_of[owner]["CLK"]) != clock_root(pins_of[flop]["CLK"])
            # through a buffer or inverter ahead of the first stage
            if "A" not in pins_of[owner] or len(masters[components[owner]["master"]]["pins"]) > 4:
                return False
            net = pins_of[owner]["A"]
        return False

    lengths, seen = [], set()
    for index in range(int(settings["scan_chain_count"])):
        scan_in = f"{settings['scan_in_port']}[{index}]"
        scan_out = f"{settings['scan_out_port']}[{index}]"
        if scan_in not in layout["pins"] or scan_out not in layout["pins"]:
            check.expect(False, f"port {scan_in} or {scan_out} is missing")
            continue
        end_net = layout["pins"][scan_out]["net"]
        net = layout["pins"][scan_in]["net"]
        flops, latches, crossings, clock, after_latch, ended = [], 0, 0, None, False, False
        while net is not None and not ended:
            loads = behind_buffers(net, readers, pins_of, components, masters)
            loads = [(owner, pin) for owner, pin in loads if owner not in seen]
            step = [(owner, pin) for owner, pin in loads if pin == "SCD"]
            step += [(owner, pin) for owner, pin in loads if pin == "D" and components[owner]["master"] == settings["lockup_master"]]
            if end_net in reached_nets(net, readers, pins_of, components, masters) and not step:
                ended = True
                break
            if not step:
                break
            owner, pin = step[0]
            seen.add(owner)
            if pin == "D":
                latches += 1
                after_latch = True
                net = pins_of[owner].get("Q")
                continue
            flops.append(owner)
            own_clock = clock_root(pins_of[owner]["CLK"])
            if clock is not None and own_clock != clock:
                crossings += 1
                check.expect(after_latch, f"chain {index} crosses from {clock} to {own_clock} without a lockup latch")
            clock, after_latch = own_clock, False
            net = pins_of[owner].get("Q")
        check.expect(ended, f"chain {index} does not reach {scan_out}")
        check.expect(crossings <= 1, f"chain {index} crosses between clocks {crossings} times")
        check.expect(latches == crossings, f"chain {index} has {latches} lockup latches for {crossings} crossings")
        if flops:
            last = flops[-1]
            check.expect(not first_stage(last), f"chain {index} ends on the synchronizer stage {plain(last)}")
        lengths.append(len(flops))
    check.expect(len(lengths) == settings["scan_chain_count"], f"{len(lengths)} chains traced, {int(settings['scan_chain_count'])} expected")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one flop")
    missing = scan_flops - seen
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {[plain(name) for name in sorted(missing)[:3]]}")

    # the scan enable reaches every scan flop through a buffer tree
    if settings["scan_enable_port"] not in layout["pins"]:
        check.expect(False, f"port {settings['scan_enable_port']} is missing")
        return lengths
    tree = reached_nets(layout["pins"][settings["scan_enable_port"]]["net"], readers, pins_of, components, masters)
    widest = max(len([1 for owner, pin in readers[net] if owner in components and direction(owner, pin) == "INPUT"]) for net in tree)
    enabled = {owner for net in tree for owner, pin in readers[net] if pin == "SCE"}
    check.expect(widest <= settings["scan_enable_fanout"], f"a net of the scan enable tree has {widest} loads, over {int(settings['scan_enable_fanout'])}")
    check.expect(scan_flops <= enabled, f"{len(scan_flops - enabled)} scan flops are not on the scan enable tree")
    return lengths


def check_spares(check, layout, masters, settings, table, used=()):
    components = layout["components"]
    spares = {plain(name): name for name in components if plain(name).startswith("spare_")}
    pins_of = collections.defaultdict(dict)
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pins_of[owner][pin] = net
    ties = dict([settings["tie_low"], settings["tie_high"]])

    # groups, cells and places against the table
    listed = set()
    for group, row in table.items():
        listed.update(row["cells"])
        if not any(name in spares for name in row["cells"]):
            check.expect(False, f"spare group {group} is not in the layout")
            continue
        for name, master in row["cells"].items():
            if name not in spares:
                check.expect(False, f"spare {name} of group {group} is not in the layout")
                continue
            found = components[spares[name]]["master"]
            check.expect(found == master, f"spare {name} is a {found}, the spare table lists {master}")
        first = components.get(spares.get(row["first"]), {}).get("place")
        if first is None:
            check.expect(False, f"spare group {group} has no placed {row['first']}")
            continue
        distance = math.hypot(first[0] - row["x"], first[1] - row["y"])
        check.expect(distance <= SPARE_TOLERANCE, f"spare group {group} stands at ({first[0]:.2f}, {first[1]:.2f}), {distance:.1f} um from "
                     f"({row['x']:.2f}, {row['y']:.2f}) in the spare table, over {SPARE_TOLERANCE:g} um")
    for name in sorted(set(spares) - listed, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        check.expect(False, f"spare {name} ({components[spares[name]]['master']}) is not in the spare table")

    # inputs on tie nets, outputs open, no state
    def describe(owner, pin):
        return f"PIN {pin}" if owner == "PIN" else f"{plain(owner)} {pin}"

    for name, key in sorted(spares.items()):
        master = components[key]["master"]
        if master in ties:
            continue
        pins = masters[master]["pins"]
        check.expect(not {"CLK", "GATE", "GATE_N"} & pins.keys(), f"spare {name} is a sequential cell ({master})")
        if name in used:
            continue
        for pin, direction in sorted(pins.items()):
            net = pins_of[key].get(pin)
            if direction == "OUTPUT":
                check.expect(net is None, f"output {pin} of spare {name} drives net {plain(net or '')}")
            elif direction == "INPUT" and net is None:
                check.expect(False, f"input {pin} of spare {name} is not connected")
            elif direction == "INPUT":
                drivers = [(owner, other) for owner, other in layout["nets"][net] if owner == "PIN"
                           or owner in components and masters[components[owner]["master"]]["pins"].get(other) == "OUTPUT"]
                tied = drivers and all(owner != "PIN" and ties.get(components[owner]["master"]) == other for owner, other in drivers)
                check.expect(tied, f"input {pin} of spare {name} is on {plain(net)}, driven by "
                             f"{' and '.join(describe(*driver) for driver in drivers) or 'nothing'}, not by a tie cell")


def read_used_spares(path):
    """The used spare gates as cell: {master, pins (pin: net)}, and the loads that their nets must reach as (net, cell, pin)."""
    lines = open(path).read().split("\n")
    if lines.count(USED_BEGIN) != 1 or lines.count(USED_END) != 1 or lines.index(USED_BEGIN) > lines.index(USED_END):
        raise ValueError(f"{path}: no single pair of used spares markers")
    begin, end = lines.index(USED_BEGIN) + 1, lines.index(USED_END)

    # simple tables, told apart by their headings
    rows = {kind: [] for kind in USED_TABLES.values()}
    state, kind, columns = "outside", None, 0
    for number, line in enumerate(lines[begin:end], begin + 1):
        words = line.split()
        if not words:
            continue
        rule = re.fullmatch(r"=+( +=+)*", line.strip()) is not None
        if state == "outside" and rule:
            state, columns = "heading", len(words)
        elif state == "heading" and not rule and tuple(words) in USED_TABLES and len(words) == columns:
            state, kind = "ruled", USED_TABLES[tuple(words)]
        elif state == "ruled" and rule:
            state = "body"
        elif state == "body" and rule:
            state = "outside"
        elif state == "body" and len(words) == columns:
            rows[kind].append((number, words))
        else:
            raise ValueError(f"{path}:{number}: cannot read the used spares line: {line.strip()}")
    if state != "outside":
        raise ValueError(f"{path}: a used spares table is not closed before {USED_END}")

    used = {}
    for number, (cell, master, pin, net) in rows["pins"]:
        entry = used.setdefault(cell, {"master": master, "pins": {}})
        if entry["master"] != master:
            raise ValueError(f"{path}:{number}: {cell} is listed as a {entry['master']} and as a {master}")
        if pin in entry["pins"]:
            raise ValueError(f"{path}:{number}: pin {pin} of {cell} is listed twice")
        entry["pins"][pin] = net
    if not used:
        raise ValueError(f"{path}: the used spares table has no rows")
    loads = [tuple(words) for _, words in rows["loads"]]
    for number, words in rows["loads"]:
        if loads.count(tuple(words)) > 1:
            raise ValueError(f"{path}:{number}: the load {words[1]} {words[2]} of {words[0]} is listed twice")
    return used, loads


def check_used_spares(check, layout, masters, table, used, loads):
    components = layout["components"]
    cells = {plain(name): name for name in components}
    nets = {plain(name): name for name in layout["nets"]}
    nets_of = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            nets_of[owner, pin].append(plain(net))
            pins_of[owner][pin] = net
    listed = {name for row in table.values() for name in row["cells"]}

    def direction(owner, pin):
        return masters[components[owner]["master"]]["pins"].get(pin) if owner in components else None

    # pins of the used gates on their listed nets
    outputs = {}
    for cell, entry in sorted(used.items()):
        check.expect(cell in listed, f"used spare {cell} is not in the spare table")
        key = cells.get(cell)
        if key is None:
            check.expect(False, f"used spare {cell} is not in the layout")
            continue
        master = components[key]["master"]
        if master != entry["master"]:
            check.expect(False, f"used spare {cell} is a {master}, the used spares table lists {entry['master']}")
            continue
        signals = {pin: way for pin, way in masters[master]["pins"].items() if way in ("INPUT", "OUTPUT")}
        for pin in sorted(signals.keys() - entry["pins"].keys()):
            check.expect(False, f"pin {pin} of used spare {cell} is not in the used spares table")
        for pin in sorted(entry["pins"].keys() - signals.keys()):
            check.expect(False, f"used spare {cell} ({master}) has no pin {pin}")
        for pin, net in sorted(entry["pins"].items()):
            if pin not in signals:
                continue
            found = nets_of[key, pin]
            check.expect(found == [net], f"pin {pin} of used spare {cell} is on {' and '.join(found) or 'no net'}, "
                         f"the used spares table lists {net}")
            if signals[pin] == "OUTPUT":
                outputs[net] = (cell, pin)

    # drivers and loads of the new nets
    for net, (cell, pin) in sorted(outputs.items()):
        if net not in nets:
            continue
        others = [(owner, other) for owner, other in layout["nets"][nets[net]]
                  if direction(owner, other) == "OUTPUT" and (plain(owner), other) != (cell, pin)]
        check.expect(not others, f"net {net} of used spare {cell} is also driven by "
                     f"{' and '.join(f'{plain(owner)} {other}' for owner, other in others)}")
        inputs = [(name, other) for name, entry in used.items() for other, on in entry["pins"].items()
                  if on == net and (name, other) != (cell, pin)]
        check.expect(inputs or any(load[0] == net for load in loads),
                     f"output {pin} of used spare {cell} drives {net}, which has no load in the used spares table")
    for net, cell, pin in loads:
        if net not in outputs:
            check.expect(False, f"the load {cell} {pin} is listed on {net}, which no used spare drives")
            continue
        key = cells.get(cell)
        if key is None:
            check.expect(False, f"the load {cell} of {net} is not in the layout")
            continue
        reached = reached_nets(nets[net], layout["nets"], pins_of, components, masters) if net in nets else set()
        check.expect(any((key, pin) in layout["nets"][current] for current in reached),
                     f"{net} does not reach pin {pin} of {cell}, which is on {' and '.join(nets_of[key, pin]) or 'no net'}")


def through_pins(owner, components, masters):
    """The input and output pin of a buffer, inverter or delay cell, or None for any other cell."""
    master = components[owner]["master"]
    if not master.startswith(THROUGH_FAMILIES):
        return None
    pins = masters[master]["pins"]
    inputs = [pin for pin, way in pins.items() if way == "INPUT"]
    outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
    return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None


def reached_nets(net, readers, pins_of, components, masters):
    """The net and every net behind buffers, inverters and delay cells on it, as repair leaves them."""
    found, waiting = set(), [net]
    while waiting:
        current = waiting.pop()
        if current in found:
            continue
        found.add(current)
        for owner, pin in readers.get(current, []):
            through = through_pins(owner, components, masters) if owner != "PIN" else None
            if through and pin == through[0] and through[1] in pins_of[owner]:
                waiting.append(pins_of[owner][through[1]])
    return found


def behind_buffers(net, readers, pins_of, components, masters):
    return [(owner, pin) for current in reached_nets(net, readers, pins_of, components, masters)
            for owner, pin in readers.get(current, []) if owner != "PIN"]


def main():
    parser = argparse.ArgumentParser(description="holds a placed layout to the floorplan and scan targets")
    parser.add_argument("--settings", action="append", required=True, help="settings files, each read after the one before")
    parser.add_argument("--floorplan", required=True, help="DEF after scan insertion, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", help="document whose spare table the placed spare groups must match")
    parser.add_argument("--spare-table", choices=sorted(spare_table.TABLES), default="grade", help="which spare table of the document")
    parser.add_argument("--used-spares", help="document whose used spares table the spare gates of a metal change must match")
    parser.add_argument("--chain-lengths", help="counts and lengths of the scan chains, such as 5x1171,3x1170")
    arguments = parser.parse_args()
    if arguments.used_spares and not arguments.spares:
        parser.error("--used-spares needs --spares")
    wanted = []
    for group in arguments.chain_lengths.split(",") if arguments.chain_lengths else []:
        count, _, length = group.partition("x")
        if not (count.isdigit() and length.isdigit()):
            parser.error(f"cannot read the chain lengths {arguments.chain_lengths}")
        wanted += [int(length)] * int(count)

    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    row_height = 3.78
    unknown = {component["master"] for component in list(floorplan["components"].values()) + list(placed["components"].values())} - masters.keys()
    if unknown:
        print(f"FAIL masters without a LEF: {sorted(unknown)[:5]}")
        return 1

    check = Checker()
    utilization = check_utilization(check, floorplan, masters, settings, row_height)
    check_macros(check, placed, masters, settings)
    check_strip_ends(check, placed, masters, settings, row_height)
    check_pins(check, placed, settings)
    check_layers(check, placed, settings)
    lengths = check_chains(check, placed, masters, settings)
    if wanted:
        check.expect(sorted(lengths, reverse=True) == sorted(wanted, reverse=True),
                     f"chain lengths {lengths}, not {arguments.chain_lengths}")
    used, loads = {}, []
    if arguments.spares:
        try:
            table = spare_table.read_table(arguments.spares, arguments.spare_table)
            if arguments.used_spares:
                used, loads = read_used_spares(arguments.used_spares)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        check_spares(check, placed, masters, settings, table, used)
        if arguments.used_spares:
            check_used_spares(check, placed, masters, table, used, loads)

    print(f"utilization at the floorplan {utilization:.4f}")
    print(f"scan chains {lengths}")
    if arguments.spares:
        print(f"spare groups in the table {len(table)}")
    if arguments.used_spares:
        print(f"used spare gates {len(used)}, pins {sum(len(entry['pins']) for entry in used.values())}, loads {len(loads)}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passed} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
