#!/usr/bin/env python3
"""Write the refit engine's unit-test vectors from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fp32  # noqa: E402
import hma_model  # noqa: E402

# unit operations
OP_MUL = 0
OP_ADD = 1
OP_SUB = 2
OP_DIV = 3
OP_I2F_UNSIGNED = 4
OP_I2F_SIGNED = 5
OP_F2FIX = 6
OP_STOP = 0xFF

# refit records
KIND_LOAD = 1
KIND_REFIT = 2
KIND_ABANDON = 3
KIND_STOP = 0xFF

MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF

# LAMBDA on both sides of 1.0, zeros, denormals, infinities and NaNs of both signs
GUARD_LAMBDAS = (0x3F7AE148, 0x3F7FFFFF, 0x3F800000, 0x3F800001, 0x00000000, 0x80000000,
                 0x00400000, 0x80400000, 0xBF800000, 0xFF800000, 0x7F800000, 0x7FC00000,
                 0xFFC00000, 0x7F800001, 0xFF800001)


# Operand draws

def make_float(sign, biased, fraction):
    return (sign << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_special(rng):
    kind = rng.randrange(8)
    sign = rng.getrandbits(1)
    if kind == 0:
        return sign << 31
    if kind == 1:
        return make_float(sign, 0, rng.randrange(1, 1 << 23))
    if kind == 2:
        return make_float(sign, 0xFF, 0)
    if kind == 3:
        return make_float(sign, 0xFF, rng.randrange(1, 1 << 23))
    if kind == 4:
        return make_float(sign, rng.choice((1, 2, 253, 254)), rng.getrandbits(23))
    if kind == 5:
        return make_float(sign, 127, 0)
    if kind == 6:
        return make_float(sign, 1, 0)
    return make_float(sign, 254, 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return make_float(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_mantissa(rng, bits):
    """A fraction with only its top `bits` bits random, so products land on halfway points."""
    return rng.getrandbits(bits) << (23 - bits)


def random_operand(rng):
    draw = rng.random()
    if draw < 0.15:
        return random_special(rng)
    if draw < 0.55:
        return random_normal(rng, 97, 157)
    return random_normal(rng)


# FP unit vectors

def mul_pairs(rng, count):
    for _ in range(count):
        yield random_operand(rng), random_operand(rng)
    # products with 25 or 26 significant bits: exact ties and near ties
    for _ in range(count // 2):
        bits = rng.randint(10, 14)
        a = make_float(rng.getrandbits(1), rng.randint(100, 150), short_mantissa(rng, bits))
        b = make_float(rng.getrandbits(1), rng.randint(100, 150), short_mantissa(rng, 26 - bits))
        yield a, b
    # results on both sides of the smallest normal and the largest finite value
    for _ in range(count // 4):
        ea = rng.randint(1, 126)
        a = make_float(rng.getrandbits(1), ea, rng.getrandbits(23) | 0x700000)
        b = make_float(rng.getrandbits(1), 128 - ea + rng.choice((-1, 0, 1)),
                       rng.getrandbits(23) | 0x700000)
        yield a, b
        ea = rng.randint(128, 254)
        a = make_float(rng.getrandbits(1), ea, rng.getrandbits(23))
        b = make_float(rng.getrandbits(1), 254 + 127 - ea + rng.choice((-1, 0, 1)), rng.getrandbits(23))
        yield a, b
    # rounding up to exactly the smallest normal
    yield 0x3F7FFFFF, 0x00FFFFFF
    yield 0x3F7FFFFF, 0x00800001
    yield 0x3F7FFFFE, 0x00800001
    yield 0xBF7FFFFF, 0x00FFFFFF


def add_pairs(rng, count):
    for _ in range(count):
        yield random_operand(rng), random_operand(rng)
    # near cancellation
    for _ in range(count // 2):
        a = random_normal(rng, 2, 253)
        b = (a & ~0xFFF) ^ rng.getrandbits(12) ^ (0x80000000 if rng.getrandbits(1) else 0)
        yield a, b
    # alignment across the guard, round and sticky positions, ties included
    for _ in range(count // 2):
        ea = rng.randint(30, 220)
        shift = rng.randint(0, 30)
        a = make_float(rng.getrandbits(1), ea, rng.getrandbits(23))
        fraction = rng.choice((0, rng.getrandbits(23), short_mantissa(rng, rng.randint(1, 4))))
        b = make_float(rng.getrandbits(1), ea - shift, fraction)
        yield a, b
    # sums near the smallest normal and the largest finite value
    for _ in range(count // 8):
        yield make_float(0, rng.randint(1, 3), rng.getrandbits(23)), make_float(1, rng.randint(1, 3), rng.getrandbits(23))
        yield make_float(0, 254, rng.getrandbits(23)), make_float(0, rng.randint(228, 254), rng.getrandbits(23))
    yield 0x00000000, 0x80000000
    yield 0x80000000, 0x80000000
    yield 0x7F800000, 0xFF800000
    yield MAX_FINITE, 0x73800000
    yield MAX_FINITE, 0x73000000


def div_pairs(rng, count):
    for _ in range(count):
        yield random_operand(rng), random_operand(rng)
    # exact quotients
    for _ in range(count // 4):
        b = make_float(rng.getrandbits(1), rng.randint(100, 150), short_mantissa(rng, 11))
        c = make_float(rng.getrandbits(1), rng.randint(100, 150), short_mantissa(rng, 12))
        yield fp32.mul(b, c), b
    # quotients near the smallest normal and the largest finite value
    for _ in range(count // 4):
        ea = rng.randint(1, 60)
        a = make_float(rng.getrandbits(1), ea, rng.getrandbits(23))
        b = make_float(rng.getrandbits(1), ea + 126 + rng.choice((-1, 0, 1)), rng.getrandbits(23))
        yield a, b
        ea = rng.randint(200, 254)
        a = make_float(rng.getrandbits(1), ea, rng.getrandbits(23))
        b = make_float(rng.getrandbits(1), ea - 127 + rng.choice((-1, 0, 1)), rng.getrandbits(23))
        yield a, b
    yield 0x00800000, 0x3F800001
    yield 0x00FFFFFF, 0x3F800000
    yield 0x3F800000, 0x00000000
    yield 0x00000000, 0x00000000
    yield 0x7F800000, 0x7F800000
    yield 0x3F800000, 0x7F800000


def unsigned_values(rng, count):
    for _ in range(count):
        width = rng.randint(1, 48)
        if width > 25 and rng.random() < 0.3:
            # a tie at the rounding position, or one off it
            below = width - 24
            mantissa = rng.getrandbits(23) | (1 << 23)
            yield (mantissa << below) + (1 << (below - 1)) + rng.choice((-1, 0, 0, 1))
        else:
            yield rng.getrandbits(width) | (1 << (width - 1))
    for value in (0, 1, 2, 3, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, (1 << 25) + 2, (1 << 25) + 6,
                  (1 << 48) - 1, 0xFFFFFFFF, 0xFFFFFF80, 0xFFFFFF7F, 0xFFFFFFFF80):
        yield value


def signed_values(rng, count):
    for _ in range(count):
        width = rng.randint(1, 32)
        yield rng.getrandbits(width) - (1 << (width - 1))
    for value in (0, 1, -1, (1 << 31) - 1, -(1 << 31), -(1 << 31) + 1, 0x1000001, -0x1000001, 0x1000003):
        yield value


def fix_operands(rng, count):
    for _ in range(count):
        draw = rng.random()
        if draw < 0.1:
            yield random_special(rng)
        elif draw < 0.4:
            # halves and near halves
            value = rng.randint(-(1 << 22), 1 << 22) + 0.5
            encoding = fp32.from_float(value)
            yield encoding ^ rng.choice((0, 0, 1))
        else:
            yield random_normal(rng, 120, 162)
    for encoding in (0x4F000000, 0xCF000000, 0x4EFFFFFF, 0xCEFFFFFF, 0x3F000000, 0xBF000000,
                     0x3FC00000, 0x40200000, 0x3EFFFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
                     0xFFFFFFFF, 0x80000000, 0x00400000):
        yield encoding


def unit_vectors(rng, count):
    lines = []

    def record(op, a, b, expected):
        word = (op << 112) | ((a & 0xFFFFFFFFFFFF) << 64) | ((b & 0xFFFFFFFF) << 32) | (expected & 0xFFFFFFFF)
        lines.append("%032x" % word)

    for a, b in mul_pairs(rng, count):
        record(OP_MUL, a, b, fp32.mul(a, b))
    for a, b in add_pairs(rng, count):
        record(OP_ADD, a, b, fp32.add(a, b))
        record(OP_SUB, a, b, fp32.sub(a, b))
    for a, b in div_pairs(rng, count):
        record(OP_DIV, a, b, fp32.div(a, b))
    for value in unsigned_values(rng, count):
        record(OP_I2F_UNSIGNED, value, 0, fp32.i2f_unsigned(value, 48))
    for value in signed_values(rng, count):
        record(OP_I2F_SIGNED, value & 0xFFFFFFFF, 0, fp32.i2f_signed(value))
    for a in fix_operands(rng, count):
        record(OP_F2FIX, a, 0, fp32.f2fix(a) & 0xFFFFFFFF)
    lines.append("%032x" % (OP_STOP << 112))
    return lines


# Refit vectors

def pack_coefficients(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    return word


def refit_record(kind, high=0, count=0, sum_radius=0, sum_haze=0, low=0, increment=False):
    word = (kind << 280) | (int(increment) << 256) | (high << 128) | ((sum_haze & 0xFFFFFFFFFFFF) << 80)
    word |= ((sum_radius & 0xFFFFFFFFFFFF) << 32) | (count & 0xFFFFFFFF) | low
    return "%072x" % word


def random_lambda(rng):
    draw = rng.random()
    if draw < 0.6:
        return fp32.from_float(rng.uniform(0.9, 1.0))
    if draw < 0.75:
        return fp32.ONE
    if draw < 0.85:
        return fp32.from_float(rng.uniform(0.1, 2.0))
    return random_special(rng)


def random_pscale(rng):
    draw = rng.random()
    if draw < 0.3:
        return hma_model.PSCALE_RESET
    if draw < 0.8:
        return fp32.from_float(10.0 ** rng.uniform(-3, 6))
    if draw < 0.9:
        return fp32.from_float(-(10.0 ** rng.uniform(-3, 6)))
    return random_special(rng)


def random_ring(rng, center):
    """Ring sums around a mean radius near `center`, with a haze that follows a curve."""
    draw = rng.random()
    if draw < 0.05:
        return rng.getrandbits(32) | 1, rng.getrandbits(48), rng.getrandbits(48)
    if draw < 0.08:
        return rng.randint(512, 1 << 20), 0, 0
    count = rng.randint(512, 200000)
    mean_radius = min(65535, max(0, int(center + rng.gauss(0, 2000))))
    rho = mean_radius / 65536.0
    mean_haze = min(65535, max(0, int(20000 + 15000 * rho - 9000 * rho * rho + rng.gauss(0, 300))))
    sum_radius = count * mean_radius + rng.randrange(count)
    sum_haze = count * mean_haze + rng.randrange(count)
    return count, sum_radius, sum_haze


def guard_increment_applies(engine):
    """True when the engine's next refit holds lambda at 1.0 and adds the increment to P's diagonal."""
    trace = engine.p(0, 0)
    for i in range(1, engine.order + 1):
        trace = fp32.add(trace, engine.p(i, i))
    return not fp32.le(trace, engine.trace_limit) and fp32.lt(engine.lam, fp32.ONE)


def refit_vectors(rng, order, loads, sequence_length):
    lines = []
    engine = hma_model.RefitEngine(order)
    refits = 0
    increments = 0

    def load(typical=False, pscale=None, lam=None):
        if typical:
            coefficients = [20000 * 4096, 15000 * 4096, -9000 * 4096, 0]
            pscale = hma_model.PSCALE_RESET
            lam = fp32.from_float(0.98)
        else:
            coefficients = [rng.getrandbits(32) - (1 << 31) if rng.random() < 0.3
                            else rng.randint(-(1 << 24), 1 << 24) for _ in range(4)]
            pscale = random_pscale(rng) if pscale is None else pscale
            lam = random_lambda(rng) if lam is None else lam
        engine.load(coefficients, pscale, lam)
        lines.append(refit_record(KIND_LOAD, high=pack_coefficients(coefficients), low=(pscale << 32) | lam))

    def refit(center):
        nonlocal refits, increments
        count, sum_radius, sum_haze = random_ring(rng, center)
        increment = guard_increment_applies(engine)
        result = engine.run(count, sum_radius, sum_haze)
        lines.append(refit_record(KIND_REFIT, high=pack_coefficients(result), count=count,
                                  sum_radius=sum_radius, sum_haze=sum_haze, increment=increment))
        refits += 1
        increments += increment

    # one long sequence on a single state, rings moving outward
    load(typical=True)
    for ring in range(sequence_length):
        refit(2000 + ring * (60000 // sequence_length))

    # many short sequences
    for _ in range(loads):
        load()
        for ring in range(rng.randint(1, 4)):
            refit(rng.randint(0, 65535))
        if rng.random() < 0.3:
            # a refit abandoned by a load after a random delay
            count, sum_radius, sum_haze = random_ring(rng, 30000)
            lines.append(refit_record(KIND_ABANDON, high=rng.randint(0, 60), count=count,
                                      sum_radius=sum_radius, sum_haze=sum_haze))
            load()
            refit(rng.randint(0, 65535))

    # the trace guard: large PSCALE draws with each LAMBDA, then PSCALE that puts the
    # first trace at the limit, one step below it and one step above it
    for lam in GUARD_LAMBDAS:
        for _ in range(4):
            load(pscale=fp32.from_float(10.0 ** rng.uniform(3.7, 6)), lam=lam)
            for ring in range(3):
                refit(rng.randint(0, 65535))
    at_limit = fp32.div(hma_model.FP_TRACE_LIMIT, fp32.i2f_unsigned(order + 1, 32))
    for pscale in (at_limit - 1, at_limit, at_limit + 1):
        for lam in (fp32.from_float(0.98), fp32.ONE):
            load(pscale=pscale, lam=lam)
            for ring in range(2):
                refit(rng.randint(0, 65535))

    lines.append(refit_record(KIND_STOP))
    return lines, refits, increments


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="/var/cache/hma/refit/vectors", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unit-count", type=int, default=2000, help="random draws per operation")
    parser.add_argument("--loads", type=int, default=60, help="short refit sequences per order")
    parser.add_argument("--sequence", type=int, default=50, help="refits in the long sequence")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    units = unit_vectors(rng, args.unit_count)
    write(os.path.join(args.out, "units.hex"), units)
    print("units.hex: %d operations" % (len(units) - 1))
    for order in (1, 2, 3):
        lines, refits, increments = refit_vectors(rng, order, args.loads, args.sequence)
        write(os.path.join(args.out, "refit_order%d.hex" % order), lines)
        print("refit_order%d.hex: %d refits, %d with the guard increment" % (order, refits, increments))


if __name__ == "__main__":
    main()
