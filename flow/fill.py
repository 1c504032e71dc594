"""Active and metal fill of the chip GDS, in tiles, to the kit's density rules."""

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="crowberry_rx")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um, rounded to whole grid cells")
parser.add_argument("--layers", help="fill only these layers, with commas between them")
args = parser.parse_args()

# Fill rules
# The free room on a layer is what is left after every drawn shape has been grown by its distance.
# Its parts narrower than the fill's minimum width are dropped, and the rest is cut into pieces by a
# grid of cells (edge and gap in um), which bounds each piece's width and the density. Distances are
# the kit's rules with a margin of 0.03 um or more.
SEAL_MARGIN = 5.0
MACRO_MARGIN = 1.0


def metal(number, edge=4.55, gap=0.45):
    return {
        "fill": (number, 22),
        "width": 1.01,
        "edge": edge,
        "gap": gap,
        "space": 0.42,
        "keep_away": [((number, 0), 0.45), ((number, 2), 0.45), ((number, 24), 0.45), ((number, 23), 0.01),
                      ((160, 0), 0.01), ((26, 0), 1.05)],
        "cells": False,
    }


def top_metal(number):
    return {
        "fill": (number, 22),
        "width": 5.01,
        "edge": 8.0,
        "gap": 3.2,
        "space": 3.0,
        "keep_away": [((number, 0), 3.1), ((number, 2), 3.1), ((number, 24), 3.1), ((number, 23), 0.01),
                      ((160, 0), 0.01), ((26, 0), 5.0)],
        "cells": False,
    }


LAYERS = {
    # Activ fill stays off every cell and clear of wells, gates and contacts. Pad.d1R asks 11.2 um from
    # the bond pad opening (dfpad) to any Activ.
    "Activ": {
        "fill": (1, 22),
        "width": 1.01,
        "edge": 4.55,
        "gap": 0.45,
        "space": 0.42,
        "keep_away": [((1, 0), 0.45), ((1, 23), 0.01), ((6, 0), 1.15), ((5, 0), 1.15), ((31, 0), 1.05),
                      ((32, 0), 1.05), ((26, 0), 1.05), ((46, 21), 1.55), ((41, 0), 11.5)],
        "cells": True,
    },
    "Metal1": metal(8),
    "Metal2": metal(10),
    # Metal3 to Metal5 have more room than Metal1 and Metal2, so their cells are smaller: with the
    # cells of Metal2, Metal3 and Metal4 came to 59% and 62% of the die against the 60% limit.
    "Metal3": metal(30, edge=2.2, gap=0.8),
    "Metal4": metal(50, edge=2.1, gap=0.9),
    "Metal5": metal(67, edge=2.2, gap=0.85),
    "TopMetal1": top_metal(126),
    "TopMetal2": top_metal(134),
}

# SRAMs, pad cells, bond pads and the pad ring's own filler are never filled inside.
MACROS = re.compile(r"RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\d+|bondpad_.*")
VIAS = re.compile(r"VIA_.*|via\d.*")

# Read
started = time.time()
layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Keep-outs
# The seal ring is flattened into the top cell by the GDS assembly. Fill stays inside its inner edge.
seal = db.Region(top.shapes(layout.layer(39, 0)))
if seal.is_empty():
    sys.exit("fill: no seal ring (EdgeSeal, 39/0) in the top cell")
die = top.bbox()
centre = db.Region(db.Box(die.center(), die.center()).enlarged(1, 1))
inside_seal = (db.Region(die) - seal).interacting(centre)

macros, cells = db.Region(), db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if MACROS.fullmatch(name):
        macros.insert(instance.bbox())
    elif not VIAS.fullmatch(name):
        cells.insert(instance.bbox())
macros.merge()
cells.merge()
print(f"fill: read {args.input} in {time.time() - started:.0f} s, {macros.count()} macro outlines")


def grid_cells(box, edge, pitch):
    squares = db.Region()
    for i in range(box.left // pitch, -(-box.right // pitch)):
        for j in range(box.bottom // pitch, -(-box.top // pitch)):
            squares.insert(db.Box(i * pitch, j * pitch, i * pitch + edge, j * pitch + edge))
    return squares


# Room for fill, before the drawn shapes are taken out
inside_metal = inside_seal.sized(-um(SEAL_MARGIN)) - macros.sized(um(MACRO_MARGIN))
inside_activ = inside_seal.sized(-um(SEAL_MARGIN + 1.0)) - macros.sized(um(MACRO_MARGIN)) - cells.sized(um(0.5))


def tile_step(spec):
    """Tiles are whole grid cells, so that no cell is cut by a tile's edge."""
    pitch = um(spec["edge"] + spec["gap"])
    return pitch * max(1, round(um(args.tile) / pitch))


def fill_strip(task):
    """The fill pieces of one layer in one column of tiles, as polygons in text, which passes between processes."""
    name, column = task
    spec = LAYERS[name]
    keep_away = [(layout.find_layer(*layer), um(distance)) for layer, distance in spec["keep_away"]]
    keep_away = [(index, distance) for index, distance in keep_away if index is not None]
    half_width, edge, pitch = um(spec["width"] / 2), um(spec["edge"]), um(spec["edge"] + spec["gap"])
    reach = max(distance for _, distance in keep_away) + um(1.0)

    step = tile_step(spec)
    x = column * step
    strip = db.Box(x, die.bottom, x + step, die.top)
    allowed = (inside_activ if spec["cells"] else inside_metal) & db.Region(strip)
    pieces = db.Region()
    for y in range(die.bottom // step * step, die.top, step):
        tile = db.Box(x, y, x + step, y + step)
        window = tile.enlarged(reach, reach)
        blocked = db.Region()
        for index, distance in keep_away:
            near = db.Region(top.begin_shapes_rec_touching(index, window))
            if not near.is_empty():
                blocked += near.sized(distance)
        free = (allowed & db.Region(tile)) - blocked
        free = free.sized(-half_width).sized(half_width)
        if free.is_empty():
            continue
        found = (free & grid_cells(tile, edge, pitch)).sized(-half_width).sized(half_width)

        # Two pieces of one cell can come closer than the fill space where a narrow neck was cut
        # away: both are dropped.
        found -= found.interacting(found.space_check(um(spec["space"])).polygons())
        # The opening above leaves unions of squares of the minimum width, and two such squares
        # that overlap only at their corners form a diagonal neck narrower than the rule, which
        # the deck measures across the corner (Euclidean). A piece with such a neck is dropped.
        found -= found.interacting(found.width_check(um(spec["width"])).polygons())
        pieces += found
    return name, [polygon.to_s() for polygon in pieces.each()]


# Fill
# Columns of tiles run side by side in forked workers, which share the layout that was read above.
names = args.layers.split(",") if args.layers else list(LAYERS)
tasks = [(name, column) for name in names
         for column in range(die.left // tile_step(LAYERS[name]), -(-die.right // tile_step(LAYERS[name])))]
with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
    results = pool.map(fill_strip, tasks, chunksize=1)

die_area = die.area() * dbu * dbu
for name in names:
    shapes = top.shapes(layout.layer(*LAYERS[name]["fill"]))
    polygons = [db.Polygon.from_s(text) for found, texts in results if found == name for text in texts]
    for polygon in polygons:
        shapes.insert(polygon)
    area = sum(polygon.area() for polygon in polygons) * dbu * dbu
    print(f"fill: {name} {len(polygons)} pieces, {area / 1e6:.3f} mm2 ({100 * area / die_area:.1f}% of the die)")

# Written without time stamps, so that the same layout gives the same file and checksum
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"fill: {args.output} in {time.time() - started:.0f} s")
