import math
import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


# DECODING

def _fields(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def is_nan(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def is_infinity(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def is_zero(bits):
    """True for zeros and for subnormals, which count as zero."""
    _, exponent, _ = _fields(bits)
    return exponent == 0


def _finite_value(bits):
    """(sign, significand, power) with value = significand * 2^power, subnormals as zero."""
    sign, exponent, fraction = _fields(bits)
    if exponent == 0:
        return sign, 0, 0
    return sign, fraction | (1 << 23), exponent - 150


# ROUNDING

def _round_shift(magnitude, shift):
    """magnitude / 2^shift rounded to nearest, ties to even."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_pack(sign, magnitude, power):
    """Round sign * magnitude * 2^power to FP32 bits.

    The significand is rounded to 24 bits with an unbounded exponent first.
    A rounded value below 2^-126 is flushed to zero, one of 2^128 or more
    becomes infinity.
    """
    if magnitude == 0:
        return sign << 31
    shift = magnitude.bit_length() - 24
    significand = _round_shift(magnitude, shift)
    if significand >> 24:
        significand >>= 1
        shift += 1
    exponent = power + shift + 150
    if exponent >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# FUSED MULTIPLY-ADD

def fma(a, b, c):
    """a * b + c on FP32 bit patterns with a single rounding."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = ((a ^ b) >> 31) & 1
    addend_sign = (c >> 31) & 1

    # infinities
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinity(c) and addend_sign != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    # exact sum
    _, a_significand, a_power = _finite_value(a)
    _, b_significand, b_power = _finite_value(b)
    _, c_significand, c_power = _finite_value(c)
    product = a_significand * b_significand
    product_power = a_power + b_power
    if product == 0 and c_significand == 0:
        return (product_sign & addend_sign) << 31
    if product == 0:
        return round_pack(addend_sign, c_significand, c_power)
    if c_significand == 0:
        return round_pack(product_sign, product, product_power)
    power = min(product_power, c_power)
    signed_product = product << (product_power - power)
    signed_addend = c_significand << (c_power - power)
    if product_sign:
        signed_product = -signed_product
    if addend_sign:
        signed_addend = -signed_addend
    total = signed_product + signed_addend

    # exact cancellation gives +0 under round to nearest
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), power)


def add(a, b):
    return fma(a, 0x3F800000, b)


def mul(a, b):
    """a * b, as fma with -0 as the addend, which never changes the product."""
    return fma(a, b, SIGN_BIT)


# CONVERSIONS

def to_bits(value):
    """Python float to FP32 bits, rounded to nearest even and flushed like fma."""
    if value != value:
        return CANONICAL_NAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if value in (float("inf"), float("-inf")):
        return (sign << 31) | POSITIVE_INFINITY
    numerator, denominator = abs(value).as_integer_ratio()
    power = -(denominator.bit_length() - 1)
    return round_pack(sign, numerator, power)


def from_bits(bits):
    """FP32 bits to a Python float, exactly as IEEE 754 reads them (no flush)."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def int_to_fp32(value):
    """Integer to FP32 bits, exact where representable, else rounded to nearest even."""
    sign = 1 if value < 0 else 0
    if value == 0:
        return 0
    return round_pack(sign, abs(value), 0)


def fp32_to_int_rne(bits, scale_log2):
    """value * 2^scale_log2 rounded half to even, saturated to the int32 range.

    NaN gives 0, infinities and out-of-range values saturate to INT32_MAX or
    INT32_MIN, and subnormals count as zero.
    """
    if is_nan(bits):
        return 0
    sign, exponent, _ = _fields(bits)
    if exponent == 0xFF:
        return INT32_MIN if sign else INT32_MAX
    _, significand, power = _finite_value(bits)
    magnitude = _round_shift(significand, -(power + scale_log2))
    result = -magnitude if sign else magnitude
    return max(INT32_MIN, min(INT32_MAX, result))
