#!/usr/bin/env python3
"""Writes a patched copy's design JSON and RTL file list with every path under the copy's prefix."""

import argparse
import json
import os
import sys


def prefixed(prefix, path):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/, tb/ and design.json")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project root")
    parser.add_argument("--design", required=True, help="design JSON to write")
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.copy, "design.json")))
    design["files"] = [prefixed(args.prefix, path) for path in design["files"]]
    design["inc"] = [prefixed(args.prefix, path) for path in design["inc"]]
    design["model"] = prefixed(args.prefix, design["model"])
    bench = design["bench"]
    for field in ("files", "inc", "data"):
        bench[field] = [prefixed(args.prefix, path) for path in bench[field]]

    # rtl/files.f: file lines and include folders, options and comments as they are
    lines = []
    for line in open(os.path.join(args.copy, "rtl", "files.f")):
        text = line.strip()
        if text.startswith("+incdir+"):
            line = "+incdir+" + prefixed(args.prefix, text[len("+incdir+"):]) + "\n"
        elif text and not text.startswith(("+", "-", "//", "#")):
            line = prefixed(args.prefix, text) + "\n"
        lines.append(line)

    missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(path)]
    missing += [path for path in design["inc"] + bench["inc"] if not os.path.isdir(path)]
    if missing:
        sys.exit("design_paths: missing " + " ".join(missing))

    open(os.path.join(args.copy, "rtl", "files.f"), "w").write("".join(lines))
    with open(args.design, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
