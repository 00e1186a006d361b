import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from otdr_model import corrector_fixed as fixed  # noqa: E402
from otdr_model import corrector_reference as reference  # noqa: E402

TOP = (1 << 32) - 1
TARGET = 5e-3          # the specification's accuracy, bins above 100 counts
DESIGN_BOUND = 3e-5    # worst error of the fixed-point design, see the corrector specification
ONE = fixed.WIDTH_ONE


def relative_error(count, live, factor=ONE, prior=0):
    bits, saturated = fixed.correct_bin(count, live + prior, prior, factor)
    assert not saturated
    expected = reference.correct_bin(count, live + prior, prior, ONE / factor)
    return abs(fixed.bits_to_float(bits) / expected - 1.0)


def worst_over(pairs, factor=ONE):
    worst = (0.0, None)
    for count, live in pairs:
        error = relative_error(count, live, factor)
        if error > worst[0]:
            worst = (error, (count, live))
    return worst


# ARITHMETIC AGAINST DOUBLE PRECISION
@pytest.mark.parametrize("count, live", [(99_999, 100_000), (101, TOP), (TOP - 1, TOP), (101, 102),
                                         (TOP // 2, TOP), (TOP // 2 + 1, TOP), (50_000, 100_000)])
def test_named_extremes(count, live):
    for factor in (1024, ONE, 46341, fixed.WIDTH_MAX):
        assert relative_error(count, live, factor) < DESIGN_BOUND


def test_dense_sweep_near_the_extremes():
    pairs = []
    for live in range(102, 700):                                  # every N at small L
        pairs += [(count, live) for count in range(101, live)]
    for live in (TOP, TOP - 1, 1 << 31, (1 << 31) + 1, 100_000, 1 << 20):
        pairs += [(count, live) for count in range(101, 3101)]             # small x
        pairs += [(live - k, live) for k in range(1, 3001) if live - k > 100]  # N up to L - 1
        half = live // 2                                                   # regime boundary
        pairs += [(count, live) for count in range(half - 500, half + 500)]
    pairs += [(live - 1, live) for live in range(102, 5000)]
    pairs += [(live - 1, live) for live in range(TOP - 2000, TOP + 1)]
    worst, where = worst_over(pairs)
    assert worst < DESIGN_BOUND, (worst, where)


def test_random_sample():
    rng = random.Random(20)
    worst = (0.0, None)
    for _ in range(120_000):
        live = min(TOP, int(2 ** rng.uniform(math.log2(102), 32)))
        mode = rng.random()
        if mode < 0.35:
            count = rng.randrange(101, live)
        elif mode < 0.7:
            count = min(live - 1, max(101, int(2 ** rng.uniform(math.log2(101), math.log2(live)))))
        else:
            count = max(101, live - max(1, int(2 ** rng.uniform(0, math.log2(live - 100)))))
        factor = rng.choice([ONE, rng.randrange(1 << 14, 1 << 16), rng.randrange(1024, fixed.WIDTH_MAX + 1)])
        prior = rng.choice([0, rng.randrange(0, TOP - live + 1)])
        error = relative_error(count, live, factor, prior)
        if error > worst[0]:
            worst = (error, (count, live, factor, prior))
    assert worst[0] < DESIGN_BOUND, worst


def test_small_counts_stay_finite_and_close():
    for live in range(2, 200):
        for count in range(1, live):
            assert relative_error(count, live) < DESIGN_BOUND


# ZERO AND SATURATION
def test_zero_and_saturation():
    assert fixed.correct_bin(0, 100, 0, ONE) == (0, False)
    assert fixed.correct_bin(0, 100, 500, ONE) == (fixed.INF_BITS, True)   # no live shot
    assert fixed.correct_bin(0, 100, 100, ONE) == (fixed.INF_BITS, True)
    assert fixed.correct_bin(100, 100, 0, ONE) == (fixed.INF_BITS, True)
    assert fixed.correct_bin(101, 100, 0, ONE) == (fixed.INF_BITS, True)
    assert fixed.correct_bin(1, 100, 100, ONE) == (fixed.INF_BITS, True)     # L = 0
    assert fixed.correct_bin(1, 100, 1 << 40, ONE) == (fixed.INF_BITS, True)  # L < 0
    bits, saturated = fixed.correct_bin(99_999, 100_000, 0, ONE)
    assert not saturated and bits != fixed.INF_BITS                          # DR-08


def test_a_dwell_without_shots_is_zero_and_not_saturated():
    for count, prior in ((0, 0), (5, 0), (0, 1 << 40), (1 << 31, 7)):
        assert fixed.correct_bin(count, 0, prior, ONE) == (0, False)
    assert fixed.correct_bin(0, 1, 1, ONE) == (fixed.INF_BITS, True)         # one shot, none live
    assert reference.correct_bin(0, 0, 0, 1.0) == 0.0


# WIDTH FACTORS
def test_width_factors_against_real_relative_widths():
    rng = random.Random(4)
    for _ in range(300):
        setting = rng.randrange(3)
        bins = fixed.bins_per_period(setting)
        raw = [max(0.2, 1 + rng.uniform(-0.5, 0.5)) for _ in range(bins)]
        widths = [int(r / sum(raw) * (1 << 20)) for r in raw]
        widths[0] += (1 << 20) - sum(widths)
        syncs = [rng.randrange(1 << 32) if rng.random() < 0.6 else 0 for _ in range(bins)]
        factors = fixed.width_factors(widths, syncs, setting)
        for factor, relative in zip(factors, reference.relative_widths(widths, syncs, setting)):
            exact = ONE / relative
            if exact < fixed.WIDTH_MAX:
                assert abs(factor - exact) <= 0.5 + 1e-9 * exact


def test_width_factor_of_a_steady_sync_is_the_paper_factor():
    widths = [30000, 35536] + [32768] * 30
    for s0 in (0, 7, 31):
        syncs = [0] * 32
        syncs[s0] = 123_456
        factors = fixed.width_factors(widths, syncs, 0)
        for w in range(32):
            dnl_plus_one = widths[(s0 - w) % 32] * 32 / (1 << 20)
            assert factors[w] == math.floor(ONE / dnl_plus_one + 0.5)


def test_width_factor_edges():
    assert fixed.width_factors([1 << 15] * 32, [0] * 32, 0) == [ONE] * 32
    widths = [0] + [(1 << 20) // 7] * 7
    widths[1] += (1 << 20) - sum(widths)
    factors = fixed.width_factors(widths, [1] + [0] * 7, 2)
    assert factors[0] == fixed.WIDTH_MAX                 # zero width seen by bin 0
    assert fixed.width_factors([1 << 20] + [0] * 7, [5] + [0] * 7, 2)[0] == 4096


def test_end_to_end_with_real_widths_and_jittering_sync():
    rng = random.Random(9)
    bins = 32
    raw = [1 + rng.uniform(-0.2, 0.2) for _ in range(bins)]
    widths = [int(r / sum(raw) * (1 << 20)) for r in raw]
    widths[0] += (1 << 20) - sum(widths)
    syncs = [0] * bins
    for s in range(9, 14):
        syncs[s] = rng.randrange(1 << 20, 1 << 22)
    factors = fixed.width_factors(widths, syncs, 0)
    relative = reference.relative_widths(widths, syncs, 0)
    for _ in range(20_000):
        live = rng.randrange(102, 1 << 32)
        count = rng.randrange(101, live)
        k = rng.randrange(bins)
        bits, _ = fixed.correct_bin(count, live, 0, factors[k])
        expected = reference.correct_bin(count, live, 0, relative[k])
        assert abs(fixed.bits_to_float(bits) / expected - 1) < TARGET


# RUNNING SUM
def test_prior_sums_cover_dead_time_less_one_bin_with_pre_roll():
    rng = random.Random(3)
    preroll = [rng.randrange(100) for _ in range(16)]
    window = [rng.randrange(100) for _ in range(300)]
    every = preroll + window
    for dead in (0, 1, 2, 16, 17, 256, 8191):
        sums = fixed.prior_sums(window, preroll, dead)
        for w in (0, 1, 15, 16, 100, 299):
            first = max(-16, w - max(1, dead) + 1)
            assert sums[w] == sum(every[16 + j] for j in range(first, w))


# BACKGROUND SEARCH, SHORT RUN
def test_background_search_short_run():
    from otdr_model import background_search
    assert background_search.main(["--bins", "20000", "--jobs", "1", "--seed", "7"]) == 0
