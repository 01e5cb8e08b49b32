"""Writes a Verilog wrapper that holds one instance of a Liberty model's cell, each port wired straight to its pin."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_wrapper.py MODEL.lib OUT.v")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"model_wrapper.py: {error}")
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    pins = re.findall(r"\bpin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text)
    if not cell or not pins:
        sys.exit(f"model_wrapper.py: no cell or no pins in {sys.argv[1]}")

    # Bits of a bus become one vector port.
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, (direction, set()))[1].add(bit)

    names = sorted(ports)
    lines = [f"module {cell.group(1)}_wrapper ({', '.join(names)});"]
    for base in names:
        direction, bits = ports[base]
        width = "" if bits == {None} else f"[{max(bits)}:{min(bits)}] "
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {cell.group(1)} block ({', '.join(f'.{base}({base})' for base in names)});")
    lines.append("endmodule")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
