#!/usr/bin/env python3
"""Idle power of the clock networks by part of the tree (trunk, root gates, gated subtrees, repair
buffers, ungated leaves), from the timing tool's clock network dump, its power report, the routed
DEF and the netlist."""
import argparse
import collections
import re
import sys

from cells_by_unit import instances
from power_classes import MACRO, PAD, read_liberty

COLUMNS = ("internal", "switching", "leakage", "total")
REPAIR = re.compile(r"clock_split\d+")
NUMBER = r"([-+\d.eE]+)"


def plain(name):
    return name.replace("\\", "")


def split_pin(pin):
    cell, _, port = plain(pin).rpartition("/")
    return cell, port


def read_network(path):
    """Clocks, clock nets with their capacitance and activity, the input pins on them, and the
    outputs of every cell that passes a clock on, as the timing tool dumped them."""
    clocks, nets, pins, outputs, flop_rows = {}, {}, [], collections.defaultdict(list), {}
    annotated, running, finished, in_rows = None, None, False, False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                clocks[fields[1]] = {"period": float(fields[2]), "sources": fields[3].split(",")}
            elif kind == "net":
                nets[plain(fields[1])] = {"wire": float(fields[2]), "pins": float(fields[3]),
                                          "driver": plain(fields[4]), "density": float(fields[5]),
                                          "duty": float(fields[6]), "origin": fields[7]}
            elif kind == "pin":
                cell, port = split_pin(fields[2])
                pins.append({"net": plain(fields[1]), "cell": cell, "port": port, "master": fields[3],
                             "clock": fields[4] == "1", "clocks": set(filter(None, fields[5].split(",")))})
            elif kind == "output":
                outputs[plain(fields[1])].append({"port": split_pin(fields[2])[1], "net": plain(fields[3]),
                                                  "clock": fields[4] == "1", "all": fields[5] == "1",
                                                  "clocks": set(filter(None, fields[6].split(",")))})
            elif kind == "running_flops":
                running = int(fields[1])
            elif kind == "clock_pin_power_begin":
                in_rows = True
            elif kind == "clock_pin_power_end":
                in_rows = False
            elif kind == "clock_power_dump_end":
                finished = True
            elif in_rows:
                found = re.match(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)\s*$", line)
                if found:
                    flop_rows[plain(found[5])] = [1e3 * float(found[i]) for i in range(1, 5)]
            else:
                found = re.match(r"Annotated (\d+) pin activities", line)
                if found:
                    annotated = int(found[1])
    if not finished:
        raise ValueError(f"{path} ends before the dump does (the timing tool stopped)")
    if not clocks or not nets:
        raise ValueError(f"{path} holds no clock or no clock net")
    if annotated is None:
        raise ValueError(f"{path} does not say how many pins the activity reached")
    if running and len(flop_rows) != running:
        raise ValueError(f"{path} has clock-pin power for {len(flop_rows)} of {running} running flops")
    return clocks, nets, pins, outputs, flop_rows, annotated


def read_power(path):
    """Group table and per-instance rows (mW) of one report_power log."""
    groups, rows = {}, {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[\d.]+%", line)
            if found:
                groups[found[1]] = [1e3 * float(found[i]) for i in range(2, 6)]
                continue
            found = re.match(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)\s*$", line)
            if found:
                rows[plain(found[5])] = [1e3 * float(found[i]) for i in range(1, 5)]
    if "Clock" not in groups:
        raise ValueError(f"{path} has no Clock row in its group table")
    if not rows:
        raise ValueError(f"{path} has no power of single instances")
    return groups, rows


def routed_lengths(path, wanted):
    """Routed wire length (um) of the wanted nets, from the DEF's NETS section."""
    lengths, scale = {}, 1000.0
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                scale = float(found[1])
            if re.match(r"NETS\s+\d+", line):
                break
        name, body = None, []
        for line in stream:
            if line.startswith("END NETS"):
                break
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                name, body = plain(found[1]), []
            if name in wanted:
                body.append(line)
                if line.rstrip().endswith(";"):
                    lengths[name] = wire_length(" ".join(body)) / scale
            if line.rstrip().endswith(";"):
                name = None
    return lengths


def wire_length(text):
    """Sum of the segment lengths in a net's ROUTED and NEW statements. Via names, RECT patches and
    VIRTUAL jumps add no length."""
    total, routed = 0.0, False
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        routed = True
        point, skip, jump = None, False, False
        for token in re.findall(r"\(([^)]*)\)|\b(RECT|VIRTUAL)\b", piece):
            group, keyword = token
            if keyword == "RECT":
                skip = True
                continue
            if keyword == "VIRTUAL":
                jump = True
                continue
            if skip:
                skip = False
                continue
            values = group.split()
            if len(values) < 2 or (point is None and "*" in values[:2]):
                continue
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None and not jump:
                total += abs(x - point[0]) + abs(y - point[1])
            point, jump = (x, y), False
    return total if routed else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--network", required=True, help="dump of scripts/clock_power.tcl")
    parser.add_argument("--power", required=True, help="report_power and report_power -instances of the window")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the power ran on")
    parser.add_argument("--netlist", required=True, help="netlist of that layout, for the insertion chains")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--clock", default="clk", help="clock whose tree is split into parts")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the typical corner (V)")
    parser.add_argument("--min-pins", type=int, default=1000, help="fewest pins that the activity must reach")
    parser.add_argument("--tolerance-mw", type=float, default=0.0005,
                        help="largest gap between the parts' sum and the Clock group")
    parser.add_argument("--chain", action="append", default=[], metavar="LABEL=PREFIX",
                        help="registers whose insertion chain from the pad is counted, by name prefix")
    parser.add_argument("--window", action="append", default=[], help="a line that names a window, for the record")
    parser.add_argument("--out", help="file that receives the table")
    options = parser.parse_args()

    try:
        groups, rows = read_power(options.power)
        clocks, nets, pins, outputs, flop_rows, annotated = read_network(options.network)
        liberty = read_liberty(options.lib)
        lengths = routed_lengths(options.def_path, set(nets))
        netlist = list(instances(options.netlist))
        if not netlist:
            raise ValueError(f"no cells in {options.netlist}")
    except (OSError, ValueError) as error:
        print(f"clock_power: FAIL, {error}")
        return 1
    if options.clock not in clocks:
        print(f"clock_power: FAIL, no clock {options.clock} in {options.network}")
        return 1
    failures = []
    if annotated < options.min_pins:
        failures.append(f"the activity reached only {annotated} pins")

    # Tree: each clock cell hangs on the driver of its clock input that carries the same clock
    master = {pin["cell"]: pin["master"] for pin in pins}
    driver_of = {name: split_pin(net["driver"])[0] for name, net in nets.items() if "/" in net["driver"]}
    clock_inputs = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for pin in pins:
        if pin["cell"] in outputs:
            if pin["clock"]:
                clock_inputs[pin["cell"]].append(pin)
        else:
            sinks[pin["net"]].append(pin)
    parent, clock_of = {}, {}
    for cell, ports in outputs.items():
        carried = set().union(*(port["clocks"] for port in ports))
        inputs = [pin for pin in clock_inputs[cell] if pin["clocks"] & carried] or clock_inputs[cell]
        if len({pin["net"] for pin in inputs}) != 1:
            failures.append(f"{cell} takes its clock from {len(inputs)} nets")
            continue
        parent[cell] = driver_of.get(inputs[0]["net"])
        clock_of[cell] = sorted(carried)[0] if len(carried) == 1 else ",".join(sorted(carried))

    def is_gate(cell):
        return liberty.get(master.get(cell), {}).get("gate", False)

    def ancestors(cell):
        chain = []
        while parent.get(cell) in outputs and len(chain) <= len(outputs):
            cell = parent[cell]
            chain.append(cell)
        return chain

    def pad_of(cell):
        chain = [cell] + ancestors(cell)
        return chain[-1] if PAD.fullmatch(master.get(chain[-1], "")) else None

    level = {cell: len(ancestors(cell)) for cell in outputs}
    pads = {cell for cell in outputs if PAD.fullmatch(master.get(cell, ""))}
    network = {cell for cell, ports in outputs.items()
               if all(port["all"] for port in ports) and cell not in pads and not MACRO.fullmatch(master.get(cell, ""))}
    for cell in sorted(set(outputs) - network - pads):
        failures.append(f"{cell} ({master.get(cell)}) passes a clock on one output and not another")
    for cell in sorted(network):
        if pad_of(cell) is None:
            failures.append(f"{cell} does not reach a clock pad")

    # Parts of the split clock
    gate_above = {cell: next((a for a in ancestors(cell) if is_gate(a)), None) for cell in network}
    root_gates = sorted(cell for cell in network if is_gate(cell) and gate_above[cell] is None
                        and clock_of[cell] == options.clock)
    upstream = {a for gate in root_gates for a in ancestors(gate)}
    part = {}
    for cell in network:
        if clock_of[cell] != options.clock:
            part[cell] = f"{clock_of[cell]} network"
            continue
        chain = ancestors(cell)
        root = next((a for a in reversed(chain) if a in root_gates), None)
        if REPAIR.fullmatch(cell):
            part[cell] = ("repair buffers, trunk" if cell in upstream else
                          "repair buffers, below gates" if root else "repair buffers, ungated leaves")
        elif cell in root_gates:
            part[cell] = "root gates"
        elif root:
            part[cell] = f"below {root.removesuffix('.u_cell')}"
        elif cell in upstream:
            part[cell] = "trunk"
        else:
            part[cell] = "ungated leaves"

    # Figures of each part
    period = clocks[options.clock]["period"]
    frequency = 1e3 / period
    missing_rows = sorted(cell for cell in network | pads if cell not in rows)
    if missing_rows:
        failures.append(f"{len(missing_rows)} clock cells have no power row, such as {missing_rows[0]}")
    unrouted = sorted(name for name, net in nets.items() if "/" in net["driver"] and lengths.get(name) is None)
    if unrouted:
        failures.append(f"{len(unrouted)} clock nets have no routed wire in the DEF, such as {unrouted[0]}")

    def net_figures(cell):
        wire = cap = switched = 0.0
        for port in outputs[cell]:
            net = nets.get(port["net"])
            if net:
                wire += lengths.get(port["net"]) or 0.0
                cap += net["wire"] + net["pins"]
                switched += (net["wire"] + net["pins"]) * net["density"] / (2 * frequency * 1e6)
        return wire, cap * 1e12, switched * 1e12

    running_sinks = {cell for cell in flop_rows}
    figures = {}
    for cell in network | pads:
        wire, cap, switched = net_figures(cell)
        ck_count = ck_power = 0
        for port in outputs[cell]:
            for sink in sinks[port["net"]]:
                if sink["cell"] in running_sinks:
                    ck_count += 1
                    ck_power += flop_rows[sink["cell"]][0]
        figures[cell] = {"wire": wire, "cap": cap, "switched": switched, "power": rows.get(cell, [0.0] * 4),
                         "flops": ck_count, "flop_power": ck_power}

    def summary(cells):
        cells = list(cells)
        levels = [level[cell] for cell in cells]
        total = {key: sum(figures[cell][key] for cell in cells) for key in ("wire", "cap", "switched", "flops",
                                                                            "flop_power")}
        total["power"] = [sum(figures[cell]["power"][i] for cell in cells) for i in range(4)]
        total["count"] = len(cells)
        total["levels"] = f"{min(levels)}-{max(levels)}" if levels else "-"
        return total

    order = ["trunk", "root gates", "repair buffers, trunk", "repair buffers, below gates",
             "repair buffers, ungated leaves", "ungated leaves"]
    order += sorted(f"below {gate.removesuffix('.u_cell')}" for gate in root_gates)
    order += [f"{name} network" for name in clocks if name != options.clock]
    members = collections.defaultdict(list)
    for cell, name in part.items():
        members[name].append(cell)
    unknown = sorted(set(members) - set(order))
    if unknown:
        failures.append(f"cells in parts outside the table: {', '.join(unknown)}")

    width = max(len(name) for name in order) + 2
    power_widths = (12, 13, 11, 10)
    header = (f"{'part':<{width}}{'cells':>6}{'levels':>8}{'wire um':>10}{'net pF':>9}{'switched pF':>12}"
              f"{'internal mW':>12}{'switching mW':>13}{'leakage mW':>11}{'total mW':>10}{'running flops':>14}"
              f"{'flop CK mW':>11}")

    def powers(values):
        return "".join(f"{value:>{column}.4f}" for value, column in zip(values, power_widths))

    def line(label, entry):
        return (f"{label:<{width}}{entry['count']:>6}{entry['levels']:>8}{entry['wire']:>10.0f}{entry['cap']:>9.3f}"
                f"{entry['switched']:>12.3f}{powers(entry['power'])}{entry['flops']:>14}{entry['flop_power']:>11.4f}")

    lines = options.window + [
        f"activity: {annotated} pins annotated; switched capacitance is net capacitance (extracted wire and pins)"
        f" times toggles per {options.clock} period over two",
        "levels count the clock cells from the pad to the cell, itself included; wire, capacitance and switching"
        " power are booked on the net's driver",
        "",
        header,
    ]
    for name in order:
        if members.get(name) or not name.startswith("repair"):
            lines.append(line(name, summary(members.get(name, []))))
    everything = summary(network)
    lines.append(line("all parts", everything))
    clock_group = groups["Clock"]
    lines.append(f"{'Clock group of the report':<{width}}{'':>45}{powers(clock_group)}")
    gap = everything["power"][3] - clock_group[3]
    lines.append(f"parts less the Clock group: {gap:+.4f} mW")
    if abs(gap) > options.tolerance_mw:
        candidates = sorted(cell for cell in rows if cell not in network and cell not in pads
                            and re.match(r"(clkbuf|clkload|clock_split|macro_clock_buffer)", cell))
        failures.append(f"the parts miss {gap:+.4f} mW of the Clock group; clock-like cells outside the parts: "
                        f"{len(candidates)} ({sum(rows[cell][3] for cell in candidates):.4f} mW)")

    # Trunk cells that lead to one root gate alone
    # These toggle in idle only to bring their gate's clock input to the tree's common latency.
    served = collections.defaultdict(set)
    for pin in pins:
        cell = driver_of.get(pin["net"])
        if cell not in network or gate_above.get(cell) is not None or is_gate(cell) or clock_of[cell] != options.clock:
            continue
        if pin["cell"] in network and not is_gate(pin["cell"]) and clock_of[pin["cell"]] == options.clock:
            continue
        for holder in [cell] + ancestors(cell):
            served[holder].add(pin["cell"])
    private = collections.defaultdict(list)
    for cell, targets in served.items():
        if len(targets) == 1 and next(iter(targets)) in root_gates and cell in network:
            private[next(iter(targets))].append(cell)
    lines.append("")
    lines.append("trunk cells that lead to one root gate alone:")
    for gate in sorted(private, key=lambda gate: -len(private[gate])):
        entry = summary(private[gate])
        lines.append(line(f"  to {gate.removesuffix('.u_cell')}", entry))
    lines.append(line("  all of them", summary([cell for cells in private.values() for cell in cells])))

    # Pads, booked under Pad
    lines.append("")
    lines.append("clock pads, in the Pad group (their output nets' switching power is booked on them):")
    for cell in sorted(pads):
        entry = summary([cell])
        lines.append(line(f"  {cell} ({clock_of[cell]})", entry))

    # Switching power against the switched capacitance
    estimate = everything["switched"] * 1e-12 * options.supply ** 2 * frequency * 1e6 * 1e3
    lines.append("")
    lines.append(f"switched capacitance x {options.supply} V^2 x {frequency:.1f} MHz: {estimate:.4f} mW, "
                 f"report's switching power of the parts {everything['power'][1]:.4f} mW")

    # Running flops and their clock pins, booked under Sequential
    lines.append("")
    for name in clocks:
        flops = [pin for net_sinks in sinks.values() for pin in net_sinks
                 if pin["clocks"] == {name} and liberty.get(pin["master"], {}).get("state")
                 and not MACRO.fullmatch(pin["master"])]
        ungated = [pin for pin in flops
                   if driver_of.get(pin["net"]) in outputs and not is_gate(driver_of[pin["net"]])
                   and not any(is_gate(a) for a in [driver_of[pin["net"]]] + ancestors(driver_of[pin["net"]]))]
        ungated_power = sum(flop_rows.get(pin["cell"], [0.0])[0] for pin in ungated)
        ungated_running = sum(1 for pin in ungated if pin["cell"] in flop_rows)
        whole = sum(rows.get(pin["cell"], [0.0] * 4)[0] for pin in ungated)
        lines.append(f"{name}: {len(flops)} register clock pins, {len(ungated)} ungated ({ungated_running} running "
                     f"in the window), their clock-pin internal power {ungated_power:.4f} mW of {whole:.4f} mW "
                     f"internal power of those flops")
    lines.append(f"flops whose clock runs in the window: {len(flop_rows)}, clock-pin internal power "
                 f"{sum(row[0] for row in flop_rows.values()):.4f} mW (other pins held still)")

    # Insertion chains in the netlist
    cells_by_name = {name: (cell, ports) for cell, name, ports in netlist}
    drivers = {}
    for cell, name, ports in netlist:
        for port, net in ports.items():
            if port in liberty.get(cell, {}).get("outputs", ()) or (PAD.fullmatch(cell) and port == "p2c"):
                drivers[net] = name
    lines.append("")
    for request in options.chain:
        label, _, prefix = request.partition("=")
        registers = [pin for net_sinks in sinks.values() for pin in net_sinks if pin["cell"].startswith(prefix)]
        if not registers:
            failures.append(f"no register clock pin under {prefix}")
            continue
        counts = collections.Counter()
        worst = None
        for pin in registers:
            entry = cells_by_name.get(pin["cell"])
            if entry is None:
                failures.append(f"{pin['cell']} is not in {options.netlist}")
                break
            net = entry[1].get(pin["port"])
            buffers = gates = 0
            path = []
            while net in drivers:
                cell = drivers[net]
                master_name, ports = cells_by_name[cell]
                if PAD.fullmatch(master_name):
                    break
                path.append(cell)
                entry_lib = liberty[master_name]
                if entry_lib["gate"]:
                    gates += 1
                    net = ports[sorted(entry_lib["clocks"])[0]]
                elif len(entry_lib["inputs"]) == 1:
                    buffers += 1
                    net = ports[next(iter(entry_lib["inputs"]))]
                else:
                    failures.append(f"the chain of {pin['cell']} passes {cell} ({master_name})")
                    break
                if len(path) > len(outputs):
                    break
            else:
                failures.append(f"the chain of {pin['cell']} does not reach a pad in the netlist")
            counts[(buffers, gates)] += 1
            if worst is None or buffers > worst[0]:
                worst = (buffers, gates, pin["cell"], path)
            source = driver_of.get(pin["net"])
            if path and (source != path[0] or level.get(source) != buffers + gates):
                failures.append(f"the chain of {pin['cell']} in the netlist ({buffers + gates} cells) differs from the "
                                f"layout's ({level.get(source)} cells)")
        spread = ", ".join(f"{count} with {b} buffers and {g} gates" for (b, g), count in sorted(counts.items()))
        lines.append(f"insertion chain, {label}: {len(registers)} registers, {spread}")
        lines.append(f"  worst {worst[2]}: pad, {', '.join(reversed(worst[3]))}")

    lines.extend(f"clock_power: FAIL, {failure}" for failure in failures)
    lines.append(f"clock_power: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
