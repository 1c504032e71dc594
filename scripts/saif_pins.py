#!/usr/bin/env python3
"""Moves the net activity of a flat netlist's SAIF onto the instance pins that each net connects."""
import argparse
import re
import sys

# The timing tool annotates a SAIF entry only where it names a pin of the scope, so the nets of
# a flat netlist must be restated as pins of the cells that they connect. Instance names are
# written as the DEF spells them, since that is how the timing tool stores them.


def escape(name):
    return re.sub(r"([^A-Za-z0-9_$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="net activity of the chip, with the chip as the innermost instance")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose nets give the connections")
    parser.add_argument("--scope", required=True, help="instance path of the chip in the SAIF, with / between levels")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.saif).read()
    header = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", text)
    if not header or not timescale:
        print(f"saif_pins: {options.saif} has no duration or time scale")
        return 1

    # Nets of the chip's own level: the NET group that follows its INSTANCE line
    path = options.scope.split("/")
    position = 0
    for level in path:
        found = re.compile(r"\(INSTANCE\s+" + re.escape(escape(level)) + r"\s").search(text, position)
        if not found:
            print(f"saif_pins: no instance {level} of {options.scope} in {options.saif}")
            return 1
        position = found.end()
    block = re.compile(r"\(NET\s*(.*?)\n\)", re.S).search(text, position)
    if not block:
        print(f"saif_pins: no nets under {options.scope}")
        return 1
    activity = {}
    for name, figures in re.findall(r"^\((\S+)\s+((?:\(T\w\s+\d+\)\s*)+)\)", block[1], re.M):
        activity[name.replace("\\", "")] = figures.strip()

    # Connections from the layout
    layout = open(options.def_file).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", layout, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", layout, re.M | re.S)
    pins = {}
    missing = 0
    for section in (nets[1] if nets else "", special[1] if special else ""):
        for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
            figures = activity.get(net.replace("\\", ""))
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            if figures is None:
                missing += any(instance != "PIN" for instance, _ in connections)
                continue
            for instance, pin in connections:
                if instance != "PIN":
                    pins.setdefault(instance, []).append((pin, figures))

    with open(options.out, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE {timescale[1]})\n(DURATION {header[1]})\n")
        for level in path:
            stream.write(f"(INSTANCE {escape(level)}\n")
        stream.write("(NET\n")
        for name, figures in activity.items():
            stream.write(f"({escape(name)} {figures})\n")
        stream.write(")\n")
        for instance, entries in pins.items():
            stream.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, figures in entries:
                stream.write(f"({escape(pin)} {figures})\n")
            stream.write(")\n)\n")
        stream.write(")\n" * len(path) + ")\n")
    print(f"saif_pins: {len(activity)} nets with activity, {sum(len(e) for e in pins.values())} pins on "
          f"{len(pins)} instances, {missing} connected nets without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
