#!/usr/bin/env python3
"""Deliberate test bug: ties the enable of the named clock gates in a netlist high, so they never gate."""
import re
import sys

path, names = sys.argv[1], sys.argv[2:]
text = open(path).read()
for name in names:
    pattern = re.compile(r"(sg13g2_slgcp_1\s+\\" + re.escape(name) + r"\s+\(\s*\.GATE\()([^()]*)\)")
    text, count = pattern.subn(r"\g<1>1'b1)", text)
    if count != 1:
        sys.exit(f"clock gate {name} found {count} times in {path}")
open(path, "w").write(text)
print(f"{len(names)} clock gates held open in {path}")
