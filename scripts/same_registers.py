import argparse
import sys

import register_compare

LOCKUP_PREFIX = "scan_cell_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the new layout")
    parser.add_argument("--released", required=True, help="routed netlist of the release whose registers it must have")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    new, _ = register_compare.registers(args.netlist, args.liberty)
    released, _ = register_compare.registers(args.released, args.liberty)
    if not new or not released:
        print(f"FAIL same registers: no registers read from {args.netlist if not new else args.released}")
        return 1

    # lockup latches are named by the stitching of each layout, so only their number is compared
    def split(table):
        lockups = {name for name in table if name.startswith(LOCKUP_PREFIX)}
        return {name: row for name, row in table.items() if name not in lockups}, lockups

    new_registers, new_lockups = split(new)
    released_registers, released_lockups = split(released)
    failures = []
    for name in sorted(set(new_registers) - set(released_registers)):
        failures.append(f"{name} is in the new layout only")
    for name in sorted(set(released_registers) - set(new_registers)):
        failures.append(f"{name} of the released layout is gone")
    for name in sorted(set(new_registers) & set(released_registers)):
        for key in ("reset", "scan", "enable", "edge"):
            if new_registers[name].get(key) != released_registers[name].get(key):
                failures.append(f"{name} has {key} {new_registers[name].get(key)}, the released layout "
                                f"{released_registers[name].get(key)}")
    if len(new_lockups) != len(released_lockups):
        failures.append(f"{len(new_lockups)} lockup latches, the released layout has {len(released_lockups)}")

    print(f"registers: {len(new_registers)} and {len(new_lockups)} lockup latches in {args.netlist}, "
          f"{len(released_registers)} and {len(released_lockups)} in {args.released}")
    for failure in failures[:40]:
        print(f"FAIL same registers: {failure}")
    if len(failures) > 40:
        print(f"FAIL same registers: {len(failures) - 40} more")
    if failures:
        return 1
    print("PASS same registers: every register of the released layout, with the same reset, scan, enable and clock edge, and no other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
