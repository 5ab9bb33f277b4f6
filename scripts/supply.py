#!/usr/bin/env python3
"""Static drop and grid current density of one level at the supply limits' power."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import time

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Geometry in um. CSV points carry four decimals and DEF points 1 nm, so a point may sit
# up to 0.5 nm off its shape after rounding.
TOLERANCE = 0.002
BUCKET = 20.0


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Scales sign-off's static drop and grid currents of one level from the "
                    "workload's power to the supply limits' power, margin x (workload + fill), "
                    "and holds them to the limits: drop per rail, current density on every "
                    "grid wire segment (mA/um of wire width) and every via (mA per cut).",
        epilog="Exit status: 0 within every limit, 1 a limit exceeded, 2 an input missing or "
               "unreadable, a segment matched to no wire or via, or a layer without "
               "DCCURRENTDENSITY.")
    parser.add_argument("--run", required=True,
                        help="sign-off run folder of the level (report.json, ir/NET.current.csv, "
                             "ir/NET.voltage.csv)")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF of the level, the one sign-off read")
    parser.add_argument("--tech-lef", required=True,
                        help="technology LEF with the layers' DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the cells or macros placed in the level, for their supply "
                             "pins (repeat); segments inside a standard cell's own pins are "
                             "counted but not judged")
    parser.add_argument("--fill-mw", type=float, required=True,
                        help="power of the fills that the requirements' peak adds to the "
                             "workload, in mW")
    parser.add_argument("--margin", type=float, default=1.25,
                        help="factor on the peak power (default 1.25)")
    parser.add_argument("--drop-limit-pct", type=float, default=1.0,
                        help="largest static drop per rail, percent of the supply (default 1.0)")
    parser.add_argument("--density-share", type=float, default=0.35,
                        help="share of the LEF's DCCURRENTDENSITY allowed (default 0.35)")
    parser.add_argument("--cut-limit", choices=["per-cut", "per-area"], default="per-cut",
                        help="reading of a cut layer's DCCURRENTDENSITY: mA per cut (default) or "
                             "mA/um2 of cut area")
    parser.add_argument("--supply-volts", type=float,
                        help="supply of sign-off's drop run (default: from its ir figures)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"],
                        help="rails to check (default VDD VSS)")
    parser.add_argument("--worst", type=int, default=5,
                        help="worst items listed per layer (default 5)")
    parser.add_argument("--level", help="name in the report (default: report.json's name)")
    parser.add_argument("--out", required=True,
                        help="folder for report.txt and summary.txt")
    return parser.parse_args()


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


# Technology, cell and macro LEF

def read_lef_blocks(path):
    """Splits a LEF into its LAYER, VIA and MACRO blocks, each a list of lines of tokens."""
    blocks = []
    stack = []
    with open(need_file(path)) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            # Keywords may come in either case (the kit writes "Via").
            words[0] = words[0].upper()
            if not stack:
                if words[0] in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE") and len(words) >= 2:
                    stack.append([words[0], words[1], [], number])
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                    stack.append([words[0], words[0] if words[0] != "NONDEFAULTRULE" else words[1],
                                  [], number])
                continue
            kind, name, lines, start = stack[-1]
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                blocks.append((kind, name, lines))
                stack.pop()
                continue
            lines.append((number, words))
    if stack:
        raise InputError(f"{path}: {stack[-1][0]} {stack[-1][1]} from line {stack[-1][3]} never ends")
    return blocks


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    units = {"current": "MILLIAMPS"}
    with open(need_file(path)) as handle:
        text = handle.read()
    match = re.search(r"^\s*UNITS\b(.*?)^\s*END\s+UNITS", text, re.S | re.M)
    if match and re.search(r"\bCURRENT\s+MILLIAMPS\s+(\S+)", match.group(1)):
        factor = float(re.search(r"\bCURRENT\s+MILLIAMPS\s+(\S+)", match.group(1)).group(1))
        units["current"] = f"MILLIAMPS {factor:g}"
    for kind, name, lines in read_lef_blocks(path):
        if kind == "LAYER":
            layer = {"name": name, "type": None, "density": None, "table": False}
            for number, words in lines:
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) >= 3 and words[1] == "AVERAGE":
                        try:
                            layer["density"] = float(words[2])
                        except ValueError:
                            layer["table"] = True
                    else:
                        layer["table"] = True
            layers[name] = layer
            if layer["type"] in ("ROUTING", "CUT"):
                order.append(name)
        elif kind == "VIA":
            vias[name] = lef_via(name, lines, layers)
    return layers, order, vias, units


def lef_via(name, lines, layers):
    """A LEF via: its cut layer, cut count and the metal rectangles per layer, in um."""
    via = {"layers": {}, "cut": None, "cuts": 0, "cut_area": None}
    current = None
    rule = {}
    for number, words in lines:
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current:
            values = [float(word) for word in words[1:] if word not in (";", "(", ")")][:4]
            if layers.get(current, {}).get("type") == "CUT":
                via["cut"] = current
                via["cuts"] += 1
                via["cut_area"] = (values[2] - values[0]) * (values[3] - values[1])
            via["layers"].setdefault(current, []).append(tuple(values))
        elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                          "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            rule[words[0]] = [word for word in words[1:] if word != ";"]
    if "VIARULE" in rule:
        return rule_via(name, rule, 1.0)
    return via


def rule_via(name, rule, scale):
    """Cut array of a VIARULE-generated via; scale turns its numbers into um."""
    if "PATTERN" in rule:
        raise InputError(f"via {name}: cut PATTERN is not read, so its cut count is unknown")
    bottom, cut, top = rule["LAYERS"]
    cut_w, cut_h = (float(value) / scale for value in rule["CUTSIZE"])
    space_x, space_y = (float(value) / scale for value in rule["CUTSPACING"])
    rows, cols = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    enclosure = [float(value) / scale for value in rule["ENCLOSURE"]]
    origin = [float(value) / scale for value in rule.get("ORIGIN", ["0", "0"])]
    offset = [float(value) / scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y

    def box(dx, dy, enclose_x, enclose_y):
        x = origin[0] + dx
        y = origin[1] + dy
        return (x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                x + width / 2 + enclose_x, y + height / 2 + enclose_y)

    return {"cut": cut, "cuts": rows * cols,
            "cut_area": cut_w * cut_h,
            "layers": {bottom: [box(offset[0], offset[1], enclosure[0], enclosure[1])],
                       top: [box(offset[2], offset[3], enclosure[2], enclosure[3])],
                       cut: [box(0, 0, 0, 0)]}}


def read_macro_lef(path):
    """Supply pin rectangles of each macro, in the macro's own frame, in um."""
    macros = {}
    for kind, name, lines in read_lef_blocks(path):
        if kind != "MACRO":
            continue
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
        pin = None
        use = None
        layer = None
        for number, words in lines:
            if pin is None:
                if words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin, use, rects = words[1], None, []
                elif words[0] == "OBS":
                    pin = "\0obs"
                    rects = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    macro["pins"][pin] = rects
                pin = None
                continue
            if pin == "\0obs":
                if words[0] == "END" and len(words) == 1:
                    pin = None
                continue
            if words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word not in (";",)][:4]
                rects.append((layer, tuple(values)))
        if macro["size"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        macros[name] = macro
    return macros


def orient_box(box, orient, size, place):
    """A macro rectangle moved into the level by a DEF orientation."""
    width, height = size
    px, py = place
    points = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        if orient == "N":
            points.append((x, y))
        elif orient == "S":
            points.append((width - x, height - y))
        elif orient == "FN":
            points.append((width - x, y))
        elif orient == "FS":
            points.append((x, height - y))
        elif orient == "W":
            points.append((height - y, x))
        elif orient == "E":
            points.append((y, width - x))
        elif orient == "FW":
            points.append((height - y, width - x))
        elif orient == "FE":
            points.append((y, x))
        else:
            raise InputError(f"unknown orientation {orient}")
    (x0, y0), (x1, y1) = points
    return (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))


# DEF

def def_tokens(handle, first):
    """Tokens of one DEF statement that starts on the line given, up to its semicolon."""
    tokens = first.split()
    while not tokens or tokens[-1] != ";":
        line = handle.readline()
        if not line:
            raise InputError("DEF ends inside a statement")
        tokens.extend(line.split())
    return tokens[:-1]


def read_def(path, nets, macro_names):
    design = {"scale": None, "vias": {}, "components": [], "pins": [], "nets": {}}
    section = None
    with open(need_file(path)) as handle:
        while True:
            line = handle.readline()
            if not line:
                break
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS" and len(words) >= 4:
                    design["scale"] = float(words[3])
                elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = head
                elif head == "NETS":
                    section = "skip"
                continue
            if head == "END" and len(words) >= 2:
                section = None
                continue
            if section == "skip" or head != "-":
                continue
            if section == "COMPONENTS":
                if len(words) > 2 and words[2] in macro_names:
                    tokens = def_tokens(handle, line)
                    design["components"].append(tokens)
                elif not line.rstrip().endswith(";"):
                    def_tokens(handle, line)
                continue
            tokens = def_tokens(handle, line)
            if section == "VIAS":
                design["vias"][tokens[1]] = tokens
            elif section == "PINS":
                design["pins"].append(tokens)
            elif section == "SPECIALNETS" and tokens[1] in nets:
                design["nets"][tokens[1]] = tokens
    if design["scale"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for net in nets:
        if net not in design["nets"]:
            raise InputError(f"{path}: no special net {net}")
    return design


def def_via(name, tokens, scale, layers):
    rule = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        index += 2
        values = []
        while index < len(tokens) and tokens[index] != "+":
            values.append(tokens[index])
            index += 1
        if key in ("RECT", "POLYGON"):
            layer = values[0]
            numbers = [float(value) / scale for value in values[1:] if value not in ("(", ")")]
            if key == "POLYGON":
                xs, ys = numbers[0::2], numbers[1::2]
                numbers = [min(xs), min(ys), max(xs), max(ys)]
            rects.append((layer, tuple(numbers[:4])))
        else:
            rule[key] = values
    if "VIARULE" in rule:
        return rule_via(name, rule, scale)
    via = {"layers": {}, "cut": None, "cuts": 0, "cut_area": None}
    for layer, box in rects:
        if layers.get(layer, {}).get("type") == "CUT":
            via["cut"] = layer
            via["cuts"] += 1
            via["cut_area"] = (box[2] - box[0]) * (box[3] - box[1])
        via["layers"].setdefault(layer, []).append(box)
    return via


def points_of(tokens, index, scale):
    """Reads ( x y [ext] ) groups from index, with '*' repeating the previous value."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        previous = points[-1] if points else (None, None)
        x = previous[0] if values[0] == "*" else float(values[0]) / scale
        y = previous[1] if values[1] == "*" else float(values[1]) / scale
        points.append((x, y))
        index = close + 1
    return points, index


class Grid:
    """Rectangles of one net by layer, in buckets for point look-up."""

    def __init__(self):
        self.buckets = {}

    def add(self, layer, box, item):
        for bx in range(math.floor((box[0] - TOLERANCE) / BUCKET), math.floor((box[2] + TOLERANCE) / BUCKET) + 1):
            for by in range(math.floor((box[1] - TOLERANCE) / BUCKET), math.floor((box[3] + TOLERANCE) / BUCKET) + 1):
                self.buckets.setdefault((layer, bx, by), []).append((box, item))

    def touching(self, layer, box):
        """Items whose rectangle touches a box."""
        found = {}
        for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                for shape, item in self.buckets.get((layer, bx, by), ()):
                    if shape[0] - TOLERANCE <= box[2] and box[0] <= shape[2] + TOLERANCE and \
                            shape[1] - TOLERANCE <= box[3] and box[1] <= shape[3] + TOLERANCE:
                        found[id(item)] = item
        return list(found.values())

    def at(self, layer, x, y):
        found = []
        for box, item in self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append((box, item))
        return found


def build_net(name, tokens, design, layers, tech_vias, macros, scale):
    """Wire rectangles and via instances of one special net, pins and macro pins included."""
    wires = Grid()
    vias = Grid()
    via_defs = {}

    def via_of(via_name):
        if via_name not in via_defs:
            if via_name in design["vias"]:
                via_defs[via_name] = def_via(via_name, design["vias"][via_name], scale, layers)
            elif via_name in tech_vias:
                via_defs[via_name] = tech_vias[via_name]
            else:
                raise InputError(f"net {name}: via {via_name} is defined neither in the DEF nor in the LEF")
        return via_defs[via_name]

    def place_via(via_name, x, y):
        via = via_of(via_name)
        if not via["cut"] or not via["cuts"]:
            raise InputError(f"via {via_name} has no cut")
        instance = {"name": via_name, "x": x, "y": y, "cut": via["cut"], "cuts": via["cuts"],
                    "cut_area": via.get("cut_area"), "current": 0.0, "segments": 0}
        for layer, boxes in via["layers"].items():
            if layer == via["cut"]:
                continue
            for box in boxes:
                vias.add((via["cut"], layer), (box[0] + x, box[1] + y, box[2] + x, box[3] + y), instance)

    def add_path(layer, width, points, shape):
        if len(points) == 1:
            return
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise InputError(f"net {name}: diagonal {layer} wire at ({x0}, {y0})")
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            # Special wires end flush with their points, so the half-width ends only widen
            # the look-up. The density takes the declared width.
            wires.add(layer, box, {"width": width, "shape": shape})

    # connections, then special wiring
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or token == "NEW":
            index += 2 if token == "+" else 1
            if tokens[index - 1] == "SHIELD":
                index += 1
            layer = tokens[index]
            width = float(tokens[index + 1]) / scale
            index += 2
            shape = "wire"
            while tokens[index] == "+":
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                    index += 3
                elif tokens[index + 1] in ("STYLE", "MASK"):
                    index += 3
                else:
                    break
            points, index = points_of(tokens, index, scale)
            path = [points[-1]] if points else []
            if path and len(points) > 1:
                add_path(layer, width, points, shape)
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "MASK":
                    index += 2
                    continue
                via_name = tokens[index]
                index += 1
                x, y = path[-1]
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = float(tokens[index + 5]) / scale, float(tokens[index + 6]) / scale
                    index += 7
                    for column in range(columns):
                        for row in range(rows):
                            place_via(via_name, x + column * step_x, y + row * step_y)
                else:
                    place_via(via_name, x, y)
                more, index = points_of(tokens, index, scale)
                if more:
                    add_path(layer, width, [path[-1]] + more, shape)
                    path = [more[-1]]
            continue
        if token == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            points, after = points_of(tokens, index + 3, scale)
            (x0, y0), (x1, y1) = points
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            wires.add(layer, box, {"width": None, "shape": "RECT"})
            index = after
            continue
        if token == "+" and tokens[index + 1] == "POLYGON":
            raise InputError(f"net {name}: special POLYGON shapes are not read")
        index += 1

    # block pins of the net
    for pin in design["pins"]:
        if "NET" not in pin or pin[pin.index("NET") + 1] != name:
            continue
        ports = []
        current = None
        index = 0
        while index < len(pin):
            if pin[index] == "+" and pin[index + 1] == "PORT":
                current = {"shapes": [], "place": None}
                ports.append(current)
                index += 2
            elif pin[index] == "+" and pin[index + 1] == "LAYER":
                if current is None:
                    current = {"shapes": [], "place": None}
                    ports.append(current)
                layer = pin[index + 2]
                index += 3
                while pin[index] != "(":
                    index += 2
                points, index = points_of(pin, index, scale)
                current["shapes"].append((layer, points))
            elif pin[index] == "+" and pin[index + 1] in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    current = {"shapes": [], "place": None}
                    ports.append(current)
                points, after = points_of(pin, index + 2, scale)
                current["place"] = (points[0], pin[after])
                index = after + 1
            elif pin[index] == "+" and pin[index + 1] == "POLYGON":
                raise InputError(f"pin {pin[1]}: POLYGON shapes are not read")
            else:
                index += 1
        for port in ports:
            if port["place"] is None:
                continue
            (px, py), orient = port["place"]
            for layer, ((x0, y0), (x1, y1)) in port["shapes"]:
                corners = []
                for x, y in ((x0, y0), (x1, y1)):
                    x, y = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]
                    corners.append((px + x, py + y))
                box = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
                wires.add(layer, box, {"width": None, "shape": "PIN"})

    # supply pins of the cells and macros on the net
    pin_names = {pin for component, pin in connections if component == "*"}
    by_component = {}
    for component, pin in connections:
        if component not in ("*", "PIN"):
            by_component.setdefault(component, set()).add(pin)
    for component in design["components"]:
        instance, master = component[1], component[2]
        if master not in macros:
            continue
        place = None
        for index, token in enumerate(component):
            if token in ("PLACED", "FIXED", "COVER") and component[index - 1] == "+":
                points, after = points_of(component, index + 1, scale)
                place = (points[0], component[after])
        if place is None:
            raise InputError(f"instance {instance} is not placed")
        macro = macros[master]
        (px, py), orient = place
        wanted = pin_names | by_component.get(instance, set())
        for pin, rects in macro["pins"].items():
            if pin not in wanted:
                continue
            for layer, box in rects:
                ox, oy = macro["origin"]
                moved = orient_box((box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy),
                                   orient, macro["size"], (px, py))
                kind = "cell" if macro["class"] == "CORE" else "macro"
                wires.add(layer, moved, {"width": None, "shape": kind})
    return wires, vias


# Sign-off's outputs

def read_csv(path, header):
    with open(need_file(path), newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise InputError(f"{path}: last line is cut short (no line end)")
    rows = csv.reader(text.splitlines())
    first = next(rows, None)
    if first != header:
        raise InputError(f"{path}: header {first} is not {header}")
    for number, row in enumerate(rows, 2):
        if len(row) != len(header):
            raise InputError(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
        yield number, row


def number_of(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{number}: '{text}' is not finite")
    return value


def rail_drop(path, supply, ground):
    """Largest drop among the instance pins, in V, and where."""
    worst = None
    for number, row in read_csv(path, VOLTAGE_HEADER):
        volts = number_of(path, number, row[5])
        x = number_of(path, number, row[3])
        y = number_of(path, number, row[4])
        drop = volts if ground else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[1], x, y)
    if worst is None:
        raise InputError(f"{path}: no pin voltages")
    return worst


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def check_currents(path, net, wires, vias, order, layers):
    """Matches every segment to its grid wire, cell pin or via.

    Returns the grid wire items, the cell pin items, the via instances with their current,
    and the segments matched to nothing."""
    items = []
    cell_items = []
    used_vias = {}
    misses = []
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    for number, row in read_csv(path, CURRENT_HEADER):
        layer0, layer1 = row[0], row[3]
        x0, y0 = number_of(path, number, row[1]), number_of(path, number, row[2])
        x1, y1 = number_of(path, number, row[4]), number_of(path, number, row[5])
        amps = abs(number_of(path, number, row[6]))
        where = (x0, y0, x1, y1)
        if layer0 == layer1:
            if x0 == x1 and y0 == y1:
                misses.append((number, "segment of no length", row))
                continue
            ends0 = {id(item): (box, item) for box, item in wires.at(layer0, x0, y0)}
            ends1 = {id(item): (box, item) for box, item in wires.at(layer0, x1, y1)}
            # The width is the narrow side of the shape that holds both ends, whichever way
            # the segment runs. Overlapping shapes conduct together, so the widest is safe.
            widths = [item["width"] or narrow_side(box) for key, (box, item) in ends0.items()
                      if key in ends1 and item["shape"] != "cell"]
            if widths:
                items.append((amps / max(widths), layer0, where, amps, max(widths)))
                continue
            # The solver also links the rails to each cell's own supply pin shapes, often
            # on a slant. Those links are the library's metal, so they are counted, not judged.
            shapes = [item["shape"] for box, item in list(ends0.values()) + list(ends1.values())]
            if ends0 and ends1 and "cell" in shapes:
                cell_items.append((amps, layer0, where))
                continue
            misses.append((number, f"no {layer0} shape of {net} holds both ends", row))
            continue
        if layer0 not in routing or layer1 not in routing:
            misses.append((number, "via between unknown layers", row))
            continue
        low, high = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda end: order.index(end[0]))
        between = order[order.index(low[0]) + 1:order.index(high[0])]
        cuts = [layer for layer in between if layers[layer]["type"] == "CUT"]
        if len(cuts) != 1 or routing.index(high[0]) - routing.index(low[0]) != 1:
            misses.append((number, "via skips a layer", row))
            continue
        cut = cuts[0]
        # The solver joins a via to nodes of the two layers' shapes near it, which may lie
        # outside the via's own metal. So the via must touch the box that the segment spans,
        # and the nearest such via takes the current.
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        candidates = {id(item): item for item in vias.touching((cut, low[0]), span)}
        candidates.update({id(item): item for item in vias.touching((cut, high[0]), span)})
        if not candidates:
            misses.append((number, f"no {cut} via of {net} near the segment", row))
            continue
        instance = min(candidates.values(), key=lambda item: min(
            (item["x"] - end[1]) ** 2 + (item["y"] - end[2]) ** 2 for end in (low, high)))
        # A via array split over several segments carries their sum.
        instance["current"] += amps
        instance["segments"] += 1
        used_vias[id(instance)] = instance
    return items, cell_items, list(used_vias.values()), misses


def limit_of(layers, layer):
    entry = layers.get(layer)
    if entry is None:
        raise InputError(f"layer {layer} is not in the technology LEF")
    if entry["table"]:
        raise InputError(f"layer {layer}: a DCCURRENTDENSITY table is not read")
    if entry["density"] is None:
        raise InputError(f"layer {layer} has no DCCURRENTDENSITY")
    return entry["density"]


def main():
    args = parse_args()
    started = time.monotonic()
    report = []
    summary = []
    problems = []
    over_total = 0

    def say(text=""):
        print(text)
        report.append(text)

    def figure(key, value):
        summary.append(f"{key} {value}")

    try:
        # workload power and sign-off's drop
        run_report = json.load(open(need_file(os.path.join(args.run, "report.json"))))
        figures = run_report.get("figures", {})
        level = args.level or run_report.get("name", "level")
        workload_mw = figures.get("power_mw")
        if not isinstance(workload_mw, (int, float)) or workload_mw <= 0:
            raise InputError(f"{args.run}/report.json: no power_mw figure from the workload run")
        if args.supply_volts:
            supply = args.supply_volts
        else:
            drop_mv, drop_pct = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
            if not drop_mv or not drop_pct:
                raise InputError(f"{args.run}/report.json: no ir_drop_mv and ir_drop_pct to give "
                                 "the supply; set --supply-volts")
            supply = round(drop_mv / drop_pct / 10, 3)
        factor = args.margin * (workload_mw + args.fill_mw) / workload_mw

        say(f"Supply check of {level}, sign-off run {args.run}")
        say(f"workload power {workload_mw:.3f} mW, fill power {args.fill_mw:.3f} mW, "
            f"margin {args.margin:g}: currents and drop scaled by {factor:.4f}")
        say(f"supply {supply:g} V, drop limit {args.drop_limit_pct:g} % "
            f"({supply * args.drop_limit_pct * 10:.2f} mV)")
        power_items = run_report.get("checks", {}).get("power", {}).get("items", [])
        corners = {match.group(1) for item in power_items
                   for match in [re.search(r"\bcorner (\S+)", str(item.get("text", "")))] if match}
        if corners:
            say(f"sign-off's power corner: {', '.join(sorted(corners))}")
        figure("level", level)
        figure("workload_power_mw", f"{workload_mw:.4f}")
        figure("fill_power_mw", f"{args.fill_mw:.4f}")
        figure("margin", f"{args.margin:g}")
        figure("scale_factor", f"{factor:.5f}")
        figure("supply_v", f"{supply:g}")
        figure("drop_limit_pct", f"{args.drop_limit_pct:g}")
        figure("density_share", f"{args.density_share:g}")
        figure("cut_limit", args.cut_limit)

        # technology and geometry
        layers, order, tech_vias, units = read_tech_lef(args.tech_lef)
        if units["current"] != "MILLIAMPS":
            raise InputError(f"{args.tech_lef}: current units {units['current']} are not read")
        macros = {}
        for path in args.lef:
            macros.update(read_macro_lef(path))
        inputs = run_report.get("inputs")
        if isinstance(inputs, dict):
            digest = hashlib.sha256()
            with open(need_file(args.def_file), "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            if digest.hexdigest() not in inputs.values():
                raise InputError(f"{args.def_file} is not among the inputs of the sign-off run")
        else:
            say("note: report.json lists no inputs, so the DEF is not compared with the run's")
        design = read_def(args.def_file, set(args.nets), set(macros))
        scale = design["scale"]

        say("")
        say("Static drop at the scaled power")
        say(f"{'rail':6} {'sign-off mV':>11} {'scaled mV':>9} {'% supply':>8} {'limit %':>7}  worst pin")
        largest_mv = 0.0
        grounds = {}
        for net in args.nets:
            statement = design["nets"][net]
            if "USE" not in statement:
                raise InputError(f"special net {net} has no USE POWER or GROUND")
            grounds[net] = statement[statement.index("USE") + 1] == "GROUND"
            drop, instance, terminal, x, y = rail_drop(os.path.join(args.run, "ir", f"{net}.voltage.csv"),
                                                       supply, grounds[net])
            largest_mv = max(largest_mv, drop * 1000)
            scaled_mv = drop * 1000 * factor
            percent = scaled_mv / (supply * 10)
            over = percent > args.drop_limit_pct
            over_total += over
            say(f"{net:6} {drop * 1000:11.3f} {scaled_mv:9.3f} {percent:8.4f} {args.drop_limit_pct:7g}  "
                f"{instance}/{terminal} ({x:.2f}, {y:.2f}){'  OVER' if over else ''}")
            figure(f"drop_{net}_signoff_mv", f"{drop * 1000:.4f}")
            figure(f"drop_{net}_mv", f"{scaled_mv:.4f}")
            figure(f"drop_{net}_pct", f"{percent:.5f}")
        recorded = figures.get("ir_drop_mv")
        if isinstance(recorded, (int, float)) and abs(recorded - largest_mv) > 0.005 + 0.01 * recorded:
            raise InputError(f"the pin voltages give {largest_mv:.3f} mV of drop, report.json's "
                             f"ir_drop_mv {recorded:.3f} mV: the files are not of one run")

        # current density
        say("")
        cut_note = "mA per cut" if args.cut_limit == "per-cut" else "mA/um2 of cut area"
        say(f"Current density at the scaled power, against {args.density_share:g} of the LEF's "
            f"DCCURRENTDENSITY (routing mA/um, cuts {cut_note})")
        over_by_layer = {}
        counted = {}
        listing = {}
        unmatched = 0
        for net in args.nets:
            wires, vias = build_net(net, design["nets"][net], design, layers, tech_vias, macros, scale)
            items, cell_items, instances, misses = check_currents(
                os.path.join(args.run, "ir", f"{net}.current.csv"), net, wires, vias, order, layers)
            if cell_items:
                amps, layer, (x0, y0, x1, y1) = max(cell_items)
                say(f"{net}: {len(cell_items)} links into cells' own supply pins, not judged, largest "
                    f"{amps * 1000 * factor:.4f} mA on {layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            figure(f"cell_links_{net}", len(cell_items))
            unmatched += len(misses)
            for number, reason, row in misses[:5]:
                say(f"unmatched {net} line {number}: {reason}: {','.join(row)}")
            if len(misses) > 5:
                say(f"unmatched {net}: {len(misses) - 5} more")
            figure(f"unmatched_{net}", len(misses))
            for density, layer, (x0, y0, x1, y1), amps, width in items:
                limit = args.density_share * limit_of(layers, layer)
                value = density * 1000 * factor
                entry = (value / limit, value, limit, net,
                         f"{net} {layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) "
                         f"{amps * 1000 * factor:.4f} mA over {width:.3f} um")
                keep(listing, layer, entry, args.worst)
                counted[layer] = counted.get(layer, 0) + 1
                if value > limit:
                    over_by_layer[layer] = over_by_layer.get(layer, 0) + 1
            for instance in instances:
                cut = instance["cut"]
                density = limit_of(layers, cut)
                if args.cut_limit == "per-cut":
                    limit = args.density_share * density
                else:
                    if not instance["cut_area"]:
                        raise InputError(f"via {instance['name']}: cut area unknown")
                    limit = args.density_share * density * instance["cut_area"]
                value = instance["current"] * 1000 * factor / instance["cuts"]
                entry = (value / limit, value, limit, net,
                         f"{net} {instance['name']} at ({instance['x']:.3f}, {instance['y']:.3f}) "
                         f"{instance['current'] * 1000 * factor:.4f} mA over {instance['cuts']} cuts"
                         f" in {instance['segments']} segment(s)")
                keep(listing, cut, entry, args.worst)
                counted[cut] = counted.get(cut, 0) + 1
                if value > limit:
                    over_by_layer[cut] = over_by_layer.get(cut, 0) + 1

        for entries in listing.values():
            entries.sort(key=lambda item: -item[0])
            del entries[args.worst:]
        say(f"{'layer':10} {'items':>7} {'worst':>9} {'limit':>7} {'use %':>6} {'over':>5}")
        for layer in [name for name in order if name in listing]:
            worst = listing[layer][0]
            unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
            over = over_by_layer.get(layer, 0)
            over_total += over
            say(f"{layer:10} {counted[layer]:7d} {worst[1]:9.5f} {worst[2]:7.4f} {100 * worst[0]:6.2f} "
                f"{over:5d}  {unit}")
            figure(f"density_{layer}_worst", f"{worst[1]:.6f}")
            figure(f"density_{layer}_limit", f"{worst[2]:.6f}")
            figure(f"density_{layer}_over", over)
        say("")
        say("Worst items")
        for layer in [name for name in order if name in listing]:
            for share, value, limit, net, text in listing[layer]:
                say(f"  {layer:10} {value:9.5f} ({100 * share:6.2f} % of limit)  {text}")
        figure("unmatched", unmatched)
        if unmatched:
            problems.append(f"{unmatched} segments matched to no wire or via")
    except InputError as error:
        problems.append(str(error))
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        problems.append(f"{type(error).__name__}: {error}")

    seconds = time.monotonic() - started
    say("")
    for problem in problems:
        say(f"ERROR {problem}")
    verdict = "error" if problems else ("over" if over_total else "pass")
    say(f"over the limits: {over_total}, run time {seconds:.1f} s, verdict {verdict}")
    figure("over_limit", over_total)
    figure("seconds", f"{seconds:.1f}")
    figure("verdict", verdict)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    sys.exit(2 if problems else 1 if over_total else 0)


def keep(listing, layer, entry, count):
    """Keeps the worst few entries of a layer, by share of the limit."""
    entries = listing.setdefault(layer, [])
    entries.append(entry)
    if len(entries) > 100 * count:
        entries.sort(key=lambda item: -item[0])
        del entries[count:]


if __name__ == "__main__":
    main()
