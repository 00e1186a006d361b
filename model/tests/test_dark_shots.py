from dataclasses import replace

import numpy as np
import pytest

from otdr_model.calibration import default_table
from otdr_model.constants import SHOT_DARK, SHOT_LEAD_IN, SHOT_LIT
from otdr_model.datapath import ChannelConfig, Config, Pulse, accepted_sightings, run
from otdr_model.scenario import float_bits

SYNC_PS = 59_300
WINDOW_START = 20


def dark_config(**changes):
    channels = tuple(ChannelConfig(win_first=WINDOW_START, win_last=WINDOW_START, dead_bins=0)
                     for _ in range(8))
    fields = dict(trig_period=750, dwell_shots=8, setting=0, dark_interval=2, channels=channels)
    fields.update(changes)
    return Config(**fields)


def rise_for_cycle(delays, config, shot, cycle):
    """Rise time (ps) of a 3 ns pulse first sighted in `cycle` after the shot's trigger."""
    for rise in range((cycle - 2) * 8_000, (cycle + 1) * 8_000, 250):
        cycles, _ = accepted_sightings(delays, [Pulse(shot, 0, rise, 3_000)], shot, config, (0, 10_000))
        if list(cycles) == [cycle]:
            return rise
    raise RuntimeError(f"no rise time is first sighted in cycle {cycle}")


# SHOT PATTERN

def test_shot_pattern_follows_the_dark_interval():
    lit, lead, dark = SHOT_LIT, SHOT_LEAD_IN, SHOT_DARK
    assert [dark_config().shot_kind(n) for n in range(8)] == [lit, lit, lead, dark] * 2
    pattern = [dark_config(dark_interval=3).shot_kind(n) for n in range(16)]
    assert pattern == ([lit] * 6 + [lead, dark]) * 2
    assert {dark_config(dark_interval=0).shot_kind(n) for n in range(64)} == {lit}
    assert dark_config(dark_interval=15).shot_kind((1 << 15) - 1) == dark


def test_configuration_rule_of_the_background_registers():
    channel = ChannelConfig(win_first=WINDOW_START, win_last=WINDOW_START)

    def problems(interval=2, shots=8, **fields):
        channels = (replace(channel, **fields),) + (channel,) * 7
        return dark_config(dark_interval=interval, dwell_shots=shots, channels=channels).problems(1)

    assert problems() == []
    assert problems(background=float_bits(2.5e-6), background_source=1) == []
    assert problems(background=0x00800000) == [] and problems(background=0x7F7FFFFF) == []
    assert problems(interval=0, background=0x3F800000) == []
    assert problems(interval=3, shots=8, background_source=1) == []
    for bits in (0x80000000, 0xBF800000, 0x007FFFFF, 0x00000001, 0x7F800000, 0x7FC00000):
        assert len(problems(background=bits)) == 1, hex(bits)
    assert len(problems(interval=1)) == 1
    assert len(problems(interval=16)) == 1
    assert len(problems(interval=0, background_source=1)) == 1
    assert len(problems(interval=4, shots=15, background_source=1)) == 1
    assert problems(interval=4, shots=16, background_source=1) == []


# UNLIT SHOTS

def test_dark_interval_edges_and_unlit_hits(fast_delays):
    """Dark hits at the first and last cycle of the dark interval count, one either side does not.

    Shot 2 is a lead-in shot and shot 3 a dark shot. Every accepted hit of either that is not a
    dark hit counts in OUTSIDE, syncs in both are ignored, and only the lit shot 1 without a sync
    counts in MISSED_SYNC.
    """
    config = dark_config()
    tables = [default_table() for _ in range(9)]
    first, end = config.dark_cycles(WINDOW_START)
    assert (first, end) == (config.sync_lag + WINDOW_START + 1, config.sync_lag + WINDOW_START + 129)
    accept = config.intervals(0, WINDOW_START)["detector_accept"]

    pulses = [Pulse(0, 8, SYNC_PS, 4_000), Pulse(2, 8, SYNC_PS, 4_000), Pulse(3, 8, SYNC_PS, 4_000)]
    # Hits in neighbouring cycles would hide each other's first sighting, so they go to
    # different channels.
    dark_cycles = {0: (first - 1, first + 60, end), 3: (first, end - 1), 4: (accept[0], accept[1] - 1),
                   1: (accept[0] - 1, accept[1])}
    for channel, cycles in dark_cycles.items():
        for cycle in cycles:
            pulses.append(Pulse(3, channel, rise_for_cycle(fast_delays[channel], config, 3, cycle),
                                3_000))
    for cycle in (first, first + 60):
        pulses.append(Pulse(2, 2, rise_for_cycle(fast_delays[2], config, 2, cycle), 3_000))
        pulses.append(Pulse(0, 2, rise_for_cycle(fast_delays[2], config, 0, cycle), 3_000))
        pulses.append(Pulse(1, 2, rise_for_cycle(fast_delays[2], config, 1, cycle), 3_000))
    pulses.sort(key=lambda p: (p.shot, p.rise_ps, p.chain))

    result = run(config, pulses, fast_delays, tables, dwells=1)
    dwell = result.dwells[0]
    assert (dwell.triggers, dwell.shots, dwell.dark_shots, result.missed_sync) == (4, 1, 2, 3)
    assert list(dwell.dark_count) == [1, 0, 0, 2, 0, 0, 0, 0]
    assert list(dwell.outside) == [2, 0, 2, 0, 2, 0, 0, 0]
    assert dwell.histogram[2].sum() == 2 and dwell.histogram.sum() == 2
    kinds = {(hit.shot, hit.chain, hit.cycle): hit.kind for hit in result.hits}
    assert [kinds[3, 0, cycle] for cycle in dark_cycles[0]] == ["outside", "dark", "outside"]
    assert [kinds[3, 3, cycle] for cycle in dark_cycles[3]] == ["dark", "dark"]
    assert [kinds[3, 4, cycle] for cycle in dark_cycles[4]] == ["outside", "outside"]
    assert kinds[2, 8, config.sync_lag] == kinds[3, 8, config.sync_lag] == "sync_unlit"
    assert kinds[0, 8, config.sync_lag] == "sync"
    assert (3, 1, accept[0] - 1) not in kinds and (3, 1, accept[1]) not in kinds


def test_dark_count_saturates(fast_delays, monkeypatch):
    from otdr_model import datapath
    monkeypatch.setattr(datapath, "DARK_COUNT_MAX", 2)
    config = dark_config()
    first, _ = config.dark_cycles(WINDOW_START)
    pulses = [Pulse(shot, 0, rise_for_cycle(fast_delays[0], config, shot, first + 10 * index), 3_000)
              for shot in (3, 7) for index in range(2)]
    dwell = run(config, pulses, fast_delays, [default_table() for _ in range(9)], dwells=1).dwells[0]
    assert dwell.dark_count[0] == 2 and dwell.dark_shots == 2


def test_pattern_restarts_with_every_dwell(fast_delays):
    """A dwell of 6 shots at k = 2 holds shots 0 to 5 of the pattern, so each has one dark shot."""
    config = dark_config(dwell_shots=6)
    result = run(config, [], fast_delays, [default_table() for _ in range(9)], dwells=3)
    assert [(d.triggers, d.dark_shots) for d in result.dwells] == [(4, 1)] * 3
    assert result.missed_sync == 12
