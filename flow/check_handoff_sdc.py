"""Holds a hand-off SDC to the mode's own: it reads alone, cleanly, and gives the same worst slacks on the routed block."""

import argparse
import re
import sys

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_facts(path):
    """{(check, group): ns or None} and other lines, from a report of flow/sdc_timing.tcl, which ends with 'end'."""
    slacks, other = {}, {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("it does not end with 'end'")
    for line in lines[:-1]:
        match = re.fullmatch(r"slack (setup|hold) (all|inputs|outputs) (-?\d+\.\d+|none)", line)
        if match:
            check_name, group, value = match.groups()
            slacks[(check_name, group)] = None if value == "none" else float(value)
        elif re.fullmatch(r"(reference|mean|helper) .+", line):
            other.setdefault(line.split()[0], []).append(line.split(None, 1)[1])
        else:
            raise ValueError(f"unparsed line: {line[:80]}")
    return slacks, other


def readable(path, reader):
    try:
        return reader(path)
    except OSError as error:
        check(False, f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        check(False, f"cannot read {path}: {error}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    # ALONE
    text = readable(args.sdc, lambda path: open(path).read())
    if text is not None:
        body = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
        sourced = [line.strip() for line in body if re.match(r"\s*(source|include|read_sdc)\b", line)]
        check(not sourced, f"{args.name}: reads no other file" + (f", not {sourced[:2]}" if sourced else ""))
        helper = sorted(set(re.findall(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b", "\n".join(body))))
        check(not helper, f"{args.name}: calls no sign-off helper" + (f", not {helper}" if helper else ""))

    # CLEAN READ
    log = readable(args.log, lambda path: open(path).read().splitlines())
    if log is not None:
        warnings = [line for line in log if re.search(r"\b(warning|error)\b", line, re.I)]
        check(not warnings, f"{args.name}: the timer read it with no error or warning"
              + (f", not {len(warnings)}: {warnings[:3]}" if warnings else ""))

    # SAME SLACKS
    facts = readable(args.facts, read_facts)
    reference = readable(args.reference, read_facts)
    if facts is not None:
        check(facts[1].get("helper") == ["absent"], f"{args.name}: the helper is not loaded after the read, "
              f"{(facts[1].get('helper') or ['unreported'])[0]}")
    if facts is not None and reference is not None:
        for key, expected in sorted(reference[0].items()):
            label = f"{args.name}: worst {key[0]} slack, {'all paths' if key[1] == 'all' else 'paths ' + ('from' if key[1] == 'inputs' else 'to') + ' the ' + key[1]}"
            found = facts[0].get(key, "missing")
            if found == "missing" or found is None or expected is None:
                check(found == expected, f"{label}: {found}, with the mode's own SDC {expected}")
                continue
            apart = found - expected
            check(abs(apart) <= args.tolerance, f"{label}: {found:.6f} ns, with the mode's own SDC {expected:.6f} ns, "
                  f"{1000 * apart:+.3f} ps (tolerance {1000 * args.tolerance:g} ps)")
        if len(reference[0]) != 6:
            check(False, f"{args.name}: {len(reference[0])} slacks in {args.reference}, not 6")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the hand-off SDC checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
