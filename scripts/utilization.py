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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=52.0, help="specification's utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target in points")
    parser.add_argument("--out", help="file that receives the figure")
    options = parser.parse_args()

    try:
        text = open(options.def_file).read()
    except OSError as error:
        print(f"utilization: FAIL, cannot read the layout ({error})")
        return 1
    sizes = lef_sizes(options.lef)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and components and rows):
        print(f"utilization: FAIL, {options.def_file} has no units, components or rows")
        return 1
    scale = float(units[1])

    # Core area from the standard-cell rows
    row_height = sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]
    x0 = min(int(r[1]) for r in rows) / scale
    y0 = min(int(r[2]) for r in rows) / scale
    x1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / scale
    y1 = max(int(r[2]) for r in rows) / scale + row_height
    core_area = (x1 - x0) * (y1 - y0)

    # Placed masters
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components[1], re.M)
    unknown = sorted({master for master in masters if master not in sizes and not LEFT_OUT.fullmatch(master)})
    if unknown:
        print(f"utilization: FAIL, no LEF size for {len(unknown)} masters ({', '.join(unknown[:4])})")
        return 1
    kept = [master for master in masters if not LEFT_OUT.fullmatch(master)]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in kept if MACRO.fullmatch(m))
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in kept if not MACRO.fullmatch(m))
    cell_count = sum(1 for m in kept if not MACRO.fullmatch(m))
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # The target sizes the core, so a chip that is too loose misses it as much as one too dense
    verdict = "PASS" if abs(utilization - options.target) <= options.tolerance else "FAIL"
    lines = [
        f"layout {options.def_file}",
        f"core {x1 - x0:.1f} x {y1 - y0:.1f} um, {core_area / 1e6:.4f} mm2",
        f"standard cells {cell_count}, {cell_area / 1e6:.4f} mm2",
        f"macros {sum(1 for m in kept if MACRO.fullmatch(m))}, {macro_area / 1e6:.4f} mm2",
        f"utilization {utilization:.2f}% against the specification's {options.target:g}% +/- {options.tolerance:g}",
        f"utilization: {verdict}",
    ]
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
