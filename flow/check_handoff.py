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
    units = None
    die = None
    pins = {}
    nets = set()
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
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
            if section == "PINS":
                use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else ""
                if use == "SIGNAL":
                    pins[plain(fields[1])] = direction.lower()
            else:
                # a net of fewer than two connections has no wire to extract
                if statement_connections(fields) >= 2:
                    nets.add(plain(fields[1]))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, pins, nets


def statement_connections(fields):
    count = 0
    for index, word in enumerate(fields):
        if word == "(" and index + 3 < len(fields) and fields[index + 3] == ")":
            count += 1
        if word == "+":
            break
    return count


def check_lef(path, top, units, die, pins, faults):
    size = None
    lef_pins = {}
    macro = None
    pin = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == top and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif macro == top and words[0] == "PIN":
                pin = plain(words[1])
                lef_pins[pin] = ""
            elif pin and words[0] == "DIRECTION":
                lef_pins[pin] = words[1].lower()
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del lef_pins[pin]
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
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
    print(f"LEF {path}: {len(lef_pins)} signal pins, {size[0]} by {size[1]} um")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sta", required=True)
    args = parser.parse_args()

    units, die, pins, nets = read_def(args.def_path)
    if not pins or not nets:
        sys.exit(f"{args.def_path}: no signal pins or nets found")
    faults = []
    check_lef(args.lef, args.top, units, die, pins, faults)
    for path in args.lib:
        check_liberty(path, args.top, args.sta, pins, faults)
    for path in args.spef:
        check_spef(path, nets, faults)
    for fault in faults:
        print(fault)
    if faults or not args.lib or not args.spef:
        sys.exit(f"hand-off views: {len(faults)} faults")
    print(f"hand-off views match {args.def_path}: {len(pins)} pins, {len(nets)} nets")


if __name__ == "__main__":
    main()
