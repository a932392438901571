#!/usr/bin/env python3
"""Write the testbench cases (tests/cases/NAME.stim.hex and NAME.beats.hex) from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fp32  # noqa: E402
import hma_model as hm  # noqa: E402

KIND_SAMPLE = 0x0
KIND_WRITE = 0x1
KIND_READ = 0x2
KIND_READOUT = 0x3
KIND_IDLE = 0x4
KIND_END = 0xF

# Cycle estimate of the bench's own pacing, in core cycles
SWEEP_IDLE = 1200
REGISTER_ACCESS_CYCLES = 20
READOUT_OVERHEAD_CYCLES = 40

# Quiet time before reads whose value must be settled
SETTLE_IDLE = 100
REFIT_IDLE = 600


def channel_word(channel, offset):
    return hm.CHANNEL_BASE + hm.CHANNEL_STRIDE * channel + offset


def coef_init_word(channel, index):
    return channel_word(channel, hm.COEF_INIT_OFFSET + 4 * index)


def coef_cur_word(channel, index):
    return channel_word(channel, hm.COEF_CUR_OFFSET + 4 * index)


def q20_12(value):
    return int(round(value * 4096)) & 0xFFFFFFFF


def pack_sample(radius, angle, hazes):
    data = (radius & 0xFFFF) | ((angle & 0xFFFF) << 16)
    for channel, haze in enumerate(hazes):
        data |= (haze & 0xFFFF) << (32 + 16 * channel)
    return data


class Case:
    """Stimulus and expected beats of one case, built by driving the model."""

    def __init__(self, name, order):
        self.name = name
        self.model = hm.HazeMapAccumulator(order)
        self.commands = []
        self.beats = []
        self.cycles = 0
        self.samples = 0
        self.idle(SWEEP_IDLE)

    def sample(self, radius, angle, hazes):
        data = pack_sample(radius, angle, hazes)
        self.model.sample(data)
        self.commands.append((KIND_SAMPLE << 124) | data)
        self.cycles += 1
        self.samples += 1

    def write(self, address, data, wstrb=None, expect=None):
        response, beats = self.model.write(address, data, 0xF if wstrb is None else wstrb)
        assert beats is None, "a readout goes through readout()"
        if expect is not None:
            assert response == expect, (self.name, hex(address), response)
        command = (KIND_WRITE << 124) | (response << 40) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)
        if wstrb is not None:
            command |= (1 << 48) | ((wstrb & 0xF) << 44)
        self.commands.append(command)
        self.cycles += REGISTER_ACCESS_CYCLES
        return response

    def read(self, address, expect=None):
        data, response = self.model.read(address)
        if expect is not None:
            assert data == expect, (self.name, hex(address), hex(data), hex(expect))
        self.commands.append((KIND_READ << 124) | (response << 40) | ((address & 0xFF) << 32) | data)
        self.cycles += REGISTER_ACCESS_CYCLES
        return data

    def readout(self):
        maps = self.model.maps_in_readout()
        response, beats = self.model.write(hm.CMD, 1)
        assert response == hm.OKAY and len(beats) == maps * hm.BEATS_PER_MAP
        self.commands.append((KIND_READOUT << 124) | maps)
        for tlast, tuser, tdata in beats:
            self.beats.append((int(tlast) << 67) | (tuser << 64) | tdata)
        self.cycles += maps * hm.BEATS_PER_MAP + READOUT_OVERHEAD_CYCLES + REGISTER_ACCESS_CYCLES
        return beats

    def idle(self, cycles):
        self.commands.append((KIND_IDLE << 124) | cycles)
        self.cycles += cycles

    def read_status_block(self):
        for address in (hm.OVERFLOW, hm.RING_COUNT, hm.SAMPLE_COUNT):
            self.read(address)

    def read_coef_cur(self, channels=range(hm.CHANNELS)):
        for channel in channels:
            for index in range(4):
                self.read(coef_cur_word(channel, index))

    def finish(self):
        self.commands.append(KIND_END << 124)
        stim = ["%032X" % command for command in self.commands]
        beats = ["%020X" % beat for beat in self.beats]
        return stim, beats


# Wafer haze

class HazeField:
    """Radial background per channel plus noise and a few point defects."""

    def __init__(self, rng, channels=hm.CHANNELS):
        self.rng = rng
        self.backgrounds = []
        for channel in range(channels):
            level = rng.uniform(1500, 4000)
            self.backgrounds.append((level, -rng.uniform(0.2, 0.6) * level, rng.uniform(0.4, 1.2) * level))
        self.noise = [rng.uniform(5, 25) for _ in range(channels)]
        self.defects = []

    def place_defects(self, points, count=5):
        """Centre the defects on sample positions, so that the scan crosses every one."""
        for radius, angle in self.rng.sample(points, count):
            theta = 2 * math.pi * angle / 65536.0
            self.defects.append((radius * math.cos(theta), radius * math.sin(theta),
                                 self.rng.uniform(800, 3000), self.rng.uniform(5000, 40000)))

    def hazes(self, radius, angle):
        rho = radius / 65536.0
        theta = 2 * math.pi * angle / 65536.0
        x = radius * math.cos(theta)
        y = radius * math.sin(theta)
        bump = 0.0
        for dx, dy, size, amplitude in self.defects:
            if math.hypot(x - dx, y - dy) < size:
                bump += amplitude
        values = []
        for (c0, c1, c2), noise in zip(self.backgrounds, self.noise):
            value = c0 + c1 * rho + c2 * rho * rho + self.rng.gauss(0, noise) + bump * (0.5 + c0 / 8000)
            values.append(min(65535, max(0, int(round(value)))))
        return values

    def initial_guess(self, channel):
        c0, c1, c2 = self.backgrounds[channel]
        return [q20_12(c0 * 0.9), q20_12(c1 * 0.5), q20_12(c2 * 0.5), 0]


def spiral(ring_lengths, radius_start, radius_end, rng):
    """(radius, angle) of every sample; each ring climbs in angle from a small offset to a full turn."""
    total = sum(ring_lengths)
    points = []
    for length in ring_lengths:
        offset = rng.randrange(0, 64)
        for i in range(length):
            position = len(points) / max(1, total - 1)
            radius = int(round(radius_start + (radius_end - radius_start) * position))
            angle = offset + (i * (65536 - offset)) // length
            points.append((radius, angle))
    return points


def configure_channel(case, channel, coefficients, pscale=None, lam=None):
    for index, value in enumerate(coefficients):
        case.write(coef_init_word(channel, index), value, expect=hm.OKAY)
    if pscale is not None:
        case.write(channel_word(channel, hm.PSCALE_OFFSET), fp32.from_float(pscale), expect=hm.OKAY)
    if lam is not None:
        case.write(channel_word(channel, hm.LAMBDA_OFFSET), fp32.from_float(lam), expect=hm.OKAY)


def run_wafer(case, field, rng, samples, ring_range, radius_start, radius_end):
    lengths = []
    while sum(lengths) < samples:
        lengths.append(rng.randint(*ring_range))
    lengths[-1] -= sum(lengths) - samples
    points = spiral(lengths, radius_start, radius_end, rng)
    field.place_defects(points)
    for radius, angle in points:
        case.sample(radius, angle, field.hazes(radius, angle))


# Cases

def case_workload(order):
    rng = random.Random(0x4A11)
    case = Case("workload", order)
    field = HazeField(rng)
    case.write(hm.CTRL, 0xF, expect=hm.OKAY)
    settings = ((1000.0, 0.95), (500.0, 0.95), (2000.0, 0.9), (1000.0, 0.98))
    for channel, (pscale, lam) in enumerate(settings):
        configure_channel(case, channel, field.initial_guess(channel), pscale, lam)

    run_wafer(case, field, rng, 6000, (600, 900), 1500, 64000)
    assert case.model.ring_count >= 6

    case.readout()
    case.read_coef_cur()
    case.read_status_block()
    case.idle(SETTLE_IDLE)
    case.read(hm.STATUS, expect=0)
    return case


def case_two_channel(order):
    rng = random.Random(0x2C2)
    case = Case("two_channel", order)
    field = HazeField(rng)
    case.write(hm.CTRL, 0x5, expect=hm.OKAY)
    configure_channel(case, 0, field.initial_guess(0), 1000.0, 0.95)
    configure_channel(case, 2, field.initial_guess(2), 800.0, 0.92)
    configure_channel(case, 1, field.initial_guess(1), 1000.0, 0.95)

    run_wafer(case, field, rng, 5000, (600, 900), 3000, 62000)
    assert case.model.ring_count >= 5

    case.readout()
    case.read_coef_cur()
    case.read_status_block()
    return case


def case_idle(order):
    case = Case("idle", order)
    case.write(hm.CTRL, 0x3, expect=hm.OKAY)
    configure_channel(case, 0, [q20_12(2500.0), q20_12(-900.0), q20_12(700.0)], 1000.0, 0.95)
    configure_channel(case, 1, [q20_12(1800.0), q20_12(-300.0), q20_12(400.0)], 250.0, 0.97)
    case.read(hm.CTRL, expect=0x3)
    case.read(hm.STATUS, expect=0)

    case.idle(5000)
    case.read(hm.STATUS, expect=0)
    case.read_status_block()
    case.read_coef_cur(channels=(0, 1))

    beats = case.readout()
    assert all(tdata == 0 for _, _, tdata in beats)
    case.idle(SETTLE_IDLE)
    case.read(hm.STATUS, expect=0)
    case.read_status_block()
    case.read(coef_init_word(0, 0))
    return case


def find_position(pixel_x, pixel_y, fraction_x=None, fraction_y=None):
    """(radius, angle) whose footprint corner is exactly (pixel_x, pixel_y) with the given fractions."""
    def target(pixel, fraction):
        return (pixel * (1 << 15) - (1 << 20) + (1 << 14) + (fraction or 0) * (1 << 11) + (1 << 10)) / 16.0

    target_x = target(pixel_x, fraction_x)
    target_y = target(pixel_y, fraction_y)
    radius0 = int(round(math.hypot(target_x, target_y)))
    angle0 = int(round(math.atan2(target_y, target_x) / (2 * math.pi) * 65536)) & 0xFFFF
    for spread in range(0, 64):
        for radius in range(radius0 - spread, radius0 + spread + 1):
            for delta in range(-spread, spread + 1):
                if max(abs(radius - radius0), abs(delta)) != spread or not 0 <= radius <= 65535:
                    continue
                angle = (angle0 + delta) & 0xFFFF
                big_x, big_y = hm.cordic(radius, angle)
                px, fx = hm.pixel_split(big_x)
                py, fy = hm.pixel_split(big_y)
                if (px, py) != (pixel_x, pixel_y):
                    continue
                if fraction_x is not None and fx != fraction_x:
                    continue
                if fraction_y is not None and fy != fraction_y:
                    continue
                return radius, angle
    raise ValueError("no position found for pixel (%d, %d)" % (pixel_x, pixel_y))


def case_edges(order):
    rng = random.Random(0xED6E)
    case = Case("edges", order)
    case.write(hm.CTRL, 0xF, expect=hm.OKAY)
    # Channel 0 is ordinary, 1 and 2 saturate Horner and the residual both ways, 3 mixes signs.
    configure_channel(case, 0, [q20_12(2000.0), q20_12(-800.0), q20_12(600.0), q20_12(-50.0)], 1000.0, 0.95)
    configure_channel(case, 1, [0x7FFFFFFF, 0x7FFFFFFF, 0x7FFFFFFF, 0x7FFFFFFF], 1000.0, 0.9)
    configure_channel(case, 2, [0x80000000, 0x80000000, 0x80000000, 0x80000000], 1000.0, 1.0)
    configure_channel(case, 3, [0, 0x80000000, 0x7FFFFFFF, 0x00012345], 300.0, 0.95)

    def hazes():
        return [rng.choice((0, 65535, rng.randrange(65536))) for _ in range(hm.CHANNELS)]

    # radius 0
    for angle in range(0, 65536, 0x1000):
        case.sample(0, angle, hazes())

    # map edges and the footprints nearest the corners
    for base in (0x0000, 0x2000, 0x4000, 0x6000, 0x8000, 0xA000, 0xC000, 0xE000):
        for delta in (-2, -1, 0, 1, 2):
            case.sample(65535, (base + delta) & 0xFFFF, hazes())
    for radius in range(64000, 65536, 97):
        for angle in (0x0000, 0x4000, 0x8000, 0xC000):
            case.sample(radius, angle, hazes())

    # forwarding distances on overlapping footprints
    a = find_position(20, 37, 9, 5)
    b = find_position(21, 37, 3, 12)
    c = find_position(21, 38, 14, 1)
    d = find_position(22, 38, 7, 7)
    far = find_position(5, 50, 10, 6)
    patterns = ([a] * 8, [a, b] * 4, [a, b, c] * 3, [a, b, c, d] * 2 + [a], [a, far, far, far, a],
                [a, far, a, far, far, a, far, far, far, far, a])
    for pattern in patterns:
        for radius, angle in pattern:
            case.sample(radius, angle, hazes())

    # radius 65535 round the full turn, then a wrap 0xFFFF -> 0x0000 that is taken
    for angle in range(0, 65536, 64):
        case.sample(65535, angle, hazes())
    for angle in (0xFFFE, 0xFFFF, 0x0000, 0x0001):
        case.sample(65535, angle, hazes())
    rings_after_taken = case.model.ring_count
    assert rings_after_taken >= 1

    # a wrap that comes too soon and is ignored
    for angle in (0x8000, 0xC000, 0xFFFF, 0x0000, 0x0002):
        case.sample(40000, angle, hazes())
    assert case.model.ring_count == rings_after_taken

    # dense repeats after the ring start, across the coefficient switch
    for _ in range(140):
        for radius, angle in (a, a, b, a, c, c, d, far):
            case.sample(radius, angle, hazes())

    case.readout()
    case.read_status_block()
    case.read_coef_cur()
    return case


def ring_segments(case, field, rng, lengths, radius_start, radius_step):
    """Samples in turns of the given lengths; each turn after the first starts with a lower angle."""
    radius = radius_start
    for length in lengths:
        offset = rng.randrange(0, 32)
        for i in range(length):
            angle = offset + (i * (65536 - offset)) // length
            case.sample(radius, angle, field.hazes(radius, angle))
            radius = min(65535, radius + radius_step)
    return radius


def case_rings(order):
    rng = random.Random(0x5126)
    case = Case("rings", order)
    field = HazeField(rng)
    case.write(hm.CTRL, 0x7, expect=hm.OKAY)
    configure_channel(case, 1, field.initial_guess(1), 1000.0, 0.95)
    configure_channel(case, 2, field.initial_guess(2), 100.0, 1.0)
    configure_channel(case, 0, field.initial_guess(0), 300.0, 0.97)

    # First wafer: ignored short turns, rings of exactly 512 and 513, a 511 turn that is ignored
    expected_rings = 0
    radius = ring_segments(case, field, rng, [100, 300, 200], 5000, 8)
    expected_rings += 1
    radius = ring_segments(case, field, rng, [512, 513, 511, 100, 512, 400, 112, 512, 513], radius, 8)
    expected_rings += 7
    radius = ring_segments(case, field, rng, [700], radius, 8)
    assert case.model.ring_count == expected_rings, case.model.ring_count
    case.readout()
    case.read_status_block()
    case.read_coef_cur(channels=(0, 1, 2))

    # Second wafer straight after: a ring start 40 samples before the readout
    radius = ring_segments(case, field, rng, [600, 300], 9000, 10)
    case.idle(REFIT_IDLE)
    case.read_coef_cur(channels=(0, 1, 2))
    radius = ring_segments(case, field, rng, [300, 40], radius, 10)
    assert case.model.ring_count == 2
    case.readout()
    case.idle(REFIT_IDLE)
    case.read_coef_cur(channels=(0, 1, 2))
    case.read_status_block()

    # Third wafer without a ring start: the pending set of the second must not appear
    ring_segments(case, field, rng, [700], 20000, 10)
    assert case.model.ring_count == 0
    for channel in (0, 1, 2):
        partition = case.model.partitions[channel]
        assert partition.active == [hm.to_signed(c, 32) for c in partition.coef_init[:order + 1]]
    case.readout()
    case.idle(SETTLE_IDLE)
    case.read_coef_cur(channels=(0, 1, 2))
    case.read_status_block()
    return case


def ring_of(case, rng, length, radii, hazes):
    """One turn of the given length; radii and hazes give each sample's values by its index."""
    offset = rng.randrange(1, 32)
    for i in range(length):
        angle = offset + (i * (65536 - offset)) // length
        case.sample(radii(i), angle, hazes(i))


def case_refits(order):
    rng = random.Random(0x2EF1)
    case = Case("refits", order)
    case.write(hm.CTRL, 0xF, expect=hm.OKAY)

    # Channel 0 sits at the map centre with a steep initial slope, so the lowest bit of the ring's
    # radius sum moves the prediction, and its haze sum is one above 1024 times the count, which
    # puts the divider's two significands 16 units apart.
    configure_channel(case, 0, [q20_12(1000.0), 0x40000000], 1000.0, 0.95)
    # Channel 1 has no gain (PSCALE 0), so its coefficients stay at 2^31 and -2^31 and saturate.
    configure_channel(case, 1, [0x7FFFFFFF, 0x80000000], 0.0, 0.98)
    # Channel 2 forgets so fast (LAMBDA 1e-36) that the covariance update overflows to infinity.
    configure_channel(case, 2, [q20_12(500.0), q20_12(-100.0)], 2000.0, 1e-36)
    # Channel 3's LAMBDA is the last word on the configuration bus when the wafers open.
    configure_channel(case, 3, [q20_12(3000.0), q20_12(200.0)], 500.0, 0.9)
    for channel in range(hm.CHANNELS):
        case.read(channel_word(channel, hm.LAMBDA_OFFSET))

    def centre_hazes(first_ring):
        def hazes(i):
            values = [1024, rng.randrange(0, 4000), rng.randrange(100, 3000), rng.randrange(2000, 6000)]
            if first_ring and i == 17:
                values[0] = 1025
            return values
        return hazes

    # Two wafers with no configuration write between them, each with three rings near the centre.
    # Each refit's result is read while it is active, before the next ring start.
    for wafer in range(2):
        length = 600
        ring_of(case, rng, length, lambda i: 5 if i == 300 else 4, centre_hazes(True))
        ring_of(case, rng, length, lambda i: 3 + (i % 3), centre_hazes(False))
        case.idle(REFIT_IDLE)
        case.read_coef_cur()
        ring_of(case, rng, length, lambda i: rng.randrange(0, 9), centre_hazes(False))
        assert case.model.ring_count == 2
        case.idle(REFIT_IDLE)
        case.read_coef_cur()
        case.read_status_block()
        case.readout()
    return case


STROBE_PATTERNS = (0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0xE, 0x7, 0x0)


def case_registers(order):
    rng = random.Random(0x4E6)
    case = Case("registers", order)

    # reset values of the whole address space
    for address in range(0, 0x100, 4):
        case.read(address)
    case.read(hm.PSCALE_OFFSET + hm.CHANNEL_BASE, expect=hm.PSCALE_RESET)
    case.read(hm.LAMBDA_OFFSET + hm.CHANNEL_BASE, expect=hm.LAMBDA_RESET)

    # full writes, strobe patterns and read-back of every configuration word
    case.write(hm.CTRL, 0xFFFFFFFF, expect=hm.OKAY)
    case.read(hm.CTRL, expect=0xF)
    case.write(hm.CTRL, 0x00000000, wstrb=0xE, expect=hm.OKAY)
    case.read(hm.CTRL, expect=0xF)
    case.write(hm.CTRL, 0xFFFFFF05, wstrb=0x1, expect=hm.OKAY)
    case.read(hm.CTRL, expect=0x5)
    for channel in range(hm.CHANNELS):
        for offset in range(0, hm.COEF_CUR_OFFSET, 4):
            address = channel_word(channel, offset)
            case.write(address, rng.getrandbits(32), expect=hm.OKAY)
            case.read(address)
            for wstrb in rng.sample(STROBE_PATTERNS, 3):
                case.write(address, rng.getrandbits(32), wstrb=wstrb, expect=hm.OKAY)
                case.read(address)

    # low address bits are ignored
    case.write(coef_init_word(1, 2) | 0x3, 0x13572468, expect=hm.OKAY)
    case.read(coef_init_word(1, 2) | 0x1, expect=0x13572468)
    case.read(hm.CTRL | 0x2, expect=0x5)

    # read-only and unmapped words
    read_only = [hm.STATUS, hm.OVERFLOW, hm.RING_COUNT, hm.SAMPLE_COUNT]
    read_only += [coef_cur_word(channel, index) for channel in range(hm.CHANNELS) for index in range(4)]
    unmapped = list(range(0x18, hm.CHANNEL_BASE, 4))
    unmapped += [channel_word(channel, offset) for channel in range(hm.CHANNELS) for offset in (0x28, 0x2C)]
    for address in read_only + unmapped:
        case.write(address, 0xFFFFFFFF, expect=hm.SLVERR)
        case.read(address)

    # CMD without the start bit or without its byte strobe starts nothing
    case.read(hm.CMD, expect=0)
    case.write(hm.CMD, 0xFFFFFFFE, expect=hm.OKAY)
    case.write(hm.CMD, 0x00000001, wstrb=0xE, expect=hm.OKAY)
    case.read(hm.STATUS, expect=0)

    # readout with no wafer open
    case.write(hm.CTRL, 0x9, expect=hm.OKAY)
    configure_channel(case, 0, [q20_12(1000.0), q20_12(-200.0), q20_12(300.0), q20_12(5.0)], 1000.0, 0.95)
    configure_channel(case, 3, [q20_12(3000.0), q20_12(100.0), q20_12(-400.0), q20_12(-5.0)], 64.0, 0.9)
    beats = case.readout()
    assert all(tdata == 0 for _, _, tdata in beats)
    case.idle(SETTLE_IDLE)
    case.read(hm.STATUS, expect=0)
    case.read_status_block()

    # a wafer is open: configuration refused and unchanged, CMD without start accepted
    for _ in range(10):
        case.sample(rng.randrange(65536), rng.randrange(65536), [rng.randrange(65536) for _ in range(4)])
    case.idle(SETTLE_IDLE)
    case.read(hm.STATUS, expect=2)
    case.read_status_block()
    case.read_coef_cur()
    case.write(hm.CTRL, 0xF, expect=hm.SLVERR)
    case.read(hm.CTRL, expect=0x9)
    for channel in (0, 2):
        for offset in range(0, hm.COEF_CUR_OFFSET, 4):
            address = channel_word(channel, offset)
            case.write(address, 0x5A5A5A5A, expect=hm.SLVERR)
            case.read(address)
    case.write(coef_init_word(3, 0), 0, wstrb=0x0, expect=hm.SLVERR)
    case.write(hm.CMD, 0, expect=hm.OKAY)
    case.write(hm.STATUS, 0, expect=hm.SLVERR)
    case.write(0x20, 0, expect=hm.SLVERR)
    case.read(0x20, expect=0)

    # close it and configure again
    case.readout()
    case.idle(SETTLE_IDLE)
    case.read(hm.STATUS, expect=0)
    case.read_status_block()
    case.read_coef_cur(channels=(0, 3))
    case.write(hm.CTRL, 0x2, expect=hm.OKAY)
    case.read(hm.CTRL, expect=0x2)
    return case


def case_overflow(order):
    case = Case("overflow", order)
    channel = 2
    case.write(hm.CTRL, 0x1 | 1 << channel, expect=hm.OKAY)
    # Zero coefficients cannot saturate the residual (haze is at most 65535), so c0 is the most
    # negative Q20.12 value, which gives b = -524288 and a residual of +131071.
    configure_channel(case, channel, [0x80000000, 0, 0, 0], 1000.0, 0.95)
    # Channel 0 runs beside it with a residual near zero and must not overflow
    configure_channel(case, 0, [q20_12(0x1234), 0, 0, 0], 1000.0, 0.95)

    radius, angle = find_position(40, 22, 0, 0)
    operations = hm.footprint(radius, angle)
    full = [op for op in operations if op[1] == 256]
    assert len(full) == 1 and sum(op[1] for op in operations) == 256
    _, _, pixel_x, pixel_y = full[0]
    hazes = [0x1234, 0xFFFF, 0xFFFF, 0x8765]
    assert hm.residual_of(0xFFFF, hm.horner([-(1 << 31), 0, 0, 0][:order + 1], radius)) == 131071
    term = hm.weighted_term(131071, 256)
    limit_count = ((1 << 31) - 1) // term

    # exactly at the signed limit
    for _ in range(limit_count):
        case.sample(radius, angle, hazes)
    assert case.model.pixel(channel + 1, pixel_x, pixel_y) == limit_count * term
    case.idle(SETTLE_IDLE)
    case.read(hm.OVERFLOW, expect=0)
    case.readout()
    case.read(hm.OVERFLOW, expect=0)
    case.read(hm.SAMPLE_COUNT, expect=limit_count)

    # one sample more wraps the sum
    for _ in range(limit_count + 1):
        case.sample(radius, angle, hazes)
    case.idle(SETTLE_IDLE)
    case.read(hm.OVERFLOW, expect=1 << (channel + 1))
    case.read(hm.SAMPLE_COUNT, expect=limit_count + 1)
    case.read(hm.RING_COUNT, expect=0)
    case.readout()

    # The same overflow in each of the other three banks, one wafer each
    for dx, dy in ((1, 0), (0, 1), (1, 1)):
        radius, angle = find_position(pixel_x + dx, pixel_y + dy, 0, 0)
        operations = hm.footprint(radius, angle)
        assert operations[hm.bank_of(pixel_x + dx, pixel_y + dy)][1] == 256
        for _ in range(limit_count + 1):
            case.sample(radius, angle, hazes)
        case.idle(SETTLE_IDLE)
        case.read(hm.OVERFLOW, expect=1 << (channel + 1))
        case.readout()
    return case


CASES = (
    ("workload", case_workload),
    ("two_channel", case_two_channel),
    ("idle", case_idle),
    ("edges", case_edges),
    ("rings", case_rings),
    ("registers", case_registers),
    ("overflow", case_overflow),
    ("refits", case_refits),
)


def build(order=1, names=None):
    built = {}
    for name, function in CASES:
        if names and name not in names:
            continue
        built[name] = function(order)
    return built


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", type=int, default=1, choices=(1, 2, 3), help="POLY_ORDER of the build")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    print("%-12s %8s %8s %10s" % ("case", "samples", "beats", "cycles"))
    for name, case in build(arguments.order, arguments.names).items():
        stim, beats = case.finish()
        with open(os.path.join(arguments.out, name + ".stim.hex"), "w") as handle:
            handle.write("\n".join(stim) + "\n")
        with open(os.path.join(arguments.out, name + ".beats.hex"), "w") as handle:
            handle.write("\n".join(beats) + ("\n" if beats else ""))
        print("%-12s %8d %8d %10d" % (name, case.samples, len(beats), case.cycles))


if __name__ == "__main__":
    main()
