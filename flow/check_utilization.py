"""Utilization of the core by the placed cells and SRAMs of a DEF, against a limit in percent."""

import os
import re
import sys


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"check_utilization.py: {name} is not set")
    return value


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"check_utilization.py: {error}")


def read_lefs(paths):
    """Width, height and whether it is a block, for every site and macro of the LEFs."""
    sizes = {}
    for path in paths:
        text = read(path)
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)\s*\n(.*?)^END\s+\2\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"check_utilization.py: {name} in {path} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"check_utilization.py: {path} has no {name} section")
    return int(match.group(1)), match.group(2)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_utilization.py DEF LIMIT_PERCENT")
    def_path, limit = sys.argv[1], float(sys.argv[2])
    lefs = [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    sizes = read_lefs(os.path.expandvars(path) for path in lefs)
    fillers = set(setting("FILL_CELLS").split())
    text = read(def_path)

    # DIE, ROWS AND CORE
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"check_utilization.py: {def_path} has no UNITS or DIEAREA line")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
        if not row:
            sys.exit(f"check_utilization.py: cannot read the row line: {line}")
        if row.group(1) not in sizes:
            sys.exit(f"check_utilization.py: the site {row.group(1)} is in no LEF")
        x, y, across, up, step_x, step_y = (int(value) for value in row.groups()[1:])
        rows.append((sizes[row.group(1)], x / units, y / units, across, up, step_x / units, step_y / units))
    if not rows:
        sys.exit(f"check_utilization.py: {def_path} has no rows")

    # Rows are cut around the macros, so the core is the box of the row grid
    # and the rows' own area leaves the macros out.
    left = min(x for _, x, *_ in rows)
    bottom = min(y for _, _, y, *_ in rows)
    right = max(x + (across - 1) * step_x + site[0] for site, x, _, across, _, step_x, _ in rows)
    top = max(y + (up - 1) * step_y + site[1] for site, _, y, _, up, _, step_y in rows)
    core_area = (right - left) * (top - bottom)
    row_area = sum(across * up * site[0] * site[1] for site, _, _, across, up, _, _ in rows)

    # COMPONENTS
    count, body = section(text, "COMPONENTS", def_path)
    statements = [s.strip() for s in body.split(";") if s.strip()]
    if len(statements) != count:
        sys.exit(f"check_utilization.py: COMPONENTS says {count}, {len(statements)} statements read")
    cells = macros = filler_count = 0
    cell_area = macro_area = filler_area = 0.0
    unknown = set()
    unplaced = []
    for statement in statements:
        component = re.match(r"- (\S+) (\S+)", statement)
        if not component:
            sys.exit(f"check_utilization.py: cannot read the component: {statement[:80]}")
        name, master = component.groups()
        if master not in sizes:
            unknown.add(master)
            continue
        if not re.search(r"\+ (PLACED|FIXED|COVER) \(", statement):
            unplaced.append(name)
        width, height, block = sizes[master]
        if master in fillers:
            filler_count += 1
            filler_area += width * height
        elif block:
            macros += 1
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height

    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {right - left:.2f} x {top - bottom:.2f} um "
          f"at ({left:.2f}, {bottom:.2f}), {core_area:.0f} um2")
    print(f"standard cells {cells}, {cell_area:.0f} um2; SRAMs {macros}, {macro_area:.0f} um2; "
          f"fillers left out {filler_count}, {filler_area:.0f} um2")
    print(f"rows {row_area:.0f} um2, filled {100 * cell_area / row_area:.1f}% by the standard cells")

    failures = []
    if unknown:
        failures.append(f"masters in no LEF: {' '.join(sorted(unknown))}")
    if unplaced:
        failures.append(f"{len(unplaced)} components unplaced, {unplaced[:3]}")
    if cells == 0:
        failures.append("no standard cells")
    if utilization > limit:
        failures.append(f"utilization {utilization:.2f}% above {limit:g}%")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: core utilization {utilization:.2f}% (limit {limit:g}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
