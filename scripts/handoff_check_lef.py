#!/usr/bin/env python3
"""Holds a block's abstract LEF to what the chip needs to place it: an outline,
every signal pin with a shape on a layer inside it, obstructions on each layer
the block uses and none on the layers left to the chip, a power and a ground
pin, and, where taps are given, a supply pin shape on each tap. Exits 1 on any
that fails, and on a file that holds no macro."""

import argparse
import sys
import tomllib


def read_macro(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE" and macro["name"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro["name"]:
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif words[0] == "RECT" and layer:
            box = tuple(float(value) for value in words[-4:])
            if in_obs:
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
            layer = None
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers the block uses")
    parser.add_argument("--free", nargs="*", default=[], help="layers left to the chip")
    parser.add_argument("--taps", help="sign-off configuration whose [power] sources are the supply taps")
    args = parser.parse_args()

    macro = read_macro(args.lef)
    failures = []
    if macro["name"] != args.macro:
        print(f"FAIL {args.lef}: macro {macro['name']}, not {args.macro}")
        sys.exit(1)
    if not macro["size"]:
        failures.append("no SIZE")
    width, height = macro["size"] or (0, 0)

    signals = 0
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                failures.append(f"pin {name} on {layer} lies outside the outline")
            if layer in args.free:
                failures.append(f"pin {name} is on {layer}, which is left to the chip")
        if pin["use"] == "SIGNAL":
            signals += 1
            if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                failures.append(f"pin {name} has no direction")
    if not signals:
        failures.append("no signal pin")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in macro["pins"].values()):
            failures.append(f"no {use.lower()} pin")

    for layer in args.obstructed:
        boxes = macro["obstructions"].get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        if area < 0.5 * width * height:
            failures.append(f"obstructions cover {area / (width * height or 1):.0%} of the outline on {layer}")
    for layer in args.free:
        if layer in macro["obstructions"]:
            failures.append(f"obstruction on {layer}, which is left to the chip")

    taps = 0
    if args.taps:
        with open(args.taps, "rb") as config:
            sources = tomllib.load(config).get("power", {}).get("sources", {})
        if not sources:
            failures.append(f"{args.taps} has no [power] sources")
        for rail, points in sources.items():
            shapes = macro["pins"].get(rail, {}).get("shapes", [])
            for layer, x, y in points:
                taps += 1
                if not any(shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                           for shape_layer, (x0, y0, x1, y1) in shapes):
                    failures.append(f"no {rail} pin on {layer} at the tap ({x}, {y})")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print(f"abstract {args.lef}: {macro['name']} {width} x {height} um, {len(macro['pins'])} pins, "
          f"obstructions on {' '.join(sorted(macro['obstructions']))}, {taps} taps, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
