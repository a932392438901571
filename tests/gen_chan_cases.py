#!/usr/bin/env python3
"""Write the partition testbench's command files (tests/chan_cases/NAME.hex) from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import fp32  # noqa: E402
import hma_model as hm  # noqa: E402
from gen_cases import HazeField, q20_12, spiral  # noqa: E402

# Command kinds, in bits [127:124]
KIND_SAMPLE = 0x1
KIND_IDLE = 0x2
KIND_CONFIG = 0x3
KIND_COEF = 0x4
KIND_READ = 0x5
KIND_DRAIN = 0x6
KIND_RESET = 0x7
KIND_CHECK = 0x8
KIND_HEADER = 0xE
KIND_END = 0xF

MAGIC = 0x4843

CFG_PSCALE = 4
CFG_LAMBDA = 5

# Port timing of the bench, in core cycles
SWEEP_MIN = 1024
SWEEP_MAX = 1038
MIN_RESET = 8
PIPELINE_EMPTY = 16
SAMPLE_DRAIN = 20
REFIT_DRAIN = 500
READ_DRAIN = 8
MAX_REPEAT = 4096


class ChanCase:
    """Commands and expected values of one run, built by driving the partition model."""

    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.model = hm.Partition(order)
        self.commands = []
        self.cycles = 0
        self.wafer_open = False
        self.ring_index = 0
        self.ring_starts = 0
        self.since_switch = None
        self.since_ring_start = None
        self.previous_angle = 0

    def emit(self, kind, fields=0, cycles=0):
        self.commands.append((kind << 124) | fields)
        self.cycles += cycles
        if self.since_ring_start is not None:
            self.since_ring_start += cycles

    # Cycles

    def idle(self, cycles, busy=None, overflow=None):
        fields = cycles
        if busy is not None:
            fields |= 1 << (33 if busy else 32)
        if overflow is not None:
            fields |= (1 << 34) | (int(overflow) << 35)
        self.emit(KIND_IDLE, fields, cycles)

    def drain(self, maximum, minimum=0):
        self.emit(KIND_DRAIN, (minimum << 32) | maximum, maximum)
        self.since_ring_start = None

    def settle(self):
        """Wait for st_busy to fall after the last sample, read or refit, then see it stay low."""
        self.idle(4)
        if self.since_ring_start is not None and self.since_ring_start < REFIT_DRAIN:
            self.drain(REFIT_DRAIN - self.since_ring_start + SAMPLE_DRAIN)
        else:
            self.drain(SAMPLE_DRAIN)
        self.idle(40, busy=False, overflow=self.model.overflow)

    def reset_pulse(self, cycles=MIN_RESET):
        self.emit(KIND_RESET, cycles, cycles)
        self.model.reset()
        self.wafer_open = False
        self.since_ring_start = None
        self.since_switch = None

    def reset(self, cycles=MIN_RESET):
        self.reset_pulse(cycles)
        self.sweep()

    def sweep(self):
        self.drain(SWEEP_MAX, SWEEP_MIN)
        self.idle(20, busy=False, overflow=False)
        self.coefs()

    def check(self, busy=None, overflow=None):
        fields = 0
        if busy is not None:
            fields |= 0x2 | int(busy)
        if overflow is not None:
            fields |= 0x8 | (int(overflow) << 2)
        self.emit(KIND_CHECK, fields)

    # Configuration and coefficients

    def config(self, address, value):
        value &= 0xFFFFFFFF
        assert not self.wafer_open, "configuration writes come with no wafer open"
        self.emit(KIND_CONFIG, (address << 32) | value, 1)
        if address < 4:
            self.model.coef_init[address] = value
        elif address == CFG_PSCALE:
            self.model.pscale = value
        elif address == CFG_LAMBDA:
            self.model.lam = value

    def configure(self, coefficients, pscale, lam):
        for index, value in enumerate(coefficients):
            self.config(index, value)
        self.config(CFG_PSCALE, pscale if isinstance(pscale, int) else fp32.from_float(pscale))
        self.config(CFG_LAMBDA, lam if isinstance(lam, int) else fp32.from_float(lam))

    def coef(self, select):
        """st_coef after cfg_coef_sel moves; the bench checks it two edges later."""
        self.emit(KIND_COEF, (select << 32) | self.model.coef_current(select))

    def coefs(self):
        for select in range(4):
            self.coef(select)
            self.idle(3)

    def coef_stable(self):
        """True while no coefficient switch lies within a few samples either way."""
        if self.since_switch is not None and self.since_switch < 12:
            return False
        if self.model.pending is not None and self.model.index >= hm.SWITCH_INDEX - 12:
            return False
        return True

    # Samples

    def sample(self, radius, haze, operations, first=False, ring_start=False, repeat=1):
        assert not (first and ring_start)
        assert first or self.wafer_open, "a wafer opens with bg_first"
        assert not ring_start or self.ring_index + 1 >= hm.RING_MIN_SAMPLES, "ring starts 512 samples apart"
        assert repeat == 1 or not (first or ring_start)
        for _ in range(repeat):
            pending = self.model.pending
            self.model.sample(first, ring_start, radius, haze, operations)
            if first:
                self.since_switch = None
            elif pending is not None and self.model.pending is None:
                self.since_switch = 0
            elif self.since_switch is not None:
                self.since_switch += 1
        if first or ring_start:
            self.ring_index = repeat - 1
        else:
            self.ring_index += repeat
        self.wafer_open = True
        address = 0
        weight = 0
        for bank, operation in enumerate(operations):
            address |= operation[0] << (10 * bank)
            weight |= operation[1] << (9 * bank)
        fields = ((radius & 0xFFFF) | ((haze & 0xFFFF) << 16) | (address << 32) | (weight << 72)
                  | (int(first) << 108) | (int(ring_start) << 109) | ((repeat - 1) << 112))
        self.emit(KIND_SAMPLE, fields, repeat)
        if ring_start:
            self.since_ring_start = 0
            self.ring_starts += 1

    def repeat(self, radius, haze, operations, count):
        while count:
            step = min(count, MAX_REPEAT)
            self.sample(radius, haze, operations, repeat=step)
            count -= step

    def scan(self, points, hazes, first=False, coef_checks=True):
        """Samples at one per cycle; ring starts follow the angle rule of the top."""
        for position, ((radius, angle), haze) in enumerate(zip(points, hazes)):
            opening = first and position == 0
            ring_start = (not opening and angle < self.previous_angle
                          and self.ring_index + 1 >= hm.RING_MIN_SAMPLES)
            self.previous_angle = angle
            self.sample(radius, haze, hm.footprint(radius, angle), first=opening, ring_start=ring_start)
            if coef_checks and self.since_switch in (20, 24, 28, 32) and self.coef_stable():
                self.coef((self.since_switch - 20) // 4)

    # Readout

    def read(self, parity, address):
        low = self.model.banks[2 * parity][address]
        high = self.model.banks[2 * parity + 1][address]
        self.model.banks[2 * parity][address] = 0
        self.model.banks[2 * parity + 1][address] = 0
        self.emit(KIND_READ, ((high << 32) | low) | (address << 64) | (parity << 74), 1)
        return (high << 32) | low

    def readout(self, gaps=None, close=True):
        """Every beat in raster order; gaps(beat) gives idle cycles after it."""
        for beat in range(hm.BEATS_PER_MAP):
            y, column = divmod(beat, 32)
            self.read(y & 1, ((y >> 1) << 5) | column)
            gap = gaps(beat) if gaps else 0
            if gap:
                self.idle(gap)
        if close:
            self.wafer_open = False

    def finish(self):
        header = (KIND_HEADER << 124) | (MAGIC << 32) | (int(self.cycles * 1.1) + 5000)
        lines = [header] + self.commands + [KIND_END << 124]
        return ["%032X" % line for line in lines]


# Stimulus helpers

def centre_operations(bank, address, weight=256):
    """Bank operations with the given weight in one bank and zero weight elsewhere."""
    operations = []
    for other in range(hm.BANKS):
        operations.append((address, weight if other == bank else 0, 0, 0))
    return operations


def random_points(rng, count):
    return [(rng.randrange(65536), rng.randrange(65536)) for _ in range(count)]


def ring_points(rng, lengths, radius_of):
    """One turn per length; angles climb, so each turn after the first starts a ring."""
    points = []
    for length in lengths:
        offset = rng.randrange(1, 32)
        for i in range(length):
            points.append((radius_of(len(points)), offset + (i * (65536 - offset)) // length))
    return points


# Runs

def case_workload(order):
    rng = random.Random(0xC4A1)
    case = ChanCase("workload", order)
    field = HazeField(rng, channels=1)
    case.reset(16)
    guess = field.initial_guess(0)
    case.configure(guess[:2] + [0, 0], 1000.0, 0.95)
    case.coefs()

    # Turns of 200 to 480 samples end in boundaries that come too soon and are ignored
    lengths = []
    while sum(lengths) < 7000:
        lengths.append(rng.choice((rng.randint(560, 900), rng.randint(200, 480))))
    lengths[-1] -= sum(lengths) - 7000
    points = spiral(lengths, 1500, 64000, rng)
    field.place_defects(points)
    hazes = [field.hazes(radius, angle)[0] for radius, angle in points]

    case.scan(points, hazes, first=True)
    assert case.ring_starts >= 6, case.ring_starts

    case.idle(PIPELINE_EMPTY)
    case.readout()
    case.settle()
    case.check(overflow=False)
    case.coefs()
    case.readout()
    case.settle()
    return case


def case_refits(order):
    rng = random.Random(0x2EF1)
    case = ChanCase("refits", order)
    case.reset(12)

    def wafer(coefficients, pscale, lam, rings, radius_of, haze_of):
        case.configure(coefficients, pscale, lam)
        points = ring_points(rng, rings, radius_of)
        hazes = [haze_of(i) & 0xFFFF for i in range(len(points))]
        case.scan(points, hazes, first=True)
        assert case.ring_starts == len(rings) - 1
        case.ring_starts = 0
        case.idle(PIPELINE_EMPTY)
        case.coefs()
        case.readout()
        case.settle()
        case.coefs()

    # Map centre with a steep slope: the lowest bit of the radius sum moves the prediction, and
    # the haze sum of 1024 times the count plus one puts the divider's significands 16 units apart
    wafer([q20_12(1000.0), 0x40000000, 0, 0], 1000.0, 0.95, [600, 600, 600, 600],
          lambda i: (5 if i == 300 else 4) if i < 1200 else 3 + (i % 3),
          lambda i: 1025 if i == 17 else 1024)
    # No gain (PSCALE 0) with coefficients at both saturation limits
    wafer([0x7FFFFFFF, 0x80000000, 0, 0], 0.0, 0.98, [560, 600, 530],
          lambda i: rng.randrange(0, 9), lambda i: rng.randrange(0, 4000))
    # Forgetting so fast that the covariance update overflows to infinity
    wafer([q20_12(500.0), q20_12(-100.0), 0, 0], 2000.0, 1e-36, [520, 600, 700],
          lambda i: rng.randrange(100, 3000), lambda i: rng.randrange(100, 3000))
    # A NaN PSCALE gives NaN coefficients, which convert to 0
    wafer([q20_12(3000.0), q20_12(200.0), 0, 0], fp32.QNAN, 0.9, [600, 520, 600],
          lambda i: rng.randrange(2000, 6000), lambda i: rng.randrange(0, 65536))
    # A large PSCALE holds the trace guard, with sums near full scale over a long ring
    wafer([q20_12(-2000.0), q20_12(35000.0), 0x11111111, 0x22222222], 100000.0, 0.9, [2600, 512, 900],
          lambda i: 65535 - rng.randrange(0, 40), lambda i: 65535 - rng.randrange(0, 3000))
    # Edges of the engine: a negative LAMBDA while the trace guard holds, a negative PSCALE
    # (whose negative x'Px the clamp sets to +0), a PSCALE whose trace overflows to infinity, a
    # LAMBDA of zero (1 / lambda divides by zero), and a PSCALE and LAMBDA near the smallest
    # normal number, where the covariance update cancels to below 2^-126 and is flushed
    wafer([q20_12(900.0), q20_12(-50.0), 0, 0], 100000.0, -0.9, [512, 520, 60],
          lambda i: rng.randrange(0, 65536), lambda i: rng.randrange(0, 65536))
    wafer([q20_12(400.0), q20_12(80.0), 0, 0], -50.0, 0.95, [530, 512, 60],
          lambda i: rng.randrange(0, 65536), lambda i: rng.randrange(0, 65536))
    wafer([q20_12(400.0), q20_12(80.0), 0, 0], 3e38, 0.95, [512, 512, 60],
          lambda i: rng.randrange(20000, 40000), lambda i: rng.randrange(0, 3000))
    wafer([q20_12(-400.0), q20_12(800.0), 0, 0], 500.0, 0.0, [512, 540, 60],
          lambda i: rng.randrange(0, 65536), lambda i: rng.randrange(0, 65536))
    wafer([q20_12(1.0), 0, 0, 0], 1e-37, 1.2e-38, [512, 512, 60],
          lambda i: rng.randrange(0, 3), lambda i: 1000 + rng.randrange(0, 3))
    # Random settings from the range of the top's partitions run, on a radial ramp
    wafer([q20_12(rng.uniform(-9000, 9000)), q20_12(rng.uniform(-30000, 30000)), 0, 0],
          rng.uniform(0.5, 100000.0), rng.uniform(0.9, 1.0), [512, 513, 640, 700],
          lambda i: min(65535, 800 + 25 * i), lambda i: rng.randrange(0, 65536))

    # A ring start shortly before the readout leaves a pending set, which the next wafer's
    # first sample cancels, so the initial set stays active past index 512
    case.configure([q20_12(1200.0), q20_12(-300.0), 0, 0], 500.0, 0.93)
    points = ring_points(rng, [600, 100], lambda i: rng.randrange(0, 65536))
    case.scan(points, [rng.randrange(65536) for _ in points], first=True)
    assert case.model.pending is not None
    case.idle(PIPELINE_EMPTY)
    case.readout()
    case.settle()
    points = ring_points(rng, [700], lambda i: rng.randrange(0, 65536))
    case.scan(points, [rng.randrange(65536) for _ in points], first=True)
    assert case.model.active == [hm.to_signed(c, 32) for c in case.model.coef_init[:order + 1]]
    case.idle(PIPELINE_EMPTY)
    case.coefs()
    case.readout()
    case.settle()
    return case


def case_overflow(order):
    case = ChanCase("overflow", order)
    case.reset(10)
    # A c0 of -2^31 gives b = -524288, so haze 65535 saturates the residual at +131071, and a c0
    # of 2^31 - 1 gives b = 524288, so haze 0 saturates it at -131072
    positive = ([0x80000000, 0, 0, 0], 0xFFFF, 131071)
    negative = ([0x7FFFFFFF, 0, 0, 0], 0x0000, -131072)
    for coefficients, haze, residual in (positive, negative):
        case.configure(coefficients, 1000.0, 0.95)
        term = hm.weighted_term(residual, 256)
        limit = (1 << 31) // abs(term) if residual < 0 else ((1 << 31) - 1) // term
        assert limit == 16384
        for bank in range(hm.BANKS):
            address = 37 + 300 * bank
            operations = centre_operations(bank, address)
            case.sample(1000, haze, operations, first=True)
            case.repeat(1000, haze, operations, limit - 1)
            case.idle(PIPELINE_EMPTY)
            case.settle()
            assert not case.model.overflow
            case.sample(1000, haze, operations)
            assert case.model.overflow
            case.idle(PIPELINE_EMPTY)
            case.settle()
            case.idle(200, overflow=True)
            case.readout()
            case.settle()
            case.check(overflow=True)
        # The next wafer's first sample clears the flag
        case.sample(1000, haze, centre_operations(0, 5, 1), first=True)
        case.idle(PIPELINE_EMPTY)
        case.settle()
        case.readout()
        case.settle()
    return case


def case_config(order):
    rng = random.Random(0xC0F6)
    case = ChanCase("config", order)
    case.reset(9)

    points = ring_points(rng, [600, 640], lambda i: rng.randrange(0, 65536))
    hazes = [rng.randrange(0, 65536) for _ in points]

    def wafer():
        case.coefs()
        case.scan(points, hazes, first=True)
        case.idle(PIPELINE_EMPTY)
        case.coefs()
        case.readout()
        case.settle()
        case.coefs()

    # Configuration reaches st_coef only through a wafer's first sample
    case.configure([q20_12(1500.0), q20_12(-700.0), 0x7EADBEEF, 0x1234ABCD], 800.0, 0.96)
    wafer()
    # One word at a time, each followed by a wafer of the same samples
    case.config(CFG_LAMBDA, fp32.from_float(0.91))
    wafer()
    case.config(CFG_PSCALE, fp32.from_float(40.0))
    wafer()
    case.config(1, q20_12(2.5))
    wafer()
    case.config(0, 0xFFFFFFFF)
    case.config(2, 0)
    case.config(3, 0xFFFFFFFF)
    wafer()
    # Horner's sum saturates at both limits
    case.config(0, 0x7FFFFFFF)
    case.config(1, 0x7FFFFFFF)
    wafer()
    case.config(0, 0x80000000)
    case.config(1, 0x80000000)
    wafer()
    # Words written before a reset are gone after it
    case.config(0, q20_12(123.0))
    case.config(CFG_LAMBDA, fp32.from_float(0.5))
    case.reset()
    short = ring_points(rng, [600, 560], lambda i: rng.randrange(0, 65536))
    case.scan(short, [rng.randrange(65536) for _ in short], first=True)
    case.idle(PIPELINE_EMPTY)
    case.coefs()
    case.readout()
    case.settle()
    return case


def case_resets(order):
    rng = random.Random(0x5E75)
    case = ChanCase("resets", order)
    case.reset(20)

    def random_scan(count, first):
        points = random_points(rng, count)
        case.scan(points, [rng.randrange(65536) for _ in points], first=first)

    # In a wafer, with samples in the pipeline, and then in the clear sweep, which must start
    # again and clear the words that the first one had not reached
    case.configure([q20_12(2200.0), q20_12(-600.0), 0, 0], 700.0, 0.95)
    random_scan(700, True)
    case.reset_pulse()
    case.idle(600, busy=True)
    case.reset()
    case.readout()
    case.settle()

    # In a refit, at offsets from the ring start that reach every part of it. Each reset is
    # followed by the same wafer, whose refits must come out as from a clean start.
    settings = ([q20_12(-800.0), q20_12(5000.0), 0, 0], 300.0, 0.97)
    radius_ramp = lambda i: min(65535, 2000 + 40 * i)  # noqa: E731
    for trial, offset in enumerate((1, 4, 12, 30, 55, 80, 110, 150, 200, 260)):
        case.configure(*settings)
        points = ring_points(random.Random(7), [600, 600, 600], radius_ramp)
        hazes = [(3000 + 7 * i) & 0xFFFF for i in range(len(points))]
        case.scan(points[:1200], hazes[:1200], first=True)
        case.scan(points[1200:1201], hazes[1200:1201])
        if trial % 2:
            case.idle(offset)
        else:
            case.scan(points[1201:1201 + offset], hazes[1201:1201 + offset])
        case.reset()

    # In a readout, with the last refit still running
    case.configure(*settings)
    points = ring_points(random.Random(7), [600, 600, 600], radius_ramp)
    case.scan(points[:1230], [(3000 + 7 * i) & 0xFFFF for i in range(1230)], first=True)
    case.idle(PIPELINE_EMPTY)
    for beat in range(700):
        y, column = divmod(beat, 32)
        case.read(y & 1, ((y >> 1) << 5) | column)
    case.reset_pulse()
    case.sweep()
    case.readout()
    case.settle()

    # A reset while idle, held long, then one wafer whose readout shows nothing else was left
    case.reset(200)
    case.configure(*settings)
    random_scan(300, True)
    case.idle(PIPELINE_EMPTY)
    case.readout()
    case.settle()
    return case


def case_readout_pacing(order):
    rng = random.Random(0x9ACE)
    case = ChanCase("readout_pacing", order)
    case.reset(8)
    case.configure([q20_12(700.0), q20_12(-250.0), 0, 0], 1000.0, 0.95)
    points = random_points(rng, 3000)
    case.scan(points, [rng.randrange(65536) for _ in points], first=True)
    case.idle(PIPELINE_EMPTY)

    def gaps(beat):
        if beat < 512:
            return 0
        if beat < 1024:
            return 1
        if beat < 1536:
            return rng.randrange(0, 4)
        draw = rng.random()
        if draw < 0.01:
            return rng.randrange(100, 300)
        if draw < 0.2:
            return rng.randrange(1, 12)
        return 0

    case.readout(gaps)
    case.settle()
    case.readout(lambda beat: rng.choice((0, 0, 0, 1, 2)))
    case.settle()

    # Lone reads, each followed by a quiet time, and beats read again three and four cycles
    # later, the shortest distance at which a bank may see the same word again
    case.configure([q20_12(700.0), q20_12(-250.0), 0, 0], 1000.0, 0.95)
    points = random_points(rng, 200)
    case.scan(points, [rng.randrange(65536) for _ in points], first=True)
    case.idle(PIPELINE_EMPTY)
    case.settle()
    for parity, address in ((0, 0), (1, 1023), (0, 517), (1, 300)):
        case.read(parity, address)
        case.idle(4)
        case.drain(READ_DRAIN)
        case.idle(10, busy=False)
    for parity, address, distance in ((0, 100, 3), (1, 100, 3), (1, 101, 4), (0, 200, 4)):
        case.read(parity, address)
        case.idle(distance - 1)
        case.read(parity, address)
    case.settle()
    case.readout()
    case.settle()
    return case


CASES = (
    ("workload", case_workload),
    ("refits", case_refits),
    ("overflow", case_overflow),
    ("config", case_config),
    ("resets", case_resets),
    ("readout_pacing", case_readout_pacing),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", type=int, default=1, choices=(1, 2, 3), help="POLY_ORDER of the build")
    parser.add_argument("--out", default=os.path.join(HERE, "chan_cases"))
    parser.add_argument("names", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    print("%-16s %8s %10s" % ("run", "commands", "cycles"))
    for name, function in CASES:
        if arguments.names and name not in arguments.names:
            continue
        case = function(arguments.order)
        lines = case.finish()
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("%-16s %8d %10d" % (name, len(lines), case.cycles))


if __name__ == "__main__":
    main()
