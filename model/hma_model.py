"""Transaction-level reference model of the haze map accumulator (hma_top with four hma_chan)."""

import math

import fp32

MAP_SIZE = 64
BANKS = 4
BANK_WORDS = 1024
CHANNELS = 4
BEATS_PER_MAP = 2048
RING_MIN_SAMPLES = 512
SWITCH_INDEX = 512

OKAY = 0
SLVERR = 2

# Register map
CTRL = 0x00
CMD = 0x04
STATUS = 0x08
OVERFLOW = 0x0C
RING_COUNT = 0x10
SAMPLE_COUNT = 0x14
CHANNEL_BASE = 0x40
CHANNEL_STRIDE = 0x30
COEF_INIT_OFFSET = 0x00
PSCALE_OFFSET = 0x10
LAMBDA_OFFSET = 0x14
COEF_CUR_OFFSET = 0x18

PSCALE_RESET = 0x447A0000
LAMBDA_RESET = 0x3F800000

# FP constants
FP_2_POW_M16 = 0x37800000
FP_2_POW_M12 = 0x39800000
FP_4096 = 0x45800000
FP_TRACE_LIMIT = 0x45800000
FP_GUARD_INCREMENT = 0x3B800000

CORDIC_GAIN_INVERSE = 39797
CORDIC_STEPS = 16
ATAN = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** 20) for i in range(CORDIC_STEPS)]


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Position

def cordic(radius, angle):
    """Rotate (radius, 0) by angle; result in units of 1/16 radius unit."""
    quadrant = angle >> 14
    z = (angle & 0x3FFF) << 4
    x = (radius * CORDIC_GAIN_INVERSE) >> 12
    y = 0
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert fits_signed(x, 22) and fits_signed(y, 22) and fits_signed(z, 22)

    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


def pixel_split(coordinate):
    """Return (pixel, 4-bit fraction) of a CORDIC output coordinate."""
    shifted = coordinate + (1 << 20) - (1 << 14)
    return shifted >> 15, (shifted >> 11) & 0xF


def bank_of(x, y):
    return 2 * (y & 1) + (x & 1)


def address_of(x, y):
    return ((y >> 1) << 5) | (x >> 1)


def footprint(radius, angle):
    """Bank operations of one sample: list indexed by bank of (address, weight, x, y).

    The bank of a footprint corner follows the parity of its unclamped coordinates, so
    the four corners stay in four banks at the map edge. A clamped corner has weight 0.
    """
    big_x, big_y = cordic(radius, angle)
    px, fx = pixel_split(big_x)
    py, fy = pixel_split(big_y)
    assert -1 <= px <= 63 and -1 <= py <= 63

    operations = [None] * BANKS
    for dx, dy, weight in ((0, 0, (16 - fx) * (16 - fy)),
                           (1, 0, fx * (16 - fy)),
                           (0, 1, (16 - fx) * fy),
                           (1, 1, fx * fy)):
        x = px + dx
        y = py + dy
        bank = bank_of(x, y)
        if not (0 <= x < MAP_SIZE and 0 <= y < MAP_SIZE):
            weight = 0
            x = min(max(x, 0), MAP_SIZE - 1)
            y = min(max(y, 0), MAP_SIZE - 1)
        assert operations[bank] is None
        operations[bank] = (address_of(x, y), weight, x, y)
    return operations


# Background and residual

def horner(coefficients, radius):
    """Background b in integer haze units from Q20.12 coefficients c0..cN."""
    acc = coefficients[-1]
    for coefficient in reversed(coefficients[:-1]):
        product = acc * radius
        product = (product + (1 << 15)) >> 16
        acc = saturate(product + coefficient, 32)
    return (acc + (1 << 11)) >> 12


def residual_of(haze, background):
    return saturate(haze - background, 18)


def weighted_term(residual, weight):
    return (residual * weight + 128) >> 8


# Refit

class RefitEngine:
    """Recursive least squares on one point per ring, in the engine's single precision."""

    def __init__(self, order, trace_guard=True, trace_limit=FP_TRACE_LIMIT, guard_increment=FP_GUARD_INCREMENT):
        self.order = order
        self.trace_guard = trace_guard
        self.trace_limit = trace_limit
        self.guard_increment = guard_increment
        self.theta = [0] * (order + 1)
        self.covariance = {}
        self.lam = fp32.ONE

    def load(self, coef_init, pscale, lam):
        self.lam = lam
        self.theta = [fp32.mul(fp32.i2f_signed(c), FP_2_POW_M12) for c in coef_init[:self.order + 1]]
        self.covariance = {}
        for i in range(self.order + 1):
            for j in range(i, self.order + 1):
                self.covariance[(i, j)] = pscale if i == j else 0

    def p(self, i, j):
        return self.covariance[(i, j) if i <= j else (j, i)]

    def run(self, count, sum_radius, sum_haze):
        """Refit on the latched ring sums; returns the new Q20.12 coefficients."""
        mul, add, sub, div = fp32.mul, fp32.add, fp32.sub, fp32.div
        n = self.order
        indices = range(n + 1)

        # ring means
        fn = fp32.i2f_unsigned(count & 0xFFFFFFFF, 32)
        fsr = fp32.i2f_unsigned(sum_radius & 0xFFFFFFFFFFFF, 48)
        fsh = fp32.i2f_unsigned(sum_haze & 0xFFFFFFFFFFFF, 48)
        m = mul(div(fsr, fn), FP_2_POW_M16)
        y = div(fsh, fn)

        # regressor
        phi = [fp32.ONE]
        for _ in range(n):
            phi.append(mul(phi[-1], m))

        # gain
        g = []
        for i in indices:
            acc = mul(self.p(i, 0), phi[0])
            for j in range(1, n + 1):
                acc = add(acc, mul(self.p(i, j), phi[j]))
            g.append(acc)

        s = mul(g[0], phi[0])
        for i in range(1, n + 1):
            s = add(s, mul(g[i], phi[i]))
        if fp32.sign_set(s):
            s = 0

        # trace guard
        trace = self.p(0, 0)
        for i in range(1, n + 1):
            trace = add(trace, self.p(i, i))
        guarded = self.trace_guard and not fp32.le(trace, self.trace_limit)
        lam = fp32.ONE if guarded else self.lam

        d = add(lam, s)
        rr = div(fp32.ONE, d)
        k = [mul(g[i], rr) for i in indices]

        # prediction error
        yh = mul(self.theta[0], phi[0])
        for i in range(1, n + 1):
            yh = add(yh, mul(self.theta[i], phi[i]))
        e = sub(y, yh)

        # update
        self.theta = [add(self.theta[i], mul(k[i], e)) for i in indices]
        il = div(fp32.ONE, lam)
        updated = {}
        for i in indices:
            for j in range(i, n + 1):
                updated[(i, j)] = mul(sub(self.p(i, j), mul(k[i], g[j])), il)

        # While forgetting is held off, the well-excited directions would gather information
        # without bound and P would become too ill-conditioned for single precision.
        if guarded and fp32.lt(self.lam, fp32.ONE):
            for i in indices:
                updated[(i, i)] = add(updated[(i, i)], self.guard_increment)
        self.covariance = updated

        return [fp32.f2fix(mul(t, FP_4096)) for t in self.theta]


# Partition

class Partition:
    """One channel: configuration, background, ring sums, refit and its four banks."""

    def __init__(self, order):
        self.order = order
        self.reset()

    def reset(self):
        self.coef_init = [0] * 4
        self.pscale = PSCALE_RESET
        self.lam = LAMBDA_RESET
        self.active = [0] * (self.order + 1)
        self.pending = None
        self.index = 0
        self.ring = (0, 0, 0)
        self.refit = RefitEngine(self.order)
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.overflow = False

    def open_wafer(self):
        initial = [to_signed(c, 32) for c in self.coef_init]
        self.active = initial[:self.order + 1]
        self.refit.load(initial, self.pscale, self.lam)
        self.pending = None
        self.index = 0
        self.overflow = False

    def sample(self, first, ring_start, radius, haze, operations):
        if first:
            self.open_wafer()
            self.ring = (1, radius, haze)
        else:
            self.index += 1
            if self.pending is not None and self.index == SWITCH_INDEX:
                self.active = self.pending
                self.pending = None
            count, sum_radius, sum_haze = self.ring
            if ring_start:
                self.pending = self.refit.run(count, sum_radius, sum_haze)
                self.index = 0
                self.ring = (1, radius, haze)
            else:
                self.ring = ((count + 1) & 0xFFFFFFFF,
                             (sum_radius + radius) & 0xFFFFFFFFFFFF,
                             (sum_haze + haze) & 0xFFFFFFFFFFFF)

        residual = residual_of(haze, horner(self.active, radius))
        for bank, (address, weight, _, _) in enumerate(operations):
            term = weighted_term(residual, weight)
            total = to_signed(self.banks[bank][address], 32) + term
            if not fits_signed(total, 32):
                self.overflow = True
            self.banks[bank][address] = total & 0xFFFFFFFF

    def coef_current(self, index):
        return self.active[index] & 0xFFFFFFFF if index <= self.order else 0


# Block

class HazeMapAccumulator:
    """hma_top with its four partitions, one transaction at a time."""

    def __init__(self, order=1):
        if order not in (1, 2, 3):
            raise ValueError("POLY_ORDER must be 1, 2 or 3")
        self.order = order
        self.partitions = [Partition(order) for _ in range(CHANNELS)]
        self.reset()

    def reset(self):
        """Core reset followed by the clear sweep."""
        self.enables = 0
        self.wafer_open = False
        self.sample_count = 0
        self.ring_count = 0
        self.overflow = 0
        self.index = 0
        self.previous_angle = 0
        self.coverage = [[0] * BANK_WORDS for _ in range(BANKS)]
        for partition in self.partitions:
            partition.reset()

    # Samples

    def sample(self, smp_data):
        radius = smp_data & 0xFFFF
        angle = (smp_data >> 16) & 0xFFFF
        hazes = [(smp_data >> (32 + 16 * c)) & 0xFFFF for c in range(CHANNELS)]

        first = not self.wafer_open
        ring_start = False
        if first:
            self.wafer_open = True
            self.sample_count = 0
            self.ring_count = 0
            self.overflow = 0
            self.index = 0
        else:
            self.index += 1
            if angle < self.previous_angle and self.index >= RING_MIN_SAMPLES:
                ring_start = True
                self.index = 0
                self.ring_count = (self.ring_count + 1) & 0xFFFFFFFF
        self.previous_angle = angle
        self.sample_count = (self.sample_count + 1) & 0xFFFFFFFF

        operations = footprint(radius, angle)
        for bank, (address, weight, _, _) in enumerate(operations):
            total = self.coverage[bank][address] + weight
            if total >> 32:
                self.overflow |= 1
            self.coverage[bank][address] = total & 0xFFFFFFFF

        for c, partition in enumerate(self.partitions):
            if self.enables >> c & 1:
                partition.sample(first, ring_start, radius, hazes[c], operations)
                if partition.overflow:
                    self.overflow |= 1 << (c + 1)
        return ring_start

    # Readout

    def maps_in_readout(self):
        return 1 + bin(self.enables & 0xF).count("1")

    def readout(self):
        """Readout command accepted: returns the beats as (tlast, tuser, tdata)."""
        beats = []
        sources = [(0, self.coverage)]
        sources += [(c + 1, self.partitions[c].banks) for c in range(CHANNELS) if self.enables >> c & 1]
        for map_number, banks in sources:
            for beat in range(BEATS_PER_MAP):
                y, column = divmod(beat, 32)
                address = ((y >> 1) << 5) | column
                low = banks[2 * (y & 1)][address]
                high = banks[2 * (y & 1) + 1][address]
                banks[2 * (y & 1)][address] = 0
                banks[2 * (y & 1) + 1][address] = 0
                beats.append((beat == BEATS_PER_MAP - 1, map_number, (high << 32) | low))
        self.wafer_open = False
        return beats

    # Registers

    def _channel_word(self, address):
        """(channel, offset) of a per-channel word, or None."""
        if address < CHANNEL_BASE:
            return None
        channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
        if channel >= CHANNELS or offset > COEF_CUR_OFFSET + 0x0C:
            return None
        return channel, offset

    def status(self):
        # The model is only asked when the block is quiet: no sweep, readout or drain.
        return 2 if self.wafer_open else 0

    def read(self, address):
        """AXI4-Lite read: returns (rdata, rresp)."""
        address &= 0xFC
        if address == CTRL:
            return self.enables, OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address == OVERFLOW:
            return self.overflow, OKAY
        if address == RING_COUNT:
            return self.ring_count, OKAY
        if address == SAMPLE_COUNT:
            return self.sample_count, OKAY

        word = self._channel_word(address)
        if word is None:
            return 0, OKAY
        channel, offset = word
        partition = self.partitions[channel]
        if offset < PSCALE_OFFSET:
            return partition.coef_init[offset // 4], OKAY
        if offset == PSCALE_OFFSET:
            return partition.pscale, OKAY
        if offset == LAMBDA_OFFSET:
            return partition.lam, OKAY
        return partition.coef_current((offset - COEF_CUR_OFFSET) // 4), OKAY

    def write(self, address, data, wstrb=0xF):
        """AXI4-Lite write: returns (bresp, beats of a readout it started or None)."""
        address &= 0xFC
        mask = 0
        for byte in range(4):
            if wstrb >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old):
            return (old & ~mask & 0xFFFFFFFF) | (data & mask)

        if address == CMD:
            if wstrb & 1 and data & 1:
                return OKAY, self.readout()
            return OKAY, None

        word = self._channel_word(address)
        configuration = address == CTRL or (word is not None and word[1] < COEF_CUR_OFFSET)
        if not configuration:
            return SLVERR, None
        if self.wafer_open:
            return SLVERR, None

        if address == CTRL:
            self.enables = merged(self.enables) & 0xF
            return OKAY, None
        channel, offset = word
        partition = self.partitions[channel]
        if offset < PSCALE_OFFSET:
            partition.coef_init[offset // 4] = merged(partition.coef_init[offset // 4])
        elif offset == PSCALE_OFFSET:
            partition.pscale = merged(partition.pscale)
        else:
            partition.lam = merged(partition.lam)
        return OKAY, None

    # Views for checks

    def pixel(self, map_number, x, y):
        banks = self.coverage if map_number == 0 else self.partitions[map_number - 1].banks
        return banks[bank_of(x, y)][address_of(x, y)]
