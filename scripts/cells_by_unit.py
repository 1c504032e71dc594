#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit, from the instance name prefixes.

Gates that synthesis names itself (_123_) carry no prefix. Each such gate is counted with the unit of
the nearest named cell that it feeds, else of the nearest one that feeds it.
"""
import argparse
import collections
import re

# Levels below the top that name a unit, such as u_core.u_dec or u_core.g_chan[2].u_chan
UNIT_DEPTH = 2


def read_liberty(path, areas, outputs):
    cell = pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found[1], None
                outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if found:
                pin = found[1]
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found[1])
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)


def instances(netlist):
    text = open(netlist).read()
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for cell, name, body in re.findall(pattern, text, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body))
        yield cell, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items() if net.strip()}


def unit_of(name, depth=UNIT_DEPTH):
    if re.match(r"(g_\w+\[\d+\]\.)?u_pad_", name):
        return "pad ring"
    unit = []
    for part in name.split(".")[:-1]:
        unit.append(part)
        if len([p for p in unit if not p.startswith("g_")]) == depth:
            break
    return ".".join(unit) or None


def assign_units(cells, outputs, depth=UNIT_DEPTH):
    """Unit of each cell: its own prefix, else that of the nearest named cell that it feeds, else
    of the nearest one that feeds it."""
    unit = [unit_of(name, depth) for _, name, _ in cells]
    driver, readers = {}, collections.defaultdict(list)
    for index, (cell, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = index
            else:
                readers[net].append(index)

    # Backward through the fan-in, then forward for what only reaches ports
    queue = collections.deque(index for index, found in enumerate(unit) if found)
    while queue:
        index = queue.popleft()
        cell, _, pins = cells[index]
        for pin, net in pins.items():
            source = driver.get(net)
            if pin not in outputs.get(cell, ()) and source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)
    queue = collections.deque(index for index, found in enumerate(unit) if found)
    while queue:
        index = queue.popleft()
        cell, _, pins = cells[index]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                for reader in readers[net]:
                    if unit[reader] is None:
                        unit[reader] = unit[index]
                        queue.append(reader)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas and pin directions")
    parser.add_argument("netlist")
    options = parser.parse_args()

    areas, outputs = {}, {}
    for liberty in options.lib:
        read_liberty(liberty, areas, outputs)

    cells = list(instances(options.netlist))
    unit = assign_units(cells, outputs)

    counts, area, flops = collections.Counter(), collections.Counter(), collections.Counter()
    for (cell, _, _), found in zip(cells, unit):
        found = found or "(top)"
        counts[found] += 1
        area[found] += areas.get(cell, 0.0)
        flops[found] += bool(re.match(r"sg13g2_s?df", cell))

    print(f"{'unit':40} {'cells':>8} {'flops':>8} {'area_um2':>12}")
    for name in sorted(counts):
        print(f"{name:40} {counts[name]:8d} {flops[name]:8d} {area[name]:12.0f}")
    print(f"{'total':40} {sum(counts.values()):8d} {sum(flops.values()):8d} {sum(area.values()):12.0f}")


if __name__ == "__main__":
    main()
