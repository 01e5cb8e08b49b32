#!/usr/bin/env python3
"""Compares one timing path in two OpenSTA reports, stage by stage.

Usage: path_diff.py BEFORE.rpt AFTER.rpt ENDPOINT

Each report is read in the full format (Fanout, Cap, Slew, Delay, Time,
Description), as sign-off's setup report writes it. The first path to
ENDPOINT (a cell instance name) is taken from each. Stages are matched by
pin name in launch clock, data and capture clock order; a pin found in only
one report is listed as such. The table gives each stage's delay and load
before and after and the change, then the totals of launch clock, data,
capture clock and slack. A report without the path, or a path whose slack
line is missing, is an error.
"""
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def read_path(name, endpoint):
    lines = open(name).read().split("\n")
    start = None
    for index, line in enumerate(lines):
        if line.startswith("Endpoint: ") and line.split()[1].startswith(endpoint):
            start = index
            break
    if start is None:
        sys.exit(f"{name}: no path to {endpoint}")
    section = "launch"
    stages = []
    slack = None
    for line in lines[start + 1:]:
        if line.startswith("Startpoint: "):
            break
        text = line.strip()
        if text.endswith("data arrival time") and section == "data":
            section = "arrival"
            continue
        if re.search(r"clock clk \(rise edge\)", text) and section == "arrival":
            section = "capture"
            continue
        if text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            slack = float(text.split()[0])
            break
        match = ROW.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        if section == "launch" and pin.endswith("/Q"):
            section = "data"
        stages.append({"section": section, "pin": pin, "cell": cell or "",
                       "cap": float(cap) if cap else None, "delay": float(delay)})
    if slack is None:
        sys.exit(f"{name}: the path to {endpoint} has no slack line")
    if not any(stage["section"] == "capture" for stage in stages):
        sys.exit(f"{name}: the path to {endpoint} has no capture clock")
    return stages, slack


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before, slack_before = read_path(sys.argv[1], sys.argv[3])
    after, slack_after = read_path(sys.argv[2], sys.argv[3])
    totals = {}
    print(f"{'section':8} {'pin':60} {'cell':22} {'delay before':>12} {'after':>8} {'change ps':>9} {'cap before':>10} {'after':>8}")
    for section in ("launch", "data", "capture"):
        rows_before = {s["pin"]: s for s in before if s["section"] == section}
        rows_after = {s["pin"]: s for s in after if s["section"] == section}
        order = [s["pin"] for s in before if s["section"] == section]
        order += [p for p in (s["pin"] for s in after if s["section"] == section) if p not in rows_before]
        total = [0.0, 0.0]
        for pin in order:
            b, a = rows_before.get(pin), rows_after.get(pin)
            db = b["delay"] if b else 0.0
            da = a["delay"] if a else 0.0
            total[0] += db
            total[1] += da
            cell = (a or b)["cell"]
            cap_b = f"{b['cap']:.2f}" if b and b["cap"] is not None else "-"
            cap_a = f"{a['cap']:.2f}" if a and a["cap"] is not None else "-"
            note = "" if b and a else (" only after" if a else " only before")
            print(f"{section:8} {pin:60} {cell:22} {db:12.4f} {da:8.4f} {1000 * (da - db):9.1f} {cap_b:>10} {cap_a:>8}{note}")
        totals[section] = total
    for section, (b, a) in totals.items():
        print(f"total {section}: {b:.4f} -> {a:.4f} ns, change {1000 * (a - b):+.1f} ps")
    print(f"slack: {slack_before:.4f} -> {slack_after:.4f} ns, change {1000 * (slack_after - slack_before):+.1f} ps")


if __name__ == "__main__":
    main()
