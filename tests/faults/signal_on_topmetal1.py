#!/usr/bin/env python3
"""Deliberate test bug: moves the first routed segment of a signal net in a DEF onto TopMetal1."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.find("\nNETS ")
found = re.compile(r"(\+ ROUTED|NEW) Metal[2-5] ").search(text, start)
if start < 0 or not found:
    sys.exit(f"no routed signal segment in {path}")
text = text[:found.start()] + found[1] + " TopMetal1 " + text[found.end():]
open(path, "w").write(text)
print(f"moved a segment to TopMetal1 at offset {found.start()} of {path}")
