#!/usr/bin/env python3
"""Spare cells of a routed level: count, area share, clusters and reach from the registers."""

import argparse
import os
import re
import sys

# NumPy's BLAS starts a thread a core when imported. We use none of it, so one will do.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

KIT_PREFIX = "sg13g2_"
MIX = "dfrbp_1,mux2_1,nand2_1:2,nor2_1:2,a21oi_1,o21ai_1,xor2_1,inv_2:2,buf_4"
SPARE_NAME = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
REGISTER_MASTERS = re.compile(r"sg13g2_(.*dfr.*|.*sdf.*|dfrbp.*)$")
NOT_REGISTERS = re.compile(r"sg13g2_(.*lgcp.*|dl.*)$")
NOT_AREA = re.compile(r"sg13g2_(fill_.*|decap_.*|antenna.*)$")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def kit_cell_lef():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


def parse_args():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every check passed, 1 a check failed (a cluster short of the mix, "
               "a register out of reach, the share out of its limits, no spares), 2 an input "
               "missing or unreadable, or no registers.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with cell sizes, repeatable (default: the kit's standard cells)")
    parser.add_argument("--level", help="name in the report (default: the DEF's design)")
    parser.add_argument("--mix", default=MIX,
                        help="cells each cluster holds, kit names without the prefix, "
                             "'cell:count' for more than one (default: %(default)s)")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest register to spare distance for each cell of the mix, um")
    parser.add_argument("--share-min", type=float, default=1.0, help="least spare area, %% of cell area")
    parser.add_argument("--share-max", type=float, default=2.0, help="most spare area, %% of cell area")
    parser.add_argument("--worst", type=int, default=10, help="registers out of reach to list")
    parser.add_argument("--list", help="CSV of the spare instances")
    parser.add_argument("--report", help="copy of the report")
    return parser.parse_args()


def read_mix(text):
    mix = {}
    for item in text.split(","):
        cell, _, count = item.strip().partition(":")
        if not cell or (count and not count.isdigit()) or cell.startswith("tie"):
            raise InputError(f"mix: cannot read {item!r}")
        mix[cell] = int(count or 1)
    return mix


# LEF: sizes and classes of the macros

def read_lef(path, masters):
    current = None
    properties = False
    ended = False
    found = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if current is None:
                properties = words[0] == "PROPERTYDEFINITIONS"
                ended = ended or words[:2] == ["END", "LIBRARY"]
                if words[0] == "MACRO":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: MACRO without a name")
                    current = {"name": words[1], "line": number, "size": None, "class": ""}
                continue
            if words[0] == "CLASS" and not current["class"]:
                current["class"] = words[1] if len(words) > 1 else ""
            elif words[0] == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    current["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["size"] is None:
                    raise InputError(f"{path}: macro {current['name']} has no SIZE")
                masters[current["name"]] = (current["size"], current["class"] == "CORE")
                current = None
                found += 1
    if current is not None:
        raise InputError(f"{path}: macro {current['name']} from line {current['line']} never ends")
    if not found:
        raise InputError(f"{path}: no macros")
    if not ended:
        raise InputError(f"{path}: no END LIBRARY (file truncated after {found} macros)")


# DEF: units and components

def read_def(path):
    design = None
    scale = None
    components = []
    expected = None
    section = False
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        scale = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                elif words[0] == "COMPONENTS":
                    if scale is None:
                        raise InputError(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
                    try:
                        expected = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"] and not statement:
                if len(components) != expected:
                    raise InputError(f"{path}: {len(components)} components read, {expected} declared")
                return design, components
            if not statement:
                start = number
            statement += words
            if statement[-1] == ";":
                components.append(read_component(path, start, statement[:-1], scale))
                statement = []
    if expected is None:
        raise InputError(f"{path}: no COMPONENTS section")
    raise InputError(f"{path}: no END COMPONENTS (file truncated after {len(components)} components)")


def read_component(path, number, words, scale):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}:{number}: cannot read component {' '.join(words)!r}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                bracket, x, y, closing, orientation = words[index + 1:index + 6]
                if bracket != "(" or closing != ")" or orientation not in ORIENTATIONS:
                    raise ValueError
                place = (int(x) / scale, int(y) / scale, orientation)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the placement of {name}")
    return name, master, place


# Checks

def centre(place, size):
    x, y, orientation = place
    width, height = size[::-1] if orientation in ROTATED else size
    return x + width / 2, y + height / 2


def percentile(values, share):
    # Interpolating between two registers that miss a cell altogether gives inf - inf.
    with numpy.errstate(invalid="ignore"):
        value = float(numpy.percentile(values, share))
    return numpy.inf if numpy.isnan(value) else value


def measure(arguments, masters):
    mix = read_mix(arguments.mix)
    design, components = read_def(arguments.def_file)
    level = arguments.level or design or os.path.basename(arguments.def_file)
    failures = []

    def size_of(name, master):
        if master not in masters:
            raise InputError(f"{arguments.def_file}: {name} is a {master}, which no LEF given holds")
        return masters[master][0]

    cell_area = 0.0
    spares = []
    registers = []
    seen = set()
    for name, master, place in components:
        if name in seen:
            raise InputError(f"{arguments.def_file}: component {name} appears twice")
        seen.add(name)
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match or not master.startswith(KIT_PREFIX):
                raise InputError(f"{arguments.def_file}: spare {name} ({master}) is not spare_NNN_<cell>_<k>")
            if place is None:
                raise InputError(f"{arguments.def_file}: spare {name} is not placed")
            size = size_of(name, master)
            spares.append({"name": name, "master": master, "cell": master[len(KIT_PREFIX):],
                           "cluster": match.group(1), "named": match.group(2), "place": place,
                           "area": size[0] * size[1], "centre": centre(place, size)})
        elif REGISTER_MASTERS.match(master) and not NOT_REGISTERS.match(master):
            if place is None:
                raise InputError(f"{arguments.def_file}: register {name} is not placed")
            registers.append((name, centre(place, size_of(name, master))))
        if place is not None and master in masters and masters[master][1] and not NOT_AREA.match(master):
            cell_area += masters[master][0][0] * masters[master][0][1]

    if not registers:
        raise InputError(f"{arguments.def_file}: no registers")
    if cell_area <= 0:
        raise InputError(f"{arguments.def_file}: no standard cells of the LEFs given")
    figures = {"level": level, "def": arguments.def_file, "cell_area": cell_area,
               "registers": len(registers), "spares": spares}
    if not spares:
        failures.append(f"{level}: no spare instances (spare_*) in {arguments.def_file}")
        return figures, failures

    # Cluster contents
    clusters = {}
    for spare in spares:
        if spare["named"] != spare["cell"]:
            failures.append(f"{level}: {spare['name']} is a {spare['master']}, not the {spare['named']} its name gives")
        clusters.setdefault(spare["cluster"], {}).setdefault(spare["cell"], 0)
        clusters[spare["cluster"]][spare["cell"]] += 1
    for cluster, held in sorted(clusters.items()):
        for cell, count in mix.items():
            if held.get(cell, 0) < count:
                failures.append(f"{level}: cluster {cluster} holds {held.get(cell, 0)} {cell} of {count}")
    figures["clusters"] = len(clusters)
    figures["short"] = len(failures)

    # Share of the area, ties included
    spare_area = sum(spare["area"] for spare in spares)
    share = 100 * spare_area / cell_area
    figures.update(spare_area=spare_area, share=share,
                   spare_area_gates=sum(s["area"] for s in spares if not s["cell"].startswith("tie")))
    if share > arguments.share_max:
        failures.append(f"{level}: spare share {share:.2f} % is above {arguments.share_max:g} %")
    elif share < arguments.share_min:
        failures.append(f"{level}: spare share {share:.2f} % is below {arguments.share_min:g} %")

    # Distances from each register to the nearest spare of each cell of the mix
    names = [name for name, _ in registers]
    points = numpy.array([point for _, point in registers])
    cells = list(mix)
    nearest = numpy.full((len(points), len(cells)), numpy.inf)
    for column, cell in enumerate(cells):
        sites = numpy.array([s["centre"] for s in spares if s["cell"] == cell])
        if not len(sites):
            failures.append(f"{level}: no {cell} spare at all")
            continue
        for low in range(0, len(points), 4096):
            block = points[low:low + 4096]
            gap = numpy.abs(block[:, None, :] - sites[None, :, :]).sum(2)
            nearest[low:low + 4096, column] = gap.min(1)
    worst = nearest.max(1)
    worst_cell = nearest.argmax(1)
    top = int(worst.argmax())
    figures.update(cells=cells, nearest=nearest, largest=float(worst[top]),
                   largest_register=names[top], largest_cell=cells[worst_cell[top]],
                   percentile=percentile(worst, 95))
    figures["per_cell"] = [(cell, int(nearest[:, column].argmax()), float(nearest[:, column].max()))
                           for column, cell in enumerate(cells)]

    far = numpy.flatnonzero(worst > arguments.reach)
    far = far[numpy.argsort(-worst[far], kind="stable")]
    figures["far"] = len(far)
    for index in far[:arguments.worst]:
        x, y = points[index]
        failures.append(f"{level}: register {names[index]} at ({x:.2f}, {y:.2f}) is {worst[index]:.1f} um "
                        f"from the nearest {cells[worst_cell[index]]} spare, beyond the reach of "
                        f"{arguments.reach:g} um")
    if len(far) > arguments.worst:
        failures.append(f"{level}: {len(far) - arguments.worst} more registers beyond the reach")
    figures["names"] = names
    figures["points"] = points
    return figures, failures


def report(arguments, figures, failures):
    spares = figures["spares"]
    gates = [s for s in spares if not s["cell"].startswith("tie")]
    lines = [f"Spare cells of {figures['level']} ({figures['def']})", "",
             f"standard-cell area      {figures['cell_area']:.1f} um2",
             f"registers               {figures['registers']}",
             f"spares                  {len(spares)} ({len(gates)} without ties)"]
    if "share" in figures:
        lines += [f"spare area              {figures['spare_area']:.1f} um2 "
                  f"({figures['spare_area_gates']:.1f} um2 without ties)",
                  f"share                   {figures['share']:.2f} % "
                  f"(limits {arguments.share_min:g} to {arguments.share_max:g} %)",
                  f"clusters                {figures['clusters']}"]
    if "largest" in figures:
        x, y = figures["points"][figures["names"].index(figures["largest_register"])]
        lines += [f"largest distance        {figures['largest']:.1f} um "
                  f"({figures['largest_register']} at ({x:.2f}, {y:.2f}) to {figures['largest_cell']})",
                  f"95th percentile         {figures['percentile']:.1f} um",
                  f"{'beyond ' + format(arguments.reach, 'g') + ' um':<24}{figures['far']} registers",
                  "", "Nearest spare of each cell, largest over the registers:", "",
                  f"{'cell':<10} {'spares':>6} {'largest um':>10}  register"]
        for cell, index, distance in figures["per_cell"]:
            count = sum(1 for s in spares if s["cell"] == cell)
            lines.append(f"{cell:<10} {count:>6} {distance:>10.1f}  {figures['names'][index]}")

    # Verdicts only for what was measured
    lines += ["", "Checks:", ""]
    if "clusters" in figures:
        lines.append(f"{'FAIL' if figures['short'] else 'pass'}  every cluster holds the mix ({arguments.mix})")
        inside = arguments.share_min <= figures["share"] <= arguments.share_max
        lines.append(f"{'pass' if inside else 'FAIL'}  share within {arguments.share_min:g} to {arguments.share_max:g} %")
    if "largest" in figures:
        lines.append(f"{'FAIL' if figures['far'] else 'pass'}  every register within {arguments.reach:g} um "
                     f"of each cell of the mix")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    return "\n".join(lines) + "\n"


def write_list(path, figures):
    with open(path, "w") as out:
        out.write("level,instance,cell,x_um,y_um,orientation\n")
        for spare in sorted(figures["spares"], key=lambda s: s["name"]):
            x, y, orientation = spare["place"]
            out.write(f"{figures['level']},{spare['name']},{spare['master']},{x:.3f},{y:.3f},{orientation}\n")


def main():
    arguments = parse_args()
    for path in (arguments.report, arguments.list):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        masters = {}
        for path in arguments.lef or [kit_cell_lef()]:
            read_lef(path, masters)
        figures, failures = measure(arguments, masters)
    except InputError as error:
        print(f"spare_cells: {error}", file=sys.stderr)
        return 2

    text = report(arguments, figures, failures)
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    if arguments.list:
        write_list(arguments.list, figures)
    for failure in failures:
        print(f"spare_cells: {failure}", file=sys.stderr)
    if failures:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
