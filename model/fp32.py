"""IEEE 754 binary32 arithmetic on 32-bit encodings, as the refit engine computes it."""

import random
import struct

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000

SIGN_BIT = 0x80000000
MANT_MASK = 0x007FFFFF
HIDDEN = 0x00800000


# Encoding fields

def sign_of(a):
    return (a >> 31) & 1


def exponent_of(a):
    return (a >> 23) & 0xFF


def is_nan(a):
    return exponent_of(a) == 0xFF and (a & MANT_MASK) != 0


def is_inf(a):
    return exponent_of(a) == 0xFF and (a & MANT_MASK) == 0


def is_zero(a):
    # Denormal inputs read as zero of the same sign.
    return exponent_of(a) == 0


def signed_zero(sign):
    return sign << 31


def signed_inf(sign):
    return (sign << 31) | POS_INF


def significand(a):
    """Return (significand with hidden bit, unbiased exponent of its lowest bit) of a normal number."""
    return (a & MANT_MASK) | HIDDEN, exponent_of(a) - 150


# Rounding

def floor_log2_ratio(num, den):
    """floor(log2(num / den)) for positive integers."""
    shift = num.bit_length() - den.bit_length()
    if shift >= 0:
        if num < (den << shift):
            shift -= 1
    elif (num << -shift) < den:
        shift -= 1
    return shift


def round_ratio(sign, num, den, exp2):
    """Round sign * num / den * 2^exp2 to binary32 with RNE.

    Tininess is judged after rounding: a result whose rounded magnitude is below 2^-126 is
    flushed to zero of its own sign, and one above the largest finite value becomes infinity.
    """
    if num == 0:
        return signed_zero(sign)

    low = floor_log2_ratio(num, den) + exp2 - 23
    shift = exp2 - low
    if shift >= 0:
        scaled_num = num << shift
        scaled_den = den
    else:
        scaled_num = num
        scaled_den = den << -shift
    mant, rem = divmod(scaled_num, scaled_den)
    twice = 2 * rem
    if twice > scaled_den or (twice == scaled_den and (mant & 1)):
        mant += 1
    if mant == (1 << 24):
        mant >>= 1
        low += 1

    biased = low + 150
    if biased <= 0:
        return signed_zero(sign)
    if biased >= 0xFF:
        return signed_inf(sign)
    return (sign << 31) | (biased << 23) | (mant & MANT_MASK)


# Arithmetic

def add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sa = sign_of(a)
    sb = sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sa != sb:
            return QNAN
        return a if is_inf(a) else b
    if is_zero(a) and is_zero(b):
        return signed_zero(sa & sb)
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    ma, ea = significand(a)
    mb, eb = significand(b)
    low = min(ea, eb)
    total = (-ma if sa else ma) << (ea - low)
    total += (-mb if sb else mb) << (eb - low)
    if total == 0:
        return 0
    return round_ratio(1 if total < 0 else 0, abs(total), 1, low)


def sub(a, b):
    return add(a, b ^ SIGN_BIT)


def mul(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        return signed_inf(sign)
    if is_zero(a) or is_zero(b):
        return signed_zero(sign)

    ma, ea = significand(a)
    mb, eb = significand(b)
    return round_ratio(sign, ma * mb, 1, ea + eb)


def div(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a):
        if is_inf(b):
            return QNAN
        return signed_inf(sign)
    if is_inf(b):
        return signed_zero(sign)
    if is_zero(b):
        if is_zero(a):
            return QNAN
        return signed_inf(sign)
    if is_zero(a):
        return signed_zero(sign)

    ma, ea = significand(a)
    mb, eb = significand(b)
    return round_ratio(sign, ma, mb, ea - eb)


# Conversions

def i2f_unsigned(value, width=48):
    if not 0 <= value < (1 << width):
        raise ValueError("unsigned operand out of range: %r" % value)
    return round_ratio(0, value, 1, 0)


def i2f_signed(value):
    if not -(1 << 31) <= value < (1 << 31):
        raise ValueError("signed 32-bit operand out of range: %r" % value)
    return round_ratio(1 if value < 0 else 0, abs(value), 1, 0)


def f2fix(a):
    """RNE to an integer, saturated to signed 32 bits; NaN gives 0."""
    low_limit = -(1 << 31)
    high_limit = (1 << 31) - 1
    if is_nan(a):
        return 0
    if is_inf(a):
        return low_limit if sign_of(a) else high_limit
    if is_zero(a):
        return 0

    mant, exp2 = significand(a)
    if exp2 >= 0:
        magnitude = mant << exp2
    else:
        magnitude, rem = divmod(mant, 1 << -exp2)
        twice = 2 * rem
        half = 1 << -exp2
        if twice > half or (twice == half and (magnitude & 1)):
            magnitude += 1
    value = -magnitude if sign_of(a) else magnitude
    return max(low_limit, min(high_limit, value))


# Comparison

def _order_key(a):
    """Integer that orders non-NaN encodings by value, with +0 == -0 and denormals as zero."""
    if is_zero(a):
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if sign_of(a) else magnitude


def eq(a, b):
    return not (is_nan(a) or is_nan(b)) and _order_key(a) == _order_key(b)


def lt(a, b):
    return not (is_nan(a) or is_nan(b)) and _order_key(a) < _order_key(b)


def le(a, b):
    return not (is_nan(a) or is_nan(b)) and _order_key(a) <= _order_key(b)


def gt(a, b):
    return lt(b, a)


def ge(a, b):
    return le(b, a)


def sign_set(a):
    """True when the sign bit is set, -0 and NaN encodings with the bit included."""
    return sign_of(a) == 1


# Host float helpers (tests and case generation only)

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


# Self-test

def _random_normal(rng, low_exp=-40, high_exp=40):
    sign = rng.getrandbits(1)
    biased = 127 + rng.randint(low_exp, high_exp)
    return (sign << 31) | (biased << 23) | rng.getrandbits(23)


def _is_normal(a):
    return 0 < exponent_of(a) < 0xFF


def self_test(count=20000, seed=1, verbose=True):
    """Compare add, mul and div with numpy.float32 where the exact result is normal."""
    import numpy

    rng = random.Random(seed)
    operations = (
        ("add", add, numpy.add),
        ("sub", sub, numpy.subtract),
        ("mul", mul, numpy.multiply),
        ("div", div, numpy.divide),
    )
    passed = 0
    failed = 0
    failures = []
    with numpy.errstate(all="ignore"):
        for _ in range(count):
            for name, ours, reference in operations:
                a = _random_normal(rng)
                if name in ("add", "sub") and rng.random() < 0.5:
                    # Near cancellation exercises the normalizer.
                    b = (a & ~0xFFF) ^ rng.getrandbits(12) ^ (SIGN_BIT if name == "add" else 0)
                else:
                    b = _random_normal(rng)
                expected_float = reference(numpy.float32(to_float(a)), numpy.float32(to_float(b)))
                expected = int(numpy.float32(expected_float).view(numpy.uint32))
                if not _is_normal(expected) and expected & 0x7FFFFFFF:
                    continue
                got = ours(a, b)
                if got == expected:
                    passed += 1
                else:
                    failed += 1
                    failures.append((name, a, b, got, expected))
    if verbose:
        for name, a, b, got, expected in failures[:10]:
            print("%s %08X %08X: got %08X, expected %08X" % (name, a, b, got, expected))
        print("%d passed, %d failed" % (passed, failed))
    return passed, failed


if __name__ == "__main__":
    self_test()
