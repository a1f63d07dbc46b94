"""Sort a timing report's worst paths into classes by the units at their ends."""

import argparse
import re
import sys
from collections import defaultdict


def unit(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split(".")
    if len(parts) == 1:
        return "port " + re.sub(r"\[\*\]$", "", parts[0])
    return ".".join(parts[:-1])


def placements(def_path):
    where = {}
    units = None
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+.*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    where[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not units or not where:
        sys.exit(f"{def_path}: no units or no placed components")
    return where, units


def paths(report_path):
    path = None
    with open(report_path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                path = {"start": line.split()[1], "cells": []}
            elif line.startswith("Endpoint:") and path is not None:
                path["end"] = line.split()[1]
            elif path is not None and "slack (" in line:
                path["slack"] = float(line.split()[0])
                yield path
                path = None
            elif path is not None and "data arrival time" in line and "arrived" not in path:
                path["arrived"] = True
            elif path is not None and "arrived" not in path:
                match = re.search(r"[\^v] (\S+)/(\S+) \((\S+)\)$", line.rstrip())
                if match:
                    path["cells"].append(match.group(1).replace("\\", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--below", type=float, required=True, help="list paths with less slack than this, ns")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    where, units = placements(options.def_path)
    classes = defaultdict(list)
    total = 0
    for path in paths(options.report):
        total += 1
        if path["slack"] >= options.below:
            continue
        cells = []
        for name in path["cells"]:
            if not cells or cells[-1] != name:
                cells.append(name)
        missing = [name for name in cells if name not in where]
        if missing:
            sys.exit(f"no placement for {missing[0]}")
        wire = sum(abs(where[a][0] - where[b][0]) + abs(where[a][1] - where[b][1]) for a, b in zip(cells, cells[1:]))
        path["stages"] = len(cells) - 1
        path["wire_um"] = wire / units
        classes[(unit(path["start"]), unit(path["end"]))].append(path)
    if not total:
        sys.exit(f"{options.report}: no paths")

    print(options.title)
    print(f"{total} endpoints read, {sum(len(p) for p in classes.values())} with slack below {options.below:.3f} ns")
    print()
    print("| from | to | paths | worst slack ns | start | end | cells | wire um |")
    print("|---|---|---|---|---|---|---|---|")
    for (start, end), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        print(f"| {start} | {end} | {len(members)} | {worst['slack']:.3f} | {worst['start']} | {worst['end']} "
              f"| {worst['stages']} | {worst['wire_um']:.0f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
