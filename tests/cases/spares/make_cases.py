#!/usr/bin/env python3
"""Writes the spare cell cases' DEFs into the folder given, with cell sizes from the kit's LEF."""

import os
import re
import sys

SCALE = 1000
ROW = 3.78
LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")

# as flow/common/spares.tcl lays a cluster out
CLUSTER_ROWS = [
    ["dfrbp_1", "tiehi"],
    ["mux2_1", "xor2_1", "buf_4", "a21oi_1", "tielo"],
    ["nand2_1", "nand2_1", "nor2_1", "nor2_1", "o21ai_1", "inv_2", "inv_2", "tielo"],
]

# Registers on a 40 um grid over 600 x 300 um, clusters on a 150 um grid over the same
# field, which leaves every register within about 145 um of each cell of the mix.
REGISTERS_X = range(20, 600, 40)
REGISTERS_Y = range(20, 300, 40)
CLUSTERS = [(x, y) for y in (75, 225) for x in (75, 225, 375, 525)]


def read_widths():
    text = open(LEF).read()
    return {name: float(width) for name, width in
            re.findall(r"^MACRO (\S+)\n(?:(?!^END ).*\n)*?\s*SIZE (\S+) BY", text, re.M)}


def location(x, y):
    row = round(y / ROW)
    return f"( {round(x * SCALE)} {round(row * ROW * SCALE)} ) {'N' if row % 2 else 'FS'}"


def spare_lines(number, x, y, widths, skip=()):
    lines = []
    counts = {}
    for index, cells in enumerate(CLUSTER_ROWS):
        left = x - 24.0
        for cell in cells:
            count = counts.get(cell, 0)
            counts[cell] = count + 1
            if cell not in skip:
                lines.append(f"spare_{number:03d}_{cell}_{count} sg13g2_{cell} + SOURCE DIST + FIXED "
                             f"{location(left, y + (index - 1) * ROW)}")
            left += widths[f"sg13g2_{cell}"]
    return lines


def level(widths, share=1.5, spares=True, missing_xor=False, far_register=False):
    cell_area = 0.0
    lines = []
    for x in REGISTERS_X:
        for y in REGISTERS_Y:
            lines.append(f"u_core.state_q\\[{x}_{y}\\] sg13g2_sdfrbpq_1 + PLACED {location(x - 8.4, y)}")
            cell_area += widths["sg13g2_sdfrbpq_1"] * ROW
    if far_register:
        lines.append(f"u_core.far_q sg13g2_sdfrbpq_1 + PLACED {location(760 - 8.4, 245)}")
        cell_area += widths["sg13g2_sdfrbpq_1"] * ROW

    # A clock gate and a lockup latch far from every spare, which are no registers, a macro
    # missing from the LEF and a filler, which add no area
    lines.append(f"u_core.u_gate sg13g2_slgcp_1 + PLACED {location(900, 500)}")
    lines.append(f"u_core.u_lockup sg13g2_dlhq_1 + PLACED {location(900, 520)}")
    cell_area += (widths["sg13g2_slgcp_1"] + widths["sg13g2_dlhq_1"]) * ROW
    lines.append("u_memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 700000 0 ) N")
    lines.append(f"FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED {location(0, 0)}")

    spare_area = len(CLUSTERS) * sum(widths[f"sg13g2_{cell}"] for row in CLUSTER_ROWS for cell in row) * ROW
    if spares:
        for number, (x, y) in enumerate(CLUSTERS):
            skip = ("xor2_1",) if missing_xor and number == 1 else ()
            lines += spare_lines(number, x, y, widths, skip)
        cell_area += spare_area

    # logic up to the share asked for
    logic = max(0, round((spare_area * 100 / share - cell_area) / (widths["sg13g2_buf_16"] * ROW)))
    for index in range(logic):
        lines.append(f"u_core.u_drive_{index} sg13g2_buf_16 + PLACED "
                     f"{location(12 * (index % 50), 320 + ROW * (index // 50))}")
    return lines


def write(path, lines, truncated=False):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_case ;\n"
                  "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\n")
        out.write(f"COMPONENTS {len(lines)} ;\n")
        for line in lines[:len(lines) // 2] if truncated else lines:
            out.write(f"    - {line} ;\n")
        if not truncated:
            out.write("END COMPONENTS\nEND DESIGN\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    widths = read_widths()
    good = level(widths)
    write(os.path.join(folder, "good.def"), good)
    write(os.path.join(folder, "far.def"), level(widths, far_register=True))
    write(os.path.join(folder, "no_xor.def"), level(widths, missing_xor=True))
    write(os.path.join(folder, "truncated.def"), good, truncated=True)
    write(os.path.join(folder, "no_spares.def"), level(widths, spares=False))
    write(os.path.join(folder, "share_high.def"), level(widths, share=3.0))
    write(os.path.join(folder, "garbled.def"),
          good[:5] + ["u_core.broken sg13g2_nand2_1 + PLACED ( 1000 N"] + good[5:])


if __name__ == "__main__":
    main()
