#!/usr/bin/env python3
"""Samples the resident memory of a sign-off run's processes, by check."""

import argparse
import os
import signal
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="the run's --out folder")
parser.add_argument("--report", required=True)
parser.add_argument("--interval", type=float, default=3.0)
parser.add_argument("--wait", type=float, default=120.0, help="seconds to wait for the run's first process")
parser.add_argument("--stop-below-gb", type=float, default=0.0)
args = parser.parse_args()

out = os.path.realpath(args.out).rstrip("/")
gib = 1024.0 ** 3


def fail(message, status=1):
    print("check_memory: " + message, file=sys.stderr)
    sys.exit(status)


def read(path):
    with open(path, "rb") as handle:
        return handle.read().decode(errors="replace")


def field_kb(text, name):
    for line in text.splitlines():
        if line.startswith(name + ":"):
            return int(line.split()[1]) * 1024
    return 0


def snapshot():
    try:
        pids = [int(name) for name in os.listdir("/proc") if name.isdigit()]
        meminfo = read("/proc/meminfo")
    except OSError as error:
        fail("cannot read /proc: %s" % error, 2)
    if not pids:
        fail("/proc lists no process", 2)

    processes = {}
    for pid in pids:
        try:
            stat = read("/proc/%d/stat" % pid)
            fields = stat[stat.rindex(")") + 2:].split()
            arguments = read("/proc/%d/cmdline" % pid).split("\0")[:-1]
            status = read("/proc/%d/status" % pid)
        except (OSError, ValueError):
            continue
        if fields[0] == "Z":
            continue
        try:
            cwd = os.readlink("/proc/%d/cwd" % pid)
        except OSError:
            cwd = ""
        processes[pid] = {
            "ppid": int(fields[1]),
            "pgid": int(fields[2]),
            "name": stat[stat.index("(") + 1:stat.rindex(")")],
            "arguments": arguments,
            "cwd": cwd,
            "rss": field_kb(status, "VmRSS"),
            "hwm": field_kb(status, "VmHWM"),
        }
    return processes, field_kb(meminfo, "MemAvailable")


def under_out(path):
    path = path.rstrip("/")
    if path == out:
        return ""
    if path.startswith(out + "/"):
        return path[len(out) + 1:]
    return None


def own_label(process):
    # A check's folder names the check; a KLayout deck's report= names the DRC part.
    places = [process["cwd"]]
    for argument in process["arguments"]:
        places.append(argument.split("=", 1)[1] if "=" in argument else argument)
    part = None
    for argument in process["arguments"]:
        if argument.startswith("report="):
            relative = under_out(argument[len("report="):])
            if relative and "/" in relative:
                check, name = relative.split("/", 1)
                part = check + "/" + os.path.splitext(os.path.basename(name))[0]
    if part:
        return part, True
    mentions = False
    for place in places:
        relative = under_out(place)
        if relative is None:
            continue
        mentions = True
        if relative:
            return relative.split("/", 1)[0], True
    return None, mentions


def pss(pid):
    try:
        return field_kb(read("/proc/%d/smaps_rollup" % pid), "Pss")
    except OSError:
        return 0


def run_processes(processes):
    # Our own process and its shells name the folder too, so they are left out.
    skip = set()
    pid = os.getpid()
    while pid in processes and pid not in skip:
        skip.add(pid)
        pid = processes[pid]["ppid"]

    labels = {}
    roots = []
    for pid, process in processes.items():
        if pid in skip:
            continue
        label, mentions = own_label(process)
        if mentions:
            roots.append(pid)
            labels[pid] = label

    children = {}
    for pid, process in processes.items():
        children.setdefault(process["ppid"], []).append(pid)

    members = {}
    pending = [(pid, labels[pid] or "driver") for pid in roots]
    while pending:
        pid, inherited = pending.pop()
        if pid in members or pid in skip:
            continue
        label = labels.get(pid) or own_label(processes[pid])[0] or inherited
        members[pid] = label
        pending.extend((child, label) for child in children.get(pid, []))
    return members


def text_report(stats, total, started, polls):
    lines = [
        "run folder  %s" % out,
        "sampled     every %.1f s, %d samples, %s to %s" % (
            args.interval, polls, clock(started), clock(total["last"])),
        "",
        "%-16s %9s %9s %9s  %-10s %-10s %s" % (
            "check", "rss_gb", "pss_gb", "hwm_gb", "first", "peak_at", "largest process"),
    ]
    for label in sorted(stats, key=lambda name: -stats[name]["rss"]):
        entry = stats[label]
        lines.append("%-16s %9.2f %9.2f %9.2f  %-10s %-10s %s (%.0f s seen)" % (
            label, entry["rss"] / gib, entry["pss"] / gib, entry["hwm"] / gib,
            clock(entry["first"]), clock(entry["rss_at"]), entry["hwm_name"],
            entry["last"] - entry["first"]))
    lines += [
        "",
        "peak of the sum  rss %.2f GB at %s, pss %.2f GB at %s" % (
            total["rss"] / gib, clock(total["rss_at"]), total["pss"] / gib, clock(total["pss_at"])),
        "least MemAvailable  %.2f GB at %s" % (total["available"] / gib, clock(total["available_at"])),
        "",
        "rss_gb and pss_gb are the peaks of each check's sum over its processes at one sample,",
        "hwm_gb is the largest single process's own high-water mark (VmHWM), between samples too.",
    ]
    temporary = args.report + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.report)


def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


if not os.path.isdir(out):
    fail("no run folder %s" % out)

stats = {}
total = {"rss": 0, "rss_at": 0, "pss": 0, "pss_at": 0, "available": float("inf"), "available_at": 0}
started = time.time()
seen = False
empty_polls = 0
polls = 0

while True:
    now = time.time()
    processes, available = snapshot()
    members = run_processes(processes)
    polls += 1

    if not members:
        if seen:
            empty_polls += 1
            if empty_polls >= 2:
                break
        elif now - started > args.wait:
            fail("no process of a run under %s after %.0f s" % (out, args.wait))
        time.sleep(args.interval)
        continue
    seen = True
    empty_polls = 0

    sums = {}
    for pid, label in members.items():
        process = processes[pid]
        entry = sums.setdefault(label, {"rss": 0, "pss": 0, "hwm": 0, "hwm_name": ""})
        entry["rss"] += process["rss"]
        entry["pss"] += pss(pid)
        if process["hwm"] > entry["hwm"]:
            entry["hwm"] = process["hwm"]
            entry["hwm_name"] = "%s[%d]" % (process["name"], pid)

    for label, entry in sums.items():
        record = stats.setdefault(label, {
            "rss": 0, "rss_at": now, "pss": 0, "hwm": 0, "hwm_name": "", "first": now, "last": now})
        record["last"] = now
        if entry["rss"] > record["rss"]:
            record["rss"], record["rss_at"] = entry["rss"], now
        record["pss"] = max(record["pss"], entry["pss"])
        if entry["hwm"] > record["hwm"]:
            record["hwm"], record["hwm_name"] = entry["hwm"], entry["hwm_name"]

    rss_sum = sum(entry["rss"] for entry in sums.values())
    pss_sum = sum(entry["pss"] for entry in sums.values())
    if rss_sum > total["rss"]:
        total["rss"], total["rss_at"] = rss_sum, now
    if pss_sum > total["pss"]:
        total["pss"], total["pss_at"] = pss_sum, now
    if available < total["available"]:
        total["available"], total["available_at"] = available, now
    total["last"] = now
    text_report(stats, total, started, polls)

    # Stop the run's own process groups before the machine runs short, because nothing swaps.
    if args.stop_below_gb and available < args.stop_below_gb * gib:
        leaders = sorted(pid for pid in members if processes[pid]["pgid"] == pid)
        for pid in leaders:
            try:
                os.killpg(pid, signal.SIGTERM)
            except OSError:
                pass
        fail("MemAvailable %.1f GB is under %.1f GB: stopped process groups %s" % (
            available / gib, args.stop_below_gb, leaders), 3)

    time.sleep(max(0.0, args.interval - (time.time() - now)))

total.setdefault("last", time.time())
text_report(stats, total, started, polls)
print("check_memory: %d checks, peak of the sum %.2f GB; %s" % (len(stats), total["rss"] / gib, args.report))
