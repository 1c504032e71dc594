#!/usr/bin/env python3
"""Finds the logic cones that the patched RTL changes, by comparing two synthesized netlists.

Registers, clock gates, macros, pads and other named cells keep their names from one synthesis to
the next, while gate and net names do not, and the gates themselves differ where the mapper chose
another cover. Both netlists are therefore simulated on the same random words at every named
cell's outputs and every input port, a few thousand patterns at once (half of them with every
multi-bit register at a small value or near all ones, see word()). An input pin of a named cell
whose word differs is a changed endpoint. Its new cone is written out, cut wherever a net's word
already exists in the base netlist, where the ECO reuses the base's net instead of copying logic.
Equal words are not a proof: the ECO's netlist is proved equal to the patched RTL afterwards.
"""

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# Liberty pin directions
def read_directions(paths):
    directions = {}
    FUNCTIONS.clear()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    FUNCTIONS.setdefault(cell, {})[pin] = match.group(1)
    return directions


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{}(),;.]")


def split_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith('{'):
        inner = text[1:text.rindex('}')]
        bits = []
        depth = 0
        item = ''
        for char in inner:
            if char == ',' and depth == 0:
                bits.extend(split_bits(item))
                item = ''
                continue
            depth += char == '{'
            depth -= char == '}'
            item += char
        if item.strip():
            bits.extend(split_bits(item))
        return bits
    match = re.fullmatch(r"(\d+)'b([01xz]+)", text)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    if text.startswith('\\'):
        return [text.split()[0]]
    return [text] if text else []


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r'\bmodule\s+%s\b' % re.escape(top), text).start()
    end = text.index('endmodule', start)
    body = text[start:end]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if low >= high else -1
                    for index in range(high, low + step, step):
                        ports['%s[%d]' % (name, index)] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head in ('wire', 'module', 'reg'):
            continue
        if head == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            for lbit, rbit in zip(split_bits(left), split_bits(right)):
                assigns.append((lbit.strip(), rbit.strip()))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit('cones: unparsed statement in %s: %s' % (path, statement[:120]))
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            pins[pin] = split_bits(net)
        instances[name.strip()] = (cell, pins)
    return ports, instances, assigns


AUTO_NAME = re.compile(r'^_\d+_$')
BUFFERS = re.compile(r'^sg13g2_buf_\d+$')

# Simulation words
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}
COMPILED = {}


BUS_BIT = re.compile(r'^(.*)\[(\d+)\](\$.*)?$')
LOW_BITS = 5


def word(*key):
    """The same random word for a named output or port in both netlists.

    A bit of a multi-bit register, named NAME[N], is random in half the patterns. In a quarter, the
    same ones for every bit of NAME, the register holds a value below 32, and in another quarter
    one whose bits above the lowest five are all 1, so that decodes that compare a register with a
    small constant or with all ones, such as a register address or a counter's end, are met often
    enough to show a change behind them.
    """
    return forced(key, biased_word(*key))


# Witness patterns
# The first patterns can be set from witnesses of the formal comparison, each the values of a
# changed point's cone inputs that show its change. A net whose new logic differs from a gate of
# 1.1 only in such a case then has a word of its own.
WITNESS = {}
WITNESS_USED = set()


def witness_key(instance, pin, bit):
    name = instance[1:] if instance.startswith('\\') else instance
    return '%s/%s%s' % (name, pin, '' if bit is None else '[%d]' % bit)


def forced(key, value):
    if not WITNESS or key[0] == 'port':
        return value
    name = witness_key(*key)
    slots = WITNESS.get(name)
    if not slots:
        return value
    WITNESS_USED.add(name)
    for slot, bit in slots:
        value = (value | (1 << slot)) if bit else (value & ~(1 << slot))
    return value


def read_witnesses(paths):
    slot = 0
    for path in paths:
        for witness in json.load(open(path)):
            if slot >= PATTERNS:
                raise SystemExit('cones: more witnesses than patterns')
            for name, bit in witness['leaves'].items():
                WITNESS.setdefault(name, []).append((slot, bit))
            slot += 1
    return slot


def biased_word(*key):
    generator = random.Random(repr(key))
    plain = generator.getrandbits(PATTERNS)
    match = BUS_BIT.match(key[0]) if key and isinstance(key[0], str) and key[0] != 'port' else None
    if not match:
        return plain
    group = random.Random(repr(('group', match.group(1))))
    biased = group.getrandbits(PATTERNS)
    high = group.getrandbits(PATTERNS)
    position = int(match.group(2))
    low = [group.getrandbits(PATTERNS) for index in range(LOW_BITS)]
    if position < LOW_BITS:
        value = low[position]
    else:
        value = high
    return (biased & value) | (~biased & plain & MASK)


# A word whose ones or zeros are few tells little: two nets that differ only under a rare condition,
# such as one register address, have equal words. Such a net is copied, never reused.
RARE = PATTERNS // 32


def informative(signature):
    ones = bin(signature).count('1')
    return RARE <= ones <= PATTERNS - RARE


def combinational(cell, pin, pins):
    """A named cell's output is simulated from its inputs when its function reads inputs alone, as
    a pad's core output or a multiplexer that the RTL instantiates does; a register's, a clock
    gate's or a macro's output takes a word of its own."""
    text = FUNCTIONS.get(cell, {}).get(pin)
    if text is None:
        return False
    names = set(re.findall(r'[A-Za-z_]\w*', text))
    return bool(names) and all(pins.get(name) in ('input', 'inout') for name in names)


def evaluate(cell, pin, inputs):
    key = (cell, pin)
    if key not in COMPILED:
        text = FUNCTIONS.get(cell, {}).get(pin)
        if text is None:
            raise SystemExit('cones: no function for %s/%s' % (cell, pin))
        expression = re.sub(r'([A-Za-z_]\w*)', r'v["\1"]', text)
        expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
        if expression.strip() in ('0', '1'):
            expression = 'MASK' if expression.strip() == '1' else '0'
        COMPILED[key] = eval('lambda v: (%s) & MASK' % expression, {'MASK': MASK})
    return COMPILED[key](inputs)

# Cells without logic that a routed netlist holds: pad ring corners and fillers, bond pads
NO_LOGIC = re.compile(r'^(sg13g2_Corner|sg13g2_Filler\d+|bondpad_70x70)$')


class Netlist:
    def __init__(self, path, top, directions, named=None):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.instances = {name: value for name, value in self.instances.items() if not NO_LOGIC.match(value[0])}
        self.directions = directions
        self.named = named
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            pin_dirs = directions.get(cell)
            if pin_dirs is None:
                raise SystemExit('cones: no Liberty cell %s (instance %s)' % (cell, name))
            for pin, bits in pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    raise SystemExit('cones: no direction for %s/%s' % (cell, pin))
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = width - 1 - position
                    net = self.resolve(net)
                    key = (name, pin, bit if width > 1 else None)
                    if direction == 'output':
                        self.driver[net] = key
                    elif direction == 'input':
                        self.loads[net].append(key)
                    else:
                        self.loads[net].append(key)
        self.signatures = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_named(self, instance):
        if self.named is not None:
            return instance in self.named
        return not AUTO_NAME.match(instance)

    def signature(self, net):
        """The simulated word of a net, as an integer of PATTERNS bits."""
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.signatures[current] = MASK if current[3:] == '1' else 0
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.ports and self.ports[current] != 'output':
                    self.signatures[current] = word('port', current)
                else:
                    raise SystemExit('cones: net %s has no driver' % current)
                stack.pop()
                continue
            instance, pin, bit = self.driver[current]
            cell, pins = self.instances[instance]
            named = self.is_named(instance)
            if named and not combinational(cell, pin, self.directions[cell]):
                self.signatures[current] = word(instance, pin, bit)
                stack.pop()
                continue
            inputs = {}
            pending = []
            for input_pin, bits in pins.items():
                if self.directions[cell][input_pin] == 'output':
                    continue
                source = self.resolve(bits[0])
                if source in self.signatures:
                    inputs[input_pin] = self.signatures[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            value = evaluate(cell, pin, inputs)
            if named:
                value = forced((instance, pin, bit), value)
            self.signatures[current] = value
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Input pins of named cells and the top's outputs, each with its net."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_named(name):
                continue
            for pin, bits in pins.items():
                if self.directions[cell][pin] == 'output':
                    continue
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = width - 1 - position
                    found[(name, pin, bit if width > 1 else None)] = self.resolve(net)
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port, None)] = self.resolve(port)
        return found


def leaf_of(netlist, net):
    """Where a net comes from when it is a named cell's output, a port or a constant."""
    net = netlist.resolve(net)
    if net.startswith("1'b"):
        return {'kind': 'const', 'value': net[3:]}
    if net not in netlist.driver:
        return {'kind': 'port', 'name': net}
    instance, pin, bit = netlist.driver[net]
    cell = netlist.instances[instance][0]
    if netlist.is_named(instance):
        return {'kind': 'pin', 'instance': instance, 'pin': pin, 'bit': bit}
    if BUFFERS.match(cell):
        return leaf_of(netlist, netlist.instances[instance][1]['A'][0])
    return None


def tcl_value(value):
    """A Tcl dict or list literal, every word in braces."""
    if isinstance(value, dict):
        return '{%s}' % ' '.join('%s %s' % (tcl_value(str(key)), tcl_value(item)) for key, item in sorted(value.items()))
    if isinstance(value, list):
        return '{%s}' % ' '.join(tcl_value(item) for item in value)
    if value is None:
        return '{null}'
    return '{%s}' % value


def group_of(instance):
    parts = instance.split('.')[:-1]
    if parts and parts[-1].endswith('_gate'):
        parts = parts[:-1]
    return '.'.join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--routed', required=True, help='netlist of the routed database, whose gates may be reused')
    parser.add_argument('--out', required=True)
    parser.add_argument('--no-reuse', action='store_true', help='copy every cone down to named cells')
    parser.add_argument('--witnesses', action='append', default=[],
                        help='JSON list of witnesses, each {"leaves": {"INSTANCE/PIN": 0 or 1}}, set in the first patterns')
    parser.add_argument('--exact', help='file of group name patterns whose cones are copied down to named cells, '
                        'one a line, # starts a comment')
    parser.add_argument('--changed', help='points that differ by a formal comparison of the two netlists, '
                        'as "instance pin" lines, where pin "data" is a register or clock gate data input')
    args = parser.parse_args()

    witnesses = read_witnesses(args.witnesses)
    directions = read_directions(args.lib)
    base = Netlist(args.base, args.top, directions)
    patched = Netlist(args.patched, args.top, directions)

    # Nets of the routed database by their words, for reuse. Its named cells are those of the base
    # netlist, and all else is logic, whatever the layout named it. Repair restructures gates that
    # keep their names (an inverter may now be the second of a pair), so the words are taken from
    # the routed netlist itself.
    base_endpoints = base.endpoints()
    routed = Netlist(args.routed, args.top, directions,
                     named={name for name in base.instances if base.is_named(name)})
    reusable = {}
    for net, key in routed.driver.items():
        if routed.is_named(key[0]):
            continue
        signature = routed.signature(net)
        if signature not in reusable:
            reusable[signature] = key

    # Changed endpoints
    changed = []
    for key, net in sorted(patched.endpoints().items(), key=lambda item: str(item[0])):
        if key not in base_endpoints:
            if key[0] in base.instances or key[0] == 'port':
                changed.append((key, net))
                continue
            raise SystemExit('cones: %s/%s has no counterpart in the base netlist' % (key[0], key[1]))
        if patched.signature(net) != base.signature(base_endpoints[key]):
            changed.append((key, net))
    simulated = len(changed)
    if witnesses:
        unknown = sorted(set(WITNESS) - WITNESS_USED)
        print('cones: %d witness patterns, %d of their %d inputs found' % (witnesses, len(WITNESS_USED), len(WITNESS)))
        for name in unknown[:10]:
            print('cones: witness input %s is no named output' % name)

    # Points that the formal comparison lists and the words did not show: a difference behind a
    # rare condition. A listed point that is no endpoint here is an error.
    if args.changed:
        endpoints_by_name = patched.endpoints()
        found = {key for key, net in changed}
        listed = 0
        for line in open(args.changed):
            if not line.strip():
                continue
            instance, pin = line.split()
            bit = None
            match = re.match(r'^(\w+)\[(\d+)\]$', pin)
            if match:
                pin, bit = match.group(1), int(match.group(2))
            if instance not in patched.instances and '\\' + instance in patched.instances:
                instance = '\\' + instance
            if pin == 'data':
                if instance not in patched.instances:
                    raise SystemExit('cones: listed point %s has no cell in the patched netlist' % instance)
                pins = patched.instances[instance][1]
                data = [name for name in ('D', 'GATE') if name in pins]
                if len(data) != 1:
                    raise SystemExit('cones: listed point %s has no single data pin' % instance)
                pin = data[0]
            key = (instance, pin, bit)
            if key not in endpoints_by_name:
                raise SystemExit('cones: listed point %s/%s is no endpoint of the patched netlist' % (instance, pin))
            listed += 1
            if key not in found:
                changed.append((key, endpoints_by_name[key]))
                found.add(key)
        print('cones: %d endpoints by words, %d listed by the formal comparison, %d added from the list'
              % (simulated, listed, len(changed) - simulated))
        changed.sort(key=lambda item: str(item[0]))

    # New cones, one copy for each group of endpoints (a wrapper or a demodulator), so that the
    # copied gates sit beside their loads.
    gates = {}
    nets = {}
    endpoints = []
    exact = []
    if args.exact:
        for line in open(args.exact):
            line = line.split('#')[0].strip()
            if line:
                exact.append(line)
    exact_used = set()

    def reuses(group):
        if args.no_reuse:
            return False
        for pattern in exact:
            if fnmatch.fnmatchcase(group.lstrip('\\'), pattern):
                exact_used.add(pattern)
                return False
        return True

    def visit(net, group):
        net = patched.resolve(net)
        local = '%s|%s' % (group, net)
        if local in nets:
            return local
        signature = patched.signature(net)
        leaf = leaf_of(patched, net)
        if leaf is None and reuses(group) and signature in reusable and informative(signature):
            instance, pin, bit = reusable[signature]
            leaf = {'kind': 'base_gate', 'instance': instance, 'pin': pin,
                    'cell': routed.instances[instance][0]}
        if leaf is not None:
            nets[local] = leaf
            return local
        if net not in patched.driver:
            raise SystemExit('cones: net %s of the patched netlist has no driver' % net)
        instance, out_pin, bit = patched.driver[net]
        cell, pins = patched.instances[instance]

        # Synthesis buffers are not copied: the layout buffers the new nets where they need it.
        if BUFFERS.match(cell):
            source = visit(pins['A'][0], group)
            nets[local] = nets[source]
            return source
        name = 'eco1_%s_%s' % (re.sub(r'\W', '_', group), instance.strip('_'))
        nets[local] = {'kind': 'new', 'instance': name, 'pin': out_pin}
        connections = {out_pin: local}
        for pin, bits in pins.items():
            if directions[cell][pin] == 'output':
                continue
            if len(bits) != 1:
                raise SystemExit('cones: bus input %s/%s on a gate' % (instance, pin))
            connections[pin] = visit(bits[0], group)
        gates[name] = {'cell': cell, 'group': group, 'source': instance, 'pins': connections}
        return local

    for (instance, pin, bit), net in changed:
        group = group_of(instance) if instance != 'port' else 'top'
        source = visit(net, group)
        endpoints.append({'instance': instance, 'pin': pin, 'bit': bit, 'net': source, 'group': group})

    unused = [pattern for pattern in exact if pattern not in exact_used]
    if unused:
        raise SystemExit('cones: exact pattern %s matches no group of a changed endpoint' % ', '.join(unused))

    def plain(name):
        return name[1:] if name.startswith('\\') else name

    for entry in endpoints:
        entry['instance'] = plain(entry['instance'])
    for value in nets.values():
        if 'instance' in value:
            value['instance'] = plain(value['instance'])
    plan = {
        'endpoints': endpoints,
        'gates': gates,
        'nets': nets,
    }
    with open(args.out, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(re.sub(r'\.json$', '', args.out) + '.tcl', 'w') as handle:
        handle.write('# Written by eco/cones.py from %s\nset plan %s\n' % (args.out, tcl_value(plan)))

    # Summary
    by_pin = defaultdict(int)
    for entry in endpoints:
        by_pin['%s/%s' % (re.sub(r'\[\d+\]', '[*]', re.sub(r'u_(demod|buffer)_\d', r'u_\1_*', entry['instance'])), entry['pin'])] += 1
    print('cones: %d changed endpoints, %d gates to add, %d reused nets' % (
        len(endpoints), len(gates), sum(1 for value in nets.values() if value['kind'] != 'new')))
    for key in sorted(by_pin):
        print('cones: endpoint %s x%d' % (key, by_pin[key]))
    cells = defaultdict(int)
    for gate in gates.values():
        cells[gate['cell']] += 1
    for cell in sorted(cells):
        print('cones: add %s x%d' % (cell, cells[cell]))


if __name__ == '__main__':
    main()
