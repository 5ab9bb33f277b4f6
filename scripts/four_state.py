#!/usr/bin/env python3
"""Runs the top-level testbench in a four-state simulator, once for each plusargs entry.

The simulator command given after -- compiles and runs in one go; the file list
is appended to it. With --netlist each netlist takes the place of the RTL modules
it defines, and the kit's cell models come in."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(PROJECT, path)


def file_list(design, sources, netlists, pdk):
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    files = ["-DFUNCTIONAL"] + [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    rtl = []
    if not os.path.isfile(sources):
        sys.exit(f"four-state: no file list {sources}")
    for line in open(sources):
        line = re.sub(r"(//|#).*", "", line).strip()
        if line.startswith("+incdir+"):
            files.append("+incdir+" + project_path(line[len("+incdir+"):]))
        elif line and not line.startswith(("+", "-")):
            rtl.append(project_path(line))
    if netlists:
        # the kit's cell library has its own model of the clock gate
        files += [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
        replaced = {module for netlist in netlists for module in MODULE.findall(open(netlist).read())}
        rtl = [path for path in rtl if not replaced & set(MODULE.findall(open(path).read()))]
        files += rtl + netlists
    else:
        files += [project_path("tb/cells/sg13g2_slgcp_1.sv")] + rtl
    files += ["+incdir+" + project_path(path) for path in design["bench"]["inc"]]
    files += [project_path(path) for path in design["bench"]["files"]]
    for path in files:
        if not path.startswith(("-", "+")) and not os.path.isfile(path):
            sys.exit(f"four-state: missing {path}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"))
    parser.add_argument("--files", default=os.path.join(PROJECT, "rtl", "files.f"),
                        help="RTL file list, paths from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL modules it defines (repeatable)")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, e.g. '+test=workload'")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("command", nargs="+", help="simulator command, after --")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        sys.exit(f"four-state: no design file {args.design}")
    design = json.load(open(args.design))
    args.out = os.path.abspath(args.out)
    args.netlist = [os.path.abspath(netlist) for netlist in args.netlist]
    os.makedirs(args.out, exist_ok=True)
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            sys.exit(f"four-state: no netlist {netlist}")

    files = os.path.join(args.out, "files.f")
    open(files, "w").write("\n".join(file_list(design, project_path(args.files), args.netlist, os.environ.get("PDK_ROOT", "/opt/pdk"))) + "\n")
    period = design["clocks"][0]["period_ns"]

    passed = failed = 0
    for plusargs in args.run:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        command = args.command + ["-f", files] + plusargs.split() + [f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, cwd=args.out, capture_output=True, text=True, timeout=args.timeout)
            text, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            text, code = f"time-out after {args.timeout} s\n", -1
        except FileNotFoundError:
            sys.exit(f"four-state: simulator {args.command[0]} not found")
        open(log, "w").write(" ".join(command) + "\n" + text)
        verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
        ok = code == 0 and verdicts == ["BENCH PASS"]
        print(f"{'pass' if ok else 'FAIL'} {name} {time.time() - start:.1f}s exit {code}")
        if not ok:
            lines = [line for line in text.splitlines() if line.strip()]
            print("  " + "\n  ".join(lines[-6:]))
        passed += ok
        failed += not ok
    print(f"four-state: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
