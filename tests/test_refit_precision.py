"""Single-precision refit against a double-precision copy over a long, slowly moving spiral."""

import functools
import math
import os
import random
import sys

import numpy
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fp32  # noqa: E402
import hma_model as hm  # noqa: E402

RINGS = 2000
RHO_START = 0.0002
RHO_STEP = 0.0005
LAMBDA = 0.95
PSCALE = 1000.0
HAZE_NOISE = 10.0
INITIAL = [2700.0, -750.0, 1250.0, 0.0]

# The fit rests mostly on the last 1 / (1 - lambda) rings, and its result is used on the next.
WINDOW = 20
# Background values are compared to 1 haze unit, the resolution of the background that the
# partition subtracts. In double precision the trace guard alone moves them by under 0.4.
TOLERANCE = 1.0


def true_background(rho):
    return 3000.0 - 1500.0 * rho + 2500.0 * rho * rho


@functools.lru_cache(maxsize=None)
def spiral_rings():
    """(count, sum_radius, sum_haze, mean_rho) of every ring."""
    rng = random.Random(11)
    rings = []
    for k in range(RINGS):
        mean = RHO_START + RHO_STEP * k
        count = 600 + (300 * k) // RINGS
        sum_radius = 0
        sum_haze = 0
        for i in range(count):
            rho = mean + RHO_STEP * ((i + 0.5) / count - 0.5)
            sum_radius += min(65535, int(rho * 65536))
            sum_haze += min(65535, max(0, int(round(true_background(rho) + rng.gauss(0, HAZE_NOISE)))))
        rings.append((count, sum_radius, sum_haze, mean))
    return rings


class DoubleRefit:
    """The refit microprogram in float64, without the trace guard."""

    def __init__(self, order):
        self.order = order
        self.theta = [int(round(c * 4096)) / 4096.0 for c in INITIAL[:order + 1]]
        self.covariance = [[PSCALE if i == j else 0.0 for j in range(order + 1)] for i in range(order + 1)]

    def run(self, count, sum_radius, sum_haze):
        indices = range(self.order + 1)
        p = self.covariance
        m = (sum_radius / count) * 2.0 ** -16
        y = sum_haze / count
        phi = [m ** i for i in indices]
        g = [sum(p[i][j] * phi[j] for j in indices) for i in indices]
        s = max(0.0, sum(g[i] * phi[i] for i in indices))
        rr = 1.0 / (LAMBDA + s)
        k = [gi * rr for gi in g]
        e = y - sum(self.theta[i] * phi[i] for i in indices)
        self.theta = [self.theta[i] + k[i] * e for i in indices]
        il = 1.0 / LAMBDA
        updated = [[0.0] * (self.order + 1) for _ in indices]
        for i in indices:
            for j in range(i, self.order + 1):
                updated[i][j] = updated[j][i] = (p[i][j] - k[i] * g[j]) * il
        self.covariance = updated


def polynomial(coefficients, rho):
    return sum(c * rho ** k for k, c in enumerate(coefficients))


def new_engine(order, trace_guard=True):
    engine = hm.RefitEngine(order, trace_guard=trace_guard)
    engine.load([int(round(c * 4096)) for c in INITIAL], fp32.from_float(PSCALE), fp32.from_float(LAMBDA))
    return engine


def diagonal(engine):
    return [fp32.to_float(engine.p(i, i)) for i in range(engine.order + 1)]


def healthy(engine):
    values = diagonal(engine) + [fp32.to_float(t) for t in engine.theta]
    return all(math.isfinite(v) for v in values) and all(d > 0 for d in diagonal(engine))


@functools.lru_cache(maxsize=None)
def compare_with_double(order):
    """Run both versions; return the first failures and the figures seen."""
    rings = spiral_rings()
    single = new_engine(order)
    double = DoubleRefit(order)
    result = {"first_bad_covariance": None, "first_over_tolerance": None, "worst": 0.0,
              "worst_ring": None, "max_trace": 0.0, "min_diagonal": math.inf}
    for k, (count, sum_radius, sum_haze, mean) in enumerate(rings):
        coefficients = [c / 4096.0 for c in single.run(count, sum_radius, sum_haze)]
        double.run(count, sum_radius, sum_haze)

        values = diagonal(single)
        result["min_diagonal"] = min(result["min_diagonal"], min(values))
        result["max_trace"] = max(result["max_trace"], sum(values))
        if result["first_bad_covariance"] is None and not healthy(single):
            result["first_bad_covariance"] = (k, values)

        low = rings[max(0, k - WINDOW + 1)][3] - RHO_STEP / 2
        high = mean + 1.5 * RHO_STEP
        points = [low + (high - low) * t / 24 for t in range(25)]
        difference = max(abs(polynomial(coefficients, rho) - polynomial(double.theta, rho)) for rho in points)
        if not difference <= result["worst"]:
            result["worst"] = difference
            result["worst_ring"] = k
        if result["first_over_tolerance"] is None and not difference <= TOLERANCE:
            result["first_over_tolerance"] = (k, difference, coefficients, list(double.theta))
    return result


@pytest.mark.parametrize("order", [1, 2, 3])
def test_single_matches_float32_replica(order):
    """The model's refit equals numpy float32 arithmetic (RNE on every operation) bit for bit."""
    f32 = numpy.float32
    engine = new_engine(order)
    indices = range(order + 1)
    theta = [f32(int(round(c * 4096))) * f32(2.0 ** -12) for c in INITIAL[:order + 1]]
    p = {(i, j): f32(PSCALE) if i == j else f32(0.0) for i in indices for j in indices if i <= j}
    with numpy.errstate(all="ignore"):
        for count, sum_radius, sum_haze, _ in spiral_rings()[:300]:
            engine.run(count, sum_radius, sum_haze)

            def entry(i, j):
                return p[(min(i, j), max(i, j))]

            m = (f32(sum_radius) / f32(count)) * f32(2.0 ** -16)
            y = f32(sum_haze) / f32(count)
            phi = [f32(1.0)]
            for _ in range(order):
                phi.append(phi[-1] * m)
            g = []
            for i in indices:
                acc = entry(i, 0) * phi[0]
                for j in range(1, order + 1):
                    acc = acc + entry(i, j) * phi[j]
                g.append(acc)
            s = g[0] * phi[0]
            for i in range(1, order + 1):
                s = s + g[i] * phi[i]
            if numpy.signbit(s):
                s = f32(0.0)
            trace = entry(0, 0)
            for i in range(1, order + 1):
                trace = trace + entry(i, i)
            lam = f32(LAMBDA) if trace <= f32(2.0 ** 20) else f32(1.0)
            rr = f32(1.0) / (lam + s)
            k = [gi * rr for gi in g]
            yh = theta[0] * phi[0]
            for i in range(1, order + 1):
                yh = yh + theta[i] * phi[i]
            e = y - yh
            theta = [theta[i] + k[i] * e for i in indices]
            il = f32(1.0) / lam
            p = {(i, j): (entry(i, j) - k[i] * g[j]) * il for i in indices for j in indices if i <= j}

            def encoding(value):
                return int(f32(value).view(numpy.uint32))

            assert [encoding(t) for t in theta] == engine.theta
            assert [encoding(p[key]) for key in sorted(p)] == [engine.covariance[key] for key in sorted(p)]


@pytest.mark.parametrize("order", [1, 2, 3])
def test_guarded_single_tracks_double(order):
    result = compare_with_double(order)
    print("order %d: worst background difference %.4g at ring %s, max trace %.4g, min P diagonal %.4g"
          % (order, result["worst"], result["worst_ring"], result["max_trace"], result["min_diagonal"]))
    problems = []
    if result["first_bad_covariance"] is not None:
        ring, values = result["first_bad_covariance"]
        problems.append("P diagonal not positive and finite after ring %d: %s" % (ring, values))
    if result["first_over_tolerance"] is not None:
        ring, difference, single, double = result["first_over_tolerance"]
        problems.append("background differs by %.4g haze units after ring %d (single %s, double %s)"
                        % (difference, ring, single, double))
    assert not problems, "; ".join(problems)


@pytest.mark.parametrize("order", [1, 2, 3])
def test_unguarded_single_precision_outcome(order):
    """Recorded, not required: the same spiral in single precision with the trace guard off."""
    engine = new_engine(order, trace_guard=False)
    outcome = "stays positive and finite over %d rings" % RINGS
    for k, (count, sum_radius, sum_haze, _) in enumerate(spiral_rings()):
        engine.run(count, sum_radius, sum_haze)
        if not healthy(engine):
            outcome = "P diagonal or theta broke after ring %d: diagonal %s" % (k, diagonal(engine))
            break
    print("order %d without the trace guard: %s" % (order, outcome))
