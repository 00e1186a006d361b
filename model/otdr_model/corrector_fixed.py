import struct
from decimal import Decimal, ROUND_HALF_EVEN, localcontext

# FORMATS
COUNT_LIMIT = 1 << 32
PRIOR_SUM_LIMIT = 1 << 45
WIDTH_ONE = 1 << 15
WIDTH_MAX = (1 << 18) - 1
INF_BITS = 0x7F800000

T_BITS = 18
T_MASK = (1 << T_BITS) - 1
OPERAND_LIMIT = 1 << 18
INNER_SHIFT = 23
OUTER_SHIFT = 14

RECIP_SEGMENTS = 32
RECIP_FRACTIONS = (26, 22, 27)        # a0, a1, a2
FUNC_SEGMENTS = 16                    # each of g and ln
FUNC_FRACTIONS = (25, 21, 26)

# ln 2 with 25 fraction bits is formed as (e * LN2_Q18 << 7) - e * LN2_TRIM,
# so the multiplier sees an 18-bit constant and the trim is a shift-add.
LN2_Q18 = 181705
LN2_TRIM = 80


# COEFFICIENT TABLES
def _quadratic_through_chebyshev_nodes(function):
    with localcontext() as context:
        context.prec = 50
        half = Decimal(1) / 2
        spread = Decimal(3).sqrt() / 4
        nodes = [half - spread, half, half + spread]
        values = [function(t) for t in nodes]
        slope_01 = (values[1] - values[0]) / (nodes[1] - nodes[0])
        slope_12 = (values[2] - values[1]) / (nodes[2] - nodes[1])
        c2 = (slope_12 - slope_01) / (nodes[2] - nodes[0])
        c1 = slope_01 - c2 * (nodes[0] + nodes[1])
        c0 = values[0] - c1 * nodes[0] - c2 * nodes[0] * nodes[0]
        return c0, c1, c2


def _to_integer(value, fraction_bits):
    with localcontext() as context:
        context.prec = 50
        scaled = value * (Decimal(2) ** fraction_bits)
        return int(scaled.quantize(Decimal(1), rounding=ROUND_HALF_EVEN))


def _entry(coefficients, signs, fractions):
    entry = tuple(_to_integer(sign * c, bits) for c, sign, bits in zip(coefficients, signs, fractions))
    if not (0 <= entry[1] < OPERAND_LIMIT and 0 <= entry[2] < OPERAND_LIMIT and entry[0] >= 0):
        raise ValueError(f"coefficient out of range: {entry}")
    return entry


def _reciprocal_segment(index):
    def function(t):
        return 1 / (1 + (index + t) / RECIP_SEGMENTS)
    return function


def _series_segment(index):
    # g(x) = -ln(1 - x) / x = 1 + x/2 + x^2/3 + ..., on [0, 1/2)
    def function(t):
        x = (index + t) / (2 * FUNC_SEGMENTS)
        return -(1 - x).ln() / x
    return function


def _log_segment(index):
    def function(t):
        return (1 + (index + t) / FUNC_SEGMENTS).ln()
    return function


def build_tables():
    """Return (reciprocal table, function table) as lists of (a0, a1, a2).

    Function table entries 0..15 hold g(x) on [0, 1/2), entries 16..31 hold
    ln(m) on [1, 2).
    """
    reciprocal = [_entry(_quadratic_through_chebyshev_nodes(_reciprocal_segment(i)), (1, -1, 1), RECIP_FRACTIONS)
                  for i in range(RECIP_SEGMENTS)]
    series = [_entry(_quadratic_through_chebyshev_nodes(_series_segment(i)), (1, 1, 1), FUNC_FRACTIONS)
              for i in range(FUNC_SEGMENTS)]
    logarithm = [_entry(_quadratic_through_chebyshev_nodes(_log_segment(i)), (1, 1, -1), FUNC_FRACTIONS)
                 for i in range(FUNC_SEGMENTS)]
    # g(x) - 1 is taken from the low bits of g, so g must never fall below one.
    if series[0][0] < 1 << FUNC_FRACTIONS[0]:
        raise ValueError("g(0) rounds below one")
    return reciprocal, series + logarithm


RECIP_TABLE, FUNC_TABLE = build_tables()


# ARITHMETIC
def _quadratic(entry, t, inner_add, outer_add):
    a0, a1, a2 = entry
    term = (a2 * t) >> INNER_SHIFT
    inner = a1 + term if inner_add else a1 - term
    if not 0 <= inner < OPERAND_LIMIT:
        raise AssertionError("inner term out of range")
    term = (inner * t) >> OUTER_SHIFT
    return a0 + term if outer_add else a0 - term


def _round_to_18(value):
    """Round a positive integer to 18 significant bits, half up.

    Returns (mantissa, shift) with value ~ mantissa * 2**shift and
    2**17 <= mantissa < 2**18.
    """
    shift = value.bit_length() - 18
    if shift <= 0:
        return value << -shift, shift
    mantissa = ((value >> (shift - 1)) + 1) >> 1
    if mantissa >> 18:
        return mantissa >> 1, shift + 1
    return mantissa, shift


def _pack(mantissa, exponent):
    """Pack value = mantissa * 2**exponent, 2**34 <= mantissa < 2**36, as binary32.

    Truncates toward zero.
    """
    drop = mantissa.bit_length() - 24
    kept = mantissa >> drop
    biased = exponent + drop + 23 + 127
    if not 0 < biased < 255:
        raise AssertionError("result outside the normal binary32 range")
    return (biased << 23) | (kept & 0x7FFFFF)


def correct_bin(count, shots, prior_sum, width_factor):
    """Correct one window bin.

    count: the bin's count N, prior_sum: the running sum S of the bins before
    it, shots: the dwell's shot count, width_factor: F of the bin (2**15 is a
    relative width of one). Returns (binary32 bits as int, saturated).
    """
    if not 0 <= count < COUNT_LIMIT or not 0 <= shots < COUNT_LIMIT:
        raise ValueError("count and shots must be 32-bit unsigned")
    if not 0 <= prior_sum < PRIOR_SUM_LIMIT:
        raise ValueError("prior_sum must be 45-bit unsigned")
    if not 1 <= width_factor <= WIDTH_MAX:
        raise ValueError("width_factor must be 1 to 2**18 - 1")

    # NO SHOTS, SATURATION AND ZERO
    # A dwell without shots gives +0.0 in every bin, and its frames carry
    # NO_SHOTS instead. Otherwise a bin with no live shot saturates even
    # without counts, because it carries no information.
    if shots == 0:
        return 0, False
    live = shots - prior_sum
    if live <= count:
        return INF_BITS, True
    if count == 0:
        return 0, False

    # OPERANDS
    small = 2 * count < live
    numerator = count if small else live - count

    live_exponent = live.bit_length() - 1
    live_mantissa = (live << 24) >> live_exponent              # 1.24, truncated

    numerator_exponent = numerator.bit_length() - 1
    numerator_mantissa = (numerator << 17) >> numerator_exponent  # 1.17, truncated

    # RECIPROCAL OF L
    index = (live_mantissa >> 19) & (RECIP_SEGMENTS - 1)
    reciprocal = _quadratic(RECIP_TABLE[index], (live_mantissa >> 1) & T_MASK, False, False)
    reciprocal = (reciprocal + (1 << 7)) >> 8                   # 0.18
    reciprocal = min(max(reciprocal, 1 << 17), OPERAND_LIMIT - 1)

    # QUOTIENT, x = N / L or y = (L - N) / L
    quotient = numerator_mantissa * reciprocal
    exponent = numerator_exponent - live_exponent
    if not quotient >> 35:
        quotient <<= 1
        exponent -= 1                                           # quotient 1.35

    if small:
        # SERIES, lambda = x + x (g(x) - 1)
        # x with 24 fraction bits for the table, from quotient bits 34:17
        # shifted by a one-hot product; the lower bits are below what t needs.
        amount = -1 - exponent
        top = (quotient >> 17) & ((1 << 18) - 1)
        fixed = 1 << (23 - amount) if amount <= 23 else 0
        if amount <= 17:
            fixed |= (top << (17 - amount)) >> 12
        fixed = min(fixed, (1 << 23) - 1)
        g = _quadratic(FUNC_TABLE[fixed >> 19], (fixed >> 1) & T_MASK, True, True)
        g_minus_one = (g - (1 << 25)) >> 6                      # 0.19
        term = ((quotient >> 18) * g_minus_one) >> 11
        lam = (quotient >> 10) + term                           # 2**exponent units, 25 fraction bits
        lam_exponent = exponent - 25
    else:
        # LOGARITHM, lambda = e ln 2 - ln m for y = m 2**-e
        octaves = -exponent
        mantissa = quotient >> 11                               # 1.24
        index = FUNC_SEGMENTS | ((mantissa >> 20) & (FUNC_SEGMENTS - 1))
        log_m = _quadratic(FUNC_TABLE[index], (mantissa >> 2) & T_MASK, False, True)
        lam = ((octaves * LN2_Q18) << 7) - octaves * LN2_TRIM - log_m
        lam_exponent = -25

    # WIDTH SCALING AND ROUNDING
    lam_mantissa, shift = _round_to_18(lam)
    lam_exponent += shift
    width_exponent = width_factor.bit_length() - 1
    width_mantissa = width_factor << (17 - width_exponent)
    product = lam_mantissa * width_mantissa
    bits = _pack(product, lam_exponent + width_exponent - 17 - 15)
    return bits, False


# WIDTH FACTORS
def bins_per_period(setting):
    return {1: 16, 2: 8}.get(setting, 32)


def width_factors(width_counts, sync_counts, setting):
    """Return the B width factors F[k] of a dwell.

    width_counts: H[m] of the channel's table (21-bit), sync_counts: P[s] of
    the sync fine bins (32-bit), both at least B long. F[k] applies to every
    window bin w with w mod B = k.
    """
    bins = bins_per_period(setting)
    log2_bins = bins.bit_length() - 1
    widths = [int(h) for h in width_counts[:bins]]
    syncs = [int(p) for p in sync_counts[:bins]]
    if len(widths) < bins or len(syncs) < bins:
        raise ValueError("need B width counts and B sync counts")
    if any(not 0 <= h < (1 << 21) for h in widths) or any(not 0 <= p < COUNT_LIMIT for p in syncs):
        raise ValueError("width counts are 21-bit and sync counts 32-bit")

    sync_total = sum(syncs)
    if sync_total == 0:
        return [WIDTH_ONE] * bins

    factors = []
    for k in range(bins):
        weighted = sum(syncs[s] * widths[(s - k) % bins] for s in range(bins))
        remainder = sync_total << (17 - log2_bins)
        if remainder >= weighted:
            factors.append(WIDTH_MAX)
            continue
        quotient = 0
        for _ in range(19):
            remainder <<= 1
            quotient <<= 1
            if remainder >= weighted:
                remainder -= weighted
                quotient |= 1
        factors.append(min((quotient + 1) >> 1, WIDTH_MAX))
    return factors


def bits_to_float(bits):
    return struct.unpack(">f", bits.to_bytes(4, "big"))[0]


# BACKGROUND ESTIMATE
def dark_background(dark_count, dark_shots):
    """Binary32 bits of b = C / (4,096 n), rounded toward zero, +0.0 when C or n is zero."""
    if not 0 <= dark_count < COUNT_LIMIT or not 0 <= dark_shots < COUNT_LIMIT:
        raise ValueError("dark_count and dark_shots must be 32-bit unsigned")
    if dark_count == 0 or dark_shots == 0:
        return 0

    # NORMALIZE, ONE BIT A CYCLE
    dividend, dividend_shift = dark_count, 0
    while not dividend >> 31:
        dividend <<= 1
        dividend_shift += 1
    divisor, divisor_shift = dark_shots, 0
    while not divisor >> 31:
        divisor <<= 1
        divisor_shift += 1

    # 25 QUOTIENT BITS
    remainder = dividend
    quotient = 0
    for _ in range(25):
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
        remainder <<= 1

    # PACK
    # The quotient holds the ratio of the normalized operands with 24
    # fraction bits, from 2**23 up to 2**25, so a leading one in bit 24
    # drops one more bit.
    exponent = divisor_shift - dividend_shift - 12 - 1
    if quotient >> 24:
        quotient >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (quotient & 0x7FFFFF)


# BACKGROUND SUBTRACTION
SIGN_BIT = 1 << 31
FRACTION_MASK = (1 << 23) - 1
EXTRA_BITS = 3                       # guard, round and sticky


def _is_positive_normal(bits):
    return not bits & SIGN_BIT and 0 < bits >> 23 < 255


def subtract_background(bits, background_bits):
    """Binary32 bits of r - b for a corrected result r and a background b.

    r is +0.0, +Inf or positive normal and b is +0.0 or positive normal. The
    difference is rounded toward zero and an exact zero gives +0.0.
    """
    if not (bits in (0, INF_BITS) or _is_positive_normal(bits)):
        raise ValueError(f"result {bits:#010x} is not +0.0, +Inf or positive normal")
    if not (background_bits == 0 or _is_positive_normal(background_bits)):
        raise ValueError(f"background {background_bits:#010x} is not +0.0 or positive normal")

    # SPECIAL CASES
    if bits == INF_BITS or background_bits == 0:
        return bits
    if bits == 0:
        return background_bits | SIGN_BIT
    if bits == background_bits:
        return 0

    # ORDER, larger magnitude first
    # Positive normal words order like their integers.
    sign = 0 if bits > background_bits else SIGN_BIT
    larger, smaller = (bits, background_bits) if bits > background_bits else (background_bits, bits)
    larger_exponent = larger >> 23
    smaller_exponent = smaller >> 23
    larger_mantissa = (1 << 23) | (larger & FRACTION_MASK)
    smaller_mantissa = (1 << 23) | (smaller & FRACTION_MASK)

    # ALIGN
    # The guard and round bits stay exact, and every bit below them is ORed
    # into the sticky bit, so the truncated difference cannot cross a unit
    # of the result.
    larger_mantissa <<= EXTRA_BITS
    smaller_mantissa <<= EXTRA_BITS
    distance = larger_exponent - smaller_exponent
    aligned = smaller_mantissa >> distance
    lost = smaller_mantissa & ((1 << distance) - 1)
    aligned = (aligned & ~1) | (1 if lost or aligned & 1 else 0)

    # SUBTRACT
    difference = larger_mantissa - aligned

    # NORMALIZE AND PACK, truncated toward zero
    # The difference is worth difference * 2**(larger_exponent - 150 - 3), and
    # a result below 2**-126 is subnormal and exact.
    lead = difference.bit_length() - 1
    exponent = larger_exponent + lead - 23 - EXTRA_BITS
    if exponent >= 1:
        shift = lead - 23
        mantissa = difference >> shift if shift >= 0 else difference << -shift
        return sign | (exponent << 23) | (mantissa & FRACTION_MASK)
    shift = larger_exponent - 1 - EXTRA_BITS
    mantissa = difference << shift if shift >= 0 else difference >> -shift
    return sign | mantissa


# WHOLE WINDOW
def prior_sums(window_counts, preroll_counts, dead_bins):
    """Running sum S(w) for every window bin w = 0..len(window_counts) - 1.

    S(w) is the sum of the counts of bins w - D + 1 .. w - 1, with pre-roll
    bins -P..-1 taken from preroll_counts[0..P-1] (P = 160 in the design) and
    nothing before -P. D = dead_bins, and D = 0 counts as 1.
    """
    dead = max(1, dead_bins)
    preroll = len(preroll_counts)
    counts = list(preroll_counts) + list(window_counts)
    prefix = [0]
    for count in counts:
        prefix.append(prefix[-1] + count)
    sums = []
    for w in range(len(window_counts)):
        end = w + preroll                  # position of bin w in counts
        start = max(0, end - dead + 1)
        sums.append(prefix[end] - prefix[start])
    return sums


def correct_window(window_counts, preroll_counts, shots, dead_bins, factors, background_bits=0):
    """Correct a window. Returns (bits per bin, saturated flag per bin).

    factors: the B width factors; bin w uses factors[w mod B].
    background_bits: binary32 b of the dwell, subtracted from every bin of a
    dwell with shots. A dwell without shots stays +0.0.
    """
    bins = len(factors)
    results = []
    saturated = []
    for w, (count, prior) in enumerate(zip(window_counts, prior_sums(window_counts, preroll_counts, dead_bins))):
        bits, flag = correct_bin(count, shots, prior, factors[w % bins])
        if shots:
            bits = subtract_background(bits, background_bits)
        results.append(bits)
        saturated.append(flag)
    return results, saturated
