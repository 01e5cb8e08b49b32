#!/usr/bin/env python3
"""Read-after-write check of the update schedule, with one planted hazard that must be caught."""
import math
import os
import random
import re
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import cordic, fp32  # noqa: E402
from model import filter as kalman  # noqa: E402


def schedules():
    generator = random.Random(3)
    for antennas in (6, 8, 10, 12):
        model = kalman.FilterModel(antennas)
        full = (1 << antennas) - 1
        masks = {0, full, 1, 1 << (antennas - 1), full & ~0b1001}
        masks.update(generator.randrange(full + 1) for _ in range(6))
        for mask in sorted(masks):
            for doppler in (False, True):
                yield antennas, mask, doppler, model.schedule(mask, doppler)
        yield antennas, None, None, model.init_schedule()


def planted():
    """The first measurement's gains moved one cycle early, before the reciprocal is visible."""
    schedule = kalman.FilterModel(12).schedule()
    for op in schedule.ops:
        if op.kind == "fma" and op.detail["destination"][0] == "gain":
            op.cycle -= 1
            op.visible -= 1
        if op.kind == "fma" and op.detail["destination"] == ("gain", 13):
            break
    try:
        kalman.check_hazards(schedule)
    except kalman.HazardError as error:
        return str(error)
    return None


def reciprocal_error():
    """Largest error of seed plus two Newton steps, in units in the last place."""
    generator = random.Random(5)
    worst = Fraction(0)
    for _ in range(20000):
        variance = fp32.to_bits(10 ** generator.uniform(-35, 35))
        reciprocal, stored = kalman.seed(variance)
        for _ in range(2):
            error = fp32.fma(kalman.negate(stored), reciprocal, kalman.ONE)
            reciprocal = fp32.fma(reciprocal, error, reciprocal)
        exact = 1 / Fraction(fp32.from_bits(variance))
        unit = Fraction(2) ** (((reciprocal >> 23) & 0xFF) - 150)
        worst = max(worst, abs(Fraction(fp32.from_bits(reciprocal)) - exact) / unit)
    return float(worst)


def cordic_error():
    """Largest CORDIC error against atan2, in units of 2^-16 turn."""
    generator = random.Random(9)
    worst = 0.0
    for _ in range(20000):
        magnitude = 10 ** generator.uniform(0, 11.7)
        angle = generator.uniform(0, 2 * math.pi)
        in_phase = int(round(magnitude * math.cos(angle)))
        quadrature = int(round(magnitude * math.sin(angle)))
        if in_phase == 0 and quadrature == 0:
            continue
        exact = math.atan2(quadrature, in_phase) / (2 * math.pi) * 65536
        difference = (cordic.phase(in_phase, quadrature) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(difference))
    return worst


def rtl_table(path, name):
    """Decimal entries of a constant table in an RTL file."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(name):]
    body = body[body.index("'{") + 2:body.index("};")]
    return [int(value) for value in re.findall(r"'d(\d+)", body)]


def tables(root=ROOT):
    """The reciprocal seeds and CORDIC angles typed into the RTL against the model."""
    misses = []
    if rtl_table(os.path.join(root, "rtl", "filter_engine.sv"), "SEED_TABLE [64]") != kalman.SEED_TABLE:
        misses.append("seed table")
    if rtl_table(os.path.join(root, "rtl", "cordic_phase.sv"), "ANGLES [ITERATIONS]") != cordic.ANGLES:
        misses.append("CORDIC angles")
    return misses


def main():
    failures = 0
    misses = tables(os.environ.get("RTL_ROOT", ROOT))
    for miss in misses:
        print(f"FAIL {miss} in the RTL differs from the model")
    failures += len(misses)
    if not misses:
        print("RTL seed table and CORDIC angles match the model")
    count = 0
    for antennas, mask, doppler, schedule in schedules():
        try:
            kalman.check_hazards(schedule)
            count += 1
        except kalman.HazardError as error:
            print(f"FAIL antennas {antennas} mask {mask} doppler {doppler}: {error}")
            failures += 1
    print(f"{count} schedules free of hazards")

    caught = planted()
    if caught is None:
        print("FAIL planted hazard not caught")
        failures += 1
    else:
        print(f"planted hazard caught: {caught}")

    for antennas in (6, 8, 10, 12):
        figures = kalman.worst_case(antennas)
        print(f"antennas {antennas}: update {figures['dump_to_idle']} cycles from the dump, "
              f"margin {figures['margin']} cycles to the load")

    reciprocal = reciprocal_error()
    print(f"reciprocal error {reciprocal:.3f} ulp")
    if reciprocal > 1.0:
        failures += 1
    phase = cordic_error()
    print(f"CORDIC error {phase:.3f} x 2^-16 turn")
    if phase > 1.0:
        failures += 1

    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
