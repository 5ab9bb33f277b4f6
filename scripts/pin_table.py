#!/usr/bin/env python3
"""Pin, supply tap and layer tables of a routed level, as reStructuredText includes."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

EDGE_ORDER = ["north", "south", "west", "east", "inside"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Reads the pins, supply pins and routing of a routed DEF and writes three "
                    "reStructuredText tables: signal pins by edge with buses on one row, supply "
                    "pins, and the layers that signals and the supply grid use.",
        epilog="Exit status: 0 written, 2 an input missing or unreadable.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--commit", help="commit the layout was built at (default: not given)")
    parser.add_argument("--layers", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                                 "TopMetal2"],
                        help="routing layers of the kit, bottom to top")
    parser.add_argument("--pins", required=True, help="output: signal pin table")
    parser.add_argument("--supply", required=True, help="output: supply pin table")
    parser.add_argument("--routing", required=True, help="output: layer table")
    return parser.parse_args()


def tokens(path):
    """DEF statements as token lists, split at ';'."""
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            # Section ends (END PINS, END DESIGN) carry no semicolon.
            if words[:1] == ["END"] and not statement:
                yield number, words
                continue
            for word in words:
                if word == ";":
                    yield number, statement
                    statement = []
                else:
                    statement.append(word)
    if statement:
        raise InputError(f"{path}: ends inside a statement")


def transform(rect, origin, orientation):
    """A port rectangle, relative to its pin's origin, placed in the die."""
    (x0, y0, x1, y1), (px, py) = rect, origin
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (y, -x)
        elif orientation == "W":
            point = (-y, x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append((point[0] + px, point[1] + py))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pin(words, number):
    """One PINS entry: name, direction, use, special flag and its placed (layer, rect) ports."""
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            pin["special"] = True
            index += 1
        elif word == "PORT":
            shapes = []
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            if words[index] == "MASK":
                index += 2
            if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                index += 2
            values = [int(word) for word in words[index:index + 8] if word not in ("(", ")")][:4]
            shapes.append((layer, tuple(values)))
            index += 6
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                raise InputError(f"line {number}: pin {pin['name']} has orientation {orientation}")
            for layer, rect in shapes:
                pin["ports"].append((layer, transform(rect, (x, y), orientation)))
            shapes = []
            index += 6
        else:
            index += 1
    if not pin["ports"]:
        raise InputError(f"line {number}: pin {pin['name']} is not placed")
    return pin


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    design = {"units": None, "die": None, "name": None, "pins": [], "wire": {}, "vias": {},
              "special": {}}
    section = None
    for number, words in tokens(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design["name"] = words[1]
            elif head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                values = [int(word) for word in words[1:] if word not in ("(", ")")]
                if len(values) != 4:
                    raise InputError(f"{path}:{number}: the die is not a rectangle")
                design["die"] = tuple(values)
            elif head in ("PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "PINS":
            design["pins"].append(read_pin(words, number))
        elif section == "NETS":
            routing(words, design["wire"], design["vias"])
        elif section == "SPECIALNETS":
            special_layers(words, design["special"])
    for key in ("units", "die", "name"):
        if design[key] is None:
            raise InputError(f"{path}: no {key.upper() if key != 'name' else 'DESIGN'} statement")
    if not design["pins"]:
        raise InputError(f"{path}: no PINS section")
    if not design["wire"]:
        raise InputError(f"{path}: no routed signal wire, so the layout is not routed")
    return design


def routing(words, wire, vias):
    """Adds one net's routed length by layer, in DEF units, and its vias by name."""
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last is not None:
                wire[layer] = wire.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index += 4 if words[index + 3] == ")" else 5
            continue
        if word == "RECT":
            index += 7
            continue
        if layer and last is not None and re.match(r"^[A-Za-z]\w*$", word) and word not in (
                "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE", "USE"):
            vias[word] = vias.get(word, 0) + 1
        index += 1


def special_layers(words, special):
    """Counts a special net's wire and via statements by layer."""
    net = words[1]
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            special.setdefault(net, {})
            special[net][layer] = special[net].get(layer, 0) + 1


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "inside"


def bit_ranges(bits):
    """Bit numbers as Verilog-style ranges, high first: [63, ..., 0] gives 63:0."""
    bits = sorted(set(bits), reverse=True)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        runs.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(runs)


def um(value, units):
    return f"{value / units:.2f}"


def span(values, units):
    low, high = min(values), max(values)
    return um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def source_line(args, design):
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.def_file)))
    commit = args.commit
    if not commit:
        try:
            head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                  text=True, check=True).stdout.strip()
            commit = f"not given (generated in a checkout at {head})"
        except (OSError, subprocess.CalledProcessError):
            commit = "not given"
    return (f"From ``{args.def_file}`` of {design['name']} (written {stamp}, SHA-256 "
            f"``{digest.hexdigest()[:12]}``), commit {commit}.")


def header(args):
    return [f".. Generated by scripts/pin_table.py from {args.def_file}; do not edit.", ""]


def pin_rows(design):
    units, die = design["units"], design["die"]
    groups = {}
    for pin in design["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        layers = sorted({layer for layer, rect in pin["ports"]})
        rects = [rect for layer, rect in pin["ports"]]
        edges = sorted({edge_of(rect, die) for rect in rects}, key=EDGE_ORDER.index)
        key = (base, pin["direction"], "/".join(layers), "/".join(edges))
        entry = groups.setdefault(key, {"bits": [], "x": [], "y": []})
        if bit is not None:
            entry["bits"].append(bit)
        for x0, y0, x1, y1 in rects:
            entry["x"].append((x0 + x1) // 2)
            entry["y"].append((y0 + y1) // 2)
    rows = []
    for (base, direction, layer, edge), entry in groups.items():
        bits = bit_ranges(entry["bits"]) if entry["bits"] else ""
        width = len(entry["bits"]) or 1
        along = min(entry["x"]) if edge.split("/")[0] in ("north", "south") else min(entry["y"])
        rows.append((EDGE_ORDER.index(edge.split("/")[0]), along, [
            edge, f"``{base}``", bits, str(width), (direction or "").lower(), layer,
            span(entry["x"], units), span(entry["y"], units)]))
    rows.sort(key=lambda row: (row[0], row[1] if row[0] in (0, 1) else -row[1]))
    return [row[2] for row in rows]


def supply_rows(design):
    units, die = design["units"], design["die"]
    height = die[3] - die[1]
    rows = []
    for pin in design["pins"]:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        for layer, (x0, y0, x1, y1) in sorted(pin["ports"], key=lambda port: (-port[1][1], port[1][0])):
            side = "north" if (y0 + y1) / 2 > height / 2 else "south"
            rows.append([pin["name"], (pin["use"] or "").lower(), layer, side,
                         um((x0 + x1) // 2, units), um((y0 + y1) // 2, units),
                         f"{um(x1 - x0, units)} x {um(y1 - y0, units)}"])
    if not rows:
        raise InputError("no supply pins in the DEF")
    return rows


def layer_rows(design, layers):
    units = design["units"]
    rows = []
    for layer in layers:
        length = design["wire"].get(layer, 0)
        supply = sum(counts.get(layer, 0) for counts in design["special"].values())
        rows.append([layer, f"{length / units / 1000:.1f}" if length else "0",
                     str(supply) if supply else "0"])
    unknown = sorted(set(design["wire"]) - set(layers))
    if unknown:
        raise InputError(f"signal wires on layers not in --layers: {', '.join(unknown)}")
    return rows


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    args = parse_args()
    try:
        design = read_def(args.def_file)
        source = source_line(args, design)

        rows = pin_rows(design)
        lines = header(args) + [source, ""]
        lines += table(["edge", "port", "bits", "count", "dir", "layer", "x (um)", "y (um)"], rows)
        write(args.pins, lines)

        rows = supply_rows(design)
        lines = header(args) + [source, ""]
        lines += table(["net", "use", "layer", "spine", "x (um)", "y (um)", "size (um)"], rows)
        write(args.supply, lines)

        rows = layer_rows(design, args.layers)
        lines = header(args) + [source, ""]
        lines += table(["layer", "signal wire (mm)", "supply shapes"], rows)
        write(args.routing, lines)
    except InputError as error:
        print(f"pin_table: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    except (OSError, ValueError, IndexError) as error:
        print(f"pin_table: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
    count = sum(1 for pin in design["pins"] if not pin["special"])
    print(f"pin_table: {count} signal pins in {len(pin_rows(design))} rows, "
          f"{len(supply_rows(design))} supply pins, written {args.pins}, {args.supply}, {args.routing}")


if __name__ == "__main__":
    main()
