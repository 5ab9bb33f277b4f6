#!/usr/bin/env python3
"""Holds the supply sources of a sign-off configuration to the tap positions
that the floorplan wrote, within 0.01 um. Exits 1 on any difference."""

import sys
import tomllib


def main():
    config, taps = sys.argv[1], sys.argv[2]
    sources = tomllib.load(open(config, "rb"))["power"]["sources"]
    wanted = {}
    for line in open(taps):
        if line.startswith("#") or not line.strip():
            continue
        net, x, y = line.split()
        wanted.setdefault(net, []).append((float(x), float(y)))
    failures = 0
    for net, points in wanted.items():
        listed = sorted((float(x), float(y)) for _, x, y in sources.get(net, []))
        if len(listed) != len(points) or any(
                abs(a[0] - b[0]) > 0.01 or abs(a[1] - b[1]) > 0.01 for a, b in zip(listed, sorted(points))):
            print(f"FAIL {net}: sources {listed} differ from the floorplan's taps {sorted(points)}")
            failures += 1
        else:
            print(f"ok   {net}: {len(points)} sources at the floorplan's taps")
    for net in sources:
        if net not in wanted:
            print(f"FAIL {net}: sources listed but no tap in the floorplan")
            failures += 1
    sys.exit(1 if failures or not wanted else 0)


if __name__ == "__main__":
    main()
