"""Streams the routed DEF to GDS with the kit's cell, pad and SRAM layouts, and the seal ring."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells, pads and macros")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
parser.add_argument("--seal-ring", required=True)
parser.add_argument("--top", default="crowberry_rx")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The SRAM layouts hold a few placeholder cells of their bit kit with nothing drawn in them.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")

# Read
# Every macro named FOREIGN in its LEF takes its layout from the GDS files, so only the routing, the
# vias and the pin shapes come from the DEF.
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cells without a layout
# A cell that the GDS files lack would come out as an empty box and pass unnoticed until DRC.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or EMPTY_ALLOWED.fullmatch(cell.name):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Seal ring
# The kit's seal ring is flattened into the top cell, since the die must be one top cell and the
# ring has no devices that a subcell would need.
ring = db.Layout()
ring.read(args.seal_ring)
ring_top = ring.top_cell()
ring_top.flatten(True)
if ring_top.dbbox() != top.dbbox():
    print(f"gds: seal ring {ring_top.dbbox()} around the design {top.dbbox()}")
for layer in ring.layer_indexes():
    info = ring.get_info(layer)
    target = layout.layer(info)
    top.shapes(target).insert(ring_top.shapes(layer))

# Orphans
# The DEF reader leaves the LEF views of cells it has replaced as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells")

# Written without time stamps, so that the same layout gives the same file and checksum
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"gds: {args.output}, {layout.cells()} cells, die {top.dbbox()}")
