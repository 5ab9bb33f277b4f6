#!/usr/bin/env python3
"""Runs the built testbench once for each plusargs entry of a design JSON.

A run passes when its last line is BENCH PASS and nothing printed BENCH FAIL
or an error. Prints one line per run and a closing count."""

import json
import os
import subprocess
import sys
import time


def main():
    binary, design, out = sys.argv[1], sys.argv[2], sys.argv[3]
    config = json.load(open(design))
    period = config["clocks"][0]["period_ns"]
    runs = config["bench"]["plusargs"]
    os.makedirs(out, exist_ok=True)
    passed = failed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = os.path.join(out, name + ".log")
        start = time.time()
        try:
            result = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"],
                                    capture_output=True, text=True, timeout=120)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as error:
            text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            text += "\ntime-out\n"
            code = -1
        open(log, "w").write(text)
        # the simulator's own closing report follows $finish
        lines = [line for line in text.splitlines()
                 if line.strip() and not line.startswith("- ")]
        last = lines[-1].strip() if lines else ""
        bad = any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
        ok = code == 0 and last == "BENCH PASS" and not bad
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'pass' if ok else 'FAIL'} {name} {time.time() - start:.1f}s " + "; ".join(figures))
        if not ok:
            print("  last lines: " + " | ".join(lines[-3:]))
        passed += ok
        failed += not ok
    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
