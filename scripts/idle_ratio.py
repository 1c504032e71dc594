#!/usr/bin/env python3
"""Standard-cell power in idle over full load, from two power reports of the timing tool."""
import argparse
import re
import sys

# Macros and pads are left out: the limit is on standard-cell power alone
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_report(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^(\w+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)", line)
            if found:
                groups[found[1]] = float(found[5])
    missing = [group for group in CELL_GROUPS + ("Total",) if group not in groups]
    if missing:
        raise ValueError(f"{path} has no power rows {', '.join(missing)}")
    annotated = re.search(r"Annotated (\d+) pin activities", open(path).read())
    return groups, int(annotated[1]) if annotated else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="report_power of the idle window")
    parser.add_argument("--load", required=True, help="report_power of the full-load window")
    parser.add_argument("--limit", type=float, default=15.0, help="specification's limit in percent")
    parser.add_argument("--min-pins", type=int, default=1000, help="fewest pins that the activity must reach")
    parser.add_argument("--window", action="append", default=[], help="a line that names a window, for the record")
    parser.add_argument("--out", help="file that receives the figure")
    options = parser.parse_args()

    try:
        idle, idle_pins = read_report(options.idle)
        load, load_pins = read_report(options.load)
    except (OSError, ValueError) as error:
        print(f"idle_ratio: FAIL, {error}")
        return 1

    # An activity file that matched no pins leaves every pin at the default activity, which
    # gives a plausible figure that means nothing, so it fails here.
    if min(idle_pins, load_pins) < options.min_pins:
        print(f"idle_ratio: FAIL, activity reached {idle_pins} pins in idle and {load_pins} at full load")
        return 1

    idle_mw = 1e3 * sum(idle[group] for group in CELL_GROUPS)
    load_mw = 1e3 * sum(load[group] for group in CELL_GROUPS)
    ratio = 100.0 * idle_mw / load_mw if load_mw > 0 else float("inf")
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    lines = options.window + [
        f"{'group':<14} {'idle mW':>10} {'full load mW':>13}",
        *(f"{group:<14} {1e3 * idle[group]:>10.4f} {1e3 * load[group]:>13.4f}" for group in CELL_GROUPS),
        f"{'cells':<14} {idle_mw:>10.4f} {load_mw:>13.4f}",
        f"{'macros (out)':<14} {1e3 * idle.get('Macro', 0):>10.4f} {1e3 * load.get('Macro', 0):>13.4f}",
        f"{'pads (out)':<14} {1e3 * idle.get('Pad', 0):>10.4f} {1e3 * load.get('Pad', 0):>13.4f}",
        f"annotated pins {idle_pins} idle, {load_pins} full load",
        f"idle ratio {ratio:.1f}% against the specification's {options.limit:g}%",
        f"idle_ratio: {verdict}",
    ]
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
