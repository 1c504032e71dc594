#!/usr/bin/env python3
"""Copies a stitched netlist with the scan inputs of two flops exchanged, a broken chain for the shift test."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order: chain position instance clock edge")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 101])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    order = {}
    for line in open(options.chains):
        fields = line.split()
        if fields and not fields[0].startswith("#") and int(fields[0]) == options.chain:
            order[int(fields[1])] = fields[2]
    names = [order.get(position) for position in options.positions]
    if None in names:
        print(f"swap_scan_links: chain {options.chain} has no positions {options.positions}")
        return 1

    text = open(options.netlist).read()
    found = []
    for name in names:
        statement = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
        if not statement:
            print(f"swap_scan_links: no instance {name} in {options.netlist}")
            return 1
        scan_input = re.search(r"\.SCD\(([^()]*)\)", statement[1])
        found.append((statement.start(1) + scan_input.start(1), statement.start(1) + scan_input.end(1), scan_input[1]))

    # Replace from the back so that the earlier position stays valid
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(found)
    text = text[:start_b] + net_a + text[end_b:]
    text = text[:start_a] + net_b + text[end_a:]
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"swap_scan_links: chain {options.chain}, SCD of {names[0]} and {names[1]} exchanged ({net_a}, {net_b})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
