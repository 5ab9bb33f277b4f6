#!/usr/bin/env python3
"""Copy of a Liberty file in which every cell that a LEF gives supply pins also
has them as pg_pin groups, so that a reader of the power-connected netlist
finds each supply connection. A library that already declares a supply pin
keeps its own. Exits 1 on a file with no cell."""

import argparse
import re
import sys

from check_power_netlist import supply_pins

CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = supply_pins(args.lef)
    text = open(args.liberty).read().splitlines(keepends=True)
    has_pg = {match.group(1) for match in re.finditer(r'pg_pin\s*\(\s*"?([^")\s]+)', "".join(text))}
    voltages = set(re.findall(r'voltage_map\s*\(\s*"?([^",\s]+)', "".join(text)))
    rails = sorted({pin for pins in masters.values() for use in pins.values() for pin in use})

    output = []
    cells = added = 0
    for line in text:
        output.append(line)
        if not voltages and re.match(r"\s*library\s*\(", line):
            output.extend(f'  voltage_map("{rail}", 0.0);\n' for rail in rails)
            voltages = set(rails)
        match = CELL.match(line)
        if not match:
            continue
        cells += 1
        indent, cell = match.groups()
        if cell not in masters:
            continue
        for use, pins in masters[cell].items():
            for pin in sorted(pins - has_pg):
                output.append(f'{indent}  pg_pin("{pin}") {{\n{indent}    pg_type : {PG_TYPES[use]};\n'
                              f'{indent}    voltage_name : "{pin}";\n{indent}  }}\n')
                added += 1

    if cells == 0:
        print(f"FAIL {args.liberty}: no cell")
        sys.exit(1)
    with open(args.output, "w") as out:
        out.write(f"/* Written by scripts/handoff_power_lib.py from {args.liberty}, with the LEF's supply pins */\n")
        out.writelines(output)
    print(f"power lib {args.output}: {cells} cells, {added} supply pins added")


if __name__ == "__main__":
    main()
