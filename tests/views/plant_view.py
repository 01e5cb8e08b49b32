"""Writes a copy of a LEF abstract or Liberty model with one planted fault."""

import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("plant_view.py: unbalanced braces")


def lef_pin(text, pin):
    match = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"plant_view.py: no pin {pin}")
    return match


def model_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"plant_view.py: no pin {pin}")
    return start, block_end(text, start)


def main():
    fault, source, target, pin, *rest = sys.argv[1:]
    text = open(source).read()

    if fault == "lef-layer":
        match = lef_pin(text, pin)
        body = re.sub(r"^(\s*)LAYER \S+ ;", rf"\1LAYER {rest[0]} ;", match.group(1), flags=re.M)
        text = text[:match.start(1)] + body + text[match.end(1):]

    elif fault == "lef-mirror":
        # x becomes the die width less x, so an east pin lies on the west edge
        width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
        match = lef_pin(text, pin)
        body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                      lambda m: f"RECT  {width - float(m.group(3)):.3f} {m.group(2)} {width - float(m.group(1)):.3f} {m.group(4)}",
                      match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]

    elif fault == "lib-shift":
        timing_type, delta = rest[0], float(rest[1])
        start, end = model_pin(text, pin)
        body = text[start:end]
        found = re.search(rf"timing_type : {timing_type};", body)
        if not found:
            sys.exit(f"plant_view.py: {pin} has no {timing_type} arc")
        group_start = body.rfind("timing()", 0, found.start())
        group_end = block_end(body, group_start)
        group = re.sub(r'values\("([^)]*)"\)', lambda m: 'values("' + re.sub(
            r"-?\d+\.?\d*(?:e-?\d+)?", lambda v: f"{float(v.group()) + delta:.5f}", m.group(1)) + '")',
            body[group_start:group_end])
        text = text[:start] + body[:group_start] + group + body[group_end:] + text[end:]

    elif fault == "lib-drop":
        start, end = model_pin(text, pin)
        body = text[start:end]
        while (group_start := body.find("timing()")) >= 0:
            body = body[:group_start] + body[block_end(body, group_start):]
        text = text[:start] + body + text[end:]

    else:
        sys.exit(f"plant_view.py: no fault {fault}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
