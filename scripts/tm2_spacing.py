#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's rule TM2.bR) on the final GDS or a DEF's supply wires."""
import argparse
import re
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TM2_GDS = (134, 0)


def gds_region(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path} has {len(top)} top cells")
    index = layout.find_layer(*TM2_GDS)
    if index is None:
        raise ValueError(f"{path} has no TopMetal2 layer {TM2_GDS[0]}/{TM2_GDS[1]}")
    # The region is merged here because an unmerged one still reads from the layout, which
    # goes away when this function returns.
    return db.Region(top[0].begin_shapes_rec(index)).merged(), layout.dbu


def def_region(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise ValueError(f"{path} has no special nets")
    region = db.Region()

    # Paths: a width, then points where '*' repeats the previous coordinate
    pattern = r"TopMetal2\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)"
    for width, points in re.findall(pattern, special[1]):
        previous = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous:
                path = db.Path([db.Point(*previous), db.Point(*point)], int(width), int(width) // 2, int(width) // 2)
                region.insert(path)
            previous = point

    # Rectangles and polygons
    for x0, y0, x1, y1 in re.findall(r"\+\s+RECT\s+TopMetal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", special[1]):
        region.insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    for points in re.findall(r"\+\s+POLYGON\s+TopMetal2((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", special[1]):
        region.insert(db.Polygon([db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", points)]))
    return region, 1.0 / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--out", help="file that receives the figure")
    parser.add_argument("--markers", help="text file that receives each violation")
    options = parser.parse_args()

    try:
        region, dbu = gds_region(options.gds) if options.gds else def_region(options.def_file)
    except (OSError, RuntimeError, ValueError, TypeError) as error:
        print(f"tm2_spacing: FAIL, cannot read the layout ({error})")
        return 1
    region.merge()
    if region.is_empty():
        print(f"tm2_spacing: FAIL, no TopMetal2 shapes in {options.gds or options.def_file}")
        return 1

    # Wide parts: an opening by half the width, one database unit more, keeps only lines wider than 5 um
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = region.sized(-half).sized(half)

    # Pairs closer than 5 um whose facing edges overlap by more than 50 um when projected. Shielding
    # is off because the wide parts lie on top of the lines they came from, and their own edges
    # would otherwise hide every neighbour. Each pair is then found from both sides, once each.
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    found = region.separation_check(wide, space, False, db.Region.Euclidian, None, run, None, False)
    pairs = {}
    for pair in found.each():
        pairs.setdefault(pair.bbox().to_s(), pair)
    pairs = list(pairs.values())

    worst = min((pair.distance() * dbu for pair in pairs), default=None)
    verdict = "PASS" if not pairs and not wide.is_empty() else "FAIL"
    lines = [
        f"layout {options.gds or options.def_file}",
        f"TopMetal2 polygons {region.count()}, wide parts {wide.count()}",
        f"violations {len(pairs)}" + (f", closest {worst:.3f} um" if worst is not None else ""),
        f"tm2_spacing: {verdict}",
    ]
    if wide.is_empty():
        lines.insert(-1, "no TopMetal2 line is wider than 5 um, so the check saw nothing to judge")
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if options.markers:
        with open(options.markers, "w") as stream:
            for pair in pairs:
                box = pair.bbox()
                stream.write(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                             f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
