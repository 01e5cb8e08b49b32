"""Writes place_pin commands for every port of the floorplan's DEF, by edge and data flow."""

import os
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = re.findall(r"^\s*- (\S+) \+ NET", text[text.index("\nPINS"):text.index("END PINS")], re.M)
    return die, components, [pin.replace("\\", "") for pin in pins]


def macro_heights():
    heights = {}
    for path in os.environ["ADDITIONAL_LEFS"].split():
        text = open(path).read()
        for name, height in re.findall(r"MACRO (\S+).*?SIZE [\d.]+ BY ([\d.]+)", text, re.S):
            heights[name] = float(height)
    return heights


def on_track(value, pitch):
    return round(value / pitch) * pitch


def column(names, middle, pitch):
    """Places names north to south, centred on middle."""
    top = middle + (len(names) - 1) * pitch / 2
    return [(name, top - index * pitch) for index, name in enumerate(names)]


def row(names, start, pitch):
    """Places names west to east from start."""
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def bus(name, width, descending=True):
    bits = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in bits]


def main():
    def_path, tcl_path = sys.argv[1:3]
    die, components, ports = read_def(def_path)
    heights = macro_heights()
    halo = float(os.environ["MACRO_PIN_HALO"])
    x_pitch, y_pitch = 0.48, 0.42

    # DELAY CHANNELS
    # Pair 2c stands above channel c and pair 2c+1 below it.
    pairs = {}
    for name, (master, x, y, orient) in components.items():
        if master == os.environ["DELAY_SRAM"]:
            pairs[int(re.search(r"\[(\d+)\]", name).group(1))] = (y, heights[master])
    lanes = 2 * len(pairs)
    channels = (len(pairs) + 1) // 2
    lanes_per_channel = 4
    places = []

    # WEST EDGE
    # Each channel's lanes enter at its own height, lane order north to south,
    # I bits above Q bits. Valid and epoch go to the middle channel.
    west_pitch = float(os.environ["PIN_PITCH_WEST"])
    for channel in range(channels):
        north_y, _ = pairs[2 * channel]
        if 2 * channel + 1 in pairs:
            south_y, south_height = pairs[2 * channel + 1]
            middle = (north_y - halo + south_y + south_height + halo) / 2
        else:
            # an odd pair count leaves the last channel with one SRAM above it
            middle = north_y - halo - float(os.environ["DELAY_CHANNEL"]) / 2
        first = channel * lanes_per_channel
        last = min(first + lanes_per_channel, lanes)
        names = []
        for lane in range(first, last):
            if channel == channels // 2 and lane == first + (last - first) // 2:
                names += ["ch_valid", "ch_epoch"]
            names += bus("ch_sample", 16 * lane + 16)[:16]
        places += [(name, os.environ["PIN_LAYER_WEST"], die[0], on_track(y, y_pitch))
                   for name, y in column(names, middle, west_pitch)]

    # EAST EDGE
    east_pitch = float(os.environ["PIN_PITCH_EAST"])
    names = ["dm_valid"] + bus("dm_sample", 32)
    middle = (die[1] + die[3]) / 2
    places += [(name, os.environ["PIN_LAYER_EAST"], die[2], on_track(y, y_pitch))
               for name, y in column(names, middle, east_pitch)]

    # NORTH EDGE
    # clk and hclk straddle the middle, test and memory-test pins lie west of
    # them and the AHB pins east, under the bus slave.
    north_pitch = float(os.environ["PIN_PITCH_NORTH"])
    west_group = bus("scan_in", 16, False) + ["scan_en", "test_mode", "bist_start", "bist_done", "bist_fail", "rst_n"]
    east_group = (["hresetn", "hsel"] + bus("htrans", 2) + ["hwrite"] + bus("hsize", 3) + ["hready"]
                  + bus("haddr", 12) + bus("hwdata", 32) + bus("hrdata", 32) + ["hreadyout", "hresp"]
                  + bus("scan_out", 16, False))
    middle = (die[0] + die[2]) / 2
    names = west_group + ["clk", "hclk"] + east_group
    start = middle - (len(west_group) + 0.5) * north_pitch
    places += [(name, os.environ["PIN_LAYER_NORTH"], on_track(x, x_pitch), die[3])
               for name, x in row(names, start, north_pitch)]

    placed = [name for name, *_ in places]
    missing = sorted(set(ports) - set(placed))
    unknown = sorted(set(placed) - set(ports))
    if missing or unknown or len(placed) != len(set(placed)):
        sys.exit(f"pins.py: ports without a place {missing}, places without a port {unknown}")

    with open(tcl_path, "w") as out:
        out.write("# Generated by flow/pins.py from the floorplan's DEF.\n")
        for name, layer, x, y in places:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      "-force_to_die_boundary\n")
    print(f"pins.py: {len(places)} pins, {channels} channels of {lanes_per_channel} lanes")


if __name__ == "__main__":
    main()
