"""Writes, for each spare cell named in a used-spare list, the tie nets that its pins had in a release netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
TIE_NET = re.compile(r"^spare_\d+_(low|high)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = []
    for line in open(args.used):
        words = line.split()
        if words and not words[0].startswith("#"):
            wanted.append(words[0])

    text = open(args.netlist).read()
    ties = {}
    for master, name, body in INSTANCE.findall(text):
        if name in wanted:
            ties[name] = [(pin, net.strip()) for pin, net in CONNECTION.findall(body)
                          if TIE_NET.match(net.strip())]

    lines = []
    for name in wanted:
        if not ties.get(name):
            sys.exit(f"spare_ties.py: {name} has no tie net in {args.netlist}")
        lines.extend(f"{name} {pin} {net}" for pin, net in ties[name])
    with open(args.out, "w") as out:
        out.write(f"# Written by flow/spare_ties.py from {args.netlist}: spare cell, pin, tie net.\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
