import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"units": None, "die": None, "components": None, "pins": {}, "shapes": {}, "supplies": {}, "nets": set()}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif words[0] == "COMPONENTS":
                    layout["components"] = int(words[1])
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                continue
            name = plain(fields[1])
            if section == "PINS":
                use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else ""
                if use == "SIGNAL":
                    layout["pins"][name] = direction.lower()
                    layout["shapes"][name] = pin_shape(fields, layout["units"])
                elif use in ("POWER", "GROUND"):
                    layout["supplies"][name] = {fields[index + 1] for index, word in enumerate(fields) if word == "LAYER"}
            else:
                # a net of fewer than two connections has no wire to extract
                if statement_connections(fields) >= 2:
                    layout["nets"].add(name)
    if None in (layout["units"], layout["die"], layout["components"]):
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return layout


# layer and rectangle in microns of a pin with one shape, placed north
def pin_shape(fields, units):
    places = [index for index, word in enumerate(fields) if word in ("PLACED", "FIXED")]
    if fields.count("LAYER") != 1 or len(places) != 1 or fields[places[0] + 5] != "N":
        return None
    at = fields.index("LAYER")
    left, bottom, right, top = (int(fields[at + offset]) for offset in (3, 4, 7, 8))
    x, y = int(fields[places[0] + 2]), int(fields[places[0] + 3])
    return fields[at + 1], tuple(round(value / units, 4) for value in (x + left, y + bottom, x + right, y + top))


def statement_connections(fields):
    count = 0
    for index, word in enumerate(fields):
        if word == "(" and index + 3 < len(fields) and fields[index + 3] == ")":
            count += 1
        if word == "+":
            break
    return count


def check_lef(path, top, layout, blocked, forbidden, faults):
    units, die, pins = layout["units"], layout["die"], layout["pins"]
    size = None
    lef_pins = {}
    lef_shapes = {}
    supplies = {}
    obstructions = set()
    macro = None
    pin = None
    use = None
    in_obstruction = False
    layer = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = plain(words[1])
                use = "SIGNAL"
                lef_pins[pin] = ""
                lef_shapes[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if layer in forbidden:
                    faults.append(f"LEF {'pin ' + pin if pin else 'obstruction'} on {layer}, which belongs to the chip")
                if in_obstruction:
                    obstructions.add(layer)
            elif pin and words[0] == "DIRECTION":
                lef_pins[pin] = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
                if use in ("POWER", "GROUND"):
                    supplies[pin] = set()
                    del lef_pins[pin], lef_shapes[pin]
            elif pin and words[0] == "RECT":
                if use in ("POWER", "GROUND"):
                    supplies[pin].add(layer)
                else:
                    lef_shapes[pin].append((layer, tuple(round(float(word), 4) for word in words[1:5])))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
    if macro is None or size is None:
        faults.append(f"LEF {path} has no macro {top} with a size")
        return
    expected = (die[0] / units, die[1] / units)
    if any(abs(a - b) > 0.5 / units for a, b in zip(size, expected)):
        faults.append(f"LEF size {size[0]} by {size[1]} differs from the DEF's {expected[0]} by {expected[1]}")
    for name in sorted(set(pins) - set(lef_pins)):
        faults.append(f"LEF lacks pin {name}")
    for name in sorted(set(lef_pins) - set(pins)):
        faults.append(f"LEF has pin {name}, which the DEF lacks")
    for name in sorted(set(pins) & set(lef_pins)):
        if lef_pins[name] != pins[name]:
            faults.append(f"LEF pin {name} is {lef_pins[name]}, the DEF's is {pins[name]}")
        shape = layout["shapes"][name]
        if shape is None:
            faults.append(f"DEF pin {name} has no single north-placed shape to compare")
        elif lef_shapes[name] != [shape]:
            faults.append(f"LEF pin {name} is {lef_shapes[name]}, the DEF's is {shape[0]} {shape[1]}")
    for name, layers in sorted(layout["supplies"].items()):
        if name not in supplies:
            faults.append(f"LEF lacks supply pin {name}")
        elif supplies[name] != layers:
            faults.append(f"LEF supply pin {name} is on {sorted(supplies[name])}, the DEF's on {sorted(layers)}")
    for layer in blocked:
        if layer not in obstructions:
            faults.append(f"LEF has no obstruction on {layer}")
    print(f"LEF {path}: {len(lef_pins)} signal pins, supplies {' '.join(sorted(supplies))}, {size[0]} by {size[1]} um,"
          f" obstructions on {' '.join(sorted(obstructions))}")


def check_gds(path, top, layout, layer_map, forbidden, faults):
    import klayout.db

    numbers = set()
    with open(layer_map) as map_file:
        for line in map_file:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[0] in forbidden:
                numbers.add(int(words[2]))
    if not numbers:
        faults.append(f"{layer_map} names none of {' '.join(forbidden)}")
    gds = klayout.db.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [top]:
        faults.append(f"GDS {path} has top cells {tops}, not {top}")
        return
    cell = gds.cell(top)
    box = cell.bbox()
    size = (round(box.width() * gds.dbu, 4), round(box.height() * gds.dbu, 4))
    expected = tuple(round(value / layout["units"], 4) for value in layout["die"])
    if size != expected:
        faults.append(f"GDS outline {size[0]} by {size[1]} differs from the DEF's {expected[0]} by {expected[1]}")
    # vias are cells of their own in the merged layout
    placed = sum(1 for instance in cell.each_inst() if not instance.cell.name.startswith("VIA_"))
    if placed != layout["components"]:
        faults.append(f"GDS places {placed} cells, the DEF {layout['components']}")
    drawn = [index for index in gds.layer_indexes()
             if gds.get_info(index).layer in numbers and not cell.begin_shapes_rec(index).at_end()]
    if drawn:
        faults.append(f"GDS has shapes on {' '.join(forbidden)}, which belong to the chip")
    print(f"GDS {path}: {top}, {size[0]} by {size[1]} um, {placed} cells")


def check_netlist(path, top, layout, supplies, faults):
    ports = {}
    inside = False
    with open(path) as netlist_file:
        for line in netlist_file:
            words = line.replace(";", " ").split()
            if words[:2] == ["module", top]:
                inside = True
            elif inside and words and words[0] in ("input", "output", "inout"):
                bus = re.fullmatch(r"\[(\d+):(\d+)\]", words[1])
                if bus:
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    for bit in range(low, high + 1):
                        ports[f"{plain(words[2])}[{bit}]"] = words[0]
                else:
                    ports[plain(words[1])] = words[0]
            elif inside and words and words[0] in ("wire", "endmodule"):
                break
    expected = dict(layout["pins"])
    if supplies:
        expected.update((name, "inout") for name in layout["supplies"])
    for name in sorted(set(expected) - set(ports)):
        faults.append(f"netlist {path} lacks port {name}")
    for name in sorted(set(ports) - set(expected)):
        faults.append(f"netlist {path} has port {name}, which the DEF lacks")
    for name in sorted(set(expected) & set(ports)):
        if ports[name] != expected[name]:
            faults.append(f"netlist {path} port {name} is {ports[name]}, the DEF's is {expected[name]}")
    print(f"netlist {path}: {len(ports)} ports")


EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")


def check_sdc(path, faults):
    comment = False
    exceptions = 0
    with open(path) as sdc_file:
        for number, line in enumerate(sdc_file, 1):
            text = line.strip()
            if text.startswith("#"):
                comment = True
                continue
            if re.search(r"^source\b|mean_arrival|-reference_pin|\$", text):
                faults.append(f"SDC {path} line {number} is not self-contained: {text}")
            if text.split()[:1] and text.split()[0] in EXCEPTIONS:
                exceptions += 1
                if not comment:
                    faults.append(f"SDC {path} line {number} has no written reason: {text}")
            comment = False
    print(f"SDC {path}: {exceptions} exceptions")


LIBERTY_PORTS = """
if {[catch {read_liberty {%s}} message]} { puts "unreadable: $message"; exit 1 }
set cells [get_lib_cells -quiet */%s]
if {[llength $cells] != 1} { puts "cells: [llength $cells]"; exit 1 }
foreach port [get_lib_pins -of_objects $cells] {
  if {![$port is_bus]} { puts "port [get_name $port] [get_property $port direction]" }
}
"""


def check_liberty(path, top, sta, pins, faults):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIBERTY_PORTS % (os.path.abspath(path), top))
    try:
        run = subprocess.run(shlex.split(sta) + [script.name], capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(script.name)
    ports = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "port":
            ports[plain(words[1])] = words[2]
    if run.returncode != 0 or not ports:
        faults.append(f"Liberty {path} could not be read: {run.stdout.strip()[-300:]} {run.stderr.strip()[-300:]}")
        return
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"Liberty {path} lacks port {name}")
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"Liberty {path} has port {name}, which the DEF lacks")
    for name in sorted(set(pins) & set(ports)):
        if ports[name] != pins[name]:
            faults.append(f"Liberty {path} port {name} is {ports[name]}, the DEF's is {pins[name]}")
    print(f"Liberty {path}: {len(ports)} ports")


def check_spef(path, nets, faults):
    names = {}
    spef_nets = set()
    with open(path) as spef_file:
        in_map = False
        for line in spef_file:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                elif words:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                spef_nets.add(names.get(name, plain(name)))
    missing = sorted(nets - spef_nets)
    for name in missing[:20]:
        faults.append(f"SPEF {path} lacks net {name}")
    if len(missing) > 20:
        faults.append(f"SPEF {path} lacks {len(missing) - 20} more nets")
    print(f"SPEF {path}: {len(spef_nets)} nets, {len(nets)} routed nets in the DEF")


def check_chains(path, netlist, count, faults):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            found = re.match(r"chain (\d+) length (\d+) crossings \d+ first (\S+) last (\S+)", line)
            if found:
                chains[int(found.group(1))] = (int(found.group(2)), plain(found.group(3)), plain(found.group(4)))
    with open(netlist) as netlist_file:
        text = netlist_file.read()
    for index in range(count):
        if index not in chains:
            faults.append(f"{path} lacks chain {index}")
            continue
        for end in chains[index][1:]:
            if end not in text:
                faults.append(f"{path}: chain {index} ends on {end}, which the netlist lacks")
    lengths = [length for length, _, _ in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"{path}: chain lengths {min(lengths)} to {max(lengths)} differ by more than one")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--blocked", required=True, help="layers the LEF must obstruct")
    parser.add_argument("--forbidden", required=True, help="layers that belong to the chip")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--sta", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path)
    if not layout["pins"] or not layout["nets"] or not layout["supplies"]:
        sys.exit(f"{args.def_path}: no signal pins, supply pins or nets found")
    forbidden = args.forbidden.split()
    faults = []
    check_lef(args.lef, args.top, layout, args.blocked.split(), forbidden, faults)
    check_gds(args.gds, args.top, layout, args.layer_map, forbidden, faults)
    check_netlist(args.netlist, args.top, layout, False, faults)
    check_netlist(args.supply_netlist, args.top, layout, True, faults)
    for path in args.lib:
        check_liberty(path, args.top, args.sta, layout["pins"], faults)
    for path in args.spef:
        check_spef(path, layout["nets"], faults)
    for path in args.sdc:
        check_sdc(path, faults)
    check_chains(args.chains, args.netlist, args.chain_count, faults)
    for fault in faults:
        print(fault)
    if faults or not args.lib or not args.spef or not args.sdc:
        sys.exit(f"hand-off views: {len(faults)} faults")
    print(f"hand-off views match {args.def_path}: {len(layout['pins'])} pins, {len(layout['nets'])} nets")


if __name__ == "__main__":
    main()
