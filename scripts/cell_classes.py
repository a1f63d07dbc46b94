#!/usr/bin/env python3
"""Counts the cells of a placed or routed DEF by the class that added them."""

import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_")
LATCH = re.compile(r"sg13g2_dll")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

# instance name prefixes that the layout stages give their cells
ADDED = [
    ("hold", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clock_trunk|clock_trim)")),
    ("scan buffer", re.compile(r"^scan_cell_")),
    ("antenna diode", re.compile(r"^ANTENNA_")),
    ("repair", re.compile(r"^(rebuffer|fanout|load_slew|input|output|max_cap|split|remap|wire)\d")),
]

ORDER = ["flop", "clock gate", "synthesized logic", "macro", "tie (macro pins)", "tie (other pins)",
         "hold", "clock tree", "lockup latch", "scan buffer", "repair", "antenna diode"]


def statements(path, section):
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                return
            if not inside:
                continue
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    raise SystemExit(f"{path}: no complete {section} section")


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro] = float(words[1]) * float(words[3])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--clock-gate", required=True)
    args = parser.parse_args()

    area_of = sizes(args.lef)
    masters = {}
    for text in statements(args.def_path, "COMPONENTS"):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise SystemExit(f"unparsed component: {text[:80]}")
        masters[words[1]] = words[2]
    if not masters:
        raise SystemExit("no components")

    macro_tie = set()
    ties = {name for name, master in masters.items() if TIE.search(master)}
    for text in statements(args.def_path, "NETS"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)", text)
        instances = [inst for inst, _ in pins]
        tie_here = [inst for inst in instances if inst in ties]
        if tie_here and any(masters.get(inst) == args.macro for inst in instances):
            macro_tie.update(tie_here)

    counts = {}
    areas = {}
    for name, master in masters.items():
        if FILL.search(master):
            continue
        if master not in area_of:
            raise SystemExit(f"no LEF size for {master}")
        if master == args.macro:
            kind = "macro"
        elif LATCH.match(master):
            kind = "lockup latch"
        elif name in ties:
            kind = "tie (macro pins)" if name in macro_tie else "tie (other pins)"
        else:
            kind = next((label for label, pattern in ADDED if pattern.search(name)), None)
            if kind is None:
                if FLOP.search(master):
                    kind = "flop"
                elif master == args.clock_gate:
                    kind = "clock gate"
                else:
                    kind = "synthesized logic"
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + area_of[master]

    print(f"{'class':<22}{'cells':>8}{'area um2':>12}")
    for kind in ORDER:
        print(f"{kind:<22}{counts.get(kind, 0):>8}{areas.get(kind, 0.0):>12.0f}")
    standard = sum(count for kind, count in counts.items() if kind != "macro")
    print(f"{'standard cells':<22}{standard:>8}"
          f"{sum(area for kind, area in areas.items() if kind != 'macro'):>12.0f}")
    for kind in counts:
        if kind not in ORDER:
            print(f"unlisted class {kind}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
