#!/usr/bin/env python3
"""Writes a GDS file again without timestamps, so that an unchanged layout gives the same bytes."""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_rewrite: {len(list(layout.each_cell()))} cells into {target}")
