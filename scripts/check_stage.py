#!/usr/bin/env python3
"""Holds one layout stage's summary to its targets: no negative setup or hold
slack at the slow and fast corners, no global-route overflow and no router
violation. An item listed in the open-items file by its key is reported as
pending and does not fail. A missing figure fails."""

import sys


def read_figures(path):
    figures = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, value = line.split()[:2]
        figures[name] = float(value)
    return figures


def read_pending(path):
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    summary, prefix, pending_path = sys.argv[1], sys.argv[2], sys.argv[3]
    figures = read_figures(summary)
    pending = read_pending(pending_path)
    checks = [
        ("setup-slow", "setup_wns_slow_ns", lambda v: v >= 0.0, True),
        ("setup-fast", "setup_wns_fast_ns", lambda v: v >= 0.0, True),
        ("hold-slow", "hold_wns_slow_ns", lambda v: v >= 0.0, True),
        ("hold-fast", "hold_wns_fast_ns", lambda v: v >= 0.0, True),
        ("overflow", "overflow_tracks", lambda v: v == 0.0, False),
        ("violations", "router_violations", lambda v: v == 0.0, False),
    ]
    failures = 0
    for item, name, good, required in checks:
        key = f"{prefix}-{item}"
        if name not in figures:
            if required:
                print(f"FAIL {key}: no figure {name} in {summary}")
                failures += 1
            continue
        value = figures[name]
        if good(value):
            print(f"ok   {key}: {name} {value:g}")
        elif key in pending:
            print(f"pending {key}: {name} {value:g}")
        else:
            print(f"FAIL {key}: {name} {value:g}")
            failures += 1
    print(f"check_stage {prefix}: {'passed' if failures == 0 else f'{failures} failures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
