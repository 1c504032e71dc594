#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of crowberry_rx."""
import argparse
import itertools
import re
import sys

UTILIZATION_TARGET = 52.0
HALO_UM = 4.0
SIDE_GAP_UM = 30.0
PIN_CHANNEL_UM = 80.0
TM2_WIDE_UM = 5.0
TM2_SPACING_UM = 5.0
TM2_RUN_UM = 50.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

PAD_SIDES = {
    "west": ["adc_data", "adc_frame", "adc_clk"],
    "east": ["clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq"],
    "north": ["scan_in", "scan_en", "test_mode"],
    "south": ["scan_out"],
}
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": {"west": 1, "east": 1, "north": 2, "south": 2},
    "sg13g2_IOPadVss": {"west": 1, "east": 1, "north": 2, "south": 2},
}
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbpq?_\d")
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        self.count += not passed


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found[1]
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes.setdefault(macro, (float(found[1]), float(found[2])))
    return sizes


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = [(int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale)
                      for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    design["components"] = [
        (name, master, int(x) / scale, int(y) / scale, orientation)
        for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.M | re.S)]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["nets"] = nets[1] if nets else ""
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special"] = special[1] if special else ""
    return design


def box(component, sizes):
    name, master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin and
            first[1] < second[3] + margin and second[1] < first[3] + margin)


def tm2_rectangles(special, scale):
    rectangles = []
    for net in re.split(r"^\s*-\s+", special, flags=re.M)[1:]:
        for width, points in re.findall(r"TopMetal2\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", net):
            half = int(width) / scale / 2
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous:
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    rectangles.append((x0 - half, y0 - half, x1 + half, y1 + half, 2 * half))
                previous = (x, y)
    return rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that name the routing layers")
    options = parser.parse_args()

    failures = Failures()
    design = read_def(options.def_file)
    sizes = lef_sizes(options.lef)
    components = design["components"]
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    failures.check(not unknown, f"every placed master has a LEF size {unknown[:3]}")
    components = [one for one in components if one[1] in sizes]

    # Core and utilization
    rows = design["rows"]
    failures.check(bool(rows), f"{len(rows)} core rows")
    if not rows:
        return 1
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    macros = [one for one in components if one[1].startswith("RM_IHPSG13")]
    cells = [one for one in components if not one[1].startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
             and not re.match(r"sg13g2_(fill|decap)_", one[1])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[one[1]][0] * sizes[one[1]][1] for one in cells + macros)
    utilization = 100.0 * used / core_area
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {len(cells)} cells, {len(macros)} macros, utilization {utilization:.1f}%")
    failures.check(utilization <= UTILIZATION_TARGET, f"utilization {utilization:.1f}% at most {UTILIZATION_TARGET:g}%")

    # Macros: inside the core, keep-outs, spacing and orientation
    failures.check(len(macros) == 11, f"{len(macros)} SRAM macros, 11 expected")
    boxes = {one[0]: box(one, sizes) for one in macros}
    for one in macros:
        inside = core[0] - 0.01 <= boxes[one[0]][0] and boxes[one[0]][2] <= core[2] + 0.01 and \
            core[1] - 0.01 <= boxes[one[0]][1] and boxes[one[0]][3] <= core[3] + 0.01
        failures.check(inside, f"{one[0]} inside the core")
    intruders = [cell[0] for cell in cells for one in macros if overlap(box(cell, sizes), boxes[one[0]], HALO_UM - 0.01)]
    failures.check(not intruders, f"no cell within {HALO_UM:g} um of a macro {intruders[:3]}")

    by_name = {one[0]: one for one in macros}
    for first, second in itertools.combinations(macros, 2):
        a, b = boxes[first[0]], boxes[second[0]]
        if a[1] < b[3] and b[1] < a[3]:
            gap = max(b[0] - a[2], a[0] - b[2])
            failures.check(gap >= SIDE_GAP_UM - 0.01, f"{first[0]} and {second[0]} side by side {gap:.1f} um apart")
        elif a[0] < b[2] and b[0] < a[2]:
            lower, upper = (first, second) if a[1] < b[1] else (second, first)
            gap = boxes[upper[0]][1] - boxes[lower[0]][3]
            facing = lower[4] == "FS" or upper[4] == "N"
            least = PIN_CHANNEL_UM if facing else SIDE_GAP_UM
            failures.check(gap >= least - 0.01, f"{lower[0]} below {upper[0]} {gap:.1f} um apart ({'pins facing' if facing else 'no pins'})")

    middle = (core[1] + core[3]) / 2
    for one in macros:
        name, master, x, y, orientation = one
        centre = (boxes[name][1] + boxes[name][3]) / 2
        upper_half = centre > middle
        wanted = "N" if upper_half or "512x32" in master else "FS"
        failures.check(orientation == wanted, f"{name} orientation {orientation}, {wanted} expected (pins towards the middle of the core)")
        # Room in front of the pins for the read registers and routing
        if orientation == "N":
            front = (boxes[name][0], boxes[name][1] - PIN_CHANNEL_UM, boxes[name][2], boxes[name][1])
        else:
            front = (boxes[name][0], boxes[name][3], boxes[name][2], boxes[name][3] + PIN_CHANNEL_UM)
        blocked = [other for other in macros if other[0] != name and overlap(front, boxes[other[0]], -0.01)]
        failures.check(not blocked and core[1] <= front[1] and front[3] <= core[3],
                       f"{name} has {PIN_CHANNEL_UM:g} um of core in front of its pins")

    # Pads
    die = design["die"]
    pads = {one[0]: one for one in components if one[1].startswith("sg13g2_IOPad")}

    def side_of(component):
        x0, y0, x1, y1 = box(component, sizes)
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(distances, key=distances.get)

    for side, ports in PAD_SIDES.items():
        for port in ports:
            nets = re.findall(r"^\s*-\s+(" + re.escape(port) + r"(?:\[\d+\])?)\s+(.*?);", design["nets"] + design["special"], re.M | re.S)
            failures.check(bool(nets), f"port {port} found in the nets")
            for net, body in nets:
                pins = [name for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if pin == "pad" and name in pads]
                sides = {side_of(pads[name]) for name in pins}
                failures.check(sides == {side}, f"pad of {net} on the {side} side ({', '.join(sorted(sides)) or 'no pad'})")
    for master, wanted in SUPPLY_PADS.items():
        found = {side: 0 for side in wanted}
        for one in pads.values():
            if one[1] == master:
                found[side_of(one)] += 1
        failures.check(found == wanted, f"{master} pads by side {found}")

    # Scan flops
    plain = [one[0] for one in components if PLAIN_FLOPS.fullmatch(one[1])]
    scan = [one[0] for one in components if SCAN_FLOPS.fullmatch(one[1])]
    failures.check(bool(scan) and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    # Layers
    settings = open(options.settings).read()
    signal = re.search(r"set signal_layers (\S+)-(\S+)", settings)
    failures.check(bool(signal) and LAYERS.index(signal[2]) <= LAYERS.index("Metal5"),
                   f"signal routing layers {signal[1] if signal else '?'} to {signal[2] if signal else '?'}, Metal5 at most")
    routed = {layer for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", design["nets"])}
    high = sorted(layer for layer in routed if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    failures.check(not high, f"no signal wire above Metal5 {high}")
    supply = {layer for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", design["special"]) if layer in LAYERS}
    top = max(supply, key=LAYERS.index) if supply else None
    failures.check(top == "TopMetal2", f"supply grid reaches TopMetal2 (top layer {top})")

    # TopMetal2 spacing beside wide lines
    rectangles = tm2_rectangles(design["special"], design["units"])
    close = []
    for a, b in itertools.combinations(rectangles, 2):
        if max(a[4], b[4]) <= TM2_WIDE_UM:
            continue
        run_x = min(a[2], b[2]) - max(a[0], b[0])
        run_y = min(a[3], b[3]) - max(a[1], b[1])
        if run_x > TM2_RUN_UM and -TM2_SPACING_UM < run_y < 0:
            close.append((a, b))
        if run_y > TM2_RUN_UM and -TM2_SPACING_UM < run_x < 0:
            close.append((a, b))
    failures.check(bool(rectangles) and not close,
                   f"{len(rectangles)} TopMetal2 supply shapes, {len(close)} pairs closer than {TM2_SPACING_UM:g} um beside a wide line")

    print(f"{failures.count} failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
