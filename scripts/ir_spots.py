#!/usr/bin/env python3
"""The worst spots of static drop on each supply net, with the cells that draw the current there
and the grid that feeds them."""
import argparse
import collections
import csv
import re
import sys

import numpy as np

from cells_by_unit import assign_units, instances, read_liberty
from ir_maps import read_voltages
from utilization import lef_sizes

# Masters of the clock network besides the buffers that the tree builder names clkbuf_*
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp|mux2)_\d+")
TRUNK = re.compile(r"clock_(spine|branch|tap)\d*")
PAD_RING = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad\w*")


def read_drops(path, supply, ground):
    names, points = [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, skipinitialspace=True)
        header = [field.strip().lower() for field in next(reader)]
        if "instance" not in header:
            raise ValueError(f"{path} has no Instance column")
        column = header.index("instance")
        for row in reader:
            names.append(row[column].replace("\\", ""))
    points = read_voltages(path)
    if len(names) != len(points):
        raise ValueError(f"{path}: {len(names)} names for {len(points)} voltages")
    drops = 1e3 * (points[:, 2] if ground else supply - points[:, 2])
    return names, points[:, 0], points[:, 1], drops


def read_stack_currents(path):
    """Current through each via stack into TopMetal1, from the analysis's segment currents."""
    stacks = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, skipinitialspace=True)
        header = [field.strip().lower() for field in next(reader)]
        wanted = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "current"]
        if any(name not in header for name in wanted):
            raise ValueError(f"{path} lacks the columns {', '.join(wanted)}")
        index = [header.index(name) for name in wanted]
        for row in reader:
            lower, x, y, upper, current = (row[i] for i in index)
            if lower == "Metal5" and upper == "TopMetal1":
                stacks.append((float(x), float(y), abs(float(current))))
    if not stacks:
        raise ValueError(f"{path} holds no Metal5 to TopMetal1 vias")
    return np.array(stacks)


def read_power(path):
    power, masters = {}, {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path} is not a table of instance power")
        total = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total])
            masters[fields[0]] = fields[1]
    if not power:
        raise ValueError(f"{path} holds no instances")
    return power, masters


def read_layout(path, nets, sizes):
    """Supply straps by net and layer, and the macros' outlines, all in um."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and special and components):
        raise ValueError(f"{path} has no units, special nets or components")
    scale = float(units[1])

    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special[1], re.M | re.S):
        if net not in nets:
            continue
        found = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|RING)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\(\s*(\S+)\s+(\S+)\s*\)", body):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found.append((layer, int(width) / scale, int(x0) / scale, int(y0) / scale, int(x1) / scale,
                          int(y1) / scale))
        straps[net] = found
    missing = [net for net in nets if not straps.get(net)]
    if missing:
        raise ValueError(f"{path} has no straps on {', '.join(missing)}")

    macros = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\w+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        components[1], re.M):
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        left, bottom = int(x) / scale, int(y) / scale
        macros.append((name.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    return straps, macros


def clock_domains(cells):
    """The clock gate behind each clock net, so that a tree buffer (clkbuf_..._NET) can be named by
    the domain that it serves. A gate's net reaches its tree through the delay chain behind it, if
    it has one."""
    chain = {}
    for cell, name, pins in cells:
        if re.fullmatch(r"clock_delay\d*", name) and "A" in pins and "X" in pins:
            chain[pins["A"].lstrip("\\")] = pins["X"].lstrip("\\")
    gates = {}
    for cell, name, pins in cells:
        if re.match(r"sg13g2_s?lgcp_\d+", cell) and "GCLK" in pins:
            net = pins["GCLK"].lstrip("\\")
            gates[net] = re.sub(r"\.u_cell$", "", name)
            while net in chain:
                net = chain[net]
                gates[net] = re.sub(r"\.u_cell$", "", name)
    return gates


def trunk_and_root_gates(cells, clock="clk"):
    """Buffers between the clock pad and the first gates (the trunk, with the leaves of ungated
    flops), and those gates, found by tracing the netlist from the pad."""
    loads = collections.defaultdict(list)
    start = None
    for cell, name, pins in cells:
        for pin, net in pins.items():
            loads[net.lstrip("\\")].append((cell, name, pin, pins))
        if pins.get("pad") == clock and "p2c" in pins:
            start = pins["p2c"].lstrip("\\")
    trunk, roots = set(), set()
    pending = [start] if start else []
    while pending:
        for cell, name, pin, pins in loads[pending.pop()]:
            if re.match(r"sg13g2_s?lgcp_\d+", cell) and pin == "CLK":
                roots.add(name)
            elif re.match(r"sg13g2_(buf|inv)_\d+", cell) and pin == "A" and name not in trunk:
                trunk.add(name)
                pending.append(pins.get("X", pins.get("Y", "")).lstrip("\\"))
    return trunk, roots


def domain_of(name, gates):
    if TRUNK.fullmatch(name):
        return "clock trunk"
    if re.fullmatch(r"clock_(delay|split)\d*", name):
        return "clock chains and repair"
    found = re.match(r"clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(.+)$", name)
    if not found:
        return None
    return gates.get(found[1]) or f"ungated clock {found[1]}"


def distance_to_box(x, y, box):
    left, bottom, right, top = box
    dx = max(left - x, 0.0, x - right)
    dy = max(bottom - y, 0.0, y - top)
    return float(np.hypot(dx, dy))


def describe_place(x, y, macros):
    """Where a point lies among the macros: inside a halo, beside one, or in the street between rows."""
    near = sorted((distance_to_box(x, y, macro[2:]), macro) for macro in macros)
    (gap, first), rest = near[0], near[1:]
    label = lambda macro: re.sub(r"^u_core\.|\.u_macro$|\.u_sram", "", macro[0])
    above = [m for m in macros if m[2] <= x <= m[4] and m[3] >= y]
    below = [m for m in macros if m[2] <= x <= m[4] and m[5] <= y]
    text = f"{gap:.0f} um from {label(first)}"
    if above and below:
        top = min(above, key=lambda m: m[3])
        bottom = max(below, key=lambda m: m[5])
        text += (f"; between {label(bottom)} below ({y - bottom[5]:.0f} um) and {label(top)} above "
                 f"({top[3] - y:.0f} um)")
    return text


def nearest_strap(straps, layer, along, position, low, high):
    """The strap of a layer nearest to a position across it, among those that reach low..high."""
    best = None
    for name, width, x0, y0, x1, y1 in straps:
        if name != layer:
            continue
        vertical = x0 == x1
        if (along == "x") != vertical:
            continue
        centre = x0 if vertical else y0
        start, end = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
        if end < low or start > high:
            continue
        gap = abs(centre - position)
        if best is None or gap < best[0]:
            best = (gap, centre, width)
    return best


def choose_spots(xs, ys, drops, count, separation):
    order = np.argsort(-drops)
    chosen = []
    for index in order:
        if all(np.hypot(xs[index] - xs[other], ys[index] - ys[other]) >= separation for other in chosen):
            chosen.append(index)
            if len(chosen) == count:
                break
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power", required=True, help="power of each instance (instance, cell, ..., total_w)")
    parser.add_argument("--def", dest="def_file", required=True, help="the analysed layout")
    parser.add_argument("--netlist", required=True, help="its netlist, for the unit of each cell")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files for the cells' output pins")
    parser.add_argument("--lef", action="append", required=True, help="LEF files for the macros' sizes")
    parser.add_argument("--spots", type=int, default=5)
    parser.add_argument("--separation-um", type=float, default=120.0, help="least distance between two spots")
    parser.add_argument("--window-um", type=float, default=60.0, help="side of the square around a spot")
    parser.add_argument("--unit-depth", type=int, default=4, help="levels of the instance path that name a unit")
    parser.add_argument("--out", help="file that receives the listing")
    options = parser.parse_args()

    lines = []

    def emit(text=""):
        lines.append(text)
        print(text)

    try:
        power, masters = read_power(options.power)
        straps, macros = read_layout(options.def_file, options.nets, lef_sizes(options.lef))
        outputs = {}
        for liberty in options.lib:
            read_liberty(liberty, {}, outputs)
        cells = list(instances(options.netlist))
        if not cells or not outputs:
            raise ValueError("no cells in the netlist or no output pins in the Liberty files")
    except (OSError, ValueError) as error:
        print(f"ir_spots: FAIL, {error}")
        return 1
    names = [name for _, name, _ in cells]
    units = dict(zip(names, assign_units(cells, outputs, options.unit_depth)))
    gates = clock_domains(cells)
    trunk, roots = trunk_and_root_gates(cells)

    # Instances that the analysis gave power but the netlist does not hold mean mismatched inputs
    powered = [name for name, watts in power.items() if watts > 0 and not name.startswith(("IO_", "FILLER"))]
    unknown = [name for name in powered if name not in units]
    if len(unknown) > 0.01 * len(powered):
        print(f"ir_spots: FAIL, {len(unknown)} of {len(powered)} powered instances are not in {options.netlist}")
        return 1

    core_power = sum(watts for name, watts in power.items() if not PAD_RING.fullmatch(masters[name]))
    failed = False
    for net in options.nets:
        ground = net.upper().startswith(("VSS", "GND"))
        try:
            node_names, xs, ys, drops = read_drops(f"{options.ir_dir}/{net}.voltage.csv", options.supply, ground)
            stacks = read_stack_currents(f"{options.ir_dir}/{net}.current.csv")
        except (OSError, ValueError, IndexError) as error:
            emit(f"{net}: FAIL, {error}")
            failed = True
            continue
        # Core extent from the cells alone, since the pad ring's cells are nodes too
        core = np.array([not PAD_RING.fullmatch(masters.get(name, "")) and not name.startswith("IO_")
                         for name in node_names])
        x0, y0, x1, y1 = xs[core].min(), ys[core].min(), xs[core].max(), ys[core].max()
        core_density = 1e3 * core_power / ((x1 - x0) * (y1 - y0))
        mean_stack = 1e3 * stacks[:, 2].mean()
        half = options.window_um / 2.0
        emit(f"{net}: worst {drops.max():.2f} mV, mean {drops.mean():.2f} mV over {len(drops)} cell pins; "
             f"core mean {1e6 * core_density:.1f} mW/mm2 of cell and macro power; "
             f"{len(stacks)} via stacks into TopMetal1, {mean_stack:.3f} mA mean")

        for rank, index in enumerate(choose_spots(xs, ys, drops, options.spots, options.separation_um), 1):
            x, y, drop = xs[index], ys[index], drops[index]
            inside = (np.abs(xs - x) <= half) & (np.abs(ys - y) <= half)
            emit(f"{net} spot {rank}: {drop:.2f} mV ({100 * drop / 1e3 / options.supply:.3f}% of "
                 f"{options.supply:g} V) at ({x:.1f}, {y:.1f}) um, worst pin {node_names[index]}")
            emit(f"  place: {describe_place(x, y, macros)}")

            # Cells in the window, by unit and by class
            window = sorted({node_names[i] for i in np.flatnonzero(inside)})
            by_unit, by_domain = collections.Counter(), collections.Counter()
            clock_mw = total_mw = 0.0
            clock_cells = 0
            strongest = []
            for name in window:
                milliwatts = 1e3 * power.get(name, 0.0)
                total_mw += milliwatts
                domain = domain_of(name, gates)
                if domain or CLOCK_GATE.fullmatch(masters.get(name, "")):
                    clock_mw += milliwatts
                    clock_cells += 1
                    by_domain[domain or re.sub(r"\.u_cell$", "", name)] += milliwatts
                by_unit[units.get(name) or "(top)"] += milliwatts
                strongest.append((milliwatts, name, masters.get(name, "?")))
            area = options.window_um ** 2
            density = total_mw / area * 1e6
            emit(f"  cells: {len(window)} in {options.window_um:g} x {options.window_um:g} um draw {total_mw:.3f} mW, "
                 f"{density:.0f} mW/mm2, {density / (1e6 * core_density):.1f} times the core mean")
            emit("  units: " + ", ".join(f"{unit} {mw:.3f} mW" for unit, mw in by_unit.most_common(4)))
            emit(f"  clock network: {clock_cells} cells, {clock_mw:.3f} mW"
                 + (" (" + ", ".join(f"{domain} {mw:.3f} mW" for domain, mw in by_domain.most_common(3)) + ")"
                    if by_domain else ""))
            marked = sorted(name for name in window if name in trunk or name in roots)
            emit(f"  trunk and root gates: {len(marked)} cells"
                 + (" (" + ", ".join(marked[:6]) + ")" if marked else ""))
            emit("  largest: " + ", ".join(f"{name} ({master}) {mw:.4f} mW"
                                           for mw, name, master in sorted(strongest, reverse=True)[:3]))

            # Grid that feeds the window
            rails = straps[net]
            tm1 = nearest_strap(rails, "TopMetal1", "x", x, y - half, y + half)
            tm2 = nearest_strap(rails, "TopMetal2", "y", y, x - half, x + half)
            metal5 = [s for s in rails if s[0] == "Metal5" and s[1] > 1.0 and abs(s[3] - y) <= half
                      and min(s[2], s[4]) <= x + half and max(s[2], s[4]) >= x - half]
            near = (np.abs(stacks[:, 0] - x) <= half) & (np.abs(stacks[:, 1] - y) <= half)
            stack_ma = 1e3 * stacks[near, 2]
            grid = []
            grid.append(f"TopMetal1 strap at x {tm1[1]:.1f} ({tm1[2]:g} um wide, {tm1[0]:.1f} um away)" if tm1
                        else "no TopMetal1 strap in the window")
            grid.append(f"TopMetal2 strap at y {tm2[1]:.1f} ({tm2[2]:g} um wide, {tm2[0]:.1f} um away)" if tm2
                        else "no TopMetal2 strap in the window")
            grid.append(f"{len(metal5)} Metal5 straps" if metal5 else "no Metal5 strap")
            emit("  grid: " + ", ".join(grid))
            if near.any():
                emit(f"  via stacks into TopMetal1 in the window: {near.sum()}, {stack_ma.sum():.3f} mA, "
                     f"most {stack_ma.max():.3f} mA ({stack_ma.max() / mean_stack:.1f} times the mean)")
            else:
                emit("  via stacks into TopMetal1 in the window: none")

            # Drop split into the part already on the strap and the part along the Metal1 rails
            if tm1:
                under = inside & (np.abs(xs - tm1[1]) <= 3.0) & (np.abs(ys - y) <= 8.0)
                if under.any():
                    strap_drop = float(np.median(drops[under]))
                    emit(f"  split: {strap_drop:.2f} mV at the TopMetal1 strap, {drop - strap_drop:.2f} mV along "
                         f"{abs(x - tm1[1]):.1f} um of Metal1 rail")
        emit()

    emit(f"ir_spots: {'FAIL' if failed else 'PASS'}")
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
