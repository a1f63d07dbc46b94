#!/usr/bin/env python3
import argparse
import re
import sys

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
SHORT = 2.0


def read_pin_shapes(paths):
    """master -> (width, height, {pin: [Metal1 rects]}) in um"""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master and words[0] == "SIZE":
                masters[master][0], masters[master][1] = float(words[1]), float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer == "Metal1":
                masters[master][2].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif master and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = layer = None
            elif master and words[0] == "END" and words[1:2] == [master]:
                master = None
    return masters


def placed_rect(rect, place, size):
    x0, y0, x1, y1 = rect
    x, y, orientation = place
    width, height = size
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise SystemExit(f"FAIL orientation {orientation} is not handled")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def statements(lines, section):
    """(start, end) line ranges of each statement of a DEF section"""
    inside, start, ranges = False, None, []
    for index, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            break
        if not inside:
            continue
        if start is None and line.strip().startswith("- "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            ranges.append((start, index + 1))
            start = None
    return ranges


def parse_net(text):
    head, _, routed = text.partition("+ ROUTED ")
    if not routed:
        return head, [], ""
    routed, _, tail = routed.rpartition(";")
    parts = [part.strip() for part in re.split(r"\s+NEW\s+", routed.strip())]
    elements = []
    for part in parts:
        tokens = part.split()
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0])
        resolved, last = [], None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            resolved.append(last)
        vias = [token for token in tokens[1:] if re.match(r"^(Top)?Via\d", token)]
        if len(resolved) > 2 or len(vias) > 1 or (vias and len(resolved) != 1):
            raise SystemExit(f"FAIL a wiring element is not a single segment, via or patch: {part}")
        if vias:
            kind = "via"
            via_layer = vias[0].split("_")[0]
            if via_layer not in VIA_LAYERS:
                raise SystemExit(f"FAIL unknown via {vias[0]}")
            nodes = [(VIA_LAYERS[via_layer][0], *resolved[0]), (VIA_LAYERS[via_layer][1], *resolved[0])]
        elif "RECT" in part:
            kind = "patch"
            nodes = [(layer, *resolved[0])]
        elif len(resolved) == 2:
            kind = "wire"
            nodes = [(layer, *resolved[0]), (layer, *resolved[1])]
        else:
            kind = "point"
            nodes = [(layer, *resolved[0])]
        elements.append({"text": part, "kind": kind, "nodes": nodes, "layer": layer, "points": resolved})
    return head, elements, tail


def length(element, dbu):
    if element["kind"] != "wire":
        return 0.0
    (x0, y0), (x1, y1) = element["points"]
    return (abs(x1 - x0) + abs(y1 - y0)) / dbu


def touches(element, node):
    layer, x, y = node
    if element["kind"] == "wire":
        if element["layer"] != layer:
            return False
        (x0, y0), (x1, y1) = element["points"]
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)
    return node in element["nodes"]


def cut(elements, pin_rects, dbu):
    """drops the wiring from each pin in pin_rects up to the first junction or long wire"""
    removed = set()
    starts = []
    for rect in pin_rects:
        x0, y0, x1, y1 = (round(value * dbu) for value in rect)
        for index, element in enumerate(elements):
            for layer, x, y in element["nodes"]:
                if layer == "Metal1" and x0 <= x <= x1 and y0 <= y <= y1:
                    starts.append(index)
    if not starts:
        return removed
    changed = True
    queue = list(dict.fromkeys(starts))
    while changed:
        changed = False
        for index in queue:
            if index in removed:
                continue
            removed.add(index)
            changed = True
            for node in elements[index]["nodes"]:
                others = [other for other, element in enumerate(elements)
                          if other not in removed and element["kind"] != "patch" and touches(element, node)]
                if len(others) == 1 and length(elements[others[0]], dbu) <= SHORT:
                    queue.append(others[0])

    # patches left on no kept wire or via
    for index, element in enumerate(elements):
        if element["kind"] == "patch" and index not in removed:
            node = element["nodes"][0]
            if not any(other not in removed and other != index and elements[other]["kind"] != "patch"
                       and touches(elements[other], node) for other in range(len(elements))):
                removed.add(index)
    return removed


def main():
    parser = argparse.ArgumentParser(description="cuts the wiring of pins that a metal-only change took off their nets")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--connected", required=True, help="DEF with the new connections and the released wiring")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    masters = read_pin_shapes(arguments.lef)
    before = open(arguments.before).read().splitlines(keepends=True)
    lines = open(arguments.connected).read().splitlines(keepends=True)
    dbu = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    places = {}
    for start, end in statements(lines, "COMPONENTS"):
        words = " ".join(line.strip() for line in lines[start:end]).split()
        at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if at:
            places[words[1]] = (words[2], int(words[at[0] + 2]) / dbu, int(words[at[0] + 3]) / dbu, words[at[0] + 5])

    def connections(text):
        head = text.partition("+ ")[0]
        return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))

    old_pins = {}
    for start, end in statements(before, "NETS"):
        text = " ".join(line.strip() for line in before[start:end])
        old_pins[text.split()[1]] = connections(text)

    record = []
    output = list(lines)
    for start, end in reversed(statements(lines, "NETS")):
        text = " ".join(line.strip() for line in lines[start:end])
        name = text.split()[1]
        left = old_pins.get(name, set()) - connections(text)
        if not left:
            continue
        head, elements, tail = parse_net(text)
        rects = []
        for owner, pin in sorted(left):
            if owner not in places:
                raise SystemExit(f"FAIL {owner} of net {name} is not placed")
            master, x, y, orientation = places[owner]
            width, height, pins = masters[master]
            if pin not in pins:
                raise SystemExit(f"FAIL no Metal1 shape of {master}/{pin}")
            rects += [placed_rect(rect, (x, y, orientation), (width, height)) for rect in pins[pin]]
        removed = cut(elements, rects, dbu)
        if not removed:
            raise SystemExit(f"FAIL net {name}: no wiring reaches {sorted(left)}")
        kept = [element for index, element in enumerate(elements) if index not in removed]
        record.append(f"{name}: {' '.join(owner + '/' + pin for owner, pin in sorted(left))} taken off; "
                      f"{len(removed)} of {len(elements)} wiring elements cut")
        for index in sorted(removed):
            record.append(f"  cut {elements[index]['text']}")
        body = "    " + head.strip() + "\n"
        if kept:
            body += "      + ROUTED " + "\n      NEW ".join(element["text"] for element in kept)
        body += " ;\n" if not tail.strip() else " " + tail.strip() + " ;\n"
        output[start:end] = [body]
    with open(arguments.out, "w") as out:
        out.writelines(output)
    with open(arguments.record, "w") as out:
        out.write("\n".join(record) + "\n")
    print("\n".join(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
