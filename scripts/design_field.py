#!/usr/bin/env python3
"""Prints one field of a design JSON file, lists space-separated."""

import json
import sys


def main():
    path, field = sys.argv[1], sys.argv[2]
    value = json.load(open(path))
    for key in field.split("."):
        value = value[key]
    if isinstance(value, list):
        print(" ".join(str(item) for item in value))
    else:
        print(value)


if __name__ == "__main__":
    main()
