#!/usr/bin/env python3
"""Exit criteria of the block from the last build's outputs, as a reStructuredText page."""

import argparse
import functools
import hashlib
import json
import math
import os
import re
import statistics
import subprocess
import sys
import time
import tomllib

# Exit criteria
DROP_LIMIT_PCT = 2.0          # per rail, lane and top together
MARGIN = 1.25                 # on the peak power
DERATE = 0.5                  # derated current limit, share of the Process Specification's maximum
DENSITY_SHARE = 0.7           # of the derated limit
SKEW_LIMIT_NS = 0.7           # clock arrival spread over every register of the block
TRUNK_RULE = "clock_trunk"
REQUEST_CYCLES_PER_BLOCK = 4  # bench rate runs: one request per 4 cycles a block of the busiest lane
CORNERS = ["slow", "typ", "fast"]
RAILS = ["VDD", "VSS"]
LEVELS = {"lane": "rfc_lane", "rfc": "rfc_top"}


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Reads the sign-off runs, supply checks, flat clock arrival, clock trunk "
                    "reports, scan chains and bench logs of a build and writes the exit criteria, "
                    "each figure with the run and commit it comes from.",
        epilog="Exit status: 0 every criterion met or listed open, 1 a criterion not met, "
               "2 an input missing, unreadable or of another run (nothing is written).")
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--repo", default=".", help="repository the build was made from (default .)")
    parser.add_argument("--commit", default="HEAD",
                        help="commit the build was made at; the sign-off runs' tracked inputs "
                             "must match it (default HEAD)")
    parser.add_argument("--limits", default="signoff/rfc.limits.toml",
                        help="sign-off limits with the bench's goals")
    parser.add_argument("--pending", default="signoff/pending", help="open items")
    parser.add_argument("--design", default="design.json", help="design of the top")
    parser.add_argument("--lane-design", default="designs/lane.json", help="design of the lane")
    parser.add_argument("--out", required=True, help="page to write")
    return parser.parse_args()


# Readers

def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


def read_keys(path):
    """A file of 'key value' lines; '#' starts a comment line."""
    values = {}
    with open(need_file(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and not words[0].startswith("#"):
                values[words[0]] = " ".join(words[1:])
    if not values:
        raise InputError(f"{path} holds no figures")
    return values


def number(values, key, path, positive=False):
    if key not in values:
        raise InputError(f"{path}: no {key}")
    try:
        value = float(values[key])
    except ValueError:
        raise InputError(f"{path}: {key} '{values[key]}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}: {key} is not finite")
    if positive and value <= 0:
        raise InputError(f"{path}: {key} is {values[key]}, which no real run gives")
    return value


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(need_file(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def same_layout(output, layout):
    """The producer of OUTPUT records the digests of the layout files it read in OUTPUT.inputs, as
    sha256sum writes them. Every file of LAYOUT must be among them, and every file named there
    must still have its recorded digest."""
    record = output + ".inputs"
    if not os.path.isfile(record):
        raise InputError(f"{output}: no record of the layout it read ({record} is missing)")
    recorded = {}
    with open(record) as handle:
        for line_number, line in enumerate(handle, 1):
            match = re.match(r"^([0-9a-f]{64}) [ *](.+)$", line.rstrip("\n"))
            if not match:
                raise InputError(f"{record}:{line_number}: not 'sha256  path'")
            # Paths are taken from the record's own folder, as sha256sum -c would there.
            name = os.path.normpath(os.path.join(os.path.dirname(record), match.group(2)))
            recorded[os.path.realpath(name)] = (name, match.group(1))
    if not recorded:
        raise InputError(f"{record}: no digests")
    for path in layout:
        if os.path.realpath(path) not in recorded:
            raise InputError(f"{record}: no digest of {path}, so {output} may be of another layout")
    for name, digest in recorded.values():
        if not os.path.isfile(name):
            raise InputError(f"{output} was made from {name}, which is gone")
        current = sha256(name)
        if current != digest:
            raise InputError(f"{output} was made from another {name} (recorded {digest[:12]}, "
                             f"now {current[:12]}), so it is not of the current layout")


def git(repo, *words):
    try:
        result = subprocess.run(["git", "-C", repo, *words], capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git {' '.join(words)} failed: {error}") from None
    return result.stdout


def read_pending(path):
    keys = set()
    with open(need_file(path)) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# Sign-off runs

def signoff_run(build, level, repo, commit):
    """report.json of a level's sign-off run, tied to the DEF on disk and to the commit."""
    folder = os.path.join(build, "signoff", level)
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(need_file(path)))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    for key in ("name", "top", "verdict", "figures", "inputs"):
        if key not in report:
            raise InputError(f"{path}: no {key}")
    if report["top"] != LEVELS[level]:
        raise InputError(f"{path}: top {report['top']}, expected {LEVELS[level]}")
    def_key = f"build/{level}/final.def"
    if def_key not in report["inputs"]:
        raise InputError(f"{path}: {def_key} is not among the run's inputs")
    def_hash = sha256(os.path.join(build, level, "final.def"))
    if report["inputs"][def_key] != def_hash:
        raise InputError(f"{path}: the run read another {def_key} than the one in {build}")
    tracked = [name for name in report["inputs"] if not name.startswith("build/")]
    for name in tracked:
        if hashlib.sha256(git(repo, "show", f"{commit}:{name}")).hexdigest() != report["inputs"][name]:
            raise InputError(f"{path}: the run read {name} other than commit {commit}'s")
    return {"report": report, "path": path, "def_hash": def_hash, "tracked": len(tracked)}


# Supply

def supply_run(build, level, run):
    folder = os.path.join(build, "supply", level)
    summary_path = os.path.join(folder, "summary.txt")
    summary = read_keys(summary_path)
    if summary.get("level") != level:
        raise InputError(f"{summary_path}: level {summary.get('level')}, expected {level}")
    margin = number(summary, "margin", summary_path, positive=True)
    if abs(margin - MARGIN) > 1e-9:
        raise InputError(f"{summary_path}: margin {margin:g}, the criteria are at {MARGIN:g}")
    share = number(summary, "density_share", summary_path, positive=True)
    if abs(share - DERATE * DENSITY_SHARE) > 1e-9:
        raise InputError(f"{summary_path}: density share {share:g} of the LEF's limit, the criteria "
                         f"take {DENSITY_SHARE:g} of the derated {DERATE:g}")
    figures = run["report"]["figures"]
    workload = number(summary, "workload_power_mw", summary_path, positive=True)
    if abs(workload - figures.get("power_mw", -1)) > 1e-3:
        raise InputError(f"{summary_path}: workload {workload} mW, sign-off run "
                         f"{run['path']} gives {figures.get('power_mw')} mW, so it is of another run")
    drops = {}
    solved = {}
    for rail in RAILS:
        drops[rail] = number(summary, f"drop_{rail}_pct", summary_path, positive=True)
        number(summary, f"drop_{rail}_signoff_mv", summary_path, positive=True)
        # With the rails-as-drawn solve, the larger of its drop and sign-off's counts.
        if f"drop_{rail}_rails_pct" in summary:
            drops[rail] = max(drops[rail], number(summary, f"drop_{rail}_rails_pct", summary_path,
                                                  positive=True))
        key = f"signoff_density_{rail}_Metal1_worst"
        if key in summary:
            solved[rail] = number(summary, key, summary_path, positive=True)
    largest = max(float(summary[f"drop_{rail}_signoff_mv"]) for rail in RAILS)
    if abs(largest - figures.get("ir_drop_mv", -1)) > 0.005:
        raise InputError(f"{summary_path}: sign-off drop {largest} mV, {run['path']} gives "
                         f"{figures.get('ir_drop_mv')} mV, so it is of another run")

    # units of each layer from the report's table
    report_path = os.path.join(folder, "report.txt")
    units = {}
    with open(need_file(report_path)) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+\d+\s+\S+\s+\S+\s+\S+\s+\d+\s+(mA/um|mA/cut)\s*$", line)
            if match:
                units[match.group(1)] = match.group(2)
    layers = [key[len("density_"):-len("_worst")] for key in summary
              if key.startswith("density_") and key.endswith("_worst")]
    if not layers:
        raise InputError(f"{summary_path}: no density figures")
    density = []
    for layer in layers:
        if layer not in units:
            raise InputError(f"{report_path}: no table line for {layer}")
        worst = number(summary, f"density_{layer}_worst", summary_path, positive=True)
        limit = number(summary, f"density_{layer}_limit", summary_path, positive=True)
        over = int(number(summary, f"density_{layer}_over", summary_path))
        density.append({"layer": layer, "kind": "wire" if units[layer] == "mA/um" else "via",
                        "unit": units[layer], "worst": worst, "limit": limit, "over": over})
    return {"path": summary_path, "drops": drops, "density": density, "margin": margin,
            "signoff_metal1": solved,
            "workload_mw": workload,
            "fill_mw": number(summary, "fill_power_mw", summary_path),
            "factor": number(summary, "scale_factor", summary_path, positive=True),
            "supply_v": number(summary, "supply_v", summary_path, positive=True),
            "unmatched": int(number(summary, "unmatched", summary_path)),
            "verdict": summary.get("verdict", "")}


# Clock arrival over the flat block

def flat_skew(build, lanes):
    folder = os.path.join(build, "flat")
    layout = [os.path.join(build, level, name) for level in ("rfc", "lane")
              for name in ("final.v", "final.spef")]
    result = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"skew_{corner}.txt")
        values = read_keys(path)
        same_layout(path, layout)
        with open(path) as handle:
            first = handle.readline()
        match = re.match(r"^# (\S+) (\S+): .* top (\S+), lanes (\S+)\s*$", first)
        if not match or match.group(2) != corner:
            raise InputError(f"{path}: first line does not name the mode, corner and netlists")
        if match.group(1) != "func":
            raise InputError(f"{path}: mode {match.group(1)}, the criterion is on func")
        for named, level in ((match.group(3), "rfc"), (match.group(4), "lane")):
            if os.path.realpath(named) != os.path.realpath(os.path.join(build, level, "final.v")):
                raise InputError(f"{path}: read {named}, not {build}/{level}/final.v")
        limit = number(values, "skew_limit_ns", path, positive=True)
        if abs(limit - SKEW_LIMIT_NS) > 1e-9:
            raise InputError(f"{path}: limit {limit:g} ns, the criterion is {SKEW_LIMIT_NS:g} ns")
        entry = {"path": path}
        for clock in ("clk", "cfg_clk"):
            entry[clock] = {
                "pins": int(number(values, f"{clock}_pins_{corner}", path, positive=True)),
                "min": number(values, f"{clock}_arrival_min_{corner}_ns", path, positive=True),
                "max": number(values, f"{clock}_arrival_max_{corner}_ns", path, positive=True),
                "spread": number(values, f"{clock}_spread_{corner}_ns", path),
                "top": (number(values, f"{clock}_top_arrival_min_{corner}_ns", path, positive=True),
                        number(values, f"{clock}_top_arrival_max_{corner}_ns", path, positive=True))}
        lane_min = [number(values, f"clk_{lane}_arrival_min_{corner}_ns", path, positive=True)
                    for lane in lanes]
        lane_max = [number(values, f"clk_{lane}_arrival_max_{corner}_ns", path, positive=True)
                    for lane in lanes]
        entry["clk"]["lanes"] = (min(lane_min), max(lane_max))

        pins_path = os.path.join(folder, f"skew_{corner}_pins.txt")
        arrivals = {"clk": [], "cfg_clk": []}
        with open(need_file(pins_path)) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in arrivals:
                    raise InputError(f"{pins_path}:{line_number}: not 'clock arrival pin'")
                arrivals[words[0]].append(float(words[1]))
        for clock in arrivals:
            if len(arrivals[clock]) != entry[clock]["pins"]:
                raise InputError(f"{pins_path}: {len(arrivals[clock])} {clock} pins, {path} "
                                 f"counts {entry[clock]['pins']}")
            entry[clock]["median"] = statistics.median(arrivals[clock])
        result[corner] = entry
    return result


def lane_latency(build):
    result = {}
    for corner in CORNERS:
        path = os.path.join(build, "lane", f"rfc_lane_{corner}_latency.txt")
        values = read_keys(path)
        same_layout(path, [os.path.join(build, "lane", name) for name in ("final.odb", "final.spef")])
        result[corner] = {name: number(values, f"clk_latency_{name}_ns", path, positive=True)
                          for name in ("min", "median", "max")}
        result[corner]["path"] = path
    return result


# Clock trunks

def trunks(build, level, clocks):
    path = os.path.join(build, level, "clock_trunks.txt")
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    same_layout(path, [os.path.join(build, level, "final.odb")])
    if not lines or not re.match(rf"^# clock trunks of {LEVELS[level]} at final, rule {TRUNK_RULE}$",
                                 lines[0]):
        raise InputError(f"{path}: first line does not name {LEVELS[level]} at final and rule "
                         f"{TRUNK_RULE}")
    if lines[-1] not in ("clock_trunks ok", "clock_trunks FAIL"):
        raise InputError(f"{path}: no closing clock_trunks line, so the walk did not end")
    result = {}
    for line in lines:
        match = re.match(r"^# (\S+): (\d+) trunk nets, (\d+) on (\S+), (\d+) without, (\d+) leaf nets, "
                         r"(\d+) loads on other cells$", line)
        if match:
            result[match.group(1)] = {"nets": int(match.group(2)), "on": int(match.group(3)),
                                      "without": int(match.group(5)), "leaves": int(match.group(6)),
                                      "other": int(match.group(7))}
    for clock in clocks:
        if clock not in result:
            raise InputError(f"{path}: no count line for {clock}")
    return {"path": path, "clocks": result, "ok": lines[-1] == "clock_trunks ok"}


# Scan chains

def scan_chains(build, level):
    path = os.path.join(build, level, "scan_chains.txt")
    chains = []
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("chain "):
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}:{line_number}: not 'chain number clock length'")
                chains.append({"chain": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "listed": 0})
            elif line.startswith("  ") and line.strip():
                if not chains:
                    raise InputError(f"{path}:{line_number}: a flop before the first chain")
                chains[-1]["listed"] += 1
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains:
        if chain["length"] <= 0 or chain["length"] != chain["listed"]:
            raise InputError(f"{path}: chain {chain['chain']} gives length {chain['length']} and "
                             f"lists {chain['listed']} flops")
    return {"path": path, "chains": chains}


# Bench

def bench_logs(build, design_path, run):
    design = json.load(open(need_file(design_path)))
    folder = os.path.join(build, "sim")
    figures = {}
    logs = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        if not (name.startswith("test=workload") or name.startswith("test=backlog")):
            continue
        path = os.path.join(folder, name + ".log")
        with open(need_file(path)) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
            raise InputError(f"{path}: the run did not end with BENCH PASS")
        for line in lines:
            words = line.split()
            # every run gives its own length as "cycles"
            if words[0] == "FIGURE" and len(words) == 3 and words[1] != "cycles":
                try:
                    figures[words[1]] = float(words[2])
                except ValueError:
                    raise InputError(f"{path}: FIGURE {words[1]} '{words[2]}' is not a number") from None
        logs.append(path)
    if len(logs) != 2:
        raise InputError(f"{design_path}: the bench has no workload and backlog runs")
    for key in ("lane_block_cycles", "scale1_row_cycles", "lane_latency_cycles", "request_cycles"):
        if key not in figures:
            raise InputError(f"{folder}: no bench figure {key}")
        if figures[key] <= 0:
            raise InputError(f"{folder}: bench figure {key} is {figures[key]:g}")
    rates = sorted(key[:-len("_request_cycles")] for key in figures
                   if key.endswith("_request_cycles") and key != "request_cycles")
    if not rates:
        raise InputError(f"{folder}: no rate figures from the backlog run")
    for rate in rates:
        if f"{rate}_busiest_lane_blocks" not in figures:
            raise InputError(f"{folder}: no {rate}_busiest_lane_blocks")
    # The sign-off run's own bench gives the same figures when both ran on one RTL.
    signoff = run["report"]["figures"]
    for key, value in figures.items():
        recorded = signoff.get(f"bench_{key}")
        if recorded is not None and abs(recorded - value) > 1e-6 * max(1.0, abs(value)):
            raise InputError(f"{folder}: bench figure {key} {value:g}, sign-off run {run['path']} "
                             f"has {recorded:g}, so they ran on different designs")
    return {"folder": folder, "logs": logs, "figures": figures, "rates": rates}


def bench_goals(path):
    with open(need_file(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    goals = {goal["figure"]: goal["max"] for goal in limits.get("goal", [])
             if "figure" in goal and "max" in goal and goal["figure"].startswith("bench_")}
    for key in ("bench_lane_block_cycles", "bench_scale1_row_cycles", "bench_lane_latency_cycles"):
        if key not in goals:
            raise InputError(f"{path}: no goal {key}")
    return goals


# Page

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def state(met, key, pending):
    if met:
        return "met"
    return f"open ({key})" if key in pending else "NOT MET"


def main():
    args = parse_args()
    problems = []

    def attempt(function, *arguments):
        try:
            return function(*arguments)
        except InputError as error:
            problems.append(str(error))
        except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
            problems.append(f"{type(error).__name__}: {error}")
        return None

    commit = attempt(lambda: git(args.repo, "rev-parse", "--short", args.commit).decode().strip())
    pending = attempt(read_pending, args.pending)
    goals = attempt(bench_goals, args.limits)
    top_clocks = attempt(lambda: [clock["port"] for clock in json.load(open(need_file(args.design)))["clocks"]])
    lane_clocks = attempt(lambda: [clock["port"] for clock in
                                   json.load(open(need_file(args.lane_design)))["clocks"]])
    runs = {}
    supplies = {}
    if commit:
        for level in LEVELS:
            runs[level] = attempt(signoff_run, args.build, level, args.repo, commit)
    for level in LEVELS:
        if runs.get(level):
            supplies[level] = attempt(supply_run, args.build, level, runs[level])
    lanes = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
    skew = attempt(flat_skew, args.build, lanes)
    latency = attempt(lane_latency, args.build)
    trunk = {}
    if top_clocks and lane_clocks:
        trunk = {"lane": attempt(trunks, args.build, "lane", lane_clocks),
                 "rfc": attempt(trunks, args.build, "rfc", top_clocks)}
    chains = {level: attempt(scan_chains, args.build, level) for level in LEVELS}
    bench = attempt(bench_logs, args.build, args.design, runs["rfc"]) if runs.get("rfc") else None

    if problems:
        for problem in problems:
            print(f"exit_report: ERROR {problem}", file=sys.stderr)
        print(f"exit_report: {len(problems)} input problem(s), {args.out} not written", file=sys.stderr)
        sys.exit(2)

    failed = []

    def judge(met, key):
        text = state(met, key, pending)
        if text == "NOT MET":
            failed.append(key)
        return text

    # sources
    sources = []
    for level in LEVELS:
        run = runs[level]
        sources.append([f"S-{level}", f"sign-off run of {LEVELS[level]}", f"``{args.build}/signoff/{level}``",
                        f"{written(run['path'])}, {run['report']['verdict']}, DEF "
                        f"``{run['def_hash'][:12]}``, {run['tracked']} tracked inputs", commit])
    for level in LEVELS:
        sources.append([f"P-{level}", f"supply check of {LEVELS[level]}", f"``{args.build}/supply/{level}``",
                        f"{written(supplies[level]['path'])}, on S-{level}", commit])
    sources.append(["F", "flat clock arrival", f"``{args.build}/flat``",
                    f"{written(skew['slow']['path'])}, on both final netlists and SPEF", commit])
    sources.append(["L", "lane clock latency", f"``{args.build}/lane``",
                    f"{written(latency['slow']['path'])}, on the lane's final layout", commit])
    for level in LEVELS:
        sources.append([f"T-{level}", f"clock trunks of {LEVELS[level]}", f"``{trunk[level]['path']}``",
                        f"{written(trunk[level]['path'])}, on the final layout", commit])
    for level in LEVELS:
        sources.append([f"C-{level}", f"scan chains of {LEVELS[level]}", f"``{chains[level]['path']}``",
                        f"{written(chains[level]['path'])}, not tied", commit])
    sources.append(["B", "bench, workload and backlog runs", f"``{bench['folder']}``",
                    f"{written(bench['logs'][0])}, figures equal to S-rfc's", commit])

    out = [f".. Generated by scripts/exit_report.py from {args.build}; do not edit.", "",
           "Exit criteria", "=============", "",
           "Each figure below is read from the build's outputs and tagged with its source. Both "
           "sign-off runs read the DEF now in the build, and their tracked inputs (RTL, bench, "
           f"constraints, design) equal those of commit ``{commit}``. The supply checks give the "
           "sign-off runs' power and drop, the bench logs give the top's sign-off figures, and "
           "the clock reports were made from layout files of the same content as those now in the "
           "build, by the digests that their producers recorded. The scan chain "
           "files are tied to no layout. An open item names its key in ``signoff/pending``.", ""]
    out += ["Sources", "-------", ""]
    out += table(["tag", "run", "folder", "written, tie", "commit (inputs)"], sources)

    # drop
    out += ["Static drop", "-----------", "",
            f"Static drop per rail at {MARGIN:g} times the peak power (the workload's power and the "
            f"missing fills, {supplies['rfc']['fill_mw']:g} mW at the top), with ideal sources at each "
            f"level's supply pins, as a percentage of {supplies['rfc']['supply_v']:g} V. The lane's drop "
            "adds to the top's, since the top feeds the lanes' pins. Where the supply check solved the "
            "grid with the cells' rails as drawn, each figure is the larger of that solve's and "
            "sign-off's.", ""]
    rows = []
    for rail in RAILS:
        lane_pct = supplies["lane"]["drops"][rail]
        top_pct = supplies["rfc"]["drops"][rail]
        total = lane_pct + top_pct
        rows.append([rail, f"{lane_pct:.3f}", f"{top_pct:.3f}", f"{total:.3f}", f"{DROP_LIMIT_PCT:.1f}",
                     judge(total <= DROP_LIMIT_PCT, f"supply-ir-{rail.lower()}"), "P-lane, P-rfc"])
    out += [".. drop-start", ""]
    out += table(["rail", "lane %", "top %", "sum %", "limit %", "state", "source"], rows)
    out += [".. drop-end", ""]

    # density
    out += ["Supply current density", "----------------------", "",
            f"Worst grid wire of each routing layer (mA/um of width) and worst via of each cut layer "
            f"(mA a cut) at {MARGIN:g} times the peak, against {DENSITY_SHARE:g} of the derated limit "
            f"({DENSITY_SHARE * DERATE:g} of the maximum current densities of the SG13G2 Process Specification, "
            f"section 2.15, which the technology LEF repeats as DCCURRENTDENSITY).", ""]
    notes = []
    for level in LEVELS:
        for rail, value in sorted(supplies[level]["signoff_metal1"].items()):
            notes.append(f"{level} {rail} {value:.4f} mA/um")
    if notes:
        out += ["The figures are those of the grid solve with the cells' rails as drawn "
                "(``scripts/rail_solve.py``). Sign-off's drop run lets each cell's supply pin bridge "
                "the rail under it; its own currents give Metal1 worst figures of "
                + ", ".join(notes) + ", which are reported and not judged.", ""]
    rows = []
    for level in LEVELS:
        for item in supplies[level]["density"]:
            key = f"supply-{level}-density-{item['layer'].lower()}"
            rows.append([level, item["layer"], item["kind"], f"{item['worst']:.4f}", f"{item['limit']:.4f}",
                         f"{100 * item['worst'] / item['limit']:.1f}", str(item["over"]),
                         judge(item["over"] == 0 and item["worst"] <= item["limit"], key), f"P-{level}"])
        unmatched = supplies[level]["unmatched"]
        rows.append([level, "every layer", "unmatched", str(unmatched), "0", "", "",
                     judge(unmatched == 0, f"supply-{level}-unmatched"), f"P-{level}"])
    out += table(["level", "layer", "kind", "worst", "limit", "use %", "over", "state", "source"], rows)

    # trunks
    out += ["Clock trunk rule", "----------------", "",
            f"Every clock net above the leaf buffers must be routed on ``{TRUNK_RULE}``. The lane has no "
            "``cfg_clk``.", ""]
    rows = []
    for level, clocks in (("lane", lane_clocks), ("rfc", top_clocks)):
        for clock in clocks:
            entry = trunk[level]["clocks"][clock]
            met = trunk[level]["ok"] and entry["without"] == 0 and entry["on"] == entry["nets"] > 0
            rows.append([level, f"``{clock}``", str(entry["nets"]), str(entry["on"]), str(entry["without"]),
                         judge(met, f"trunks-{level}-{clock}"), f"T-{level}"])
    out += table(["level", "clock", "trunk nets", f"on {TRUNK_RULE}", "without", "state", "source"], rows)

    # spread
    out += ["Clock arrival spread", "--------------------", "",
            "Latest less earliest clock arrival over every register and SRAM clock pin of the flat "
            f"block (the top and four lanes), functional mode, against {SKEW_LIMIT_NS:g} ns.", ""]
    rows = []
    for corner in CORNERS:
        for clock in ("clk", "cfg_clk"):
            entry = skew[corner][clock]
            rows.append([corner, f"``{clock}``", str(entry["pins"]), f"{entry['min']:.3f}", f"{entry['max']:.3f}",
                         f"{entry['spread']:.3f}", f"{SKEW_LIMIT_NS:g}",
                         judge(entry["spread"] <= SKEW_LIMIT_NS, f"flat-skew-{clock}-{corner}"), "F"])
    out += table(["corner", "clock", "pins", "earliest ns", "latest ns", "spread ns", "limit ns", "state",
                  "source"], rows)

    # bench
    figures = bench["figures"]
    out += ["Lane latency and throughput", "---------------------------", "",
            "From the bench's workload run (all lanes busy, every block a miss) and its backlog run "
            f"(identical requests over cached blocks, at most {REQUEST_CYCLES_PER_BLOCK} cycles a block "
            "of the busiest lane).", ""]
    rows = [["lane latency, cycles (longest)", f"{figures['lane_latency_cycles']:g}",
             f"{goals['bench_lane_latency_cycles']:g}",
             judge(figures["lane_latency_cycles"] <= goals["bench_lane_latency_cycles"], "bench-lane-latency"), "B"],
            ["lane intake, cycles a block", f"{figures['lane_block_cycles']:.3f}",
             f"{goals['bench_lane_block_cycles']:g}",
             judge(figures["lane_block_cycles"] <= goals["bench_lane_block_cycles"], "bench-lane-intake"), "B"],
            ["scale-1 output, cycles a row", f"{figures['scale1_row_cycles']:.3f}",
             f"{goals['bench_scale1_row_cycles']:g}",
             judge(figures["scale1_row_cycles"] <= goals["bench_scale1_row_cycles"], "bench-row-rate"), "B"],
            ["workload, cycles a request (all misses)", f"{figures['request_cycles']:.1f}", "", "", "B"]]
    for rate in bench["rates"]:
        blocks = figures[f"{rate}_busiest_lane_blocks"]
        cycles = figures[f"{rate}_request_cycles"]
        bound = REQUEST_CYCLES_PER_BLOCK * blocks
        rows.append([f"{rate.replace('_', ' ')}, cycles a request ({blocks:g} blocks)", f"{cycles:.1f}",
                     f"{bound:g}", judge(cycles <= bound, f"bench-rate-{rate}"), "B"])
    out += table(["figure", "measured", "limit", "state", "source"], rows)

    # figures for the chip
    out += ["Figures for integration", "-----------------------", "",
            "The integration notes (doc/integration.rst) include these tables.", ""]
    out += [".. clock-latency-start", ""]
    rows = []
    for corner in CORNERS:
        entry = skew[corner]["clk"]
        mean = [value for key, value in runs["rfc"]["report"]["figures"].items()
                if key.startswith(f"clock_arrival_clk_func_{corner}_")]
        if len(mean) != 1:
            print(f"exit_report: ERROR {runs['rfc']['path']}: no clock_arrival_clk_func_{corner}_* figure",
                  file=sys.stderr)
            sys.exit(2)
        rows.append([corner, f"{entry['min']:.3f}", f"{entry['median']:.3f}", f"{entry['max']:.3f}",
                     f"{entry['top'][0]:.3f} to {entry['top'][1]:.3f}",
                     f"{entry['lanes'][0]:.3f} to {entry['lanes'][1]:.3f}", f"{mean[0]:.3f}",
                     f"{latency[corner]['median']:.3f}", "F, S-rfc, L"])
    out += table(["corner", "min ns", "median ns", "max ns", "top's registers", "lanes' registers",
                  "port registers' mean", "lane pin to register, median", "source"], rows)
    rows = []
    for corner in CORNERS:
        entry = skew[corner]["cfg_clk"]
        rows.append([corner, f"{entry['min']:.3f}", f"{entry['median']:.3f}", f"{entry['max']:.3f}", "F"])
    out += table(["corner", "``cfg_clk`` min ns", "median ns", "max ns", "source"], rows)
    out += [".. clock-latency-end", "", ".. power-start", ""]
    rows = []
    for level in ("rfc", "lane"):
        supply = supplies[level]
        peak = supply["margin"] * (supply["workload_mw"] + supply["fill_mw"])
        rows.append([LEVELS[level] + (" (lanes included)" if level == "rfc" else " (each)"),
                     f"{supply['workload_mw']:.1f}", f"{supply['fill_mw']:.1f}", f"{peak:.1f}",
                     f"{peak / supply['supply_v']:.0f}", f"S-{level}, P-{level}"])
    out += table(["level", "workload mW", "fills mW", f"{MARGIN:g} x peak mW", "rail current mA", "source"],
                 rows)
    out += [".. power-end", "", ".. scan-chains-start", ""]
    rows = []
    for chain in chains["rfc"]["chains"]:
        rows.append([str(chain["chain"]), "top", f"``{chain['clock']}``", str(chain["length"]), "C-rfc"])
    for lane in range(4):
        for chain in chains["lane"]["chains"]:
            rows.append([str(4 + 3 * lane + chain["chain"]), f"lane {lane}", f"``{chain['clock']}``",
                         str(chain["length"]), "C-lane"])
    out += table(["``scan_in``/``scan_out`` bit", "level", "clock", "flops", "source"], rows)
    out += [".. scan-chains-end", ""]

    verdict = "every criterion met or open" if not failed else f"not met: {', '.join(failed)}"
    out += ["State", "-----", "", f"{verdict.capitalize()}.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"exit_report: {args.out} written, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
