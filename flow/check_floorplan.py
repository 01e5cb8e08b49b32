"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import os
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
PASSING = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_slgcp", "sg13g2_lgcp")

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# READING

def read_lefs(paths):
    """Size, class and pin directions of every macro of the LEFs."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = (width, height, block, pins)
    return masters


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    design["die"] = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["core"] = [min(int(r[0]) for r in rows) / units, min(int(r[1]) for r in rows) / units,
                      max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units, 0.0]

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    design["components"] = {
        clean(name): (master, int(x) / units, int(y) / units, orient)
        for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)}
    design["unplaced"] = len(re.findall(r"^\s*- \S+ \S+[^;]*?\+ UNPLACED", section, re.M))

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = clean(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if "+ SPECIAL" in block or not place:
            continue
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        design.setdefault("inputs", set())
        if "DIRECTION INPUT" in block:
            design["inputs"].add(name)
    design["pins"] = pins

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        wiring = block.split("+ ROUTED", 1)
        terminals = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", wiring[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
        nets[clean(head.group(1))] = (terminals, layers)
    design["nets"] = nets

    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special))

    blockages = re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]) \
        if "\nBLOCKAGES" in text else []
    design["blockages"] = [[int(v) / units for v in box] for box in blockages]
    return design, rows


def floorplan_cells(path):
    """Masters of every component of the floorplan's DEF, placed or not."""
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return re.findall(r"^\s*- \S+ (\S+)", section, re.M)


def scan_equivalents(path):
    """The scan swap's pairs of plain and scan flops."""
    body = re.search(r"set scan_equivalent \{(.*?)\}", open(path).read(), re.S).group(1)
    words = body.split()
    return dict(zip(words[0::2], words[1::2]))


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS

def main():
    def_path, floorplan_path = sys.argv[1:3]
    env = os.environ
    masters = read_lefs([env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split())
    design, rows = read_def(def_path)
    components = design["components"]
    die = design["die"]
    units = design["units"]
    row_height = masters["sg13g2_inv_1"][1]
    core = design["core"]
    core[3] = max(int(r[1]) for r in rows) / units + row_height
    # Rows are cut around macros, so the core is taken from the row grid's
    # bounding box, which the macros' own rows-free halos do not shrink.
    width, height = core[2] - core[0], core[3] - core[1]

    # OUTLINE AND UTILIZATION
    check(env["CORE_UTILIZATION"] == "56" and float(env["CORE_WIDTH_OVER_HEIGHT"]) == 1.5,
          f"settings: utilization {env['CORE_UTILIZATION']}%, width over height {env['CORE_WIDTH_OVER_HEIGHT']}")
    check(abs(width / height - 1.5) < 0.005, f"core {width:.2f} x {height:.2f} um, ratio {width / height:.4f}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(die[:2] == [0.0, 0.0] and die_width > die_height and abs(die_width / die_height / 1.5 - 1) < 1e-4,
          f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.1f} um2, "
          f"ratio {die_width / die_height:.5f}, long side east-west")
    margins = [core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3]]
    check(min(margins) >= 10.0, "core margins " + ", ".join(f"{m:.2f}" for m in margins) + " um west, east, south, north")

    # The floorplan's utilization counts the netlist's cells with the scan swap's
    # growth, as the floorplan script sized the core from them.
    swap = scan_equivalents("flow/scan_cells.tcl")
    start_area = 0.0
    for master in floorplan_cells(floorplan_path):
        start_area += masters[swap.get(master, master)][0] * masters[swap.get(master, master)][1]
    start = 100 * start_area / (width * height)
    check(abs(start - float(env["CORE_UTILIZATION"])) < 0.5,
          f"utilization {start:.2f}% at the floorplan ({start_area:.0f} um2 with the scan swap and SRAMs)")
    check(design["unplaced"] == 0, f"{design['unplaced']} cells unplaced")
    cell_area = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values() if not masters[c[0]][2])
    macro_area = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values() if masters[c[0]][2])
    utilization = 100 * (cell_area + macro_area) / (width * height)
    target = float(env["CORE_UTILIZATION"])
    check(target - 1 <= utilization <= target + 8,
          f"utilization {utilization:.1f}% of the core after placement (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2)")

    # MACROS
    delay = {}
    covariance = []
    for name, component in components.items():
        if component[0] == env["DELAY_SRAM"]:
            delay[int(re.search(r"\[(\d+)\]", name).group(1))] = (name, component)
        elif component[0] == env["COVARIANCE_SRAM"]:
            covariance.append((name, component))
    check(len(delay) >= 3 and len(covariance) == 1,
          f"{len(delay)} delay SRAMs and {len(covariance)} covariance SRAM")
    halo, pin_halo = float(env["MACRO_HALO"]), float(env["MACRO_PIN_HALO"])
    check(halo == 40 and 10 <= pin_halo <= 20, f"settings: halo {halo:g} um outside, {pin_halo:g} um on the pin side")

    keep_outs = []
    channels = []
    for channel in range(len(delay) // 2):
        north_name, north = delay[2 * channel]
        south_name, south = delay[2 * channel + 1]
        north_box, south_box = box_of(north, masters), box_of(south, masters)
        check(north[3] == "N" and south[3] == "FS",
              f"channel {channel}: pair {2 * channel} {north[3]} above pair {2 * channel + 1} {south[3]}")
        gap = north_box[1] - south_box[3]
        check(150 <= gap <= 190 and north_box[0] == south_box[0],
              f"channel {channel}: {gap:.1f} um between the facing pin edges")
        check(north_box[0] - core[0] >= halo,
              f"channel {channel}: SRAMs {north_box[0] - core[0]:.2f} um from the west core edge")
        channels.append((south_box[3] + pin_halo, north_box[1] - pin_halo, north_box[2]))
        keep_outs.append([north_box[0] - halo, north_box[1] - pin_halo, north_box[2] + halo, north_box[3] + halo])
        keep_outs.append([south_box[0] - halo, south_box[1] - halo, south_box[2] + halo, south_box[3] + pin_halo])
    if len(delay) % 2:
        last = len(delay) - 1
        north_name, north = delay[last]
        north_box = box_of(north, masters)
        check(north[3] == "N" and north_box[0] - core[0] >= halo,
              f"channel {last // 2}: pair {last} {north[3]} alone above its channel")
        keep_outs.append([north_box[0] - halo, north_box[1] - pin_halo, north_box[2] + halo, north_box[3] + halo])
        channels.append((north_box[1] - float(env["DELAY_CHANNEL"]), north_box[1] - pin_halo, north_box[2]))
    tops = [box_of(delay[p][1], masters)[3] for p in sorted(delay)]
    check(tops == sorted(tops, reverse=True), "delay pairs stacked north to south in pair order")
    for name, component in covariance:
        box = box_of(component, masters)
        check(component[3] == "N" and core[3] - box[3] >= halo and core[3] - box[3] < halo + 2 * row_height
              and box[0] > core[0] + width / 2,
              f"covariance SRAM {component[3]} at the north edge, {core[3] - box[3]:.2f} um below it, east half")
        keep_outs.append([box[0] - halo, box[1] - pin_halo, box[2] + halo, box[3] + halo])

    # KEEP-OUTS
    intruders = [name for name, component in components.items() if not masters[component[0]][2]
                 and any(overlap(box_of(component, masters), k) for k in keep_outs)]
    check(not intruders, f"{len(intruders)} cells inside SRAM halos {intruders[:3]}")
    check(len(design["blockages"]) >= len(keep_outs), f"{len(design['blockages'])} placement blockages")

    # CHANNEL USE
    for index, (bottom, top, east) in enumerate(channels):
        inside = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values()
                     if not masters[c[0]][2] and core[0] <= c[1] < east and bottom <= c[2] < top)
        share = 100 * inside / ((east - core[0]) * (top - bottom))
        print(f"      channel {index}: {share:.0f}% of its rows used")

    # PINS
    pins = design["pins"]
    check(all(layer in LAYERS[1:5] for layer, _, _ in pins.values()), "signal pins on Metal2 to Metal5")
    sides = {}
    for name, (layer, x, y) in pins.items():
        nearest = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))
        sides[name] = nearest[1]
    west = [n for n in pins if n.startswith("ch_")]
    east = [n for n in pins if n.startswith("dm_")]
    north = [n for n in pins if not n.startswith(("ch_", "dm_"))]
    check(all(sides[n] == "west" for n in west), f"{len(west)} ch_ pins on the west edge")
    check(all(sides[n] == "east" for n in east), f"{len(east)} dm_ pins on the east edge")
    check(all(sides[n] == "north" for n in north), f"{len(north)} other pins on the north edge")
    east_y = [pins[n][2] for n in east]
    check(abs((min(east_y) + max(east_y)) / 2 - (die[1] + die[3]) / 2) < 0.05 * (die[3] - die[1]),
          "dm_ pins at the middle of the east edge")
    for clock in ("clk", "hclk"):
        check(abs(pins[clock][1] - (die[0] + die[2]) / 2) < 0.05 * (die[2] - die[0]),
              f"{clock} at {pins[clock][1]:.1f} um, the middle of the north edge")

    lanes = len(delay) * 2
    per_channel = 4
    spans = []
    for lane in range(lanes):
        ys = [pins[f"ch_sample[{16 * lane + bit}]"][2] for bit in range(16)]
        spans.append((min(ys), max(ys)))
        bottom, top, _ = channels[lane // per_channel]
        check(bottom <= min(ys) and max(ys) <= top,
              f"lane {lane} pins at {min(ys):.1f} to {max(ys):.1f} um, inside channel {lane // per_channel}")
    check(all(spans[k][0] > spans[k + 1][1] for k in range(lanes - 1)), "lanes in order north to south")

    # ROUTING LAYERS
    low, high = env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]
    check(low in LAYERS[:5] and high == "Metal5" and LAYERS.index(low) <= LAYERS.index(high),
          f"settings: signals routed on {low} to {high}")
    wired = set().union(*(layers for _, layers in design["nets"].values()))
    check(not wired & {"TopMetal1", "TopMetal2"}, f"signal wiring on {sorted(wired) or 'no layer yet'}")
    check("TopMetal2" not in design["special_layers"] and "TopMetal1" in design["special_layers"],
          f"supply wiring on {sorted(design['special_layers'])}")

    # SCAN
    flops = {name: c[0] for name, c in components.items() if c[0] in SCAN_FLOPS | PLAIN_FLOPS}
    plain = [name for name, master in flops.items() if master in PLAIN_FLOPS]
    check(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    pin_net = {}
    drivers = {}
    for net, (terminals, _) in design["nets"].items():
        for inst, pin in terminals:
            pin_net[inst, pin] = net
            if pin in design["inputs"] if inst == "PIN" else masters[components[inst][0]][3].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def source(net):
        """The port that drives a net through buffers, inverters and clock gates."""
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst in (None, "PIN"):
                return pin
            master = components[inst][0]
            if not master.startswith(PASSING):
                return inst
            inputs = [p for p, d in masters[master][3].items() if d == "INPUT" and p not in ("GATE", "SCE")]
            net = pin_net.get((inst, inputs[0]))
        return None

    enables = {source(pin_net.get((name, "SCE"))) for name in flops}
    check(enables == {"scan_en"}, f"scan enables come from {sorted(map(str, enables))}")
    own = sum(source(pin_net.get((name, "SCD"))) == name for name in flops)
    if own == len(flops):
        print(f"NOTE  chains not stitched yet: every SCD is tied to its own Q")
    else:
        loads = defaultdict(list)
        for (inst, pin), net in pin_net.items():
            loads[net].append((inst, pin))
        chained = set()

        def advance(net, port):
            """Next unchained flop on the scan path from a net, through buffers and inverters, or the port."""
            queue, seen = [net], {net}
            while queue:
                here = queue.pop(0)
                nexts = sorted(i for i, p in loads[here] if p == "SCD" and i not in chained)
                if nexts:
                    return nexts[0], here
                if ("PIN", port) in loads[here]:
                    return "PIN", here
                for inst, pin in loads[here]:
                    if inst != "PIN" and pin == "A" and components[inst][0].startswith(PASSING[:2]):
                        after = pin_net.get((inst, "X") if (inst, "X") in pin_net else (inst, "Y"))
                        if after is not None and after not in seen:
                            seen.add(after)
                            queue.append(after)
            return None, None

        for chain in range(16):
            clock = "hclk" if chain == 15 else "clk"
            port = f"scan_out[{chain}]"
            net, length, clocks, ends = pin_net.get(("PIN", f"scan_in[{chain}]")), 0, set(), False
            while net is not None:
                found, _ = advance(net, port)
                if found == "PIN":
                    ends = True
                    break
                if found is None:
                    break
                chained.add(found)
                clocks.add(source(pin_net.get((found, "CLK"))))
                length += 1
                net = pin_net.get((found, "Q"))
            check(length > 0 and ends and clocks == {clock},
                  f"chain {chain}: {length} flops on {sorted(map(str, clocks))}, reaches {port}")
        check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} flops in a chain")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
