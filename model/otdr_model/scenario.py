import argparse
import shutil
import struct
import sys
import tempfile
from dataclasses import dataclass, replace
from pathlib import Path
from typing import Callable

import numpy as np

from .calibration import default_table
from .constants import (BINS, BLANK, CAL_PERIOD_FS, CHAINS, CHANNELS, DARK_COUNT_MAX, FS_PER_PS,
                        PREROLL_BINS, SAMPLE_PERIOD_FS, SEGMENTS, SHOT_DARK, SHOT_LEAD_IN, SHOT_LIT,
                        SYNC_CHAIN)
from .datapath import (ChannelConfig, Config, Pulse, accepted_sightings, dwell_snapshot, run,
                       stopped_dwell)
from .delays import ASSUMED, trellis_delays, with_seed, write_memh
from .frames import backgrounds, dwell_frames, fixed_corrector, prior_sums

GENERATOR = "model/otdr_model/scenario.py"
CYCLE_PS = SAMPLE_PERIOD_FS // FS_PER_PS
PEAK_SPACING_PS = 8 * CYCLE_PS

# REGISTERS
CONTROL = 0x000C
STATUS = 0x0014
TRIG_PERIOD = 0x0020
TRIG_WIDTH = 0x0024
SYNC_LAG = 0x0028
SYNC_GUARD = 0x002C
DWELL_SHOTS = 0x0030
COMMIT = 0x0034
DARK_INTERVAL = 0x0038
MISSED_SYNC = 0x0044
EXTENDED_DWELLS = 0x0048
CHANNEL_BASE = 0x1000
CHANNEL_STRIDE = 0x100
CHANNEL_REGISTERS = {"WIN_FIRST": 0x00, "WIN_LAST": 0x04, "WIN_STEP": 0x08, "RTT": 0x0C,
                     "DEAD_BINS": 0x10, "BACKGROUND": 0x28, "BACKGROUND_SOURCE": 0x2C}
OUTSIDE, HITS, DROPPED = 0x1C, 0x20, 0x24
STATUS_COMMIT_PENDING = 1 << 4


@dataclass
class Scenario:
    name: str
    config: Config
    dwells: int
    seed: int
    corner: str = "fast"
    sync_ps: int = 59_300          # mean trigger-to-sync delay, 7.4125 cycles
    sync_jitter_ps: float = 250.0
    sync_width_ps: int = 4_000
    stimulus: Callable = None      # (scenario, delays, tables) -> pulses, syncs
    check: Callable = None         # (scenario, result), raises when an aim was missed
    dark_rates: tuple = ()         # dark hits per microsecond, by dwell and channel
    lengths: tuple = ()            # shots of each dwell that a busy bank extends
    run_after_frames: int = 0      # frames of dwell 0 that the testbench awaits before the run
    afterpulses: tuple = ()        # (P, tau_ps) of the detector's afterpulse tail
    lead_in_light: bool = False    # afterpulses as if the lead-in shot were lit
    dark_preload: tuple = ()       # (dwell, channel, count) deposited at the dwell's first shot
    sources: list = None           # (shot, channel, rise_ps) of every lit return, for the bounds


# STIMULUS FUNCTIONS

class Placer:
    """Places pulses with the model itself, so a hit can be aimed at an exact window bin."""

    def __init__(self, scenario, delays, tables):
        self.scenario = scenario
        self.config = scenario.config
        self.delays = delays
        self.tables = tables

    def sync_of(self, shot, pulses):
        interval = self.config.intervals(0, 0)["sync_accept"]
        cycles, taps = accepted_sightings(self.delays[SYNC_CHAIN], pulses, shot, self.config, interval)
        if cycles.size == 0:
            return None
        return int(cycles[0]), int(self.tables[SYNC_CHAIN].fine_bin(taps[0], self.config.setting))

    def window_bin(self, shot, channel, start, sync, rise_ps, width_ps):
        config = self.config
        interval = config.intervals(channel, start)["detector_accept"]
        pulse = Pulse(shot, channel, rise_ps, width_ps)
        cycles, taps = accepted_sightings(self.delays[channel], [pulse], shot, config, interval)
        if cycles.size != 1:
            return None
        fine = int(self.tables[channel].fine_bin(taps[0], config.setting))
        return (int(cycles[0]) - sync[0] - start) * config.bins - fine + sync[1]

    def aim(self, shot, channel, start, sync, target, width_ps, sync_ps=None):
        """Rise time (ps) of a pulse that lands in window bin `target`."""
        config = self.config
        bin_ps = CYCLE_PS / config.bins
        if sync_ps is None:
            sync_ps = self.scenario.sync_ps
        estimate = sync_ps + (start * config.bins + target) * bin_ps
        rise = int(round(estimate))
        for _ in range(8):
            found = self.window_bin(shot, channel, start, sync, rise, width_ps)
            if found is None:
                break
            if found == target:
                return rise
            rise += int(round((target - found) * bin_ps * 0.8)) or (1 if target > found else -1)
        for step in range(0, 2_000, 5):
            for candidate in (rise + step, rise - step):
                if self.window_bin(shot, channel, start, sync, candidate, width_ps) == target:
                    return candidate
        raise RuntimeError(f"shot {shot} channel {channel}: no rise time reaches window bin {target}")


def _free(rises, rise, spacing=PEAK_SPACING_PS):
    return all(abs(rise - other) >= spacing for other in rises)


# DEFAULT-TABLE SCENARIO

def default_table_scenario():
    channels = (
        ChannelConfig(win_first=0, win_last=256, win_step=128, rtt=0, dead_bins=256),
        ChannelConfig(win_first=40, win_last=240, win_step=100, rtt=3, dead_bins=64),
        ChannelConfig(win_first=300, win_last=400, win_step=50, rtt=0, dead_bins=0),
        ChannelConfig(win_first=10, win_last=10, win_step=128, rtt=2, dead_bins=8191),
        ChannelConfig(win_first=64, win_last=200, win_step=64, rtt=0, dead_bins=100),
        ChannelConfig(win_first=5, win_last=400, win_step=200, rtt=10, dead_bins=32),
        ChannelConfig(win_first=0, win_last=128, win_step=128, rtt=0, dead_bins=256),
        ChannelConfig(win_first=200, win_last=300, win_step=100, rtt=1, dead_bins=512),
    )
    config = Config(trig_period=750, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=300,
                    setting=0, channels=channels)
    return Scenario("default_table", config, dwells=3, seed=11, stimulus=build_stimulus,
                    check=check_aims)


PREROLL_CHANNEL = 0
BURST_CHANNEL, BURST_BIN, BURST_LENGTH = 2, 1500, 6
SINGLE_CHANNEL = 3
NEAR_CHANNEL, NEAR_BIN = 6, 1000
FULL_CHANNEL, FULL_BIN = 7, 3000


def build_stimulus(scenario, delays, tables):
    config = scenario.config
    rng = np.random.default_rng(scenario.seed)
    placer = Placer(scenario, delays, tables)
    shots = scenario.dwells * config.dwell_shots
    limit_ps = (config.trig_period - 128) * CYCLE_PS

    # SYNCS
    missing = set(int(x) for x in rng.choice(shots, size=shots // 50, replace=False))
    missing |= {17, 150, 151}
    early, late, double, lagging = 420, 421, 77, 500
    missing -= {early, late, double, lagging}
    near_skip = {d * config.dwell_shots + 123 for d in range(scenario.dwells)}
    missing -= near_skip

    pulses, syncs = [], {}
    for shot in range(shots):
        jitter = float(np.clip(rng.normal(0.0, scenario.sync_jitter_ps), -700, 700))
        rise = int(round(scenario.sync_ps + jitter))
        sync_pulses = []
        if shot == early:
            sync_pulses = [Pulse(shot, SYNC_CHAIN, 12_000, scenario.sync_width_ps)]
        elif shot == late:
            sync_pulses = [Pulse(shot, SYNC_CHAIN, 100_000, scenario.sync_width_ps)]
        elif shot == lagging:
            # Seen one cycle after SYNC_LAG, inside the guard, so the window moves with it.
            sync_pulses = [Pulse(shot, SYNC_CHAIN, rise + CYCLE_PS, scenario.sync_width_ps)]
        elif shot == double:
            sync_pulses = [Pulse(shot, SYNC_CHAIN, rise, scenario.sync_width_ps),
                           Pulse(shot, SYNC_CHAIN, rise + 16_000, scenario.sync_width_ps)]
        elif shot not in missing:
            sync_pulses = [Pulse(shot, SYNC_CHAIN, rise, scenario.sync_width_ps)]
        pulses += sync_pulses
        syncs[shot] = placer.sync_of(shot, sync_pulses)

    # DETECTORS
    for shot in range(shots):
        dwell = shot // config.dwell_shots
        sync = syncs[shot]
        for channel in range(CHANNELS):
            start = config.window_start(channel, dwell)
            rises, widths = [], []

            def add(rise, width):
                rises.append(int(rise))
                widths.append(int(width))

            def width():
                return int(rng.integers(1_500, 5_001))

            # Aimed hits need the shot's sync; without one the shot is dropped anyway.
            if sync is not None:
                if channel == FULL_CHANNEL:
                    add(placer.aim(shot, channel, start, sync, FULL_BIN, 3_000), 3_000)
                if channel == NEAR_CHANNEL and shot not in near_skip:
                    add(placer.aim(shot, channel, start, sync, NEAR_BIN, 3_000), 3_000)
                if channel == BURST_CHANNEL:
                    first = placer.aim(shot, channel, start, sync, BURST_BIN, 2_000)
                    for index in range(BURST_LENGTH):
                        add(first + index * PEAK_SPACING_PS, 2_000)
                if channel == PREROLL_CHANNEL and shot % 10 == 3:
                    target = int(rng.integers(-config.bins, 0))
                    add(placer.aim(shot, channel, start, sync, target, 2_500), 2_500)
                if channel == PREROLL_CHANNEL and shot % 25 == 7:
                    for target in (0, BINS - 1):
                        rise = placer.aim(shot, channel, start, sync, target, 2_500)
                        if _free(rises, rise):
                            add(rise, 2_500)

            if channel == SINGLE_CHANNEL:
                count = int(rng.random() < 0.5)
            else:
                count = int(rng.poisson(1.2))
            first_ps = (config.sync_lag + start - 3) * CYCLE_PS
            last_ps = (config.sync_lag + start + config.length + 3) * CYCLE_PS
            for _ in range(count):
                for _attempt in range(20):
                    rise = int(rng.integers(first_ps, last_ps))
                    pulse_width = width()
                    if not _free(rises, rise) or rise + pulse_width > limit_ps:
                        continue
                    if sync is not None and channel in (NEAR_CHANNEL, FULL_CHANNEL):
                        target = NEAR_BIN if channel == NEAR_CHANNEL else FULL_BIN
                        dead = config.channels[channel].dead_bins
                        found = placer.window_bin(shot, channel, start, sync, rise, pulse_width)
                        if found is not None and target - dead <= found <= target:
                            continue
                    add(rise, pulse_width)
                    break
            pulses += [Pulse(shot, channel, r, w) for r, w in zip(rises, widths)]
    pulses.sort(key=lambda p: (p.shot, p.rise_ps, p.chain))
    return pulses, syncs


# LATE-SYNC SCENARIO
# Most shots have their sync one cycle or SYNC_GUARD - 1 cycles after SYNC_LAG, and every channel
# aims one hit per shot at the last 40 window bins and one at the pre-roll and the first bins, so
# the bins that a late sync pushes past the end of an on-time window are filled. One shot in six
# goes without each aim, which leaves room for random hits next to both ends of the gate.

LATE_BY = (0, 1, 1, 3)              # cycles after SYNC_LAG, by shot modulo 4
TAIL_BINS = 40


def _late_aims(shot):
    return {"tail": shot % 6 != 5, "head": shot % 6 != 2}


def late_sync_scenario():
    channels = (
        ChannelConfig(win_first=0, win_last=200, win_step=100, rtt=0, dead_bins=0),
        ChannelConfig(win_first=12, win_last=12, win_step=128, rtt=3, dead_bins=16),
        ChannelConfig(win_first=40, win_last=440, win_step=400, rtt=0, dead_bins=64),
        ChannelConfig(win_first=100, win_last=300, win_step=150, rtt=7, dead_bins=256),
        ChannelConfig(win_first=482, win_last=482, win_step=1, rtt=0, dead_bins=32),
        ChannelConfig(win_first=20, win_last=100, win_step=80, rtt=20, dead_bins=128),
        ChannelConfig(win_first=300, win_last=480, win_step=60, rtt=1, dead_bins=1),
        ChannelConfig(win_first=5, win_last=5, win_step=128, rtt=10, dead_bins=200),
    )
    config = Config(trig_period=750, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=300,
                    setting=0, channels=channels)
    return Scenario("late_sync", config, dwells=2, seed=23, stimulus=late_sync_stimulus,
                    check=check_late_sync)


def late_sync_stimulus(scenario, delays, tables):
    config = scenario.config
    rng = np.random.default_rng(scenario.seed)
    placer = Placer(scenario, delays, tables)
    shots = scenario.dwells * config.dwell_shots
    limit_ps = (config.trig_period - 128) * CYCLE_PS

    # SYNCS
    # Every 50th shot has its sync one cycle early and every 50th from shot 25 one cycle past the
    # guard, so both are missed. Shot 61 has a second sync one cycle after its first.
    pulses, syncs = [], {}
    for shot in range(shots):
        jitter = float(np.clip(rng.normal(0.0, scenario.sync_jitter_ps), -700, 700))
        late = LATE_BY[shot % 4]
        if shot % 50 == 0:
            late = -1
        elif shot % 50 == 25:
            late = config.sync_guard
        rise = int(round(scenario.sync_ps + jitter)) + late * CYCLE_PS
        sync_pulses = [Pulse(shot, SYNC_CHAIN, rise, scenario.sync_width_ps)]
        if shot == 61:
            sync_pulses.append(Pulse(shot, SYNC_CHAIN, rise + 2 * CYCLE_PS, scenario.sync_width_ps))
        pulses += sync_pulses
        syncs[shot] = placer.sync_of(shot, sync_pulses)

    # DETECTORS
    for shot in range(shots):
        dwell = shot // config.dwell_shots
        sync = syncs[shot]
        for channel in range(CHANNELS):
            start = config.window_start(channel, dwell)
            rises, widths = [], []
            if sync is not None:
                targets = {"tail": BINS - 1 - (shot * 7 + channel * 5) % TAIL_BINS,
                           "head": -config.bins + (shot * 3 + channel) % (2 * config.bins)}
                for name, aimed in _late_aims(shot).items():
                    if aimed:
                        rises.append(placer.aim(shot, channel, start, sync, targets[name], 2_500))
                        widths.append(2_500)

            # Random hits reach a few cycles past either end of the gate.
            first_ps = (config.sync_lag + start - 3) * CYCLE_PS
            last_ps = (config.sync_lag + start + config.length + config.sync_guard + 3) * CYCLE_PS
            for _ in range(int(rng.poisson(0.8))):
                for _attempt in range(20):
                    rise = int(rng.integers(first_ps, last_ps))
                    width = int(rng.integers(1_500, 5_001))
                    if _free(rises, rise) and rise + width <= limit_ps:
                        rises.append(rise)
                        widths.append(width)
                        break
            pulses += [Pulse(shot, channel, r, w) for r, w in zip(rises, widths)]
    pulses.sort(key=lambda p: (p.shot, p.rise_ps, p.chain))
    return pulses, syncs


def check_late_sync(scenario, result):
    """Every shot with a sync has its tail and head hits in every channel, late syncs included."""
    config = scenario.config
    sync_cycle = {hit.shot: hit.cycle for hit in result.hits if hit.kind == "sync"}
    found = {}
    for hit in result.hits:
        if hit.kind in ("hit", "preroll") and hit.shot in sync_cycle:
            late = sync_cycle[hit.shot] - config.sync_lag
            tail = hit.window >= BINS - TAIL_BINS
            head = hit.window < config.bins
            if tail or head:
                found.setdefault((hit.shot, hit.chain), set()).add((tail, late))
    for late in range(config.sync_guard):
        shots = [shot for shot, cycle in sync_cycle.items() if cycle - config.sync_lag == late]
        if late in LATE_BY and not shots:
            raise RuntimeError(f"no shot has its sync {late} cycles late")
        for shot in shots:
            aims = _late_aims(shot)
            for channel in range(CHANNELS):
                seen = found.get((shot, channel), set())
                if (aims["tail"] and (True, late) not in seen) or (aims["head"] and (False, late) not in seen):
                    raise RuntimeError(f"shot {shot} channel {channel}: tail or head hit missing "
                                       f"with a sync {late} cycles late")


# DEEP PRE-ROLL SCENARIO
# Syncs are late by 0 to 3 cycles, shot by shot, under SYNC_GUARD 4. In one shot of three a
# channel has a hit in the gate's first cycle, which lands as deep as bin -146 for a sync three
# cycles late, and in another it has a hit in the first 16 window bins. Every channel but
# channel 4 (DEAD_BINS = B, the control) has DEAD_BINS above B, so its first window bins take
# those early hits into their dead-time sums.

DEEP_LATE_BY = (0, 1, 2, 3)          # cycles after SYNC_LAG, by shot modulo 4
DEEP_HEAD_BINS = 16
DEEP_PAST_BIN = 4100


def _deep_aim(shot, channel):
    return ("gate", "head", None)[(shot + channel) % 3]


def deep_preroll_scenario():
    channels = (
        ChannelConfig(win_first=0, win_last=100, win_step=100, rtt=0, dead_bins=64),
        ChannelConfig(win_first=16, win_last=16, win_step=128, rtt=2, dead_bins=100),
        ChannelConfig(win_first=40, win_last=240, win_step=200, rtt=0, dead_bins=161),
        ChannelConfig(win_first=100, win_last=100, win_step=1, rtt=7, dead_bins=256),
        ChannelConfig(win_first=8, win_last=8, win_step=128, rtt=0, dead_bins=32),
        ChannelConfig(win_first=200, win_last=400, win_step=200, rtt=5, dead_bins=162),
        ChannelConfig(win_first=300, win_last=300, win_step=128, rtt=1, dead_bins=1000),
        ChannelConfig(win_first=60, win_last=360, win_step=300, rtt=3, dead_bins=130),
    )
    config = Config(trig_period=750, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=300,
                    setting=0, channels=channels)
    return Scenario("deep_preroll", config, dwells=2, seed=37, stimulus=deep_preroll_stimulus,
                    check=check_deep_preroll)


def deep_preroll_stimulus(scenario, delays, tables):
    config = scenario.config
    bins = config.bins
    rng = np.random.default_rng(scenario.seed)
    placer = Placer(scenario, delays, tables)
    shots = scenario.dwells * config.dwell_shots

    # SYNCS
    # Every 100th shot from shot 50 has its sync past the guard and is missed. Shot 61 has a
    # second sync two cycles after its first.
    pulses, syncs, sync_rise = [], {}, {}
    for shot in range(shots):
        jitter = float(np.clip(rng.normal(0.0, scenario.sync_jitter_ps), -700, 700))
        late = config.sync_guard if shot % 100 == 50 else DEEP_LATE_BY[shot % 4]
        rise = int(round(scenario.sync_ps + jitter)) + late * CYCLE_PS
        sync_pulses = [Pulse(shot, SYNC_CHAIN, rise, scenario.sync_width_ps)]
        if shot == 61:
            sync_pulses.append(Pulse(shot, SYNC_CHAIN, rise + 2 * CYCLE_PS, scenario.sync_width_ps))
        pulses += sync_pulses
        syncs[shot] = placer.sync_of(shot, sync_pulses)
        sync_rise[shot] = rise

    # DETECTORS
    for shot in range(shots):
        sync = syncs[shot]
        if sync is None:
            continue
        dwell = shot // config.dwell_shots
        late = sync[0] - config.sync_lag
        for channel in range(CHANNELS):
            start = config.window_start(channel, dwell)
            aim = _deep_aim(shot, channel)
            targets = []

            # The gate's first cycle holds bins -(d + 2) B + 1 + b_sync to -(d + 1) B + b_sync.
            if aim == "gate":
                lowest = -(late + 2) * bins + 1 + sync[1]
                targets.append(lowest + (shot * 7 + channel * 5) % bins)
            elif aim == "head":
                targets.append((shot * 5 + channel * 3) % DEEP_HEAD_BINS)

            # Hits past bin 4,095 in the guard cycles, the only ones OUTSIDE should count.
            if late <= 1 and shot // 4 % CHANNELS == channel:
                targets.append(DEEP_PAST_BIN + shot % 16)

            for target in targets:
                rise = placer.aim(shot, channel, start, sync, target, 2_500, sync_ps=sync_rise[shot])
                pulses.append(Pulse(shot, channel, rise, 2_500))
    pulses.sort(key=lambda p: (p.shot, p.rise_ps, p.chain))
    return pulses, syncs


def check_deep_preroll(scenario, result):
    """Gate-opening hits are pre-roll hits down to the deepest bins, and the dead-time sums use them."""
    config = scenario.config
    bins = config.bins
    sync_cycle = {hit.shot: hit.cycle for hit in result.hits if hit.kind == "sync"}
    lateness = {cycle - config.sync_lag for cycle in sync_cycle.values()}
    if lateness != set(DEEP_LATE_BY):
        raise RuntimeError(f"syncs are late by {sorted(lateness)} cycles")

    # Gate-opening hits, by lateness
    deepest = {late: 0 for late in DEEP_LATE_BY}
    early_hits = {late: 0 for late in DEEP_LATE_BY}
    found = set()
    for hit in result.hits:
        if hit.kind not in ("hit", "preroll", "outside"):
            continue
        if hit.kind == "outside" and hit.window < BINS:
            raise RuntimeError(f"shot {hit.shot} channel {hit.chain}: bin {hit.window} counted outside")
        start = config.window_start(hit.chain, hit.shot // config.dwell_shots)
        if hit.cycle != config.sync_lag + start - 1:
            continue
        late = sync_cycle[hit.shot] - config.sync_lag
        if hit.kind != "preroll":
            raise RuntimeError(f"shot {hit.shot} channel {hit.chain}: gate-opening hit at bin "
                               f"{hit.window} is {hit.kind}")
        deepest[late] = min(deepest[late], hit.window)
        early_hits[late] += hit.window < -bins
        found.add((hit.shot, hit.chain))
    for shot in sync_cycle:
        for channel in range(CHANNELS):
            if _deep_aim(shot, channel) == "gate" and (shot, channel) not in found:
                raise RuntimeError(f"shot {shot} channel {channel}: no hit in the gate's first cycle")
    for late in DEEP_LATE_BY:
        if early_hits[late] == 0 or deepest[late] > -(late + 1) * bins - 1:
            raise RuntimeError(f"syncs {late} cycles late: {early_hits[late]} hits before "
                               f"bin {-bins}, deepest at {deepest[late]}")

    # Dead-time sums with and without the bins before -B
    for dwell in result.dwells:
        for channel in range(CHANNELS):
            histogram = dwell.histogram[channel]
            early = int(histogram[:PREROLL_BINS - bins].sum())
            if early == 0:
                raise RuntimeError(f"dwell {dwell.sequence} channel {channel}: no pre-roll hit "
                                   f"before bin {-bins}")
            shallow = histogram.copy()
            shallow[:PREROLL_BINS - bins] = 0
            dead = config.channels[channel].dead_bins
            changed = (prior_sums(histogram, dead) != prior_sums(shallow, dead)) & \
                (histogram[PREROLL_BINS:] > 0)
            if dead > bins and not changed.any():
                raise RuntimeError(f"dwell {dwell.sequence} channel {channel}: no counted bin's "
                                   f"dead-time sum of {dead} bins reaches before bin {-bins}")
    if int(result.counters()["outside"].sum()) == 0:
        raise RuntimeError("no hit past bin 4,095")


# DARK-RATE SCENARIOS
# Every channel sees dark hits at its own rate in every shot, lit or unlit, from a Poisson process
# with a non-paralyzable dead time of 64 ns, across the whole gate and three cycles either side.
# Counted over the lit shots, a reflection comes in three shots of four and a return in five of
# six, so both bins hold over 100 counts in a dwell. Every eighth pair of unlit shots has a sync
# pulse, which must be ignored, and shot 41 has a second sync.

DARK_RATES = (0.5, 0.8, 1.0, 1.2, 1.5, 0.6, 2.0, 1.0)
DARK_DEAD_PS = PEAK_SPACING_PS
REFLECTION_BINS = (600, 1100, 1600, 2100, 2600, 3100, 3600, 400)
RETURN_BINS = (2500, 3000, 3500, 200, 900, 1400, 1900, 3900)
DARK_DOUBLE_SYNC = 41
RATE_STEPS = (1.0, 3.0, 0.25)        # dark rate of each dwell of dark_rate_change
HOST_BACKGROUNDS = (2.5e-4, 1e-3, 6e-3, 0.02, 0.5, 3.0, None, 0.0)   # None for the measured one


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def dark_channels(**changes):
    channels = (
        ChannelConfig(win_first=0, win_last=256, win_step=128, rtt=0, dead_bins=256),
        ChannelConfig(win_first=40, win_last=240, win_step=100, rtt=3, dead_bins=64),
        ChannelConfig(win_first=300, win_last=350, win_step=50, rtt=0, dead_bins=0),
        ChannelConfig(win_first=10, win_last=10, win_step=128, rtt=2, dead_bins=8191),
        ChannelConfig(win_first=64, win_last=200, win_step=64, rtt=0, dead_bins=100),
        ChannelConfig(win_first=5, win_last=350, win_step=200, rtt=10, dead_bins=32),
        ChannelConfig(win_first=0, win_last=128, win_step=128, rtt=0, dead_bins=1),
        ChannelConfig(win_first=200, win_last=300, win_step=100, rtt=1, dead_bins=512),
    )
    return tuple(replace(channel, background_source=1, **changes) for channel in channels)


def dark_rate_scenario():
    config = Config(trig_period=750, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=300,
                    setting=0, dark_interval=2, channels=dark_channels())
    return Scenario("dark_rate", config, dwells=3, seed=43, stimulus=dark_stimulus,
                    check=check_dark, dark_rates=(DARK_RATES,) * 3)


def dark_rate_change_scenario():
    config = Config(trig_period=750, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=300,
                    setting=1, dark_interval=3, channels=dark_channels())
    rates = tuple(tuple(rate * step for rate in DARK_RATES) for step in RATE_STEPS)
    return Scenario("dark_rate_change", config, dwells=3, seed=47, stimulus=dark_stimulus,
                    check=check_dark, dark_rates=rates)


def dark_override_scenario():
    """The hits of dark_rate, with BACKGROUND subtracted on every channel but channel 6."""
    scenario = dark_rate_scenario()
    channels = []
    for channel, value in zip(scenario.config.channels, HOST_BACKGROUNDS):
        if value is None:
            channels.append(channel)
        else:
            channels.append(replace(channel, background=float_bits(value), background_source=0))
    return replace(scenario, name="dark_override",
                   config=replace(scenario.config, channels=tuple(channels)))


def dark_hits(rng, config, start, rate, rises, widths):
    """Dark hits of one channel in one shot, at `rate` per microsecond, clear of the aimed hits."""
    limit_ps = (config.trig_period - 128) * CYCLE_PS
    first_ps = max(0, (config.sync_lag + start - 1 - BLANK - 3) * CYCLE_PS)
    end_ps = (config.sync_lag + start + config.length + config.sync_guard + 3) * CYCLE_PS
    if rate <= 0:
        return
    mean_ps = 1e6 / rate
    time = first_ps + rng.exponential(mean_ps)
    while time < end_ps:
        rise = int(time)
        width = int(rng.integers(1_500, 5_001))
        if rise + width <= limit_ps and _free(rises, rise):
            rises.append(rise)
            widths.append(width)
            time = rise + DARK_DEAD_PS
        time += rng.exponential(mean_ps)


def shot_positions(scenario):
    """(dwell, n) of every shot of a scenario, with n counted on through an extension."""
    positions = []
    for dwell in range(scenario.dwells):
        lengths = scenario.lengths
        length = lengths[dwell] if dwell < len(lengths) else scenario.config.dwell_shots
        positions += [(dwell, n) for n in range(length)]
    return positions


def dark_stimulus(scenario, delays, tables):
    config = scenario.config
    rng = np.random.default_rng(scenario.seed)
    placer = Placer(scenario, delays, tables)
    positions = shot_positions(scenario)
    shots = len(positions)

    # SYNCS
    missing = set(int(x) for x in rng.choice(shots, size=shots // 50, replace=False))
    missing.discard(DARK_DOUBLE_SYNC)
    pulses, syncs = [], {}
    for shot, (_, n) in enumerate(positions):
        kind = config.shot_kind(n)
        jitter = float(np.clip(rng.normal(0.0, scenario.sync_jitter_ps), -700, 700))
        sync = Pulse(shot, SYNC_CHAIN, int(round(scenario.sync_ps + jitter)), scenario.sync_width_ps)
        sync_pulses = []
        if kind != SHOT_LIT:
            if (n >> config.dark_interval) % 8 == 0:
                sync_pulses = [sync]
        elif shot == DARK_DOUBLE_SYNC:
            sync_pulses = [sync, replace(sync, rise_ps=sync.rise_ps + 16_000)]
        elif shot not in missing:
            sync_pulses = [sync]
        pulses += sync_pulses
        syncs[shot] = placer.sync_of(shot, sync_pulses) if kind == SHOT_LIT else None

    # DETECTORS
    scenario.sources = []
    tail = AfterpulseTail(scenario) if scenario.afterpulses else None
    lit = 0
    for shot, (dwell, n) in enumerate(positions):
        sync = syncs[shot]
        kind = config.shot_kind(n)
        lit += kind == SHOT_LIT
        for channel in range(CHANNELS):
            start = config.window_start(channel, dwell)
            rises, widths = [], []
            if sync is not None:
                if lit % 4 != 3:
                    rises.append(placer.aim(shot, channel, start, sync, REFLECTION_BINS[channel], 3_000))
                    widths.append(3_000)
                if lit % 6 != 5:
                    rises.append(placer.aim(shot, channel, start, sync, RETURN_BINS[channel], 2_000))
                    widths.append(2_000)
            if tail is not None:
                tail.place(shot, channel, kind, rises, widths)
            dark_hits(rng, config, start, scenario.dark_rates[dwell][channel], rises, widths)
            pulses += [Pulse(shot, channel, r, w) for r, w in zip(rises, widths)]
    pulses.sort(key=lambda p: (p.shot, p.rise_ps, p.chain))
    return pulses, syncs


def expected_dark_count(config, dark_shots, rate):
    """Mean dark count of a channel: the dead time makes the rate rate / (1 + rate tau)."""
    interval_us = config.length * CYCLE_PS / 1e6
    return dark_shots * interval_us * rate / (1 + rate * DARK_DEAD_PS / 1e6)


def check_dark(scenario, result):
    """Shot pattern, dark counts within four standard deviations of the set rates, hit kinds."""
    config = scenario.config
    kinds = [config.shot_kind(n) for n in range(config.dwell_shots)]
    lit, dark = kinds.count(SHOT_LIT), kinds.count(SHOT_DARK)
    totals = np.zeros(CHANNELS)
    means = np.zeros(CHANNELS)
    previous = None
    for dwell, rates in zip(result.dwells, scenario.dark_rates):
        if (dwell.triggers, dwell.dark_shots) != (lit, dark):
            raise RuntimeError(f"dwell {dwell.sequence}: {dwell.triggers} triggers and "
                               f"{dwell.dark_shots} dark shots, the pattern gives {lit} and {dark}")
        mean = np.array([expected_dark_count(config, dark, rate) for rate in rates])
        counts = dwell.dark_count.astype(float)
        if np.any(np.abs(counts - mean) > 4 * np.sqrt(mean)):
            raise RuntimeError(f"dwell {dwell.sequence}: dark counts {list(dwell.dark_count)} for "
                               f"means {[round(m, 1) for m in mean]}")
        if previous is not None and previous[0] != rates and np.any(previous[1] == dwell.dark_count):
            raise RuntimeError(f"dwell {dwell.sequence}: the rate changed but a dark count did not")
        previous = (rates, dwell.dark_count.copy())
        totals += counts
        means += mean
    if np.any(np.abs(totals - means) > 4 * np.sqrt(means)):
        raise RuntimeError(f"dark counts {list(totals)} over the run for means {list(means)}")

    found = {hit.kind for hit in result.hits}
    needed = {"dark", "outside", "preroll", "sync_unlit", "sync_ignored"}
    if not needed <= found:
        raise RuntimeError(f"no hit of kind {sorted(needed - found)}")
    if not any(hit.kind == "outside" and config.shot_kind(hit.shot % config.dwell_shots) != SHOT_LIT
               for hit in result.hits):
        raise RuntimeError("no hit of an unlit shot counts in OUTSIDE")


# AFTERPULSE SCENARIOS (DR-44)
# The stimulus of the dark-rate scenarios at a period of 3.2 us, with a low dark rate and a
# detector whose every lit return is followed by afterpulses, Poisson with mean P and delays
# exponential with time constant tau. An afterpulse lands in whichever shot its time falls, the
# same or a later one, lit or not. The lead-in shot keeps the lit shot two periods away from the
# dark shot, and the check judges the dark counts against the carry-over that this leaves.

AFTERPULSE_PROBABILITY = 0.6
AFTERPULSE_TAU_PS = 1_500_000
AFTERPULSE_WIDTH_PS = 2_000
AFTERPULSE_RATES = (0.02, 0.03, 0.05, 0.02, 0.04, 0.03, 0.06, 0.02)


class AfterpulseTail:
    """Afterpulses of the lit returns, placed in the shot that each falls in."""

    def __init__(self, scenario):
        config = scenario.config
        self.probability, self.tau_ps = scenario.afterpulses
        self.period_ps = config.trig_period * CYCLE_PS
        self.limit_ps = (config.trig_period - 128) * CYCLE_PS
        self.lead_in_light = scenario.lead_in_light
        self.sources = scenario.sources
        self.rng = np.random.default_rng(scenario.seed + 1)
        self.pending = {}                # (shot, channel) -> rise times
        self.light = {}                  # channel -> returns of the last lit shot

    def place(self, shot, channel, kind, rises, widths):
        emitters = []
        if kind == SHOT_LIT:
            emitters = list(rises)
            self.light[channel] = emitters
            self.sources += [(shot, channel, rise) for rise in emitters]
        elif kind == SHOT_LEAD_IN and self.lead_in_light:
            emitters = self.light.get(channel, [])

        for rise in emitters:
            for _ in range(int(self.rng.poisson(self.probability))):
                delay = self.rng.exponential(self.tau_ps)
                if delay < DARK_DEAD_PS:
                    continue
                at = shot * self.period_ps + rise + int(delay)
                self.pending.setdefault((at // self.period_ps, channel), []).append(at % self.period_ps)

        for rise in sorted(self.pending.pop((shot, channel), [])):
            if rise + AFTERPULSE_WIDTH_PS <= self.limit_ps and _free(rises, rise):
                rises.append(rise)
                widths.append(AFTERPULSE_WIDTH_PS)


def short_channels(**changes):
    channels = (
        ChannelConfig(win_first=0, win_last=128, win_step=64, rtt=0, dead_bins=256),
        ChannelConfig(win_first=20, win_last=120, win_step=50, rtt=3, dead_bins=64),
        ChannelConfig(win_first=100, win_last=100, win_step=128, rtt=0, dead_bins=0),
        ChannelConfig(win_first=10, win_last=10, win_step=128, rtt=2, dead_bins=8191),
        ChannelConfig(win_first=64, win_last=128, win_step=64, rtt=0, dead_bins=100),
        ChannelConfig(win_first=5, win_last=125, win_step=60, rtt=10, dead_bins=32),
        ChannelConfig(win_first=0, win_last=128, win_step=128, rtt=0, dead_bins=1),
        ChannelConfig(win_first=30, win_last=130, win_step=100, rtt=1, dead_bins=512),
    )
    return tuple(replace(channel, background_source=1, **changes) for channel in channels)


def afterpulse_scenario(dark_interval):
    config = Config(trig_period=400, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=500,
                    setting=0, dark_interval=dark_interval, channels=short_channels())
    return Scenario(f"dark_afterpulse_{dark_interval}", config, dwells=3, seed=59 + dark_interval,
                    stimulus=dark_stimulus, check=check_afterpulses,
                    dark_rates=(AFTERPULSE_RATES,) * 3,
                    afterpulses=(AFTERPULSE_PROBABILITY, AFTERPULSE_TAU_PS))


def carry_over(scenario, result, lead_in_light=False):
    """Expected afterpulses of the lit returns in the dark intervals, by dwell and channel.

    A return at t_p leaves A(t) = P (delta / tau) exp(-t / tau) per nominal bin at a delay t
    (corrector chapter, Carry-over from lit shots), so a dark interval [t1, t2) collects
    P (exp(-(t1 - t_p) / tau) - exp(-(t2 - t_p) / tau)) from it. With `lead_in_light` the lead-in
    shot repeats the returns of the lit shot before it, as a dark shot right after a lit shot
    would see them.
    """
    probability, tau_ps = scenario.afterpulses
    config = scenario.config
    period_ps = config.trig_period * CYCLE_PS
    interval_ps = config.length * CYCLE_PS
    reach = int(20 * tau_ps // period_ps) + 2
    returns = {}
    for shot, channel, rise in scenario.sources:
        returns.setdefault((shot, channel), []).append(rise)
    if lead_in_light:
        for shot, (_, n) in enumerate(shot_positions(scenario)):
            if config.shot_kind(n) == SHOT_LEAD_IN:
                for channel in range(CHANNELS):
                    returns[shot, channel] = returns.get((shot - 1, channel), [])

    totals = np.zeros((scenario.dwells, CHANNELS))
    for shot, (dwell, n) in enumerate(shot_positions(scenario)):
        if config.shot_kind(n) != SHOT_DARK:
            continue
        for channel in range(CHANNELS):
            start = result.dwells[dwell].window_start[channel]
            first = shot * period_ps + (config.sync_lag + start) * CYCLE_PS
            for earlier in range(max(0, shot - reach), shot):
                for rise in returns.get((earlier, channel), []):
                    delay = first - earlier * period_ps - rise
                    totals[dwell, channel] += probability * (np.exp(-delay / tau_ps) -
                                                             np.exp(-(delay + interval_ps) / tau_ps))
    return totals


def count_from_measured(bits, dark_shots):
    """C from a header: measured x 4,096 x dark_shots formed in integers and rounded up."""
    if bits == 0:
        return 0
    product = ((bits & 0x7FFFFF) | 1 << 23) * dark_shots
    shift = (bits >> 23) - 138
    return product << shift if shift >= 0 else -(-product >> -shift)


def carry_over_judgement(scenario, result):
    """Per channel and pooled: dark counts recovered from `measured`, the mean of the set rate,
    the carry-over that the lead-in leaves, and the carry-over without it."""
    config = scenario.config
    bound = carry_over(scenario, result).sum(axis=0)
    full = carry_over(scenario, result, lead_in_light=True).sum(axis=0)
    counted = np.zeros(CHANNELS)
    mean = np.zeros(CHANNELS)
    for dwell, rates in zip(result.dwells, scenario.dark_rates):
        for channel in range(CHANNELS):
            _, measured, _ = backgrounds(dwell_snapshot(result, dwell, channel))
            counted[channel] += count_from_measured(measured, dwell.dark_shots)
            mean[channel] += expected_dark_count(config, dwell.dark_shots, rates[channel])
    rows = [(f"channel {channel}", counted[channel], mean[channel], bound[channel], full[channel])
            for channel in range(CHANNELS)]
    rows.append(("all channels", counted.sum(), mean.sum(), bound.sum(), full.sum()))
    return rows


def check_afterpulses(scenario, result):
    """Shot pattern, and dark counts between the set rate and the rate plus the carry-over bound.

    Each channel's count over the run, and the sum over the channels, must lie within
    [mu - 4 sqrt(mu), mu + A + 4 sqrt(mu + A)] for the mean mu of the set rate and the carry-over
    A that the lit shots two and more periods back leave. The sum must also be able to tell a
    dark shot that directly follows a lit shot: its carry-over puts the mean 4 standard
    deviations above that limit.
    """
    config = scenario.config
    kinds = [config.shot_kind(n) for n in range(config.dwell_shots)]
    lit, dark = kinds.count(SHOT_LIT), kinds.count(SHOT_DARK)
    for dwell in result.dwells:
        if (dwell.triggers, dwell.dark_shots) != (lit, dark):
            raise RuntimeError(f"dwell {dwell.sequence}: {dwell.triggers} triggers and "
                               f"{dwell.dark_shots} dark shots, the pattern gives {lit} and {dark}")
    rows = carry_over_judgement(scenario, result)
    for name, counted, mean, bound, _ in rows:
        low = mean - 4 * np.sqrt(mean)
        high = mean + bound + 4 * np.sqrt(mean + bound)
        if not low <= counted <= high:
            raise RuntimeError(f"carry-over: {name} counted {counted:.0f} dark hits, the set rate "
                               f"gives {mean:.1f} and the lead-in bound {bound:.1f}, limits "
                               f"{low:.1f} to {high:.1f}")
    _, _, mean, bound, full = rows[-1]
    if mean + full - 4 * np.sqrt(mean + full) < mean + bound + 4 * np.sqrt(mean + bound):
        raise RuntimeError(f"carry-over: {full:.1f} hits without the lead-in against {bound:.1f} "
                           f"with it over {mean:.1f} dark hits, too few to tell them apart")
    if not any(hit.kind == "dark" for hit in result.hits):
        raise RuntimeError("no dark hit")


# EXTENDED DWELL
# Dwells of 150 shots at 3.248 us, 0.49 ms against the 1.2 ms that a dwell's frames hold its bank,
# with DARK_INTERVAL 3. The testbench sets CONTROL.run once the 128 frames of dwell 0 are in, so
# dwell 1 ends on time, and dwells 2 and 3 run on until the bank of the dwell before is free. Dark
# shots go on in step through the extension, and dark_shots and measured cover every shot of the
# dwell.
# The lengths are those that the head gives. At a period of 400 cycles its banks were free
# 1,235.9 us after the boundary, 22 to 26 cycles into a period, so the period of 406 cycles puts
# that about half a period before the boundary point, where a shift of 1.6 us either way still
# gives the same lengths.

EXTENDED_LENGTHS = (150, 381, 381)


def dark_extended_scenario():
    config = Config(trig_period=406, trig_width=4, sync_lag=8, sync_guard=4, dwell_shots=150,
                    setting=0, dark_interval=3, channels=short_channels())
    return Scenario("dark_extended", config, dwells=3, seed=53, stimulus=dark_stimulus,
                    check=check_extended, dark_rates=(DARK_RATES,) * 3, lengths=EXTENDED_LENGTHS,
                    run_after_frames=SEGMENTS * CHANNELS)


def pattern_counts(config, shots):
    kinds = [config.shot_kind(n) for n in range(shots)]
    return kinds.count(SHOT_LIT), kinds.count(SHOT_DARK)


def check_extended(scenario, result):
    """Every dwell has the triggers and dark shots of its own length, dark hits in the extension."""
    config = scenario.config
    positions = shot_positions(scenario)
    in_extension = np.zeros((scenario.dwells, CHANNELS), dtype=int)
    for hit in result.hits:
        dwell, n = positions[hit.shot]
        if hit.kind == "dark" and n >= config.dwell_shots:
            in_extension[dwell, hit.chain] += 1
    for index, (dwell, length) in enumerate(zip(result.dwells, scenario.lengths)):
        lit, dark = pattern_counts(config, length)
        extended = length > config.dwell_shots
        if (dwell.triggers, dwell.dark_shots, dwell.extended) != (lit, dark, extended):
            raise RuntimeError(f"dwell {dwell.sequence}: {dwell.triggers} triggers, {dwell.dark_shots} "
                               f"dark shots, extended {dwell.extended}; {length} shots give {lit} "
                               f"and {dark}")
        mean = np.array([expected_dark_count(config, dark, rate) for rate in scenario.dark_rates[index]])
        if np.any(np.abs(dwell.dark_count - mean) > 4 * np.sqrt(mean)):
            raise RuntimeError(f"dwell {dwell.sequence}: dark counts {list(dwell.dark_count)} for "
                               f"means {[round(m, 1) for m in mean]}")
        if dwell.extended and not in_extension[index].all():
            raise RuntimeError(f"dwell {dwell.sequence}: dark hits in the extension "
                               f"{list(in_extension[index])}, every channel needs some")
    if not any(dwell.extended for dwell in result.dwells):
        raise RuntimeError("no dwell is extended")


# DARK-COUNT OVERFLOW
# The hits of dark_rate. A dark count cannot reach 2^32 - 1 in simulation, so the testbench deposits
# the count below into channel 5's counter in its hit window (dark_hits) at the trigger of the first
# shot of dwell 2, before any dark shot of that dwell. The dwell's dark hits then take it to
# 2^32 - 1, where it holds, and the next dwell counts from zero again.

OVERFLOW_DWELL, OVERFLOW_CHANNEL, OVERFLOW_HEADROOM = 1, 5, 20


def dark_overflow_scenario():
    scenario = dark_rate_scenario()
    return replace(scenario, name="dark_overflow",
                   dark_preload=(OVERFLOW_DWELL, OVERFLOW_CHANNEL, DARK_COUNT_MAX - OVERFLOW_HEADROOM))


def preload_dark_count(scenario, result):
    """Starts the dark count of one channel in one dwell at the deposited count, saturating."""
    dwell_index, channel, count = scenario.dark_preload
    dwell = result.dwells[dwell_index]
    counted = int(dwell.dark_count[channel])
    if count + counted < DARK_COUNT_MAX + 5:
        raise RuntimeError(f"dwell {dwell.sequence} channel {channel}: {counted} dark hits after a "
                           f"preload of {count} do not pass 2^32 - 1 by five")
    dwell.dark_count[channel] = DARK_COUNT_MAX


# OUTPUT FILES

def register_writes(config):
    lines = [("open", 0, 0, 0, "OPEN")]
    for address, value, name in (
            (TRIG_PERIOD, config.trig_period, "TRIG_PERIOD"),
            (TRIG_WIDTH, config.trig_width, "TRIG_WIDTH"),
            (SYNC_LAG, config.sync_lag, "SYNC_LAG"),
            (SYNC_GUARD, config.sync_guard, "SYNC_GUARD"),
            (DWELL_SHOTS, config.dwell_shots, "DWELL_SHOTS"),
            (DARK_INTERVAL, config.dark_interval, "DARK_INTERVAL"),
            (CONTROL, config.setting << 4, "CONTROL")):
        lines.append(("write", address, value, 0, name))
    for channel, settings in enumerate(config.channels):
        base = CHANNEL_BASE + CHANNEL_STRIDE * channel
        for name, offset in CHANNEL_REGISTERS.items():
            value = getattr(settings, name.lower())
            lines.append(("write", base + offset, value, 0, f"{name}{channel}"))
    lines.append(("write", COMMIT, 1, 0, "COMMIT"))
    lines.append(("poll", STATUS, 0, STATUS_COMMIT_PENDING, "STATUS"))
    lines.append(("write", CONTROL, 1 | config.setting << 4, 0, "CONTROL"))
    lines.append(("write", CONTROL, 3 | config.setting << 4, 0, "CONTROL"))
    return [f"{op} {address:08x} {data:08x} {mask:08x} {name}" for op, address, data, mask, name in lines]


def extended_before_read(scenario, result):
    """Extended dwells that EXTENDED_DWELLS holds when the testbench reads it.

    The read follows the last frame of the scenario. By then the dwell after the last one has
    reached DWELL_SHOTS, and it is extended as well when the extended dwells ran longer than that.
    """
    extended = [dwell for dwell in result.dwells if dwell.extended]
    lengths = [scenario.lengths[dwell.sequence - 1] for dwell in extended]
    return len(extended) + (bool(extended) and scenario.config.dwell_shots < min(lengths))


def counter_lines(result, extended=0):
    counters = result.counters()
    lines = [f"MISSED_SYNC {MISSED_SYNC:08x} {counters['missed_sync']}",
             f"EXTENDED_DWELLS {EXTENDED_DWELLS:08x} {extended}"]
    for channel in range(CHANNELS):
        base = CHANNEL_BASE + CHANNEL_STRIDE * channel
        written = int(counters["window"][channel] + counters["preroll"][channel])
        lines.append(f"OUTSIDE{channel} {base + OUTSIDE:08x} {int(counters['outside'][channel])}")
        lines.append(f"HITS{channel} {base + HITS:08x} {written}")
        lines.append(f"DROPPED{channel} {base + DROPPED:08x} 0")
    return lines


def write_scenario(scenario, folder, corrector=None):
    config = scenario.config
    problems = config.problems(scenario.dwells)
    if problems:
        raise ValueError("invalid configuration: " + "; ".join(problems))
    corrector = corrector or fixed_corrector()

    assumptions = with_seed(ASSUMED, scenario.seed)
    delays = trellis_delays(scenario.corner, range(CHAINS), assumptions)
    tables = [default_table() for _ in range(CHAINS)]
    pulses, _ = scenario.stimulus(scenario, delays, tables)
    result = run(config, pulses, delays, tables, scenario.dwells, scenario.lengths)
    scenario.check(scenario, result)
    if scenario.dark_preload:
        preload_dark_count(scenario, result)

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    note = f"# generated by {GENERATOR}, do not edit"
    for chain in range(CHAINS):
        write_memh(folder, chain, delays[chain])

    shots = len(shot_positions(scenario))
    tail = scenario.sync_ps
    facts = [("name", scenario.name), ("generator", GENERATOR), ("corner", scenario.corner),
             ("setting", config.setting), ("bins", config.bins),
             ("trig_period", config.trig_period), ("dwell_shots", config.dwell_shots),
             ("dwells", scenario.dwells), ("shots", shots), ("dark_interval", config.dark_interval),
             ("epoch", 1),
             ("frames", (scenario.dwells + 1) * CHANNELS * SEGMENTS),
             ("tail_sync_ps", tail), ("tail_sync_width_ps", scenario.sync_width_ps),
             ("clk_cal_period_fs", int(round(CAL_PERIOD_FS)))]
    if scenario.lengths:
        facts.append(("lengths", ",".join(str(length) for length in scenario.lengths)))
    if scenario.run_after_frames:
        facts.append(("run_after_frames", scenario.run_after_frames))
    if scenario.dark_preload:
        dwell, channel, count = scenario.dark_preload
        facts += [("preload_sequence", dwell + 1), ("preload_channel", channel),
                  ("preload_count", count)]
    _write(folder / "scenario.txt", note, [f"{key} {value}" for key, value in facts])
    _write(folder / "regs.txt", note, register_writes(config))
    _write(folder / "stimulus.txt", note,
           [f"{p.shot} {p.chain} {p.rise_ps} {p.width_ps}" for p in pulses])
    _write(folder / "hits.txt", note,
           [f"{h.shot} {h.chain} {h.cycle} {h.tap} {h.fine} {h.window} {h.kind}" for h in result.hits])
    _write(folder / "counters.txt", note, counter_lines(result, extended_before_read(scenario, result)))

    # The commit made while the head is stopped closes dwell 0 first.
    lines = []
    for dwell in [stopped_dwell()] + result.dwells:
        frames = dwell_frames(result, dwell, epoch=1, corrector=corrector)
        for (channel, segment), payload in sorted(frames.items()):
            lines.append(f"{dwell.sequence} {channel} {segment} {payload.hex()}")
    _write(folder / "frames.txt", note, lines)
    return result


def check_aims(scenario, result):
    """The aimed hits must have landed where the scenario says."""
    for dwell in result.dwells:
        full = dwell.histogram[FULL_CHANNEL, FULL_BIN + PREROLL_BINS]
        near = dwell.histogram[NEAR_CHANNEL, NEAR_BIN + PREROLL_BINS]
        if full != dwell.shots or near != dwell.shots - 1:
            raise RuntimeError(f"dwell {dwell.sequence}: full bin {full}, near bin {near}, "
                               f"shots {dwell.shots}")
        for channel, target in ((FULL_CHANNEL, FULL_BIN), (NEAR_CHANNEL, NEAR_BIN)):
            dead = scenario.config.channels[channel].dead_bins
            low = max(target - dead, -PREROLL_BINS) + PREROLL_BINS
            if dwell.histogram[channel, low:target + PREROLL_BINS].any():
                raise RuntimeError(f"dwell {dwell.sequence} channel {channel}: hits in the dead "
                                   f"time before bin {target}")


def _write(path, note, lines):
    path.write_text("\n".join([note] + list(lines)) + "\n")


SCENARIOS = {"default_table": default_table_scenario, "late_sync": late_sync_scenario,
             "deep_preroll": deep_preroll_scenario, "dark_rate": dark_rate_scenario,
             "dark_rate_change": dark_rate_change_scenario, "dark_override": dark_override_scenario,
             "dark_afterpulse_2": lambda: afterpulse_scenario(2),
             "dark_afterpulse_3": lambda: afterpulse_scenario(3),
             "dark_extended": dark_extended_scenario, "dark_overflow": dark_overflow_scenario}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write top-level testbench scenarios.")
    parser.add_argument("--out", default="tests/cases/top", help="folder for the scenarios")
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    args = parser.parse_args(argv)
    for name in args.names:
        if name not in SCENARIOS:
            parser.error(f"unknown scenario {name}")
        scenario = SCENARIOS[name]()
        # Write into a scratch folder first, so a failure leaves the old files intact.
        with tempfile.TemporaryDirectory() as scratch:
            result = write_scenario(scenario, Path(scratch) / name)
            target = Path(args.out) / name
            if target.exists():
                shutil.rmtree(target)
            shutil.copytree(Path(scratch) / name, target)
        counters = result.counters()
        print(f"{name}: {len(result.hits)} sightings, {result.missed_sync} missed syncs, "
              f"{int(counters['window'].sum())} window hits, {int(counters['preroll'].sum())} "
              f"pre-roll, {int(counters['outside'].sum())} outside, {int(counters['dark'].sum())} dark")
    return 0


if __name__ == "__main__":
    sys.exit(main())
