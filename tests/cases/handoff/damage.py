#!/usr/bin/env python3
"""Writes a damaged copy of a hand-off view, one fault a case, for the read-back checks to stop."""

import re
import sys


def lef_no_pin(text, pin):
    """The LEF without one signal pin."""
    damaged, count = re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)
    return damaged, count


def lef_top_metal2(text, _):
    """An obstruction on TopMetal2, the layer left to the chip."""
    return re.subn(r"\n  OBS\n", "\n  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", text)


def lib_no_arcs(text, pin):
    """The Liberty view with the timing groups of one input pin taken out."""
    start = re.search(rf'\n(\s*)pin\("?{re.escape(pin)}"?\)\s*\{{', text)
    if not start:
        return text, 0
    depth, position = 1, start.end()
    body_start = position
    while depth:
        character = text[position]
        depth += {"{": 1, "}": -1}.get(character, 0)
        position += 1
    body = text[body_start:position]
    stripped, count = re.subn(r"\n\s*timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", "", body)
    return text[:body_start] + stripped + text[position:], count


def netlist_swapped_cell(text, _):
    """The first two-input NAND of the netlist made a NOR."""
    return re.subn(r"\bsg13g2_nand2_1\b", "sg13g2_nor2_1", text, count=1)


CASES = {"lef_no_pin": lef_no_pin, "lef_top_metal2": lef_top_metal2, "lib_no_arcs": lib_no_arcs,
         "netlist_swapped_cell": netlist_swapped_cell}


def main():
    case, source, target = sys.argv[1:4]
    name = sys.argv[4] if len(sys.argv) > 4 else ""
    damaged, count = CASES[case](open(source).read(), name)
    if not count:
        sys.exit(f"damage {case}: nothing to change in {source}")
    open(target, "w").write(damaged)
    print(f"damage {case}: {count} changes, {target}")


if __name__ == "__main__":
    main()
