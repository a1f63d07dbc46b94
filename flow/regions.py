#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

from congestion_map import Design, Parser, Refusal, macro_columns, place_point, plain, read_lefs, read_text, refuse, section

UNIT = re.compile(r"^(u_[a-z0-9_]+)")


def read_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read_text(path, "LEF"), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_rows(text, path, sites, units):
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site = match.group(1)
        if site not in sites:
            refuse(f"{path}: a row of site {site}, which no LEF defines")
        width, height = (round(value * units) for value in sites[site])
        x, y, across, up = (int(match.group(index)) for index in range(2, 6))
        step_x, step_y = int(match.group(6) or 0), int(match.group(7) or 0)
        rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    if not rows:
        refuse(f"{path} has no rows")
    return rows


def hard_blockages(text, path):
    boxes = []
    for words in section(text, "BLOCKAGES", path, required=False)[1]:
        if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
            continue
        numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
        if len(numbers) != 4 or "RECT" not in words:
            refuse(f"{path}: cannot read the placement blockage '{' '.join(words)}'")
        boxes.append(tuple(numbers))
    return boxes


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def main():
    parser = Parser(description="rows, placed cells and density of the regions around the two macro columns")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--line-memory", default="linemem", help="a word of every line-memory macro's name")
    parser.add_argument("--strip", default="strip", help="a word of every strip macro's name")
    parser.add_argument("--leave-out", default=r"_(fill|decap)", help="masters that are not counted as cells")
    parser.add_argument("--lead-share", type=float, default=0.05, help="smallest share of a region that names a unit")
    parser.add_argument("--report")
    args = parser.parse_args()

    lef = read_lefs(args.lef)
    sites = read_sites(args.lef)
    text = read_text(args.def_path, "DEF")
    design = Design()
    design.path = args.def_path
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        refuse(f"{args.def_path} gives no distance units")
    design.units = units = int(match.group(1))
    design.read_components(text, lef)
    rows = read_rows(text, args.def_path, sites, units)
    blocked = hard_blockages(text, args.def_path)

    # the two macro columns, line memory west of strip
    macros = design.macro_boxes(lef)
    if not macros:
        refuse(f"{args.def_path} places no macros, so there are no columns to take the regions from")
    columns = macro_columns(macros)
    if len(columns) != 2:
        refuse(f"{args.def_path} has {len(macros)} macros in {len(columns)} columns, and the regions need two")
    line_memory, strip = columns
    for column, word in ((line_memory, args.line_memory), (strip, args.strip)):
        strangers = [macro["name"] for macro in column["macros"] if word not in macro["name"]]
        if strangers:
            refuse(f"{args.def_path}: the column at x = {column['box'][0] / units:.2f} um holds {strangers[0]}, "
                   f"whose name lacks '{word}'")
        if len({(macro["box"][0], macro["box"][2]) for macro in column["macros"]}) != 1:
            refuse(f"{args.def_path}: the macros of the column at x = {column['box'][0] / units:.2f} um are not aligned")
    if line_memory["box"][2] >= strip["box"][0]:
        refuse(f"{args.def_path}: the line-memory column does not lie west of the strip column")

    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    west, south, east, north = line_memory["box"]
    strip_west, strip_south, strip_east, strip_north = strip["box"]
    regions = [
        ("west band", (core[0], core[1], west, core[3])),
        ("south of line memory", (west, core[1], east, south)),
        ("north of line memory", (west, north, east, core[3])),
        ("line-memory channels", (west, south, east, north)),
        ("between the columns", (east, core[1], strip_west, core[3])),
        ("south of strip", (strip_west, core[1], strip_east, strip_south)),
        ("north of strip", (strip_west, strip_north, strip_east, core[3])),
        ("strip channels", (strip_west, strip_south, strip_east, strip_north)),
        ("east band", (strip_east, core[1], core[2], core[3])),
    ]
    names = [name for name, _ in regions] + ["under placement blockages"]

    # rows, with what lies under a hard blockage taken apart
    row_area = defaultdict(int)
    for row in rows:
        for name, box in regions:
            row_area[name] += overlap(row, box) - sum(overlap(row, clip(box, b)) for b in blocked)
        row_area["under placement blockages"] += sum(overlap(row, b) for b in blocked)
    total_rows = sum(overlap(row, core) for row in rows)
    if abs(sum(row_area.values()) - total_rows) > len(rows):
        refuse(f"{args.def_path}: the regions hold {sum(row_area.values())} and the rows {total_rows} square units; "
               "rows overlap or a blockage crosses another")

    # placed cells by their centres
    cell_area = defaultdict(float)
    unit_area = defaultdict(lambda: defaultdict(float))
    leave_out = re.compile(args.leave_out)
    count = 0
    for name, (master, place) in design.components.items():
        record = lef.macros[master]
        if record["class"] == "BLOCK" or leave_out.search(master):
            continue
        if place is None:
            refuse(f"{args.def_path}: component {name} is not placed")
        width, height = record["size"]
        dx, dy = place_point(width * units / 2, height * units / 2, width * units, height * units, place[2])
        centre = (place[0] + dx, place[1] + dy)
        region = next((r for r, box in regions if inside(centre, box)), None)
        if any(inside(centre, b) for b in blocked):
            region = "under placement blockages"
        if region is None:
            refuse(f"{args.def_path}: component {name} lies outside the core at "
                   f"({centre[0] / units:.2f}, {centre[1] / units:.2f}) um")
        area = width * height
        cell_area[region] += area
        unit = UNIT.match(plain(name))
        unit_area[region][unit.group(1) if unit else None] += area
        count += 1
    if not count:
        refuse(f"{args.def_path} places no standard cells")

    scale = units * units
    out = [f"regions of {args.def_path}", ""]
    for title, box, note in (("line memory", line_memory["box"], f", {len(line_memory['macros'])} macros"),
                             ("strip", strip["box"], f", {len(strip['macros'])} macros"), ("core", core, "")):
        out.append(f"{title:<12} x {box[0] / units:8.2f} - {box[2] / units:8.2f} um, "
                   f"y {box[1] / units:8.2f} - {box[3] / units:8.2f} um{note}")
    out.append("")
    out.append(f"{'region':<28}{'rows (um2)':>12}{'cells (um2)':>13}{'density':>9}{'named':>7}  leading units")
    for name in names + ["all rows"]:
        if name == "all rows":
            rows_um2 = total_rows / scale
            cells_um2 = sum(cell_area.values())
            units_here = defaultdict(float)
            for table in unit_area.values():
                for unit, area in table.items():
                    units_here[unit] += area
        else:
            rows_um2 = row_area[name] / scale
            cells_um2 = cell_area[name]
            units_here = unit_area[name]
        if rows_um2 < 1.0 and cells_um2 == 0.0:
            continue
        named = sum(area for unit, area in units_here.items() if unit) / cells_um2 if cells_um2 else 0.0
        leading = sorted(((area, unit) for unit, area in units_here.items() if unit and area >= args.lead_share * cells_um2),
                         reverse=True)[:3]
        density = f"{cells_um2 / rows_um2:9.3f}" if rows_um2 >= 1.0 else f"{'-':>9}"
        out.append(f"{name:<28}{rows_um2:12,.0f}{cells_um2:13,.0f}{density}{100 * named:6.0f}%  "
                   + ", ".join(f"{unit} {100 * area / cells_um2:.0f}%" for area, unit in leading))
    out.append("")
    out.append(f"{'unit':<28}{'cells (um2)':>13}  regions holding its cells")
    by_unit = defaultdict(dict)
    for region, table in unit_area.items():
        for unit, area in table.items():
            if unit:
                by_unit[unit][region] = area
    for unit, spread in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        area = sum(spread.values())
        parts = sorted(((share, region) for region, share in spread.items() if share >= args.lead_share * area), reverse=True)
        out.append(f"{unit:<28}{area:13,.0f}  " + ", ".join(f"{region} {100 * share / area:.0f}%" for share, region in parts))
    out.append("")
    out.append(f"{count} placed cells. A region holds the cells whose centres it contains, and a unit is named by the "
               "first part of the instance name.")
    report = "\n".join(out) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"FAIL {refusal}")
        sys.exit(1)
