#!/usr/bin/env python3
"""Lists the points that differ between two netlists, from the equivalence checker's report.

The job pairs registers by name and sweeps every compare point once. Exit 0 means no point
differs. Exit 2 with the reason "points-left" and none undecided gives the differing points in the
reason's objects, as "differs NAME:data" for a register or clock gate input and "differs
INSTANCE.PIN" for a box pin. Any other outcome, an undecided point or a name that does not parse
is a failure.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--status', type=int, required=True, help="the checker's exit status")
parser.add_argument('--witnesses', help='JSON file that receives, for each differing point, the values '
                    'of its cone\'s inputs that show the difference, as {"INSTANCE/PIN": 0 or 1}')
parser.add_argument('report')
args = parser.parse_args()


def pin_name(leaf):
    """A leaf of the report as INSTANCE/PIN: "NAME:q" is a register's output, "INSTANCE.PIN" a box pin."""
    if ':' in leaf:
        instance, pin = leaf.rsplit(':', 1)
        return '%s/%s' % (instance, pin.upper())
    match = re.match(r'^(.*)\.([A-Za-z_]\w*(\[\d+\])?)$', leaf)
    if not match:
        sys.exit('changed points: cannot read leaf %r' % leaf)
    return '%s/%s' % (match.group(1), match.group(2))


def write_witnesses(report):
    if not args.witnesses:
        return
    witnesses = []
    for failing in report.get('diagnosis', {}).get('failing', []):
        leaves = failing.get('leaves') or {}
        witnesses.append({'point': failing.get('candidate', failing.get('golden')),
                          'leaves': {pin_name(leaf): int(value) for leaf, value in leaves.items()}})
    with open(args.witnesses, 'w') as handle:
        json.dump(witnesses, handle, indent=1, sort_keys=True)

report = json.load(open(args.report))
if args.status == 0:
    write_witnesses({})
    sys.exit(0)
if args.status != 2:
    sys.exit('changed points: the checker ended with exit %d: %s' % (args.status, report.get('why', '')))
reasons = [reason for reason in report.get('reasons', []) if reason.get('code') == 'points-left']
if len(reasons) != 1:
    sys.exit('changed points: no points-left reason in the report: %s' % report.get('why', ''))
why = report.get('why', '') + ' ' + report.get('claim', '')
undecided = re.search(r'(\d+) are not decided', json.dumps(report))
if not undecided or undecided.group(1) != '0':
    sys.exit('changed points: some points are not decided')
objects = reasons[0].get('objects', [])
if len(objects) != reasons[0].get('objects_count', len(objects)):
    sys.exit('changed points: the report lists %d of %d points' % (len(objects), reasons[0]['objects_count']))
write_witnesses(report)
MACRO_PIN = re.compile(r'^(.*)\.(A_[A-Z_]+|B_[A-Z_]+)(\[\d+\])?$')
for item in objects:
    if not item.startswith('differs '):
        sys.exit('changed points: cannot read %r' % item)
    name = item[len('differs '):]
    if name.endswith(':data'):
        print(name[:-len(':data')], 'data')
        continue
    match = MACRO_PIN.match(name)
    if not match:
        sys.exit('changed points: cannot read %r' % item)
    pin = match.group(2) + (match.group(3) or '')
    print(match.group(1), pin)
