#!/usr/bin/env python3
# ----------------------------------------------------------------
# gds_compare.py
# Geometry comparison of two GDS files
# ----------------------------------------------------------------

# GDS records the time each library and structure was written, so two
# builds of the same layout differ in their sha256. KLayout's LayoutDiff
# compares cells, layers, shapes, instances and properties instead.

import sys

import klayout.db

if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")

layouts = []
for path in sys.argv[1:]:
    layout = klayout.db.Layout()
    layout.read(path)
    layouts.append(layout)

first, second = sys.argv[1:]
if klayout.db.LayoutDiff().compare(layouts[0], layouts[1], klayout.db.LayoutDiff.Silent):
    print(f"GDS SAME {first} {second}: {layouts[0].cells()} cells")
    sys.exit(0)
print(f"GDS DIFFERENT {first} {second}")
sys.exit(1)
