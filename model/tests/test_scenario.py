import filecmp
import math
import struct

import numpy as np
import pytest

from conftest import REPO
from otdr_model.constants import FLAG_DEFAULT_TABLE, FLAG_NO_SHOTS, FLAG_SATURATED, PREROLL_BINS
from otdr_model.delays import read_memh
from otdr_model.frames import parse_frame, trace_double
from otdr_model.datapath import Config, dwell_snapshot
from otdr_model.scenario import (BURST_BIN, BURST_CHANNEL, FULL_BIN, FULL_CHANNEL, NEAR_BIN,
                                 NEAR_CHANNEL, SCENARIOS, TAIL_BINS, write_scenario)

COMMITTED = REPO / "tests" / "cases" / "top"


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    runs = {}
    for name, make in SCENARIOS.items():
        scenario = make()
        folder = tmp_path_factory.mktemp("scenario") / scenario.name
        runs[name] = scenario, folder, write_scenario(scenario, folder)
    return runs


@pytest.fixture(scope="module", params=sorted(SCENARIOS))
def generated(request, written):
    return written[request.param]


def lines(path):
    return [line.split() for line in path.read_text().splitlines() if not line.startswith("#")]


def test_committed_files_are_current(generated):
    scenario, folder, _ = generated
    committed = COMMITTED / scenario.name
    names = sorted(p.name for p in folder.iterdir())
    assert names == sorted(p.name for p in committed.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
    assert not mismatch and not errors, f"regenerate the scenarios: {mismatch + errors}"


def test_frames_follow_the_snapshot(generated):
    scenario, folder, result = generated
    config = scenario.config
    frames = lines(folder / "frames.txt")
    assert len(frames) == (scenario.dwells + 1) * 8 * 16
    for sequence, channel, segment, text in frames:
        header = parse_frame(bytes.fromhex(text))
        assert len(text) == 2 * 1056
        assert (header["magic"], header["version"], header["epoch"]) == (0x4F544454, 1, 1)
        assert (header["sequence"], header["channel"], header["segment"]) == \
            (int(sequence), int(channel), int(segment))
        assert header["flags"] & (1 << FLAG_DEFAULT_TABLE) and header["table_id"] == 0
        saturated = bool((header["bins"] == 0x7F800000).any())
        assert bool(header["flags"] & (1 << FLAG_SATURATED)) == saturated
        if int(sequence) == 0:
            continue
        dwell = result.dwells[int(sequence) - 1]
        assert header["window_start"] == config.window_start(int(channel), int(sequence) - 1)
        assert header["shots"] == dwell.shots and header["triggers"] == config.dwell_shots
        assert header["dead_bins"] == config.channels[int(channel)].dead_bins
        assert not header["flags"] & (1 << FLAG_NO_SHOTS)


def test_the_stopped_commit_sends_dwell_0_without_shots(generated):
    """The commit made while stopped closes dwell 0 under the reset set: zero bins, NO_SHOTS."""
    _, folder, _ = generated
    reset = Config()
    frames = [row for row in lines(folder / "frames.txt") if row[0] == "0"]
    assert len(frames) == 8 * 16
    for _, channel, _, text in frames:
        header = parse_frame(bytes.fromhex(text))
        assert (header["shots"], header["triggers"], header["setting"]) == (0, 0, reset.setting)
        assert header["window_start"] == reset.channels[int(channel)].win_first
        assert header["dead_bins"] == reset.channels[int(channel)].dead_bins
        assert header["flags"] == (1 << FLAG_DEFAULT_TABLE) | (1 << FLAG_NO_SHOTS)
        assert not header["bins"].any()


def trace(folder, sequence, channel):
    words = []
    for row in lines(folder / "frames.txt"):
        if (int(row[0]), int(row[1])) == (sequence, channel):
            words += list(parse_frame(bytes.fromhex(row[3]))["bins"])
    return np.array([struct.unpack(">f", int(w).to_bytes(4, "big"))[0] for w in words])


def test_special_bins(written):
    scenario, folder, result = written["default_table"]
    for dwell in result.dwells:
        full = trace(folder, dwell.sequence, FULL_CHANNEL)
        near = trace(folder, dwell.sequence, NEAR_CHANNEL)
        burst = trace(folder, dwell.sequence, BURST_CHANNEL)
        assert math.isinf(full[FULL_BIN]) and math.isfinite(full[FULL_BIN - 1])
        assert math.isfinite(near[NEAR_BIN]) and near[NEAR_BIN] > math.log(dwell.shots) * 0.8
        assert all(math.isinf(burst[BURST_BIN + 256 * k]) for k in range(6))
        assert dwell.shots < scenario.config.dwell_shots


def test_fixed_point_is_within_half_a_percent_of_double(generated):
    scenario, folder, result = generated
    bins = scenario.config.bins
    checked = 0
    for dwell in result.dwells:
        for channel in range(8):
            histogram = dwell.histogram[channel]
            double = trace_double(histogram, dwell_snapshot(result, dwell, channel), bins)
            fixed = trace(folder, dwell.sequence, channel)
            counted = (histogram[PREROLL_BINS:] > 5) & np.isfinite(double)
            assert np.all(np.isinf(fixed[counted]) == np.isinf(double[counted]))
            checked += int(counted.sum())
            if counted.any():
                assert np.max(np.abs(fixed[counted] / double[counted] - 1)) < 0.005
    assert checked > 0


def test_stimulus_and_counters(generated):
    scenario, folder, result = generated
    pulses = [tuple(map(int, row)) for row in lines(folder / "stimulus.txt")]
    by_chain = {}
    for shot, chain, rise, width in pulses:
        assert width > 0 and rise >= 0
        by_chain.setdefault((shot, chain), []).append(rise)
    for (shot, chain), rises in by_chain.items():
        if chain < 8:
            assert np.all(np.diff(sorted(rises)) >= 64_000), (shot, chain)

    hits = lines(folder / "hits.txt")
    kinds = {}
    for row in hits:
        kinds[row[6]] = kinds.get(row[6], 0) + 1
    assert kinds["preroll"] > 0 and kinds["outside"] > 0 and kinds["sync_ignored"] >= 1
    counters = {row[0]: int(row[2]) for row in lines(folder / "counters.txt")}
    assert counters["MISSED_SYNC"] == result.missed_sync > 0
    for channel in range(8):
        written = sum(1 for row in hits if row[1] == str(channel) and row[6] in ("hit", "preroll"))
        assert counters[f"HITS{channel}"] == written
    for chain in range(9):
        read_memh(folder, chain)
    regs = lines(folder / "regs.txt")
    assert regs[0][0] == "open" and ["write", "00000034", "00000001"] == regs[-4][:3]


def test_late_syncs_fill_the_end_of_the_window(written):
    """DR-23: hits that only a gate held open for late syncs can see are counted and traced."""
    scenario, folder, result = written["late_sync"]
    config = scenario.config
    sync_cycle = {hit.shot: hit.cycle for hit in result.hits if hit.kind == "sync"}
    lateness = {cycle - config.sync_lag for cycle in sync_cycle.values()}
    assert lateness == {0, 1, config.sync_guard - 1}
    assert result.missed_sync == 2 * scenario.dwells * config.dwell_shots // 50
    past_old_gate = 0
    for hit in result.hits:
        if hit.kind == "hit" and hit.shot in sync_cycle:
            start = result.dwells[hit.shot // config.dwell_shots].window_start[hit.chain]
            past_old_gate += hit.cycle >= config.sync_lag + start + config.length + 1
    assert past_old_gate > 1000
    for dwell in result.dwells:
        for channel in range(8):
            values = trace(folder, dwell.sequence, channel)[-TAIL_BINS:]
            assert np.all(np.isfinite(values)) and np.all(values > 0)
