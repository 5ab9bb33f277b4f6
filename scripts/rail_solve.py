#!/usr/bin/env python3
"""Grid currents of one supply net with the cells' rails left as drawn.

OpenROAD's grid solver, which sign-off's drop run calls, joins each cell's supply pin to
every rail node under the pin through 1 mOhm (its write_pg_spice netlist shows the pin as
a node of its own with one such resistor to each rail node). A cell's pin is the rail
itself, so those resistors are a path that the layout does not have: a 16.8 um flop shorts
16 um of its rail, and between two straps the current crowds into the few rail segments
that no pin spans. This script reads the solver's netlist, solves it once as written (to
show that it is the network of sign-off's run) and once with each standard cell's pin node
taken out and its current drawn from the rail nodes that the pin touched, in equal shares.
Hardened blocks and SRAMs keep their pin nodes: their own grids join their pins.

It writes NET.current.csv of the second solve in the solver's format, resistors between
grid nodes only, NET.sources.csv with the current that each source node feeds, and
NET.solve.txt and NET.solve.json with both solves' figures."""

import argparse
import csv
import json
import math
import os
import re
import sys

try:
    import numpy
    import scipy.sparse
    import scipy.sparse.linalg
    import scipy.sparse.csgraph
except ImportError as error:  # a check that cannot run fails
    print(f"rail_solve: {error}", file=sys.stderr)
    sys.exit(2)

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
SINK = re.compile(r"^\* Sink for (.+)/([^/]+)$")


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--spice", required=True, help="write_pg_spice netlist of the net")
    parser.add_argument("--blocks", required=True,
                        help="file with the names of the level's hardened blocks and SRAMs, "
                             "one a line (their pin nodes are kept)")
    parser.add_argument("--net", required=True, help="net name, for the output files")
    parser.add_argument("--dbu", type=float, default=1000.0, help="database units per um")
    parser.add_argument("--compare",
                        help="the solver's own NET.current.csv of the same run; the first "
                             "solve must give its currents")
    parser.add_argument("--out", required=True, help="folder for NET.current.csv and NET.solve.txt")
    return parser.parse_args()


def read_spice(path):
    """Resistors, sinks (node, amperes, instance) and sources (node, volts)."""
    resistors, sinks, sources = [], [], []
    pending = None
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    sections = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("*"):
                match = SINK.match(line)
                pending = match.group(1).replace("\\", "") if match else None
                if line in ("* Resistive network", "* Sinks", "* Sources", "* Footer"):
                    sections.add(line)
                continue
            words = line.split()
            kind = words[0][0]
            try:
                if kind == "R":
                    if len(words) != 4 or not words[3].startswith("R="):
                        raise ValueError
                    value = float(words[3][2:])
                    if not value > 0:
                        raise ValueError
                    resistors.append((words[1], words[2], value))
                elif kind == "I":
                    if len(words) != 5 or words[2] != "0" or words[3] != "DC" or pending is None:
                        raise ValueError
                    sinks.append((words[1], float(words[4]), pending))
                    pending = None
                elif kind == "V":
                    if len(words) != 5 or words[2] != "0" or words[3] != "DC":
                        raise ValueError
                    sources.append((words[1], float(words[4])))
                elif line.startswith("."):
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unread line: {line[:80]}")
    missing = {"* Resistive network", "* Sinks", "* Sources", "* Footer"} - sections
    if missing:
        raise InputError(f"{path}: no section {', '.join(sorted(missing))} (netlist cut short?)")
    if not resistors or not sources:
        raise InputError(f"{path}: {len(resistors)} resistors and {len(sources)} sources")
    return resistors, sinks, sources


def solve(names, resistors, loads, fixed):
    """Node voltages of a resistor network: loads in amperes drawn at nodes, fixed volts."""
    index = {name: number for number, name in enumerate(names)}
    count = len(names)
    a = numpy.fromiter((index[r[0]] for r in resistors), dtype=numpy.int64, count=len(resistors))
    b = numpy.fromiter((index[r[1]] for r in resistors), dtype=numpy.int64, count=len(resistors))
    g = 1.0 / numpy.fromiter((r[2] for r in resistors), dtype=float, count=len(resistors))
    rows = numpy.concatenate([a, b, a, b])
    cols = numpy.concatenate([a, b, b, a])
    values = numpy.concatenate([g, g, -g, -g])
    matrix = scipy.sparse.csr_matrix((values, (rows, cols)), shape=(count, count))
    current = numpy.zeros(count)
    for name, amps in loads.items():
        current[index[name]] -= amps
    known = numpy.zeros(count, dtype=bool)
    volts = numpy.zeros(count)
    for name, value in fixed.items():
        known[index[name]] = True
        volts[index[name]] = value
    free = numpy.flatnonzero(~known)
    held = numpy.flatnonzero(known)
    # Every free node must reach a fixed one, or the system is singular.
    graph = scipy.sparse.csr_matrix((numpy.ones(len(a)), (a, b)), shape=(count, count))
    parts, label = scipy.sparse.csgraph.connected_components(graph, directed=False)
    fed = set(label[held].tolist())
    floating = [names[n] for n in free if label[n] not in fed]
    if floating:
        raise InputError(f"{len(floating)} nodes reach no source, such as {floating[0]}")
    reduced = matrix[free][:, free].tocsc()
    right = current[free] - matrix[free][:, held] @ volts[held]
    volts[free] = scipy.sparse.linalg.spsolve(reduced, right)
    amps = (volts[a] - volts[b]) * g
    # Kirchhoff's current law at every free node, to a millionth of the largest current
    residual = matrix @ volts - current
    residual[held] = 0.0
    worst = float(numpy.abs(residual).max())
    scale = max(float(sum(loads.values())), float(numpy.abs(amps).max()), 1e-15)
    if not worst <= 1e-6 * scale:
        raise InputError(f"the solve leaves {worst:.3e} A unbalanced at a node")
    return volts, amps, index


def location(name, dbu):
    match = NODE.match(name)
    if not match:
        raise InputError(f"node name {name} has no layer and location")
    return match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu


def main():
    args = parse_args()
    try:
        resistors, sinks, sources = read_spice(args.spice)
        if not os.path.isfile(args.blocks):
            raise InputError(f"missing input {args.blocks}")
        blocks = {line.strip().replace("\\", "") for line in open(args.blocks) if line.strip()}
        names = sorted({r[0] for r in resistors} | {r[1] for r in resistors})
        known = set(names)
        for node, _, _ in sinks:
            if node not in known:
                raise InputError(f"sink node {node} is on no resistor")
        for node, _ in sources:
            if node not in known:
                raise InputError(f"source node {node} is on no resistor")
        fixed = dict(sources)
        kinds = {name: location(name, args.dbu)[0] for name in names}

        loads = {}
        owner = {}
        for node, amps, instance in sinks:
            loads[node] = loads.get(node, 0.0) + amps
            owner.setdefault(node, set()).add(instance)
        # First solve: the netlist as written.
        volts0, amps0, _ = solve(names, resistors, loads, fixed)

        # Second solve: a standard cell's pin node leaves; its current is drawn from the
        # grid nodes it touched, in equal shares. A pin node that carries no sink (a cell
        # at zero power) is a cell too, unless a block's sink names it.
        touched = {}
        for number, (n0, n1, _) in enumerate(resistors):
            for mine, other in ((n0, n1), (n1, n0)):
                if kinds[mine] == "ITermNode":
                    touched.setdefault(mine, []).append((other, number))
        dropped = set()
        loads1 = {n: v for n, v in loads.items() if kinds[n] != "ITermNode"}
        cell_nodes = 0
        bridged = 0
        for node, links in touched.items():
            if owner.get(node, set()) & blocks:
                loads1[node] = loads1.get(node, 0.0) + loads.get(node, 0.0)
                continue
            grid = [other for other, _ in links if kinds[other] == "Node"]
            if len(grid) != len(links):
                raise InputError(f"cell pin node {node} joins another pin or a source")
            cell_nodes += 1
            if len(set(grid)) > 1:
                bridged += 1
            share = loads.get(node, 0.0) / len(grid)
            for other in grid:
                loads1[other] = loads1.get(other, 0.0) + share
            dropped.update(number for _, number in links)
        kept = [r for number, r in enumerate(resistors) if number not in dropped]
        names1 = sorted({r[0] for r in kept} | {r[1] for r in kept})
        volts1, amps1, index1 = solve(names1, kept, loads1, fixed)
        total0 = sum(loads.values())
        total1 = sum(loads1.values())
        if abs(total0 - total1) > 1e-9 * max(total0, 1e-12):
            raise InputError(f"the loads moved from {total0:.6e} to {total1:.6e} A")

        os.makedirs(args.out, exist_ok=True)
        report = []
        worst = {}

        def grid_rows(rows, amps):
            for (n0, n1, _), value in zip(rows, amps):
                k0, l0, x0, y0 = location(n0, args.dbu)
                k1, l1, x1, y1 = location(n1, args.dbu)
                if k0 != "Node" or k1 != "Node":
                    continue
                yield l0, x0, y0, l1, x1, y1, abs(float(value))

        def worst_metal1(rows, amps):
            best = (0.0, None)
            for l0, x0, y0, l1, x1, y1, value in grid_rows(rows, amps):
                if l0 == l1 == "Metal1" and value > best[0]:
                    best = (value, (x0, y0, x1, y1))
            return best

        with open(os.path.join(args.out, f"{args.net}.current.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(HEADER)
            for l0, x0, y0, l1, x1, y1, value in grid_rows(kept, amps1):
                writer.writerow([l0, f"{x0:.4f}", f"{y0:.4f}", l1, f"{x1:.4f}", f"{y1:.4f}",
                                 f"{value:.3e}"])
        # Current that each source node feeds into the grid, from the second solve. All the
        # sources of a rail stand at one voltage and every load draws, so each feeds, and
        # together they feed the whole load.
        fed = {name: 0.0 for name in fixed}
        for (n0, n1, _), value in zip(kept, amps1):
            if n0 in fed:
                fed[n0] += float(value)
            if n1 in fed:
                fed[n1] -= float(value)
        sign = -1.0 if sum(fed.values()) < 0 else 1.0
        total_fed = sign * sum(fed.values())
        if abs(total_fed - total1) > 1e-6 * max(total1, float(numpy.abs(amps1).max()), 1e-15):
            raise InputError(f"the sources feed {total_fed:.6e} A of the {total1:.6e} A drawn")
        with open(os.path.join(args.out, f"{args.net}.sources.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["Layer", "X location", "Y location", "Current"])
            for name in sorted(fed):
                _, layer, x, y = location(name, args.dbu)
                writer.writerow([layer, f"{x:.4f}", f"{y:.4f}", f"{sign * fed[name]:.6e}"])
        first = worst_metal1(resistors, amps0)
        second = worst_metal1(kept, amps1)
        # A ground net's solve mirrors a supply's: its sinks draw current out of the nodes, so
        # its nodes fall below 0 V by what the real net rises. Drop is the distance either way.
        supply = max(fixed.values(), key=abs)
        drop0 = float(numpy.abs(volts0 - supply).max())
        drop1 = float(numpy.abs(volts1 - supply).max())
        report.append(f"net {args.net}: {len(resistors)} resistors, {len(sinks)} sinks, "
                      f"{len(sources)} sources, {total0 * 1000:.4f} mA drawn")
        report.append(f"cell pin nodes taken out: {cell_nodes}, of which {bridged} joined two "
                      f"or more rail nodes; {len(dropped)} resistors dropped")
        report.append(f"as written: worst drop {drop0 * 1000:.4f} mV, worst Metal1 segment "
                      f"{first[0] * 1000:.4f} mA at {fmt(first[1])}")
        report.append(f"rails as drawn: worst drop {drop1 * 1000:.4f} mV, worst Metal1 segment "
                      f"{second[0] * 1000:.4f} mA at {fmt(second[1])}")
        if args.compare:
            largest, mismatch = compare(args.compare, grid_rows(resistors, amps0))
            report.append(f"against {args.compare}: the solver's largest current "
                          f"{largest * 1000:.4f} mA; largest difference {mismatch * 1000:.6f} mA")
            if mismatch > 0.01 * largest:
                raise InputError(f"the netlist as written does not give the solver's currents "
                                 f"(difference {mismatch * 1000:.6f} mA of {largest * 1000:.4f})")
        figures = {"net": args.net, "supply_v": supply, "drawn_a": total0,
                   "drop_v": drop1, "drop_as_written_v": drop0,
                   "metal1_worst_a": second[0], "metal1_worst_as_written_a": first[0],
                   "cell_pin_nodes": cell_nodes, "bridging_pin_nodes": bridged}
        if args.compare:
            figures.update({"compare_largest_a": largest, "compare_difference_a": mismatch})
        with open(os.path.join(args.out, f"{args.net}.solve.json"), "w") as handle:
            json.dump(figures, handle, indent=1)
        with open(os.path.join(args.out, f"{args.net}.solve.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
    except InputError as error:
        print(f"rail_solve: {error}", file=sys.stderr)
        sys.exit(2)


def fmt(box):
    if box is None:
        return "(none)"
    return f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f}) um"


def compare(path, rows):
    """Largest current in the solver's file, and the largest difference to ours per segment."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    theirs = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise InputError(f"{path}: not the solver's current file")
        for row in reader:
            key = (row[0], round(float(row[1]), 3), round(float(row[2]), 3),
                   row[3], round(float(row[4]), 3), round(float(row[5]), 3))
            theirs[key] = theirs.get(key, 0.0) + float(row[6])
    ours = {}
    for l0, x0, y0, l1, x1, y1, value in rows:
        key = (l0, round(x0, 3), round(y0, 3), l1, round(x1, 3), round(y1, 3))
        ours[key] = ours.get(key, 0.0) + value
    if set(theirs) != set(ours):
        only = len(set(theirs) ^ set(ours))
        raise InputError(f"{only} segments are in only one of the solver's file and the netlist")
    largest = max(theirs.values())
    # The solver writes four significant digits.
    mismatch = max(abs(theirs[k] - ours[k]) - 5e-4 * theirs[k] for k in theirs)
    return largest, max(mismatch, 0.0)


if __name__ == "__main__":
    main()
