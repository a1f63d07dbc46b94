"""Write the outline and signal pins of a routed DEF as the kept floorplan of a drop-in layout.

The output has one line "die WIDTH HEIGHT" and one line "pin NAME LAYER X0 Y0 X1 Y1" for each
signal pin, in microns, in the DEF's order; the floorplan stage places each pin at that rectangle.
With --check, the file given by --out is compared with what would be written, and any difference fails.
"""
import argparse
import re
import sys


def kept_floorplan(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise SystemExit(f"{def_path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    if x0 or y0:
        raise SystemExit(f"{def_path}: the die does not start at the origin")
    lines = [f"die {x1 / dbu:.3f} {y1 / dbu:.3f}"]
    entries = re.split(r"^\s+- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        raise SystemExit(f"{def_path}: PINS says {pins.group(1)} and lists {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed:
            raise SystemExit(f"{def_path}: pin {name} has {len(shapes)} shapes or no placement")
        layer, *box = shapes[0]
        px, py, orient = placed.groups()
        if orient != "N":
            raise SystemExit(f"{def_path}: pin {name} has orientation {orient}")
        bx0, by0, bx1, by1 = (int(v) for v in box)
        px, py = int(px), int(py)
        name = name.replace("\\", "")
        lines.append(f"pin {name} {layer} {(px + bx0) / dbu:.3f} {(py + by0) / dbu:.3f} {(px + bx1) / dbu:.3f} {(py + by1) / dbu:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--header", default="")
    args = parser.parse_args()
    body = [f"# {line}" for line in args.header.splitlines()] + kept_floorplan(args.def_path)
    text = "\n".join(body) + "\n"
    if args.check:
        try:
            old = open(args.out).read()
        except OSError as error:
            print(f"FAIL {args.out}: {error}")
            return 1
        if old != text:
            print(f"FAIL {args.out} differs from the outline and pins of {args.def_path}")
            return 1
        print(f"PASS {args.out} holds the outline and {len(body) - 1 - len(args.header.splitlines())} pins of {args.def_path}")
        return 0
    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out}: outline and {len(body) - 1 - len(args.header.splitlines())} pins of {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
