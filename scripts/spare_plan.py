#!/usr/bin/env python3
"""Spare cell clusters for a placed level: centres that reach every register, and extras."""

import argparse
import math
import sys

import numpy
from scipy.spatial import cKDTree


class InputError(Exception):
    pass


def read_registers(path):
    names, points = [], []
    with open(path) as registers:
        for number, line in enumerate(registers, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise InputError(f"{path}:{number}: expected 'name x y', read {line.strip()!r}")
            try:
                points.append((float(words[1]), float(words[2])))
            except ValueError:
                raise InputError(f"{path}:{number}: bad coordinate in {line.strip()!r}")
            names.append(words[0])
    if not points:
        raise InputError(f"{path}: no registers")
    return names, numpy.array(points)


def distances(centres, points):
    return (numpy.abs(centres[:, None, 0] - points[None, :, 0])
            + numpy.abs(centres[:, None, 1] - points[None, :, 1]))


def read_keepouts(path):
    boxes = []
    with open(path) as keepouts:
        for number, line in enumerate(keepouts, 1):
            words = line.split()
            if not words:
                continue
            try:
                boxes.append([float(word) for word in words])
            except ValueError:
                raise InputError(f"{path}:{number}: bad box {line.strip()!r}")
            if len(boxes[-1]) != 4:
                raise InputError(f"{path}:{number}: expected 'x0 y0 x1 y1', read {line.strip()!r}")
    return numpy.array(boxes).reshape(-1, 4)


def outside(centres, keepouts, margin_x, margin_y):
    """True for each centre whose cluster, margin_x by margin_y um each way, clears every box."""
    clear = numpy.ones(len(centres), bool)
    for y in numpy.unique(centres[:, 1]):
        rows = numpy.nonzero(centres[:, 1] == y)[0]
        boxes = keepouts[(keepouts[:, 1] - margin_y < y) & (keepouts[:, 3] + margin_y > y)]
        if not len(boxes):
            continue
        x = centres[rows, None, 0]
        inside = (x > boxes[None, :, 0] - margin_x) & (x < boxes[None, :, 2] + margin_x)
        clear[rows] = ~inside.any(1)
    return clear


def free_sites(points, snap, clear, row_origin, row_height, step=4.0):
    """Points within snap um of a register, where a cluster clears every keep-out.

    The points stand every step um along the middle of each row, so that a cluster of three
    rows centred on one fills whole rows.
    """
    low, high = points.min(0) - snap, points.max(0) + snap
    first = math.ceil((low[1] - row_origin) / row_height - 0.5)
    middles = row_origin + (numpy.arange(first, (high[1] - row_origin) / row_height) + 0.5) * row_height
    grid = numpy.stack(numpy.meshgrid(numpy.arange(low[0], high[0], step), middles), -1).reshape(-1, 2)
    gap = cKDTree(points).query(grid, p=1, distance_upper_bound=snap)[0]
    grid = grid[gap <= snap]
    sites = grid[clear(grid)]
    if not len(sites):
        raise InputError("no place near the registers where a cluster may stand")
    return sites


def cover(points, reach, snap, sites, clear):
    """Fewest centres found over the offsets of a diamond lattice of the reach's radius.

    Lattice points away from every register (over an SRAM, say) or inside a keep-out move
    to the nearest free site, registers still out of reach get centres of their own at free
    sites, and centres whose registers are all reached by others are dropped.
    """
    register_tree, site_tree = cKDTree(points), cKDTree(sites)
    low, high = points.min(0) - reach, points.max(0) + reach
    steps = range(-int((high - low).max() / reach) - 2, int((high - low).max() / reach) + 3)
    best = None
    for offset_x in numpy.arange(0.0, 2 * reach, reach / 6):
        for offset_y in numpy.arange(0.0, 2 * reach, reach / 6):
            lattice = numpy.array([(low[0] + offset_x + reach * (i + j), low[1] + offset_y + reach * (i - j))
                                   for i in steps for j in steps])
            inside = ((lattice >= low) & (lattice <= high)).all(1)
            lattice = lattice[inside]
            reached = distances(lattice, points) <= reach
            lattice = lattice[reached.any(1)]
            near = register_tree.query(lattice, p=1)[0] <= snap
            moved = ~near | ~clear(lattice)
            lattice[moved] = sites[site_tree.query(lattice[moved], p=1)[1]]
            centres = list(lattice)
            missed = ~(distances(lattice, points) <= reach).any(0)
            while missed.any():
                left = points[missed]
                candidates = numpy.unique(numpy.concatenate(
                    [numpy.array(found, int) for found in site_tree.query_ball_point(left, r=reach, p=1)]))
                if not len(candidates):
                    raise InputError(f"{len(left)} registers have no place for a cluster within reach")
                pick = sites[candidates[(distances(sites[candidates], left) <= reach).sum(1).argmax()]]
                centres.append(pick)
                missed &= distances(pick[None, :], points)[0] > reach
            centres = numpy.array(centres)
            reached = distances(centres, points) <= reach
            kept = list(range(len(centres)))
            for index in sorted(kept, key=lambda k: (reached[k].sum(), k)):
                others = [k for k in kept if k != index]
                if others and reached[others].any(0).all():
                    kept = others
            if best is None or len(kept) < len(best):
                best = centres[kept]
    return best


def extras(names, points, sites, units, registers_each):
    """Centres of groups of each unit's registers, one group per registers_each."""
    found = []
    for unit in units:
        members = numpy.array([k for k, name in enumerate(names) if name.startswith(unit + ".")])
        if not len(members):
            raise InputError(f"unit {unit}: no registers")
        groups = math.ceil(len(members) / registers_each)
        order = members[numpy.lexsort((points[members, 1], points[members, 0]))]
        for group in numpy.array_split(order, groups):
            middle = points[group].mean(0)
            nearest = points[group][numpy.abs(points[group] - middle).sum(1).argmin()]
            found.append((unit, sites[cKDTree(sites).query(nearest, p=1)[1]]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("registers", help="file of 'name x y' lines, um")
    parser.add_argument("--reach", type=float, required=True, help="largest register to centre distance, um")
    parser.add_argument("--snap", type=float, default=30.0, help="a centre further from every register moves onto one, um")
    parser.add_argument("--unit", action="append", default=[], help="instance prefix of a unit that gets extra clusters")
    parser.add_argument("--registers-each", type=int, default=400, help="registers of a unit for each extra cluster")
    parser.add_argument("--keepouts", help="file of 'x0 y0 x1 y1' boxes, um, where no cluster may stand")
    parser.add_argument("--margin-x", type=float, default=0.0, help="half a cluster's width, um")
    parser.add_argument("--margin-y", type=float, default=0.0, help="half a cluster's height, um")
    parser.add_argument("--row-origin", type=float, default=0.0, help="lower edge of the first row, um")
    parser.add_argument("--row-height", type=float, required=True, help="row height, um")
    parser.add_argument("--out", required=True, help="centres, one 'x y label' line each")
    arguments = parser.parse_args()

    try:
        names, points = read_registers(arguments.registers)
        keepouts = read_keepouts(arguments.keepouts) if arguments.keepouts else numpy.zeros((0, 4))
        def clear(centres):
            return outside(centres, keepouts, arguments.margin_x, arguments.margin_y)
        sites = free_sites(points, arguments.snap, clear, arguments.row_origin, arguments.row_height)
        centres = cover(points, arguments.reach, arguments.snap, sites, clear)
        added = extras(names, points, sites, arguments.unit, arguments.registers_each)
    except (InputError, OSError) as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        return 1

    worst = distances(centres, points).min(0).max()
    with open(arguments.out, "w") as out:
        for x, y in sorted(map(tuple, centres), key=lambda c: (round(c[1]), c[0])):
            out.write(f"{x:.2f} {y:.2f} reach\n")
        for unit, (x, y) in added:
            out.write(f"{x:.2f} {y:.2f} {unit}\n")
    print(f"spare_plan: {len(points)} registers, {len(centres)} clusters for a reach of "
          f"{arguments.reach:g} um (largest {worst:.1f} um), {len(added)} more in {len(arguments.unit)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
