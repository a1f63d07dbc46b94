#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

EDGES = ("west", "east", "north", "south")
CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "pclk")
RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ARRIVAL = re.compile(r"^# (\w+) budgets count from the arrival at (\S+), (-?[\d.]+) ns early and (-?[\d.]+) ns late"
                     r" at the (\w+) corner")
SDC_SOURCE = re.compile(r"^# \S+ for the (\w+) corner of (\S+), written by flow/handoff_sdc.py$")
# the centre of a pin shape placed with each DEF orientation, from its offset to the placement point
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class Fault(Exception):
    pass


def read_layout(path):
    """Outline, core and signal pins of a DEF, in um; each pin as name: (edge, x, y, layer)."""
    dbu = die = None
    rows = []
    pins = {}
    statement = ""
    inside = False
    try:
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif line.startswith("PINS "):
                    inside = True
                elif line.startswith("END PINS"):
                    break
                elif inside:
                    statement += " " + line.strip()
                    if statement.endswith(";"):
                        read_pin(path, statement, pins)
                        statement = ""
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if dbu is None or die is None or not rows or not inside:
        raise Fault(f"{path} has no units, outline, rows or PINS section")
    if not pins:
        raise Fault(f"{path} has no signal pins")
    die = [value / dbu for value in die]
    row_pitch = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    core = [min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu, (max(row[1] for row in rows) + row_pitch) / dbu]
    placed = {}
    for name, (layer, x, y) in pins.items():
        x, y = x / dbu, y / dbu
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        placed[name] = (min(gaps, key=gaps.get), x, y, layer)
    return {"path": path, "die": die, "core": core, "pins": placed}


def read_pin(path, statement, pins):
    words = statement.split()
    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
        return
    name = words[1].replace("\\", "")
    rects = RECT.findall(statement)
    places = PLACE.findall(statement)
    if statement.count("+ PORT") > 1 or len(rects) != 1 or len(places) != 1 or places[0][2] not in ORIENT:
        raise Fault(f"{path}: cannot read pin {name}, which needs exactly one shape and one placement")
    layer, x1, y1, x2, y2 = rects[0]
    dx, dy = ORIENT[places[0][2]]((int(x1) + int(x2)) / 2, (int(y1) + int(y2)) / 2)
    pins[name] = (layer, int(places[0][0]) + dx, int(places[0][1]) + dy)


def along(edge, x, y):
    return y if edge in ("west", "east") else x


def edge_order(layout):
    """The signal pins of each edge, south to north or west to east."""
    order = {edge: [] for edge in EDGES}
    for name, (edge, x, y, layer) in layout["pins"].items():
        order[edge].append((along(edge, x, y), name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def compare_order(layout, released, label, released_label, new_pins=(), notes=None):
    faults = []
    mine, theirs = edge_order(layout), edge_order(released)
    for name in sorted(set(new_pins) - set(layout["pins"])):
        faults.append(f"pin {name} is not in release {label}, which adds it")
    for name in sorted(set(new_pins) & set(released["pins"])):
        faults.append(f"pin {name} is already in release {released_label}")
    for name in sorted(set(layout["pins"]) ^ set(released["pins"])):
        owner = label if name in layout["pins"] else released_label
        if name in new_pins and owner == label:
            notes.append(f"pin {name} is in release {label} only, as expected ({layout['pins'][name][0]} edge)")
        else:
            faults.append(f"pin {name} is in release {owner} only")
    for name in sorted(set(layout["pins"]) & set(released["pins"])):
        if layout["pins"][name][0] != released["pins"][name][0]:
            faults.append(f"pin {name} is on the {layout['pins'][name][0]} edge in release {label}"
                          f" and on the {released['pins'][name][0]} edge in release {released_label}")
    for edge in EDGES:
        common = set(mine[edge]) & set(theirs[edge])
        ours = [name for name in mine[edge] if name in common]
        others = [name for name in theirs[edge] if name in common]
        start = "south" if edge in ("west", "east") else "west"
        for place, (one, other) in enumerate(zip(ours, others), 1):
            if one != other:
                faults.append(f"{edge} edge, pin {place} from the {start} end: {one} in release {label},"
                              f" {other} in release {released_label}")
    return faults


def write_ports(path, layout, released, label, released_label):
    order = edge_order(layout)
    with open(path, "w") as table:
        table.write("\t".join(["pin", "edge", "x", "y", "layer", f"edge_{released_label}", f"x_{released_label}",
                               f"y_{released_label}", f"layer_{released_label}"]) + "\n")
        names = [name for edge in EDGES for name in order[edge]]
        names += sorted(set(released["pins"]) - set(layout["pins"]))
        for name in names:
            cells = [name]
            for source in (layout, released):
                if name in source["pins"]:
                    edge, x, y, layer = source["pins"][name]
                    cells += [edge, f"{x:.3f}", f"{y:.3f}", layer]
                else:
                    cells += ["-"] * 4
            table.write("\t".join(cells) + "\n")
    return len(names)


def moved_pins(layout, released):
    common = sorted(set(layout["pins"]) & set(released["pins"]))
    moved = [name for name in common if layout["pins"][name][1:3] != released["pins"][name][1:3]]
    return len(moved), len(common)


def read_arrivals(path):
    """Each clock's early and late arrival at its port register in a hand-off SDC, and the layout it names."""
    arrivals = {}
    layout = corner = None
    try:
        with open(path) as sdc:
            for line in sdc:
                match = SDC_SOURCE.match(line.rstrip("\n"))
                if match:
                    corner, layout = match.groups()
                match = ARRIVAL.match(line)
                if match:
                    arrivals[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    missing = [clock for clock in CLOCKS if clock not in arrivals]
    if layout is None or missing:
        raise Fault(f"{path} has no layout line or no arrival of {', '.join(missing) or 'its corner'}")
    return corner, layout, arrivals


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def short_sum(path):
    return file_sum(path)[:12]


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = lambda line: " ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
    return [rule, text(header), rule] + [text(line) for line in rows] + [rule]


def doc_tables(releases, new_pins=()):
    """The outline, pin range and arrival tables of two releases, as name: lines."""
    (old_label, old), (new_label, new) = releases
    tables = {}
    outline = []
    for item, value in (("die (um)", lambda d: f"{d['die'][2] - d['die'][0]:,.2f} x {d['die'][3] - d['die'][1]:,.2f}"),
                        ("core (um)", lambda d: f"{d['core'][0]:.2f}, {d['core'][1]:.2f} to {d['core'][2]:,.2f}, {d['core'][3]:,.2f}"),
                        ("die area (mm2)", lambda d: f"{(d['die'][2] - d['die'][0]) * (d['die'][3] - d['die'][1]) / 1e6:.3f}"),
                        ("core area (mm2)", lambda d: f"{(d['core'][2] - d['core'][0]) * (d['core'][3] - d['core'][1]) / 1e6:.3f}")):
        outline.append([item, value(old["layout"]), value(new["layout"])])
    tables["outline"] = simple_table(["item", f"release {old_label}", f"release {new_label}"], outline)

    if new_pins:
        tables["pins"] = added_pin_table(old_label, old, new_label, new, new_pins)
    else:
        tables["pins"] = same_pin_table(old_label, old, new_label, new)

    arrivals = []
    for corner in CORNERS:
        row = [corner]
        for clock in CLOCKS:
            for source in (old, new):
                early, late = source["arrivals"][corner][clock]
                row.append(f"{early:.3f} and {late:.3f}")
        arrivals.append(row)
    tables["arrivals"] = simple_table(["corner", f"clk in {old_label}", f"clk in {new_label}", f"pclk in {old_label}",
                                       f"pclk in {new_label}"], arrivals)

    layouts = " and ".join(f"``{source['name']}.def`` (sha256 {source['sum']}...)" for _, source in releases)
    views = " and ".join(f"the hand-off of ``{source['name']}`` with the parasitics of ``{source['signoff']}``"
                         for _, source in releases)
    notes = {"outline": f"Read from {layouts}.", "pins": f"Read from {layouts}.",
             "arrivals": f"Read from the functional SDCs of {views}."}
    for key in tables:
        tables[key] = [""] + tables[key] + [""] + wrap(notes[key]) + [""]
    return tables


def same_pin_table(old_label, old, new_label, new):
    """First and last pin of each edge in both releases, for releases with the same pins in the same order."""
    ranges = []
    old_order, new_order = edge_order(old["layout"]), edge_order(new["layout"])
    for edge in EDGES:
        if old_order[edge] != new_order[edge]:
            raise Fault(f"the {edge} edge has other pins or another order in release {new_label}: run the port comparison")
        row = [edge, len(new_order[edge])]
        for name in (new_order[edge][0], new_order[edge][-1]):
            row.append(name)
            for source in (old, new):
                edge_name, x, y, _ = source["layout"]["pins"][name]
                row.append(f"{along(edge_name, x, y):,.2f}")
        ranges.append(row)
    return simple_table(["edge", "pins", "first pin", f"{old_label} (um)", f"{new_label} (um)", "last pin",
                         f"{old_label} (um)", f"{new_label} (um)"], ranges)


def added_pin_table(old_label, old, new_label, new, new_pins):
    """Pin count and range of each edge in both releases, for a release that adds the pins named."""
    notes = []
    faults = compare_order(new["layout"], old["layout"], new_label, old_label, new_pins, notes)
    if faults:
        raise Fault(f"release {new_label} differs from {old_label} in more than the pins it adds: {faults[0]}")
    rows = []
    old_order, new_order = edge_order(old["layout"]), edge_order(new["layout"])
    for edge in EDGES:
        row = [edge, len(old_order[edge]), len(new_order[edge])]
        for name in (new_order[edge][0], new_order[edge][-1]):
            row.append(name)
            for source in (old, new):
                if name in source["layout"]["pins"]:
                    edge_name, x, y, _ = source["layout"]["pins"][name]
                    row.append(f"{along(edge_name, x, y):,.2f}")
                else:
                    row.append("-")
        rows.append(row)
    return simple_table(["edge", f"pins in {old_label}", f"pins in {new_label}", "first pin", f"{old_label} (um)",
                         f"{new_label} (um)", "last pin", f"{old_label} (um)", f"{new_label} (um)"], rows)


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def markers(name, label):
    return (f".. release {label} {name} table, written by flow/release_compare.py", f".. end of the release {label} {name} table")


def signed_power(signoff):
    """The workload power of a sign-off run, in mW, from its report."""
    path = os.path.join(signoff, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise Fault(f"{path} gives no power_mw figure")
    return float(figure)


def layout_power(signoff, layout):
    """The workload power of a run on this very layout, in mW, with the run and corner its power check names."""
    path = os.path.join(signoff, "report.json")
    power = signed_power(signoff)
    report = json.load(open(path))
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Fault(f"{path} has no passed power check")
    text = " ".join(item.get("text", "") for item in check.get("items", []) if item.get("name") == "total")
    match = re.search(r"on the run (\S+), mode \S+, corner (\S+)", text)
    if not match:
        raise Fault(f"{path} does not name the run of its power figure")
    signed = [digest for name, digest in report.get("inputs", {}).items()
              if name.endswith(".def") and os.path.realpath(name) == os.path.realpath(layout)]
    if signed != [file_sum(layout)]:
        raise Fault(f"{path} did not read {layout} as it stands")
    return power, match.group(1), match.group(2)


def power_rows(rows, releases):
    """The power table from rows of text, the released run and the new run, where - stands for no run."""
    (old_label, old), (new_label, new) = releases
    table, sources = [], []
    for text, old_run, new_run in rows:
        cells = [text]
        figures = []
        for run, source in ((old_run, old), (new_run, new)):
            if run == "-":
                cells.append("-")
                figures.append(None)
                continue
            power, workload, corner = layout_power(run, source["layout"]["path"])
            cells.append(f"{power:.3f}")
            figures.append(power)
            sources.append(f"``{run}`` ({workload}, {corner})")
        cells.append(f"{100 * (figures[1] - figures[0]) / figures[0]:+.1f}%" if None not in figures else "-")
        table.append(cells)
    lines = simple_table(["power (mW)", f"release {old_label}", f"release {new_label}", "change"], table)
    runs = f"{', '.join(sources[:-1])} and {sources[-1]}" if len(sources) > 1 else sources[0]
    return [""] + lines + [""] + wrap(f"Read from the power checks of {runs}.") + [""]


def release_source(layout, sdc_base, signoff):
    """A release's layout and hand-off SDC figures, held to each other."""
    source = {"layout": read_layout(layout), "signoff": signoff, "arrivals": {}}
    source["name"] = "build/" + os.path.relpath(os.path.splitext(os.path.realpath(layout))[0], os.path.realpath("build"))
    source["sum"] = short_sum(layout)
    for corner in CORNERS:
        path = f"{sdc_base}_func_{corner}.sdc"
        sdc_corner, sdc_layout, arrivals = read_arrivals(path)
        if sdc_corner != corner or os.path.realpath(sdc_layout + ".def") != os.path.realpath(layout):
            raise Fault(f"{path} is for the {sdc_corner} corner of {sdc_layout}, not for the {corner} corner of {layout}")
        source["arrivals"][corner] = arrivals
    return source


def ports(args):
    layout, released = read_layout(args.def_path), read_layout(args.released)
    count = write_ports(args.out, layout, released, args.label, args.released_label)
    print(f"wrote {args.out}: {count} signal pins of {args.def_path} and {args.released}")
    notes = []
    faults = compare_order(layout, released, args.label, args.released_label, args.new_pin, notes)
    if args.new_outline:
        moved, common = moved_pins(layout, released)
        notes.append(f"{moved} of the {common} pins of both releases have new positions on the new outline")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{args.def_path}: {len(faults)} faults against {args.released}")
        return 1
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in edge_order(layout).items())
    added = f", with {', '.join(args.new_pin)} added" if args.new_pin else ""
    print(f"PASS every edge of {args.def_path} has the pins of {args.released} in the same order{added} ({counts})")
    return 0


def doc(args):
    releases = [(args.released_label, release_source(args.released, args.released_views, args.released_signoff)),
                (args.label, release_source(args.def_path, args.views, args.signoff))]
    tables = doc_tables(releases, args.new_pin)
    if args.power_row:
        tables["power"] = power_rows(args.power_row, releases)
    elif args.power:
        old_power, new_power = signed_power(args.released_signoff), signed_power(args.signoff)
        rows = [["workload at 135 MHz, typical corner", f"{old_power:.3f}", f"{new_power:.3f}",
                 f"{100 * (new_power - old_power) / old_power:+.1f}%"]]
        tables["power"] = [""] + simple_table(["power (mW)", f"release {args.released_label}", f"release {args.label}", "change"], rows) + [""] \
            + wrap(f"Read from the reports of ``{args.released_signoff}`` and ``{args.signoff}``.") + [""]
    try:
        lines = open(args.spec).read().split("\n")
    except OSError as error:
        raise Fault(f"cannot read {args.spec}: {error.strerror}")
    stale = []
    for name, table in tables.items():
        begin, end = markers(name, args.label)
        if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
            raise Fault(f"{args.spec} has no single pair of markers for the release {args.label} {name} table")
        first, last = lines.index(begin) + 1, lines.index(end)
        if lines[first:last] != table:
            stale.append(name)
            lines[first:last] = table
    if args.check:
        for name in stale:
            print(f"FAIL the release {args.label} {name} table of {args.spec} differs from the hand-offs; its doc target writes it again")
        if stale:
            return 1
        print(f"PASS the release {args.label} tables of {args.spec} hold the figures of the hand-offs")
        return 0
    with open(args.spec, "w") as out:
        out.write("\n".join(lines))
    print(f"wrote the release {args.label} tables of {args.spec}: {', '.join(tables)}")
    return 0


def arrivals(args):
    """Each clock's arrivals at its port register, held to those of the released hand-off at every corner."""
    faults = []
    for corner in CORNERS:
        _, _, new = read_arrivals(f"{args.views}_func_{corner}.sdc")
        _, _, old = read_arrivals(f"{args.released_views}_func_{corner}.sdc")
        for clock in CLOCKS:
            for side, new_value, old_value in zip(("early", "late"), new[clock], old[clock]):
                shift = new_value - old_value
                verdict = "FAIL" if abs(shift) > args.tolerance else "ok"
                print(f"{verdict:4} {corner:4} {clock:4} {side:5} release {args.label} {new_value:.4f} ns, "
                      f"release {args.released_label} {old_value:.4f} ns, {shift:+.4f} ns")
                if abs(shift) > args.tolerance:
                    faults.append(f"{corner} {clock} {side}")
    if faults:
        print(f"FAIL {len(faults)} arrivals of release {args.label} are more than {args.tolerance} ns from release "
              f"{args.released_label}'s: {', '.join(faults)}")
        return 1
    print(f"PASS every arrival of release {args.label} is within {args.tolerance} ns of release {args.released_label}'s")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("ports", "doc"):
        sub = commands.add_parser(command)
        sub.add_argument("--def", dest="def_path", required=True)
        sub.add_argument("--released", required=True, help="DEF of the release compared with")
        sub.add_argument("--label", default="1.4")
        sub.add_argument("--released-label", default="1.3")
        sub.add_argument("--new-pin", action="append", default=[], help="a pin that only the new release has, such as a widened bus's new bit")
    commands.choices["ports"].add_argument("--out", required=True)
    commands.choices["ports"].add_argument("--new-outline", action="store_true", help="note how many pins moved")
    doc_parser = commands.choices["doc"]
    doc_parser.add_argument("--views", required=True, help="hand-off base name of --def, such as build/handoff_compact/neenah_idwt")
    doc_parser.add_argument("--released-views", required=True)
    doc_parser.add_argument("--signoff", required=True)
    doc_parser.add_argument("--released-signoff", required=True)
    doc_parser.add_argument("--spec", required=True)
    doc_parser.add_argument("--check", action="store_true")
    doc_parser.add_argument("--power", action="store_true", help="add the workload power of both sign-off runs")
    doc_parser.add_argument("--power-row", nargs=3, action="append", metavar=("TEXT", "RELEASED_RUN", "RUN"),
                            help="a row of the power table from two runs on the layouts compared, - for none")
    arrival_parser = commands.add_parser("arrivals")
    arrival_parser.add_argument("--views", required=True)
    arrival_parser.add_argument("--released-views", required=True)
    arrival_parser.add_argument("--label", default="1.5")
    arrival_parser.add_argument("--released-label", default="1.4")
    arrival_parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()
    try:
        return {"ports": ports, "doc": doc, "arrivals": arrivals}[args.command](args)
    except Fault as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
