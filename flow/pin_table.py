"""Writes the pin order table of a DEF: each signal pin's edge, layer, offset along the edge and place in order."""

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import read_pins  # noqa: E402


def edge_of(die, x, y):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py DEF OUT.csv")
    die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit(f"pin_table.py: {sys.argv[1]} has no signal pins")

    # Offsets count from the die's lower left corner: x along the north and
    # south edges, y along the west and east edges.
    rows = []
    for name, (layer, x, y) in pins.items():
        edge = edge_of(die, x, y)
        offset = x - die[0] if edge in ("north", "south") else y - die[1]
        rows.append((edge, round(offset, 3), name, layer))
    edges = ["west", "east", "north", "south"]
    rows.sort(key=lambda row: (edges.index(row[0]), row[1], row[2]))

    with open(sys.argv[2], "w", newline="") as out:
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["pin", "edge", "layer", "offset_um", "order"])
        order = {}
        for edge, offset, name, layer in rows:
            order[edge] = order.get(edge, 0) + 1
            table.writerow([name, edge, layer, f"{offset:.3f}", order[edge]])
    print("pin_table.py: " + ", ".join(f"{count} pins on the {edge} edge" for edge, count in order.items()))


if __name__ == "__main__":
    main()
