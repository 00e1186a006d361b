import argparse
import math
import random
import struct
import sys
import time
from multiprocessing import Pool

from . import corrector_fixed as fixed
from . import corrector_reference as reference

TOP = (1 << 32) - 1
ONE = fixed.WIDTH_ONE
CHUNK = 100_000
WORST_BIN = (135_272_435, 283_027_580, 21_762)      # count, live, factor of the error budget


def float_to_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


# BINS
def random_bin(rng):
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
    return count, live, factor, prior


def dense_bins():
    pairs = []
    for live in range(102, 700):
        pairs += [(count, live) for count in range(101, live)]
    for live in (TOP, TOP - 1, 1 << 31, (1 << 31) + 1, 100_000, 1 << 20):
        pairs += [(count, live) for count in range(101, 3101)]
        pairs += [(live - k, live) for k in range(1, 3001) if live - k > 100]
        half = live // 2
        pairs += [(count, live) for count in range(half - 500, half + 500)]
    pairs += [(live - 1, live) for live in range(102, 5000)]
    pairs += [(live - 1, live) for live in range(TOP - 2000, TOP + 1)]
    return [(count, live, ONE, 0) for count, live in pairs]


# BACKGROUNDS
def background_ratio(rng):
    """b* / r*, far from one in 80 % of bins and within 2 % of it in the rest."""
    mode = rng.random()
    if mode < 0.1:
        return 0.0
    if mode < 0.7:
        return rng.uniform(0.0, 0.95)
    if mode < 0.8:
        return rng.uniform(1.05, 3.0)
    return 1.0 + rng.uniform(-0.02, 0.02)


def background_pair(rng, target):
    """(bits of b, b*) near target, from the host or from a dark count of at least 1,024."""
    if target == 0.0:
        return 0, 0.0
    most_shots = min(TOP, int(TOP / (4096 * target)))
    fewest_shots = math.ceil(1024 / (4096 * target))
    if rng.random() < 0.5 or fewest_shots > most_shots:
        bits = float_to_bits(target)
        return bits, fixed.bits_to_float(bits)

    shots = int(2 ** rng.uniform(math.log2(fewest_shots), math.log2(most_shots)))
    shots = min(most_shots, max(fewest_shots, shots))
    count = min(TOP, round(target * 4096 * shots))
    return fixed.dark_background(count, shots), reference.dark_background(count, shots)


# JUDGING
class Tally:
    def __init__(self):
        self.judgement = reference.Judgement()
        self.near_zero = 0
        self.worst_promised = (0.0, None)
        self.worst_known_limit = (0.0, None)
        self.worst_share = (0.0, None)
        self.worst_rate = (0.0, None)

    def add(self, case, ratio, rng):
        count, live, factor, prior = case
        shots = live + prior
        bits, _ = fixed.correct_bin(count, shots, prior, factor)
        rate = reference.correct_bin(count, shots, prior, ONE / factor)
        background_bits, background = background_pair(rng, ratio * rate)
        result_bits = fixed.subtract_background(bits, background_bits)

        verdict = self.judgement.add(count, result_bits, rate, background)
        expected = reference.subtract_background(rate, background)
        error = abs(fixed.bits_to_float(result_bits) - expected)
        where = (count, live, factor, prior, background_bits, rate, background, expected)
        relative = error / abs(expected) if expected else (0.0 if error == 0 else math.inf)
        if abs(expected) >= reference.promise_limit(rate, background):
            if relative > self.worst_promised[0]:
                self.worst_promised = (relative, where)
        else:
            self.near_zero += 1
        if verdict == reference.KNOWN_LIMIT and relative > self.worst_known_limit[0]:
            self.worst_known_limit = (relative, where)
        rate_error = abs(fixed.bits_to_float(bits) / rate - 1)
        if rate_error > self.worst_rate[0]:
            self.worst_rate = (rate_error, where)
        share = error / reference.error_bound(rate, background, expected)
        if share > self.worst_share[0]:
            self.worst_share = (share, where)

    def summary(self):
        judgement = self.judgement
        return {"judged": judgement.judged, "passed": judgement.passed, "near_zero": self.near_zero,
                "known_limit": len(judgement.known_limit), "failures": judgement.failures,
                "worst_pass": judgement.worst_pass, "worst_promised": self.worst_promised,
                "worst_known_limit": self.worst_known_limit, "worst_share": self.worst_share,
                "worst_rate": self.worst_rate}


def run_chunk(job):
    seed, index, size = job
    rng = random.Random(seed * 1_000_003 + index)
    tally = Tally()
    for _ in range(size):
        tally.add(random_bin(rng), background_ratio(rng), rng)
    return tally.summary()


def run_fixed_cases(seed):
    rng = random.Random(seed)
    tally = Tally()
    for case in dense_bins():
        tally.add(case, background_ratio(rng), rng)
    count, live, factor = WORST_BIN
    for ratio in (0.999, 1.001, 0.99, 0.5):
        tally.add((count, live, factor, 0), ratio, rng)
    return tally.summary()


def merge(summaries):
    total = {"judged": 0, "passed": 0, "near_zero": 0, "known_limit": 0, "failures": [], "worst_pass": 0.0,
             "worst_promised": (0.0, None), "worst_known_limit": (0.0, None), "worst_share": (0.0, None),
             "worst_rate": (0.0, None)}
    for summary in summaries:
        for key in ("judged", "passed", "near_zero", "known_limit", "failures"):
            total[key] += summary[key]
        total["worst_pass"] = max(total["worst_pass"], summary["worst_pass"])
        for key in ("worst_promised", "worst_known_limit", "worst_share", "worst_rate"):
            if summary[key][0] > total[key][0]:
                total[key] = summary[key]
    return total


def describe(label, worst):
    error, where = worst
    if where is None:
        return f"{label}: none"
    count, live, factor, prior, background_bits, rate, background, expected = where
    return (f"{label}: {error:.3e} at N = {count}, L = {live}, F = {factor}, S = {prior}, "
            f"b = {background_bits:#010x}, r* = {rate:.9e}, b* = {background:.9e}, d* = {expected:.3e}")


# MAIN
def main(argv=None):
    parser = argparse.ArgumentParser(description="judge background subtraction against double precision")
    parser.add_argument("--bins", type=int, default=13_000_000, help="random bins (default 13,000,000)")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)

    start = time.monotonic()
    jobs = [(args.seed, index, min(CHUNK, args.bins - index * CHUNK))
            for index in range(math.ceil(args.bins / CHUNK))]
    with Pool(args.jobs) as pool:
        summaries = pool.map(run_chunk, jobs, chunksize=1)
    random_judged = sum(summary["judged"] for summary in summaries)
    summaries.append(run_fixed_cases(args.seed))
    total = merge(summaries)
    seconds = time.monotonic() - start

    print(f"bins judged {total['judged']:,}, passed {total['passed']:,}, "
          f"below the promise limit {total['near_zero']:,}")
    print(f"worst error of a passing bin: {total['worst_pass']:.3e} of d*")
    print(describe("worst error where 0.5 % is promised, of d*", total["worst_promised"]))
    print(describe("worst error as a share of the first-order bound", total["worst_share"]))
    print(describe("worst error of r against r*", total["worst_rate"]))
    print(f"known-limit misses: {total['known_limit']:,}")
    print(describe("worst known-limit miss, of d*", total["worst_known_limit"]))
    print(f"failures: {len(total['failures']):,}")
    for miss in total["failures"][:20]:
        print(f"  FAIL N = {miss.count}, r* = {miss.rate:.9e}, b* = {miss.background:.9e}, "
              f"d = {miss.result:.9e}, d* = {miss.expected:.9e}")
    print(f"time {seconds:.0f} s with {args.jobs} jobs")
    if random_judged != args.bins:
        print(f"{random_judged:,} random bins judged of {args.bins:,}", file=sys.stderr)
        return 1
    return 1 if total["failures"] else 0


if __name__ == "__main__":
    sys.exit(main())
