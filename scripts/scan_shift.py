#!/usr/bin/env python3
"""Scan shift check of a placed netlist with tests/scan/scan_shift_tb.sv.

Runs the simulator command given after -- with the file list and chain lengths
appended, and passes when every chain replays its bits at scan_out after exactly
its length in shifts, and the bench's test pins kept the tester's 40 ns cycle
round each change. With --swap or --cut it checks a damaged copy of the
netlist instead and passes only when the bench fails on that chain alone; with
--test-pin-lead under 40 it passes only when the bench fails on the test pins'
timing alone."""

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(PROJECT, "tests", "scan", "scan_shift_tb.sv")
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", re.M)
RESULT = re.compile(r"^scan: chain\s+(\d+)\s+length\s+(\d+)\s+checked\s+(\d+)\s+mismatches\s+(\d+)\s+(ok|FAIL)$", re.M)
PINS = re.compile(r"^scan: test pins changed (\d+) times \((\d+) expected\), faults (\d+)$", re.M)
# the tester's cycle, which the flow's mode gives the test pins' paths
TEST_PIN_CYCLE_NS = 40


def fail(message):
    print(f"scan-shift: {message}")
    sys.exit(1)


def read_chains(path):
    """{index: [flop names from scan_in to scan_out]} of a scan_chains.txt"""
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    lengths = {}
    current = None
    for line in open(path):
        if line.startswith("chain "):
            _, index, _clock, length = line.split()
            current = int(index)
            chains[current] = []
            lengths[current] = int(length)
        elif line.strip():
            chains[current].append(line.strip().replace("\\", ""))
    for index, names in chains.items():
        if len(names) != lengths[index]:
            fail(f"{path}: chain {index} says {lengths[index]} flops and lists {len(names)}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    return open(path).read()


def check_flops(netlist, chains, path):
    """Every scan flop of the netlist sits in exactly one listed chain."""
    flops = {name.lstrip("\\") for _cell, name in FLOP.findall(netlist)}
    listed = [name for names in chains.values() for name in names]
    if len(listed) != len(set(listed)):
        fail(f"{path}: a flop is listed in two places")
    missing = set(listed) - flops
    unlisted = flops - set(listed)
    if missing or unlisted:
        fail(f"{path}: {len(missing)} listed flops not in the netlist, {len(unlisted)} scan flops in no chain"
             f" (first: {sorted(missing or unlisted)[0]})")


def scan_width(netlist, path):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", netlist, re.M)
    if not match:
        fail(f"{path}: no scan_in bus")
    return int(match.group(1)) + 1


def lane_ports(netlist, first, chains_per_lane, path):
    """Each lane instance u_laneK takes port chains first + 3K + c on its scan_in[c] and
    gives them back on scan_out, through buffers alone (inverters in pairs, and the delay
    cells that hold repair puts in)."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    drivers = {}
    lanes = {}
    for cell, name, body in instance.findall(netlist):
        pins = dict(pin.findall(body))
        kind = re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$", cell)
        if kind:
            inverting = kind.group(1) == "inv"
            output = pins.get("Y" if inverting else "X")
            # a spare buffer or inverter drives nothing
            if output:
                drivers[output] = (pins["A"], inverting)
        elif cell == "rfc_lane":
            lanes[name] = pins

    def source(net):
        inversions = 0
        while net in drivers:
            net, inverted = drivers[net]
            inversions += inverted
        return net, inversions % 2

    def bits(text):
        return [bit.strip() for bit in text.strip("{}").split(",")][::-1]

    for name, pins in sorted(lanes.items()):
        match = re.fullmatch(r"u_lane(\d+)", name)
        if not match:
            fail(f"{path}: lane instance {name} is not named u_laneK")
        lane = int(match.group(1))
        for chain, (into, out) in enumerate(zip(bits(pins["scan_in"]), bits(pins["scan_out"]))):
            port = first + chains_per_lane * lane + chain
            if source(into) != (f"scan_in[{port}]", 0):
                fail(f"{path}: {name} scan_in[{chain}] comes from {source(into)}, not scan_in[{port}]")
            if source(f"scan_out[{port}]") != (out, 0):
                fail(f"{path}: scan_out[{port}] comes from {source(f'scan_out[{port}]')}, not {name} scan_out[{chain}]")
    return len(lanes)


def scd_span(netlist, name):
    """(start, end) of the net on the SCD pin of flop NAME"""
    match = re.search(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s*\(", netlist, re.M)
    if not match:
        fail(f"no flop {name} in the netlist")
    end = netlist.index(");", match.end())
    pin = re.compile(r"\.SCD\(\s*(.*?)\s*\)").search(netlist, match.end(), end)
    if not pin:
        fail(f"flop {name} has no SCD connection")
    return pin.span(1)


def damage(netlist, chains, swap, cut):
    """Copy of the netlist text with two flops' scan inputs exchanged or one tied low"""
    if swap:
        chain, first, second = swap
        names = chains[chain]
        if not 0 <= first < second < len(names):
            fail(f"--swap positions must satisfy 0 <= FIRST < SECOND < {len(names)}")
        first_span = scd_span(netlist, names[first])
        second_span = scd_span(netlist, names[second])
        # An escaped name ends at white space, which the span leaves out
        first_net = netlist[slice(*first_span)] + (" " if netlist[first_span[0]] == "\\" else "")
        second_net = netlist[slice(*second_span)] + (" " if netlist[second_span[0]] == "\\" else "")
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            netlist = netlist[:start] + net + netlist[end:]
        return netlist
    chain, position = cut
    names = chains[chain]
    if not 0 <= position < len(names):
        fail(f"--cut position must be below {len(names)}")
    span = scd_span(netlist, names[position])
    return netlist[:span[0]] + "1'b0" + netlist[span[1]:]


def positions(text, count):
    values = [int(value) for value in text.split(":")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"expected {count} numbers separated by colons")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["lane", "rfc"], required=True)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"))
    parser.add_argument("--top-build", help="the top's build folder (default BUILD/rfc)")
    parser.add_argument("--stage", default="final", help="saved stage whose netlist is shifted")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=int, default=64, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", type=lambda text: positions(text, 3), metavar="CHAIN:FIRST:SECOND",
                        help="exchange the scan inputs of two flops of one of the level's own chains")
    parser.add_argument("--cut", type=lambda text: positions(text, 2), metavar="CHAIN:POSITION",
                        help="tie one flop's scan input low")
    parser.add_argument("--test-pin-lead", type=int, default=TEST_PIN_CYCLE_NS, metavar="NS",
                        help="ns from the change into shift mode to the first clk edge; under 40 must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs="+", help="simulator command, after --")
    args = parser.parse_args()
    if bool(args.swap) + bool(args.cut) + (args.test_pin_lead != TEST_PIN_CYCLE_NS) > 1:
        fail("give one of --swap, --cut and --test-pin-lead")
    args.out = os.path.abspath(args.out)
    args.build = os.path.abspath(args.build)
    args.top_build = os.path.abspath(args.top_build or os.path.join(args.build, "rfc"))
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    os.makedirs(args.out, exist_ok=True)

    # chains and netlists of the level, the lane's linked in at the top
    lane_path = os.path.join(args.build, "lane", f"{args.stage}.v")
    lane_chains = read_chains(os.path.join(args.build, "lane", "scan_chains.txt"))
    lane_netlist = read_netlist(lane_path)
    check_flops(lane_netlist, lane_chains, lane_path)
    netlists = [lane_path]
    if args.level == "lane":
        own_path, own_netlist, own_chains = lane_path, lane_netlist, lane_chains
        lengths = [len(lane_chains[index]) for index in sorted(lane_chains)]
    else:
        own_path = os.path.join(args.top_build, f"{args.stage}.v")
        own_chains = read_chains(os.path.join(args.top_build, "scan_chains.txt"))
        own_netlist = read_netlist(own_path)
        check_flops(own_netlist, own_chains, own_path)
        lanes = lane_ports(own_netlist, len(own_chains), len(lane_chains), own_path)
        if lanes == 0:
            fail(f"{own_path}: no rfc_lane instance")
        print(f"  {lanes} lanes take scan_in[{len(own_chains)}] onwards in order, through buffers alone")
        # lane k's chains follow the top's own: port chain len(own) + 3k + c is lane chain c
        lengths = [len(own_chains[index]) for index in sorted(own_chains)]
        lengths += [len(lane_chains[index]) for _lane in range(lanes) for index in sorted(lane_chains)]
        netlists.append(own_path)
    width = scan_width(own_netlist, own_path)
    if len(lengths) != width:
        fail(f"{len(lengths)} chains for {width} scan_in ports")

    # damaged copy
    damaged = args.swap or args.cut
    if damaged:
        target = (args.swap or args.cut)[0]
        if target not in own_chains:
            fail(f"chain {target} is not one of the {args.level} netlist's own")
        copy = os.path.join(args.out, "damaged.v")
        open(copy, "w").write(damage(own_netlist, own_chains, args.swap, args.cut))
        netlists[-1] = copy

    # file list
    files = ["-DFUNCTIONAL"] + (["-DSCAN_TOP"] if args.level == "rfc" else [])
    files += [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    files += netlists + [BENCH]
    for path in files[1:]:
        if not path.startswith("-") and not os.path.isfile(path):
            fail(f"missing {path}")
    file_list = os.path.join(args.out, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+window={args.window}", f"+seed={args.seed}"]
    plusargs += [f"+test_pin_lead={args.test_pin_lead}"]

    # simulation
    log = os.path.join(args.out, "sim.log")
    command = args.command + ["-f", file_list] + plusargs
    open(os.path.join(args.out, "command.txt"), "w").write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=args.out, capture_output=True, text=True, timeout=args.timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"time-out after {args.timeout} s\n", -1
    except FileNotFoundError:
        fail(f"simulator {args.command[0]} not found")
    open(log, "w").write(text)

    # verdict
    results = {int(index): (int(length), int(checked), int(errors), verdict)
               for index, length, checked, errors, verdict in RESULT.findall(text)}
    for index, (length, checked, errors, verdict) in sorted(results.items()):
        print(f"  chain {index:2d}  length {length:5d}  checked {checked:3d}  mismatches {errors:3d}  {verdict}")
    if sorted(results) != list(range(len(lengths))):
        print("\n".join(text.splitlines()[-15:]))
        fail(f"the bench reported {len(results)} of {len(lengths)} chains (exit {code}); log in {log}")
    if any(results[index][0] != length for index, length in enumerate(lengths)):
        fail("the bench used other lengths than the chain lists")
    failed = sorted(index for index, result in results.items() if result[3] != "ok")
    pins = PINS.findall(text)
    if len(pins) != 1:
        fail(f"the bench reported its test pins {len(pins)} times, not once (exit {code}); log in {log}")
    changes, expected, faults = (int(value) for value in pins[0])
    print(f"  test pins changed {changes} times ({expected} expected), faults {faults}")

    if args.test_pin_lead < TEST_PIN_CYCLE_NS:
        what = f"first clk edge {args.test_pin_lead} ns after the change into shift mode"
        if faults > 0 and not failed and code != 0 and "SCAN FAIL" in text:
            print(f"scan-shift-{args.level}: {what} fails as it must (exit {code})")
            sys.exit(0)
        fail(f"{what}: expected a test pin fault alone, got {faults} faults and chains {failed} failing (exit {code})")
    if faults or changes != expected:
        fail(f"test pins: {changes} changes of {expected}, {faults} faults; log in {log}")

    if damaged:
        what = f"chain {target} " + (f"with flops {args.swap[1]} and {args.swap[2]} swapped" if args.swap
                                     else f"cut at flop {args.cut[1]}")
        if failed == [target] and code != 0 and "SCAN FAIL" in text:
            print(f"scan-shift-{args.level}: {what} fails as it must (exit {code})")
            sys.exit(0)
        fail(f"{what}: expected a failure on chain {target} alone, got {failed} (exit {code})")

    print(f"scan-shift-{args.level}: {len(lengths) - len(failed)} passed, {len(failed)} failed")
    sys.exit(0 if not failed and code == 0 and "SCAN PASS" in text else 1)


if __name__ == "__main__":
    main()
