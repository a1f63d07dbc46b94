import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist

SUFFIX = re.compile(r"\$_(\w+?)_$")
MACROS = re.compile(r"^(RM_IHPSG13|sky130_sram_)")


def plain(function):
    return re.sub(r"[\s()]", "", function or "")


def constant_nets(module, cells):
    """net bit -> '0' or '1' for constants and tie cell outputs"""
    values = {}
    for inst in module.instances.values():
        for pin, function in cells.get(inst.cell, {}).get("function", {}).items():
            if plain(function) in ("0", "1"):
                for bit in inst.pins.get(pin, ()):
                    values[bit] = plain(function)
    return values


def active_level(expression):
    """'low' for RESET_B' or !RESET_B, 'high' for a bare pin"""
    text = plain(expression)
    return "low" if text.endswith("'") or text.startswith("!") else "high"


def rtl_kind(name):
    """reset and enable from the type that synthesis appends to the register name"""
    match = SUFFIX.search(name)
    if not match:
        return {"rtl_reset": "unknown", "rtl_enable": "unknown"}
    kind = match.group(1)
    parts = kind.split("_")
    letters = parts[1] if len(parts) > 1 else ""
    if parts[0] in ("DFF", "DFFE") and len(letters) >= 3:
        reset = f"async {letters[2]}"
    elif parts[0] in ("SDFF", "SDFFE", "SDFFCE") and len(letters) >= 3:
        reset = f"sync {letters[2]}"
    else:
        reset = "none"
    return {"rtl_reset": reset, "rtl_enable": "yes" if "E" in parts[0] else "no"}


def registers(path, liberty, compared=()):
    module = netlist.read(path)
    cells = netlist.read_liberty(liberty)
    constants = constant_nets(module, cells)
    drivers = module.drivers(netlist.outputs(cells))

    # the wrappers are the instances that hold a macro or a clock gate cell
    wrappers = set()
    for inst in module.instances.values():
        if MACROS.match(inst.cell) or "gate" in cells.get(inst.cell, {}):
            wrappers.add(inst.name.rpartition(".")[0])

    found, inside = {}, []
    for inst in module.instances.values():
        cell = cells.get(inst.cell, {})
        sequential = cell.get("ff") or cell.get("latch")
        if not sequential or "gate" in cell:
            continue
        base = SUFFIX.sub("", inst.name)
        # a wrapper's own logic, such as a capture pipeline, is compared like any other register
        if any(inst.name.startswith(prefix + ".") for prefix in wrappers) and \
                not any(fnmatch.fnmatchcase(base, pattern) for pattern in compared):
            inside.append(inst.name)
            continue

        # reset: the cell's own clear or preset, unless its pin is tied inactive
        reset = "none"
        for role in ("clear", "preset"):
            expression = sequential.get(role)
            if not expression:
                continue
            pin = plain(expression).strip("!'")
            net = (inst.pins.get(pin) or [None])[0]
            level = active_level(expression)
            inactive = "1" if level == "low" else "0"
            if constants.get(net) == inactive:
                reset = f"tied {role}" if reset == "none" else reset
            else:
                reset = role

        next_state = plain(sequential.get("next_state", ""))
        scan = "yes" if "SCE" in next_state or "SCD" in inst.pins else "no"
        enable = "cell" if "DE" in inst.pins or "DE" in next_state else "logic"
        edge = "falling" if plain(sequential.get("clocked_on", "")).startswith("!") or \
            plain(sequential.get("clocked_on", "")).endswith("'") else "rising"

        # polarity: the net named after the register is Q itself, or Q through an inverter
        q_pin = next((p for p, f in cell["function"].items() if plain(f) in ("IQ", "IQ_reg")), "Q")
        q_net = (inst.pins.get(q_pin) or [None])[0]
        polarity = "unknown"
        if q_net == base:
            polarity = "true"
        elif base in drivers:
            driver, pin = drivers[base]
            driver_function = plain(cells.get(driver.cell, {}).get("function", {}).get(pin))
            source = (driver.pins.get("A") or [None])[0]
            if driver_function in ("!A", "A'") and source == q_net:
                polarity = "inverted"
            elif driver_function == "A" and source == q_net:
                polarity = "true"
        if polarity == "unknown":
            kind = rtl_kind(inst.name)
            wanted = kind["rtl_reset"][-1:]
            if reset in ("clear", "preset") and wanted in ("0", "1"):
                polarity = "true" if (reset == "clear") == (wanted == "0") else "inverted"

        found[base] = {"instance": inst.name, "cell": inst.cell, "reset": reset, "scan": scan,
                       "enable": enable, "edge": edge, "polarity": polarity, **rtl_kind(inst.name)}
    return found, inside



def explained(text, difference):
    return f"``{difference}``" in text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ihp", required=True)
    parser.add_argument("--ihp-liberty", action="append", required=True)
    parser.add_argument("--sky130", required=True)
    parser.add_argument("--sky130-liberty", action="append", required=True)
    parser.add_argument("--explained", required=True, help="document that must name each kind of difference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference-only", help="registers that only the sky130 reference may hold, as a name pattern")
    parser.add_argument("--reference-only-count", type=int, help="how many registers match --reference-only")
    parser.add_argument("--wrapper-register", action="append", default=[],
                        help="registers inside a wrapper that are compared all the same, as a name pattern")
    args = parser.parse_args()
    if (args.reference_only is None) != (args.reference_only_count is None):
        parser.error("--reference-only and --reference-only-count go together")

    ihp, ihp_inside = registers(args.ihp, args.ihp_liberty, args.wrapper_register)
    sky, sky_inside = registers(args.sky130, args.sky130_liberty, args.wrapper_register)
    document = Path(args.explained).read_text() if Path(args.explained).exists() else ""
    failures = []

    only_ihp = sorted(set(ihp) - set(sky))
    only_sky = sorted(set(sky) - set(ihp))
    both = sorted(set(ihp) & set(sky))

    differences = defaultdict(list)
    for name in both:
        for attribute in ("reset", "scan", "polarity", "edge", "enable"):
            if ihp[name][attribute] != sky[name][attribute]:
                key = f"{attribute}: {ihp[name][attribute]} / {sky[name][attribute]}"
                differences[key].append(name)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "registers.tsv", "w") as handle:
        columns = ("cell", "reset", "scan", "polarity", "edge", "enable", "rtl_reset")
        handle.write("register\t" + "\t".join(f"ihp_{c}" for c in columns) + "\t" +
                     "\t".join(f"sky130_{c}" for c in columns) + "\n")
        for name in sorted(set(ihp) | set(sky)):
            left = ihp.get(name, {})
            right = sky.get(name, {})
            handle.write(name + "\t" + "\t".join(str(left.get(c, "-")) for c in columns) + "\t" +
                         "\t".join(str(right.get(c, "-")) for c in columns) + "\n")
    with open(out / "differences.txt", "w") as handle:
        for key, names in sorted(differences.items()):
            handle.write(f"{key} ({len(names)})\n")
            for name in names:
                handle.write(f"  {name}\n")
        for title, names in (("only in the IHP netlist", only_ihp), ("only in the sky130 netlist", only_sky)):
            handle.write(f"{title} ({len(names)})\n")
            for name in names:
                handle.write(f"  {name}\n")

    print(f"registers: IHP {len(ihp)} ({args.ihp}), sky130 {len(sky)} ({args.sky130}), {len(both)} in both")
    for title, table in (("IHP", ihp), ("sky130", sky)):
        cells = Counter(entry["cell"] for entry in table.values())
        print(f"{title} flop cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))
    print(f"FIGURE registers_ihp {len(ihp)}")
    print(f"FIGURE registers_sky130 {len(sky)}")
    print(f"FIGURE registers_only_ihp {len(only_ihp)}")
    print(f"FIGURE registers_only_sky130 {len(only_sky)}")
    for inside, title in ((ihp_inside, "IHP"), (sky_inside, "sky130")):
        if inside:
            print(f"{title}: {len(inside)} flops inside the wrappers left out")

    # a reference memory built of smaller macros may hold registers of its own, which must all be found
    if args.reference_only is not None:
        allowed = [name for name in only_sky if fnmatch.fnmatchcase(name, args.reference_only)]
        print(f"only in the sky130 netlist as {args.reference_only}: {len(allowed)} registers, "
              f"{args.reference_only_count} expected ({', '.join(allowed[:4])}{', ...' if len(allowed) > 4 else ''})")
        if len(allowed) != args.reference_only_count:
            failures.append(f"{len(allowed)} registers match {args.reference_only}, not {args.reference_only_count}")
        only_sky = [name for name in only_sky if name not in allowed]
    for name in only_ihp:
        failures.append(f"{name} ({ihp[name]['instance']}) is only in the IHP netlist")
    for name in only_sky:
        failures.append(f"{name} ({sky[name]['instance']}) is only in the sky130 netlist")
    for key, names in sorted(differences.items()):
        shown = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
        state = "explained" if explained(document, key) else "NOT EXPLAINED"
        print(f"difference {key}: {len(names)} registers, {state} ({shown})")
        if state != "explained":
            failures.append(f"the difference '{key}' is not explained in {args.explained}")
    for name in both:
        for title, table in (("IHP", ihp), ("sky130", sky)):
            if table[name]["polarity"] == "unknown":
                failures.append(f"{name}: polarity unknown in the {title} netlist")

    shown = failures[:40]
    for failure in shown:
        print(f"FAIL registers: {failure}")
    if len(failures) > len(shown):
        print(f"FAIL registers: {len(failures) - len(shown)} more in {out / 'differences.txt'}")
    if failures:
        return 1
    print(f"PASS registers: the {len(both)} flops match by name outside the wrappers, "
          f"and each of {len(differences)} kinds of difference is explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
