"""Isolating cells of a patched synthesis, as a patch for a routed database that lacks them.

Each isolating AND takes the data net that its registers' D pins carry in the
routed database, and its select from the clock gate whose enable it repeats,
or else from a copy of the select's cone down to registers and ports. Its
output drives the D pins of the registers that it feeds in the synthesis.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

ISOLATOR = re.compile(r"(.*)\.(u_isolate[^.]*)\.gen_bit\[(\d+)\]\.u_cell$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesis with the isolating cells")
    parser.add_argument("--released", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--record", required=True, help="table of the isolated groups")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.lib)
    outputs = netlist.outputs(cells)
    stateful = {name for name, cell in cells.items() if "ff" in cell or "latch" in cell or "statetable" in cell or "gate" in cell}
    gates = {name for name, cell in cells.items() if "gate" in cell}
    patched = netlist.read(args.patched, args.top)
    released = netlist.read(args.released, args.top)

    aliases = {}
    for left, right in patched.assigns:
        for target, source in zip(left, right):
            aliases[target] = source

    def alias(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    drivers = {}
    loads = {}
    for inst in patched.instances.values():
        if inst.cell not in cells:
            sys.exit(f"FAIL {args.patched}: cell {inst.cell} of {inst.name} is in no Liberty file")
        for pin, bits in inst.pins.items():
            for bit in bits:
                if pin in outputs[inst.cell]:
                    drivers[alias(bit)] = (inst, pin)
                else:
                    loads.setdefault(alias(bit), []).append((inst, pin))
    inputs = set()
    for name, direction in patched.ports.items():
        if direction == "input":
            inputs |= set(netlist.port_bits(patched, name))

    # registers fed by a net, through the buffers that synthesis put in
    def registers_of(bit, trail):
        found = []
        for inst, pin in loads.get(bit, []):
            if BUFFER.match(inst.cell):
                found += registers_of(alias(inst.pins["X"][0]), trail + [inst.name])
            elif inst.cell in stateful and pin == "D":
                found.append(inst.name)
            else:
                sys.exit(f"FAIL {trail[0]} feeds {inst.cell} {inst.name} pin {pin}, not only register D pins")
        return found

    # a net that the copied cone reads, or None for a gate of the cone
    def leaf(bit):
        if bit in ("1'b0", "1'b1"):
            return f"const {bit[-1]}"
        if bit in inputs:
            return f"port {tcl(bit)}"
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"FAIL {args.patched}: net {bit} has no driver")
        inst, pin = driver
        if inst.cell in stateful or pin not in ("X", "Y"):
            if inst.name not in released.instances:
                sys.exit(f"FAIL select cone reaches {inst.name}, which the routed database lacks")
            return f"pin {tcl(inst.name)} {pin}"
        return None

    cone_cells = {}
    cone_nets = {}

    # synthesis's buffers are left to the layout's repair, which buffers the new loads by their places
    def unbuffered(bit):
        bit = alias(bit)
        while bit in drivers and BUFFER.match(drivers[bit][0].cell):
            bit = alias(drivers[bit][0].pins["A"][0])
        return bit

    def net_of(bit):
        bit = unbuffered(bit)
        found = leaf(bit)
        if found is not None:
            return found
        if bit not in cone_nets:
            cone_nets[bit] = f"net eco15_select_{len(cone_nets)}"
            inst, _ = drivers[bit]
            cone_cells[inst.name] = None
            cone_cells[inst.name] = (inst, {pin: net_of(b[0]) for pin, b in inst.pins.items() if b})
        return cone_nets[bit]

    isolators = sorted((name, inst) for name, inst in patched.instances.items() if ISOLATOR.match(name))
    if not isolators:
        sys.exit(f"FAIL no isolating cell in {args.patched}")

    # every bit of an isolating instance shares its select in the RTL, so one net serves them all: a clock gate's
    # enable where some bit reads one, else the cone of the first bit's select
    selects = {}
    for name, inst in isolators:
        owner, instance, _ = ISOLATOR.match(name).groups()
        bit = unbuffered(inst.pins["B"][0])
        gate = next((gate for gate, pin in loads.get(bit, []) if gate.cell in gates and cells[gate.cell]["gate"].get(pin) == "enable"
                     and gate.name in released.instances), None)
        if gate is not None and selects.get(f"{owner}.{instance}", ("", ""))[1] != "gate enable":
            selects[f"{owner}.{instance}"] = (f"pin {tcl(gate.name)} GATE", "gate enable")
        elif f"{owner}.{instance}" not in selects:
            selects[f"{owner}.{instance}"] = (bit, "copied cone")
    for group, (reference, kind) in selects.items():
        if kind == "copied cone":
            selects[group] = (net_of(reference), kind)

    entries = []
    points = []
    groups = {}
    fed = Counter()
    for name, inst in isolators:
        if not inst.cell.startswith("sg13g2_and2_"):
            sys.exit(f"FAIL isolating cell {name} is a {inst.cell}")
        if name in released.instances:
            sys.exit(f"FAIL isolating cell {name} is already in the routed database")
        registers = registers_of(alias(inst.pins["X"][0]), [name])
        if not registers:
            sys.exit(f"FAIL isolating cell {name} feeds no register")
        for register in registers:
            if register not in released.instances:
                sys.exit(f"FAIL register {register} is not in the routed database")
            fed[register] += 1
        owner, instance, _ = ISOLATOR.match(name).groups()
        select, kind = selects[f"{owner}.{instance}"]
        output = f"net eco15_isolated_{len(entries)}"
        entries.append((name, inst.cell, {"A": f"pin {tcl(registers[0])} D", "B": select, "X": output}))
        points += [(register, "D", output) for register in registers]
        group = groups.setdefault(f"{owner}.{instance}", {"cells": 0, "registers": 0, "selects": Counter()})
        group["cells"] += 1
        group["registers"] += len(registers)
        group["selects"][kind] += 1
    twice = [register for register, count in fed.items() if count > 1]
    if twice:
        sys.exit(f"FAIL registers fed by more than one isolating cell: {twice[:5]}")

    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/isolation_plan.py from {args.patched} and {args.released}\n")
        handle.write("set eco_cells {\n")
        for name, (inst, connections) in sorted(cone_cells.items()):
            wiring = " ".join(f"{pin} {tcl(net)}" for pin, net in connections.items())
            handle.write(f"  {{{tcl('eco15_' + name)} {inst.cell} {{{wiring}}}}}\n")
        for name, master, connections in entries:
            wiring = " ".join(f"{pin} {tcl(net)}" for pin, net in connections.items())
            handle.write(f"  {{{tcl(name)} {master} {{{wiring}}}}}\n")
        handle.write("}\nset eco_points {\n")
        for register, pin, net in points:
            handle.write(f"  {{{tcl(register)} {pin} {tcl(net)}}}\n")
        handle.write("}\n")

    with open(args.record, "w") as handle:
        handle.write(f"{'group':70} {'cells':>6} {'registers':>9}  select\n")
        for group, figures in sorted(groups.items()):
            selects = ", ".join(f"{count} {kind}" for kind, count in sorted(figures["selects"].items()))
            handle.write(f"{group:70} {figures['cells']:6d} {figures['registers']:9d}  {selects}\n")
        handle.write(f"{'total':70} {len(entries):6d} {len(points):9d}  {len(cone_cells)} cone gates\n")
    print(f"isolating cells {len(entries)}, registers rewired {len(points)}, select cone gates {len(cone_cells)}, groups {len(groups)}")


if __name__ == "__main__":
    main()
