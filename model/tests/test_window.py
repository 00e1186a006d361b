from dataclasses import replace

import numpy as np
import pytest

from otdr_model.calibration import default_table
from otdr_model.constants import BINS, PREROLL_BINS
from otdr_model.datapath import ChannelConfig, Config, Pulse, run
from otdr_model.frames import prior_sums, width_factors_double
from otdr_model.frontend import EdgeLookup
from otdr_model.scenario import Placer, Scenario

CYCLE_PS = 8_000
SYNC_PS = 59_300            # 7.4125 cycles
JITTER_PS = 700


def edge_scenario():
    channels = tuple(ChannelConfig(win_first=20, win_last=20, dead_bins=0) for _ in range(8))
    config = Config(trig_period=750, dwell_shots=60, setting=0, channels=channels)
    return Scenario("edges", config, dwells=1, seed=3, sync_ps=SYNC_PS)


def test_every_window_bin_is_gated_with_a_jittering_sync(fast_delays):
    scenario = edge_scenario()
    tables = [default_table() for _ in range(9)]
    placer = Placer(scenario, fast_delays, tables)
    rng = np.random.default_rng(9)
    targets = (-32, -1, 0, 1, 4094, 4095)

    pulses, expected = [], {}
    for shot in range(scenario.config.dwell_shots):
        sync = [Pulse(shot, 8, SYNC_PS + int(rng.integers(-JITTER_PS, JITTER_PS + 1)), 4_000)]
        found = placer.sync_of(shot, sync)
        assert found is not None and found[0] == scenario.config.sync_lag
        pulses += sync
        for channel, target in enumerate(targets):
            rise = placer.aim(shot, channel, 20, found, target, 3_000)
            pulses.append(Pulse(shot, channel, rise, 3_000))
            expected[target] = expected.get(target, 0) + 1

    result = run(scenario.config, pulses, fast_delays, tables, dwells=1)
    dwell = result.dwells[0]
    for channel, target in enumerate(targets):
        assert dwell.histogram[channel, target + PREROLL_BINS] == expected[target]
    assert dwell.preroll[:2].sum() == 2 * scenario.config.dwell_shots
    assert dwell.outside.sum() == 0


def test_bins_past_the_window_are_outside(fast_delays):
    scenario = edge_scenario()
    tables = [default_table() for _ in range(9)]
    placer = Placer(scenario, fast_delays, tables)
    sync = [Pulse(0, 8, SYNC_PS, 4_000)]
    found = placer.sync_of(0, sync)
    pulses = sync + [Pulse(0, 0, placer.aim(0, 0, 20, found, 4096, 3_000), 3_000),
                     Pulse(0, 1, placer.aim(0, 1, 20, found, -33, 3_000), 3_000)]
    dwell = run(scenario.config, pulses, fast_delays, tables, dwells=1).dwells[0]
    assert list(dwell.outside[:2]) == [1, 0] and dwell.histogram.sum() == 1
    assert dwell.histogram[1, -33 + PREROLL_BINS] == 1 and dwell.preroll[1] == 1


def gate_opening_hits(config, late, shots):
    """Syncs `late` cycles after SYNC_LAG and one hit per channel spread over the first gated cycle."""
    pulses = []
    for shot in range(shots):
        pulses.append(Pulse(shot, 8, SYNC_PS + late * CYCLE_PS + 300 * (shot % 3 - 1), 4_000))
        for channel in range(8):
            step = (shot * 8 + channel) % 32
            pulses.append(Pulse(shot, channel, (config.sync_lag + 20 - 2) * CYCLE_PS + 120 + 250 * step, 3_000))
    return pulses


@pytest.mark.parametrize("late", [0, 1, 3])
def test_hits_where_the_gate_opens_are_counted_per_bin(fast_delays, late):
    """DR-39: a hit between the gate's opening and bin -B is a pre-roll hit, whatever the sync's lateness."""
    config = edge_scenario().config
    tables = [default_table() for _ in range(9)]
    shots = 24
    result = run(replace(config, dwell_shots=shots), gate_opening_hits(config, late, shots), fast_delays,
                 tables, dwells=1)
    dwell = result.dwells[0]
    detector = [hit for hit in result.hits if hit.chain < 8]
    before = [hit for hit in detector if hit.window < -config.bins]
    assert dwell.shots == shots and len(detector) == 8 * shots
    assert min(hit.cycle for hit in detector) == config.intervals(0, 20)["detector_accept"][0]
    assert before and all(hit.kind == "preroll" for hit in before)
    assert min(hit.window for hit in detector) <= -(late + 1) * config.bins - 1
    assert min(hit.window for hit in detector) >= -(config.sync_guard + 1) * config.bins + 1
    assert dwell.outside.sum() == 0 and dwell.preroll.sum() == len(detector)

    # Every one of them is in the dead-time sum of bin 0 once D reaches the pre-roll's first bin.
    for channel in range(8):
        counted = sum(1 for hit in detector if hit.chain == channel)
        assert prior_sums(dwell.histogram[channel], PREROLL_BINS + 1)[0] == counted
        early = sum(1 for hit in detector if hit.chain == channel and hit.window < -config.bins)
        assert prior_sums(dwell.histogram[channel], config.bins + 1)[0] == counted - early


@pytest.mark.parametrize("setting,guard", [(0, 4), (1, 9), (2, 19)])
def test_earliest_accepted_hit_is_the_first_pre_roll_bin_the_rule_allows(setting, guard):
    """DR-39: over every accepted sync and hit, the lowest window bin is -(G + 1) B + 1, inside the pre-roll."""
    config = Config(sync_lag=9, sync_guard=guard, setting=setting,
                    channels=tuple(ChannelConfig(win_first=30, rtt=4) for _ in range(8)))
    bins, start = config.bins, 30
    low, _ = config.intervals(0, start)["detector_accept"]
    sync_low, sync_high = config.intervals(0, start)["sync_accept"]
    lowest = min((low - sync_cycle - start) * bins - (bins - 1) + sync_fine
                 for sync_cycle in range(sync_low, sync_high) for sync_fine in range(bins))
    assert lowest == -(guard + 1) * bins + 1 >= -PREROLL_BINS + 1
    assert config.problems(1) == []
    assert len(replace(config, sync_guard=guard + 1).problems(1)) == 1


@pytest.mark.parametrize("late", [1, 3])
def test_late_sync_keeps_every_window_bin(fast_delays, late):
    """DR-23: a sync first seen up to SYNC_GUARD - 1 cycles after SYNC_LAG loses no bin."""
    scenario = edge_scenario()
    config = scenario.config
    tables = [default_table() for _ in range(9)]
    placer = Placer(scenario, fast_delays, tables)
    targets = (-32, -1, 0, 4064, 4094, 4095)

    pulses, expected = [], {}
    for shot in range(len(targets) * 2):
        sync = [Pulse(shot, 8, SYNC_PS + late * CYCLE_PS + 300 * (shot % 3 - 1), 4_000)]
        found = placer.sync_of(shot, sync)
        assert found[0] == config.sync_lag + late
        pulses += sync
        for channel in range(len(targets)):
            target = targets[(channel + shot) % len(targets)]
            pulses.append(Pulse(shot, channel, placer.aim(shot, channel, 20, found, target, 3_000), 3_000))
            expected[channel, target] = expected.get((channel, target), 0) + 1

    dwell = run(config, pulses, fast_delays, tables, dwells=1).dwells[0]
    for (channel, target), count in expected.items():
        assert dwell.histogram[channel, target + PREROLL_BINS] == count
    assert dwell.outside.sum() == 0 and dwell.shots == len(targets) * 2


def test_syncs_outside_the_guard_are_missed(fast_delays):
    """A sync a cycle before SYNC_LAG or SYNC_GUARD cycles after it has no shot."""
    scenario = edge_scenario()
    config = scenario.config
    tables = [default_table() for _ in range(9)]
    placer = Placer(scenario, fast_delays, tables)
    syncs = {0: [Pulse(0, 8, SYNC_PS - CYCLE_PS, 4_000)],
             1: [Pulse(1, 8, SYNC_PS + config.sync_guard * CYCLE_PS, 4_000)],
             2: [Pulse(2, 8, SYNC_PS + (config.sync_guard - 1) * CYCLE_PS, 4_000)]}
    found = {shot: placer.sync_of(shot, pulses) for shot, pulses in syncs.items()}
    assert found[0] is None and found[1] is None
    assert found[2][0] == config.sync_lag + config.sync_guard - 1
    result = run(replace(config, dwell_shots=3), [p for pulses in syncs.values() for p in pulses],
                 fast_delays, tables, dwells=1)
    assert result.missed_sync == 2 and result.dwells[0].shots == 1


@pytest.mark.parametrize("setting", [0, 1, 2])
def test_detector_interval_holds_the_window_of_every_accepted_sync(setting):
    """Window bins -B to 4,095 need first sightings c_sync + WS - 1 to c_sync + WS + LEN."""
    config = Config(sync_lag=9, sync_guard=5, setting=setting,
                    channels=tuple(ChannelConfig(win_first=30, rtt=4) for _ in range(8)))
    bins, length, start = config.bins, config.length, 30
    low, high = config.intervals(0, start)["detector_accept"]
    sync_low, sync_high = config.intervals(0, start)["sync_accept"]
    needed = set()
    for sync_cycle in range(sync_low, sync_high):
        for sync_fine in range(bins):
            for hit_cycle in range(sync_cycle + start - 3, sync_cycle + start + length + 3):
                for hit_fine in range(bins):
                    window = (hit_cycle - sync_cycle - start) * bins - hit_fine + sync_fine
                    if -bins <= window < BINS:
                        needed.add(hit_cycle)
    assert (min(needed), max(needed) + 1) == (low, high)
    gate = config.intervals(0, start)["gate"]
    assert (gate[0] + 4, gate[1] + 4) == (low, high)


# FLAT INPUT

def sightings(lookup, times):
    cycles, taps, source = lookup.sightings(times, np.ones(times.size, dtype=bool))
    assert np.array_equal(source, np.arange(times.size))
    return cycles, taps


def flat_histogram(delays, calibrated, shots, rng):
    """Window-bin histogram of hits spread evenly in time, one per shot."""
    start = 20
    shot_fs = 2_000_000_000
    base = np.arange(shots, dtype=float) * shot_fs
    sync_times = base + (SYNC_PS + rng.uniform(-JITTER_PS, JITTER_PS, shots)) * 1000.0
    hit_times = base + (SYNC_PS + start * CYCLE_PS) * 1000.0 + rng.uniform(0, 1024 * 250_000.0, shots)

    sync_cycles, sync_taps = sightings(EdgeLookup(delays[8]), sync_times)
    hit_cycles, hit_taps = sightings(EdgeLookup(delays[0]), hit_times)
    sync_fine = calibrated[8].bins[0][sync_taps]
    hit_fine = calibrated[0].bins[0][hit_taps]
    window = (hit_cycles - sync_cycles - start) * 32 - hit_fine + sync_fine
    counts = np.bincount(window[(window >= 0) & (window < BINS)], minlength=BINS)
    return counts, np.bincount(sync_fine, minlength=32)


def class_spread(counts, factors):
    """Largest deviation of a phase class (w mod B) from the mean, in standard errors."""
    bins = np.arange(64, 960)
    corrected = counts[bins] * np.asarray(factors, dtype=float)[bins % 32]
    means = np.array([corrected[bins % 32 == k].mean() for k in range(32)])
    hits = np.array([counts[bins][bins % 32 == k].sum() for k in range(32)])
    return np.abs(means / means.mean() - 1.0).max() * np.sqrt(hits.mean())


@pytest.fixture(scope="module")
def flat(fast_delays, calibrated):
    return flat_histogram(fast_delays, calibrated, 1 << 22, np.random.default_rng(4))


def test_flat_input_stays_flat_with_double_factors(flat, calibrated):
    counts, sync_count = flat
    assert np.count_nonzero(sync_count) >= 4 and sync_count[0] < sync_count.sum() / 2
    widths = calibrated[0].widths[0]
    relative = widths * 32 / (1 << 20)
    mirrored = [1 / sum(sync_count[s] * relative[(w + s) % 32] for s in range(32)) for w in range(32)]
    assert class_spread(counts, 1 / relative) > 5
    assert class_spread(counts, mirrored) > 5
    assert class_spread(counts, width_factors_double(widths, sync_count, 32)) < 4.5


def test_flat_input_stays_flat_with_fixed_factors(flat, calibrated):
    from otdr_model import corrector_fixed
    counts, sync_count = flat
    widths = [int(x) for x in calibrated[0].widths[0]]
    factors = corrector_fixed.width_factors(widths, [int(x) for x in sync_count], 0)
    assert class_spread(counts, factors) < 4.5
