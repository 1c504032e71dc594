#!/usr/bin/env python3
"""Deliberate test bug: leaves the read data pins of one macro in a netlist unconnected."""
import re
import sys

path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"(RM_IHPSG13_1P_\w+\s+\\" + re.escape(name) + r"\s+\(.*?\.A_DOUT\()\{[^{}]*\}\)", re.S)
text, count = pattern.subn(r"\g<1>)", text, count=1)
if count != 1:
    sys.exit(f"macro {name} not found in {path}")
open(path, "w").write(text)
print(f"read data of {name} left open in {path}")
