import math
import struct
from dataclasses import dataclass
from fractions import Fraction

from .corrector_fixed import bins_per_period


def relative_widths(width_counts, sync_counts, setting):
    """Relative width of window bin w mod B, in real arithmetic.

    relW(w) = sum_s P[s] H[(s - w) mod B] B / (2**20 sum_s P[s]). With no
    sync counts every relative width is one.
    """
    bins = bins_per_period(setting)
    syncs = [float(p) for p in sync_counts[:bins]]
    widths = [float(h) for h in width_counts[:bins]]
    total = math.fsum(syncs)
    if total == 0:
        return [1.0] * bins
    return [math.fsum(syncs[s] * widths[(s - k) % bins] for s in range(bins)) * bins / (2.0 ** 20 * total)
            for k in range(bins)]


def correct_bin(count, shots, prior_sum, relative_width):
    """Mean detections per shot of one bin after dead-time, pile-up and width correction."""
    if shots == 0:
        return 0.0
    live = shots - prior_sum
    if count >= live:
        return math.inf
    if count == 0:
        return 0.0
    return -math.log1p(-count / live) / relative_width


# BACKGROUND
def dark_background(dark_count, dark_shots):
    """Background b* = C / (4,096 n) in the output unit, 0.0 when C or n is zero."""
    if dark_count == 0 or dark_shots == 0:
        return 0.0
    return dark_count / (4096 * dark_shots)


def subtract_background(rate, background):
    """d* = r* - b*. A saturated bin stays +Inf."""
    if math.isinf(rate):
        return math.inf
    return rate - background


# EXACT BINARY32
INF_BITS = 0x7F800000
SIGN_BIT = 1 << 31
LARGEST_BITS = 0x7F7FFFFF


def bits_to_fraction(bits):
    """Exact value of a finite binary32 word."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        raise ValueError(f"{bits:#010x} is not finite")
    if exponent:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    else:
        value = Fraction(fraction) * Fraction(2) ** -149
    return -value if bits & SIGN_BIT else value


def round_toward_zero(value):
    """Binary32 bits of a rational rounded toward zero, +0.0 for zero."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = SIGN_BIT if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    if exponent > 127:
        return sign | LARGEST_BITS
    if exponent < -126:
        return sign | math.floor(magnitude * Fraction(2) ** 149)
    mantissa = math.floor(magnitude * Fraction(2) ** (23 - exponent))
    return sign | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def dark_background_exact(dark_count, dark_shots):
    """Binary32 bits of C / (4,096 n) as an exact rational rounded toward zero."""
    if dark_count == 0 or dark_shots == 0:
        return 0
    return round_toward_zero(Fraction(dark_count, 4096 * dark_shots))


def subtract_background_exact(bits, background_bits):
    """Binary32 bits of r - b as an exact rational rounded toward zero, +Inf for +Inf."""
    if bits == INF_BITS:
        return INF_BITS
    return round_toward_zero(bits_to_fraction(bits) - bits_to_fraction(background_bits))


# JUDGING AGAINST DOUBLE PRECISION
TARGET = 5e-3
JUDGED_ABOVE = 100                   # counts
RATE_ERROR = 3e-5                    # e_r that the model tests hold the corrector to
ROUNDING = 2.0 ** -23

UNJUDGED = "unjudged"
PASS = "pass"
KNOWN_LIMIT = "known limit"
FAIL = "fail"


def promise_limit(rate, background):
    """Smallest |d*| that the 0.5 % target is promised for."""
    return (RATE_ERROR * rate + ROUNDING * background) / (TARGET - ROUNDING)


def error_bound(rate, background, expected):
    """First-order bound on |d - d*| with e_r = 3e-5."""
    return RATE_ERROR * rate + ROUNDING * background + ROUNDING * abs(expected)


def judge_bin(count, bits, rate, background):
    """Verdict on the binary32 result d of a bin against r* and b*.

    A bin above 100 counts passes within 0.5 % of d*. A miss is a known
    limit only where |d*| is below promise_limit and the error is within
    error_bound, and every other miss fails. A saturated bin must be +Inf in
    both.
    """
    if count <= JUDGED_ABOVE:
        return UNJUDGED
    expected = subtract_background(rate, background)
    if math.isinf(expected) or bits == INF_BITS:
        return PASS if math.isinf(expected) and bits == INF_BITS else FAIL
    result = struct.unpack(">f", bits.to_bytes(4, "big"))[0]
    if not math.isfinite(result):
        return FAIL
    error = abs(result - expected)
    if error <= TARGET * abs(expected):
        return PASS
    if abs(expected) >= promise_limit(rate, background):
        return FAIL
    if error > error_bound(rate, background, expected):
        return FAIL
    return KNOWN_LIMIT


@dataclass(frozen=True)
class Miss:
    count: int
    rate: float                      # r*
    background: float                # b*
    result: float                    # d
    expected: float                  # d*

    @property
    def error(self):
        if self.expected == 0:
            return math.inf
        return abs(self.result - self.expected) / abs(self.expected)


class Judgement:
    """Verdicts over many bins, with every miss listed."""

    def __init__(self):
        self.judged = 0
        self.passed = 0
        self.known_limit = []
        self.failures = []
        self.worst_pass = 0.0
        self.worst_promised = 0.0

    def add(self, count, bits, rate, background):
        verdict = judge_bin(count, bits, rate, background)
        if verdict == UNJUDGED:
            return verdict
        self.judged += 1
        expected = subtract_background(rate, background)
        miss = Miss(count, rate, background, struct.unpack(">f", bits.to_bytes(4, "big"))[0], expected)
        if math.isinf(expected) or bits == INF_BITS:
            if verdict == PASS:
                self.passed += 1
            else:
                self.failures.append(miss)
            return verdict

        if abs(expected) >= promise_limit(rate, background):
            self.worst_promised = max(self.worst_promised, miss.error)
        if verdict == PASS:
            self.passed += 1
            self.worst_pass = max(self.worst_pass, miss.error)
        elif verdict == KNOWN_LIMIT:
            self.known_limit.append(miss)
        else:
            self.failures.append(miss)
        return verdict

    @property
    def worst_known_limit(self):
        return max((miss.error for miss in self.known_limit), default=0.0)
