#!/usr/bin/env python3
"""Failing endpoints of the path inventory, grouped by cause."""

import argparse
import pathlib
import re
import sys

COLUMNS = (
    "check slack_ns skew_ns crpr_ns group start end start_cell end_cell start_kind end_kind start_clock end_clock "
    "max_delay lane_edge data_ns launch_ns wire_total_ns wire_max_ns wire_max_net slew_max_ns slew_max_pin "
    "slew_max_driver cap_max_fF cap_max_driver cap_max_cell weak_cap_fF weak_driver weak_cell stage stage_ns "
    "start_module end_module"
).split()
NUMBERS = {"slack_ns", "data_ns", "launch_ns", "wire_total_ns", "wire_max_ns", "slew_max_ns", "cap_max_fF",
           "weak_cap_fF", "stage_ns"}

LONG_WIRE_NS = 0.3
WIRE_SHARE = 1 / 3
SLOW_SLEW_NS = 1.0
WEAK_LOAD_FF = 30.0

GROUPS = ("SRAM read", "SRAM input", "port path", "register-port crossing", "long wire", "weak driver",
          "unit logic")


class InputError(Exception):
    pass


def read_endpoints(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise InputError(f"{path}: too short to hold a header and an end line")
    title = re.fullmatch(r"# (\S+) (\S+) (setup|hold), worst path of every endpoint with negative slack", lines[0])
    if not title:
        raise InputError(f"{path}:1: not an endpoint file: {lines[0]!r}")
    view, corner, check = title.groups()
    if lines[1].split("\t") != COLUMNS:
        raise InputError(f"{path}:2: columns differ from {' '.join(COLUMNS)}")
    paths = []
    end = None
    for number, line in enumerate(lines[2:], start=3):
        if end is not None:
            raise InputError(f"{path}:{number}: line after the end line: {line!r}")
        closing = re.fullmatch(r"# end (\d+)", line)
        if closing:
            end = int(closing.group(1))
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields where {len(COLUMNS)} are expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
        except ValueError:
            raise InputError(f"{path}:{number}: {name} is not a number: {row[name]!r}") from None
        if row["check"] != check:
            raise InputError(f"{path}:{number}: a {row['check']} path in a {check} file")
        if row["slack_ns"] > 0:
            raise InputError(f"{path}:{number}: slack {row['slack_ns']} is positive")
        paths.append(row)
    if end is None:
        raise InputError(f"{path}: no end line, the file is cut off after {len(paths)} paths")
    if end != len(paths):
        raise InputError(f"{path}: the end line counts {end} paths, the file holds {len(paths)}")
    return view, corner, check, paths


def read_instances(rtl):
    """RTL module of each instance name, from the instantiations in the sources."""
    sources = [source.read_text() for source in sorted(rtl.rglob("*.sv"))]
    defined = {name for text in sources for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
    pattern = re.compile(r"\b(\w+)\s*" + parameters + r"\s*(u_\w+)\s*\(")
    instances = {}
    for text in sources:
        for module, instance in pattern.findall(text):
            if module in defined:
                instances.setdefault(instance, set()).add(module)
    return {name: "|".join(sorted(modules)) for name, modules in instances.items()}


def module_name(module, view, instances):
    parts = [part for part in re.split(r"[./]", re.sub(r"\[[^\]]*\]", "", module)) if part]
    parts = [re.sub(r"^u_lane\d+$", "u_lane", part) for part in parts]
    for part in reversed(parts):
        if part.startswith("u_"):
            if part == "u_lane":
                return "rfc_lane"
            return instances.get(part, part)
    return "rfc_lane" if view == "lane" else "rfc_top"


def cause(row):
    if row["start_kind"] == "sram":
        return "SRAM read"
    if row["end_kind"] == "sram":
        return "SRAM input"
    if {row["start_kind"], row["end_kind"]} & {"port", "lane"} or row["lane_edge"] == "yes":
        return "port path"
    if "cfg_clk" in (row["start_clock"], row["end_clock"]) or row["max_delay"] == "yes":
        return "register-port crossing"
    if row["wire_max_ns"] > LONG_WIRE_NS or row["wire_total_ns"] > WIRE_SHARE * row["data_ns"]:
        return "long wire"
    if row["slew_max_ns"] > SLOW_SLEW_NS or row["weak_cap_fF"] > WEAK_LOAD_FF:
        return "weak driver"
    return "unit logic"


def summary(rows):
    slacks = [row["slack_ns"] for row in rows]
    return len(rows), min(slacks), sum(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, help="RTL folder, to name the modules of unit logic")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed for each view")
    arguments = parser.parse_args()

    instances = read_instances(arguments.rtl) if arguments.rtl else {}
    try:
        sets = [read_endpoints(path) for path in arguments.files]
    except (InputError, OSError) as error:
        sys.exit(f"path_groups: {error}")

    print("Groups, first match in this order: " + ", ".join(GROUPS))
    print(f"long wire: one wire over {LONG_WIRE_NS} ns or wires over a third of the data path; "
          f"weak driver: a pin over {SLOW_SLEW_NS} ns or a size-1 cell driving over {WEAK_LOAD_FF} fF")
    for view, corner, check, paths in sets:
        print(f"\n== {view} {corner} {check}: {len(paths)} failing endpoints")
        if not paths:
            continue
        count, worst, total = summary(paths)
        print(f"{'all':<24} {count:>6} {worst:>9.3f} {total:>10.3f}")
        grouped = {name: [] for name in GROUPS}
        for row in paths:
            row["cause"] = cause(row)
            grouped[row["cause"]].append(row)

        # Groups
        print(f"{'group':<24} {'count':>6} {'worst_ns':>9} {'tns_ns':>10}")
        for name in GROUPS:
            if grouped[name]:
                count, worst, total = summary(grouped[name])
                print(f"{name:<24} {count:>6} {worst:>9.3f} {total:>10.3f}")

        # Worst of each group
        for name in GROUPS:
            for row in sorted(grouped[name], key=lambda row: row["slack_ns"])[:3]:
                print(f"  {name}: {row['slack_ns']:.3f} {row['start']} -> {row['end']}"
                      f" | {row['stage']} {row['stage_ns']:.3f}")

        # Unit logic by module
        modules = {}
        for row in grouped["unit logic"]:
            modules.setdefault(module_name(row["end_module"], view, instances), []).append(row)
        if modules:
            print(f"{'unit logic module':<32} {'count':>6} {'worst_ns':>9} {'tns_ns':>10}")
            for module, rows in sorted(modules.items(), key=lambda item: summary(item[1])[2]):
                count, worst, total = summary(rows)
                print(f"{module:<32} {count:>6} {worst:>9.3f} {total:>10.3f}")

        # Every group by end module
        modules = {}
        for row in paths:
            modules.setdefault(module_name(row["end_module"], view, instances), []).append(row)
        print(f"{'end module, every group':<32} {'count':>6} {'worst_ns':>9} {'tns_ns':>10}")
        for module, rows in sorted(modules.items(), key=lambda item: summary(item[1])[2]):
            count, worst, total = summary(rows)
            print(f"{module:<32} {count:>6} {worst:>9.3f} {total:>10.3f}")

        # Worst paths
        print(f"worst {arguments.worst}:")
        for row in sorted(paths, key=lambda row: row["slack_ns"])[:arguments.worst]:
            print(f"  {row['slack_ns']:.3f} [{row['cause']}] {row['start']} -> {row['end']}"
                  f" | skew {row['skew_ns']} | {row['stage']} {row['stage_ns']:.3f}")


if __name__ == "__main__":
    main()
