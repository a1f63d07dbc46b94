#!/usr/bin/env python3
import bisect
import re
import sys
from collections import Counter, defaultdict

from congestion_map import (Design, Parser, Refusal, blocked_per_track, channels, layer_blockages, macro_columns, macro_layers,
                            place_point, read_guides, read_lefs, read_settings, refuse, signal_layers, track_positions)

COLUMN_NAMES = ("line memory", "strip")
REPEATER = re.compile(r"_(buf|inv|dlygate)")


def owner_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:min(2, len(parts) - 1)]))


def port_owner(name):
    return "port " + re.split(r"[_\[]", name)[0]


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.memory = {}
        for net, pins in design.nets.items():
            if design.net_use[net] in ("POWER", "GROUND"):
                continue
            for instance, pin in pins:
                if self.direction(instance, pin, net) == "OUTPUT":
                    self.drivers.setdefault(net, (instance, pin))
                    if instance != "PIN":
                        self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
                    if instance != "PIN":
                        self.inputs[instance].append(net)

    def direction(self, instance, pin, net):
        if instance == "PIN":
            if pin not in self.design.ports:
                refuse(f"{self.design.path}: net {net} names the port {pin}, which PINS does not hold")
            return "OUTPUT" if self.design.ports[pin][0] == "INPUT" else "INPUT"
        if instance not in self.design.components:
            refuse(f"{self.design.path}: net {net} names the component {instance}, which COMPONENTS does not hold")
        master = self.lef.macros[self.design.components[instance][0]]
        if pin not in master["pins"]:
            refuse(f"{self.design.path}: net {net} names the pin {pin} of {instance}, which its master {master['name']} lacks")
        return "OUTPUT" if master["pins"][pin]["direction"].startswith("OUTPUT") else "INPUT"

    def position(self, instance, pin):
        if instance == "PIN":
            return self.design.ports[pin][1]
        master_name, place = self.design.components[instance]
        if place is None:
            return None
        units = self.design.units
        master = self.lef.macros[master_name]
        shapes = master["pins"][pin]["shapes"]
        width, height = master["size"]
        if shapes:
            x = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2 + master["origin"][0]
            y = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2 + master["origin"][1]
        else:
            x, y = width / 2, height / 2
        dx, dy = place_point(x * units, y * units, width * units, height * units, place[2])
        return place[0] + dx, place[1] + dy

    def owner(self, start, backward):
        key = (start, backward)
        if key in self.memory:
            return self.memory[key]
        frontier = [start]
        seen = {start}
        result = "(unresolved)"
        for _ in range(8):
            found = Counter()
            for node in frontier:
                name = port_owner(node[1]) if node[0] == "PIN" else owner_of(node[0])
                if name:
                    found[name] += 1
            if found:
                result = found.most_common(1)[0][0]
                break
            following = []
            for node in frontier:
                if node[0] == "PIN":
                    continue
                for net in (self.inputs if backward else self.outputs)[node[0]]:
                    if backward:
                        others = [self.drivers[net]] if net in self.drivers else []
                    else:
                        others = self.sinks[net]
                    for other in others:
                        other = other if other[0] == "PIN" else (other[0], "")
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
            frontier = following[:400]
            if not frontier:
                break
        self.memory[key] = result
        return result

    def label(self, net, loads):
        driver = self.drivers.get(net)
        source = self.owner(driver if driver[0] == "PIN" else (driver[0], ""), True) if driver else "(no driver)"
        targets = sorted({self.owner(sink if sink[0] == "PIN" else (sink[0], ""), False) for sink in loads if sink != driver})
        if len(targets) > 1 and source in targets:
            targets.remove(source)
        if len(targets) > 3:
            targets = targets[:2] + [f"{len(targets) - 2} more"]
        return f"{source} -> {', '.join(targets) or '(no load)'}"


def free_tracks(positions, blocked, low, high, span):
    total = free = 0
    for index in range(bisect.bisect_left(positions, low), bisect.bisect_right(positions, high)):
        total += 1
        if not any(start < span[1] and end > span[0] for start, end in blocked.get(index, [])):
            free += 1
    return total, free


def main():
    parser = Parser(description="nets across each macro column and the tracks that carry them")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = read_lefs(args.lef)
    settings = read_settings(args.settings) if args.settings else {"route_adjustments": {}}
    layers = signal_layers(lef, settings) if "signal_layers" in settings else lef.order
    adjustments = settings["route_adjustments"]
    design = Design()
    design.read(args.def_path, lef)
    macros = design.macro_boxes(lef)
    if not macros:
        refuse(f"{args.def_path} places no macro")
    columns = macro_columns(macros)
    if len(columns) != 2:
        refuse(f"{args.def_path} has {len(macros)} macros in {len(columns)} columns, and the budget is made for two")
    guides, gcell = read_guides(args.guides, lef, layers, design)
    netlist = Netlist(design, lef)
    units = design.units
    die = design.die
    blocked_layers = macro_layers(lef, macros)
    horizontal = [layer for layer in layers if lef.layers[layer]["direction"] == "HORIZONTAL"]
    tracks = {}
    for layer in horizontal:
        positions = track_positions(design, lef, layer)[0]
        tracks[layer] = (positions, blocked_per_track(positions, layer_blockages(design, lef, layer, macros, blocked_layers)))

    # connections through buffers and inverters
    repeaters = {name for name, (master, _) in design.components.items() if REPEATER.search(master)
                 and sorted(pin["direction"] for pin in lef.macros[master]["pins"].values() if pin["use"] == "SIGNAL") == ["INPUT", "OUTPUT"]}
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for instance in repeaters:
        for net in netlist.outputs[instance]:
            for source in netlist.inputs[instance]:
                parent[root(net)] = root(source)

    def ends(net):
        for instance, pin in design.nets[net]:
            if instance not in repeaters:
                yield instance, pin

    extent = {}
    members = defaultdict(list)
    for net, pins in design.nets.items():
        if design.net_use[net] in ("POWER", "GROUND"):
            continue
        members[root(net)].append(net)
        for instance, pin in ends(net):
            point = netlist.position(instance, pin)
            if point is None:
                refuse(f"{args.def_path}: net {net} connects {instance}, which is not placed")
            for key in (("net", net), ("connection", root(net))):
                low, high = extent.get(key, (point[0], point[0]))
                extent[key] = (min(low, point[0]), max(high, point[0]))
        for instance, pin in pins:
            if instance in repeaters:
                point = netlist.position(instance, pin)
                low, high = extent.get(("net", net), (point[0], point[0]))
                extent[("net", net)] = (min(low, point[0]), max(high, point[0]))

    def um(value):
        return f"{value / units:.2f}"

    out = [f"nets across the macro columns of {args.def_path}, guides {args.guides}", ""]
    out.append(f"{'column':<14}{'x (um)':<22}{'y (um)':<22}macros")
    for name, column in zip(COLUMN_NAMES, columns):
        x0, y0, x1, y1 = column["box"]
        out.append(f"{name:<14}{um(x0) + ' - ' + um(x1):<22}{um(y0) + ' - ' + um(y1):<22}{len(column['macros'])}")
    out.append("")
    out.append("A net crosses a column when it has pins both west of the column's west edge and east of its east edge.")
    out.append("A component pin sits at the centre of its LEF shapes, placed with the component's origin and orientation,")
    out.append("and a port at the centre of its shape. A connection is a net together with the nets behind the buffers,")
    out.append("inverters and delay cells that it drives, and it crosses when its other pins do, so that a net split by")
    out.append("a buffer inside the column still counts.")
    out.append("The guides take a wire across a column where a guide, from the centre of its first gcell to the centre of")
    out.append("its last, passes the column's centre line. The wire goes to the macro, channel or rows that the guide")
    out.append("overlaps most among those open to its layer, and the wires column counts those of every net.")
    out.append("A track counts in the budget when no macro, special wire or via pad blocks it anywhere across the")
    out.append(f"column, and the adjusted figure takes off the router's adjustment ({', '.join(f'{k} {v:g}' for k, v in adjustments.items()) or 'none given'}).")
    out.append("The use is the wires over the adjusted tracks.")

    summary = []
    groups = defaultdict(Counter)
    for name, column in zip(COLUMN_NAMES, columns):
        x0, y0, x1, y1 = column["box"]
        middle = (x0 + x1) / 2
        crossing = sorted(net for (kind, net), (west, east) in extent.items() if kind == "net" and west < x0 and east > x1)
        connections = sorted(net for (kind, net), (west, east) in extent.items() if kind == "connection" and west < x0 and east > x1)

        # paths across the column, south to north
        paths = [("rows south", die[1], y0, False)]
        gaps = {(gap[1], gap[3]) for gap in channels(column)}
        for index, macro in enumerate(column["macros"]):
            paths.append((f"over {macro['name']}", macro["box"][1], macro["box"][3], True))
            if index + 1 < len(column["macros"]) and (macro["box"][3], column["macros"][index + 1]["box"][1]) in gaps:
                paths.append(("channel", macro["box"][3], column["macros"][index + 1]["box"][1], False))
        paths.append(("rows north", y1, die[3], False))

        def path_of(layer, low, high):
            overlaps = [max(0, min(high, top) - max(low, bottom)) if not over or layer not in blocked_layers else 0
                        for _, bottom, top, over in paths]
            if not any(overlaps):
                overlaps = [max(0, min(high, top) - max(low, bottom)) for _, bottom, top, _ in paths]
            return overlaps.index(max(overlaps))

        taken = defaultdict(set)
        wires = [0] * len(paths)
        for net, boxes in guides.items():
            for layer, bx0, by0, bx1, by1 in boxes:
                if bx0 + gcell / 2 < middle < bx1 - gcell / 2:
                    index = path_of(layer, by0, by1)
                    wires[index] += 1
                    taken[net].add(index)
        direct = [sum(index in taken[net] for net in crossing) for index in range(len(paths))]
        joined = [sum(any(index in taken[net] for net in members[group]) for group in connections) for index in range(len(paths))]
        missing = [group for group in connections if not any(taken[net] for net in members[group])]
        for group in connections:
            groups[netlist.label(group, [sink for net in members[group] for sink in ends(net)])][name] += 1

        out.append("")
        out.append(f"{name} column, {len(crossing)} crossing nets and {len(connections)} crossing connections")
        out.append(f"  {'path':<50}{'y (um)':<20}{'nets':>6}{'conn':>6}{'wires':>7}" + "".join(f"{layer:>8}" for layer in horizontal)
                   + f"{'tracks':>8}{'adjusted':>10}{'use':>7}")
        totals = [0, 0.0]
        for (label, low, high, over), count_direct, count_joined, count_wires in zip(paths, direct, joined, wires):
            free = []
            for layer in horizontal:
                positions, blocked = tracks[layer]
                inner_low, inner_high = (low, high) if over else (low + 1, high - 1)
                free.append(free_tracks(positions, blocked, inner_low, inner_high, (x0, x1))[1])
            adjusted = sum(value * (1 - adjustments.get(layer, 0.0)) for layer, value in zip(horizontal, free))
            totals[0] += sum(free)
            totals[1] += adjusted
            use = f"{100 * count_wires / adjusted:6.1f}%" if adjusted else "     -"
            out.append(f"  {label:<50}{um(low) + ' - ' + um(high):<20}{count_direct:6d}{count_joined:6d}{count_wires:7d}"
                       + "".join(f"{value:8d}" for value in free) + f"{sum(free):8d}{adjusted:10.0f}{use:>7}")
        out.append(f"  {'all paths':<50}{'':<20}{sum(direct):6d}{sum(joined):6d}{sum(wires):7d}" + " " * (8 * len(horizontal))
                   + f"{totals[0]:8d}{totals[1]:10.0f}{100 * sum(wires) / totals[1]:6.1f}%")
        out.append(f"  {sum(1 for group in connections if len({i for net in members[group] for i in taken[net]}) > 1)} connections cross"
                   f" on more than one path, and {len(missing)} have no guide across the centre line"
                   + (f" (first {', '.join(missing[:3])})." if missing else "."))

        # over the macros
        for layer in (layer for layer in horizontal if layer not in blocked_layers):
            positions, blocked = tracks[layer]
            out.append("")
            out.append(f"  {layer + ' over the macros':<50}{'tracks':>8}{'strapped':>10}{'free':>7}{'adjusted':>10}")
            for macro in column["macros"]:
                total, free = free_tracks(positions, blocked, macro["box"][1], macro["box"][3], (x0, x1))
                adjusted = free * (1 - adjustments.get(layer, 0.0))
                out.append(f"  {macro['name']:<50}{total:8d}{total - free:10d}{free:7d}{adjusted:10.0f}")

        kinds = defaultdict(set)
        for index, (label, *_) in enumerate(paths):
            kind = "over the macros" if label.startswith("over") else "channels" if label == "channel" else label
            kinds[kind] |= {group for group in connections if any(index in taken[net] for net in members[group])}
        summary.append(f"{name} column: {len(crossing)} nets and {len(connections)} connections cross, the connections "
                       + ", ".join(f"{kind} {len(kind_nets)}" for kind, kind_nets in kinds.items()))

    out.append("")
    out.append("crossing connections by the hierarchy of their driver and loads")
    out.append(f"  {'driver -> loads':<72}" + "".join(f"{name:>13}" for name in COLUMN_NAMES))
    ranked = sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    for label, counts in ranked[:30]:
        out.append(f"  {label:<72}" + "".join(f"{counts[name]:13d}" for name in COLUMN_NAMES))
    if len(ranked) > 30:
        rest = Counter()
        for _, counts in ranked[30:]:
            rest.update(counts)
        out.append(f"  {f'{len(ranked) - 30} other groups':<72}" + "".join(f"{rest[name]:13d}" for name in COLUMN_NAMES))

    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for line in summary:
        print(line)
    print(f"wrote {args.report}")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"FAIL {refusal}")
        sys.exit(1)
