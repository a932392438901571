"""Unit checks of the reference model against independent calculations."""

import math
import os
import random
import sys
from fractions import Fraction

import numpy
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import fp32  # noqa: E402
import gen_cases  # noqa: E402
import hma_model as hm  # noqa: E402

F = fp32.from_float


# Single precision

def test_fp32_matches_host_single_precision():
    passed, failed = fp32.self_test(count=5000, verbose=False)
    assert failed == 0
    assert passed > 15000


@pytest.mark.parametrize("operation, a, b, expected", [
    # denormal inputs read as zero
    (fp32.add, 0x00000001, F(1.0), F(1.0)),
    (fp32.mul, 0x007FFFFF, F(2.0), 0x00000000),
    (fp32.div, F(1.0), 0x00400000, fp32.POS_INF),
    # denormal results flush to zero of their sign
    (fp32.mul, F(2.0 ** -100), F(-2.0 ** -30), 0x80000000),
    (fp32.sub, 0x00800001, 0x00800000, 0x00000000),
    # tininess is judged after rounding
    (fp32.mul, 0x3F7FFFFE, 0x00800001, 0x00800000),
    (fp32.mul, 0x3F7FFFFF, 0x00800000, 0x00000000),
    # overflow
    (fp32.mul, F(2.0 ** 100), F(2.0 ** 100), fp32.POS_INF),
    (fp32.add, F(-3.0e38), F(-3.0e38), fp32.NEG_INF),
    # invalid and NaN operands
    (fp32.add, fp32.POS_INF, fp32.NEG_INF, fp32.QNAN),
    (fp32.mul, fp32.POS_INF, 0x00000000, fp32.QNAN),
    (fp32.div, 0x80000000, 0x00000000, fp32.QNAN),
    (fp32.div, fp32.POS_INF, fp32.NEG_INF, fp32.QNAN),
    (fp32.add, 0x7F800001, F(1.0), fp32.QNAN),
    (fp32.mul, 0xFFC12345, F(1.0), fp32.QNAN),
    # signed zeros
    (fp32.add, F(1.0), F(-1.0), 0x00000000),
    (fp32.add, 0x80000000, 0x80000000, 0x80000000),
    (fp32.sub, 0x00000000, 0x00000000, 0x00000000),
    # ties to even
    (fp32.add, F(1.0), F(2.0 ** -24), F(1.0)),
    (fp32.add, F(1.0 + 2.0 ** -23), F(2.0 ** -24), F(1.0 + 2.0 ** -22)),
    (fp32.div, F(1.0), F(3.0), 0x3EAAAAAB),
])
def test_fp32_special_cases(operation, a, b, expected):
    assert operation(a, b) == expected


def test_i2f_against_host_conversion():
    rng = random.Random(3)
    for _ in range(3000):
        value = rng.getrandbits(rng.randint(1, 48))
        # Integers below 2^53 are exact in double, so one float32 rounding follows.
        assert fp32.i2f_unsigned(value) == int(numpy.float32(float(value)).view(numpy.uint32))
        signed = rng.randint(-(1 << 31), (1 << 31) - 1)
        assert fp32.i2f_signed(signed) == int(numpy.float32(float(signed)).view(numpy.uint32))
    assert fp32.i2f_unsigned(0) == 0
    assert fp32.i2f_signed(-(1 << 31)) == 0xCF000000


def test_f2fix_rounds_to_even_and_saturates():
    rng = random.Random(4)
    for _ in range(3000):
        value = numpy.float32(rng.uniform(-3.0e9, 3.0e9) / 2 ** rng.randint(0, 30))
        expected = max(-(1 << 31), min((1 << 31) - 1, round(float(value))))
        assert fp32.f2fix(int(value.view(numpy.uint32))) == expected
    assert fp32.f2fix(F(2.5)) == 2
    assert fp32.f2fix(F(-3.5)) == -4
    assert fp32.f2fix(fp32.QNAN) == 0
    assert fp32.f2fix(fp32.NEG_INF) == -(1 << 31)
    assert fp32.f2fix(F(2.0 ** 31)) == (1 << 31) - 1


def test_fp32_comparisons():
    assert fp32.le(F(4096.0), hm.FP_TRACE_LIMIT)
    assert not fp32.le(F(4096.0 + 2.0 ** -11), hm.FP_TRACE_LIMIT)
    assert not fp32.le(fp32.QNAN, hm.FP_TRACE_LIMIT)
    assert not fp32.le(fp32.POS_INF, hm.FP_TRACE_LIMIT)
    assert fp32.eq(0x80000000, 0x00000000)
    assert fp32.lt(F(-2.0), F(-1.0))


# Position

def test_cordic_close_to_polar_conversion():
    # The last micro-rotation leaves up to 3e-5 rad of angle, about 2 radius units at full
    # radius, and the gain constant adds under 1 more.
    rng = random.Random(5)
    points = [(rng.randrange(65536), rng.randrange(65536)) for _ in range(4000)]
    points += [(65535, angle) for angle in range(0, 65536, 256)] + [(0, 0), (65535, 0xFFFF)]
    for radius, angle in points:
        x, y = hm.cordic(radius, angle)
        theta = 2 * math.pi * angle / 65536
        assert abs(x / 16 - radius * math.cos(theta)) < 3.5
        assert abs(y / 16 - radius * math.sin(theta)) < 3.5


def test_ordering_of_atan_table():
    assert hm.ATAN[0] == 1 << 17
    assert all(a > b for a, b in zip(hm.ATAN, hm.ATAN[1:]))


def test_weights_add_to_256():
    for fx in range(16):
        for fy in range(16):
            assert (16 - fx) * (16 - fy) + fx * (16 - fy) + (16 - fx) * fy + fx * fy == 256
    rng = random.Random(6)
    for _ in range(2000):
        radius = rng.randrange(60000)
        operations = hm.footprint(radius, rng.randrange(65536))
        assert sum(weight for _, weight, _, _ in operations) == 256


def test_edge_footprints_lose_only_outside_weight():
    for angle in range(0, 65536, 128):
        operations = hm.footprint(65535, angle)
        total = sum(weight for _, weight, _, _ in operations)
        assert 0 < total <= 256
        for _, weight, x, y in operations:
            assert 0 <= x < 64 and 0 <= y < 64


def test_bank_mapping_is_disjoint():
    seen = set()
    for y in range(64):
        for x in range(64):
            key = (hm.bank_of(x, y), hm.address_of(x, y))
            assert key not in seen and 0 <= key[1] < 1024
            seen.add(key)
    for py in range(-1, 64):
        for px in range(-1, 64):
            banks = {hm.bank_of(px + dx, py + dy) for dx in (0, 1) for dy in (0, 1)}
            assert banks == {0, 1, 2, 3}


# Background

def exact_background(coefficients, radius):
    rho = Fraction(radius, 65536)
    return sum(Fraction(c, 4096) * rho ** k for k, c in enumerate(coefficients))


@pytest.mark.parametrize("order", [1, 2, 3])
def test_horner_within_rounding_of_exact(order):
    # Each step rounds to half an LSB of Q20.12 and later steps shrink that by rho < 1,
    # so the sum stays under order * 2^-13 before the final rounding to an integer.
    rng = random.Random(7 + order)
    bound = Fraction(1, 2) + Fraction(order, 8192)
    for _ in range(3000):
        coefficients = [rng.randint(-(1 << 27), 1 << 27) for _ in range(order + 1)]
        radius = rng.randrange(65536)
        assert abs(hm.horner(coefficients, radius) - exact_background(coefficients, radius)) <= bound


def test_horner_saturates():
    assert hm.horner([0x7FFFFFFF, 0x7FFFFFFF, 0x7FFFFFFF], 65535) == 1 << 19
    assert hm.horner([-(1 << 31)] * 3, 65535) == -(1 << 19)
    assert hm.residual_of(65535, -(1 << 19)) == 131071
    assert hm.residual_of(0, 1 << 19) == -131072
    assert hm.weighted_term(-131072, 256) == -131072
    assert hm.weighted_term(-1, 128) == 0
    assert hm.weighted_term(1, 128) == 1


# Block behaviour

def one_sample_model(enables=0x1):
    model = hm.HazeMapAccumulator()
    model.write(hm.CTRL, enables)
    model.sample(gen_cases.pack_sample(0, 0, [100, 200, 300, 400]))
    return model


def test_readout_format():
    model = one_sample_model(enables=0x5)
    beats = model.readout()
    assert len(beats) == 3 * 2048
    for index, (tlast, tuser, _) in enumerate(beats):
        assert tlast == (index % 2048 == 2047)
        assert tuser == (0, 1, 3)[index // 2048]
    # radius 0 puts weight 64 on pixels 31 and 32 of rows 31 and 32
    coverage = {index: tdata for index, (_, _, tdata) in enumerate(beats[:2048]) if tdata}
    assert coverage == {32 * 31 + 15: 64 << 32, 32 * 31 + 16: 64, 32 * 32 + 15: 64 << 32, 32 * 32 + 16: 64}
    channel0 = [tdata for _, _, tdata in beats[2048:4096] if tdata]
    assert len(channel0) == 4
    assert not model.wafer_open
    assert all(tdata == 0 for _, _, tdata in model.readout())


def ring_model(boundary_index, extra=600):
    """A wafer whose angle drops once, at the given sample index."""
    model = hm.HazeMapAccumulator()
    model.write(hm.CTRL, 0x1)
    model.write(hm.CHANNEL_BASE, 1000 * 4096)
    for index in range(boundary_index):
        model.sample(gen_cases.pack_sample(30000, 1000 + index * 50, [1500] * 4))
    before = list(model.partitions[0].active)
    taken = model.sample(gen_cases.pack_sample(30000, 10, [1500] * 4))
    actives = []
    for index in range(extra):
        model.sample(gen_cases.pack_sample(30000, 20 + index * 50, [1500] * 4))
        actives.append(list(model.partitions[0].active))
    return model, taken, before, actives


@pytest.mark.parametrize("boundary_index, taken", [(100, False), (511, False), (512, True), (513, True)])
def test_ring_start_needs_512_samples(boundary_index, taken):
    model, started, before, actives = ring_model(boundary_index)
    assert started == taken
    assert model.read(hm.RING_COUNT) == (int(taken), hm.OKAY)
    if taken:
        # the ring start has index 0, so the sample with index 512 is actives[511]
        assert all(active == before for active in actives[:511])
        assert actives[511] != before
    else:
        assert all(active == before for active in actives)


def test_register_rules():
    model = hm.HazeMapAccumulator()
    assert model.read(hm.CHANNEL_BASE + hm.PSCALE_OFFSET) == (hm.PSCALE_RESET, hm.OKAY)
    assert model.read(0xFC) == (0, hm.OKAY)
    assert model.write(hm.STATUS, 1)[0] == hm.SLVERR
    assert model.write(0x68, 1)[0] == hm.SLVERR
    assert model.write(hm.CHANNEL_BASE + hm.COEF_CUR_OFFSET, 1)[0] == hm.SLVERR
    assert model.write(hm.CHANNEL_BASE, 0xAABBCCDD, wstrb=0x6) == (hm.OKAY, None)
    assert model.read(hm.CHANNEL_BASE)[0] == 0x00BBCC00

    model = one_sample_model()
    assert model.write(hm.CTRL, 0xF)[0] == hm.SLVERR
    assert model.write(hm.CHANNEL_BASE, 5)[0] == hm.SLVERR
    assert model.read(hm.CTRL)[0] == 0x1
    assert model.write(hm.CMD, 0)[0] == hm.OKAY
    response, beats = model.write(hm.CMD, 1)
    assert response == hm.OKAY and len(beats) == 4096
    assert model.write(hm.CTRL, 0xF)[0] == hm.OKAY


# Committed cases

def compare_lines(name, expected, actual):
    assert len(expected) == len(actual), "%s: %d lines, expected %d" % (name, len(actual), len(expected))
    for number, (want, got) in enumerate(zip(expected, actual), 1):
        assert want == got, "%s line %d: %s, expected %s" % (name, number, got, want)


@pytest.fixture(scope="module")
def generated_cases():
    return {name: case.finish() for name, case in gen_cases.build().items()}


def read_lines(path):
    with open(path) as handle:
        return handle.read().split()


def test_committed_cases_match_the_generator(generated_cases):
    for name, (stim, beats) in generated_cases.items():
        compare_lines(name + ".stim.hex", stim, read_lines(os.path.join(HERE, "cases", name + ".stim.hex")))
        compare_lines(name + ".beats.hex", beats, read_lines(os.path.join(HERE, "cases", name + ".beats.hex")))


def corrupt_last_beat(lines):
    corrupted = list(lines)
    corrupted[-1] = "%020X" % (int(corrupted[-1], 16) ^ 1)
    return corrupted


def corrupt_response(lines):
    corrupted = list(lines)
    index = next(i for i, line in enumerate(corrupted) if line[0] == "1")
    corrupted[index] = "%032X" % (int(corrupted[index], 16) ^ (2 << 40))
    return corrupted


@pytest.mark.parametrize("corrupt, should_fail", [
    (None, False),
    (corrupt_last_beat, True),
    (corrupt_response, True),
    (lambda lines: lines[:-1], True),
])
def test_case_comparison_catches_a_wrong_expectation(generated_cases, corrupt, should_fail):
    stim, beats = generated_cases["registers"]
    lines = beats if corrupt is not corrupt_response else stim
    expected = corrupt(lines) if corrupt else lines
    if should_fail:
        with pytest.raises(AssertionError):
            compare_lines("registers", expected, lines)
    else:
        compare_lines("registers", expected, lines)
