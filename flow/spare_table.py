#!/usr/bin/env python3
import argparse
import difflib
import re
import sys


BEGIN = ".. spare table, written by flow/spare_table.py from the grade's layout"
END = ".. end of the spare table"
# each layout with spare gates has its own table in the specification, between markers of its own
TABLES = {
    "grade": (BEGIN, END),
    "compact": (".. spare table, written by flow/spare_table.py from the compact layout", ".. end of the compact spare table"),
    "r20": (".. spare table, written by flow/spare_table.py from the release 2.0 layout", ".. end of the release 2.0 spare table"),
    "r21": (".. spare table, written by flow/spare_table.py from the release 2.1 layout", ".. end of the release 2.1 spare table"),
}
SPARE_NAME = re.compile(r"spare_(g\d+)_(tie\d+|\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS_END = re.compile(r"(?:^|\s)[+;]")
CELLS_WIDTH = 70


def suffix_order(suffix):
    return (suffix.startswith("tie"), int(suffix.removeprefix("tie")))


def read_spares(def_path):
    """Every cell of the DEF named spare_*, as instance: (group, suffix, master, x, y, orientation) in um."""
    spares = {}
    dbu = None
    inside = False
    statement = ""
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            name = words[1].replace("\\", "")
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if not match or not places or dbu is None:
                raise SystemExit(f"FAIL {def_path}: cannot read the spare cell {name}")
            at = places[0]
            spares[name] = (match.group(1), match.group(2), words[2], float(words[at + 2]) / dbu,
                            float(words[at + 3]) / dbu, words[at + 5])
    if not spares:
        raise SystemExit(f"FAIL {def_path}: no spare cells")
    return spares


def read_spare_nets(def_path, spares):
    """The nets of the DEF that reach a spare cell, as net: [(instance, pin)]."""
    nets = {}
    inside = False
    connecting = False
    for line in open(def_path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1].replace("\\", "")
            members = []
            connecting = True
            text = " ".join(words[2:])
        elif connecting:
            text = line
        else:
            continue
        head = CONNECTIONS_END.split(text, 1)
        members += [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[0])]
        if len(head) > 1:
            connecting = False
            if any(instance in spares for instance, _ in members):
                nets[net] = members
    if not inside:
        raise SystemExit(f"FAIL {def_path}: no NETS section")
    return nets


def used_spares(def_path, spares):
    """Spare cells with a pin on a net other than a tie net of their own group, as instance: nets."""
    used = {}
    for net, members in read_spare_nets(def_path, spares).items():
        if len(members) < 2:
            continue
        groups = {spares[instance][0] if instance in spares else None for instance, _ in members}
        ties = [instance for instance, _ in members if instance in spares and spares[instance][1].startswith("tie")]
        if len(groups) == 1 and None not in groups and ties:
            continue
        for instance, _ in members:
            if instance in spares:
                used.setdefault(instance, set()).add(net)
    return used


def groups_of(spares):
    groups = {}
    for name, (group, suffix, master, x, y, orientation) in spares.items():
        groups.setdefault(group, []).append((suffix, master, x, y))
    for group, cells in groups.items():
        cells.sort(key=lambda cell: suffix_order(cell[0]))
        if cells[0][0].startswith("tie"):
            raise SystemExit(f"FAIL group {group} has tie cells and no gate")
    return dict(sorted(groups.items()))


def cells_text(cells):
    by_master = {}
    for suffix, master, _, _ in cells:
        by_master.setdefault(master, []).append(suffix)
    return ", ".join(" ".join([master] + suffixes) for master, suffixes in by_master.items())


def wrap(text, width):
    lines = [""]
    for item in text.split(", "):
        if lines[-1] and len(lines[-1]) + len(item) + 3 > width:
            lines[-1] += ","
            lines.append("")
        lines[-1] += (", " if lines[-1] else "") + item
    return lines


def table_lines(groups):
    rule = f"===== ========= ========= {'=' * CELLS_WIDTH}"
    lines = [rule, f"{'group':5} {'x (um)':9} {'y (um)':9} cells, each master with its instance suffixes", rule]
    for group, cells in groups.items():
        _, _, x, y = cells[0]
        text = wrap(cells_text(cells), CELLS_WIDTH)
        lines.append(f"{group:5} {x:<9.2f} {y:<9.2f} {text[0]}".rstrip())
        lines += [f"{'':25} {more}" for more in text[1:]]
    lines.append(rule)
    return lines


def table_span(path, text, table="grade"):
    begin_marker, end_marker = TABLES[table]
    lines = text.split("\n")
    if lines.count(begin_marker) != 1 or lines.count(end_marker) != 1 or lines.index(begin_marker) > lines.index(end_marker):
        raise ValueError(f"{path}: no single pair of {table} spare table markers")
    return lines, lines.index(begin_marker) + 1, lines.index(end_marker)


def read_table(path, table="grade"):
    """The groups of the spare table in a document, as group: {x, y, first, cells (instance: master)}."""
    lines, begin, end = table_span(path, open(path).read(), table)
    groups = {}
    row = None
    for number, line in enumerate(lines[begin:end], begin + 1):
        if not line.strip() or re.fullmatch(r"[= ]+", line) or line.startswith("group "):
            continue
        if line[0] != " ":
            words = line.split(None, 3)
            if len(words) != 4 or not re.fullmatch(r"g\d+", words[0]) or words[0] in groups:
                raise ValueError(f"{path}:{number}: cannot read the spare table row: {line.strip()}")
            try:
                row = {"x": float(words[1]), "y": float(words[2]), "cells": {}}
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read the position of {words[0]}") from None
            group = words[0]
            groups[group] = row
            text = words[3]
        elif row is None:
            raise ValueError(f"{path}:{number}: continuation line without a row")
        else:
            text = line.strip()
        for item in filter(None, (part.strip() for part in text.split(","))):
            master, *suffixes = item.split()
            if not suffixes or not all(re.fullmatch(r"tie\d+|\d+", suffix) for suffix in suffixes):
                raise ValueError(f"{path}:{number}: cannot read the cells {item}")
            for suffix in suffixes:
                row["cells"][f"spare_{group}_{suffix}"] = master
    if not groups:
        raise ValueError(f"{path}: the spare table has no rows")
    for group, row in groups.items():
        gates = [name for name in row["cells"] if not name.rsplit("_", 1)[1].startswith("tie")]
        if not gates:
            raise ValueError(f"{path}: spare group {group} lists no gate")
        row["first"] = min(gates, key=lambda name: int(name.rsplit("_", 1)[1]))
    return groups


def list_lines(spares, used=None):
    lines = ["# group instance master x_um y_um orientation" + (" used" if used is not None else "")]
    for name, (group, suffix, master, x, y, orientation) in sorted(spares.items(), key=lambda item: (item[1][0], suffix_order(item[1][1]))):
        mark = "" if used is None else " yes" if name in used else " no"
        lines.append(f"{group} {name} {master} {x:.2f} {y:.2f} {orientation}{mark}")
    return lines


def compare_list(path, spares, used=None):
    faults = []
    listed = {}
    marked = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if used is None:
                group, name, master, x, y, orientation = words
            else:
                group, name, master, x, y, orientation, mark = words
                if mark not in ("yes", "no"):
                    raise ValueError(mark)
                if mark == "yes":
                    marked.add(name)
            if name in listed:
                faults.append(f"{name} is listed twice")
            listed[name] = (group, master, float(x), float(y), orientation)
        except ValueError:
            faults.append(f"{path}:{number}: cannot read the line: {line.strip()}")
    if used is not None:
        for name in sorted(marked - set(used)):
            if name in spares:
                faults.append(f"{name} is marked used, the DEF has it on its tie nets or open")
        for name in sorted(set(used) - marked):
            if name in listed:
                faults.append(f"{name} is not marked used, the DEF has it on {' '.join(sorted(used[name]))}")
    for name, (group, _, master, x, y, orientation) in sorted(spares.items()):
        if name not in listed:
            faults.append(f"{name} is missing from the spare list")
            continue
        listed_group, listed_master, listed_x, listed_y, listed_orientation = listed.pop(name)
        if (listed_group, listed_master) != (group, master):
            faults.append(f"{name} is listed as a {listed_master} of {listed_group}, the DEF has a {master} of {group}")
        if abs(listed_x - x) > 0.005 or abs(listed_y - y) > 0.005 or listed_orientation != orientation:
            faults.append(f"{name} is listed at ({listed_x:.2f}, {listed_y:.2f}) {listed_orientation}, "
                          f"the DEF has it at ({x:.2f}, {y:.2f}) {orientation}")
    faults += [f"{name} is listed but is not in the DEF" for name in sorted(listed)]
    return faults


def main():
    parser = argparse.ArgumentParser(description="spare cell table of the specification and spare cell list of the hand-off, from a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--spec", help="document whose spare table is written between its markers")
    output.add_argument("--list", help="spare cell list of the hand-off")
    parser.add_argument("--used", action="store_true", help="the spare list marks the cells that the DEF connects beyond their tie nets")
    parser.add_argument("--check", action="store_true", help="compare with the DEF instead of writing")
    parser.add_argument("--table", choices=sorted(TABLES), default="grade", help="which spare table of the document")
    args = parser.parse_args()
    if args.used and not args.list:
        parser.error("--used needs --list")

    spares = read_spares(args.def_path)
    groups = groups_of(spares)
    used = used_spares(args.def_path, spares) if args.used else None
    summary = f"{len(groups)} spare groups, {len(spares)} cells"
    if used is not None:
        summary += f", {len(used)} used ({' '.join(sorted(used)) or 'none'})"

    if args.list and args.check:
        faults = compare_list(args.list, spares, used)
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            print(f"{args.list}: {len(faults)} faults against {args.def_path}")
            return 1
        print(f"PASS {args.list} lists the {summary} of {args.def_path}")
        return 0
    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(list_lines(spares, used)) + "\n")
        print(f"wrote {args.list}: {summary} of {args.def_path}")
        return 0

    try:
        lines, begin, end = table_span(args.spec, open(args.spec).read(), args.table)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    table = [""] + table_lines(groups) + [""]
    if args.check:
        if lines[begin:end] != table:
            print(f"FAIL the spare table of {args.spec} differs from {args.def_path}; make spares-135 or spares-compact writes it again")
            for line in list(difflib.unified_diff(lines[begin:end], table, args.spec, args.def_path, lineterm="", n=0))[:12]:
                print(line)
            return 1
        print(f"PASS the spare table of {args.spec} holds the {summary} of {args.def_path}")
        return 0
    with open(args.spec, "w") as out:
        out.write("\n".join(lines[:begin] + table + lines[end:]))
    print(f"wrote the spare table of {args.spec}: {summary} of {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
