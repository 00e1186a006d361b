import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from otdr_model import corrector_fixed as fixed  # noqa: E402
from otdr_model import corrector_reference as reference  # noqa: E402
from otdr_model.corrector_fixed import correct_window, dark_background, subtract_background  # noqa: E402
from otdr_model.corrector_reference import judge_bin, subtract_background_exact  # noqa: E402
from otdr_model.corrector_reference import dark_background as reference_dark_background  # noqa: E402
from otdr_model.corrector_reference import subtract_background as reference_subtract_background  # noqa: E402

TOP = (1 << 32) - 1
SIGN = 1 << 31
INF_BITS = 0x7F800000
ONE = 1 << 15
TARGET = Fraction(5, 1000)           # bins above 100 counts
DESIGN_BOUND = Fraction(3, 100000)   # e_r held by the corrector's own tests
ROUNDING = Fraction(1, 1 << 23)      # binary32 rounded toward zero, relative
PROMISED = Fraction(61, 10_000)      # |d*| as a share of r* from which 0.5 % is promised
MISS_LISTS = Path(__file__).resolve().parents[2] / "build" / "model" / "judging"


# EXACT BINARY32
def value_of(bits):
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 255:
        raise ValueError(f"{bits:#010x} is not finite")
    if biased == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** -149
    else:
        magnitude = Fraction(fraction | 1 << 23) * Fraction(2) ** (biased - 150)
    return -magnitude if sign else magnitude


def _split(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent, magnitude * Fraction(2) ** (23 - exponent)


def _pack(sign, exponent, mantissa):
    if mantissa == 1 << 24:
        mantissa, exponent = 1 << 23, exponent + 1
    biased = exponent + 127
    assert 1 <= biased <= 254, "outside the normal binary32 range"
    return sign | biased << 23 | (mantissa - (1 << 23))


def toward_zero(value):
    if value == 0:
        return 0
    exponent, scaled = _split(abs(value))
    return _pack(SIGN if value < 0 else 0, exponent, math.floor(scaled))


def to_nearest(value):
    if value == 0:
        return 0
    exponent, scaled = _split(abs(value))
    return _pack(SIGN if value < 0 else 0, exponent, round(scaled))    # ties to even


def as_float(bits):
    return math.inf if bits == INF_BITS else float(value_of(bits))


# EXPECTED WORDS
def expected_background(count, shots):
    if count == 0 or shots == 0:
        return 0
    return toward_zero(Fraction(count, 4096 * shots))


def expected_difference(bits, background_bits):
    if bits == INF_BITS:
        return INF_BITS
    if background_bits == 0:
        return bits
    if bits == 0:
        return background_bits | SIGN
    return toward_zero(value_of(bits) - value_of(background_bits))


def release_one_window(window, preroll, shots, dead_bins, factors):
    sums = fixed.prior_sums(window, preroll, dead_bins)
    words = [fixed.correct_bin(count, shots, prior, factors[w % len(factors)])
             for w, (count, prior) in enumerate(zip(window, sums))]
    return [bits for bits, _ in words], [flag for _, flag in words]


def reference_rates(window, preroll, shots, dead_bins, factors):
    sums = fixed.prior_sums(window, preroll, dead_bins)
    return [reference.correct_bin(count, shots, prior, ONE / factors[w % len(factors)])
            for w, (count, prior) in enumerate(zip(window, sums))]


# JUDGING RULE
def judge(counts, results, rates, background):
    """Return (failures, known limits), each a list of (bin, r*, b*, d, d*, error / |d*|, error / bound)."""
    failures, limits = [], []
    background_exact = Fraction(background)
    for index, (count, bits, rate) in enumerate(zip(counts, results, rates)):
        if math.isinf(rate) or bits == INF_BITS:
            if not (math.isinf(rate) and bits == INF_BITS):
                failures.append((index, rate, background, as_float(bits), rate, math.inf, math.inf))
            continue
        if count <= 100:
            continue
        rate_exact = Fraction(rate)
        target = rate_exact - background_exact
        result = value_of(bits)
        error = abs(result - target)
        if error <= TARGET * abs(target):
            continue
        relative = float(error / abs(target)) if target else math.inf
        limit = (DESIGN_BOUND * rate_exact + ROUNDING * background_exact) / (TARGET - ROUNDING)
        bound = DESIGN_BOUND * rate_exact + ROUNDING * background_exact + ROUNDING * abs(target)
        entry = (index, rate, background, float(result), float(target), relative, float(error / bound))
        if abs(target) >= limit or abs(target) >= PROMISED * rate_exact or error > bound:
            failures.append(entry)
        else:
            limits.append(entry)
    return failures, limits


def judge_bins(counts, results, rates, background):
    """Bin indices that the reference's judge_bin fails and lists as known limits."""
    verdicts = [judge_bin(count, bits, rate, background) for count, bits, rate in zip(counts, results, rates)]
    failures = [index for index, verdict in enumerate(verdicts) if verdict == reference.FAIL]
    limits = [index for index, verdict in enumerate(verdicts) if verdict == reference.KNOWN_LIMIT]
    return failures, limits


def report_limits(label, limits):
    if limits:
        worst = max(limits, key=lambda entry: entry[5])
        print(f"{label}: {len(limits)} known-limit bins, worst {worst[5]:.3e} at bin {worst[0]} "
              f"(r* {worst[1]:.9e}, b* {worst[2]:.9e}, d {worst[3]:.9e}, d* {worst[4]:.9e})")
    for entry in limits:
        print(f"  known limit: bin {entry[0]}, r* {entry[1]:.9e}, b* {entry[2]:.9e}, d {entry[3]:.9e}, "
              f"d* {entry[4]:.9e}, error {entry[5]:.3e} of d*")


def list_misses(name, judged, failures, limits, capsys, summary=""):
    """Write every miss to its own list and give one line on the terminal.

    failures, limits: (where, entry) with where naming the bin and entry as judge gives it.
    """
    MISS_LISTS.mkdir(parents=True, exist_ok=True)
    path = MISS_LISTS / f"{name}.txt"
    lines = [f"{judged} bins judged, {len(failures)} failures, {len(limits)} known-limit misses"]
    for verdict, rows in (("FAIL", failures), ("known limit", limits)):
        for where, entry in rows:
            _, rate, background, result, target, relative, share = entry
            lines.append(f"{verdict}: {where}  r* {rate:.9e}  b* {background:.9e}  d {result:.9e}  "
                         f"d* {target:.9e}  error {relative:.3e} of d*  {share:.3f} of the bound  "
                         f"|d*| {abs(target) / rate:.3e} of r*")
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    worst = max((entry[5] for _, entry in limits), default=0.0)
    with capsys.disabled():
        print(f"\n{name}: {judged:,} bins judged, {len(failures)} failures, {len(limits):,} known-limit misses "
              f"(worst {worst:.3e} of d*){summary}, listed in {path}")


def check_judging(label, counts, results, rates, background):
    failures, limits = judge(counts, results, rates, background)
    report_limits(label, limits)
    assert not failures, f"{label}: {len(failures)} bins miss 0.5 % outside the known limit, first {failures[:5]}"
    reference_failures, reference_limits = judge_bins(counts, results, rates, background)
    assert list(reference_failures) == []
    assert sorted(reference_limits) == [entry[0] for entry in limits]
    return limits


# DARK_BACKGROUND
CORNERS = [0, 1, 2, 3, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, TOP - 1, TOP]


@pytest.mark.parametrize("count", CORNERS)
def test_dark_background_corners(count):
    for shots in CORNERS:
        assert dark_background(count, shots) == expected_background(count, shots), (count, shots)
        expected = float(Fraction(count, 4096 * shots)) if count and shots else 0.0
        assert reference_dark_background(count, shots) == expected, (count, shots)


@pytest.mark.parametrize("count, shots, expected", [(2, 3, 0x392AAAAA), (1, 1, 0x39800000), (TOP, 1, 0x497FFFFF)],
                         ids=["C2_n3", "C1_n1", "Cmax_n1"])
def test_dark_background_rounds_toward_zero(count, shots, expected):
    assert expected == toward_zero(Fraction(count, 4096 * shots))
    assert dark_background(count, shots) == expected, f"dark_background({count}, {shots})"


def test_dark_background_random_pairs():
    rng = random.Random(42)
    for _ in range(20_000):
        count = min(TOP, int(2 ** rng.uniform(0, 32)))
        shots = min(TOP, int(2 ** rng.uniform(0, 32)))
        if rng.random() < 0.3:
            count = rng.randrange(1, 1 << 32)
        assert dark_background(count, shots) == expected_background(count, shots), (count, shots)


# SUBTRACT_BACKGROUND, BIT FOR BIT
def random_bits(rng, low, high):
    return rng.randrange(low, high + 1) << 23 | rng.randrange(1 << 23)


def check_subtraction(pairs):
    for bits, background_bits in pairs:
        expected = expected_difference(bits, background_bits)
        assert subtract_background(bits, background_bits) == expected, (hex(bits), hex(background_bits), hex(expected))


def test_subtraction_special_cases():
    rng = random.Random(1)
    backgrounds = [0, 0x00800000, 0x3F800000, 0x7F7FFFFF, 0x36A7C5AC] + [random_bits(rng, 1, 254) for _ in range(50)]
    rates = [0x2D000000, 0x3F800000, 0x43300000] + [random_bits(rng, 90, 134) for _ in range(50)]
    for background_bits in backgrounds:
        assert subtract_background(INF_BITS, background_bits) == INF_BITS
        assert subtract_background(0, background_bits) == (background_bits | SIGN if background_bits else 0)
    for bits in rates:
        assert subtract_background(bits, 0) == bits
        assert subtract_background(bits, bits) == 0
    assert subtract_background(0, 0) == 0                     # +0.0, never -0.0


@pytest.mark.parametrize("bits, background_bits, expected", [(0x3F800000, 0x32800000, 0x3F7FFFFF),
                                                             (0x3F800000, 0x30800000, 0x3F7FFFFF),
                                                             (0, 0x3F800000, 0xBF800000)],
                         ids=["r1_b2m26", "r1_b2m30", "r0_b1"])
def test_subtraction_planted_fault_inputs(bits, background_bits, expected):
    assert expected_difference(bits, background_bits) == expected
    got = subtract_background(bits, background_bits)
    assert got == expected, f"subtract_background({bits:#010x}, {background_bits:#010x}) gave {got:#010x}"


def test_subtraction_one_unit_either_side():
    rng = random.Random(2)
    rates = [0x2D000000, 0x2D000001, 0x3F800000, 0x3F7FFFFF, 0x3FFFFFFF, 0x42FFFFFF, 0x43300000]
    rates += [random_bits(rng, 90, 134) for _ in range(2000)]
    rates += [exponent << 23 for exponent in range(90, 135)]          # r a power of two
    pairs = []
    for bits in rates:
        pairs += [(bits, bits - step) for step in (1, 2, 3)] + [(bits, bits + step) for step in (1, 2, 3)]
    check_subtraction(pairs)
    assert subtract_background(0x3F800000, 0x3F7FFFFF) == toward_zero(Fraction(1, 1 << 24))
    assert subtract_background(0x3F800000, 0x3F800001) == toward_zero(-Fraction(1, 1 << 23))


@pytest.mark.parametrize("difference", range(41))
def test_subtraction_exponent_differences(difference):
    rng = random.Random(100 + difference)
    pairs = []
    for _ in range(300):
        high = rng.randrange(90 + difference, 135) if rng.random() < 0.5 else rng.randrange(90, 135)
        low = high - difference
        large = random_bits(rng, high, high)
        small = random_bits(rng, low, low)
        if low >= 90:
            pairs.append((small, large))                                  # b above r
        pairs.append((large, small))
    pairs += [(0x3F800000, (127 - difference) << 23), (0x3FFFFFFF, (127 - difference) << 23 | 0x7FFFFF)]
    check_subtraction(pairs)


def test_subtraction_binade_crossings():
    rng = random.Random(3)
    pairs = []
    for exponent in range(90, 135):
        power = exponent << 23
        for step in (1, 2, 5, 100, 1 << 20):
            bits = power + step
            unit = Fraction(2) ** (exponent - 150)
            for extra in (Fraction(1, 2), 1, Fraction(3, 2), 2, 7):
                pairs.append((bits, toward_zero(step * unit + extra * unit)))   # just under 2^e
        pairs.append((power, toward_zero(value_of(power) / 3)))
        pairs.append((power | 0x7FFFFF, power))
        pairs.append((power, (power | 0x7FFFFF) + 1))                        # b one binade up
        for _ in range(40):
            bits = random_bits(rng, exponent, exponent)
            pairs.append((bits, bits - rng.randrange(1, 1 << rng.randrange(1, 23))))
            pairs.append((bits, bits + rng.randrange(1, 1 << rng.randrange(1, 23))))
    check_subtraction(pairs)


def test_subtraction_random_pairs():
    rng = random.Random(4)
    pairs = []
    for _ in range(30_000):
        bits = random_bits(rng, 90, 134)
        mode = rng.random()
        if mode < 0.4:
            background_bits = random_bits(rng, 1, 254)
        elif mode < 0.8:
            background_bits = toward_zero(value_of(bits) * Fraction(rng.randrange(1, 1 << 30), 1 << 29))
        else:
            background_bits = max(0x00800000, bits + rng.randrange(-5000, 5000))
        pairs.append((bits, background_bits))
    check_subtraction(pairs)


def test_reference_subtraction():
    rng = random.Random(5)
    for _ in range(5000):
        bits = random_bits(rng, 90, 134)
        background_bits = rng.choice([random_bits(rng, 1, 254), bits + rng.randrange(-3, 4)])
        assert subtract_background_exact(bits, background_bits) == expected_difference(bits, background_bits)
        rate, background = as_float(bits), as_float(background_bits)
        assert reference_subtract_background(rate, background) == rate - background
    for background_bits in (0, 0x3F800000):
        assert subtract_background_exact(INF_BITS, background_bits) == INF_BITS
        assert subtract_background_exact(0, background_bits) == (background_bits | SIGN if background_bits else 0)
    assert reference_subtract_background(math.inf, 1.0) == math.inf
    assert reference_subtract_background(0.0, 2.5e-6) == -2.5e-6
    assert reference_subtract_background(0.125, 0.0) == 0.125


# JUDGING RULE
WORST_COUNT, WORST_LIVE, WORST_FACTOR = 135_272_435, 283_027_580, 21_762


def sweep_group(counts, lives, factor, background_bits):
    words = [fixed.correct_bin(count, live, 0, factor)[0] for count, live in zip(counts, lives)]
    rates = [reference.correct_bin(count, live, 0, ONE / factor) for count, live in zip(counts, lives)]
    results = [subtract_background(bits, background_bits) for bits in words]
    return results, rates


def sweep_groups():
    """Groups of bins sharing one background, with d* running through zero across each group."""
    groups = []
    for live in (1_000, 65_536, 1_000_003, (1 << 31) + 12_345, TOP):
        for fraction in (Fraction(1, 1000), Fraction(1, 10), Fraction(1, 3), Fraction(1, 2), Fraction(3, 4),
                         Fraction(99, 100)):
            centre = int(live * fraction)
            if centre <= 101:
                continue
            for factor in (ONE, WORST_FACTOR, 1024, fixed.WIDTH_MAX):
                rate = reference.correct_bin(centre, live, 0, ONE / factor)
                spread = max(1, centre // 3000)
                counts = [count for count in range(centre - 60 * spread, centre + 61 * spread, spread)
                          if 100 < count < live]
                groups.append((counts, [live] * len(counts), factor, toward_zero(Fraction(rate)), None))
                counts = [count for count in range(centre - 40 * spread, centre + 41 * spread, spread * 8)
                          if 100 < count < live]
                for share in (Fraction(1, 10), Fraction(1, 2), Fraction(9, 10), Fraction(3, 2)):
                    groups.append((counts, [live] * len(counts), factor, toward_zero(share * Fraction(rate)), None))
    for count in (1_000, 123_457, 50_000_001):
        for factor in (ONE, WORST_FACTOR):
            live = 2 * count + 17
            rate = reference.correct_bin(count, live, 0, ONE / factor)
            lives = [live + step * max(1, live // 4000) for step in range(-60, 61)]
            dark_shots = 1_000
            dark_count = round(rate * 4096 * dark_shots)
            groups.append(([count] * len(lives), lives, factor, expected_background(dark_count, dark_shots),
                           dark_count / (4096 * dark_shots)))
    rate = reference.correct_bin(WORST_COUNT, WORST_LIVE, 0, ONE / WORST_FACTOR)
    counts = list(range(WORST_COUNT - 4_000_000, WORST_COUNT + 4_000_001, 50_000)) + [WORST_COUNT]
    groups.append((counts, [WORST_LIVE] * len(counts), WORST_FACTOR, toward_zero(Fraction(999, 1000) * Fraction(rate)),
                   None))
    return groups


def test_judging_rule_sweeps_through_zero(capsys):
    judged, crossings = 0, 0
    failures, limits = [], []
    for group, (counts, lives, factor, background_bits, measured) in enumerate(sweep_groups()):
        background = measured if measured is not None else as_float(background_bits)
        results, rates = sweep_group(counts, lives, factor, background_bits)
        signs = {math.copysign(1.0, rate - background) for rate in rates}
        crossings += len(signs) == 2
        group_failures, group_limits = judge(counts, results, rates, background)
        failures += [(f"group {group}, N {counts[entry[0]]}, L {lives[entry[0]]}, F {factor}", entry)
                     for entry in group_failures]
        limits += [(f"group {group}, N {counts[entry[0]]}, L {lives[entry[0]]}, F {factor}", entry)
                   for entry in group_limits]
        reference_failures, reference_limits = judge_bins(counts, results, rates, background)
        assert sorted(reference_failures) == [entry[0] for entry in group_failures], group
        assert sorted(reference_limits) == [entry[0] for entry in group_limits], group
        judged += sum(count > 100 for count in counts)
    list_misses("sweeps", judged, failures, limits, capsys)
    assert not failures, f"{len(failures)} misses outside the known limit, first {failures[:5]}"
    assert crossings >= 100


def test_judging_rule_worst_bin(capsys):
    bits, saturated = fixed.correct_bin(WORST_COUNT, WORST_LIVE, 0, WORST_FACTOR)
    assert not saturated
    rate = reference.correct_bin(WORST_COUNT, WORST_LIVE, 0, ONE / WORST_FACTOR)
    assert abs(value_of(bits) / Fraction(rate) - 1) > Fraction(2, 100000)
    background_bits = toward_zero(Fraction(999, 1000) * Fraction(rate))
    background = as_float(background_bits)
    result = subtract_background(bits, background_bits)
    assert result == expected_difference(bits, background_bits)
    failures, limits = judge([WORST_COUNT], [result], [rate], background)
    where = f"N {WORST_COUNT}, L {WORST_LIVE}, F {WORST_FACTOR}, BACKGROUND 0.999 r*"
    list_misses("worst_bin", 1, [(where, entry) for entry in failures], [(where, entry) for entry in limits], capsys)
    assert not failures and len(limits) == 1
    assert 0.0195 < limits[0][5] < 0.0205, limits
    assert abs(limits[0][4]) < 0.0061 * rate
    reference_failures, reference_limits = judge_bins([WORST_COUNT], [result], [rate], background)
    assert list(reference_failures) == [] and list(reference_limits) == [0]


def random_judged_bin(rng):
    """(count, shots, prior, factor) of a bin above 100 counts, over the whole range of L."""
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
    return count, live + prior, prior, factor


def random_background(rng, rate):
    """(bits of b, b*): zero, far from r*, or within 2 % of it, from the host or from C of at least 1,024."""
    mode = rng.random()
    if mode < 0.1:
        return 0, 0.0
    if mode < 0.7:
        target = rng.uniform(0.0, 0.95) * rate
    elif mode < 0.8:
        target = rng.uniform(1.05, 3.0) * rate
    else:
        target = (1.0 + rng.uniform(-0.02, 0.02)) * rate
    if target == 0.0:
        return 0, 0.0
    most_shots = min(TOP, int(TOP / (4096 * target)))
    fewest_shots = math.ceil(1024 / (4096 * target))
    if rng.random() < 0.5 or fewest_shots > most_shots:
        bits = toward_zero(Fraction(target))
        return bits, as_float(bits)
    shots = int(2 ** rng.uniform(math.log2(fewest_shots), math.log2(most_shots)))
    shots = min(most_shots, max(fewest_shots, shots))
    count = min(TOP, round(target * 4096 * shots))
    return dark_background(count, shots), reference_dark_background(count, shots)


def test_judging_rule_random_bins(capsys):
    rng = random.Random(45)
    judged, near_zero, worst_promised, worst_share = 0, 0, 0.0, 0.0
    failures, limits = [], []
    for index in range(60_000):
        count, shots, prior, factor = random_judged_bin(rng)
        bits, _ = fixed.correct_bin(count, shots, prior, factor)
        rate = reference.correct_bin(count, shots, prior, ONE / factor)
        background_bits, background = random_background(rng, rate)
        result = subtract_background(bits, background_bits)
        bin_failures, bin_limits = judge([count], [result], [rate], background)
        where = f"bin {index}, N {count}, L {shots - prior}, S {prior}, F {factor}, b {background_bits:#010x}"
        failures += [(where, entry) for entry in bin_failures]
        limits += [(where, entry) for entry in bin_limits]
        verdict = judge_bin(count, result, rate, background)
        assert (verdict == reference.FAIL) == bool(bin_failures), (where, verdict)
        assert (verdict == reference.KNOWN_LIMIT) == bool(bin_limits), (where, verdict)
        judged += 1
        target = rate - background
        error = abs(as_float(result) - target)
        near_zero += abs(target) < 0.0061 * rate
        if abs(target) >= (3e-5 * rate + 2 ** -23 * background) / (0.005 - 2 ** -23):
            worst_promised = max(worst_promised, error / abs(target))
        worst_share = max(worst_share, error / (3e-5 * rate + 2 ** -23 * (background + abs(target))))
    summary = f", worst {worst_promised:.3e} of d* where promised, {worst_share:.2f} of the bound"
    list_misses("random_bins", judged, failures, limits, capsys, summary)
    assert not failures, f"{len(failures)} misses outside the known limit, first {failures[:5]}"
    assert near_zero > 0.04 * judged


def test_judging_rule_classes():
    rate, background = Fraction(1, 1000), Fraction(999, 1000) / 1000
    target = rate - background
    bound = DESIGN_BOUND * rate + ROUNDING * background + ROUNDING * target
    inside = toward_zero(target + bound * Fraction(9, 10))
    outside = toward_zero(target + bound * Fraction(11, 10))
    assert judge([1000], [toward_zero(target)], [float(rate)], float(background)) == ([], [])
    failures, limits = judge([1000, 1000], [inside, outside], [float(rate)] * 2, float(background))
    assert [entry[0] for entry in limits] == [0] and [entry[0] for entry in failures] == [1]
    assert judge([100], [outside], [float(rate)], float(background)) == ([], [])      # 100 counts, unjudged

    # At |d*| = 0.62 % of r* the bound lies below 0.5 % of d*, so the smallest miss fails
    background = rate * Fraction(9938, 10_000)
    target = rate - background
    assert target >= PROMISED * rate
    bound = DESIGN_BOUND * rate + ROUNDING * background + ROUNDING * target
    assert TARGET * target > bound
    missed = toward_zero(target * (1 + TARGET) * (1 + Fraction(1, 1 << 20)))
    failures, limits = judge([1000], [missed], [float(rate)], float(background))
    assert len(failures) == 1 and not limits


@pytest.mark.parametrize("source", ["host", "measured"])
def test_judging_rule_planted_fault_input(source):
    count, live = WORST_COUNT // 4, WORST_LIVE
    rate = reference.correct_bin(count, live, 0, 1.0)
    if source == "host":
        background_bits = toward_zero(Fraction(rate) / 2)
        background = as_float(background_bits)
    else:
        dark_shots = 10_000
        dark_count = round(rate / 2 * 4096 * dark_shots)
        background_bits = dark_background(dark_count, dark_shots)
        background = reference_dark_background(dark_count, dark_shots)
    assert background > TARGET * abs(rate - background)
    results, _ = correct_window([count], [], live, 1, [ONE], background_bits=background_bits)
    failures, limits = judge([count], results, [rate], background)
    assert not failures and not limits, f"judging rule: d {as_float(results[0])!r} against d* {rate - background!r}"


def test_judging_rule_fails_a_missing_background():
    counts, lives = [WORST_COUNT // 4] * 3, [WORST_LIVE] * 3
    rate = reference.correct_bin(counts[0], lives[0], 0, 1.0)
    background_bits = toward_zero(Fraction(rate) / 2)
    words = [fixed.correct_bin(count, live, 0, ONE)[0] for count, live in zip(counts, lives)]
    failures, _ = judge(counts, words, [rate] * 3, as_float(background_bits))
    assert len(failures) == 3
    twice = [toward_zero(value_of(bits) - 2 * value_of(background_bits)) for bits in words]
    failures, _ = judge(counts, twice, [rate] * 3, as_float(background_bits))
    assert len(failures) == 3
    reference_failures, _ = judge_bins(counts, words, [rate] * 3, as_float(background_bits))
    assert sorted(reference_failures) == [0, 1, 2]


# RECOVERY OF C FROM THE HEADER
def recovered_count(measured_bits, dark_shots, nearest=False):
    if measured_bits == 0:
        return 0
    exponent = ((measured_bits >> 23) & 0xFF) - 150
    product = ((measured_bits & 0x7FFFFF) | 1 << 23) * 4096 * dark_shots
    if exponent >= 0:
        return product << exponent
    if nearest:
        return (product + (1 << (-exponent - 1))) >> -exponent
    return -((-product) >> -exponent)


def test_recovery_below_2_23():
    rng = random.Random(6)
    for _ in range(20_000):
        count = rng.randrange(1, 1 << 23) if rng.random() < 0.5 else int(2 ** rng.uniform(0, 23))
        shots = min(TOP, int(2 ** rng.uniform(0, 32)))
        assert recovered_count(dark_background(count, shots), shots) == count, (count, shots)
    for shots in (1, 3, 2049, TOP):
        count = (1 << 23) - 1
        assert recovered_count(dark_background(count, shots), shots) == count


@pytest.mark.parametrize("shots", [(1 << 20) + 1, 8193, 4097, 2049])
def test_recovery_first_failure_above_2_23(shots):
    first = 1 << 23
    while recovered_count(expected_background(first, shots), shots) == first:
        first += 1
        assert first < (1 << 23) + 20_000, "no failure found in the scan"
    for count in range(1 << 23, first):
        assert recovered_count(dark_background(count, shots), shots) == count
    assert recovered_count(dark_background(first, shots), shots) == first - 1


def test_recovery_rounded_to_nearest_holds_below_2_22_only():
    rng = random.Random(7)
    for _ in range(20_000):
        count = rng.randrange(1, 1 << 22)
        shots = min(TOP, int(2 ** rng.uniform(0, 32)))
        assert recovered_count(dark_background(count, shots), shots, nearest=True) == count, (count, shots)
    misses = 0
    for _ in range(20_000):
        count = rng.randrange(1 << 22, 1 << 23)
        shots = min(TOP, int(2 ** rng.uniform(0, 32)))
        misses += recovered_count(dark_background(count, shots), shots, nearest=True) != count
    assert misses > 0


# With m = C 2^s / (4,096 n) scaled into [2^23, 2^24), the header's product
# falls short of C by C frac(m) / m counts. Recovery rounded up fails from one
# count, rounded to nearest above half a count. For each integer part of m
# that is a range of n, so the search covers every n up to 2^32 - 1 without
# drawing it.
def failing_shots(count, mantissa, shift, nearest=False):
    """Range of n for which m has integer part mantissa at scale 2^shift and recovery fails."""
    halves = 1 if nearest else 2                 # shortfall that fails, in half counts
    lowest = (count << shift) // (4096 * (mantissa + 1)) + 1
    numerator, denominator = (2 * count - halves) << shift, 2 * 4096 * mantissa
    highest = numerator // denominator
    if nearest and highest * denominator == numerator:
        highest -= 1
    return lowest, min(highest, TOP)


def failing_pair(count, nearest=False):
    """Some n up to 2^32 - 1 for which recovery of count fails, None if there is none."""
    halves = 1 if nearest else 2
    mantissa = 1 << 23
    while mantissa < 1 << 24 and 2 * count > halves * (mantissa + 1):      # range not empty
        for shift in range(80):
            lowest, highest = failing_shots(count, mantissa, shift, nearest)
            if lowest > TOP:
                break
            if lowest <= highest:
                return lowest
        mantissa += 1
    return None


def first_failing_count(start, nearest=False):
    count = start
    while (shots := failing_pair(count, nearest)) is None:
        count += 1
        assert count < start + (1 << 12), f"no failure from {start} to {count}"
    return count, shots


def test_recovery_search_agrees_with_the_model():
    rng = random.Random(8)
    seen = {True: 0, False: 0}
    for _ in range(20_000):
        nearest = rng.random() < 0.5
        count = rng.randrange(1 << 22, 1 << 32) if rng.random() < 0.8 else rng.randrange(1 << 23, (1 << 23) + 4096)
        shots = rng.randrange(1, 1 << 32) if rng.random() < 0.5 else min(TOP, int(2 ** rng.uniform(0, 32)))
        shift = 35 + shots.bit_length() - count.bit_length()
        while (count << shift) // (4096 * shots) >= 1 << 24:
            shift -= 1
        while (count << shift) // (4096 * shots) < 1 << 23:
            shift += 1
        mantissa = (count << shift) // (4096 * shots)
        failed = recovered_count(dark_background(count, shots), shots, nearest=nearest) != count
        lowest, highest = failing_shots(count, mantissa, shift, nearest)
        assert (lowest <= shots <= highest) == failed, (count, shots, nearest)
        seen[failed] += 1
    assert min(seen.values()) > 1000, seen


def test_recovery_bound_is_tight(capsys):
    below = failing_pair((1 << 23) - 1)
    assert below is None, f"C = 2^23 - 1 fails for n = {below}"
    count, shots = first_failing_count((1 << 23) - 256)
    assert count >= 1 << 23
    assert recovered_count(dark_background(count, shots), shots) == count - 1
    for neighbour in range(count - 4, count):
        assert recovered_count(dark_background(neighbour, shots), shots) == neighbour
    with capsys.disabled():
        print(f"\nrecovery rounded up: first failure at C = 2^23 + {count - (1 << 23)}, n = {shots}")
    assert count - (1 << 23) < 16, "the bound of 2^23 is not tight"


def test_recovery_rounded_to_nearest_first_failure(capsys):
    below = failing_pair((1 << 22) - 1, nearest=True)
    assert below is None, f"C = 2^22 - 1 fails for n = {below}"
    count, shots = first_failing_count((1 << 22) - 256, nearest=True)
    assert 1 << 22 <= count < 1 << 24
    assert recovered_count(dark_background(count, shots), shots, nearest=True) == count - 1
    assert recovered_count(dark_background(count, shots), shots) == count
    with capsys.disabled():
        print(f"\nrecovery rounded to nearest: first failure at C = 2^22 + {count - (1 << 22)}, n = {shots}")


# CORRECT_WINDOW
def draw_window(rng, probabilities, shots, dead_bins, factors):
    """Counts with the detector dead for D - 1 bins after each hit, per bin N ~ Binomial(L, p W).

    W = 2^15 / F is the relative width, so a flat p gives r* close to p in every bin.
    """
    generator = np.random.default_rng(rng.randrange(1 << 32))
    bins = len(factors)
    window = max(1, dead_bins) - 1
    counts = []
    for position, probability in enumerate([probabilities[0]] * bins + list(probabilities)):
        prior = sum(counts[-window:]) if window else 0
        live = shots - prior
        scaled = min(1.0, probability * ONE / factors[position % bins])
        counts.append(int(generator.binomial(live, scaled)) if live > 0 else 0)
    return counts[bins:], counts[:bins]


def random_factors(rng, bins):
    return [rng.randrange(24_000, 43_000) for _ in range(bins)]


def check_window(label, window, preroll, shots, dead_bins, factors, background_bits, background):
    results, saturated = correct_window(window, preroll, shots, dead_bins, factors, background_bits=background_bits)
    release_words, release_flags = release_one_window(window, preroll, shots, dead_bins, factors)
    if shots == 0:
        expected = [0] * len(window)
    else:
        expected = [expected_difference(bits, background_bits) for bits in release_words]
    mismatches = [(w, hex(got), hex(want)) for w, (got, want) in enumerate(zip(results, expected)) if got != want]
    assert not mismatches, f"{label}: {len(mismatches)} words differ, first {mismatches[:5]}"
    assert list(saturated) == release_flags
    if shots:
        rates = reference_rates(window, preroll, shots, dead_bins, factors)
        check_judging(label, window, results, rates, background)
    return list(results)


@pytest.mark.parametrize("bins", [32, 16, 8])
@pytest.mark.parametrize("source", ["measured", "host"])
def test_window_flat_background(bins, source):
    rng = random.Random(bins * 10 + (source == "host"))
    shots, dead_bins, probability = 1_000_000, 8, 2e-4
    factors = random_factors(rng, bins)
    window, preroll = draw_window(rng, [probability] * 4096, shots, dead_bins, factors)
    if source == "measured":
        dark_shots = 20_000
        dark_count = int(np.random.default_rng(bins).poisson(4096 * dark_shots * probability * 0.9986))
        background_bits = dark_background(dark_count, dark_shots)
        assert background_bits == expected_background(dark_count, dark_shots)
        background = reference_dark_background(dark_count, dark_shots)
    else:
        background_bits = toward_zero(Fraction(probability))
        background = as_float(background_bits)
    results = check_window(f"flat B {bins} {source}", window, preroll, shots, dead_bins, factors, background_bits,
                           background)
    negative = sum(bits >> 31 for bits in results)
    assert 0.3 * len(results) < negative < 0.7 * len(results)


def test_window_background_with_reflection():
    rng = random.Random(11)
    shots, dead_bins, background = 400_000, 64, 2e-3
    probabilities = [background] * 2048
    for w in range(600, 603):
        probabilities[w] = 0.3
    probabilities[1500] = 2.0                      # every live shot detects, then L = 0 behind it
    factors = random_factors(rng, 32)
    window, preroll = draw_window(rng, probabilities, shots, dead_bins, factors)
    background_bits = toward_zero(Fraction(background))
    results = check_window("reflection", window, preroll, shots, dead_bins, factors, background_bits,
                           as_float(background_bits))
    _, flags = release_one_window(window, preroll, shots, dead_bins, factors)
    assert flags[1500] and not any(flags[:1500])
    shadow = [w for w in range(603, 666) if window[w] > 100 and results[w] >> 31]
    assert shadow, "no bin above 100 counts in the shadow went below zero"


@pytest.mark.parametrize("dark_count, dark_shots", [(1, 1), (0, 1), (0, 5), (0, 0), (3, 0), (TOP, 1), (TOP, TOP),
                                                    (2, 3)])
def test_window_estimate_from_few_hits(dark_count, dark_shots):
    rng = random.Random(dark_count ^ dark_shots)
    shots = 600_000
    factors = random_factors(rng, 16)
    probabilities = [rng.choice([1e-4, 3e-4, 2e-3]) for _ in range(512)]
    window, preroll = draw_window(rng, probabilities, shots, 16, factors)
    background_bits = dark_background(dark_count, dark_shots)
    assert background_bits == expected_background(dark_count, dark_shots)
    background = reference_dark_background(dark_count, dark_shots)
    results = check_window(f"C {dark_count} n {dark_shots}", window, preroll, shots, 16, factors, background_bits,
                           background)
    if background_bits == 0:
        assert not any(bits >> 31 for bits in results)


def test_window_host_value_per_channel():
    rng = random.Random(12)
    shots, dead_bins = 800_000, 32
    factors = random_factors(rng, 8)
    window, preroll = draw_window(rng, [3e-4] * 1024, shots, dead_bins, factors)
    release_words, _ = release_one_window(window, preroll, shots, dead_bins, factors)
    results, _ = correct_window(window, preroll, shots, dead_bins, factors, background_bits=0)
    assert list(results) == release_words

    measured_bits = dark_background(1_221, 1_000)
    for channel in range(8):
        if channel % 3 == 2:
            background_bits, background = measured_bits, reference_dark_background(1_221, 1_000)
        else:
            background_bits = toward_zero(Fraction(2 + channel, 10_000))
            background = as_float(background_bits)
        check_window(f"channel {channel}", window, preroll, shots, dead_bins, factors, background_bits, background)


def test_window_driven_below_zero():
    rng = random.Random(13)
    shots, dead_bins = 500_000, 4
    factors = random_factors(rng, 32)
    probabilities = [5e-4] * 256 + [0.0] * 64 + [1e-3] * 192
    window, preroll = draw_window(rng, probabilities, shots, dead_bins, factors)
    large = toward_zero(Fraction(1, 10))
    results = check_window("large background", window, preroll, shots, dead_bins, factors, large, as_float(large))
    assert all(bits >> 31 for bits in results)
    assert results[256:320] == [large | SIGN] * 64

    release_words, _ = release_one_window(window, preroll, shots, dead_bins, factors)
    chosen = max(range(320, 512), key=lambda w: window[w])
    for step in range(-3, 4):
        background_bits = release_words[chosen] + step
        results = check_window(f"r {step:+d} units", window, preroll, shots, dead_bins, factors, background_bits,
                               as_float(background_bits))
        assert (results[chosen] == 0) == (step == 0)


def test_window_without_shots():
    window = [0, 5, 1 << 20, 7] * 16
    for background_bits in (0, 0x3F800000, dark_background(5, 1)):
        results, saturated = correct_window(window, [3] * 16, 0, 256, [ONE] * 16, background_bits=background_bits)
        assert list(results) == [0] * len(window)
        assert not any(saturated)
