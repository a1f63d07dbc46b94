import argparse
import re
import sys
from pathlib import Path

FILLERS = re.compile(r"fill|decap|tap", re.I)


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S)
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings files, each read after the one before")
    parser.add_argument("--label", default="")
    parser.add_argument("--check", action="store_true", help="hold the figure to the starting utilization")
    parser.add_argument("--target", type=float)
    parser.add_argument("--added", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="an eco's layouts: cells of AFTER that BEFORE lacks are counted as if placed at the floorplan")
    args = parser.parse_args()

    settings = "\n".join(Path(path).read_text() for path in args.settings)
    target = float(re.findall(r"^\s*set target_utilization ([\d.]+)", settings, re.M)[-1])
    tolerance = float(re.findall(r"^\s*set utilization_tolerance ([\d.]+)", settings, re.M)[-1])
    if args.target is not None:
        target = args.target

    sizes, classes = lef_sizes(args.lef)
    units, rows, components = read_def(args.layout)
    if not rows or not components:
        print(f"FAIL utilization: {args.layout} has no rows or no components")
        return 1
    added = 0
    if args.added:
        _, _, before = read_def(args.added[0])
        _, later_rows, later = read_def(args.added[1])
        if later_rows != rows:
            print(f"FAIL utilization: the rows of {args.added[1]} differ from those of {args.layout}")
            return 1
        names = {name for name, _, _ in before}
        extra = [component for component in later if component[0] not in names and not FILLERS.search(component[1])]
        components = components + extra
        added = len(extra)

    # core: the outline of the rows, which are cut around the macros
    left = bottom = float("inf")
    right = float("-inf")
    for x, y, count, _, step_x, _ in rows:
        x, y, count, step_x = int(x), int(y), int(count), int(step_x)
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + count * step_x)
    heights = sorted({int(y) for _, y, *_ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    top = max(heights) + pitch
    core = (right - left) * (top - bottom) / units**2

    macro_area = cell_area = 0.0
    macros = cells = skipped = 0
    missing = set()
    for name, master, _ in components:
        if master not in sizes:
            missing.add(master)
            continue
        if FILLERS.search(master):
            skipped += 1
            continue
        if classes.get(master) == "BLOCK":
            macro_area += sizes[master]
            macros += 1
        else:
            cell_area += sizes[master]
            cells += 1
    if missing:
        print(f"FAIL utilization: no LEF size for {', '.join(sorted(missing))}")
        return 1

    utilization = (cell_area + macro_area) / core
    label = f"_{args.label}" if args.label else ""
    print(f"utilization {args.layout}: core {(right - left) / units:.2f} x {(top - bottom) / units:.2f} um, "
          f"{macros} macros {macro_area / 1e6:.3f} mm2, {cells} cells {cell_area / 1e6:.3f} mm2, {skipped} fill and tap cells left out"
          + (f", {added} cells added by the eco in {args.added[1]}" if args.added else ""))
    print(f"FIGURE core_area_mm2{label} {core / 1e6:.3f}")
    print(f"FIGURE cell_area_mm2{label} {cell_area / 1e6:.3f}")
    print(f"FIGURE macro_area_mm2{label} {macro_area / 1e6:.3f}")
    print(f"FIGURE utilization_pct{label} {100 * utilization:.2f}")
    print(f"utilization {100 * utilization:.2f}% against a starting utilization of {100 * target:.1f}% "
          f"({100 * (utilization - target):+.2f} points)")
    if args.check:
        if abs(utilization - target) > tolerance:
            print(f"FAIL utilization: {100 * utilization:.2f}% is more than {100 * tolerance:.1f} points from {100 * target:.1f}%")
            return 1
        print(f"PASS utilization: {100 * utilization:.2f}% is within {100 * tolerance:.1f} points of {100 * target:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
