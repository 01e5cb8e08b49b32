import argparse
import hashlib
import re
import sys


def read_def(path):
    """Components with master, status and place, and a hash of each net's text."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            fields = text.split()
            name = fields[1]
            if section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", text)
                place = match.groups() if match else None
                components[name] = (fields[2], place)
            else:
                nets[name] = hashlib.blake2b(text.encode(), digest_size=16).hexdigest()
    if not components or not nets:
        sys.exit(f"ERROR: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--except", dest="except_out", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--clock-cells", default=r"_clock_buffer$", help="regular expression of added clock tree cells")
    parser.add_argument("--reason", default=None)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    new_cells = {line.strip() for line in open(args.new_cells) if line.strip()}

    # A filler that comes back with the same name, master and place is the
    # same cell. Every other start cell that is gone or stands elsewhere is
    # listed, fillers too.
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in start_cells
                   if name in final_cells and start_cells[name] != final_cells[name])
    added = sorted(name for name in final_cells if name not in start_cells)
    unexpected = sorted(name for name in added
                        if name not in new_cells and not name.startswith("FILLER_"))
    if unexpected:
        sys.exit(f"ERROR: {len(unexpected)} cells were added outside the ECO's list, such as {unexpected[0]}")
    logic_moved = [name for name in moved if not name.startswith("FILLER_")]
    if logic_moved:
        sys.exit(f"ERROR: {len(logic_moved)} start cells moved, such as {logic_moved[0]}")

    rerouted = sorted(name for name in start_nets if name in final_nets and start_nets[name] != final_nets[name])
    nets_added = sorted(name for name in final_nets if name not in start_nets)
    nets_removed = sorted(name for name in start_nets if name not in final_nets)

    # Sign-off leaves fillers out of the frozen comparison and prints the
    # layout's own names, so that is what the list holds.
    names = sorted(name for name in removed + moved if not name.startswith("FILLER_"))

    # A new flop is a new sink of the clock tree, and a new leaf buffer a new
    # cell of it, which sign-off's clock_tree item counts as changes.
    names += sorted(name for name in added if re.match(r"sg13g2_s?df", final_cells[name][0])
                    or re.search(args.clock_cells, name))
    with open(args.except_out, "w") as fragment:
        fragment.write(f"# Written by flow/eco_frozen.py: the start cells that {args.eco} removes or moves "
                       f"at {args.level}, and its new clock sinks.\n")
        fragment.write("[frozen]\n")
        fragment.write("except = [\n")
        for name in names:
            fragment.write(f"  '{name}',\n")
        fragment.write("]\n")
        reason = args.reason or (f"{args.eco} removes the gates of the changed cones that drive nothing any more, "
                                 f"with their repair buffers and antenna diodes, and clocks its new flops from "
                                 f"leaves of the tree")
        fragment.write(f'reason = "{reason}"\n')

    logic_added = [name for name in added if not name.startswith("FILLER_")]
    logic_removed = [name for name in removed if not name.startswith("FILLER_")]
    fillers_changed = len([name for name in removed + moved if name.startswith("FILLER_")])
    lines = [
        f"cells added {len(added)} ({len(logic_added)} logic, {len(added) - len(logic_added)} fillers)",
        f"cells removed {len(removed)} ({len(logic_removed)} logic, {len(removed) - len(logic_removed)} fillers)",
        f"cells moved {len(moved)} (fillers only)",
        f"start fillers removed or moved {fillers_changed}",
        f"nets rerouted {len(rerouted)}",
        f"nets added {len(nets_added)}",
        f"nets removed {len(nets_removed)}",
    ]
    with open(args.figures, "w") as figures:
        figures.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
