"""Single-precision refit against a double-precision copy of the same microprogram over a long spiral."""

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
HAZE_NOISE = 10.0
INITIAL = [2700.0, -750.0, 1250.0, 0.0]
LAMBDA = 0.95
PSCALE = 1000.0
LAMBDAS = [0.9, 0.95, 0.98, 0.99, 1.0]
PSCALES = [10.0, 1000.0, 100000.0]

TRACE_LIMIT = fp32.to_float(hm.FP_TRACE_LIMIT)
GUARD_INCREMENT = fp32.to_float(hm.FP_GUARD_INCREMENT)
OLD_TRACE_LIMIT = 2.0 ** 20

# The fit rests mostly on the last 1 / (1 - lambda) rings, and its result is used on the next.
WINDOW = 20
# The partition subtracts the background rounded to whole haze units, so a difference below
# one unit moves the subtracted value by at most one step.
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
    """The refit microprogram in float64; trace_limit None leaves the guard out."""

    def __init__(self, order, lam, pscale, trace_limit, increment):
        self.order = order
        self.lam = lam
        self.trace_limit = trace_limit
        self.increment = increment
        self.theta = [int(round(c * 4096)) / 4096.0 for c in INITIAL[:order + 1]]
        self.covariance = [[pscale if i == j else 0.0 for j in range(order + 1)] for i in range(order + 1)]

    def run(self, count, sum_radius, sum_haze):
        indices = range(self.order + 1)
        p = self.covariance
        m = (sum_radius / count) * 2.0 ** -16
        y = sum_haze / count
        phi = [m ** i for i in indices]
        g = [sum(p[i][j] * phi[j] for j in indices) for i in indices]
        s = max(0.0, sum(g[i] * phi[i] for i in indices))
        guarded = self.trace_limit is not None and not sum(p[i][i] for i in indices) <= self.trace_limit
        lam = 1.0 if guarded else self.lam
        rr = 1.0 / (lam + s)
        k = [gi * rr for gi in g]
        e = y - sum(self.theta[i] * phi[i] for i in indices)
        self.theta = [self.theta[i] + k[i] * e for i in indices]
        il = 1.0 / lam
        updated = [[0.0] * (self.order + 1) for _ in indices]
        for i in indices:
            for j in range(i, self.order + 1):
                updated[i][j] = updated[j][i] = (p[i][j] - k[i] * g[j]) * il
        if guarded and self.lam < 1.0:
            for i in indices:
                updated[i][i] += self.increment
        self.covariance = updated


def polynomial(coefficients, rho):
    return sum(c * rho ** k for k, c in enumerate(coefficients))


def new_engine(order, lam=LAMBDA, pscale=PSCALE, trace_guard=True, trace_limit=TRACE_LIMIT,
               increment=GUARD_INCREMENT):
    engine = hm.RefitEngine(order, trace_guard=trace_guard, trace_limit=fp32.from_float(trace_limit),
                            guard_increment=fp32.from_float(increment))
    engine.load([int(round(c * 4096)) for c in INITIAL], fp32.from_float(pscale), fp32.from_float(lam))
    return engine


def covariance_matrix(engine):
    indices = range(engine.order + 1)
    return numpy.array([[fp32.to_float(engine.p(i, j)) for j in indices] for i in indices], dtype=numpy.float64)


def smallest_eigenvalue(engine):
    matrix = covariance_matrix(engine)
    if not numpy.all(numpy.isfinite(matrix)):
        return -math.inf
    return float(numpy.linalg.eigvalsh(matrix)[0])


def healthy(engine):
    values = [fp32.to_float(t) for t in engine.theta]
    return all(math.isfinite(v) for v in values) and smallest_eigenvalue(engine) > 0


@functools.lru_cache(maxsize=None)
def compare_with_double(order, lam, pscale, trace_limit=TRACE_LIMIT, increment=GUARD_INCREMENT):
    """Run the model, its float64 copy and an unguarded float64 fit; return failures and figures."""
    rings = spiral_rings()
    single = new_engine(order, lam, pscale, trace_limit=trace_limit, increment=increment)
    double = DoubleRefit(order, lam, pscale, trace_limit, increment)
    unguarded = DoubleRefit(order, lam, pscale, None, 0.0)
    result = {"first_not_definite": None, "first_over_tolerance": None, "worst": 0.0, "worst_ring": None,
              "tracking_cost": 0.0, "max_trace": 0.0, "min_eigenvalue": math.inf}
    for k, (count, sum_radius, sum_haze, mean) in enumerate(rings):
        coefficients = [c / 4096.0 for c in single.run(count, sum_radius, sum_haze)]
        double.run(count, sum_radius, sum_haze)
        unguarded.run(count, sum_radius, sum_haze)

        eigenvalue = smallest_eigenvalue(single)
        result["min_eigenvalue"] = min(result["min_eigenvalue"], eigenvalue)
        result["max_trace"] = max(result["max_trace"], float(numpy.trace(covariance_matrix(single))))
        if result["first_not_definite"] is None and not healthy(single):
            result["first_not_definite"] = (k, eigenvalue)

        low = rings[max(0, k - WINDOW + 1)][3] - RHO_STEP / 2
        high = mean + 1.5 * RHO_STEP
        points = [low + (high - low) * t / 24 for t in range(25)]
        difference = max(abs(polynomial(coefficients, rho) - polynomial(double.theta, rho)) for rho in points)
        if not difference <= result["worst"]:
            result["worst"] = difference
            result["worst_ring"] = k
        if result["first_over_tolerance"] is None and not difference <= TOLERANCE:
            result["first_over_tolerance"] = (k, difference, coefficients, list(double.theta))
        cost = max(abs(polynomial(double.theta, rho) - polynomial(unguarded.theta, rho)) for rho in points)
        if not cost <= result["tracking_cost"]:
            result["tracking_cost"] = cost
    return result


def problems_of(result):
    problems = []
    if result["first_not_definite"] is not None:
        ring, eigenvalue = result["first_not_definite"]
        problems.append("P not positive definite after ring %d (smallest eigenvalue %.4g)" % (ring, eigenvalue))
    if result["first_over_tolerance"] is not None:
        ring, difference, single, double = result["first_over_tolerance"]
        problems.append("background differs by %.4g haze units after ring %d (single %s, double %s)"
                        % (difference, ring, single, double))
    return problems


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
            guarded = not trace <= f32(TRACE_LIMIT)
            lam = f32(1.0) if guarded else f32(LAMBDA)
            rr = f32(1.0) / (lam + s)
            k = [gi * rr for gi in g]
            yh = theta[0] * phi[0]
            for i in range(1, order + 1):
                yh = yh + theta[i] * phi[i]
            e = y - yh
            theta = [theta[i] + k[i] * e for i in indices]
            il = f32(1.0) / lam
            p = {(i, j): (entry(i, j) - k[i] * g[j]) * il for i in indices for j in indices if i <= j}
            if guarded:
                for i in indices:
                    p[(i, i)] = p[(i, i)] + f32(GUARD_INCREMENT)

            def encoding(value):
                return int(f32(value).view(numpy.uint32))

            assert [encoding(t) for t in theta] == engine.theta
            assert [encoding(p[key]) for key in sorted(p)] == [engine.covariance[key] for key in sorted(p)]


@pytest.mark.parametrize("pscale", PSCALES)
@pytest.mark.parametrize("lam", LAMBDAS)
@pytest.mark.parametrize("order", [1, 2, 3])
def test_guarded_single_tracks_double(order, lam, pscale):
    result = compare_with_double(order, lam, pscale)
    print("order %d, lambda %g, PSCALE %g: worst background difference %.4g at ring %s, smallest P eigenvalue "
          "%.4g, max trace %.4g, guard costs up to %.4g haze units against an unguarded double fit"
          % (order, lam, pscale, result["worst"], result["worst_ring"], result["min_eigenvalue"],
             result["max_trace"], result["tracking_cost"]))
    problems = problems_of(result)
    assert not problems, "; ".join(problems)


@pytest.mark.parametrize("order", [2, 3])
def test_check_rejects_old_trace_guard(order):
    """The check above must fail on the earlier rule: limit 2^20 and no increment."""
    result = compare_with_double(order, LAMBDA, PSCALE, trace_limit=OLD_TRACE_LIMIT, increment=0.0)
    problems = problems_of(result)
    print("order %d with the 2^20 guard: %s" % (order, "; ".join(problems) or "no problem found"))
    assert result["first_not_definite"] is not None
    assert result["first_over_tolerance"] is not None


@pytest.mark.parametrize("order", [1, 2, 3])
def test_unguarded_single_precision_outcome(order):
    """Recorded, not required: the same spiral in single precision with the trace guard off."""
    engine = new_engine(order, trace_guard=False)
    outcome = "stays positive definite over %d rings" % RINGS
    for k, (count, sum_radius, sum_haze, _) in enumerate(spiral_rings()):
        engine.run(count, sum_radius, sum_haze)
        if not healthy(engine):
            outcome = "P not positive definite after ring %d (smallest eigenvalue %.4g)" % (
                k, smallest_eigenvalue(engine))
            break
    print("order %d without the trace guard: %s" % (order, outcome))
