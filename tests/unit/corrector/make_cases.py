#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from otdr_model import corrector_fixed as fixed  # noqa: E402
from otdr_model import corrector_reference as reference  # noqa: E402

BINS = 4096
PREROLL = 160
TOP = (1 << 32) - 1


# DATAPATH VECTORS
def datapath_vectors(rng, count):
    vectors = []
    factors = [1, 1024, 32768, 32769, 65535, 65536, fixed.WIDTH_MAX, 16384, 23170, 46341]

    def add(n, shots, prior, factor):
        vectors.append((n, shots, prior, factor) + fixed.correct_bin(n, shots, prior, factor))

    # extremes of the specification, regime boundary, zero and saturation
    for factor in factors:
        for n, live in [(99_999, 100_000), (101, TOP), (TOP - 1, TOP), (1, TOP), (1, 2), (1, 3), (2, 3),
                        (101, 102), (101, 203), (101, 202), (101, 201), (1 << 31, TOP), ((1 << 31) - 1, TOP),
                        (0, 5), (0, 0), (5, 5), (6, 5), (TOP, TOP), (1, 1), (1 << 20, 1 << 21), (3, 1 << 32 - 1)]:
            add(n, live, 0, factor)
        add(7, 100, 100, factor)                       # L = 0
        add(7, 100, 1 << 44, factor)                   # L far below zero
        add(0, 100, 1 << 44, factor)
        add(50, 1000, 900, factor)                     # L = 100 through S
        add(101, TOP, (1 << 45) - 1, factor)
        add(5, 0, 0, factor)                           # no shots
        add(0, 0, 1 << 44, factor)
        add(TOP, 0, 3, factor)

    # powers of two and their neighbours
    for exponent in range(1, 33):
        live = min(TOP, 1 << exponent)
        for n in {1, live // 2 - 1, live // 2, live // 2 + 1, live - 1, live // 3}:
            if 1 <= n < live:
                add(n, live, 0, rng.choice(factors))

    # random bins, spread in magnitude and in the ratio N / L
    while len(vectors) < count:
        shots = rng.randrange(1, 1 << 32)
        prior = rng.choice([0, 0, rng.randrange(0, shots + 1), rng.randrange(0, 1 << 45)])
        live = shots - prior
        mode = rng.random()
        if live <= 1 or mode < 0.05:
            n = rng.randrange(0, 1 << rng.randrange(1, 33))
        elif mode < 0.4:
            n = rng.randrange(1, live)
        elif mode < 0.7:
            n = max(1, min(live - 1, int(2 ** rng.uniform(0, math.log2(live)))))
        else:
            n = max(1, live - max(1, int(2 ** rng.uniform(0, math.log2(live)))))
        factor = rng.choice([rng.randrange(1, fixed.WIDTH_MAX + 1), rng.randrange(1 << 14, 1 << 16)])
        add(n, shots, prior, factor)
    return vectors


# DWELL SCENARIOS
def realistic_widths(rng, bins, spread):
    raw = [max(1.0, 1.0 + rng.uniform(-spread, spread)) for _ in range(bins)]
    total = sum(raw)
    widths = [int(r / total * (1 << 20)) for r in raw]
    widths[-1] += (1 << 20) - sum(widths)
    return widths


def jittering_sync(rng, bins, centre, shots):
    weights = [math.exp(-0.5 * ((s - centre) / 1.3) ** 2) for s in range(bins)]
    weights = [w * (0.7 + 0.6 * rng.random()) for w in weights]
    total = sum(weights)
    syncs = [int(w / total * shots) for w in weights]
    syncs[centre] += shots - sum(syncs)
    return syncs


def forward_counts(rng, bins, dead, shots, rate, widths, syncs, setting):
    """Counts of a flat rate seen through dead time and the window bin widths."""
    relative = reference.relative_widths(widths, syncs, setting)
    counts = []
    dead = max(1, dead)
    for position in range(bins + BINS):
        w = position - bins
        prior = sum(counts[max(0, position - dead + 1):position])
        live = shots - prior
        probability = -math.expm1(-rate * relative[w % bins])
        counts.append(max(0, round(live * probability)))
    return counts[:bins], counts[bins:]


def scenario(name, setting, dead, shots, widths, syncs, preroll, window, flat_rate=0.0, reset_at=0):
    """A dwell; a pre-roll shorter than 160 bins holds the bins just before bin 0."""
    preroll = [0] * (PREROLL - len(preroll)) + list(preroll)
    factors = fixed.width_factors(widths, syncs, setting)
    bits, saturated = fixed.correct_window(window, preroll, shots, dead, factors)
    segments = [int(any(saturated[i:i + 256])) for i in range(0, BINS, 256)]
    return dict(name=name, setting=setting, dead=dead, shots=shots, widths=widths, syncs=syncs,
                preroll=preroll, window=window, factors=factors, bits=bits, segments=segments,
                flat_rate=flat_rate, reset_at=reset_at)


def scenarios(rng):
    cases = []

    # flat input through a jittering, nonzero sync phase stays flat
    for setting, dead, centre in [(0, 256, 11), (1, 128, 5), (2, 0, 3)]:
        bins = fixed.bins_per_period(setting)
        shots = 100_000_000
        widths = realistic_widths(rng, bins, 0.2)
        syncs = jittering_sync(rng, bins, centre, shots)
        rate = 5e-4 * 32 / bins
        preroll, window = forward_counts(rng, bins, dead, shots, rate, widths, syncs, setting)
        cases.append(scenario(f"flat_b{bins}_d{dead}", setting, dead, shots, widths, syncs, preroll, window, rate))

    # running sum: D = 1, pre-roll beyond the dead time, D larger than the window
    for name, setting, dead in [("dead1", 0, 1), ("dead40_preroll", 0, 40), ("dead_window", 1, 8191)]:
        bins = fixed.bins_per_period(setting)
        shots = 3_000_000
        widths = realistic_widths(rng, bins, 0.1)
        syncs = jittering_sync(rng, bins, bins // 3, shots)
        preroll = [rng.randrange(0, 3000) for _ in range(bins)]
        window = [rng.randrange(0, 900) for _ in range(BINS)]
        cases.append(scenario(name, setting, dead, shots, widths, syncs, preroll, window))

    # counts in every pre-roll bin, as late syncs leave them: the seed sums max(-160, 1 - D) to -1
    for name, setting, dead in [("deep_d2", 2, 2), ("deep_d100", 0, 100), ("deep_d161", 0, 161),
                                ("deep_d162", 0, 162), ("deep_d300", 1, 300)]:
        bins = fixed.bins_per_period(setting)
        shots = 2_000_000
        widths = realistic_widths(rng, bins, 0.1)
        syncs = jittering_sync(rng, bins, bins // 2, shots)
        preroll = [rng.randrange(1, 3000) for _ in range(PREROLL)]
        window = [rng.randrange(0, 900) for _ in range(BINS)]
        cases.append(scenario(name, setting, dead, shots, widths, syncs, preroll, window))

    # the extremes of the specification inside a window, with D = 1 so that L = shots
    bins = 32
    window = []
    for w in range(BINS):
        window.append([TOP - 1, 101, 1 << 31, (1 << 31) - 1, 0, TOP, 1, rng.randrange(TOP)][w % 8])
    cases.append(scenario("extremes", 0, 1, TOP, [1 << 15] * bins, [0] * bins, [0] * bins, window))

    # DR-08: L = 100,000 live shots and N = 99,999 is finite; saturation only at N >= L
    window = [[99_999, 100_000, 100_001, 0, 1, 50_000, 49_999, 101][w % 8] for w in range(BINS)]
    window[300:512] = [99_999] * 212
    cases.append(scenario("dr08", 2, 1, 100_000, [1 << 17] * 8, [0] * 7 + [5], [0] * 8, window))

    # saturation through the running sum, a narrow bin, wide bins and no sync counts
    widths = [1 << 18, 5000, (1 << 18) + 7, (1 << 20) - 3 * (1 << 18) - 5007 - 40000, 40000, 0, 0, 0]
    syncs = [rng.randrange(1 << 31) for _ in range(8)]
    window = [rng.randrange(0, 200) for _ in range(BINS)]
    cases.append(scenario("saturating_sum", 2, 2000, 150_000, widths, syncs, [7] * 8, window))
    cases.append(scenario("no_sync", 1, 17, 1 << 30, realistic_widths(rng, 16, 0.3), [0] * 16,
                          [rng.randrange(1 << 20) for _ in range(16)],
                          [rng.randrange(1 << 22) for _ in range(BINS)]))

    # no shots: every bin is +0.0 and no segment saturates, even with counts in the bank
    cases.append(scenario("no_shots", 0, 256, 0, realistic_widths(rng, 32, 0.2), [0] * 32,
                          [rng.randrange(4) for _ in range(32)],
                          [rng.randrange(3) if w % 7 == 0 else 0 for w in range(BINS)]))

    # random everything, one of them reset in the middle of the window
    for index in range(3):
        setting = rng.randrange(3)
        bins = fixed.bins_per_period(setting)
        shots = rng.randrange(1, 1 << 32)
        widths = realistic_widths(rng, bins, 0.5)
        syncs = [rng.randrange(1 << 32) if rng.random() < 0.5 else 0 for _ in range(bins)]
        dead = rng.choice([0, 1, 2, 31, 256, rng.randrange(1 << 13)])
        preroll = [rng.randrange(shots // 64 + 1) for _ in range(bins)]
        window = [rng.randrange(shots // (4 * max(1, dead)) + 2) for _ in range(BINS)]
        cases.append(scenario(f"random{index}", setting, dead, shots, widths, syncs, preroll, window,
                              reset_at=3 if index == 1 else 0))
    return cases


def write_scenario(path, case):
    with open(path, "w") as out:
        out.write(f"{case['setting']:x} {case['dead']:x} {case['shots']:x} {case['reset_at']:x} "
                  f"{int(case['flat_rate'] * 1e12):x}\n")
        for key in ("widths", "syncs", "factors", "preroll", "window", "bits", "segments"):
            out.write(" ".join(f"{value:x}" for value in case[key]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the corrector unit-test vectors and dwells.")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=60_000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "datapath.txt", "w") as out:
        for n, shots, prior, factor, bits, saturated in datapath_vectors(rng, args.vectors):
            out.write(f"{n:x} {shots:x} {prior:x} {factor:x} {bits:x} {int(saturated):x}\n")

    names = []
    for case in scenarios(rng):
        write_scenario(args.out / f"{case['name']}.txt", case)
        names.append(case["name"])
    (args.out / "dwells.txt").write_text("".join(f"{args.out / name}.txt\n" for name in names))
    print(f"{args.out}: datapath vectors and {len(names)} dwells")


if __name__ == "__main__":
    main()
