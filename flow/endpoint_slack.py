"""Setup slack of named endpoints, and the worst, in sign-off timing runs.

Usage: endpoint_slack.py ENDPOINT_PIN LABEL=STA_TSV...

Each STA_TSV is the sta.tsv that sign-off's timing group writes for one mode
and corner. A missing file or endpoint is an error.
"""
import sys


def setup_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks[fields[5]] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    if not slacks:
        sys.exit(f"{path}: no setup slack")
    return slacks


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    endpoint = sys.argv[1]
    runs = [argument.split("=", 1) for argument in sys.argv[2:]]
    print(f"{'run':24} {'worst':>9} {'endpoint':>9}  worst endpoint")
    first = None
    for label, path in runs:
        slacks = setup_slacks(path)
        if endpoint not in slacks:
            sys.exit(f"{path}: no setup slack at {endpoint}")
        worst_pin, (worst, _) = min(slacks.items(), key=lambda item: item[1][0])
        value = slacks[endpoint][0]
        change = "" if first is None else f" ({1000 * (value - first):+.1f} ps)"
        first = value if first is None else first
        print(f"{label:24} {worst:9.4f} {value:9.4f}{change}  {worst_pin}")


if __name__ == "__main__":
    main()
