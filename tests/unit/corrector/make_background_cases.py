#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import struct

from make_cases import BINS, PREROLL, TOP, fixed, jittering_sync, realistic_widths

CHANNELS = 8
NO_SWEEP = 99


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


# COUNTS
def forward(rng, bins, dead, shots, rates, relative, noise):
    """Counts of a window whose true rate per nominal bin is rates(w), seen through dead time."""
    counts = []
    dead = max(1, dead)
    running = 0
    for position in range(bins + BINS):
        w = position - bins
        if position - dead >= 0:
            running -= counts[position - dead]
        live = shots - running
        probability = -math.expm1(-rates(w) * relative[w % bins])
        count = live * probability
        if noise:
            count += rng.gauss(0.0, math.sqrt(max(count, 1.0)))
        count = min(max(0, round(count)), max(0, live))
        counts.append(count)
        running += count
    return counts[:bins], counts[bins:]


def relative_widths(widths, syncs, setting):
    factors = fixed.width_factors(widths, syncs, setting)
    return [(1 << 15) / factor for factor in factors]


# CHANNELS
def channel(rng, group, index, dead, preroll, window, dark_count, source, host):
    setting, shots, dark_shots = group["setting"], group["shots"], group["dark_shots"]
    factors = fixed.width_factors(group["widths"][index], group["syncs"], setting)
    measured = fixed.dark_background(dark_count, dark_shots)
    used = measured if source else host
    preroll = [0] * (PREROLL - len(preroll)) + list(preroll)
    bits, saturated = fixed.correct_window(window, preroll, shots, dead, factors, background_bits=used)
    segments = [int(any(saturated[i:i + 256])) for i in range(0, BINS, 256)]
    header = [setting, dead, shots, dark_shots, dark_count, host, source, measured, used, int(dark_count == TOP)]
    return dict(header=header, widths=group["widths"][index], syncs=group["syncs"], preroll=preroll,
                window=window, bits=bits, segments=segments)


def dark_count_for(rng, rate, dark_shots):
    mean = 4096 * dark_shots * rate
    return min(TOP, max(0, round(mean + rng.gauss(0.0, math.sqrt(max(mean, 1.0))))))


def flat_channels(rng, group, sources, hosts, deads):
    bins = fixed.bins_per_period(group["setting"])
    rate = group["rate"]
    result = []
    for index in range(CHANNELS):
        relative = relative_widths(group["widths"][index], group["syncs"], group["setting"])
        preroll, window = forward(rng, bins, deads[index], group["shots"], lambda w: rate, relative, True)
        dark_count = dark_count_for(rng, rate, group["dark_shots"])
        host = float_bits(rate * hosts[index]) if hosts[index] else 0
        result.append(channel(rng, group, index, deads[index], preroll, window, dark_count, sources[index], host))
    return result


def reflection_channels(rng, group):
    # The detector recovers more slowly than DEAD_BINS says, so the bins in the
    # shadow of each reflection count less than the corrector expects.
    bins = fixed.bins_per_period(group["setting"])
    rate = group["rate"]
    result = []
    for index in range(CHANNELS):
        dead = [64, 64, 128, 16, 64, 300, 1, 64][index]
        recovery = dead + [40, 80, 60, 30, 100, 50, 20, 40][index]
        peaks = {1000 + 31 * index: 2.0, 2500 + 17 * index: 0.3, 3600: 0.05}
        if index == 3:
            peaks[3000] = 60.0                    # saturates, N = L

        def rates(w, peaks=peaks):
            return rate + sum(height for start, height in peaks.items() if start <= w < start + 3)

        relative = relative_widths(group["widths"][index], group["syncs"], group["setting"])
        preroll, window = forward(rng, bins, recovery, group["shots"], rates, relative, True)
        source = index % 2
        dark_count = dark_count_for(rng, rate, group["dark_shots"])
        host = float_bits(rate * (0.8 + 0.05 * index))
        result.append(channel(rng, group, index, dead, preroll, window, dark_count, source, host))
    return result


def sparse_channels(rng, group, dark_counts, sources, hosts):
    bins = fixed.bins_per_period(group["setting"])
    result = []
    for index in range(CHANNELS):
        preroll = [rng.randrange(3) for _ in range(bins)]
        window = [rng.choice([0, 0, 0, 1, 1, 2, 5, rng.randrange(1000)]) for _ in range(BINS)]
        result.append(channel(rng, group, index, [1, 8, 256, 0, 40, 3, 1000, 256][index], preroll, window,
                              dark_counts[index], sources[index], hosts[index]))
    return result


def random_channels(rng, group, sources, hosts):
    bins = fixed.bins_per_period(group["setting"])
    shots = group["shots"]
    result = []
    for index in range(CHANNELS):
        dead = rng.choice([0, 1, 3, 40, 300, rng.randrange(1 << 13)])
        preroll = [rng.randrange(shots // 64 + 1) for _ in range(bins)]
        window = [rng.randrange(shots // (4 * max(1, dead)) + 2) for _ in range(BINS)]
        window[rng.randrange(BINS)] = 0
        dark_count = rng.randrange(1 << rng.randrange(1, 33))
        host = float_bits(hosts[index]) if hosts[index] else 0
        result.append(channel(rng, group, index, dead, preroll, window, dark_count, sources[index], host))
    return result


def below_zero_channels(rng, group):
    # No sync counts make every factor 2^15 and D = 1 makes L the shot count,
    # so equal counts give equal results and a host value a few units from
    # such a result gives differences of a few units and exact zeros.
    shots = group["shots"]
    result = []

    # a BACKGROUND far above every result, a saturated bin among them
    window = [rng.randrange(shots // 8) for _ in range(BINS)]
    window[77] = shots
    result.append(channel(rng, group, 0, 1, [0] * 8, window, 5, 0, float_bits(1000.0)))

    # empty bins only, and empty bins beside single hits
    result.append(channel(rng, group, 1, 1, [0] * 8, [0] * BINS, 3, 0, float_bits(2.0 ** -20)))
    window = [rng.choice([0, 0, 0, 1]) for _ in range(BINS)]
    result.append(channel(rng, group, 2, 1, [0] * 8, window, 0, 0, float_bits(3.0e-9)))

    # r within a few units of b
    level = 4_000_000
    r_level, _ = fixed.correct_bin(level, shots, 0, 1 << 15)
    for index, delta in zip(range(3, CHANNELS), [0, 1, -1, 3, -3]):
        window = [level + rng.choice([-2, -1, 0, 0, 0, 1, 2]) for _ in range(BINS)]
        result.append(channel(rng, group, index, 1, [0] * 8, window, 0, 0, r_level + delta))
    return result


# GROUPS
def new_group(rng, name, setting, shots, dark_shots, rate=0.0, sync_total=None, **schedule):
    bins = fixed.bins_per_period(setting)
    syncs = [0] * bins if sync_total == 0 else jittering_sync(rng, bins, rng.randrange(bins), sync_total or shots)
    group = dict(name=name, setting=setting, shots=shots, dark_shots=dark_shots, rate=rate, syncs=syncs,
                 widths=[realistic_widths(rng, bins, 0.3) for _ in range(CHANNELS)],
                 hold=0, reset_channel=0, reset_segment=0, reset_offset=0, max_delay=100, order="-",
                 offsets=[0] * CHANNELS, release=[0] * CHANNELS, sweep=[NO_SWEEP] * CHANNELS)
    group.update(schedule)
    return group


def groups(rng):
    result = []

    # flat background only, measured and BACKGROUND, at every B
    for setting, deads in [(0, [256, 256, 0, 1, 40, 128, 256, 3]), (1, [128, 1, 256, 40, 0, 64, 300, 2]),
                           (2, [0, 256, 1, 8, 500, 40, 256, 16])]:
        bins = fixed.bins_per_period(setting)
        shots = 50_000_000
        group = new_group(rng, f"flat_b{bins}", setting, shots, shots // 2, rate=5e-4 * 32 / bins,
                          max_delay=[100, 300, 1000][setting])
        sources = [1, 1, 1, 1, 0, 0, 0, 0] if setting != 1 else [1, 0] * 4
        hosts = [0, 0, 0, 0, 1.0, 0.98, 1.02, 1.0001] if setting != 1 else [0, 1.0, 0, 0.95, 0, 1.05, 0, 1.0]
        result.append((group, flat_channels(rng, group, sources, hosts, deads)))

    # a reflection whose shadow drives r below b
    group = new_group(rng, "reflection_b16", 1, 20_000_000, 10_000_000, rate=1e-3, max_delay=500)
    result.append((group, reflection_channels(rng, group)))

    # few dark hits, with n = 1, and C = 2^32 - 1
    group = new_group(rng, "few_hits_b8", 2, 2_000_000, 1, max_delay=200)
    result.append((group, sparse_channels(rng, group, [1, 0, TOP, TOP, 1, 2, 5, 0], [1, 1, 1, 0, 0, 1, 1, 0],
                                          [0, 0, 0, float_bits(1.5e-6), float_bits(7.0), 0, 0, 0])))

    # a dwell cut short before its first dark shot
    group = new_group(rng, "cut_short_b32", 0, 3_000_000, 0, max_delay=200)
    result.append((group, sparse_channels(rng, group, [0, 7, TOP, 1, 0, 9, 0, 0], [1, 1, 1, 1, 0, 1, 0, 0],
                                          [0, 0, 0, 0, float_bits(2.5e-6), 0, 0, float_bits(1e-4)])))

    # host values on some channels, measured on the others, +0.0 on one
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "host_mixed_b32", 0, shots, shots // 6, max_delay=3000)
    result.append((group, random_channels(rng, group, [0, 1, 0, 1, 0, 0, 1, 0],
                                          [1e-3, 0, 2.5e-6, 0, 0.0, 0.37, 0, 4.0e-9])))

    # results below zero
    group = new_group(rng, "below_zero_b8", 2, 100_000_000, 1000, sync_total=0, max_delay=200)
    result.append((group, below_zero_channels(rng, group)))

    # a dwell without shots keeps +0.0 whatever b
    group = new_group(rng, "no_shots_b32", 0, 0, 40, sync_total=0, max_delay=100)
    result.append((group, random_channels(rng, group, [1, 0] * 4, [0, 1e-3, 0, 3.0, 0, 1e-9, 0, 0.5])))

    # a reset two cycles after the last read of segment 5 of channel 3, then
    # dwells and credits in the first cycle after it
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "reset_b16", 1, shots, shots // 14, max_delay=300,
                      reset_channel=3, reset_segment=5, reset_offset=2)
    result.append((group, random_channels(rng, group, [1, 0] * 4, [0, 1e-4, 0, 1e-6, 0, 0.5, 0, 2e-3])))

    # a reset with the last word of a segment of channel 5 in the stage, with
    # the head at 6; the credits after it come back to all eight in one cycle
    # once every corrector stands at segment 0, so the grants go round from 0
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "together_b8", 2, shots, shots // 2, max_delay=500, hold=1,
                      reset_channel=5, reset_segment=2, reset_offset=24, order="01234567" * 16)
    result.append((group, random_channels(rng, group, [0, 1] * 4, [1e-5, 0, 3e-3, 0, 0.25, 0, 1e-7, 0])))

    # after a reset, channel 1 gets its credits 600 cycles after the others,
    # so it is at the head without a credit when channel 0 passes on
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "head_without_credit_b8", 2, shots, shots // 30, max_delay=500, hold=1,
                      release=[0, 600, 0, 0, 0, 0, 0, 0], order="0234567" + "01234567" * 15 + "1")
    result.append((group, random_channels(rng, group, [1] * 8, [0] * 8)))

    # credits returned to channels 2 to 7 in the six cycles before successive
    # pass-ons, so that some request meets the cycle the stage passes on
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "pass_on_b16", 1, shots, shots // 2, max_delay=200, hold=1,
                      sweep=[NO_SWEEP, NO_SWEEP, -6, -5, -4, -3, -2, -1])
    result.append((group, random_channels(rng, group, [0, 1, 1, 0, 1, 0, 0, 1],
                                          [2e-6, 0, 0, 1e-2, 0, 3e-8, 0.125, 0])))

    # credits back within eight cycles keep all eight asking, so a reset two
    # cycles after the last read of segment 3 of channel 5 finds the stage
    # passed on and four words of channel 5 in its steps; credits, dwells and
    # a request from every channel follow in the first cycle after it
    shots = rng.randrange(1 << 24, 1 << 31)
    group = new_group(rng, "reset_pass_on_b8", 2, shots, shots // 4, max_delay=8,
                      reset_channel=5, reset_segment=3, reset_offset=2)
    result.append((group, random_channels(rng, group, [1, 0, 1, 1, 0, 1, 0, 1],
                                          [0, 6e-4, 0, 0, 0.75, 0, 2e-9, 0])))
    return result


def write_channel(path, case):
    with open(path, "w") as out:
        out.write(" ".join(f"{value:x}" for value in case["header"]) + "\n")
        for key in ("widths", "syncs", "preroll", "window", "bits", "segments"):
            out.write(" ".join(f"{value:x}" for value in case[key]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the background subtraction groups of eight channels.")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed + 2000)
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []
    for group, channels in groups(rng):
        paths = []
        for index, case in enumerate(channels):
            path = args.out / f"{group['name']}_c{index}.txt"
            write_channel(path, case)
            paths.append(str(path))
        fields = [group["name"], group["hold"], group["reset_channel"], group["reset_segment"],
                  group["reset_offset"], group["max_delay"], group["order"]]
        fields += group["offsets"] + group["release"] + group["sweep"] + paths
        lines.append(" ".join(str(field) for field in fields) + "\n")
    (args.out / "groups.txt").write_text("".join(lines))
    print(f"{args.out}: {len(lines)} groups of {CHANNELS} channels")


if __name__ == "__main__":
    main()
