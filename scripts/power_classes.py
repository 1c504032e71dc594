#!/usr/bin/env python3
"""Standard-cell power by class (sequential, combinational, clock network) in several activity
windows, with macro and pad power beside it, from the timing tool's power reports."""
import argparse
import collections
import re
import sys

from cells_by_unit import instances

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MACRO = re.compile(r"RM_IHPSG13_\w+")
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad\w*")
# Input pins that carry a clock through a cell: the data inputs of a clock mux
MUX_DATA = {"A0", "A1"}


def read_liberty(paths):
    """Per cell: output pins, clock pins, and whether it holds state."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found[1], None
                    cells.setdefault(cell, {"outputs": set(), "inputs": set(), "clocks": set(), "state": False,
                                            "gate": False})
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if found:
                    pin = found[1]
                    continue
                entry = cells[cell]
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    entry["state"] = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    entry["gate"] = True
                if pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    entry["outputs"].add(pin)
                if pin and re.match(r'\s*direction\s*:\s*"?input', line):
                    entry["inputs"].add(pin)
                if pin and re.match(r'\s*clock\s*:\s*"?true', line):
                    entry["clocks"].add(pin)
    return cells


def read_report(path):
    """The group table, the per-instance table and the annotated pin count of one power log."""
    groups, rows, annotated = {}, {}, None
    number = r"([-+\d.eE]+)"
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^(\w+)\s+" + r"\s+".join([number] * 4) + r"\s+[\d.]+%", line)
            if found and found[1] in GROUPS:
                groups[found[1]] = 1e3 * float(found[5])
                continue
            found = re.match(r"^\s*" + r"\s+".join([number] * 4) + r"\s+(\S+)\s*$", line)
            if found:
                rows[found[5].replace("\\", "")] = 1e3 * float(found[4])
                continue
            found = re.match(r"Annotated (\d+) pin activities", line)
            if found:
                annotated = int(found[1])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path} has no power rows {', '.join(missing)}")
    if not rows:
        raise ValueError(f"{path} has no power of single instances")
    if annotated is None:
        raise ValueError(f"{path} does not say how many pins the activity reached")
    return groups, rows, annotated


def clock_network(cells, liberty):
    """Cells whose every output reaches only clock pins, directly or through other such cells: the
    clock gates, tree buffers and clock muxes. Enable logic stays out, because a gate's enable pin
    carries no clock."""
    loads = collections.defaultdict(list)
    for master, name, pins in cells:
        entry = liberty.get(master)
        if not entry:
            continue
        for pin, net in pins.items():
            if pin not in entry["outputs"]:
                loads[net].append((name, master, pin))
    carriers = {}
    for master, name, pins in cells:
        entry = liberty.get(master)
        if entry:
            single = len(entry["inputs"]) == 1
            carriers[name] = {pin for pin in pins if pin in entry["clocks"] or (single and pin in entry["inputs"])
                              or (pin in MUX_DATA and not entry["state"])}
    sinks = {(name, pin) for master, name, pins in cells for pin in pins
             if pin in liberty.get(master, {}).get("clocks", ())}

    network = set()
    changed = True
    while changed:
        changed = False
        for master, name, pins in cells:
            entry = liberty.get(master)
            if name in network or not entry or (entry["state"] and not entry["gate"]):
                continue
            nets = [net for pin, net in pins.items() if pin in entry["outputs"]]
            reached = [load for net in nets for load in loads[net]]
            if reached and all((load, pin) in sinks or (load in network and pin in carriers[load])
                               for load, _, pin in reached):
                network.add(name)
                changed = True
    return network


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a window's name and the power log with its group and instance tables")
    parser.add_argument("--netlist", required=True, help="the netlist that the power ran on")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--min-pins", type=int, default=1000, help="fewest pins that the activity must reach")
    parser.add_argument("--tolerance-pct", type=float, default=0.5,
                        help="largest gap between the classes' sum and the report's total")
    parser.add_argument("--window", action="append", default=[], help="a line that names a window, for the record")
    parser.add_argument("--out", help="file that receives the table")
    options = parser.parse_args()

    try:
        liberty = read_liberty(options.lib)
        cells = list(instances(options.netlist))
        if not cells:
            raise ValueError(f"no cells in {options.netlist}")
        runs = []
        for run in options.run:
            name, _, path = run.partition("=")
            if not path:
                raise ValueError(f"--run {run} is not NAME=LOG")
            runs.append((name, *read_report(path)))
    except (OSError, ValueError) as error:
        print(f"power_classes: FAIL, {error}")
        return 1

    master_of = {name: master for master, name, _ in cells}
    unknown = sorted({master for master in master_of.values() if master not in liberty and not PAD.fullmatch(master)})
    if unknown:
        print(f"power_classes: FAIL, no Liberty for {', '.join(unknown[:5])}")
        return 1
    network = clock_network(cells, liberty)

    def class_of(name, master):
        if MACRO.fullmatch(master):
            return "macros"
        if PAD.fullmatch(master):
            return "pads"
        if name in network:
            return "clock gates" if liberty[master]["gate"] else "clock buffers and muxes"
        if liberty.get(master, {}).get("state"):
            return "sequential"
        return "combinational"

    # Instances of the layout alone (fill, decap, antenna diodes) are counted apart: they hold no
    # logic and draw leakage only.
    failures, sums, counts = [], {}, collections.Counter()
    for name, groups, rows, annotated in runs:
        if annotated < options.min_pins:
            failures.append(f"{name}: the activity reached only {annotated} pins")
        missing = [cell for cell in master_of if cell not in rows]
        if missing:
            failures.append(f"{name}: {len(missing)} netlist instances have no power row, such as {missing[0]}")
        total = collections.Counter()
        for instance, milliwatts in rows.items():
            master = master_of.get(instance)
            found = class_of(instance, master) if master else (
                "pads" if instance.startswith(("IO_FILL", "IO_CORNER", "IO_BOND")) else "layout only")
            total[found] += milliwatts
            if name == runs[0][0]:
                counts[found] += 1
        summed = sum(total.values())
        if abs(summed - groups["Total"]) > options.tolerance_pct / 100 * groups["Total"]:
            failures.append(f"{name}: instances sum to {summed:.4f} mW, the report's total is {groups['Total']:.4f} mW")
        sums[name] = (total, groups, annotated)

    cell_classes = ("sequential", "combinational", "clock gates", "clock buffers and muxes", "layout only")
    names = [name for name, *_ in runs]
    width = max(12, *(len(name) + 3 for name in names))
    header = f"{'class':<28} {'cells':>7}" + "".join(f"{name + ' mW':>{width}}" for name in names)
    lines = options.window + [header]

    def row(label, count, values):
        return f"{label:<28} {count:>7}" + "".join(f"{value:>{width}.4f}" for value in values)

    for label in cell_classes[:2]:
        lines.append(row(label, counts[label], [sums[n][0][label] for n in names]))
    lines.append(row("clock network", counts["clock gates"] + counts["clock buffers and muxes"],
                     [sums[n][0]["clock gates"] + sums[n][0]["clock buffers and muxes"] for n in names]))
    for label in cell_classes[2:4]:
        lines.append(row("  " + label, counts[label], [sums[n][0][label] for n in names]))
    lines.append(row("fill, decap and diodes", counts["layout only"], [sums[n][0]["layout only"] for n in names]))
    lines.append(row("standard cells", sum(counts[c] for c in cell_classes),
                     [sum(sums[n][0][c] for c in cell_classes) for n in names]))
    lines.append(row("macros", counts["macros"], [sums[n][0]["macros"] for n in names]))
    lines.append(row("pads", counts["pads"], [sums[n][0]["pads"] for n in names]))
    lines.append(row("total", sum(counts.values()), [sum(sums[n][0].values()) for n in names]))
    lines.append("timing tool's groups, mW: " + "; ".join(
        f"{n} " + ", ".join(f"{group} {sums[n][1][group]:.4f}" for group in GROUPS) for n in names))
    lines.append("annotated pins: " + ", ".join(f"{n} {sums[n][2]}" for n in names))
    lines.extend(f"power_classes: FAIL, {failure}" for failure in failures)
    lines.append(f"power_classes: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
