#!/usr/bin/env python3
"""Prints the [frozen] except list of the ECO's sign-off configuration from the change stage's
counts: every base cell that the change removed. Fill cells, which the change takes out and puts
in again, are not counted by the check."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('counts', help='change_counts.txt of the change stage')
parser.add_argument('--check', help='a configuration whose except list must equal this one')
args = parser.parse_args()

removed = []
for line in open(args.counts):
    fields = line.split()
    if fields and fields[0] == 'removed':
        removed.append(fields[1])
if not removed:
    sys.exit('frozen_except: no removed cell in %s' % args.counts)
names = sorted(removed)

if args.check:
    text = open(args.check).read()
    match = re.search(r'^except\s*=\s*\[(.*?)\]', text, re.S | re.M)
    if not match:
        sys.exit('frozen_except: FAIL, no except list in %s' % args.check)
    listed = re.findall(r'"([^"]+)"', match.group(1))
    if listed != names:
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        sys.exit('frozen_except: FAIL, %s lists %d names, the change removed %d (missing %s, extra %s)'
                 % (args.check, len(listed), len(names), missing[:5], extra[:5]))
    print('frozen_except: PASS, %d names' % len(names))
else:
    print('except = [')
    for name in names:
        print('    "%s",' % name)
    print(']')
