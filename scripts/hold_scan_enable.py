#!/usr/bin/env python3
"""Ties the scan enable of every scan flop that the scan_en port reaches to 0, in a netlist copy."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", default="scan_en")
parser.add_argument("--flops", default="sg13g2_sdf")
args = parser.parse_args()

text = open(args.netlist).read()
statements = text.split(";")
net_name = r"(\\\S+\s|[^()\s]+)"

# Net that the port's pad drives
start = None
for statement in statements:
    if re.search(rf"\.pad\(\s*{re.escape(args.port)}\s*\)", statement):
        match = re.search(rf"\.p2c\(\s*{net_name}\s*\)", statement)
        if match:
            start = match[1].strip()
if start is None:
    sys.exit(f"no pad drives {args.port}")

# Buffers and inverters between the pad and the flops, followed forward with their polarity
stages = {}
for statement in statements:
    cell = re.match(r"\s*sg13g2_(buf|inv)_\w+\s", statement)
    if cell:
        source = re.search(rf"\.A\(\s*{net_name}\s*\)", statement)
        sink = re.search(rf"\.[XY]\(\s*{net_name}\s*\)", statement)
        if source and sink:
            stages.setdefault(source[1].strip(), []).append((sink[1].strip(), cell[1] == "inv"))
polarity = {start: False}
pending = [start]
while pending:
    net = pending.pop()
    for sink, inverts in stages.get(net, []):
        if sink not in polarity:
            polarity[sink] = polarity[net] != inverts
            pending.append(sink)
reached = {net for net, inverted in polarity.items() if not inverted}

# Scan enables on those nets go low; one on any other net is left, so the check still sees it
held = 0
for index, statement in enumerate(statements):
    if re.match(rf"\s*{args.flops}\w*\s", statement):
        match = re.search(rf"\.SCE\(\s*{net_name}\s*\)", statement)
        if match and match[1].strip() in reached:
            statements[index] = statement[:match.start()] + ".SCE(1'b0)" + statement[match.end():]
            held += 1
open(args.netlist, "w").write(";".join(statements))
print(f"scan enable held low at {held} scan flops, through {len(polarity) - 1} buffers and inverters", file=sys.stderr)
if held == 0:
    sys.exit("no scan flop reads the scan enable")
