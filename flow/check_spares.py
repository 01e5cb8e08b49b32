import argparse
import collections
import csv
import os
import re
import sys

import numpy

REACH_LIMIT = 200.0  # um of routed (Manhattan) length from a group
REACH_GRID = 2.0  # um, cell of the reach map
TIE_FANOUT = 8
TIE_REACH = 20.0  # um, tie cell to each of its loads
FANOUT = 8  # Liberty's fanout limit, which binds the clock leaves too
FREE_SINKS = 4  # on a leaf over the filter engine or the control block
SPARE = re.compile(r"^spare_(\d+)_")
KINDS = (
    ("flop", r"sg13g2_sdfrbpq?_\d+"),
    ("inverter", r"sg13g2_inv_\d+"),
    ("buffer", r"sg13g2_buf_\d+"),
    ("nand2", r"sg13g2_nand2_\d+"),
    ("nor2", r"sg13g2_nor2_\d+"),
    ("and2", r"sg13g2_and2_\d+"),
    ("or2", r"sg13g2_or2_\d+"),
    ("xor2", r"sg13g2_xor2_\d+"),
    ("mux2", r"sg13g2_mux2_\d+"),
    ("aoi21", r"sg13g2_a21oi_\d+"),
    ("oai21", r"sg13g2_o21ai_\d+"),
    ("delay", r"sg13g2_dlygate4sd\d_\d+"),
)
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
FLOPS_PER_GROUP = 2
REGIONS = ("filter", "control")


class CheckError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def read_text(path):
    try:
        with open(path) as text_file:
            return text_file.read()
    except OSError as error:
        raise CheckError(str(error))


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        raise CheckError(str(error))


# LEF
class Master:
    def __init__(self, name, width, height, block):
        self.name = name
        self.width = width
        self.height = height
        self.block = block
        self.pins = {}  # name: (direction, use)

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use == "SIGNAL"]

    def flop(self):
        return "CLK" in self.pins and "Q" in self.pins


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{name} in {path} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            master = Master(name, float(size.group(1)), float(size.group(2)), block)
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                master.pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = master
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"site {name} in {path} has no SIZE")
            masters[name] = Master(name, float(size.group(1)), float(size.group(2)), False)
    if not masters:
        raise CheckError("no MACRO in the LEFs")
    return masters


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []  # (site, x, y, count, step) in um
        self.components = {}  # name: [master, x, y]
        self.blockages = []  # placement blockages, (x0, y0, x1, y1) in um
        self.nets = {}  # name: (use, [(component or PIN, pin)])
        self.pin_nets = {}  # (component, pin): net


COMPONENT = re.compile(r"^- (\S+) (\S+) .*;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
CONNECTIONS = re.compile(r"^(\s*\( \S+ \S+ \))*\s*$")
BLOCKAGE = re.compile(r"^- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets_wanted=None):
    """Rows, components, placement blockages and nets. With nets_wanted (a
    function of the net's USE), only those nets are kept."""
    design = Design()
    section = None
    statement = []
    counts = {}
    net_name = None
    net_use = None
    net_pins = None
    header_done = True
    with open_file(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if section == "NETS":
                if net_name is None:
                    if text.startswith("END NETS"):
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise CheckError(f"{path}:{number}: cannot read the net line: {text[:80]}")
                    words = text.split(None, 2)
                    net_name = unescape(words[1])
                    net_use = "SIGNAL"
                    header = words[2] if len(words) > 2 else ""
                    header_done = False
                    net_pins = []
                else:
                    header = text
                if "+ USE " in text:
                    net_use = text.split("+ USE ", 1)[1].split()[0]
                if not header_done:
                    connections = header.split("+", 1)[0].rstrip(";")
                    if not CONNECTIONS.match(connections):
                        raise CheckError(f"{path}:{number}: cannot read the connections of {net_name}")
                    net_pins += [(unescape(inst), pin) for inst, pin in CONNECTION.findall(connections)]
                    header_done = "+" in header or text.endswith(";")
                if text.endswith(";"):
                    counts["NETS"] = counts.get("NETS", 0) + 1
                    if nets_wanted is None or nets_wanted(net_use):
                        design.nets[net_name] = (net_use, net_pins)
                        for pin in net_pins:
                            design.pin_nets[pin] = net_name
                    net_name = None
                continue

            if section in ("COMPONENTS", "BLOCKAGES"):
                if text.startswith("END " + section):
                    if statement:
                        raise CheckError(f"{path}:{number}: unfinished statement in {section}")
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                counts[section] = counts.get(section, 0) + 1
                if section == "COMPONENTS":
                    found = COMPONENT.match(joined)
                    if not found:
                        raise CheckError(f"{path}:{number}: cannot read the component: {joined[:80]}")
                    name, master = found.groups()
                    placement = PLACEMENT.search(joined)
                    if not placement:
                        raise CheckError(f"{path}:{number}: {name} is not placed")
                    x, y = (int(value) / design.units for value in placement.groups())
                    design.components[unescape(name)] = [master, x, y]
                elif joined.startswith("- PLACEMENT"):
                    found = BLOCKAGE.match(joined)
                    if not found:
                        raise CheckError(f"{path}:{number}: cannot read the blockage: {joined[:80]}")
                    design.blockages.append(tuple(int(value) / design.units for value in found.groups()))
                continue

            if text.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                design.die = [value / design.units for value in values]
            elif text.startswith("ROW "):
                found = ROW.match(text)
                if not found:
                    raise CheckError(f"{path}:{number}: cannot read the row: {text}")
                site = found.group(1)
                x, y, count, step = (int(value) for value in found.groups()[1:])
                design.rows.append((site, x / design.units, y / design.units, count, step / design.units))
            else:
                found = re.match(r"^(COMPONENTS|NETS|BLOCKAGES) (\d+) ;$", text)
                if found:
                    section = found.group(1)
                    counts[section + " header"] = int(found.group(2))
    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    for section in ("COMPONENTS", "NETS"):
        if section + " header" not in counts:
            raise CheckError(f"{path} has no {section} section")
    for section in ("COMPONENTS", "NETS", "BLOCKAGES"):
        if section + " header" in counts and counts.get(section, 0) != counts[section + " header"]:
            raise CheckError(f"{path}: {section} says {counts[section + ' header']}, "
                             f"{counts.get(section, 0)} statements read")
    if net_name is not None or statement:
        raise CheckError(f"{path} ends inside a statement")
    return design


# SPARE LIST
def read_list(path):
    regions, channels, groups, cells = {}, [], {}, {}
    with open_file(path) as list_file:
        for number, line in enumerate(list_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "region" and len(words) == 6:
                    regions[words[1]] = tuple(float(value) for value in words[2:])
                elif words[0] == "channel" and len(words) == 5:
                    channels.append(tuple(float(value) for value in words[1:]))
                elif words[0] == "group" and len(words) == 7:
                    groups[words[1]] = (words[2], *(float(value) for value in words[3:]))
                elif words[0] == "cell" and len(words) == 6:
                    cells[words[1]] = (words[2], words[3], float(words[4]), float(words[5]))
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()[:80]}")
    for region in REGIONS:
        if region not in regions:
            raise CheckError(f"{path} has no region {region}")
    if not groups or not cells:
        raise CheckError(f"{path} lists no groups or no cells")
    for name, (_, group, _, _) in cells.items():
        if group not in groups:
            raise CheckError(f"{path}: {name} is in group {group}, which is not listed")
    return regions, channels, groups, cells


def read_used(path, listed):
    used = {}
    if path is None:
        return used
    with open_file(path) as used_file:
        for number, line in enumerate(used_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3:
                raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()[:80]}")
            if words[0] not in listed:
                raise CheckError(f"{path}:{number}: used spare {words[0]} is not in the spare list")
            used[words[0]] = words[2]
    return used


def read_chains(path):
    flops = {}
    current = None
    expected = {}
    with open_file(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: expected 'chain INDEX CLOCK LENGTH'")
                current = int(words[1])
                expected[current] = int(words[3])
            elif current is None or len(words) != 1:
                raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()[:80]}")
            else:
                flops[words[0]] = current
    counted = collections.Counter(flops.values())
    for chain, length in expected.items():
        if counted[chain] != length:
            raise CheckError(f"{path}: chain {chain} lists {counted[chain]} flops, its header says {length}")
    if not expected:
        raise CheckError(f"{path} has no chains")
    return flops


def centre(design, masters, name):
    master, x, y = design.components[name]
    return x + masters[master].width / 2, y + masters[master].height / 2


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def kind_of(master):
    if master in TIES:
        return "tie"
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, master):
            return kind
    return "other"


# REACH
def reach(design, masters, sources):
    """The largest routed (Manhattan) length from any open row site to the
    nearest source, with paths kept out of the macros' boxes, on a grid of
    REACH_GRID um."""
    width = int(numpy.ceil(design.die[2] / REACH_GRID)) + 1
    height = int(numpy.ceil(design.die[3] / REACH_GRID)) + 1
    blocked = numpy.zeros((height, width), dtype=bool)
    macros = []
    for name, (master, x, y) in design.components.items():
        if masters[master].block:
            box = (x, y, x + masters[master].width, y + masters[master].height)
            macros.append(box)
            x0, y0 = int(numpy.ceil(box[0] / REACH_GRID - 0.5)), int(numpy.ceil(box[1] / REACH_GRID - 0.5))
            x1, y1 = int(numpy.floor(box[2] / REACH_GRID - 0.5)), int(numpy.floor(box[3] / REACH_GRID - 0.5))
            blocked[y0:y1 + 1, x0:x1 + 1] = True

    steps = numpy.full((height, width), -1, dtype=numpy.int32)
    front = numpy.zeros((height, width), dtype=bool)
    for x, y in sources:
        column, row = int(x / REACH_GRID), int(y / REACH_GRID)
        if blocked[row, column]:
            raise CheckError(f"a group's centre ({x:.1f}, {y:.1f}) lies in a macro")
        front[row, column] = True
    step = 0
    steps[front] = 0
    while front.any():
        step += 1
        grown = numpy.zeros_like(front)
        grown[1:, :] |= front[:-1, :]
        grown[:-1, :] |= front[1:, :]
        grown[:, 1:] |= front[:, :-1]
        grown[:, :-1] |= front[:, 1:]
        front = grown & ~blocked & (steps < 0)
        steps[front] = step

    # Sites under a placement blockage or a macro take no cell and are left out.
    keepouts = design.blockages + macros
    worst, worst_place, sites, left_out = -1.0, None, 0, 0
    for site, x0, y0, count, step_x in design.rows:
        if site not in masters:
            raise CheckError(f"the site {site} is in no LEF")
        site_height = masters[site].height
        xs = x0 + (numpy.arange(count) + 0.5) * step_x
        open_sites = numpy.ones(count, dtype=bool)
        for bx0, by0, bx1, by1 in keepouts:
            if y0 < by1 and y0 + site_height > by0:
                open_sites &= ~((xs + step_x / 2 > bx0) & (xs - step_x / 2 < bx1))
        left_out += int(count - open_sites.sum())
        xs = xs[open_sites]
        if not len(xs):
            continue
        sites += len(xs)
        values = steps[int((y0 + site_height / 2) / REACH_GRID), (xs / REACH_GRID).astype(int)]
        if (values < 0).any():
            index = int(numpy.argmax(values < 0))
            return float("inf"), (float(xs[index]), y0), sites, left_out
        index = int(numpy.argmax(values))
        if values[index] * REACH_GRID > worst:
            worst = float(values[index] * REACH_GRID)
            worst_place = (float(xs[index]), y0)
    return worst, worst_place, sites, left_out


# CLOCK LEAVES
def leaves(design, masters, diode):
    """Every clock net that clocks a flop: its driver's centre and its loads."""
    found = {}
    for name, (use, pins) in design.nets.items():
        if use != "CLOCK":
            continue
        driver, loads, clocks_flop = None, [], False
        for inst, pin in pins:
            if inst == "PIN":
                driver = driver or inst
                continue
            master = masters[design.components[inst][0]]
            direction = master.pins.get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                driver = inst
            elif master.name != diode:
                loads.append((inst, pin))
                if pin == "CLK" and master.flop():
                    clocks_flop = True
        if clocks_flop and driver not in (None, "PIN"):
            found[name] = (centre(design, masters, driver), frozenset(loads))
    return found


def check(args):
    lefs = [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    masters = read_lefs(os.path.expandvars(path) for path in lefs)
    fillers = set(setting("FILL_CELLS").split())
    diode = setting("DIODE_CELL")
    regions, channels, groups, listed = read_list(args.list)
    chains = read_chains(args.chains)
    used = read_used(args.used, listed)
    design = read_def(args.def_file)
    release = read_def(args.release_def, lambda use: use == "CLOCK")
    for name, (master, _, _) in list(design.components.items()) + list(release.components.items()):
        if master not in masters:
            raise CheckError(f"{name} is a {master}, which is in no LEF")
    failures = []

    # LIST AND LAYOUT
    spares = {name for name in design.components if SPARE.match(name)}
    missing = sorted(set(listed) - spares)
    if missing:
        failures.append(f"{len(missing)} listed spare cells are not in the DEF, such as {missing[0]}")
    moved = 0
    for name, (master, group, x, y) in listed.items():
        if name not in design.components:
            continue
        placed_master, placed_x, placed_y = design.components[name]
        if placed_master != master:
            failures.append(f"{name} is a {placed_master} in the DEF and a {master} in the list")
        if not name.startswith(group + "_"):
            failures.append(f"{name} is listed in group {group}")
        if abs(placed_x - x) > 0.005 or abs(placed_y - y) > 0.005:
            moved += 1

    # Cells that the clock join added under a group's name drive a clock
    # net and are no spares.
    clock_nets = {name for name, (use, _) in design.nets.items() if use == "CLOCK"}
    clock_cells = set()
    for name in spares - set(listed):
        master = masters[design.components[name][0]]
        if any(design.pin_nets.get((name, pin)) in clock_nets for pin in master.outputs()):
            clock_cells.add(name)
        else:
            failures.append(f"{name} is named as a spare and is neither listed nor a clock cell")
    placed = sum(1 for master, _, _ in design.components.values()
                 if master not in fillers and not masters[master].block)
    print(f"spare list: {len(groups)} groups ({len(channels)} SRAM channels), {len(listed)} cells "
          f"({100 * len(listed) / placed:.2f}% of "
          f"{placed} placed cells), {len(clock_cells)} clock cells added for them, {moved} cells moved since the list")

    # GROUP CONTENTS
    flop_types = collections.Counter(master for name, (master, _, _) in design.components.items()
                                     if name not in spares and master.startswith("sg13g2_sdf"))
    if not flop_types:
        raise CheckError(f"{args.def_file} has no scan flops")
    design_flop = flop_types.most_common(1)[0][0]
    members = collections.defaultdict(list)
    for name, (master, group, _, _) in listed.items():
        if name in design.components:
            members[group].append(name)
    tie_loads = collections.Counter()
    worst_tie, worst_tie_pair = 0.0, None
    kind_counts = collections.Counter()
    ties_per_group = []
    for group in sorted(groups):
        cells = members.get(group, [])
        kinds = collections.Counter(kind_of(design.components[name][0]) for name in cells)
        kind_counts.update(kinds)
        ties_per_group.append(kinds["tie"])
        lacking = [kind for kind, _ in KINDS if kinds[kind] == 0]
        if lacking:
            failures.append(f"{group} lacks {', '.join(lacking)}")
        if kinds["flop"] != FLOPS_PER_GROUP and "flop" not in lacking:
            failures.append(f"{group} has {kinds['flop']} flops, not {FLOPS_PER_GROUP}")
        for name in cells:
            master = masters[design.components[name][0]]
            if master.name in TIES:
                continue
            # A used spare is judged by its own edit's checks, and only its output is checked here.
            if name in used:
                if not any((name, pin) in design.pin_nets for pin in master.outputs()):
                    failures.append(f"used spare {name} drives nothing")
                continue
            for pin in master.outputs():
                if (name, pin) in design.pin_nets:
                    failures.append(f"output {name} {pin} is connected to {design.pin_nets[name, pin]}")
            if master.flop():
                if master.name != design_flop:
                    failures.append(f"flop {name} is a {master.name}, not the type of the design's flops ({design_flop})")
                net = design.pin_nets.get((name, "CLK"))
                if net not in clock_nets:
                    failures.append(f"{name} CLK is not on a clock net ({net or 'unconnected'})")
                elif not any(inst == "PIN" or masters[design.components[inst][0]].pins.get(pin, ("",))[0] == "OUTPUT"
                             for inst, pin in design.nets[net][1]):
                    failures.append(f"{name} CLK is on {net}, which has no driver")
                if name in chains:
                    failures.append(f"spare flop {name} is in scan chain {chains[name]}")
            for pin in master.inputs():
                if master.flop() and pin == "CLK":
                    continue
                net = design.pin_nets.get((name, pin))
                driver = None
                if net is not None:
                    for inst, inst_pin in design.nets[net][1]:
                        if inst in design.components and design.components[inst][0] in TIES:
                            driver = inst
                if driver is None:
                    failures.append(f"input {name} {pin} is on no tie net ({net or 'unconnected'})")
                    continue
                level = TIES[design.components[driver][0]]
                if not driver.startswith(group + "_"):
                    failures.append(f"input {name} {pin} is tied by {driver} of another group")
                if master.flop() and ((pin == "RESET_B") != (level == "high")):
                    failures.append(f"flop input {name} {pin} is tied {level}")
                tie_centre, load_centre = centre(design, masters, driver), centre(design, masters, name)
                distance = abs(tie_centre[0] - load_centre[0]) + abs(tie_centre[1] - load_centre[1])
                if distance > worst_tie:
                    worst_tie, worst_tie_pair = distance, (driver, name)
                if distance > TIE_REACH:
                    failures.append(f"tie {driver} is {distance:.1f} um from its load {name} (limit {TIE_REACH:g})")
    for name, (use, pins) in design.nets.items():
        drivers = [inst for inst, _ in pins if inst in design.components and design.components[inst][0] in TIES
                   and SPARE.match(inst)]
        if drivers:
            tie_loads[drivers[0]] = len(pins) - 1
    for tie, count in sorted(tie_loads.items()):
        if count > TIE_FANOUT:
            failures.append(f"tie {tie} drives {count} inputs (limit {TIE_FANOUT})")
    functional = sorted(name for name, (master, _, _) in design.components.items()
                        if name not in spares and master.startswith("sg13g2_sdf") and name not in chains)
    if functional:
        failures.append(f"{len(functional)} functional scan flops are in no chain, such as {functional[0]}")
    others = collections.Counter(design.components[name][0] for names in members.values() for name in names
                                 if kind_of(design.components[name][0]) == "other")
    print(f"groups {len(groups)}: " + ", ".join(f"{kind_counts[kind]} {kind}" for kind, _ in KINDS)
          + f", {kind_counts['tie']} tie" + "".join(f", {count} {master}" for master, count in sorted(others.items())))
    if used:
        free = collections.Counter(kind_of(design.components[name][0]) for name in listed
                                   if name in design.components and name not in used)
        print(f"spares used: {len(used)} ({', '.join(f'{count} {kind}' for kind, count in sorted(collections.Counter(used.values()).items()))}); "
              f"free: " + ", ".join(f"{free[kind]} {kind}" for kind, _ in KINDS))
    print(f"tie cells per group {min(ties_per_group)} to {max(ties_per_group)}, largest fanout "
          f"{max(tie_loads.values(), default=0)} (limit {TIE_FANOUT}), farthest load {worst_tie:.1f} um "
          f"({' to '.join(worst_tie_pair or ())}, limit {TIE_REACH:g} um)")
    print(f"scan chains: {len(chains)} flops, no spare flop among them: "
          f"{'yes' if not any(name in chains for name in spares) else 'no'}, functional scan flops unchained "
          f"{len(functional)}")

    # REACH
    centres = collections.defaultdict(list)
    for group, names in members.items():
        for name in names:
            centres[group].append(centre(design, masters, name))
    sources = [tuple(numpy.mean(points, axis=0)) for points in centres.values()]
    worst, place, sites, left_out = reach(design, masters, sources)
    print(f"reach: {sites} open row sites ({left_out} under blockages left out), largest {worst:.0f} um "
          f"at ({place[0]:.1f}, {place[1]:.2f}) (limit {REACH_LIMIT:g} um, {REACH_GRID:g} um grid)")
    if worst > REACH_LIMIT:
        failures.append(f"reach {worst:.0f} um above {REACH_LIMIT:g} um at ({place[0]:.1f}, {place[1]:.2f})")

    # FREE CLOCK SINKS
    now = leaves(design, masters, diode)
    before = leaves(release, masters, diode)
    full = sum(1 for _, loads in before.values() if len(loads) >= FANOUT)
    print(f"clock leaves: {len(now)} here, {len(before)} in release 1.1 with {full} holding {FANOUT} sinks")
    over = {name: leaf for name, leaf in now.items()
            if any(inside(leaf[0], regions[region]) for region in REGIONS)}
    renewed = {name for name in over if name not in before or before[name][1] != over[name][1]}
    for name in sorted(renewed):
        free = FANOUT - len(over[name][1])
        if free < FREE_SINKS:
            failures.append(f"leaf {name} over the filter engine or control block has {free} free sinks, "
                            f"not {FREE_SINKS} (added or changed against release 1.1)")
    kept = set(over) - renewed
    short = sum(1 for name in kept if FANOUT - len(over[name][1]) < FREE_SINKS)
    total = sum(FANOUT - len(loads) for _, loads in over.values())
    least = min((FANOUT - len(over[name][1]) for name in renewed), default=None)
    print(f"free sinks over the filter engine and control block: {len(over)} leaves, {total} free sinks")
    print(f"  (a) added or changed against release 1.1: {len(renewed)} leaves, fewest free sinks "
          f"{least if least is not None else '-'} (at least {FREE_SINKS})")
    print(f"  (b) unchanged from release 1.1: {len(kept)} leaves, {short} with fewer than {FREE_SINKS} free sinks")
    print(f"  (c) free sinks in all: {total}")
    elsewhere = [name for name in now if name not in over and (name not in before or before[name][1] != now[name][1])]
    print(f"leaves elsewhere added or changed against release 1.1: {len(elsewhere)}, fewest free sinks "
          f"{min((FANOUT - len(now[name][1]) for name in elsewhere), default='-')}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(groups)} spare groups, {len(listed)} spare cells, "
          f"reach {worst:.0f} um, {len(failures)} faults")
    return 1 if failures else 0


def table(args):
    _, _, groups, listed = read_list(args.list)
    used = read_used(args.used, listed)
    design = read_def(args.def_file, lambda use: False)
    rows = []
    for name, (master, group, _, _) in sorted(listed.items()):
        if name not in design.components:
            raise CheckError(f"{name} is listed and is not in {args.def_file}")
        placed_master, x, y = design.components[name]
        if placed_master != master:
            raise CheckError(f"{name} is a {placed_master} in the DEF and a {master} in the list")
        rows.append((name, master, group, f"{x:.2f}", f"{y:.2f}") + ((used.get(name, "free"),) if args.used else ()))
    with open(args.out, "w", newline="") as table_file:
        writer = csv.writer(table_file)
        writer.writerow(("name", "cell", "group", "x_um", "y_um") + (("use",) if args.used else ()))
        writer.writerows(rows)
    print(f"spare table: {len(rows)} cells in {len(groups)} groups, {len(used)} used, {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    checking = modes.add_parser("check")
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--list", required=True)
    checking.add_argument("--chains", required=True)
    checking.add_argument("--release-def", required=True)
    checking.add_argument("--used")
    tabling = modes.add_parser("table")
    tabling.add_argument("--def", dest="def_file", required=True)
    tabling.add_argument("--list", required=True)
    tabling.add_argument("--out", required=True)
    tabling.add_argument("--used")
    args = parser.parse_args()
    try:
        return check(args) if args.mode == "check" else table(args)
    except CheckError as error:
        print(f"FAIL  check_spares.py: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
