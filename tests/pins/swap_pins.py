"""Writes a copy of a DEF with the places of two pins exchanged."""

import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    places = {}
    for name in (first, second):
        pattern = rf"(^\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) )(\( -?\d+ -?\d+ \))"
        match = re.search(pattern, text, re.M | re.S)
        if not match:
            sys.exit(f"swap_pins.py: pin {name} has no place in {source}")
        places[name] = match
    a, b = places[first], places[second]
    if a.start(2) > b.start(2):
        a, b = b, a
    text = text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
