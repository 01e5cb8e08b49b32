"""Holds the committed views to the routed block: model slacks to flat slacks in both modes, LEF pins to DEF pins, model pins to LEF pins."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import read_pins  # noqa: E402

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def edge_of(box, x, y):
    gaps = {"west": x - box[0], "south": y - box[1], "east": box[2] - x, "north": box[3] - y}
    return min(gaps, key=gaps.get)


# READING

def read_arcs(path):
    """{(port, side): slack or None} from a report of flow/time_arcs.tcl, which ends with 'end'."""
    arcs = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("it does not end with 'end'")
    for line in lines[:-1]:
        match = re.fullmatch(r"arc (\S+) (max|min) (?:(-?\d+\.\d+) (\S+)|none)", line)
        if not match:
            raise ValueError(f"unparsed line: {line[:80]}")
        port, side, slack, _clock = match.groups()
        arcs[(port, side)] = None if slack is None else float(slack)
    return arcs


def read_lef(path):
    """Size and {pin: (direction, use, layers, x, y)}, the centre taken from the pin's first shape."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
        if not direction or not layers or not rect:
            raise ValueError(f"pin {name} lacks a direction, layer or shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", sorted(set(layers)),
                      (x0 + x1) / 2, (y0 + y1) / 2)
    return (0.0, 0.0, float(size.group(1)), float(size.group(2))), pins


def read_model_pins(path):
    text = open(path).read()
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text))
    if not pins:
        raise ValueError("no pins")
    return pins


def readable(path, reader):
    if not os.path.isfile(path):
        check(False, f"missing file {path}")
        return None
    try:
        return reader(path)
    except ValueError as error:
        check(False, f"cannot read {path}: {error}")
        return None


# CHECKS

def check_timing(corner, flat_path, model_path, ports, tolerance):
    flat = readable(flat_path, read_arcs)
    model = readable(model_path, read_arcs)
    if flat is None or model is None:
        return
    for port in ports:
        for side, role in (("max", "setup"), ("min", "hold")):
            key = (port, side)
            if key not in flat or key not in model:
                check(False, f"{corner} {port} {role}: missing arc, not in the {'flat' if key not in flat else 'model'} report")
            elif flat[key] is None:
                check(False, f"{corner} {port} {role}: missing arc, no path in the routed block")
            elif model[key] is None:
                check(False, f"{corner} {port} {role}: missing arc, no path through the model")
            else:
                apart = model[key] - flat[key]
                check(abs(apart) <= tolerance, f"{corner} {port} {role}: model slack {model[key]:.4f} ns, flat "
                      f"{flat[key]:.4f} ns, {1000 * apart:+.1f} ps (tolerance {1000 * tolerance:g} ps)")


def check_lef(lef_path, def_path):
    lef = readable(lef_path, read_lef)
    if lef is None:
        return None
    if not os.path.isfile(def_path):
        check(False, f"missing file {def_path}")
        return None
    die, def_pins = read_pins(def_path)
    size, lef_pins = lef
    signals = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    check(set(signals) == set(def_pins), f"LEF and DEF: {len(signals)} and {len(def_pins)} signal pins, "
          f"{sorted(set(def_pins) - set(signals))[:3]} missing from the LEF, {sorted(set(signals) - set(def_pins))[:3]} extra")
    sides, layers, places = [], [], []
    for name in sorted(set(signals) & set(def_pins)):
        _direction, _use, lef_layers, x, y = signals[name]
        def_layer, def_x, def_y = def_pins[name]
        def_x, def_y = def_x - die[0], def_y - die[1]
        lef_side = edge_of(size, x, y)
        def_side = edge_of((0.0, 0.0, die[2] - die[0], die[3] - die[1]), def_x, def_y)
        if lef_side != def_side:
            sides.append(f"{name} on the {lef_side} edge, in the DEF {def_side}")
        if lef_layers != [def_layer]:
            layers.append(f"{name} on {'/'.join(lef_layers)}, in the DEF {def_layer}")
        if abs(x - def_x) > 0.01 or abs(y - def_y) > 0.01:
            places.append(f"{name} at ({x:.3f}, {y:.3f}), in the DEF ({def_x:.3f}, {def_y:.3f})")
    check(not sides, "LEF pins on the edges of the DEF" + (f": {len(sides)} not, {sides[:3]}" if sides else ""))
    check(not layers, "LEF pins on the layers of the DEF" + (f": {len(layers)} not, {layers[:3]}" if layers else ""))
    check(not places, "LEF pin centres within 0.01 um of the DEF" + (f": {len(places)} not, {places[:3]}" if places else ""))
    return signals


def check_names(name, lef_path, lib_paths):
    """The LEF macro, the DEF's design and every model's library and cell carry the level's name."""
    for path, pattern, what in [(lef_path, r"^\s*MACRO\s+(\S+)", "LEF macro")] + \
            [(lib, r"^\s*cell\s*\(\s*\"?([^\"\s)]+)", f"{os.path.basename(lib)} cell") for lib in lib_paths]:
        if not os.path.isfile(path):
            continue
        found = re.findall(pattern, open(path).read(), re.M)
        check(found == [name], f"{what} {', '.join(found) or 'missing'}, the level {name}")


def check_model_pins(lib_path, signals):
    pins = readable(lib_path, read_model_pins)
    if pins is None or signals is None:
        return
    odd = sorted(set(pins) ^ set(signals))
    check(not odd, f"{os.path.basename(lib_path)}: {len(pins)} pins, the LEF's signal pins" + (f", not {odd[:3]}" if odd else ""))
    turned = sorted(name for name in set(pins) & set(signals) if pins[name] != signals[name][0])
    check(not turned, f"{os.path.basename(lib_path)}: directions as in the LEF" + (f", not {turned[:3]}" if turned else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--timing", nargs=3, action="append", default=[], metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--ports", required=True)
    parser.add_argument("--shift-timing", nargs=3, action="append", default=[], metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--shift-ports", default="")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    check_names(args.name, args.lef, args.lib)
    signals = check_lef(args.lef, args.def_path)
    for lib in args.lib:
        check_model_pins(lib, signals)
    for corner, flat, model in args.timing:
        check_timing(corner, flat, model, args.ports.split(), args.tolerance)
    for corner, flat, model in args.shift_timing:
        check_timing(f"shift {corner}", flat, model, args.shift_ports.split(), args.tolerance)
    if not args.timing or not args.lib:
        check(False, "no model to check")
    if bool(args.shift_timing) != bool(args.shift_ports.split()):
        check(False, "shift reports without shift ports, or shift ports without reports")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the view checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
