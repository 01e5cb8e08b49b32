#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model import fp32  # noqa: E402

SPECIAL_VALUES = [
    0x00000000,  # +0
    0x80000000,  # -0
    0x00000001,  # smallest subnormal
    0x807FFFFF,  # largest subnormal, negative
    0x00800000,  # smallest normal
    0x80800000,
    0x3F800000,  # 1
    0xBF800000,
    0x3FC00000,  # 1.5
    0x20000000,  # 2^-63
    0x5F800000,  # 2^64
    0x7F7FFFFF,  # largest finite
    0xFF7FFFFF,
    0x7F800000,  # infinity
    0xFF800000,
    0x7FC00000,  # quiet NaN
    0x7F800001,  # signalling NaN
    0xFFFFFFFF,  # negative NaN
]


def bits(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def listed_cases():
    """Boundaries that random operands rarely reach."""
    one = 0x3F800000
    minimum_normal = 0x00800000
    cases = [
        # cancellation to zero of both signs
        (one, one, 0xBF800000),
        (0xBF800000, one, one),
        (0x3FC00000, 0x40000000, 0xC0400000),
        (0x80000000, one, 0x80000000),
        (0x80000000, 0x80000000, 0x80000000),
        (0x80000000, one, 0x00000000),
        (0x80000001, one, 0x80000000),
        # product rounding error exposed by cancellation
        (0x3F800001, 0x3F800001, 0xBF800002),
        (0x3F7FFFFF, 0x3F800001, 0xBF800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFE),
        # ties to even at one
        (one, one, 0x33800000),
        (one, one, 0xB3000000),
        (0x3F800001, one, 0x33800000),
        (0x3F800001, one, 0xB3800000),
        (one, one, 0x33800001),
        (0x3F800800, 0x3F800800, 0x00000000),
        (0x3F801000, 0x3F800800, 0x00000000),
        # results at the smallest normal
        (0x1A000000, 0x9A000000, minimum_normal),
        (0x1A000000, 0x99800000, minimum_normal),
        (0x1A000000, 0x99000000, minimum_normal),
        (0x1A000000, 0x1A000000, 0x80800000),
        (0x3F7FFFFF, minimum_normal, 0x00000000),
        (0x3F7FFFFF, 0x00800001, 0x00000000),
        (0x3F000000, 0x00FFFFFF, 0x00000000),
        (0x3F000000, 0x01000000, 0x00000000),
        (0x3F000000, 0x01000001, 0x80800000),
        (0x3F800001, 0x00800000, 0x80800000),
        (0x3FC00000, 0x00800000, 0x80800000),
        (0x3F800000, 0x00FFFFFF, 0x80FFFFFE),
        (0x3F800000, 0x00FFFFFF, 0x80FFFFFF),
        (0x20000000, 0x20000000, 0x00000000),
        (0xA0000000, 0x1F800000, 0x00000000),
        # overflow and the largest finite value
        (0x7F7FFFFF, 0x3F800000, 0x73800000),
        (0x7F7FFFFF, 0x3F800000, 0x73000000),
        (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF),
        (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF),
        (0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (0x5F800000, 0x5F800000, 0x00000000),
        (0x5F800000, 0x5F7FFFFF, 0x00000000),
        (0xDF800000, 0x5F7FFFFF, 0x7F7FFFFF),
        (0x7F000000, 0x40000000, 0xFF7FFFFF),
        # addend far above and far below the product
        (one, one, 0x4C000000),
        (one, one, 0xCC000000),
        (0x3F800001, 0x3F800001, 0x4C800000),
        (0x3F800001, 0x3F800001, 0xCC800000),
        (0x4C000000, 0x4C000000, one),
        (0x4C000000, 0x4C000000, 0xBF800000),
        (0x4C000001, 0x4C000000, 0xBF800000),
        (0x7F000000, 0x7F000000, 0x00800000),
        (0x00800000, 0x00800000, 0x7F7FFFFF),
        (0x00800000, 0x80800000, 0x00800000),
        # invalid operations
        (0x7F800000, 0x00000000, one),
        (0x00000000, 0xFF800000, 0x7F800000),
        (0x7F800000, 0x00000001, one),
        (0x7F800000, one, 0xFF800000),
        (0xFF800000, 0xBF800000, 0xFF800000),
        (one, 0x7FC00001, 0x7F800000),
    ]
    return cases


def special_cases():
    return [(a, b, c) for a in SPECIAL_VALUES for b in SPECIAL_VALUES for c in SPECIAL_VALUES]


def random_significand(generator, kind):
    if kind == "short":
        width = generator.randint(1, 13)
        return (generator.getrandbits(width) << (23 - width + 1)) & 0x7FFFFF
    if kind == "edge":
        return generator.choice([0, 1, 2, 0x400000, 0x7FFFFE, 0x7FFFFF, 0x3FFFFF, 0x7FF000])
    return generator.getrandbits(23)


def random_case(generator):
    """One case from a mix of raw patterns, near cancellation, ties and range ends."""
    mode = generator.randrange(6)
    kind = generator.choice(["full", "full", "short", "edge"])
    signs = [generator.getrandbits(1) for _ in range(3)]
    if mode == 0:
        return tuple(generator.getrandbits(32) for _ in range(3))
    if mode == 1:
        # addend near the product
        a_exponent = generator.randint(64, 190)
        b_exponent = generator.randint(64, 190)
        c_exponent = a_exponent + b_exponent - 127 + generator.randint(-50, 30)
    elif mode == 2:
        # addend anywhere
        a_exponent = generator.randint(1, 254)
        b_exponent = generator.randint(1, 254)
        c_exponent = generator.randint(0, 255)
    elif mode == 3:
        # results around the smallest normal
        a_exponent = generator.randint(1, 126)
        b_exponent = 127 - a_exponent + generator.randint(-40, 3)
        c_exponent = generator.choice([0, 1, 1, 2, generator.randint(1, 30)])
    elif mode == 4:
        # results around the largest finite value
        a_exponent = generator.randint(127, 254)
        b_exponent = 254 + 127 - a_exponent + generator.randint(-3, 1)
        c_exponent = generator.choice([254, 253, generator.randint(200, 255)])
    else:
        # massive cancellation against the rounded product
        a = bits(signs[0], generator.randint(90, 160), random_significand(generator, kind))
        b = bits(signs[1], generator.randint(90, 160), random_significand(generator, kind))
        rounded_product = fp32.mul(a, b)
        nudge = generator.randint(-3, 3)
        return a, b, (rounded_product ^ 0x80000000) + nudge
    a_exponent = min(max(a_exponent, 0), 255)
    b_exponent = min(max(b_exponent, 0), 255)
    c_exponent = min(max(c_exponent, 0), 255)
    a = bits(signs[0], a_exponent, random_significand(generator, kind))
    b = bits(signs[1], b_exponent, random_significand(generator, kind))
    c = bits(signs[2], c_exponent, random_significand(generator, kind))
    return a, b, c


def random_cases(seed, count):
    generator = random.Random(seed)
    return [random_case(generator) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=24000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "cases" / "fma" / "vectors.hex"))
    arguments = parser.parse_args()

    cases = listed_cases() + special_cases() + random_cases(arguments.seed, arguments.random)
    with open(arguments.output, "w") as output:
        output.write("// Generated by tests/unit/fma/gen_vectors.py from model/fp32.py, do not edit.\n")
        for a, b, c in cases:
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            c &= 0xFFFFFFFF
            output.write(f"{a:08x}_{b:08x}_{c:08x}_{fp32.fma(a, b, c):08x}\n")
    print(f"{len(cases)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
