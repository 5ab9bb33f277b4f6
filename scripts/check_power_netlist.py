#!/usr/bin/env python3
"""Holds a power-connected structural netlist to its supplies: every instance
has each supply pin that its LEF declares connected, power pins to the power
net and ground pins to the ground net, and at least one of each. Exits 1 on
any instance that is not, on a cell that no LEF describes, and on an empty or
incomplete netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1",
                "tri", "reg", "parameter", "localparam"}


def supply_pins(lef_paths):
    """Masters of the LEF files and their power and ground pins."""
    masters = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"POWER": set(), "GROUND": set()}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro][words[1]].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return masters


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def connections(tokens):
    """Named connections of an instance statement, as pin -> tokens of the expression."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
            pin = plain(tokens[position + 1])
            depth, end = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = tokens[position + 3:end - 1]
            position = end
        else:
            position += 1
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--instances", type=int, help="instance count of the database it was written from")
    args = parser.parse_args()

    masters = supply_pins(args.lef)
    rails = {"POWER": args.power, "GROUND": args.ground}
    failures = []
    instances = 0
    supply_ports = set()
    for tokens in statements(args.netlist):
        if not tokens:
            continue
        if tokens[0] == "inout":
            supply_ports.update(plain(token) for token in tokens if plain(token) in rails.values())
        if tokens[0] in DECLARATIONS:
            continue
        master, name = tokens[0], plain(tokens[1])
        instances += 1
        if master not in masters:
            failures.append(f"{name}: cell {master} is in no LEF given")
            continue
        pins = connections(tokens)
        for use, rail in rails.items():
            if not masters[master][use]:
                failures.append(f"{name}: cell {master} has no {use.lower()} pin")
            for pin in sorted(masters[master][use]):
                net = [plain(token) for token in pins.get(pin, [])]
                if net != [rail]:
                    failures.append(f"{name}: {pin} on {' '.join(net) or 'nothing'}, not {rail}")

    for rail in rails.values():
        if rail not in supply_ports:
            failures.append(f"the module has no supply port {rail}")
    if instances == 0:
        failures.append("no instance in the netlist")
    if args.instances is not None and instances != args.instances:
        failures.append(f"{instances} instances in the netlist, {args.instances} in the database")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"power netlist {args.netlist}: {instances} instances, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
