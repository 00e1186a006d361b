#!/usr/bin/env python3
import argparse
import pathlib
import random

from make_cases import BINS, PREROLL, fixed, jittering_sync, realistic_widths, scenario, write_scenario

CHANNELS = 8


# GROUPS OF EIGHT CHANNELS
# The channels of a group share the setting, the shot count and the sync
# counts, as they do behind one dwell boundary, and differ in widths, dead
# time and counts. Offsets are the cycles after the group start at which each
# channel's dwell_ready comes. The expected service orders follow from the
# rotation: the engine takes the first waiting channel at or after the one
# after the last served, and the head returns to channel 0 on reset. C and n
# are common to the group, with the host's +0.0 subtracted, so the frames are
# those without a background.
GROUPS = [
    # all eight at once, head at 0 after the first reset
    dict(name="together_b32", setting=0, offsets=[0] * 8, reset_after=0,
         order="01234567", order_after="-", dark_count=0, dark_shots=0),
    # channel 2 arrives while channel 3 is served and waits for its turn
    # behind 4, 6 and 7; channel 5 arrives with the engine idle
    dict(name="late_b16", setting=1, offsets=[0, 0, 1500, 0, 0, 20000, 0, 0], reset_after=0,
         order="01346725", order_after="-", dark_count=0, dark_shots=0),
    # the head is at 6 after the group before; a reset comes at a factor
    # write of the fourth channel served, with the head at 1, and all eight
    # are offered again in the first cycle after it
    dict(name="reset_b8", setting=2, offsets=[0] * 8, reset_after=1000,
         order="67012345", order_after="01234567", dark_count=0, dark_shots=0),
    # the longest turn: four width counts of 2^18 take two more passes in
    # every term, and C = 1 with n = 1 the longest background write
    dict(name="longest_turn_b32", setting=0, offsets=[0] * 8, reset_after=0,
         order="01234567", order_after="-", dark_count=1, dark_shots=1, wide=True),
]


def wide_widths(rng, bins):
    # the whole 2^20 in four counts of 2^18, one a quarter period apart
    first = rng.randrange(bins // 4)
    widths = [0] * bins
    for quarter in range(4):
        widths[first + quarter * bins // 4] = 1 << 18
    return widths


def group_cases(rng, group):
    setting = group["setting"]
    bins = fixed.bins_per_period(setting)
    shots = rng.randrange(1 << 20, 1 << 31)
    syncs = jittering_sync(rng, bins, rng.randrange(bins), shots)
    cases = []
    for channel in range(CHANNELS):
        widths = wide_widths(rng, bins) if group.get("wide") else realistic_widths(rng, bins, 0.4)
        dead = rng.choice([0, 1, 3, 40, 300, rng.randrange(1 << 13)])
        preroll = [rng.randrange(shots // 64 + 1) for _ in range(PREROLL)]
        window = [rng.randrange(shots // (4 * max(1, dead)) + 2) for _ in range(BINS)]
        cases.append(scenario(f"{group['name']}_c{channel}", setting, dead, shots, widths, syncs,
                              preroll, window))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the corrector array groups of eight channels.")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed + 1000)
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []
    for group in GROUPS:
        paths = []
        for case in group_cases(rng, group):
            path = args.out / f"{case['name']}.txt"
            write_scenario(path, case)
            paths.append(str(path))
        fields = [group["name"], str(group["reset_after"])] + [str(offset) for offset in group["offsets"]]
        fields += [group["order"], group["order_after"], str(group["dark_count"]), str(group["dark_shots"])] + paths
        lines.append(" ".join(fields) + "\n")
    (args.out / "groups.txt").write_text("".join(lines))
    print(f"{args.out}: {len(GROUPS)} groups of {CHANNELS} channels")


if __name__ == "__main__":
    main()
