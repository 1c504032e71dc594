#!/usr/bin/env python3
"""Core utilization of a placed or final DEF: standard cells, taps and macros over the core area."""
import argparse
import re
import sys

# Metal-only and filler masters take no part in the utilization
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_Filler\w*|sg13g2_IOPad\w*|sg13g2_Corner|bondpad\w*|sealring\w*")
MACRO = re.compile(r"RM_IHPSG13_\w+")


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path, errors="replace") as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found[1]
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes.setdefault(macro, (float(found[1]), float(found[2])))
    return sizes


def measure(def_file, sizes):
    """Core, cell and macro areas of a DEF, or a reason why it can't be read."""
    try:
        text = open(def_file).read()
    except OSError as error:
        return f"cannot read the layout ({error})"
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and components and rows):
        return f"{def_file} has no units, components or rows"
    scale = float(units[1])

    # Core area from the standard-cell rows
    row_height = sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]
    x0 = min(int(r[1]) for r in rows) / scale
    y0 = min(int(r[2]) for r in rows) / scale
    x1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / scale
    y1 = max(int(r[2]) for r in rows) / scale + row_height

    # Placed masters
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components[1], re.M)
    unknown = sorted({master for master in masters if master not in sizes and not LEFT_OUT.fullmatch(master)})
    if unknown:
        return f"no LEF size for {len(unknown)} masters ({', '.join(unknown[:4])})"
    kept = [master for master in masters if not LEFT_OUT.fullmatch(master)]
    return {
        "width": x1 - x0,
        "height": y1 - y0,
        "core": (x1 - x0) * (y1 - y0),
        "cells": sum(sizes[m][0] * sizes[m][1] for m in kept if not MACRO.fullmatch(m)),
        "cell_count": sum(1 for m in kept if not MACRO.fullmatch(m)),
        "macros": sum(sizes[m][0] * sizes[m][1] for m in kept if MACRO.fullmatch(m)),
        "macro_count": sum(1 for m in kept if MACRO.fullmatch(m)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=52.0, help="specification's utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target in points")
    parser.add_argument("--out", help="file that receives the figure")
    parser.add_argument("--start", help="for an ECO: the layout at freeze, which the window judges, and whose core "
                        "the changed layout must keep; the changed layout's figure is given beside it")
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    layout = measure(options.def_file, sizes)
    if isinstance(layout, str):
        print(f"utilization: FAIL, {layout}")
        return 1
    core_area = layout["core"]
    cell_area = layout["cells"]
    macro_area = layout["macros"]
    utilization = 100.0 * (cell_area + macro_area) / core_area

    lines = [
        f"layout {options.def_file}",
        f"core {layout['width']:.1f} x {layout['height']:.1f} um, {core_area / 1e6:.4f} mm2",
        f"standard cells {layout['cell_count']}, {cell_area / 1e6:.4f} mm2",
        f"macros {layout['macro_count']}, {macro_area / 1e6:.4f} mm2",
    ]

    # The target sizes the core, so a chip that is too loose misses it as much as one too dense.
    # After an ECO the window judges the layout at freeze, and the changed layout must keep its core.
    if options.start:
        start = measure(options.start, sizes)
        if isinstance(start, str):
            print(f"utilization: FAIL, {start}")
            return 1
        start_utilization = 100.0 * (start["cells"] + start["macros"]) / start["core"]
        same_core = abs(start["core"] - core_area) < 1e-3
        meets = abs(start_utilization - options.target) <= options.tolerance
        verdict = "PASS" if same_core and meets else "FAIL"
        lines += [
            f"utilization {utilization:.2f}%, beside {start_utilization:.2f}% at freeze ({options.start})",
            f"freeze layout against the specification's {options.target:g}% +/- {options.tolerance:g}: "
            f"{'inside' if meets else 'outside'}; core {'kept' if same_core else 'changed'}",
        ]
    else:
        verdict = "PASS" if abs(utilization - options.target) <= options.tolerance else "FAIL"
        lines.append(f"utilization {utilization:.2f}% against the specification's {options.target:g}% +/- {options.tolerance:g}")
    lines.append(f"utilization: {verdict}")
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
