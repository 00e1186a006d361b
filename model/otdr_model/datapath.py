from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

from .constants import (BINS, BINS_PER_PERIOD, BLANK, CHANNELS, DARK_COUNT_MAX, FLAG_DEFAULT_TABLE,
                        FLAG_EXTENDED, FLAG_MEASURED_BG, FLAG_NO_SHOTS, FLAG_RANGE, FREE_CYCLES,
                        FS_PER_PS, PREROLL_BINS, SAMPLE_PERIOD_FS, SHOT_DARK, SHOT_LEAD_IN, SHOT_LIT, SYNC_CHAIN,
                        window_cycles)
from .frontend import first_sightings, pulse_transitions


# CONFIGURATION

@dataclass(frozen=True)
class ChannelConfig:
    win_first: int = 0
    win_last: int = 0
    win_step: int = 128
    rtt: int = 0
    dead_bins: int = 256
    background: int = 0            # binary32 bits of BACKGROUND
    background_source: int = 0     # 1 subtracts the measured background


def positive_normal_or_zero(bits):
    return bits == 0 or (not bits >> 31 and 0 < bits >> 23 < 255)


@dataclass(frozen=True)
class Config:
    trig_period: int = 12_500
    trig_width: int = 4
    sync_lag: int = 8
    sync_guard: int = 4
    dwell_shots: int = 10_000
    setting: int = 0
    dark_interval: int = 0
    channels: tuple = tuple(ChannelConfig() for _ in range(CHANNELS))

    @property
    def bins(self):
        return BINS_PER_PERIOD[self.setting]

    @property
    def length(self):
        return window_cycles(self.setting)

    def window_start(self, channel, dwell):
        """Window start of a dwell: steps from WIN_FIRST and wraps after WIN_LAST."""
        config = self.channels[channel]
        start = config.win_first
        for _ in range(dwell):
            start = start + config.win_step
            if start > config.win_last:
                start = config.win_first
        return start

    def shot_kind(self, shot):
        """Kind of shot `shot` of a dwell, counted from 0 over lit and unlit shots."""
        if self.dark_interval < 2:
            return SHOT_LIT
        cycle = 1 << self.dark_interval
        phase = shot % cycle
        if phase == cycle - 2:
            return SHOT_LEAD_IN
        if phase == cycle - 1:
            return SHOT_DARK
        return SHOT_LIT

    def dark_cycles(self, window_start):
        """First-sighting cycles of a dark hit, relative to the trigger cycle."""
        first = self.sync_lag + window_start + 1
        return first, first + self.length

    def intervals(self, channel, window_start):
        """Cycle intervals of one shot, relative to its trigger cycle.

        A sync may be first sighted up to SYNC_GUARD - 1 cycles after SYNC_LAG, and the detector
        intervals run on for those cycles, so the window of every accepted sync is gated.
        """
        sync = self.sync_lag
        rtt = self.channels[channel].rtt
        end = sync + window_start + self.length + self.sync_guard
        return {
            "trigger": (0, self.trig_width),
            "gate": (sync + window_start - 1 - rtt, end - rtt),
            "detector_chain": (sync + window_start - 1 - BLANK, end),
            "detector_accept": (sync + window_start - 1, end),
            "sync_chain": (sync - BLANK, sync + self.sync_guard),
            "sync_accept": (sync, sync + self.sync_guard),
        }

    def problems(self, dwells):
        """Every interval that leaves [0, TRIG_PERIOD - 128) in the given dwells."""
        limit = self.trig_period - FREE_CYCLES
        found = []
        for dwell in range(dwells):
            for channel in range(CHANNELS):
                start = self.window_start(channel, dwell)
                for name, (low, high) in self.intervals(channel, start).items():
                    if low < 0 or high > limit:
                        found.append(f"dwell {dwell} channel {channel} {name} [{low}, {high})")
        if self.trig_width < 1 or self.sync_guard < 1:
            found.append("TRIG_WIDTH and SYNC_GUARD must be at least one cycle")
        if (self.sync_guard + 1) * self.bins > PREROLL_BINS:
            found.append(f"SYNC_GUARD {self.sync_guard} reaches window bin "
                         f"{-(self.sync_guard + 1) * self.bins + 1}, before the pre-roll")
        if not 0 <= self.dark_interval <= 15 or self.dark_interval == 1:
            found.append(f"DARK_INTERVAL {self.dark_interval} is not 0 or 2 to 15")
        for channel, settings in enumerate(self.channels):
            if not positive_normal_or_zero(settings.background):
                found.append(f"channel {channel} BACKGROUND {settings.background:#010x} is not +0.0 "
                             f"or a positive normal number")
            if settings.background_source and (self.dark_interval < 2 or
                                               1 << self.dark_interval > self.dwell_shots):
                found.append(f"channel {channel} measures its background with DARK_INTERVAL "
                             f"{self.dark_interval} and DWELL_SHOTS {self.dwell_shots}")
        return found


# STIMULUS

@dataclass(frozen=True)
class Pulse:
    shot: int
    chain: int           # 0 to 7 detectors, 8 the sync
    rise_ps: int         # after the sampling edge at which trig_p rises
    width_ps: int


# RESULTS

@dataclass
class Hit:
    shot: int
    chain: int
    cycle: int           # first sighting, relative to the shot's trigger cycle
    tap: int
    fine: int
    window: int = 0
    kind: str = ""


@dataclass
class Dwell:
    sequence: int
    triggers: int = 0
    shots: int = 0
    window_start: list = field(default_factory=list)
    histogram: np.ndarray = None       # [channel, PREROLL_BINS + 4096], index w + PREROLL_BINS
    sync_count: np.ndarray = None
    hits: np.ndarray = None
    preroll: np.ndarray = None
    outside: np.ndarray = None
    dark_shots: int = 0
    dark_count: np.ndarray = None      # saturating, per channel
    extended: bool = False             # held past DWELL_SHOTS by a busy bank
    config: Config = None              # the set it ran under, when not the run's own


@dataclass
class Run:
    config: Config
    dwells: list
    hits: list
    missed_sync: int
    tables: list

    def counters(self):
        window = sum(d.hits for d in self.dwells)
        preroll = sum(d.preroll for d in self.dwells)
        outside = sum(d.outside for d in self.dwells)
        dark = sum(d.dark_count for d in self.dwells)
        return {"missed_sync": self.missed_sync, "window": window, "preroll": preroll,
                "outside": outside, "dark": dark}


def _transitions(pulses, shot, period_fs):
    if not pulses:
        return np.zeros(0, dtype=np.int64)
    base = shot * period_fs
    rises = [base + p.rise_ps * FS_PER_PS for p in pulses]
    widths = [p.width_ps * FS_PER_PS for p in pulses]
    return pulse_transitions(rises, widths)


def accepted_sightings(delays, pulses, shot, config, interval):
    """First sightings inside an acceptance interval, in cycles relative to the trigger."""
    period_fs = config.trig_period * SAMPLE_PERIOD_FS
    cycles, taps = first_sightings(delays, _transitions(pulses, shot, period_fs))
    cycles = cycles - shot * config.trig_period
    inside = (cycles >= interval[0]) & (cycles < interval[1])
    return cycles[inside], taps[inside]


def check_stimulus(config, pulses):
    """Pulses must stay inside the usable part of their own shot."""
    limit_ps = (config.trig_period - FREE_CYCLES) * SAMPLE_PERIOD_FS // FS_PER_PS
    for pulse in pulses:
        if pulse.rise_ps < 0 or pulse.rise_ps + pulse.width_ps > limit_ps:
            raise ValueError(f"pulse {pulse} leaves the first {limit_ps} ps of its shot")
        if not 0 <= pulse.chain <= SYNC_CHAIN:
            raise ValueError(f"pulse {pulse} names no chain")


def run(config, pulses, delays, tables, dwells, lengths=()):
    """Histograms, snapshots and counters of `dwells` dwells of `config.dwell_shots` triggers.

    `lengths` gives the shots of the first dwells where a busy bank extended them.
    """
    bins = config.bins
    check_stimulus(config, pulses)
    by_shot = defaultdict(lambda: defaultdict(list))
    for pulse in pulses:
        by_shot[pulse.shot][pulse.chain].append(pulse)

    results, hits, missed = [], [], 0
    first_shot = 0
    for dwell_index in range(dwells):
        length = lengths[dwell_index] if dwell_index < len(lengths) else config.dwell_shots
        # The set is committed while the head is stopped, which closes dwell 0
        # without a trigger (stopped_dwell), so the first dwell with shots is sequence 1.
        dwell = Dwell(
            sequence=dwell_index + 1,
            window_start=[config.window_start(c, dwell_index) for c in range(CHANNELS)],
            histogram=np.zeros((CHANNELS, PREROLL_BINS + BINS), dtype=np.int64),
            sync_count=np.zeros(bins, dtype=np.int64),
            hits=np.zeros(CHANNELS, dtype=np.int64),
            preroll=np.zeros(CHANNELS, dtype=np.int64),
            outside=np.zeros(CHANNELS, dtype=np.int64),
            dark_count=np.zeros(CHANNELS, dtype=np.int64),
            extended=length > config.dwell_shots,
        )
        for shot in range(first_shot, first_shot + length):
            shot_pulses = by_shot.get(shot, {})
            kind = config.shot_kind(shot - first_shot)
            if kind != SHOT_LIT:
                hits += unlit_shot(config, dwell, shot, kind, shot_pulses, delays, tables)
                continue
            dwell.triggers += 1

            # SYNC
            interval = config.intervals(0, 0)["sync_accept"]
            cycles, taps = accepted_sightings(delays[SYNC_CHAIN], shot_pulses.get(SYNC_CHAIN, []),
                                              shot, config, interval)
            for index, (cycle, tap) in enumerate(zip(cycles, taps)):
                fine = int(tables[SYNC_CHAIN].fine_bin(tap, config.setting))
                hits.append(Hit(shot, SYNC_CHAIN, int(cycle), int(tap), fine, 0,
                                "sync" if index == 0 else "sync_ignored"))
            if cycles.size == 0:
                missed += 1
                continue
            sync_cycle = int(cycles[0])
            sync_fine = int(tables[SYNC_CHAIN].fine_bin(taps[0], config.setting))
            dwell.shots += 1
            dwell.sync_count[sync_fine] += 1

            # DETECTORS
            for channel in range(CHANNELS):
                start = dwell.window_start[channel]
                interval = config.intervals(channel, start)["detector_accept"]
                cycles, taps = accepted_sightings(delays[channel], shot_pulses.get(channel, []),
                                                  shot, config, interval)
                for cycle, tap in zip(cycles, taps):
                    fine = int(tables[channel].fine_bin(tap, config.setting))
                    window = (int(cycle) - sync_cycle - start) * bins - fine + sync_fine
                    if 0 <= window < BINS:
                        kind = "hit"
                        dwell.hits[channel] += 1
                    elif -PREROLL_BINS <= window < 0:
                        kind = "preroll"
                        dwell.preroll[channel] += 1
                    else:
                        kind = "outside"
                        dwell.outside[channel] += 1
                    if kind != "outside":
                        dwell.histogram[channel, window + PREROLL_BINS] += 1
                    hits.append(Hit(shot, channel, int(cycle), int(tap), fine, window, kind))
        results.append(dwell)
        first_shot += length
    return Run(config, results, hits, missed, tables)


def unlit_shot(config, dwell, shot, kind, shot_pulses, delays, tables):
    """A lead-in or dark shot: no trigger, no sync, and no hit reaches the histogram.

    The gates and chains keep their timing with S_k = T_k + SYNC_LAG. A hit of a dark shot first
    sighted in the dark interval counts in the channel's dark count, and every other accepted hit
    counts in OUTSIDE. The window column of hits.txt gives the bin that a sync of fine bin 0 at
    S_k would give.
    """
    bins = config.bins
    found = []
    if kind == SHOT_DARK:
        dwell.dark_shots += 1

    interval = config.intervals(0, 0)["sync_accept"]
    cycles, taps = accepted_sightings(delays[SYNC_CHAIN], shot_pulses.get(SYNC_CHAIN, []), shot,
                                      config, interval)
    for cycle, tap in zip(cycles, taps):
        fine = int(tables[SYNC_CHAIN].fine_bin(tap, config.setting))
        found.append(Hit(shot, SYNC_CHAIN, int(cycle), int(tap), fine, 0, "sync_unlit"))

    for channel in range(CHANNELS):
        start = dwell.window_start[channel]
        interval = config.intervals(channel, start)["detector_accept"]
        dark_first, dark_end = config.dark_cycles(start)
        cycles, taps = accepted_sightings(delays[channel], shot_pulses.get(channel, []), shot,
                                          config, interval)
        for cycle, tap in zip(cycles, taps):
            cycle = int(cycle)
            fine = int(tables[channel].fine_bin(tap, config.setting))
            window = (cycle - config.sync_lag - start) * bins - fine
            if kind == SHOT_DARK and dark_first <= cycle < dark_end:
                dwell.dark_count[channel] = min(dwell.dark_count[channel] + 1, DARK_COUNT_MAX)
                found.append(Hit(shot, channel, cycle, int(tap), fine, window, "dark"))
            else:
                dwell.outside[channel] += 1
                found.append(Hit(shot, channel, cycle, int(tap), fine, window, "outside"))
    return found


# SNAPSHOT

def dwell_config(run, dwell):
    return dwell.config or run.config


def stopped_dwell(config=Config()):
    """Dwell 0, which a COMMIT made while the head is stopped closes without a trigger.

    It ran under the set in force before the commit, after a reset the register reset values,
    which are the defaults of Config.
    """
    bins = config.bins
    return Dwell(
        sequence=0,
        window_start=[config.window_start(c, 0) for c in range(CHANNELS)],
        histogram=np.zeros((CHANNELS, PREROLL_BINS + BINS), dtype=np.int64),
        sync_count=np.zeros(bins, dtype=np.int64),
        hits=np.zeros(CHANNELS, dtype=np.int64),
        preroll=np.zeros(CHANNELS, dtype=np.int64),
        outside=np.zeros(CHANNELS, dtype=np.int64),
        dark_count=np.zeros(CHANNELS, dtype=np.int64),
        config=config,
    )


def dwell_snapshot(run, dwell, channel):
    config = dwell_config(run, dwell)
    table = run.tables[channel]
    flags = 0
    if table.default:
        flags |= 1 << FLAG_DEFAULT_TABLE
    if table.range_flag:
        flags |= 1 << FLAG_RANGE
    if dwell.extended:
        flags |= 1 << FLAG_EXTENDED
    if dwell.shots == 0:
        flags |= 1 << FLAG_NO_SHOTS
    settings = config.channels[channel]
    if settings.background_source:
        flags |= 1 << FLAG_MEASURED_BG
    return {
        "sequence": dwell.sequence,
        "shots": dwell.shots,
        "triggers": dwell.triggers,
        "window_start": dwell.window_start[channel],
        "setting": config.setting,
        "dead_bins": config.channels[channel].dead_bins,
        "table_id": table.table_id,
        "flags": flags,
        "width": [int(x) for x in table.widths[config.setting]],
        "sync_count": [int(x) for x in dwell.sync_count],
        "dark_shots": dwell.dark_shots,
        "dark_count": int(dwell.dark_count[channel]),
        "background": settings.background,
        "background_source": settings.background_source,
    }
