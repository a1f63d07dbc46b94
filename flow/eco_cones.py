"""Fan-in cones of the changed points and the new registers, as a patch for the routed database.

The cones are copied from the patched synthesis down to its registers, macros
and ports, whose names the database keeps. Gate and net names of the two
syntheses do not match, so every gate of a cone is new. A new register's reset
pin takes the net that a register with the same reset net has in the database.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402


def liberty_pins(paths):
    """cell -> {pin: direction}, and the cells that hold state"""
    pins = {}
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pins[cell] = {}
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                if match.group(1) in ("input", "output"):
                    pins[cell][pin] = match.group(1)
                pin = None
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                stateful.add(cell)
    return pins, stateful


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis")
    parser.add_argument("--patched", required=True, help="patched synthesis")
    parser.add_argument("--changed", required=True, help="changed points, 'instance pin' or 'port name'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-master", required=True, help="register cell -> scan cell, as FROM:TO")
    parser.add_argument("--out", required=True, help="Tcl patch")
    args = parser.parse_args()

    pins, stateful = liberty_pins(args.lib)
    scan_master = dict(item.split(":") for item in args.scan_master.split(","))
    released = netlist.read(args.released, args.top)
    patched = netlist.read(args.patched, args.top)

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
        if inst.cell not in pins:
            sys.exit(f"{args.patched}: cell {inst.cell} of {inst.name} is in no Liberty file")
        for pin, bits in inst.pins.items():
            for bit in bits:
                if pins[inst.cell].get(pin) == "output":
                    drivers[alias(bit)] = (inst, pin)
                else:
                    loads.setdefault(alias(bit), []).append((inst, pin))
    inputs = set()
    for name, direction in patched.ports.items():
        if direction == "input":
            if name in patched.widths:
                msb, lsb = patched.widths[name]
                inputs |= {f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)}
            else:
                inputs.add(name)

    def leaf(bit):
        """how the database finds a net that the cone reads, or None for a gate of the cone"""
        bit = alias(bit)
        if bit in ("1'b0", "1'b1"):
            return f"const {bit[-1]}"
        if bit in inputs:
            return f"port {tcl(bit)}"
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"{args.patched}: net {bit} has no driver")
        inst, pin = driver
        if inst.cell in stateful or pin not in ("X", "Y"):
            if inst.name not in released.instances:
                return f"new {tcl(inst.name)} {pin}"
            return f"pin {tcl(inst.name)} {pin}"
        return None

    # changed points and the new registers' pins
    points = []
    for line in open(args.changed):
        kind, name = line.split()[0], " ".join(line.split()[1:])
        if kind == "port":
            continue
        if kind not in patched.instances:
            sys.exit(f"{args.changed}: {kind} is not in the patched synthesis")
        points.append((kind, name))
    ports = [line.split(None, 1)[1].strip() for line in open(args.changed) if line.startswith("port ")]
    new_registers = sorted(name for name, inst in patched.instances.items()
                           if inst.cell in stateful and name not in released.instances)
    gone = sorted(name for name, inst in released.instances.items()
                  if inst.cell in stateful and name not in patched.instances)
    if gone:
        sys.exit(f"registers removed by the patch are not handled: {gone}")

    # a port that differs only through the register driving it needs no new wiring
    for port in ports:
        driver = drivers.get(alias(port))
        if driver is None or driver[0].cell not in stateful or driver[0].name not in released.instances:
            sys.exit(f"port {port} is not driven straight from a released register in {args.patched}")

    # cones, gate by gate from each point down to the leaves
    cells = {}
    nets = {}

    def net_of(bit):
        found = leaf(bit)
        if found is not None:
            return found
        bit = alias(bit)
        if bit not in nets:
            nets[bit] = f"net eco_net_{len(nets)}"
            inst, _ = drivers[bit]
            cells[inst.name] = None
            cells[inst.name] = (inst, {pin: net_of(b[0]) for pin, b in inst.pins.items() if b})
        return nets[bit]

    reconnect = []
    for inst_name, pin in points:
        bits = patched.instances[inst_name].pins[pin]
        reconnect.append((inst_name, pin, net_of(bits[0])))

    flops = []
    for name in new_registers:
        inst = patched.instances[name]
        if inst.cell not in scan_master:
            sys.exit(f"new register {name} is a {inst.cell}, which has no scan cell given")
        connections = {}
        for pin, bits in inst.pins.items():
            if not bits or pins[inst.cell].get(pin) == "output":
                continue
            if pin == "CLK":
                connections[pin] = f"clock {tcl(clock_root(alias(bits[0]), drivers, inputs, alias))}"
            elif pin == "RESET_B":
                connections[pin] = sibling(alias(bits[0]), loads, released, name)
            else:
                connections[pin] = net_of(bits[0])
        flops.append((name, scan_master[inst.cell], connections))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {args.patched} and {args.changed}\n")
        handle.write("set eco_cells {\n")
        for name, (inst, connections) in sorted(cells.items(), key=lambda item: item[0]):
            wiring = " ".join(f"{pin} {tcl(net)}" for pin, net in connections.items())
            handle.write(f"  {{{tcl(name)} {inst.cell} {{{wiring}}}}}\n")
        handle.write("}\nset eco_points {\n")
        for inst_name, pin, net in reconnect:
            handle.write(f"  {{{tcl(inst_name)} {pin} {tcl(net)}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name, master, connections in flops:
            wiring = " ".join(f"{pin} {tcl(net)}" for pin, net in connections.items())
            handle.write(f"  {{{tcl(name)} {master} {{{wiring}}}}}\n")
        handle.write("}\n")
    print(f"points {len(reconnect)}, new registers {len(flops)}, cone gates {len(cells)}, cone nets {len(nets)}")


def clock_root(bit, drivers, inputs, alias):
    """the port or clock gate behind a clock pin, through buffers"""
    for _ in range(100):
        if bit in inputs:
            return f"port {bit}"
        inst, pin = drivers[bit]
        if pin == "GCLK":
            return f"gate {inst.name}"
        if not re.match(r"sg13g2_(buf|clkbuf)_", inst.cell):
            sys.exit(f"clock net {bit} is driven by {inst.cell} {inst.name}")
        bit = alias(inst.pins["A"][0])
    sys.exit(f"clock net {bit}: no root within 100 buffers")


def sibling(bit, loads, released, name):
    """the database net of a released register that shares this reset net"""
    for inst, pin in loads.get(bit, []):
        if pin == "RESET_B" and inst.name in released.instances and inst.name != name:
            return f"pin {tcl(inst.name)} RESET_B"
    sys.exit(f"new register {name}: no released register shares its reset net")


if __name__ == "__main__":
    main()
