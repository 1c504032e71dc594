#!/usr/bin/env python3
"""Picture of the clk trunk over the macros, as SVG, from the final DEF."""
import argparse
import re
import sys

from utilization import lef_sizes

TRUNK = re.compile(r"clock_(spine|branch|tap)\d*")
ORIENT_SWAPS = {"R90", "R270", "MX90", "MY90", "E", "W", "FE", "FW"}


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        places[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    connections = {}
    for body in re.findall(r"^\s*- (.*?);", nets, re.S | re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        connections[body.split()[0]] = [(cell.replace("\\", ""), pin) for cell, pin in pins]
    return die, places, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        die, places, connections = read_def(options.def_file)
        sizes = lef_sizes(options.lef)
    except (OSError, TypeError, IndexError) as error:
        print(f"trunk_picture: FAIL, {error}")
        return 1
    trunk = {name for name in places if TRUNK.fullmatch(name)}
    if not trunk:
        print(f"trunk_picture: FAIL, no trunk cells in {options.def_file}")
        return 1

    # Trunk wires run from each trunk cell's output to its loads; root gates are the gates among them
    wires, roots = [], set()
    for pins in connections.values():
        driver = [cell for cell, pin in pins if cell in trunk and pin == "X"]
        if not driver:
            continue
        for cell, pin in pins:
            if cell == driver[0] or cell not in places:
                continue
            wires.append((driver[0], cell))
            if places[cell][0].startswith("sg13g2_slgcp"):
                roots.add(cell)

    size = 800.0
    factor = size / die[2]

    def point(name):
        master, x, y, orient = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2) * factor, size - (y + height / 2) * factor

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{size:.0f}" height="{size:.0f}" '
             f'viewBox="0 0 {size:.0f} {size:.0f}">',
             "<!-- written by scripts/trunk_picture.py from the final DEF -->",
             f'<rect width="{size:.0f}" height="{size:.0f}" fill="white" stroke="black"/>']
    for name, (master, x, y, orient) in sorted(places.items()):
        if not master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        if orient in ORIENT_SWAPS:
            width, height = height, width
        lines.append(f'<rect x="{x * factor:.1f}" y="{size - (y + height) * factor:.1f}" width="{width * factor:.1f}" '
                     f'height="{height * factor:.1f}" fill="#c8e6a0" stroke="#6a9a3a"/>')
    for driver, load in wires:
        (x0, y0), (x1, y1) = point(driver), point(load)
        for xa, ya, xb, yb in ((x0, y0, x1, y0), (x1, y0, x1, y1)):
            lines.append(f'<line x1="{xa:.1f}" y1="{ya:.1f}" x2="{xb:.1f}" y2="{yb:.1f}" '
                         f'stroke="#c0303a" stroke-width="1.2"/>')
    for name in sorted(trunk):
        x, y = point(name)
        lines.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="3" fill="#c0303a"/>')
    for name in sorted(roots):
        x, y = point(name)
        lines.append(f'<rect x="{x - 3:.1f}" y="{y - 3:.1f}" width="6" height="6" fill="#2050c0"/>')
    lines.append("</svg>")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"trunk_picture: {len(trunk)} trunk cells, {len(roots)} root gates, {len(wires)} wires drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
