#!/usr/bin/env python3
"""Lists the supply source shapes of sign-off's drop run of one net, one "LAYER X0 Y0 X1 Y1"
line each (database units), for scripts/rail_network.tcl. They are read from the run's
script (ir/NET.tcl, its "::so::sources" list), so that the netlist is fed where sign-off's
run fed it; a script without that list is an error."""

import re
import sys

ENTRY = re.compile(r'\[list "([A-Za-z0-9]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')

if len(sys.argv) != 3:
    sys.exit("usage: rail_sources.py RUN/ir/NET.tcl OUT.txt")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    print(f"rail_sources: {error}", file=sys.stderr)
    sys.exit(2)
lines = [line for line in text.splitlines() if line.startswith("set ::so::sources ")]
if len(lines) != 1:
    print(f"rail_sources: {sys.argv[1]}: {len(lines)} source lists, not one", file=sys.stderr)
    sys.exit(2)
body = lines[0][len("set ::so::sources "):]
entries = ENTRY.findall(body)
# Every entry must be read: the list's text is its entries and nothing else.
if not entries or ENTRY.sub("", body).replace("[list", "").replace("]", "").strip():
    print(f"rail_sources: {sys.argv[1]}: unread source list: {body[:120]}", file=sys.stderr)
    sys.exit(2)
with open(sys.argv[2], "w") as handle:
    for layer, *box in entries:
        handle.write(f"{layer} {' '.join(box)}\n")
print(f"rail_sources: {len(entries)} source shapes")
