#!/usr/bin/env python3
"""Usage: reset_crossings.py [--source DIR] [--out DIR] [--expect FILE]"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
CLOCK_GATE = "sg13g2_slgcp_1"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
BUFFERS = {"$not", "$logic_not", "$buf", "$pos"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
DRIVER = re.compile(r"^\$driver\$(.*?)(\[\d+:\d+\])?$")
BIT_INDEX = re.compile(r"\[\d+\]$")
SOURCE_LINE = re.compile(r"([^|:]+:\d+)")


def parse_args():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("--source", default=PROJECT,
                        help="folder the file list's paths start from (default: the project)")
    parser.add_argument("--files", default="rtl/files.f", help="file list, under --source")
    parser.add_argument("--top", default="rfc_top")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "reset_crossings"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--no-kit", action="store_true", help="read no kit models")
    parser.add_argument("--tie", action="append", default=None, metavar="PORT=VALUE",
                        help="input held constant (default: test_mode=0)")
    parser.add_argument("--root", action="append", default=None, metavar="PORT=NAME",
                        help="reset input and its class name (default: rst_n=core, cfg_rst_n=port)")
    parser.add_argument("--expect", help="file of the crossings expected, as the TSV's first six columns")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    return args


def pairs(values, default):
    result = {}
    for value in values or default:
        name, _, setting = value.partition("=")
        result[name] = setting
    return result


# Elaboration

def elaborate(args, ties):
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "netlist.json")
    commands = []
    if not args.no_kit:
        kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
        models = " ".join(os.path.join(kit, name) for name in SRAM_MODELS)
        commands.append(f"read_verilog -lib -DFUNCTIONAL {models}")
        commands.append(f"read_verilog -lib -sv {os.path.join(PROJECT, 'tb', 'cells', CLOCK_GATE + '.sv')}")
    commands += [
        f"read_slang -f {args.files} --top {args.top} --ignore-assertions",
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
        "opt_clean",
        f"cd {args.top}",
    ]
    # A tied input stops being a port, so that opt_expr can fold the muxes it selects
    for port, value in ties.items():
        commands.append(f"delete -port {port}")
        commands.append(f"connect -set {port} {value}")
    commands += ["cd ..", "opt_expr", "opt_clean", f"write_json {netlist}"]
    log = os.path.join(args.out, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], cwd=args.source,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"reset_crossings: yosys failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][args.top]


# Netlist

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.memories = module.get("memories", {})
        self.names = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                label = f"{name}[{position}]" if len(bits) > 1 else name
                rank = (net["hide_name"], name.count("."), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.names[bit][1] if bit in self.names else f"bit {bit}"

    def parameter(self, cell, key, default=0):
        value = self.cells[cell]["parameters"].get(key)
        if value is None:
            return default
        return int(value, 2) if set(value) <= {"0", "1"} else value


def location(element):
    match = SOURCE_LINE.match(element.source)
    return match.group(1) if match else ""


def module_of(element):
    source = location(element)
    return os.path.splitext(os.path.basename(source.split(":")[0]))[0] if source else ""


# Storage elements

class Element:
    def __init__(self, signal, kind, cell):
        self.signal = signal
        self.kind = kind
        self.cell = cell
        self.clock_bit = None
        self.control_bits = []
        self.data_bits = []
        self.enable_bits = []
        self.output_bits = []
        self.width = 0
        self.clock = None
        self.reset = None
        self.source = ""


def flop_signal(netlist, name, cell):
    match = DRIVER.match(name)
    if match:
        return match.group(1)
    return BIT_INDEX.sub("", netlist.name(cell["connections"]["Q"][0]))


def find_elements(netlist):
    elements = []
    output_of = {}
    memories = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        ports = cell["connections"]
        if kind in FLOPS:
            latch = kind.startswith("$dl") or kind.startswith("$adl")
            for index, q in enumerate(ports["Q"]):
                element = Element(flop_signal(netlist, name, cell), "latch" if latch else "flop", name)
                element.width = 1
                element.clock_bit = ports["EN" if latch else "CLK"][0]
                element.data_bits = [ports["D"][index]]
                if not latch:
                    element.enable_bits = ports.get("EN", [])
                    element.data_bits += element.enable_bits + ports.get("SRST", [])
                if "ARST" in ports:
                    element.control_bits = [ports["ARST"][0]]
                if "ALOAD" in ports:
                    element.control_bits = [ports["ALOAD"][0]]
                    if isinstance(ports["AD"][index], int):
                        element.data_bits.append(ports["AD"][index])
                if "CLR" in ports:
                    element.control_bits = [ports["CLR"][index], ports["SET"][index]]
                element.output_bits = [q]
                output_of[q] = element
                elements.append(element)
        elif kind in ("$memwr_v2", "$memwr"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if memory not in memories:
                memories[memory] = Element(memory, "memory", name)
                memories[memory].source = netlist.memories.get(memory, {}).get("attributes", {}).get("src", "")
                elements.append(memories[memory])
            element = memories[memory]
            element.width = max(element.width, netlist.parameter(name, "WIDTH"))
            element.clock_bit = ports["CLK"][0]
            element.data_bits += ports["DATA"] + ports["ADDR"] + ports["EN"]
            element.enable_bits += ports["EN"]
        elif kind in ("$memrd_v2", "$memrd") and netlist.parameter(name, "CLK_ENABLE"):
            element = Element(cell["parameters"]["MEMID"].lstrip("\\") + ".read", "flop", name)
            element.width = len(ports["DATA"])
            element.clock_bit = ports["CLK"][0]
            element.data_bits = ports["ADDR"] + ports["EN"] + ports.get("SRST", [])
            element.control_bits = ports.get("ARST", [])
            element.output_bits = ports["DATA"]
            for bit in ports["DATA"]:
                output_of[bit] = element
            elements.append(element)
        elif not kind.startswith("$"):
            directions = cell.get("port_directions", {})
            # tied clock pins, such as the macros' BIST clocks, clock nothing
            clocks = [port for port in ports if port.endswith("CLK") and directions.get(port) == "input"
                      and isinstance(ports[port][0], int)]
            if kind == CLOCK_GATE:
                groups = {"CLK": ["GATE", "SCE"]}
                signal, element_kind = name, "clock gate"
            else:
                groups = collections.defaultdict(list)
                for port in ports:
                    if clocks and not port.endswith("CLK"):
                        groups[max(clocks, key=lambda clock: len(os.path.commonprefix([clock, port])))].append(port)
                signal, element_kind = name, "macro"
            for clock, members in groups.items():
                element = Element(signal if kind == CLOCK_GATE else f"{signal}.{clock[:-4] or clock}", element_kind, name)
                element.clock_bit = ports[clock][0]
                for port in members:
                    if directions.get(port) == "output":
                        if kind != CLOCK_GATE:
                            element.output_bits += ports[port]
                    else:
                        element.data_bits += ports[port]
                        if port.endswith("MEN"):
                            element.enable_bits += ports[port]
                element.width = max(1, len(element.output_bits))
                for bit in element.output_bits:
                    output_of[bit] = element
                elements.append(element)
    for element in elements:
        element.source = element.source or netlist.cells[element.cell]["attributes"].get("src", "")
    return elements, output_of


# Clock and reset roots

def trace_clock(netlist, bit):
    inverted = False
    for _ in range(1000):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in netlist.inputs:
            return ("~" if inverted else "") + netlist.inputs[bit]
        if bit not in netlist.drivers:
            return netlist.name(bit)
        cell, port, index = netlist.drivers[bit]
        kind = netlist.cells[cell]["type"]
        connections = netlist.cells[cell]["connections"]
        if kind in BUFFERS:
            inverted ^= kind in ("$not", "$logic_not")
            bit = connections["A"][0]
        elif kind == CLOCK_GATE and port == "GCLK":
            bit = connections["CLK"][0]
        else:
            return "derived " + netlist.name(bit)
    return "derived " + netlist.name(bit)


class ResetTracer:
    def __init__(self, netlist, output_of, roots):
        self.netlist = netlist
        self.output_of = output_of
        self.roots = roots
        self.memo = {}
        self.generators = set()

    def roots_of(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        netlist = self.netlist
        if bit in netlist.inputs:
            found = frozenset([netlist.inputs[bit]])
        elif bit in self.output_of:
            element = self.output_of[bit]
            self.generators.add(id(element))
            found = frozenset()
            for source in element.control_bits + element.data_bits:
                found |= self.roots_of(source)
        elif bit in netlist.drivers:
            cell, _, _ = netlist.drivers[bit]
            found = frozenset()
            directions = netlist.cells[cell].get("port_directions", {})
            for port, bits in netlist.cells[cell]["connections"].items():
                if directions.get(port) != "output":
                    for source in bits:
                        found |= self.roots_of(source)
        else:
            found = frozenset()
        self.memo[bit] = found
        return found

    def reset_class(self, element):
        bits = [bit for bit in element.control_bits if isinstance(bit, int)]
        if not bits:
            return ("none", frozenset())
        found = frozenset()
        for bit in bits:
            found |= self.roots_of(bit)
        names = sorted(self.roots.get(root, root) for root in found)
        label = " ".join(self.netlist.name(bit) for bit in bits)
        return (f"{'+'.join(names) or 'other'} via {label}", found)


# Data cones

def cell_inputs(netlist, cell, port, index):
    """Input bits that output bit `index` of `port` depends on."""
    record = netlist.cells[cell]
    kind = record["type"]
    ports = record["connections"]
    directions = record.get("port_directions", {})

    def lane(name):
        bits = ports.get(name, [])
        if index < len(bits):
            return [bits[index]]
        if bits and netlist.parameter(cell, name + "_SIGNED"):
            return [bits[-1]]
        return []

    if kind in BITWISE:
        return lane("A") + lane("B")
    if kind == "$mux":
        return lane("A") + lane("B") + ports["S"]
    if kind == "$bwmux":
        return lane("A") + lane("B") + lane("S")
    if kind == "$pmux":
        width = len(ports["A"])
        return [ports["A"][index]] + ports["B"][index::width] + ports["S"]
    if kind == "$bmux":
        width = len(ports["Y"])
        return ports["A"][index::width] + ports["S"]
    if kind == "$demux":
        width = len(ports["A"])
        return [ports["A"][index % width]] + ports["S"]
    return [bit for name, bits in ports.items() if directions.get(name) != "output" for bit in bits]


class ConeTracer:
    """Reset-cleared storage bits that reach a net through logic alone."""

    def __init__(self, netlist, output_of, keep):
        self.netlist = netlist
        self.output_of = output_of
        self.keep = keep
        self.memo = {}

    def sources(self, start):
        netlist = self.netlist
        stack = [(start, False)]
        visiting = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo or (bit in visiting and not expanded):
                continue
            if not isinstance(bit, int) or bit not in netlist.drivers or bit in self.output_of:
                element = self.output_of.get(bit)
                keep = element is not None and self.keep(element)
                self.memo[bit] = frozenset([(id(element), element.output_bits.index(bit))]) if keep else frozenset()
                continue
            inputs = cell_inputs(netlist, *netlist.drivers[bit])
            if expanded:
                # a bit still open is on a combinational loop and adds nothing
                found = frozenset()
                for source in inputs:
                    found |= self.memo.get(source, frozenset())
                self.memo[bit] = found
                visiting.discard(bit)
                continue
            visiting.add(bit)
            stack.append((bit, True))
            stack.extend((source, False) for source in inputs if source not in self.memo and source not in visiting)
        return self.memo[start]


def load_selects(netlist, element):
    """Selects of the hold multiplexers in front of a flop, or the element's enables."""
    selects = list(element.enable_bits)
    if element.kind != "flop":
        return selects
    q = element.output_bits[0]
    bit = element.data_bits[0]
    for _ in range(64):
        if not isinstance(bit, int) or bit not in netlist.drivers:
            break
        cell, _, index = netlist.drivers[bit]
        record = netlist.cells[cell]
        if record["type"] != "$mux":
            break
        ports = record["connections"]
        if ports["A"][index] == q:
            bit = ports["B"][index]
        elif ports["B"][index] == q:
            bit = ports["A"][index]
        else:
            break
        selects += ports["S"]
    return selects


# Classification

def direct_sync_stage(netlist, output_of, element, source):
    """The element samples `source` through buffers alone and feeds only flops of its own clock."""
    if element.kind != "flop" or len(element.data_bits) != 1:
        return False
    bit = element.data_bits[0]
    while isinstance(bit, int) and bit not in output_of and bit in netlist.drivers:
        cell, _, _ = netlist.drivers[bit]
        if netlist.cells[cell]["type"] not in BUFFERS:
            return False
        bit = netlist.cells[cell]["connections"]["A"][0]
    if output_of.get(bit) is not source:
        return False
    loads = netlist.loads.get(element.output_bits[0], [])
    for cell, port, _ in loads:
        if netlist.cells[cell]["type"] not in FLOPS or port != "D":
            return False
        if trace_clock(netlist, netlist.cells[cell]["connections"]["CLK"][0]) != element.clock:
            return False
    return bool(loads)


def classify(group, domain_roots):
    source, destination = group["source"], group["destination"]
    missing = source.reset[1] - destination.reset[1]
    if source.clock != destination.clock:
        if group["sync"]:
            return "a", "CDC into a synchroniser's first stage"
        return "c", f"read in {destination.clock} without a synchroniser, across a reset of {source.clock}"
    if destination.reset[1]:
        return "c", f"{destination.clock} keeps running under {destination.reset[0]} across the source's reset"
    if missing - domain_roots.get(destination.clock, frozenset()):
        return "c", f"{destination.clock} keeps running across the source's reset"
    return "b", "no reset, same root and clock"


def main():
    args = parse_args()
    ties = pairs(args.tie, ["test_mode=0"])
    roots = pairs(args.root, ["rst_n=core", "cfg_rst_n=port"])
    module = elaborate(args, {port: f"1'b{value}" if value in "01" else value for port, value in ties.items()})
    netlist = Netlist(module)
    elements, output_of = find_elements(netlist)

    resets = ResetTracer(netlist, output_of, roots)
    for element in elements:
        element.clock = trace_clock(netlist, element.clock_bit)
        element.reset = resets.reset_class(element)

    # reset domain of each clock, leaving out the reset synchronisers
    domain_sets = collections.defaultdict(list)
    for element in elements:
        if element.reset[1] and id(element) not in resets.generators:
            domain_sets[element.clock].append(element.reset[1])
    domain_roots = {clock: frozenset.intersection(*sets) for clock, sets in domain_sets.items()}

    by_id = {id(element): element for element in elements}

    # other clocks that read each element
    readers = collections.defaultdict(set)
    for clock in sorted({element.clock for element in elements}):
        foreign = ConeTracer(netlist, output_of, lambda element, own=clock: element.clock != own)
        for element in elements:
            if element.clock == clock:
                for bit in element.data_bits:
                    for found_id, _ in foreign.sources(bit):
                        readers[found_id].add(clock)
    cones = ConeTracer(netlist, output_of, lambda element: bool(element.reset[1]))
    groups = {}
    enables = {}
    for element in elements:
        found = set()
        for bit in element.data_bits:
            if bit not in enables:
                enables[bit] = cones.sources(bit)
            found |= enables[bit]
        for source_id, source_bit in found:
            source = by_id[source_id]
            if source is element or not (source.reset[1] - element.reset[1]):
                continue
            key = (source.signal, element.signal, source.reset[0], element.reset[0], source.clock, element.clock)
            group = groups.setdefault(key, {
                "source": source, "destination": element, "source_bits": set(), "destination_bits": set(),
                "sync": True, "source_lines": set(), "destination_lines": set()})
            group["source_bits"].add((source_id, source_bit))
            group["destination_bits"].add(id(element))
            group["sync"] = group["sync"] and direct_sync_stage(netlist, output_of, element, source)
            group["source_lines"].add(location(source))
            group["destination_lines"].add(location(element))
            group.setdefault("read_in", set()).update(readers[id(element)])
            if "loaded_by" not in group:
                loaded = set()
                for bit in load_selects(netlist, element):
                    loaded |= {by_id[found_id].signal for found_id, _ in cones.sources(bit)}
                group["loaded_by"] = loaded

    # report
    rows = []
    for key, group in groups.items():
        category, reason = classify(group, domain_roots)
        destination = group["destination"]
        rows.append(key + (
            category, len(group["source_bits"]), len(group["destination_bits"]) * (destination.width if destination.kind != "flop" else 1),
            module_of(group["source"]), module_of(destination),
            destination.kind, " ".join(sorted(group["source_lines"])), " ".join(sorted(group["destination_lines"])),
            " ".join(sorted(group["loaded_by"])) or "-", " ".join(sorted(group["read_in"])) or "-", reason))
    rows.sort(key=lambda row: (row[6], row[0], row[1]))
    header = ["source", "destination", "source_class", "destination_class", "source_clock", "destination_clock",
              "category", "source_bits", "destination_bits", "source_module", "destination_module",
              "destination_kind", "source_rtl", "destination_rtl", "loaded_by", "read_in", "reason"]
    table = os.path.join(args.out, "reset_crossings.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    lines = []
    classes = collections.Counter((element.clock, element.reset[0]) for element in elements
                                  for _ in range(element.width))
    lines.append("storage bits by clock and reset class")
    for (clock, reset), count in sorted(classes.items()):
        lines.append(f"  {count:7d}  {clock:10s} {reset}")
    lines.append("reset domain of each clock: " + ", ".join(
        f"{clock} {'+'.join(sorted(roots.get(root, root) for root in found)) or 'mixed'}"
        for clock, found in sorted(domain_roots.items())))
    lines.append("groups by category")
    for category in "abc":
        chosen = [row for row in rows if row[6] == category]
        lines.append(f"  {category}: {len(chosen)} groups, {sum(row[8] for row in chosen)} destination bits")
    lines.append("class pairs")
    pair_counts = collections.Counter((row[2], row[3], row[4], row[5], row[6]) for row in rows)
    for (source_class, destination_class, source_clock, destination_clock, category), count in sorted(pair_counts.items()):
        lines.append(f"  {category} {count:4d}  {source_class} ({source_clock}) -> {destination_class} ({destination_clock})")
    lines.append("datapath (b) by destination module")
    modules = collections.defaultdict(lambda: [0, 0])
    for row in rows:
        if row[6] == "b":
            modules[(row[10], row[11])][0] += 1
            modules[(row[10], row[11])][1] += row[8]
    for (name, kind), (count, bits) in sorted(modules.items()):
        lines.append(f"  {count:5d} groups {bits:6d} bits  {name} ({kind})")
    lines.append("datapath (b) read in another clock")
    foreign_reads = collections.defaultdict(list)
    for row in rows:
        if row[6] == "b" and row[15] != "-":
            foreign_reads[(row[1], row[15], row[14])].append(row[0])
    for (destination, clock, loaded), sources in sorted(foreign_reads.items()):
        lines.append(f"  {destination} read in {clock}, {len(sources)} groups, loaded by {loaded}")
    lines.append("hazards (c)")
    for row in rows:
        if row[6] == "c":
            lines.append(f"  {row[0]} -> {row[1]}: {row[7]} source bits, {row[8]} destination bits; "
                         f"{row[12]} -> {row[13]}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    sys.stdout.write(summary)
    sys.stdout.write(f"table: {table}\n")

    # expected crossings
    if args.expect:
        expected = {tuple(line.rstrip("\n").split("\t")[:6]) for line in open(args.expect)
                    if line.strip() and not line.startswith("#")}
        found = {row[:6] for row in rows}
        for row in sorted(expected - found):
            print("missing crossing: " + " | ".join(row))
        for row in sorted(found - expected):
            print("unexpected crossing: " + " | ".join(row))
        if expected != found:
            sys.exit(1)
        print(f"crossings as expected: {len(found)}")


if __name__ == "__main__":
    main()
