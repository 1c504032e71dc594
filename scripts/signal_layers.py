#!/usr/bin/env python3
"""Holds every routed wire and via of the signal nets in a DEF to the allowed routing layers."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--allowed", default="Metal1 Metal2 Metal3 Metal4 Metal5")
parser.add_argument("--out")
args = parser.parse_args()

allowed = set(args.allowed.split())
text = open(args.def_file).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("signal_layers: no NETS section in " + args.def_file)

nets = wires = 0
offenders = []
for statement in text[start:end].split(";")[1:]:
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        continue
    nets += 1
    # Each routed segment names its layer after ROUTED or NEW; vias name their cut by name only.
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
        wires += 1
        if layer not in allowed:
            offenders.append(f"{name[1]} on {layer}")
if nets == 0 or wires == 0:
    sys.exit("signal_layers: no routed signal wiring found")

lines = [f"layout {args.def_file}", f"signal nets {nets}, routed segments {wires}",
         f"segments outside {', '.join(sorted(allowed))}: {len(offenders)}"]
lines += offenders[:20]
lines.append("signal_layers: " + ("PASS" if not offenders else "FAIL"))
print("\n".join(lines))
if args.out:
    open(args.out, "w").write("\n".join(lines) + "\n")
sys.exit(1 if offenders else 0)
