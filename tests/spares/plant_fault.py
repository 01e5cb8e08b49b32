import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_spares  # noqa: E402

TOKEN = re.compile(r"\( (\S+) (\S+) \) ?")
FAULTS = ("no-groups", "full-leaf", "missing-kind", "untied-input", "tie-overload", "tie-far", "reset-low",
          "output-used", "clock-open", "wrong-flop", "in-chain", "unchained-flop", "unlisted-cell", "list-line",
          "no-region", "def-line", "net-line", "no-def")


class Edits:
    def __init__(self):
        self.remove_components = set()
        self.move = {}  # name: (dx, dy) in DEF units
        self.remaster = {}
        self.garble = {}  # name: the line that replaces its statement
        self.remove_pins = set()  # (inst, pin); (inst, None) for every pin of inst
        self.add_pins = {}  # net: [(inst, pin)]
        self.remove_nets = set()
        self.garble_pins = set()


def read_list(path):
    with open(path) as list_file:
        return list_file.read().splitlines()


def listed_cells(lines):
    cells = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "cell":
            cells[words[1]] = words
    return cells


def first_group(lines):
    return next(line.split()[1] for line in lines if line.startswith("group "))


def rewrite_def(source, target, edits):
    # The counts of the sections change with what is removed, so a first
    # pass counts the statements that go.
    removed = {"COMPONENTS": 0, "NETS": 0}
    section = None
    with open(source) as def_file:
        for line in def_file:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                name = check_spares.unescape(line.split()[1])
                if (section == "COMPONENTS" and name in edits.remove_components) or \
                        (section == "NETS" and name in edits.remove_nets):
                    removed[section] += 1

    def keep_token(match):
        inst, pin = match.group(1), match.group(2)
        if (inst, pin) in edits.remove_pins or (inst, None) in edits.remove_pins or inst in edits.remove_components:
            return ""
        if (inst, pin) in edits.garble_pins:
            return f"( {inst} {pin} "
        return match.group(0)

    section = None
    skipping = False
    with open(source) as def_file, open(target, "w") as out:
        for line in def_file:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            found = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", line.strip())
            if found:
                section = found.group(1)
                out.write(f"{section} {int(found.group(2)) - removed[section]} ;\n")
                continue
            if line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                name = check_spares.unescape(words[1])
                if name in edits.remove_components:
                    skipping = not line.rstrip().endswith(";")
                    continue
                if name in edits.garble:
                    line = edits.garble[name] + "\n"
                if name in edits.remaster:
                    line = line.replace(f" {words[2]} ", f" {edits.remaster[name]} ", 1)
                if name in edits.move:
                    dx, dy = edits.move[name]
                    line = re.sub(r"\( (-?\d+) (-?\d+) \)",
                                  lambda m: f"( {int(m.group(1)) + dx} {int(m.group(2)) + dy} )", line, count=1)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    name = check_spares.unescape(line.split()[1])
                    if name in edits.remove_nets:
                        skipping = not line.rstrip().endswith(";")
                        continue
                if "spare_" in line:
                    line = TOKEN.sub(keep_token, line)
                if line.lstrip().startswith("- ") and check_spares.unescape(line.split()[1]) in edits.add_pins:
                    name = line.split()[1]
                    head, tail = line.rstrip("\n").split(name, 1)
                    tokens = " ".join(f"( {inst} {pin} )" for inst, pin in edits.add_pins[name])
                    line = f"{head}{name} {tokens}{tail}\n"
            out.write(line)


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    def_out = os.path.join(args.out, "spares.def")
    list_out = os.path.join(args.out, "spare_cells.txt")
    chains_out = os.path.join(args.out, "scan_chains.txt")
    for path in (def_out, list_out, chains_out):
        if os.path.lexists(path):
            os.remove(path)

    lines = read_list(args.list)
    cells = listed_cells(lines)
    group = first_group(lines)
    edits = Edits()
    chains = None
    fault = args.fault

    # The faults that need the layout's nets read it with the check's own reader.
    if fault in ("full-leaf", "tie-overload", "reset-low", "output-used"):
        lefs = [check_spares.setting("TECH_LEF"), check_spares.setting("SC_LEF")] + \
            check_spares.setting("ADDITIONAL_LEFS").split()
        masters = check_spares.read_lefs(os.path.expandvars(path) for path in lefs)
        design = check_spares.read_def(args.def_file)

    def group_tie_nets(level):
        nets = []
        for name, (use, pins) in design.nets.items():
            if name.startswith(group + "_") and any(design.components.get(inst, [""])[0] == level
                                                    for inst, _ in pins):
                nets.append(name)
        return sorted(nets, key=lambda net: -len(design.nets[net][1]))

    if fault == "no-groups":
        # Every group in the south-west quarter of the core goes.
        points = {words[1]: (float(words[4]), float(words[5])) for words in
                  (line.split() for line in lines) if words and words[0] == "group"}
        right = max(x for x, _ in points.values())
        top = max(y for _, y in points.values())
        gone = {name for name, (x, y) in points.items() if x < 0.4 * right and y < 0.5 * top}
        prefixes = tuple(name + "_" for name in gone)
        lines = [line for line in lines if not (line.startswith("group ") and line.split()[1] in gone)
                 and not (line.startswith("cell ") and line.split()[3] in gone)]
        with open(args.def_file) as def_file:
            section = None
            for line in def_file:
                if line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section and line.lstrip().startswith("- spare_"):
                    name = line.split()[1]
                    if name.startswith(prefixes):
                        (edits.remove_components if section == "COMPONENTS" else edits.remove_nets).add(name)
        print(f"plant: {len(gone)} groups removed")
    elif fault == "full-leaf":
        # Five spare flops of other groups join the leaf of a spare flop over
        # the filter engine or the control block.
        regions, _, _, _ = check_spares.read_list(args.list)
        now = check_spares.leaves(design, masters, check_spares.setting("DIODE_CELL"))
        flops = [name for name, words in sorted(cells.items()) if "_dff_" in name]
        target = None
        for flop in flops:
            net = design.pin_nets.get((flop, "CLK"))
            if net in now and any(check_spares.inside(now[net][0], regions[region]) for region in regions):
                target = net
                break
        if target is None:
            sys.exit("plant: no spare flop's leaf lies over the regions")
        movers = [flop for flop in flops if design.pin_nets.get((flop, "CLK")) != target][:5]
        edits.remove_pins |= {(flop, "CLK") for flop in movers}
        edits.add_pins[target] = [(flop, "CLK") for flop in movers]
        print(f"plant: {len(movers)} flops joined to {target}")
    elif fault == "missing-kind":
        name = f"{group}_mux2_0"
        edits.remove_components.add(name)
        lines = [line for line in lines if not line.startswith(f"cell {name} ")]
    elif fault == "untied-input":
        edits.remove_pins.add((f"{group}_nand2_0", "A"))
    elif fault == "tie-overload":
        low = group_tie_nets("sg13g2_tielo")
        fullest, other = low[0], low[1]
        count = len(design.nets[fullest][1]) - 1
        movers = [(inst, pin) for inst, pin in design.nets[other][1]
                  if "_dff_" not in inst and "_tie" not in inst][:9 - count]
        edits.remove_pins |= set(movers)
        edits.add_pins[fullest] = movers
        print(f"plant: {fullest} takes {len(movers)} inputs from {other}")
    elif fault == "tie-far":
        name = f"{group}_tielow_0"
        edits.move[name] = (40000, 0)
        for index, line in enumerate(lines):
            if line.startswith(f"cell {name} "):
                words = line.split()
                words[4] = f"{float(words[4]) + 40:.2f}"
                lines[index] = " ".join(words)
    elif fault == "reset-low":
        flop = f"{group}_dff_0"
        net = group_tie_nets("sg13g2_tielo")[-1]
        edits.remove_pins.add((flop, "RESET_B"))
        edits.add_pins[net] = [(flop, "RESET_B")]
    elif fault == "output-used":
        net = group_tie_nets("sg13g2_tielo")[-1]
        edits.add_pins[net] = [(f"{group}_inv_0", "Y")]
    elif fault == "clock-open":
        edits.remove_pins.add((f"{group}_dff_0", "CLK"))
    elif fault == "wrong-flop":
        name = f"{group}_dff_0"
        edits.remaster[name] = "sg13g2_sdfrbpq_2"
        lines = [line.replace(" sg13g2_sdfrbpq_1 ", " sg13g2_sdfrbpq_2 ") if line.startswith(f"cell {name} ") else line
                 for line in lines]
    elif fault in ("in-chain", "unchained-flop"):
        with open(args.chains) as chain_file:
            chains = chain_file.read().splitlines()
        header = next(index for index, line in enumerate(chains) if line.startswith("chain "))
        words = chains[header].split()
        if fault == "in-chain":
            chains[header] = " ".join(words[:3] + [str(int(words[3]) + 1)])
            chains.insert(header + 1, f"{group}_dff_0")
        else:
            chains[header] = " ".join(words[:3] + [str(int(words[3]) - 1)])
            del chains[header + 1]
    elif fault == "unlisted-cell":
        lines = [line for line in lines if not line.startswith(f"cell {group}_inv_0 ")]
    elif fault == "list-line":
        lines.append(f"cell {group}_extra sg13g2_inv_1")
    elif fault == "no-region":
        lines = [line for line in lines if not line.startswith("region control ")]
    elif fault == "def-line":
        edits.garble[f"{group}_inv_0"] = f"    - {group}_inv_0;"
    elif fault == "net-line":
        edits.garble_pins.add((f"{group}_inv_0", "A"))

    with open(list_out, "w") as list_file:
        list_file.write("\n".join(lines) + "\n")
    if chains is not None:
        with open(chains_out, "w") as chain_file:
            chain_file.write("\n".join(chains) + "\n")
    else:
        link(args.chains, chains_out)
    if fault == "no-def":
        return 0
    if any(vars(edits).values()):
        rewrite_def(args.def_file, def_out, edits)
    else:
        link(args.def_file, def_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
