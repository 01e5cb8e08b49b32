"""Fails on router DRC violations or negative slack in the routed block's summary that signoff/pending does not list."""

import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LEVEL = None


def read_summary(path):
    slacks = {}
    violations = None
    for line in open(path):
        found = re.match(r"(\w+) (setup|hold) worst slack (-?[\d.]+) ns", line)
        if found:
            slacks[found.group(1), found.group(2)] = float(found.group(3))
            continue
        found = re.match(r"router DRC violations (\d+)$", line.strip())
        if found:
            violations = int(found.group(1))
    return slacks, violations


def read_pending(path):
    items = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            items.add(line.split()[0])
    return items


def main():
    global LEVEL
    summary, pending, LEVEL = sys.argv[1:]
    slacks, violations = read_summary(summary)
    listed = read_pending(pending)
    failures = []

    # COMPLETE REPORT
    for corner in CORNERS:
        for check in CHECKS:
            if (corner, check) not in slacks:
                failures.append(f"no {corner} {check} slack in {summary}")
    if violations is None:
        failures.append(f"no router DRC count in {summary}")

    # UNLISTED FAILURES
    for (corner, check), slack in sorted(slacks.items()):
        state = "listed" if f"{LEVEL}:slack" in listed else "FAIL"
        if slack < 0:
            print(f"{corner} {check} slack {slack:.3f} ns: {state}")
            if state == "FAIL":
                failures.append(f"{corner} {check} slack {slack:.3f} ns is not in {pending}")
        else:
            print(f"{corner} {check} slack {slack:.3f} ns")
    if violations:
        state = "listed" if f"{LEVEL}:routing" in listed else "FAIL"
        print(f"router DRC violations {violations}: {state}")
        if state == "FAIL":
            failures.append(f"{violations} router DRC violations are not in {pending}")
    elif violations == 0:
        print("router DRC violations 0")

    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
