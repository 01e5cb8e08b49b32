"""Traces the scan chains of a layout netlist from each scan_in port to its scan_out port, and compares them with the stitch's chain file."""

import re
import sys
from collections import defaultdict

# Cells that pass a scan or clock signal on, with their input, output and inversion.
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\w+"), "A", "Y", 1),
    (re.compile(r"sg13g2_s?lgcp_\w+"), "CLK", "GCLK", 0),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
# Spare flops stay out of the chains, and are left out of this check by their prefix.
SPARE_PREFIX = "spare_"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def passing(master):
    return next(((data, out, inversion) for pattern, data, out, inversion in PASSING if pattern.fullmatch(master)), None)


def plain(name):
    return name.strip().lstrip("\\").strip()


# NETLIST

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"scan_chains.py: {error}")
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for base in names.replace(",", " ").split():
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = direction
            else:
                ports[base] = direction
    if not cells or not ports:
        sys.exit(f"scan_chains.py: no cells or ports read from {path}")
    return cells, loads, drivers, ports


def scan_loads(net, cells, loads, ports):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", name, inversions))
            step = passing(master)
            if step and pin == step[0] and pins.get(step[1]):
                waiting.append((pins[step[1]], inversions + step[2]))
    return found


def clock_of(name, cells, drivers, ports):
    """The input port behind a flop's clock pin, through buffers, inverters and clock gates, and the inversions."""
    net = cells[name][1].get("CLK", "")
    inversions = 0
    for _ in range(1000):
        if ports.get(net) == "input":
            return net, inversions
        if net not in drivers:
            return None, inversions
        driver, _pin = drivers[net]
        master, pins = cells[driver]
        step = passing(master)
        if not step:
            return None, inversions
        net = pins.get(step[0], "")
        inversions += step[2]
    return None, inversions


# CHAINS

def trace(cells, loads, drivers, ports):
    faults = []
    chains = []
    scan_ins = sorted((port for port in ports if port.startswith("scan_in[")), key=lambda p: int(re.search(r"\d+", p).group()))
    if not scan_ins:
        sys.exit("scan_chains.py: the netlist has no scan_in port")
    for scan_in in scan_ins:
        chain = int(re.search(r"\d+", scan_in).group())
        flops = []
        net = scan_in
        end = None
        inversions = 0
        while end is None:
            targets = scan_loads(net, cells, loads, ports)
            if len(targets) != 1:
                faults.append(f"chain {chain}: after {flops[-1] if flops else scan_in} the chain reaches "
                              f"{len(targets)} scan inputs or ports, not one: {[t[1] for t in targets][:4]}")
                break
            kind, name, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                end = name
                break
            if name in flops or len(flops) > len(cells):
                faults.append(f"chain {chain}: {name} is reached twice")
                break
            flops.append(name)
            net = cells[name][1].get("Q", "")
            if not net:
                faults.append(f"chain {chain}: Q of {name} is not connected")
                break
        if end is None:
            continue
        clocks = {clock_of(flop, cells, drivers, ports) for flop in flops}
        if len(clocks) != 1 or None in {clock for clock, _ in clocks} or any(odd % 2 for _, odd in clocks):
            faults.append(f"chain {chain}: clocked by {sorted(map(str, clocks))}, not by one port on its rising edge")
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: {scan_in} ends at {end}")
        if inversions % 2:
            faults.append(f"chain {chain}: the chain inverts")
        chains.append((chain, scan_in, end, next(iter(clocks))[0], flops))
    return chains, faults


def read_stitch(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains.py: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = (words[2], int(words[3]), [])
        elif current is None:
            sys.exit(f"scan_chains.py: cannot read {path}: {line[:60]}")
        else:
            chains[current][2].append(words[0])
    return chains


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST STITCH_CHAINS OUT")
    cells, loads, drivers, ports = read_netlist(sys.argv[1])
    chains, faults = trace(cells, loads, drivers, ports)
    chained = {flop for *_, flops in chains for flop in flops}
    unchained = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.fullmatch(master) and name not in chained
                       and not name.startswith(SPARE_PREFIX))
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    spares = sum(1 for name, (master, _) in cells.items() if SCAN_FLOP.fullmatch(master) and name.startswith(SPARE_PREFIX))
    print(f"spare flops (prefix {SPARE_PREFIX}) left out of the chain check: {spares}")

    # STITCH FILE
    stitch = read_stitch(sys.argv[2])
    if sorted(stitch) != [chain for chain, *_ in chains]:
        faults.append(f"the stitch lists chains {sorted(stitch)}, the netlist has {[chain for chain, *_ in chains]}")
    for chain, _scan_in, _scan_out, clock, flops in chains:
        if chain not in stitch:
            continue
        stitch_clock, length, order = stitch[chain]
        if (stitch_clock, length, order) != (clock, len(flops), flops):
            first = next((index for index, (a, b) in enumerate(zip(order, flops)) if a != b), min(len(order), len(flops)))
            faults.append(f"chain {chain}: the netlist has {clock} and {len(flops)} flops, the stitch {stitch_clock} and "
                          f"{length}, first apart at place {first + 1}")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(f"scan_chains.py: {len(faults)} faults")

    with open(sys.argv[3], "w") as out:
        out.write("# Scan chains traced in the layout netlist by flow/scan_chains.py (make views).\n")
        out.write("# Each chain line gives the chain, scan input, scan output, clock and length, and the flops follow\n")
        out.write("# in shift order, the first one next to the scan input.\n")
        for chain, scan_in, scan_out, clock, flops in chains:
            out.write(f"chain {chain} {scan_in} {scan_out} {clock} {len(flops)}\n")
            out.writelines(f"{flop}\n" for flop in flops)
    print(f"scan_chains.py: {len(chains)} chains, {sum(len(c[4]) for c in chains)} flops, as the stitch listed them")


if __name__ == "__main__":
    main()
