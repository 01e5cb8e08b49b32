import argparse
import re
import sys


def read_goals(path):
    """The cone comparison's bounds, figure by figure."""
    goals = {}
    figure = None
    for line in open(path):
        match = re.match(r'figure = "(\w+)"', line)
        if match:
            figure = match.group(1)
            goals[figure] = {}
            continue
        match = re.match(r"(min|max) = (\d+)", line)
        if match and figure:
            goals[figure][match.group(1)] = int(match.group(2))
    if not goals:
        sys.exit(f"ERROR: {path} holds no goals")
    return goals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--free-cells", required=True)
    parser.add_argument("--planned-groups", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cones = read_goals(args.cones)
    groups = 0
    spares = 0
    ties = 0
    for line in open(args.spares):
        words = line.split()
        if words and words[0] == "group":
            groups += 1
        elif words and words[0] == "cell":
            spares += 1
            if len(words) > 1 and re.search(r"_tie(low|high)_", words[1]):
                ties += 1
    if groups == 0 or spares == 0:
        sys.exit(f"ERROR: {args.spares} lists no spare groups or cells")
    spare_clock = sum(1 for line in open(args.free_cells) if "spare_clock" in line)

    # The spare cells and their clock tree come on top of the ECO's bounds.
    added = cones["cells_added"]
    lines = [f"# Written by flow/rev2_goals.py from {args.cones} and {args.spares}.", ""]
    lines += ["[[goal]]", 'figure = "cells_added"', f"min = {added['min'] + spares}",
              f"max = {added['max'] + spares + spare_clock}", ""]
    for figure in ("cells_removed", "cells_moved"):
        lines += ["[[goal]]", f'figure = "{figure}"', f"max = {cones[figure]['max']}", ""]
    # Each tie cell and each buffer of the spare tree drives a net of its own,
    # and the tree's root joins one net of the clock tree.
    lines += ["[[goal]]", 'figure = "nets_rerouted"',
              f"max = {cones['nets_rerouted']['max'] + ties + spare_clock + 1}", ""]
    # Counts of the spare groups and cells, held to the plan's count of
    # groups and about 20 cells in each.
    lines += ["[[goal]]", 'figure = "spare_groups"', f'value = "{groups}"', f"min = {args.planned_groups}",
              f"max = {2 * args.planned_groups}", ""]
    lines += ["[[goal]]", 'figure = "spare_cells"', f'value = "{spares}"', f"min = {20 * args.planned_groups}",
              f"max = {2 * 30 * args.planned_groups}", ""]
    with open(args.out, "w") as goals:
        goals.write("\n".join(lines))


if __name__ == "__main__":
    main()
