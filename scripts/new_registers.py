import argparse
import csv
import sys
from pathlib import Path

import register_compare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="registers.tsv of the comparison of the new netlists")
    parser.add_argument("--released", required=True, help="IHP synthesis of the release before")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new", required=True, help="registers that the change adds, separated by spaces")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = {row["register"]: row for row in csv.DictReader(handle, delimiter="\t")}
    ihp = {name for name, row in rows.items() if row["ihp_cell"] != "-"}
    sky = {name for name, row in rows.items() if row["sky130_cell"] != "-"}
    released, _ = register_compare.registers(args.released, args.liberty)
    wanted = set(args.new.split())
    failures = []

    added = ihp - set(released)
    removed = set(released) - ihp
    print(f"registers: {len(released)} released, {len(ihp)} IHP and {len(sky)} sky130 now, "
          f"{len(added)} added and {len(removed)} removed")
    print(f"FIGURE registers_added {len(added)}")
    print(f"FIGURE registers_removed {len(removed)}")
    for name in sorted(wanted):
        row = rows.get(name)
        if row is None:
            failures.append(f"{name} is in neither netlist")
            continue
        print(f"new register {name}: IHP {row['ihp_cell']} reset {row['ihp_reset']} enable {row['ihp_enable']}, "
              f"sky130 {row['sky130_cell']} reset {row['sky130_reset']} enable {row['sky130_enable']}")
        for title, found in (("IHP", ihp), ("sky130", sky)):
            if name not in found:
                failures.append(f"{name} is not in the {title} netlist")
    for name in sorted(added - wanted):
        failures.append(f"{name} is added but not listed as new")
    for name in sorted(wanted & set(released)):
        failures.append(f"{name} is listed as new but the released netlist has it")
    for name in sorted(removed):
        failures.append(f"{name} of the released netlist is gone")

    for failure in failures:
        print(f"FAIL new registers: {failure}")
    if failures:
        return 1
    print(f"PASS new registers: exactly the {len(wanted)} listed registers are added, in both netlists, and none removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
