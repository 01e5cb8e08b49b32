import math

from model import fp32

INPUT_BITS = 40
KEPT_BITS = 24       # input bits kept after normalization
WORK_BITS = 26       # x and y registers
ANGLE_BITS = 24      # z register, turns modulo one
PHASE_BITS = 16      # output, turns in units of 2^-16
ITERATIONS = 16
CYCLES = 37          # start to the first cycle with the phase valid

# atan(2^-i) in units of 2^-24 turn
ANGLES = [round(math.atan(2.0 ** -index) / (2.0 * math.pi) * (1 << ANGLE_BITS)) for index in range(ITERATIONS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def redundant_sign_bits(value, bits=INPUT_BITS):
    """Bits below the sign bit that equal it (bits - 1 for 0 and -1)."""
    value = wrap(value, bits)
    count = 0
    sign = 1 if value < 0 else 0
    for position in range(bits - 2, -1, -1):
        if (value >> position) & 1 != sign:
            break
        count += 1
    return count


def phase(in_phase, quadrature):
    """Phase of a 40-bit I/Q pair as a signed 16-bit count of 2^-16 turn."""
    in_phase = wrap(in_phase, INPUT_BITS)
    quadrature = wrap(quadrature, INPUT_BITS)
    if in_phase == 0 and quadrature == 0:
        return 0

    # normalization
    shift = min(redundant_sign_bits(in_phase), redundant_sign_bits(quadrature))
    drop = INPUT_BITS - KEPT_BITS
    x = (in_phase << shift) >> drop
    y = (quadrature << shift) >> drop

    # left half plane
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)

    # vectoring
    limit = 1 << (WORK_BITS - 1)
    for index in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> index), y - (x >> index), z + ANGLES[index]
        else:
            x, y, z = x - (y >> index), y + (x >> index), z - ANGLES[index]
        z &= (1 << ANGLE_BITS) - 1
        assert -limit <= x < limit and -limit <= y < limit

    # round half up to 16 bits
    drop = ANGLE_BITS - PHASE_BITS
    return wrap((z + (1 << (drop - 1))) >> drop, PHASE_BITS)


def to_fp32(count):
    """Exact FP32 bits of a signed 16-bit phase count, in turns."""
    count = wrap(count, PHASE_BITS)
    return fp32.round_pack(1 if count < 0 else 0, abs(count), -PHASE_BITS)
