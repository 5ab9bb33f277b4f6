#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by a factor."""

import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    scaled += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*INDUC") else \
                    (None if keyword == "*END" else section)
            elif section == "*CAP" and len(fields) in (3, 4):
                if not NUMBER.match(fields[-1]):
                    sys.exit(f"scale_spef: {source}: no capacitance in '{line.strip()}'")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: {source}: no capacitance found")
    print(f"scale_spef: {scaled} capacitances times {factor} into {target}")


if __name__ == "__main__":
    main()
