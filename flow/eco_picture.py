"""Where an eco put its cells: an SVG of the die with the macros, the cells that the eco added and those it moved."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s+(?:.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
FILLER = re.compile(r"^(FILLER_|TAP_)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for statement in section.split(";"):
        match = COMPONENT.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF before the eco")
    parser.add_argument("--after", required=True, help="DEF after the eco")
    parser.add_argument("--macro", required=True, help="macro master, drawn as an outline")
    parser.add_argument("--macro-size", required=True, help="macro width and height in um, as W,H")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units, die, before = read_def(args.before)
    _, after_die, after = read_def(args.after)
    if after_die != die:
        sys.exit(f"FAIL the outline of {args.after} differs from that of {args.before}")
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    point = lambda x, y: ((x - die[0]) * scale, height - (y - die[1]) * scale)
    macro_width, macro_height = (float(value) * units for value in args.macro_size.split(","))

    added = [cell for name, cell in after.items() if name not in before and not FILLER.match(name)]
    moved = [cell for name, cell in after.items() if name in before and not FILLER.match(name)
             and before[name][1:] != cell[1:]]
    shapes = [f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    for master, x, y, orient in after.values():
        if master == args.macro:
            width, tall = (macro_height, macro_width) if orient in ("E", "W", "FE", "FW") else (macro_width, macro_height)
            left, top = point(x, y + tall)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" '
                          'fill="#d8d8d8" stroke="#808080"/>')
    for cells, colour in ((added, "#d01010"), (moved, "#1040d0")):
        for _, x, y, _ in cells:
            cx, cy = point(x, y)
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="1.2" fill="{colour}"/>')
    with open(args.out, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n')
        svg.write("\n".join(shapes))
        svg.write("\n</svg>\n")
    print(f"{args.out}: {len(added)} cells added (red) and {len(moved)} moved (blue) against {args.before}")


if __name__ == "__main__":
    main()
