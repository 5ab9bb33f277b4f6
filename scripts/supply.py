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
import tomllib

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Geometry in um. CSV points carry four decimals and DEF points 1 nm, so a point may sit
# up to 0.5 nm off its shape after rounding.
TOLERANCE = 0.002
BUCKET = 20.0

# A pin may stop short of the strap end that carries the solver's node, so a tap with no
# node on its shape takes the nearest node of its layer within this reach, in um.
TAP_REACH = 5.0

# Electromigration limits from the SG13G2 Process Specification, section 2.15 "Maximum
# Current Densities" (11 years at 105 C). A line takes mA/um of width, and up to the width
# given an absolute mA instead (IMAXM1 0.36 mA for Metal1 of 0.16 to 0.36 um). A via takes
# mA per via, which for an array is per cut. The kit's LEF repeats these numbers as
# DCCURRENTDENSITY, for cut layers without a unit, so the two must agree.
LINE_LIMITS = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.3, 0.6),
    "Metal3": (2.0, 0.3, 0.6),
    "Metal4": (2.0, 0.3, 0.6),
    "Metal5": (2.0, 0.3, 0.6),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Scales sign-off's static drop and grid currents of one level from the "
                    "workload's power to the supply limits' power, margin x (workload + fill), "
                    "and holds them to the limits: drop per rail, current density on every "
                    "grid wire segment (mA/um of wire width) and every via (mA per cut), "
                    "against the process specification's maximum current densities.",
        epilog="Exit status: 0 within every limit, 1 a limit exceeded, 2 an input missing or "
               "unreadable, a segment matched to no wire, via pad or via, a layer whose "
               "DCCURRENTDENSITY is missing or differs from the process specification's, or a "
               "supply tap on no pin or node.")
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
                        help="share of the process specification's maximum current densities "
                             "allowed (default 0.35)")
    parser.add_argument("--sources",
                        help="sign-off settings of the level (TOML); the supply taps are its "
                             "[power] sources, or the DEF's supply pins if it lists none")
    parser.add_argument("--rails",
                        help="folder of scripts/rail_solve.py for this level: its NET.current.csv, "
                             "solved with the cells' rails as drawn, is judged in place of "
                             "sign-off's, and its NET.solve.json drop beside sign-off's; sign-off's "
                             "own currents are still read and their worst per layer reported")
    parser.add_argument("--supply-volts", type=float,
                        help="supply of sign-off's drop run (default: from its ir figures)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"],
                        help="rails to check (default VDD VSS)")
    parser.add_argument("--worst", type=int, default=5,
                        help="worst items listed per layer (default 5)")
    parser.add_argument("--level", help="name in the report (default: report.json's name)")
    parser.add_argument("--out", required=True,
                        help="folder for report.txt, summary.txt, worst.csv, worst.txt and "
                             "taps.csv")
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
    via = {"layers": {}, "cut": None, "cuts": 0}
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
    via = {"layers": {}, "cut": None, "cuts": 0}
    for layer, box in rects:
        if layers.get(layer, {}).get("type") == "CUT":
            via["cut"] = layer
            via["cuts"] += 1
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
    """Wire rectangles, via instances and via pads of one special net, pins and macro pins
    included, and the net's own pin shapes."""
    wires = Grid()
    vias = Grid()
    pads = Grid()
    pin_shapes = []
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
                    "current": 0.0, "segments": 0}
        for layer, boxes in via["layers"].items():
            if layer == via["cut"]:
                continue
            for box in boxes:
                moved = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                vias.add((via["cut"], layer), moved, instance)
                pads.add(layer, moved, instance)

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
                pin_shapes.append((layer, box))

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
    return wires, vias, pads, pin_shapes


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


def overlaps(box, other):
    return box[0] - TOLERANCE <= other[2] and other[0] <= box[2] + TOLERANCE and \
        box[1] - TOLERANCE <= other[3] and other[1] <= box[3] + TOLERANCE


def pad_widths(pads, layer, end0, end1, wires0, wires1):
    """Widths for a segment with an end on a via pad and the other on that pad or on a wire
    that the pad overlaps."""
    pads0 = pads.at(layer, *end0)
    pads1 = pads.at(layer, *end1)
    widths = [narrow_side(box) for box, pad in pads0 if (box, pad) in pads1]
    for pad_list, wire_list in ((pads0, wires1), (pads1, wires0)):
        for pad_box, pad in pad_list:
            for box, item in wire_list:
                if item["shape"] != "cell" and overlaps(pad_box, box):
                    widths.append(min(narrow_side(pad_box), item["width"] or narrow_side(box)))
    return widths


def check_currents(path, net, wires, vias, pads, taps, order, layers):
    """Matches every segment to its grid wire, via pad, cell pin or via, and adds up the
    current that leaves each supply tap.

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

        for node, other in (((layer0, x0, y0), (layer1, x1, y1)), ((layer1, x1, y1), (layer0, x0, y0))):
            for box, tap in taps.at(node[0], node[1], node[2]):
                tap["incident"].setdefault(node, []).append((other, amps))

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
                items.append((amps / max(widths), layer0, where, amps, max(widths), "wire"))
                continue
            # A via pad may stand past the wire it sits on, and the solver then puts the
            # via's node on the pad alone. Such a link is judged on the narrower shape.
            widths = pad_widths(pads, layer0, (x0, y0), (x1, y1), list(ends0.values()),
                                list(ends1.values()))
            if widths:
                items.append((amps / max(widths), layer0, where, amps, max(widths), "via pad"))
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


def merge_shapes(shapes):
    """Joins overlapping shapes of a layer into their bounding boxes."""
    merged = []
    for layer, box in shapes:
        while True:
            joined = [entry for entry in merged if entry[0] == layer and overlaps(entry[1], box)]
            if not joined:
                break
            for entry in joined:
                merged.remove(entry)
                box = (min(box[0], entry[1][0]), min(box[1], entry[1][1]),
                       max(box[2], entry[1][2]), max(box[3], entry[1][3]))
        merged.append((layer, box))
    return merged


def tap_current(tap):
    """Current leaving a tap's nodes, their count and how far the nearest lies off its shape.

    The nodes of a tap are all at the supply, so every segment from one of them to any
    other node carries current away from the tap."""
    box = tap["box"]

    def offset(node):
        return math.hypot(max(box[0] - node[1], 0, node[1] - box[2]),
                          max(box[1] - node[2], 0, node[2] - box[3]))

    if not tap["incident"]:
        return None
    nearest = min(tap["incident"], key=offset)
    if offset(nearest) <= TOLERANCE:
        nodes = {node for node in tap["incident"] if offset(node) <= TOLERANCE}
    else:
        nodes = {nearest}
    amps = sum(current for node in nodes for other, current in tap["incident"][node]
               if other not in nodes)
    return amps, len(nodes), offset(nearest)


def limit_of(layers, layer):
    """The process specification's limit of a layer, once the LEF is seen to agree."""
    entry = layers.get(layer)
    if entry is None:
        raise InputError(f"layer {layer} is not in the technology LEF")
    if entry["table"]:
        raise InputError(f"layer {layer}: a DCCURRENTDENSITY table is not read")
    if entry["density"] is None:
        raise InputError(f"layer {layer} has no DCCURRENTDENSITY")
    if layer in LINE_LIMITS:
        limit = LINE_LIMITS[layer]
        base = limit[0]
    elif layer in VIA_LIMITS:
        limit = base = VIA_LIMITS[layer]
    else:
        raise InputError(f"layer {layer} has no maximum current density in the process specification")
    if abs(entry["density"] - base) > 1e-9:
        raise InputError(f"layer {layer}: the LEF's DCCURRENTDENSITY {entry['density']:g} is not the "
                         f"process specification's {base:g}")
    return limit


def line_limit(limit, width, share):
    """Allowed mA/um of a line of a width; a narrow line's absolute mA is spread over it."""
    density, narrow_width, narrow_ma = limit
    if narrow_width is not None and width < narrow_width - 1e-9:
        return share * narrow_ma / width, "narrow"
    return share * density, "wide"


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
            if args.rails:
                solved = json.load(open(need_file(os.path.join(args.rails, f"{net}.solve.json"))))
                drop = solved.get("drop_v")
                if not isinstance(drop, (int, float)) or solved.get("net") != net:
                    raise InputError(f"{args.rails}/{net}.solve.json: no drop_v of {net}")
                scaled_mv = drop * 1000 * factor
                percent = scaled_mv / (supply * 10)
                over = percent > args.drop_limit_pct
                over_total += over
                say(f"{net:6} {drop * 1000:11.3f} {scaled_mv:9.3f} {percent:8.4f} {args.drop_limit_pct:7g}  "
                    f"rails as drawn, worst node of the solve{'  OVER' if over else ''}")
                figure(f"drop_{net}_rails_mv", f"{scaled_mv:.4f}")
                figure(f"drop_{net}_rails_pct", f"{percent:.5f}")
        recorded = figures.get("ir_drop_mv")
        if isinstance(recorded, (int, float)) and abs(recorded - largest_mv) > 0.005 + 0.01 * recorded:
            raise InputError(f"the pin voltages give {largest_mv:.3f} mV of drop, report.json's "
                             f"ir_drop_mv {recorded:.3f} mV: the files are not of one run")

        # supply taps
        sources = {}
        if args.sources:
            with open(need_file(args.sources), "rb") as handle:
                settings = tomllib.load(handle)
            sources = settings.get("power", {}).get("sources", {})
            if not isinstance(sources, dict):
                raise InputError(f"{args.sources}: [power] sources is not a table of rails")

        # current density
        say("")
        say(f"Current density at the scaled power, against {args.density_share:g} of the maximum "
            "current densities of the SG13G2 Process Specification, section 2.15 (lines mA/um, "
            "narrow lines their absolute mA over the width, vias mA per cut)")
        over_by_layer = {}
        counted = {}
        listing = {}
        unmatched = 0
        tap_rows = []
        for net in args.nets:
            wires, vias, pads, pin_shapes = build_net(net, design["nets"][net], design, layers,
                                                      tech_vias, macros, scale)
            taps = Grid()
            net_taps = []
            # A pin's ports may repeat a strap end in shapes of their own, so one tap
            # stands for each group of overlapping shapes.
            pin_shapes = merge_shapes(pin_shapes)
            if net in sources:
                for source in sources[net]:
                    if not (isinstance(source, list) and len(source) == 3):
                        raise InputError(f"{args.sources}: source {source} of {net} is not "
                                         "[layer, x, y]")
                    layer, x, y = source[0], float(source[1]), float(source[2])
                    boxes = [box for shape_layer, box in pin_shapes if shape_layer == layer and
                             box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and
                             box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
                    if not boxes:
                        raise InputError(f"source of {net} at ({x}, {y}) on {layer} lies on no "
                                         "supply pin of the DEF")
                    net_taps.append({"layer": layer, "x": x, "y": y, "box": boxes[0]})
                tap_origin = f"[power] sources of {args.sources}"
            else:
                for layer, box in pin_shapes:
                    net_taps.append({"layer": layer, "x": (box[0] + box[2]) / 2,
                                     "y": (box[1] + box[3]) / 2, "box": box})
                tap_origin = "supply pins of the DEF, as the level lists no sources"
            for tap in net_taps:
                tap["incident"] = {}
                box = tap["box"]
                taps.add(tap["layer"], (box[0] - TAP_REACH, box[1] - TAP_REACH,
                                        box[2] + TAP_REACH, box[3] + TAP_REACH), tap)

            signoff_currents = os.path.join(args.run, "ir", f"{net}.current.csv")
            if args.rails:
                # Sign-off's own currents, reported per layer and not judged: its solver lets
                # the cells' pins bridge the rails (scripts/rail_solve.py).
                theirs, _, their_vias, their_misses = check_currents(
                    signoff_currents, net, wires, vias, pads, Grid(), order, layers)
                for entries in vias.buckets.values():
                    for _, via in entries:
                        via["current"], via["segments"] = 0.0, 0
                worst_theirs = {}
                for density, layer, where, amps, width, kind in theirs:
                    limit, rule = line_limit(limit_of(layers, layer),
                                             width if kind == "wire" else math.inf, args.density_share)
                    value = density * 1000 * factor
                    best = worst_theirs.get(layer)
                    if best is None or value / limit > best[0]:
                        worst_theirs[layer] = (value / limit, value, limit, where)
                for layer in order:
                    if layer in worst_theirs:
                        share, value, limit, (x0, y0, x1, y1) = worst_theirs[layer]
                        say(f"{net}: sign-off's currents, not judged: {layer} worst {value:.5f} of "
                            f"{limit:.4f} mA/um ({100 * share:.1f} %) at ({x0:.3f}, {y0:.3f})-"
                            f"({x1:.3f}, {y1:.3f})")
                        figure(f"signoff_density_{net}_{layer}_worst", f"{value:.6f}")
                        figure(f"signoff_density_{net}_{layer}_pct", f"{100 * share:.2f}")
                if their_misses:
                    raise InputError(f"{len(their_misses)} segments of sign-off's {net} currents "
                                     "match no wire, via pad or via")
            items, cell_items, instances, misses = check_currents(
                os.path.join(args.rails, f"{net}.current.csv") if args.rails else signoff_currents,
                net, wires, vias, pads, taps, order, layers)
            if cell_items:
                amps, layer, (x0, y0, x1, y1) = max(cell_items)
                say(f"{net}: {len(cell_items)} links into cells' own supply pins, not judged, largest "
                    f"{amps * 1000 * factor:.4f} mA on {layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            figure(f"cell_links_{net}", len(cell_items))
            pad_links = sum(1 for item in items if item[5] == "via pad")
            if pad_links:
                say(f"{net}: {pad_links} segments end on a via pad that stands past its wire")
            figure(f"pad_links_{net}", pad_links)
            unmatched += len(misses)
            for number, reason, row in misses[:5]:
                say(f"unmatched {net} line {number}: {reason}: {','.join(row)}")
            if len(misses) > 5:
                say(f"unmatched {net}: {len(misses) - 5} more")
            figure(f"unmatched_{net}", len(misses))

            for density, layer, (x0, y0, x1, y1), amps, width, kind in items:
                # A pad link is no line, so it gets no narrow line's allowance.
                limit, rule = line_limit(limit_of(layers, layer), width if kind == "wire" else math.inf,
                                         args.density_share)
                value = density * 1000 * factor
                entry = {"share": value / limit, "value": value, "limit": limit, "net": net,
                         "layer": layer, "kind": kind if rule == "wide" else f"narrow {kind}",
                         "where": f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})",
                         "current": amps * 1000 * factor, "width": width, "cuts": None,
                         "unit": "mA/um"}
                keep(listing, layer, entry, args.worst)
                counted[layer] = counted.get(layer, 0) + 1
                if value > limit:
                    over_by_layer[layer] = over_by_layer.get(layer, 0) + 1
            for instance in instances:
                cut = instance["cut"]
                limit = args.density_share * limit_of(layers, cut)
                value = instance["current"] * 1000 * factor / instance["cuts"]
                entry = {"share": value / limit, "value": value, "limit": limit, "net": net,
                         "layer": cut, "kind": instance["name"],
                         "where": f"({instance['x']:.3f}, {instance['y']:.3f})",
                         "current": instance["current"] * 1000 * factor, "width": None,
                         "cuts": instance["cuts"], "segments": instance["segments"],
                         "unit": "mA/cut"}
                keep(listing, cut, entry, args.worst)
                counted[cut] = counted.get(cut, 0) + 1
                if value > limit:
                    over_by_layer[cut] = over_by_layer.get(cut, 0) + 1

            # taps against the rail's whole current
            rail_ma = workload_mw / supply * factor
            taps_ma = 0.0
            if args.rails:
                # The solve gives what each source node feeds; a tap feeds what its nodes do.
                for tap in net_taps:
                    tap["fed"] = []
                sources_path = os.path.join(args.rails, f"{net}.sources.csv")
                for number, row in read_csv(sources_path, ["Layer", "X location", "Y location", "Current"]):
                    x, y = number_of(sources_path, number, row[1]), number_of(sources_path, number, row[2])
                    # A pin may stop short of the strap end that holds the node (TAP_REACH).
                    near = sorted((math.hypot(max(tap["box"][0] - x, 0, x - tap["box"][2]),
                                              max(tap["box"][1] - y, 0, y - tap["box"][3])), index)
                                  for index, tap in enumerate(net_taps) if tap["layer"] == row[0])
                    if not near or near[0][0] > TAP_REACH:
                        raise InputError(f"{sources_path}:{number}: source node ({x}, {y}) lies "
                                         f"within {TAP_REACH:g} um of no tap")
                    if len(near) > 1 and near[1][0] <= max(near[0][0], TOLERANCE):
                        raise InputError(f"{sources_path}:{number}: source node ({x}, {y}) lies "
                                         "in two taps")
                    tap = net_taps[near[0][1]]
                    tap["fed"].append(number_of(sources_path, number, row[3]))
                    tap["fed_offset"] = max(tap.get("fed_offset", 0.0), near[0][0])
            for tap in net_taps:
                if args.rails:
                    found = ((sum(tap["fed"]), len(tap["fed"]), tap.get("fed_offset", 0.0))
                             if tap["fed"] else None)
                else:
                    found = tap_current(tap)
                if found is None:
                    raise InputError(f"tap of {net} at ({tap['x']:.3f}, {tap['y']:.3f}) on {tap['layer']} "
                                     + (f"holds no source node of {args.rails}" if args.rails else
                                        f"has no node of the current file within {TAP_REACH:g} um"))
                amps, nodes, offset = found
                taps_ma += amps * 1000 * factor
                tap_rows.append((net, tap, amps * 1000 * factor, rail_ma, nodes, offset))
            off_pin = sum(1 for row in tap_rows if row[0] == net and row[5] > TOLERANCE)
            if off_pin:
                say(f"{net}: {off_pin} taps hold no node on their own shape and take the nearest, "
                    f"up to {max(row[5] for row in tap_rows if row[0] == net):.3f} um off")
            if net_taps:
                say(f"{net}: {len(net_taps)} taps ({tap_origin}) carry {taps_ma:.3f} mA of the "
                    f"rail's {rail_ma:.3f} mA ({100 * taps_ma / rail_ma:.1f} %), largest "
                    f"{max(row[2] for row in tap_rows if row[0] == net):.3f} mA")
            else:
                say(f"{net}: no taps, as the level lists no sources and the DEF no supply pin")
            figure(f"taps_{net}", len(net_taps))
            figure(f"taps_{net}_ma", f"{taps_ma:.4f}")
            figure(f"rail_{net}_ma", f"{rail_ma:.4f}")

        for entries in listing.values():
            entries.sort(key=lambda item: -item["share"])
            del entries[args.worst:]
        say(f"{'layer':10} {'items':>7} {'worst':>9} {'limit':>7} {'use %':>7} {'over':>5}")
        layer_order = [name for name in order if name in listing]
        for layer in layer_order:
            worst = listing[layer][0]
            over = over_by_layer.get(layer, 0)
            over_total += over
            say(f"{layer:10} {counted[layer]:7d} {worst['value']:9.5f} {worst['limit']:7.4f} "
                f"{100 * worst['share']:7.2f} {over:5d}  {worst['unit']}")
            figure(f"density_{layer}_worst", f"{worst['value']:.6f}")
            figure(f"density_{layer}_limit", f"{worst['limit']:.6f}")
            figure(f"density_{layer}_pct", f"{100 * worst['share']:.2f}")
            figure(f"density_{layer}_over", over)
        say("")
        say("Worst items")
        for layer in layer_order:
            for entry in listing[layer]:
                say(f"  {layer:10} {entry['value']:9.5f} ({100 * entry['share']:6.2f} % of limit)  "
                    f"{describe(entry)}")

        # hand-off tables
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "worst.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "layer", "kind", "net", "location", "current_ma", "width_um",
                             "cuts", "density", "limit", "unit", "percent_of_limit"])
            for layer in layer_order:
                entry = listing[layer][0]
                writer.writerow([level, layer, entry["kind"], entry["net"], entry["where"],
                                 f"{entry['current']:.5f}",
                                 "" if entry["width"] is None else f"{entry['width']:.3f}",
                                 "" if entry["cuts"] is None else entry["cuts"],
                                 f"{entry['value']:.5f}", f"{entry['limit']:.5f}", entry["unit"],
                                 f"{100 * entry['share']:.2f}"])
        origin = "the rails-as-drawn solve's" if args.rails else "sign-off's"
        lines = [f"Worst grid wire and via of each layer, {level}, at {factor:.4f} x {origin} currents",
                 f"{'layer':10} {'current mA':>10} {'width/cuts':>10} {'density':>9} {'limit':>8} "
                 f"{'unit':6} {'%':>7}  where"]
        for layer in layer_order:
            entry = listing[layer][0]
            size = f"{entry['width']:.3f} um" if entry["cuts"] is None else f"{entry['cuts']} cuts"
            lines.append(f"{layer:10} {entry['current']:10.4f} {size:>10} {entry['value']:9.5f} "
                         f"{entry['limit']:8.4f} {entry['unit']:6} {100 * entry['share']:7.2f}  "
                         f"{entry['net']} {entry['kind']} {entry['where']}")
        lines.append("")
        for net in args.nets:
            key = f"drop_{net}_rails" if args.rails else f"drop_{net}"
            if args.rails and float(figures_of(summary, f"drop_{net}_pct")) > float(
                    figures_of(summary, f"drop_{net}_rails_pct")):
                key = f"drop_{net}"
            lines.append(f"drop {net} {figures_of(summary, key + '_mv')} mV, "
                         f"{figures_of(summary, key + '_pct')} % of the supply "
                         f"(limit {args.drop_limit_pct:g} %)")
        with open(os.path.join(args.out, "worst.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, "taps.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "rail", "layer", "x", "y", "x0", "y0", "x1", "y1", "nodes",
                             "node_offset_um", "current_ma", "percent_of_rail"])
            for net, tap, current, rail_ma, nodes, offset in tap_rows:
                writer.writerow([level, net, tap["layer"], f"{tap['x']:.3f}", f"{tap['y']:.3f}",
                                 *(f"{value:.3f}" for value in tap["box"]), nodes, f"{offset:.3f}",
                                 f"{current:.4f}", f"{100 * current / rail_ma:.2f}"])
        figure("unmatched", unmatched)
        if unmatched:
            problems.append(f"{unmatched} segments matched to no wire, via pad or via")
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
        entries.sort(key=lambda item: -item["share"])
        del entries[count:]


def describe(entry):
    if entry["cuts"] is None:
        return (f"{entry['net']} {entry['kind']} {entry['where']} {entry['current']:.4f} mA "
                f"over {entry['width']:.3f} um")
    return (f"{entry['net']} {entry['kind']} at {entry['where']} {entry['current']:.4f} mA "
            f"over {entry['cuts']} cuts in {entry['segments']} segment(s)")


def figures_of(summary, key):
    return next(line.split(" ", 1)[1] for line in summary if line.startswith(key + " "))


if __name__ == "__main__":
    main()
