#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_cut import VIA_LAYERS, parse_net, statements

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES")


def section_text(lines, section):
    inside, found = False, []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        if inside:
            found.append(line)
        if line.startswith("END " + section):
            return "".join(found)
    raise SystemExit(f"FAIL no {section} section")


def nets_of(lines):
    found = {}
    for start, end in statements(lines, "NETS"):
        text = " ".join(line.strip() for line in lines[start:end])
        found[text.split()[1]] = text
    return found


def element_layers(element):
    if element["kind"] == "via":
        return {re.search(r"((Top)?Via\d)", element["text"]).group(1)}
    return {element["layer"]}


def covered(old, new_elements):
    """an old element is kept as it was, or a wire lies inside a new wire of its layer"""
    if any(old["text"] == new["text"] for new in new_elements):
        return True
    if old["kind"] != "wire":
        return False
    (x0, y0), (x1, y1) = old["points"]
    for new in new_elements:
        if new["kind"] != "wire" or new["layer"] != old["layer"]:
            continue
        (u0, v0), (u1, v1) = new["points"]
        if x0 == x1 == u0 == u1 and min(v0, v1) <= min(y0, y1) and max(y0, y1) <= max(v0, v1):
            return True
        if y0 == y1 == v0 == v1 and min(u0, u1) <= min(x0, x1) and max(x0, x1) <= max(u0, u1):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="holds a metal-only change to its released layout")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cut", required=True, help="record of the cut wiring")
    parser.add_argument("--layers", required=True, help="layers that may change, such as Metal1,Via1,Metal2,Via2,Metal3")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    before = open(arguments.before).read().splitlines(keepends=True)
    after = open(arguments.after).read().splitlines(keepends=True)
    allowed = set(arguments.layers.split(","))
    failures, record = [], []

    for section in SECTIONS:
        if section_text(before, section) != section_text(after, section):
            failures.append(f"the {section} section differs")

    cut = {}
    net = None
    for line in open(arguments.cut):
        if not line.startswith("  cut "):
            net = line.split(":")[0]
            continue
        cut.setdefault(net, []).append(line[len("  cut "):].strip())

    old_nets, new_nets = nets_of(before), nets_of(after)
    for name in sorted(set(old_nets) - set(new_nets)):
        failures.append(f"net {name} is gone")
    touched = [name for name in sorted(new_nets) if old_nets.get(name) != new_nets[name]]
    for name in touched:
        _, new_elements, _ = parse_net(new_nets[name])
        old_elements = parse_net(old_nets[name])[1] if name in old_nets else []
        cut_texts = cut.get(name, [])
        kept = [element for element in old_elements if element["text"] not in cut_texts]
        if len(kept) + len(cut_texts) != len(old_elements):
            failures.append(f"net {name}: the cut record names wiring that the released net does not have")
        lost = [element["text"] for element in kept if not covered(element, new_elements)]
        for text in lost:
            failures.append(f"net {name}: released wiring {text} is not kept")
        added = [element for element in new_elements if not any(element["text"] == old["text"] for old in old_elements)]
        layers = set().union(*(element_layers(element) for element in added)) if added else set()
        for layer in sorted(layers - allowed):
            failures.append(f"net {name}: new wiring on {layer}")
        high_before = sorted(element["text"] for element in old_elements if not element_layers(element) <= allowed)
        high_after = sorted(element["text"] for element in new_elements if not element_layers(element) <= allowed)
        if high_before != high_after:
            failures.append(f"net {name}: wiring outside {arguments.layers} changed")
        record.append(f"{name}: {'new net' if name not in old_nets else 'changed'}; {len(old_elements)} released elements, "
                      f"{len(cut_texts)} cut, {len(new_elements)} now, {len(added)} added on {' '.join(sorted(layers)) or 'nothing'}; "
                      f"from Via3 up {len(high_before)} before and {len(high_after)} after")
        for text in high_before:
            record.append(f"  held {text}")

    record.append(f"nets changed or new: {len(touched)} of {len(new_nets)}")
    for failure in failures:
        record.append(f"FAIL {failure}")
    with open(arguments.record, "w") as out:
        out.write("\n".join(record) + "\n")
    print("\n".join(record))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
