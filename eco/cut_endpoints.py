#!/usr/bin/env python3
"""Drives each changed endpoint of the ECO plan from a top-level input of its own, in netlist copies.

A kept endpoint on a clock gate is left connected. The registers that its gated clock drives in the
first design are then brought out to new outputs of every design, found by their names there.
"""

import argparse
import fnmatch
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+")
parser.add_argument("--plan", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--keep", action="append", default=[],
                    help="instance pattern of endpoints that are found but not cut")
parser.add_argument("--observe", action="store_true",
                    help="bring out the registers behind kept clock gates")
parser.add_argument("--list", help="file that receives the endpoints and the observed registers")
args = parser.parse_args()

endpoints = json.load(open(args.plan))["endpoints"]
if not endpoints:
    sys.exit(f"{args.plan} lists no endpoint")


def port_name(instance, pin):
    return "cut_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{instance}_{pin}")


def kept(instance):
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.keep)


# Endpoints to cut
cuts = []
for endpoint in endpoints:
    if endpoint.get("bit") is not None:
        sys.exit(f"{endpoint['instance']}/{endpoint['pin']}[{endpoint['bit']}]: a single bit of a bus pin can't be cut")
    if not kept(endpoint["instance"]):
        cuts.append((endpoint["instance"], endpoint["pin"]))
names = [port_name(instance, pin) for instance, pin in cuts]
if len(set(names)) != len(names):
    sys.exit("two endpoints give the same port name")
for pattern in args.keep:
    if not any(fnmatch.fnmatchcase(endpoint["instance"], pattern) for endpoint in endpoints):
        sys.exit(f"no endpoint of the plan matches {pattern}")


def connection_span(statement, pin):
    """Start and end of the expression inside .PIN( ), or None."""
    match = re.search(rf"\.{re.escape(pin)}\s*\(", statement)
    if not match:
        return None
    if re.search(rf"\.{re.escape(pin)}\s*\(", statement[match.end():]):
        sys.exit(f"pin {pin} is connected twice in one statement")
    depth = 1
    position = match.end()
    while depth:
        if position >= len(statement):
            sys.exit(f"unbalanced connection of pin {pin}")
        character = statement[position]
        if character == "\\":
            while position < len(statement) and not statement[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def net_text(name, bit, first):
    if bit is None:
        return f"\\{name} "
    return f"\\{name} [{bit}]" if first else f"\\{name}[{bit}] "


missing = []
observed = None
edited = {}
for path in args.netlists:
    text = open(path).read()
    statements = text.split(";")

    # Top module
    header = None
    for index, statement in enumerate(statements):
        if re.match(rf"\s*(/\*.*?\*/\s*)*module\s+{re.escape(args.top)}\s*\(", statement, re.S):
            header = index
            break
    if header is None:
        sys.exit(f"{path}: no module {args.top}")
    end = next((index for index in range(header, len(statements)) if re.search(r"\bendmodule\b", statements[index])),
               len(statements))
    ports = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", statements[header].split("(", 1)[1]))
    clashes = ports.intersection(names)
    if clashes:
        sys.exit(f"{path}: port {sorted(clashes)[0]} exists already")

    # Instances by name
    instances = {}
    for index in range(header + 1, end):
        match = re.match(r"\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", statements[index])
        if match:
            name = match[1][1:] if match[1].startswith("\\") else match[1]
            if name in instances:
                sys.exit(f"{path}: instance {name} appears twice")
            instances[name] = index

    # A register endpoint of a netlist, NAME[N]$... or NAME$..., is found in a design that keeps
    # registers as words (the reference) by the register whose Q is the whole net NAME.
    word_cuts = {}

    def word_register(instance, pin):
        match = re.fullmatch(r"(.*?)(\[(\d+)\])?\$_\w+", instance)
        if pin != "D" or not match:
            return None
        for index in range(header + 1, end):
            span = connection_span(statements[index], "Q")
            if span and statements[index][span[0]:span[1]].strip() == f"\\{match[1]}":
                return index, None if match[3] is None else int(match[3])
        return None

    # Every endpoint has to be there, cut or kept
    for endpoint in endpoints:
        index = instances.get(endpoint["instance"])
        if index is None and not kept(endpoint["instance"]):
            found = word_register(endpoint["instance"], endpoint["pin"])
            if found:
                word_cuts.setdefault(found[0], {})[found[1]] = port_name(endpoint["instance"], endpoint["pin"])
                continue
        if index is None or connection_span(statements[index], endpoint["pin"]) is None:
            missing.append(f"{path}: {endpoint['instance']}/{endpoint['pin']}")

    # Registers behind the kept gates, named as in the first design
    if args.observe and observed is None:
        observed = []
        for endpoint in endpoints:
            gate_index = instances.get(endpoint["instance"])
            if not kept(endpoint["instance"]) or gate_index is None:
                continue
            span = connection_span(statements[gate_index], "GCLK")
            if span is None:
                sys.exit(f"{path}: {endpoint['instance']} has no gated clock")
            clocks = {statements[gate_index][span[0]:span[1]].strip()}
            for statement in statements[header + 1:end]:
                match = re.fullmatch(r"\s*assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+)\s*", statement)
                if match and clocks.intersection(match.groups()):
                    clocks.update(match.groups())
            found = 0
            for index in range(header + 1, end):
                span = connection_span(statements[index], "CLK")
                if index == gate_index or span is None or statements[index][span[0]:span[1]].strip() not in clocks:
                    continue
                span = connection_span(statements[index], "Q")
                register = statements[index][span[0]:span[1]].strip() if span else ""
                if not re.fullmatch(r"\\\S+", register):
                    sys.exit(f"{path}: a register behind {endpoint['instance']} has the output {register!r}, "
                             "not a whole named net")
                width = None
                for statement in statements[header + 1:end]:
                    match = re.fullmatch(rf"\s*wire\s+\[(\d+):(\d+)\]\s*{re.escape(register)}\s*", statement)
                    if match:
                        width = sorted((int(match[1]), int(match[2])))
                bits = [None] if width is None else range(width[0], width[1] + 1)
                observed.extend((register[1:], bit) for bit in bits)
                found += 1
            if not found:
                sys.exit(f"{path}: no register is clocked by {endpoint['instance']}")
    outputs = []
    for name, bit in observed or []:
        net = net_text(name, bit, path == args.netlists[0])
        if path != args.netlists[0] and not re.search(rf"\.Q\(\s*{re.escape(net)}\s*\)", text):
            missing.append(f"{path}: register {name}" + ("" if bit is None else f"[{bit}]"))
        port = "observe_" + re.sub(r"[^A-Za-z0-9_]", "_", name + ("" if bit is None else f"_{bit}"))
        outputs.append((port, net))
    if ports.intersection(port for port, net in outputs):
        sys.exit(f"{path}: an observation port exists already")

    # Cuts
    for (instance, pin), name in zip(cuts, names):
        index = instances.get(instance)
        span = index is not None and connection_span(statements[index], pin)
        if span:
            statement = statements[index]
            statements[index] = statement[:span[0]] + name + statement[span[1]:]

    for index, bits in word_cuts.items():
        statement = statements[index]
        span = connection_span(statement, "D")
        data = statement[span[0]:span[1]].strip()
        if None in bits:
            if len(bits) != 1:
                sys.exit(f"{path}: register cut both whole and by bit")
            replacement = bits[None]
        else:
            width = re.search(r"\.WIDTH\(32'd(\d+)\)", statement)
            if not width or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", data):
                sys.exit(f"{path}: cannot split the data input {data!r} of a register word")
            select = (lambda bit: f"{data} [{bit}]") if data.startswith("\\") else (lambda bit: f"{data}[{bit}]")
            replacement = "{" + ", ".join(bits.get(bit, select(bit)) for bit in range(int(width[1]) - 1, -1, -1)) + "}"
        statements[index] = statement[:span[0]] + replacement + statement[span[1]:]

    # New ports
    opening, closing = statements[header].rsplit(")", 1)
    new_ports = names + [port for port, net in outputs]
    statements[header] = opening + "".join(f", {name}" for name in new_ports) + ")" + closing
    statements[header + 1] = ("".join(f"\n  input {name};" for name in names)
                              + "".join(f"\n  output {port};" for port, net in outputs) + statements[header + 1])
    statements[end] = "".join(f"\n  assign {port} = {net};" for port, net in outputs) + statements[end]
    edited[path] = ";".join(statements)

if missing:
    print("points that a design lacks:", file=sys.stderr)
    for line in missing:
        print(f"  {line}", file=sys.stderr)
    sys.exit(1)
for path, text in edited.items():
    open(path, "w").write(text)

if args.list:
    with open(args.list, "w") as listing:
        for endpoint in endpoints:
            action = "kept" if kept(endpoint["instance"]) else "cut"
            listing.write(f"{action} {endpoint['instance']}/{endpoint['pin']}\n")
        for name, bit in observed or []:
            listing.write(f"observed {name}" + ("" if bit is None else f"[{bit}]") + "\n")
print(f"{len(cuts)} endpoints cut and {len(endpoints) - len(cuts)} kept in {len(args.netlists)} designs, "
      f"{len(observed or [])} register bits observed", file=sys.stderr)
