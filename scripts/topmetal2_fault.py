#!/usr/bin/env python3
# ==========================================================================
# topmetal2_fault.py
# GDS copy with one TopMetal2 rectangle added
# ==========================================================================

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# a 10 um square of TopMetal2 drawing (134/0) at the middle of the block
box = top.bbox()
centre = box.center()
half = int(5.0 / layout.dbu)
layer = layout.layer(134, 0)
top.shapes(layer).insert(kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

layout.write(target)
print(f"{target}: one TopMetal2 rectangle added at the middle of {top.name}")
