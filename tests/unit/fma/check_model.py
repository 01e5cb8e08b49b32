#!/usr/bin/env python3
import argparse
import multiprocessing
import pathlib
import sys
from fractions import Fraction

import numpy

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model import fp32  # noqa: E402
import gen_vectors  # noqa: E402

MINIMUM_NORMAL = Fraction(1, 1 << 126)
OVERFLOW = Fraction(1 << 128)


# EXACT REFERENCE

def decode(bits):
    """('nan' | 'inf' | 'finite', sign, Fraction value) with subnormals as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "finite", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "finite", sign, -value if sign else value


def encode(value):
    """Nonzero Fraction to FP32 bits: 24-bit significand rounded half to even, then range."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    significand = round(magnitude / Fraction(2) ** (power - 23))
    if significand == 1 << 24:
        significand >>= 1
        power += 1
    rounded = significand * Fraction(2) ** (power - 23)
    if rounded >= OVERFLOW:
        return (sign << 31) | 0x7F800000
    if rounded < MINIMUM_NORMAL:
        return sign << 31
    return (sign << 31) | ((power + 127) << 23) | (significand - (1 << 23))


def reference(a, b, c):
    a_kind, a_sign, a_value = decode(a)
    b_kind, b_sign, b_value = decode(b)
    c_kind, c_sign, c_value = decode(c)
    product_sign = a_sign ^ b_sign
    if "nan" in (a_kind, b_kind, c_kind):
        return 0x7FC00000
    if "inf" in (a_kind, b_kind):
        if a_value == 0 or b_value == 0:
            return 0x7FC00000
        if c_kind == "inf" and c_sign != product_sign:
            return 0x7FC00000
        return (product_sign << 31) | 0x7F800000
    if c_kind == "inf":
        return (c_sign << 31) | 0x7F800000
    total = a_value * b_value + c_value
    if total == 0:
        both_zero = (a_value == 0 or b_value == 0) and c_value == 0
        return ((product_sign & c_sign) << 31) if both_zero else 0
    return encode(total)


def check_chunk(arguments):
    seed, count = arguments
    failures = []
    for a, b, c in gen_vectors.random_cases(seed, count):
        a &= 0xFFFFFFFF
        b &= 0xFFFFFFFF
        c &= 0xFFFFFFFF
        expected = reference(a, b, c)
        actual = fp32.fma(a, b, c)
        if actual != expected:
            failures.append((a, b, c, actual, expected))
    return count, failures


# FLOAT64 CROSS-CHECK

def float64_check(seed, count):
    """Compare with float64 arithmetic wherever a*b+c is exact in float64 and normal in FP32."""
    cases = numpy.array(gen_vectors.random_cases(seed, count), dtype=numpy.int64) & 0xFFFFFFFF
    patterns = cases.astype(numpy.uint32)
    exponent = (patterns >> 23) & 0xFF
    flushed = numpy.where(exponent == 0, patterns & 0x80000000, patterns).astype(numpy.uint32)
    with numpy.errstate(all="ignore"):
        operands = flushed.view(numpy.float32).astype(numpy.float64)
        a, b, c = operands[:, 0], operands[:, 1], operands[:, 2]
        product = a * b
        total = product + c
        # two-sum error term of product + c
        virtual = total - product
        error = (product - (total - virtual)) + (c - virtual)
        exact = numpy.isfinite(total) & (error == 0)
        usable = exact & ((total == 0) | (numpy.abs(total) >= 2.0 ** -126))
        usable |= numpy.isnan(total) | numpy.isinf(total)
        expected = total.astype(numpy.float32).view(numpy.uint32)
    expected = numpy.where(numpy.isnan(total), numpy.uint32(0x7FC00000), expected)
    compared = 0
    for index in numpy.nonzero(usable)[0]:
        a_bits, b_bits, c_bits = (int(value) for value in patterns[index])
        # float64 can overflow on an exact sum that rounds back into range, so skip those
        if numpy.isinf(total[index]) and not numpy.isinf(operands[index]).any():
            continue
        actual = fp32.fma(a_bits, b_bits, c_bits)
        compared += 1
        if actual != int(expected[index]):
            return compared, (a_bits, b_bits, c_bits, actual, int(expected[index]))
    return compared, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1_000_000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1000)
    arguments = parser.parse_args()

    # listed and special cases against the exact reference
    fixed = gen_vectors.listed_cases() + gen_vectors.special_cases()
    for a, b, c in fixed:
        expected = reference(a, b, c)
        actual = fp32.fma(a, b, c)
        if actual != expected:
            print(f"FAIL fixed {a:08x} {b:08x} {c:08x}: model {actual:08x}, reference {expected:08x}")
            return 1
    print(f"fixed cases: {len(fixed)} agree with the exact reference")

    # random cases against the exact reference
    chunk = 25_000
    chunks = [(arguments.seed + index, min(chunk, arguments.count - index * chunk))
              for index in range((arguments.count + chunk - 1) // chunk)]
    checked = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for count, failures in pool.imap_unordered(check_chunk, chunks):
            checked += count
            for a, b, c, actual, expected in failures[:5]:
                print(f"FAIL random {a:08x} {b:08x} {c:08x}: model {actual:08x}, reference {expected:08x}")
            if failures:
                return 1
    print(f"random cases: {checked} agree with the exact reference")

    # random cases against float64
    compared, failure = float64_check(arguments.seed - 1, arguments.count)
    if failure:
        a, b, c, actual, expected = failure
        print(f"FAIL float64 {a:08x} {b:08x} {c:08x}: model {actual:08x}, float64 {expected:08x}")
        return 1
    print(f"float64 cross-check: {compared} exact cases agree")

    # helpers
    helper_checks = [
        (fp32.to_bits(1.0), 0x3F800000),
        (fp32.to_bits(-0.0), 0x80000000),
        (fp32.to_bits(1e-40), 0x00000000),
        (fp32.to_bits(1e39), 0x7F800000),
        (fp32.to_bits(1.0 + 2.0 ** -24), 0x3F800000),
        (fp32.to_bits(1.0 + 3 * 2.0 ** -24), 0x3F800002),
        (fp32.int_to_fp32(16777217), 0x4B800000),
        (fp32.int_to_fp32(16777219), 0x4B800002),
        (fp32.int_to_fp32(-3), 0xC0400000),
        (fp32.int_to_fp32(0), 0x00000000),
        (fp32.fp32_to_int_rne(0x40200000, 0), 2),
        (fp32.fp32_to_int_rne(0xC0600000, 0), -4),
        (fp32.fp32_to_int_rne(0x3E800000, 32), 1 << 30),
        (fp32.fp32_to_int_rne(0x3F000000, 32), fp32.INT32_MAX),
        (fp32.fp32_to_int_rne(0xBF000000, 32), fp32.INT32_MIN),
        (fp32.fp32_to_int_rne(0xBF000001, 32), fp32.INT32_MIN),
        (fp32.fp32_to_int_rne(0x7FC00000, 0), 0),
        (fp32.fp32_to_int_rne(0xFF800000, 0), fp32.INT32_MIN),
        (fp32.fp32_to_int_rne(0x3F000000, 0), 0),
        (fp32.fp32_to_int_rne(0x3FC00000, 0), 2),
        (fp32.fp32_to_int_rne(0x00400000, 200), 0),
    ]
    for index, (actual, expected) in enumerate(helper_checks):
        if actual != expected:
            print(f"FAIL helper check {index}: {actual:#x}, expected {expected:#x}")
            return 1
    for value in range(-70000, 70000, 7):
        bits = fp32.int_to_fp32(value)
        if fp32.from_bits(bits) != float(numpy.float32(value)):
            print(f"FAIL int_to_fp32({value})")
            return 1
        if fp32.fp32_to_int_rne(bits, 0) != value:
            print(f"FAIL fp32_to_int_rne round trip at {value}")
            return 1
    print(f"helpers: {len(helper_checks)} listed checks and the integer round trip agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
