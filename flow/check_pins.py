"""Holds the pins of a DEF to the edges, layers and order of the floorplan."""

import os
import re
import sys

AHB = ("hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp")

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"check_pins.py: {name} is not set")
    return value


def split(name):
    """Bus name and bit, or the name and None for a single pin."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# READING

def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_pins.py: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\s*$(.*?)^END PINS\s*$", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"check_pins.py: {path} lacks UNITS, DIEAREA or PINS")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    pins = {}
    blocks = [block.strip() for block in section.group(2).split(";") if block.strip()]
    if len(blocks) != int(section.group(1)):
        sys.exit(f"check_pins.py: PINS says {section.group(1)}, {len(blocks)} pins read")
    for block in blocks:
        head = re.match(r"- (\S+) \+ NET (\S+)", block)
        if not head:
            sys.exit(f"check_pins.py: cannot read the pin: {block[:80]}")
        if "+ SPECIAL" in block:
            continue
        name = head.group(1).replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if len(layers) != 1 or len(place) != 1:
            sys.exit(f"check_pins.py: pin {name} has {len(layers)} shapes and {len(place)} places, not one each")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = place[0]
        dx, dy = (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
                  "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]
        pins[name] = (layer, (int(x) + dx) / units, (int(y) + dy) / units)
    return die, pins


# ORDER RULES

def runs(names):
    """Consecutive stretches of one bus, as (bus, [bits])."""
    found = []
    for name in names:
        bus, bit = split(name)
        if found and found[-1][0] == bus and bit is not None and found[-1][1]:
            found[-1][1].append(bit)
        else:
            found.append((bus, [bit] if bit is not None else []))
    return found


def check_buses(edge, names, descending):
    """Each bus lies in one stretch with its bits in order. descending None takes either direction."""
    stretches = [(bus, bits) for bus, bits in runs(names) if bits]
    for bus in sorted({bus for bus, _ in stretches}):
        parts = [bits for name, bits in stretches if name == bus]
        bits = parts[0]
        falling = descending if descending is not None else bits[-1] < bits[0]
        steps = {b - a for a, b in zip(bits, bits[1:])}
        check(len(parts) == 1 and steps <= {-1 if falling else 1},
              f"{edge}: {bus} in one stretch, bits {'descending' if falling else 'ascending'}"
              + ("" if len(parts) == 1 else f" (split in {len(parts)})"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pins.py DEF")
    die, pins = read_pins(sys.argv[1])
    layers = {edge: setting(f"PIN_LAYER_{edge.upper()}") for edge in ("west", "east", "north")}
    pitches = {edge: float(setting(f"PIN_PITCH_{edge.upper()}")) for edge in ("west", "east", "north")}
    check(len(pins) > 0, f"{len(pins)} signal pins")

    # EDGES AND LAYERS
    # ch_ pins enter on the west edge and dm_ pins leave on the east, and the
    # rest, the AHB bus among them, sit on the north edge.
    edges = {"west": [], "east": [], "north": []}
    strays = {"west": [], "east": [], "north": []}
    for name, (layer, x, y) in pins.items():
        edge = "west" if name.startswith("ch_") else "east" if name.startswith("dm_") else "north"
        gap = {"west": x - die[0], "east": die[2] - x, "north": die[3] - y}[edge]
        edges[edge].append(name)
        if gap > 1.0 or layer != layers[edge]:
            strays[edge].append(f"{name} on {layer} {gap:.2f} um in")
    for edge, names in edges.items():
        check(names and not strays[edge], f"{edge}: {len(names) - len(strays[edge])} of {len(names)} pins "
              f"at the edge on {layers[edge]}" + (f", not {strays[edge][:3]}" if strays[edge] else ""))

    # SPACING
    for edge, names in edges.items():
        axis = 1 if edge in ("west", "east") else 0
        spots = sorted(pins[n][1 + axis] for n in names)
        gap = min((b - a for a, b in zip(spots, spots[1:])), default=pitches[edge])
        check(gap >= pitches[edge] - 0.001, f"{edge}: closest pins {gap:.2f} um apart, pitch {pitches[edge]:g} um")

    # WEST ORDER
    # Lanes enter in lane order from north to south, each with its 16 bits
    # from 16k+15 (I) down to 16k (Q).
    west = sorted(edges["west"], key=lambda n: -pins[n][2])
    samples = [n for n in west if n.startswith("ch_sample[")]
    lanes = len(samples) // 16
    expected = [f"ch_sample[{16 * lane + bit}]" for lane in range(lanes) for bit in range(15, -1, -1)]
    wrong = [(index, got, want) for index, (got, want) in enumerate(zip(samples, expected)) if got != want]
    check(len(samples) == 16 * lanes and lanes > 0 and not wrong,
          f"west: {lanes} lanes of ch_sample north to south in lane and bit order"
          + (f", first out of order at place {wrong[0][0]}: {wrong[0][1]} where {wrong[0][2]} belongs" if wrong else ""))
    for name in ("ch_valid", "ch_epoch"):
        if name not in pins:
            check(False, f"west: {name} is missing")
            continue
        index = west.index(name)
        before = [n for n in west[:index] if n.startswith("ch_sample[")]
        check(len(before) % 16 == 0, f"west: {name} between two lanes, after {len(before) // 16} of them")

    # EAST ORDER
    # dm_valid sits at one end of dm_sample, whose bits run from 31 in the
    # north to 0 in the south, around the middle of the edge.
    east = sorted(edges["east"], key=lambda n: -pins[n][2])
    check_buses("east", east, True)
    check("dm_valid" in east and east.index("dm_valid") in (0, len(east) - 1), "east: dm_valid at an end of dm_sample")
    middle = (die[1] + die[3]) / 2
    spread = [pins[n][2] for n in east]
    check(east and abs((min(spread) + max(spread)) / 2 - middle) < 0.05 * (die[3] - die[1]),
          "east: dm_ pins around the middle of the edge")

    # NORTH ORDER
    # clk and hclk are neighbours at the middle of the edge, with the AHB pins
    # together on one side of them. Every bus lies in one stretch in bit order.
    north = sorted(edges["north"], key=lambda n: pins[n][1])
    check_buses("north", north, None)
    if "clk" in north and "hclk" in north:
        clocks = sorted((north.index("clk"), north.index("hclk")))
        middle = (die[0] + die[2]) / 2
        check(clocks[1] - clocks[0] == 1 and all(abs(pins[c][1] - middle) < 0.05 * (die[2] - die[0])
                                                  for c in ("clk", "hclk")),
              "north: clk and hclk side by side at the middle of the edge")
        bus = [index for index, name in enumerate(north) if split(name)[0] in AHB]
        check(len(bus) > 0 and bus[-1] - bus[0] + 1 == len(bus) and (bus[0] > clocks[1] or bus[-1] < clocks[0]),
              f"north: {len(bus)} AHB pins together on one side of the clocks")
    else:
        check(False, "north: clk and hclk present")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the pin checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
