#!/usr/bin/env python3
import argparse
import bisect
import re
import struct
import sys
import zlib
from collections import defaultdict

THRESHOLDS = (0.6, 0.8, 0.9, 1.0)


class Refusal(Exception):
    pass


def refuse(message):
    raise Refusal(message)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        refuse(f"{message} (see --help)")


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        refuse(f"cannot read the {what} {path}: {error.strerror}")


# settings

def read_settings(paths):
    values = {}
    for path in paths:
        for line in read_text(path, "settings").splitlines():
            match = re.match(r"\s*set\s+(route_adjustments|signal_layers)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    if "route_adjustments" not in values:
        refuse("no setting names route_adjustments")
    words = values["route_adjustments"]
    if len(words) % 2:
        refuse(f"route_adjustments is not a list of layer and value pairs: {' '.join(words)}")
    adjustments = {}
    for layer, value in zip(words[0::2], words[1::2]):
        try:
            adjustments[layer] = float(value)
        except ValueError:
            refuse(f"route_adjustments gives {layer} the value {value}")
        if not 0.0 <= adjustments[layer] < 1.0:
            refuse(f"route_adjustments gives {layer} the value {value}")
    values["route_adjustments"] = adjustments
    return values


# lef

class Tokens:
    def __init__(self, text, path):
        self.items = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if token[0] != "#"]
        self.index = 0
        self.path = path

    def more(self):
        return self.index < len(self.items)

    def next(self):
        if self.index >= len(self.items):
            refuse(f"{self.path} ends inside a block")
        self.index += 1
        return self.items[self.index - 1]

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.next().upper() == "END" and self.next() == name:
                return


class Lef:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.macros = {}
        self.vias = {}

    def read(self, path):
        tokens = Tokens(read_text(path, "LEF"), path)
        while tokens.more():
            token = tokens.next().upper()
            if token == "LAYER":
                self.read_layer(tokens, tokens.next())
            elif token == "VIA":
                self.read_via(tokens, tokens.next())
            elif token == "MACRO":
                self.read_macro(tokens, tokens.next())
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                tokens.skip_block(tokens.next())
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.skip_block(token)
            elif token == "BEGINEXT":
                while tokens.next().upper() != "ENDEXT":
                    pass
            elif token == "END":
                if tokens.next().upper() == "LIBRARY":
                    return
            else:
                tokens.statement(token)

    def read_layer(self, tokens, name):
        layer = {"name": name, "type": None, "direction": None, "pitch": None, "offset": None,
                 "width": 0.0, "spacing": [], "table": None}
        while True:
            token = tokens.next()
            if token.upper() == "END":
                if tokens.next() == name:
                    break
                continue
            words = tokens.statement(token)
            key = words[0].upper()
            if key == "TYPE":
                layer["type"] = words[1].upper()
            elif key == "DIRECTION":
                layer["direction"] = words[1].upper()
            elif key in ("PITCH", "OFFSET"):
                numbers = [float(word) for word in words[1:3]]
                layer[key.lower()] = (numbers[0], numbers[-1])
            elif key == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif key == "SPACING" and len(words) == 2:
                layer["spacing"].append(float(words[1]))
            elif key == "SPACINGTABLE" and len(words) > 2 and words[1].upper() == "PARALLELRUNLENGTH":
                first = words.index("WIDTH")
                columns = len(words[2:first])
                rows = []
                rest = words[first:]
                while rest:
                    rows.append((float(rest[1]), [float(word) for word in rest[2:2 + columns]]))
                    rest = rest[2 + columns:]
                layer["table"] = rows
        self.layers[name] = layer
        if layer["type"] == "ROUTING":
            self.order.append(name)

    def read_shapes(self, tokens):
        shapes = []
        layer = None
        while True:
            token = tokens.next()
            if token.upper() == "END":
                return shapes
            words = tokens.statement(token)
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[1].upper() == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))

    def read_via(self, tokens, name):
        rects = []
        layer = None
        while True:
            token = tokens.next()
            if token.upper() == "END":
                if tokens.next() == name:
                    break
                continue
            if token.upper() == "DEFAULT":
                continue
            words = tokens.statement(token)
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
                rects.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        self.vias[name] = rects

    def read_macro(self, tokens, name):
        macro = {"name": name, "class": None, "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}, "obs": []}
        while True:
            token = tokens.next()
            if token.upper() == "END":
                if tokens.next() == name:
                    break
                continue
            if token.upper() == "PIN":
                pin_name = tokens.next()
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                while True:
                    token = tokens.next()
                    if token.upper() == "END":
                        if tokens.next() == pin_name:
                            break
                        continue
                    if token.upper() == "PORT":
                        pin["shapes"] += self.read_shapes(tokens)
                        continue
                    words = tokens.statement(token)
                    if words[0].upper() == "DIRECTION":
                        pin["direction"] = words[1].upper()
                    elif words[0].upper() == "USE":
                        pin["use"] = words[1]
                macro["pins"][pin_name] = pin
            elif token.upper() == "OBS":
                macro["obs"] += self.read_shapes(tokens)
            else:
                words = tokens.statement(token)
                if words[0].upper() == "CLASS":
                    macro["class"] = words[1].upper()
                elif words[0].upper() == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0].upper() == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
        self.macros[name] = macro

    def spacing(self, layer, width):
        record = self.layers[layer]
        if record["table"]:
            value = record["table"][0][1][-1]
            for row_width, values in record["table"]:
                if width >= row_width:
                    value = values[-1]
            return value
        return max(record["spacing"], default=0.0)


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    if not lef.order:
        refuse("the LEF files define no routing layer")
    return lef


# def

def place_point(x, y, width, height, orientation):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FE":
        return height - y, width - x
    return y, x


def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            refuse(f"{path} has no {name} section")
        return 0, []
    statements = [part.split() for part in match.group(2).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-":
            refuse(f"{path}: cannot read the {name} entry '{' '.join(words[:6])}'")
    if len(statements) != int(match.group(1)):
        refuse(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return int(match.group(1)), statements


def before_options(words):
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0:
            return words[:index], words[index:]
    return words, []


class Design:
    def read(self, path, lef):
        text = read_text(path, "DEF")
        self.path = path
        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        self.units = int(match.group(1)) if match else 100
        match = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not match:
            refuse(f"{path} has no DIEAREA")
        numbers = [int(word) for word in re.findall(r"-?\d+", match.group(1))]
        xs, ys = numbers[0::2], numbers[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        if self.die[2] <= self.die[0] or self.die[3] <= self.die[1]:
            refuse(f"{path} has an empty DIEAREA")

        self.tracks = {"X": [], "Y": []}
        for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(.*?);", text, re.M):
            words = match.group(5).split()
            layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
            self.tracks[match.group(1)].append((int(match.group(2)), int(match.group(3)), int(match.group(4)), layers))

        self.read_components(text, lef)
        self.read_vias(text, lef)
        self.read_pins(text)
        self.read_special(text, lef)
        self.read_nets(text)

    def read_components(self, text, lef):
        count, statements = section(text, "COMPONENTS", self.path)
        if not count:
            refuse(f"{self.path} has no components")
        self.components = {}
        for words in statements:
            name, master = plain(words[1]), words[2]
            if master not in lef.macros:
                refuse(f"{self.path}: component {name} is a {master}, which no LEF defines")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)

    def macro_boxes(self, lef):
        boxes = []
        for name, (master, place) in sorted(self.components.items()):
            if lef.macros[master]["class"] != "BLOCK":
                continue
            if place is None:
                refuse(f"{self.path}: macro {name} is not placed")
            width, height = (round(value * self.units) for value in lef.macros[master]["size"])
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append({"name": name, "master": master, "box": (place[0], place[1], place[0] + width, place[1] + height)})
        return boxes

    def read_vias(self, text, lef):
        self.vias = {}
        for words in section(text, "VIAS", self.path, required=False)[1]:
            name = words[1]
            options = " ".join(words[2:]).split("+")
            fields = {}
            rects = []
            for option in options:
                parts = option.split()
                if not parts:
                    continue
                if parts[0] in ("RECT", "POLYGON"):
                    numbers = [int(word) for word in parts[2:] if re.match(r"^-?\d+$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    rects.append((parts[1], min(xs), min(ys), max(xs), max(ys)))
                else:
                    fields[parts[0]] = parts[1:]
            if "VIARULE" in fields:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                enclosure = [int(value) for value in fields["ENCLOSURE"]]
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
                offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
                bottom, _, top = fields["LAYERS"]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                for layer, centre_x, centre_y, extra_x, extra_y in (
                        (bottom, origin_x + offset[0], origin_y + offset[1], enclosure[0], enclosure[1]),
                        (top, origin_x + offset[2], origin_y + offset[3], enclosure[2], enclosure[3])):
                    rects.append((layer, centre_x - half_x - extra_x, centre_y - half_y - extra_y,
                                  centre_x + half_x + extra_x, centre_y + half_y + extra_y))
            self.vias[name] = rects

    def via_rects(self, name, lef):
        if name in self.vias:
            return self.vias[name]
        if name in lef.vias:
            return [(layer, x0 * self.units, y0 * self.units, x1 * self.units, y1 * self.units)
                    for layer, x0, y0, x1, y1 in lef.vias[name]]
        refuse(f"{self.path}: special wiring uses the via {name}, which neither the DEF nor the LEF defines")

    def read_pins(self, text):
        self.ports = {}
        for words in section(text, "PINS", self.path, required=False)[1]:
            name = plain(words[1])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            centre = (0, 0)
            place = None
            for index, word in enumerate(words):
                if word == "LAYER" and place is None:
                    numbers = [int(value) for value in words[index + 2:index + 12] if re.match(r"^-?\d+$", value)][:4]
                    centre = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and place is None:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            position = None
            if place:
                dx, dy = place_point(centre[0], centre[1], 0, 0, place[2])
                position = (place[0] + dx, place[1] + dy)
            self.ports[name] = (direction, position)

    def read_special(self, text, lef):
        self.special = defaultdict(list)
        for words in section(text, "SPECIALNETS", self.path, required=False)[1]:
            _, rest = before_options(words[2:])
            index = 0
            layer = None
            width = 0
            point = None
            while index < len(rest):
                word = rest[index]
                if word == "+" and rest[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1
                elif word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                    index += 2 if word == "SHIELD" else 1
                    layer, width = rest[index], int(rest[index + 1])
                    point = None
                    index += 2
                elif word == "+" and rest[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                    index += 3
                elif word == "+" and rest[index + 1] == "FIXEDBUMP":
                    index += 2
                elif word == "+" and rest[index + 1] == "PROPERTY":
                    index += 4
                elif word == "+" and rest[index + 1] in ("RECT", "POLYGON"):
                    shape_layer = rest[index + 2]
                    index += 3
                    numbers = []
                    while index < len(rest) and rest[index] != "+" and rest[index] != "NEW":
                        if re.match(r"^-?\d+$", rest[index]):
                            numbers.append(int(rest[index]))
                        index += 1
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.special[shape_layer].append((min(xs), min(ys), max(xs), max(ys)))
                elif word == "+":
                    refuse(f"{self.path}: cannot read the special wiring option + {rest[index + 1]}")
                elif word == "(":
                    close = rest.index(")", index)
                    values = rest[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and width:
                        half = width / 2
                        self.special[layer].append((min(point[0], x) - half, min(point[1], y) - half,
                                                    max(point[0], x) + half, max(point[1], y) + half))
                    point = (x, y)
                    index = close + 1
                elif re.match(r"^[A-Za-z_]", word) and point is not None:
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index + 1 < len(rest) and rest[index + 1] == "DO":
                        columns, rows = int(rest[index + 2]), int(rest[index + 4])
                        step_x, step_y = int(rest[index + 6]), int(rest[index + 7])
                        index += 7
                    for via_layer, x0, y0, x1, y1 in self.via_rects(word, lef):
                        for column in range(columns):
                            for row in range(rows):
                                dx, dy = point[0] + column * step_x, point[1] + row * step_y
                                self.special[via_layer].append((x0 + dx, y0 + dy, x1 + dx, y1 + dy))
                    index += 1
                else:
                    refuse(f"{self.path}: cannot read the special wiring near '{' '.join(rest[index:index + 6])}'")

    def read_nets(self, text):
        self.nets = {}
        self.net_use = {}
        for words in section(text, "NETS", self.path, required=False)[1]:
            name = plain(words[1])
            head, options = before_options(words[2:])
            pins = []
            index = 0
            while index < len(head):
                if head[index] != "(":
                    refuse(f"{self.path}: cannot read the connections of net {name}")
                close = head.index(")", index)
                pins.append((plain(head[index + 1]), head[index + 2]))
                index = close + 1
            self.nets[name] = pins
            self.net_use[name] = options[options.index("USE") + 1] if "USE" in options else "SIGNAL"


# guides

def read_guides(path, lef, layers, design):
    text = read_text(path, "guide file")
    if not text.strip():
        refuse(f"the guide file {path} is empty")
    guides = defaultdict(list)
    net = None
    state = "name"
    widths = defaultdict(int)
    die = design.die
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if state == "name":
            if not words:
                continue
            if len(words) != 1 or words[0] in "()":
                refuse(f"{path} line {number}: expected a net name, found '{line[:60]}'")
            net = plain(words[0])
            if net in guides:
                refuse(f"{path} line {number}: net {net} has guides twice")
            state = "open"
        elif state == "open":
            if words != ["("]:
                refuse(f"{path} line {number}: expected '(' after net {net}, found '{line[:60]}'")
            state = "boxes"
        elif words == [")"]:
            if not guides[net]:
                refuse(f"{path} line {number}: net {net} has no guide box")
            state = "name"
        else:
            if len(words) != 5 or not all(re.match(r"^-?\d+$", word) for word in words[:4]):
                refuse(f"{path} line {number}: cannot read the guide '{line[:60]}' of net {net}")
            layer = words[4]
            if layer not in lef.layers:
                refuse(f"guide layer {layer} of net {net} ({path} line {number}) is not a layer of the LEF")
            if layer not in layers:
                refuse(f"guide layer {layer} of net {net} ({path} line {number}) is not one of the signal layers {', '.join(layers)}")
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            if x1 <= x0 or y1 <= y0 or x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                refuse(f"{path} line {number}: the guide {x0} {y0} {x1} {y1} of net {net} is empty or leaves the die")
            guides[net].append((layer, x0, y0, x1, y1))
            widths[min(x1 - x0, y1 - y0)] += 1
    if state != "name":
        refuse(f"the guide file {path} ends inside the guides of net {net}")
    if not guides:
        refuse(f"the guide file {path} holds no guides")

    unknown = sorted(name for name in guides if name not in design.nets)
    if unknown:
        refuse(f"{len(unknown)} of the {len(guides)} nets in {path} are not in {design.path}, first {', '.join(unknown[:3])}")
    missing = sorted(name for name, pins in design.nets.items() if len(pins) > 1 and name not in guides)
    if missing:
        refuse(f"{len(missing)} nets of {design.path} with two or more pins have no guides in {path}, first {', '.join(missing[:3])}")
    gcell = max(widths.items(), key=lambda item: item[1])[0]
    return guides, gcell


# layers, tracks and blockages

def signal_layers(lef, settings):
    words = settings.get("signal_layers")
    if not words:
        refuse("no setting names signal_layers")
    if len(words) == 1 and "-" in words[0]:
        low, high = words[0].split("-")
        if low not in lef.order or high not in lef.order:
            refuse(f"signal_layers {words[0]} names a layer that is no routing layer of the LEF")
        return lef.order[lef.order.index(low):lef.order.index(high) + 1]
    for word in words:
        if word not in lef.order:
            refuse(f"signal_layers names {word}, which is no routing layer of the LEF")
    return words


def track_positions(design, lef, layer):
    record = lef.layers[layer]
    if record["direction"] not in ("HORIZONTAL", "VERTICAL"):
        refuse(f"the LEF gives {layer} no direction")
    horizontal = record["direction"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    pitch = round((record["pitch"][1] if horizontal else record["pitch"][0]) * design.units)
    for start, count, step, names in design.tracks[axis]:
        if layer in names:
            return [start + step * index for index in range(count)], step, "DEF", pitch
    offset = round(((record["offset"] or (0.0, 0.0))[1 if horizontal else 0]) * design.units)
    low, high = (design.die[1], design.die[3]) if horizontal else (design.die[0], design.die[2])
    positions = []
    position = low + offset
    while position <= high:
        positions.append(position)
        position += pitch
    return positions, pitch, "LEF", pitch


def macro_layers(lef, macros):
    layers = set()
    for macro in macros:
        layers |= {shape[0] for shape in lef.macros[macro["master"]]["obs"] if shape[0] in lef.order}
    return layers


def layer_blockages(design, lef, layer, macros, blocked_layers):
    horizontal = lef.layers[layer]["direction"] == "HORIZONTAL"
    minimum = lef.layers[layer]["width"] * design.units
    blockages = []
    if layer in blocked_layers:
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            blockages.append((y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1))
    for x0, y0, x1, y1 in design.special.get(layer, []):
        margin = lef.spacing(layer, min(x1 - x0, y1 - y0) / design.units) * design.units + minimum / 2
        x0, y0, x1, y1 = x0 - margin + 1, y0 - margin + 1, x1 + margin - 1, y1 + margin - 1
        blockages.append((y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1))
    return blockages


def blocked_per_track(positions, blockages):
    blocked = defaultdict(list)
    for cross0, cross1, along0, along1 in blockages:
        for index in range(bisect.bisect_left(positions, cross0), bisect.bisect_right(positions, cross1)):
            blocked[index].append((along0, along1))
    return blocked


def free_intervals(blocks, low, high, gap):
    merged = []
    for start, end in sorted(blocks):
        if merged and start - merged[-1][1] < gap:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    free = []
    position = low
    for start, end in merged:
        if start > position:
            free.append((position, min(start, high)))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    return [(start, end) for start, end in free if end > start]


def macro_columns(macros):
    by_x = defaultdict(list)
    for macro in macros:
        by_x[macro["box"][0]].append(macro)
    columns = []
    for x in sorted(by_x):
        members = sorted(by_x[x], key=lambda macro: macro["box"][1])
        box = (min(m["box"][0] for m in members), min(m["box"][1] for m in members),
               max(m["box"][2] for m in members), max(m["box"][3] for m in members))
        columns.append({"box": box, "macros": members})
    return columns


def channels(column):
    macros = column["macros"]
    return [(column["box"][0], lower["box"][3], column["box"][2], upper["box"][1])
            for lower, upper in zip(macros, macros[1:]) if upper["box"][1] > lower["box"][3]]


# map

def tile_edges(low, high, tile):
    edges = [low]
    while high - (edges[-1] + tile) >= tile / 2:
        edges.append(edges[-1] + tile)
    return edges + [high]


class Grid:
    def __init__(self, die, tile, rects, extra_x, extra_y):
        self.die = die
        self.tile = tile
        xs, ys = set(extra_x), set(extra_y)
        for rect in [die] + rects:
            xs |= set(tile_edges(rect[0], rect[2], tile))
            ys |= set(tile_edges(rect[1], rect[3], tile))
        self.xs = sorted(x for x in xs if die[0] <= x <= die[2])
        self.ys = sorted(y for y in ys if die[1] <= y <= die[3])
        self.columns = len(self.xs) - 1
        self.rows = len(self.ys) - 1


def spread(cuts, start, end):
    index = max(bisect.bisect_right(cuts, start) - 1, 0)
    while index < len(cuts) - 1 and cuts[index] < end:
        overlap = min(end, cuts[index + 1]) - max(start, cuts[index])
        if overlap > 0:
            yield index, overlap
        index += 1


def layer_capacity(grid, positions, blocked, horizontal, gap):
    capacity = [0.0] * (grid.rows * grid.columns)
    cross_cuts, along_cuts = (grid.ys, grid.xs) if horizontal else (grid.xs, grid.ys)
    low, high = along_cuts[0], along_cuts[-1]
    for index, position in enumerate(positions):
        if position < cross_cuts[0] or position > cross_cuts[-1]:
            continue
        band = min(bisect.bisect_right(cross_cuts, position) - 1, len(cross_cuts) - 2)
        for start, end in free_intervals(blocked.get(index, []), low, high, gap):
            for cell, length in spread(along_cuts, start, end):
                capacity[band * grid.columns + cell if horizontal else cell * grid.columns + band] += length
    return capacity


def layer_demand(grid, boxes, capacity, horizontal, gcell):
    demand = [0.0] * (grid.rows * grid.columns)
    cross_cuts, along_cuts = (grid.ys, grid.xs) if horizontal else (grid.xs, grid.ys)
    wrong_way = 0
    for x0, y0, x1, y1 in boxes:
        along0, along1, cross0, cross1 = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        if along1 - along0 <= gcell < cross1 - cross0:
            wrong_way += 1
        along0, along1 = along0 + gcell / 2, along1 - gcell / 2
        if along1 <= along0:
            continue
        bands = list(spread(cross_cuts, cross0, cross1))
        for cell, length in spread(along_cuts, along0, along1):
            indices = [band * grid.columns + cell if horizontal else cell * grid.columns + band for band, _ in bands]
            weights = [overlap * capacity[index] / (cross_cuts[band + 1] - cross_cuts[band])
                       for (band, overlap), index in zip(bands, indices)]
            total = sum(weights)
            if total <= 0:
                weights = [overlap for _, overlap in bands]
                total = sum(weights)
            for index, weight in zip(indices, weights):
                demand[index] += length * weight / total
    return demand, wrong_way


def ratio(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return float("inf") if demand > 0 else 0.0


def gather(grid, sums, rect):
    edges_x = tile_edges(rect[0], rect[2], grid.tile)
    edges_y = tile_edges(rect[1], rect[3], grid.tile)
    pieces = {}
    for j in range(grid.rows):
        if grid.ys[j] < rect[1] or grid.ys[j + 1] > rect[3]:
            continue
        tile_y = bisect.bisect_right(edges_y, (grid.ys[j] + grid.ys[j + 1]) / 2) - 1
        for i in range(grid.columns):
            if grid.xs[i] < rect[0] or grid.xs[i + 1] > rect[2]:
                continue
            tile_x = bisect.bisect_right(edges_x, (grid.xs[i] + grid.xs[i + 1]) / 2) - 1
            piece = pieces.setdefault((tile_x, tile_y), [0.0] * 4)
            for slot in range(4):
                piece[slot] += sums[slot][j * grid.columns + i]
    result = []
    for (tile_x, tile_y), piece in sorted(pieces.items()):
        box = (edges_x[tile_x], edges_y[tile_y], edges_x[tile_x + 1], edges_y[tile_y + 1])
        horizontal, vertical = ratio(piece[0], piece[1]), ratio(piece[2], piece[3])
        result.append({"key": (tile_x, tile_y), "box": box, "area": (box[2] - box[0]) * (box[3] - box[1]), "sums": piece,
                       "h": horizontal, "v": vertical, "worse": max(horizontal, vertical)})
    return result


def shares(pieces):
    area = sum(piece["area"] for piece in pieces)
    result = {}
    for direction in ("h", "v", "worse"):
        result[direction] = [100.0 * sum(p["area"] for p in pieces if p[direction] > limit) / area for limit in THRESHOLDS]
    return result


def number(value):
    return "none" if value == float("inf") else f"{value:.2f}"


def figures(pieces, units, count):
    names = {"h": "horizontal", "v": "vertical", "worse": "worse of both"}
    lines = ["                 " + "".join(f"  > {limit:<5}" for limit in THRESHOLDS)]
    for direction, values in shares(pieces).items():
        lines.append(f"  {names[direction]:<15}" + "".join(f"  {value:5.1f} %" for value in values))
    lines.append("")
    lines.append(f"  {'x (um)':<19}{'y (um)':<19}{'horizontal':>11}{'vertical':>10}")
    for piece in sorted(pieces, key=lambda p: -p["worse"])[:count]:
        x0, y0, x1, y1 = (value / units for value in piece["box"])
        lines.append(f"  {x0:7.1f} - {x1:7.1f}  {y0:7.1f} - {y1:7.1f}  {number(piece['h']):>10}{number(piece['v']):>10}")
    return lines


# picture

STOPS = ((0.0, (8, 16, 96)), (0.3, (16, 80, 210)), (0.6, (24, 170, 64)), (0.8, (245, 220, 0)), (1.0, (220, 0, 0)))

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000", ">": "01000 00100 00010 00001 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "A": "01110 10001 10001 11111 10001 10001 10001",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
}


def colour(value):
    if value > 1.2:
        return (230, 0, 230)
    if value >= 1.0:
        return STOPS[-1][1]
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return STOPS[-1][1]


class Picture:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.put(x, y0, rgb)
            self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.put(x0, y, rgb)
            self.put(x1, y, rgb)

    def text(self, x, y, words, rgb, scale=2):
        for character in words.upper():
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(scale):
                            for dx in range(scale):
                                self.put(x + column * scale + dx, y + row * scale + dy, rgb)
            x += 6 * scale

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(path, grid, tiles, macros, tile_um):
    die = grid.die
    scale = 1160 / (die[2] - die[0])
    margin = 20
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    legend = 90
    picture = Picture(width + 2 * margin, height + 2 * margin + legend, (24, 24, 24))

    edges_x = tile_edges(die[0], die[2], grid.tile)
    edges_y = tile_edges(die[1], die[3], grid.tile)
    colours = {key: colour(tile["worse"]) if tile["worse"] != float("inf") else (230, 0, 230) for key, tile in tiles.items()}
    tile_of_x = [min(bisect.bisect_right(edges_x, die[0] + (px + 0.5) / scale) - 1, len(edges_x) - 2) for px in range(width)]
    for py in range(height):
        tile_y = min(bisect.bisect_right(edges_y, die[1] + (height - py - 0.5) / scale) - 1, len(edges_y) - 2)
        offset = 3 * ((margin + py) * picture.width + margin)
        row = b"".join(bytes(colours.get((tile_x, tile_y), (60, 60, 60))) for tile_x in tile_of_x)
        picture.pixels[offset:offset + 3 * width] = row

    def at(x, y):
        return margin + round((x - die[0]) * scale), margin + height - round((y - die[1]) * scale)

    picture.box(*at(die[0], die[3]), *at(die[2], die[1]), (200, 200, 200))
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        picture.box(*at(x0, y1), *at(x1, y0), (255, 255, 255))

    # legend strip
    bar_x, bar_y, bar_width, top = margin, margin + height + 34, 700, 1.4
    for px in range(bar_width):
        rgb = colour(top * px / (bar_width - 1))
        for py in range(16):
            picture.put(bar_x + px, bar_y + py, rgb)
    for step in range(8):
        value = step * 0.2
        px = bar_x + round(value / top * (bar_width - 1))
        for py in range(-4, 0):
            picture.put(px, bar_y + py, (220, 220, 220))
        picture.text(px - 18 if step else px, bar_y + 22, f"{value:.1f}", (220, 220, 220))
    caption = f"DEMAND / CAPACITY, WORSE OF HORIZONTAL AND VERTICAL, {tile_um:g} UM TILES"
    picture.text(margin, margin + height + 10, caption, (220, 220, 220))
    picture.write(path)


# main

def main():
    parser = Parser(description="congestion map of a placed layout from the global router's guides")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.tile <= 0:
        refuse(f"the tile size {args.tile} um is not positive")

    settings = read_settings(args.settings)
    lef = read_lefs(args.lef)
    layers = signal_layers(lef, settings)
    design = Design()
    design.read(args.def_path, lef)
    macros = design.macro_boxes(lef)
    columns = macro_columns(macros)
    if len(columns) != 2:
        refuse(f"{args.def_path} has {len(macros)} macros in {len(columns)} columns, and the regions need two")
    guides, gcell = read_guides(args.guides, lef, layers, design)
    units = design.units
    tile = args.tile * units
    blocked_layers = macro_layers(lef, macros)

    die = design.die
    line_memory, strip = columns
    regions = [
        ("west of the line memory column", [(die[0], die[1], line_memory["box"][0], die[3])]),
        ("channels of the line memory column", channels(line_memory)),
        ("between the columns", [(line_memory["box"][2], die[1], strip["box"][0], die[3])]),
        ("channels of the strip column", channels(strip)),
        ("rows north of the strip column", [(strip["box"][0], strip["box"][3], strip["box"][2], die[3])]),
        ("rows south of the strip column", [(strip["box"][0], die[1], strip["box"][2], strip["box"][1])]),
        ("east of the strip column", [(strip["box"][2], die[1], die[2], die[3])]),
    ]

    edges_x = [value for column in columns for value in (column["box"][0], column["box"][2])]
    edges_y = [value for macro in macros for value in (macro["box"][1], macro["box"][3])]
    grid = Grid(die, tile, [rect for _, rects in regions for rect in rects], edges_x, edges_y)

    boxes = defaultdict(list)
    for net_boxes in guides.values():
        for layer, x0, y0, x1, y1 in net_boxes:
            boxes[layer].append((x0, y0, x1, y1))

    # capacity and demand of each layer on the cut grid
    sums = [[0.0] * (grid.rows * grid.columns) for _ in range(4)]
    rows = []
    for layer in layers:
        horizontal = lef.layers[layer]["direction"] == "HORIZONTAL"
        positions, step, source, pitch = track_positions(design, lef, layer)
        blockages = layer_blockages(design, lef, layer, macros, blocked_layers)
        raw = layer_capacity(grid, positions, blocked_per_track(positions, blockages), horizontal, gcell)
        demand, wrong_way = layer_demand(grid, boxes[layer], raw, horizontal, gcell)
        adjustment = settings["route_adjustments"].get(layer, 0.0)
        slot = 0 if horizontal else 2
        for index in range(len(raw)):
            sums[slot][index] += demand[index]
            sums[slot + 1][index] += raw[index] * (1 - adjustment)
        along = (design.die[2] - design.die[0]) if horizontal else (design.die[3] - design.die[1])
        rows.append((layer, "horizontal" if horizontal else "vertical", step / units, pitch / units, source, adjustment,
                     len(positions) * along / units / 1e6, sum(raw) / units / 1e6, sum(raw) * (1 - adjustment) / units / 1e6,
                     sum(demand) / units / 1e6, wrong_way))

    tiles = {piece["key"]: piece for piece in gather(grid, sums, design.die)}
    tile_list = list(tiles.values())

    # report
    edges_x = tile_edges(die[0], die[2], tile)
    edges_y = tile_edges(die[1], die[3], tile)
    out = [f"congestion of {args.def_path} from the guides {args.guides}", ""]
    out.append(f"The die is {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um. It is cut into "
               f"{len(edges_x) - 1} x {len(edges_y) - 1} tiles of {args.tile:g} um from the lower left corner,")
    out.append(f"and a rest under half a tile joins the last tile (the last column is {(edges_x[-1] - edges_x[-2]) / units:.2f} um wide "
               f"and the last row {(edges_y[-1] - edges_y[-2]) / units:.2f} um tall).")
    out.append(f"The guides hold {sum(len(b) for b in guides.values())} boxes of {len(guides)} nets on gcells of {gcell / units:g} um.")
    out.append("")
    out.append(f"{'layer':<11}{'direction':<12}{'pitch':>6}{'from':>6}{'adjust':>8}{'tracks (m)':>12}{'free (m)':>10}"
               f"{'capacity (m)':>14}{'demand (m)':>12}{'use':>8}")
    for layer, direction, step, pitch, source, adjustment, full, free, capacity, demand, wrong_way in rows:
        out.append(f"{layer:<11}{direction:<12}{step:6.2f}{source:>6}{adjustment:8.2f}{full:12.2f}{free:10.2f}"
                   f"{capacity:14.2f}{demand:12.2f}{100 * demand / capacity:7.1f}%")
    out.append("")
    from_def = [row[0] for row in rows if row[4] == "DEF"]
    differ = [f"{row[0]} ({row[2]:g} against {row[3]:g})" for row in rows if row[4] == "DEF" and abs(row[2] - row[3]) > 1e-6]
    if len(from_def) == len(rows):
        out.append("The tracks are the DEF's TRACKS on every layer, ")
    else:
        out.append(f"The tracks are the DEF's TRACKS on {', '.join(from_def) or 'no layer'} and follow the LEF pitch and offset elsewhere, ")
    out[-1] += (f"and their step differs from the LEF pitch on {', '.join(differ)}." if differ else "and their step equals the LEF pitch.")
    out.append("The capacity of a tile is the free length of the tracks in each layer's own direction, times 1 minus the")
    out.append("router's adjustment of the layer, and the demand is the guide length along that direction, so both are")
    out.append("track lengths and their ratio is the use averaged over the tile. A guide counts from the centre of its")
    out.append("first gcell to the centre of its last, spread across its width in proportion to the free tracks, and a")
    out.append("guide of a single gcell adds nothing.")
    out.append(f"Macros block {', '.join(sorted(blocked_layers, key=lef.order.index))} over their whole outline, the layers "
               f"of their LEF obstructions.")
    out.append("Special wires and via pads of the DEF block the tracks that pass within the layer's spacing plus half a")
    out.append("minimum width, and a free stretch shorter than a gcell between two blocked ones counts as blocked, which")
    out.append("takes the tracks under the via stacks of the stripes.")
    wrong = sum(row[-1] for row in rows)
    if wrong:
        out.append(f"{wrong} guide boxes of a single gcell along their layer's direction but longer across add nothing.")
    out.append("Cell pins and obstructions on Metal1 are not subtracted, so the Metal1 capacity is an upper bound.")
    out.append("")
    out.append("whole die, share of tile area over each ratio")
    out += figures(tile_list, units, 10)
    for name, rects in regions:
        pieces = [piece for rect in rects for piece in gather(grid, sums, rect)]
        out.append("")
        if not pieces:
            out.append(f"{name}: empty")
            continue
        totals = [sum(piece["sums"][slot] for piece in pieces) for slot in range(4)]
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects) / units ** 2 / 1e6
        out.append(f"{name}, {area:.3f} mm2, horizontal {number(ratio(totals[0], totals[1]))}, vertical {number(ratio(totals[2], totals[3]))} overall")
        out += figures(pieces, units, 10)
    draw(args.png, grid, tiles, macros, args.tile)
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")

    share = shares(tile_list)
    worst = max(tile_list, key=lambda p: p["worse"])
    print(f"tiles over 1.0: horizontal {share['h'][3]:.1f} %, vertical {share['v'][3]:.1f} %; worst tile "
          f"{number(worst['worse'])} at ({worst['box'][0] / units:.0f}, {worst['box'][1] / units:.0f}) um")
    print(f"wrote {args.report} and {args.png}")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"FAIL {refusal}")
        sys.exit(1)
