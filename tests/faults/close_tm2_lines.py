#!/usr/bin/env python3
"""Deliberate test bug: draws two 5.5 um TopMetal2 lines 3 um apart over 200 um into a free part of a GDS."""
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
layer = layout.layer(134, 0)
um = lambda value: int(round(value / layout.dbu))

# Free room: the die 400 um in from its edge, less all TopMetal2 grown by 3 um. Shrinking it by
# half the 200 x 14 um pair leaves the places where the pair's centre may go. The pair runs along
# x, as the straps do, so it fits in the 22 um between two pairs of 16 um straps.
metal = db.Region(top.begin_shapes_rec(layer))
metal.threads = 1
room = db.Region(top.bbox().enlarged(-um(400), -um(400))) - metal.sized(um(3))
centres = room.sized(-um(100), -um(7), 2)
if centres.is_empty():
    sys.exit(f"no free spot for the lines in {path}")
centre = next(iter(centres.each())).bbox().center()
x, y = centre.x - um(100), centre.y - um(7)
top.shapes(layer).insert(db.Box(x, y, x + um(200), y + um(5.5)))
top.shapes(layer).insert(db.Box(x, y + um(8.5), x + um(200), y + um(14)))
layout.write(path)
print(f"two close TopMetal2 lines at ({x * layout.dbu:.1f}, {y * layout.dbu:.1f}) um in {path}")
