import filecmp
import hashlib
import math
import struct
from dataclasses import replace

import numpy as np
import pytest

from conftest import REPO
from otdr_model import corrector_fixed, corrector_reference
from otdr_model.constants import (DARK_COUNT_MAX, FLAG_DARK_OVERFLOW, FLAG_DEFAULT_TABLE,
                                  FLAG_EXTENDED, FLAG_MEASURED_BG, FLAG_NO_SHOTS, FLAG_SATURATED,
                                  PREROLL_BINS, SHOT_DARK, SHOT_LIT)
from otdr_model.calibration import default_table
from otdr_model.delays import ASSUMED, read_memh, trellis_delays, with_seed
from otdr_model.frames import float_of, parse_frame, trace_double
from otdr_model.datapath import Config, dwell_snapshot, run
from otdr_model.scenario import (BURST_BIN, BURST_CHANNEL, FULL_BIN, FULL_CHANNEL, HOST_BACKGROUNDS,
                                 NEAR_BIN, NEAR_CHANNEL, SCENARIOS, TAIL_BINS, afterpulse_scenario,
                                 carry_over_judgement, check_afterpulses, expected_dark_count,
                                 float_bits, shot_positions, write_scenario)

COMMITTED = REPO / "tests" / "cases" / "top"
DARK_SCENARIOS = ("dark_rate", "dark_rate_change", "dark_override", "dark_afterpulse_2",
                  "dark_afterpulse_3", "dark_extended", "dark_overflow")

# SHA-256 of the frame lines of the release 1.0 frames.txt (version 1, committed at 4fee805),
# comment lines left out and the lines joined by newlines.
RELEASE_1_0_FRAMES = {
    "default_table": "61f8b0cb93ab52a344833c550b14077922f78738db2104d8d1099c7279d90cbb",
    "late_sync": "155e03b60896d9712a79a49f3bf87d263e8e5c2fc3170e8fdefdcd209ca97ee2",
    "deep_preroll": "058d8038302ccbf270193e1dce172bcc23a6faad9f7b387736a5796670238478",
}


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


def shot_pattern(config, shots=None):
    kinds = [config.shot_kind(n) for n in range(config.dwell_shots if shots is None else shots)]
    return kinds.count(SHOT_LIT), kinds.count(SHOT_DARK)


def dwell_length(scenario, sequence):
    lengths = scenario.lengths
    return lengths[sequence - 1] if sequence <= len(lengths) else scenario.config.dwell_shots


def test_frames_follow_the_snapshot(generated):
    scenario, folder, result = generated
    config = scenario.config
    frames = lines(folder / "frames.txt")
    assert len(frames) == (scenario.dwells + 1) * 8 * 16
    for sequence, channel, segment, text in frames:
        header = parse_frame(bytes.fromhex(text))
        assert len(text) == 2 * 1068
        assert (header["magic"], header["version"], header["epoch"]) == (0x4F544454, 2, 1)
        assert (header["sequence"], header["channel"], header["segment"]) == \
            (int(sequence), int(channel), int(segment))
        assert header["flags"] & (1 << FLAG_DEFAULT_TABLE) and header["table_id"] == 0
        saturated = bool((header["bins"] == 0x7F800000).any())
        assert bool(header["flags"] & (1 << FLAG_SATURATED)) == saturated
        if int(sequence) == 0:
            continue
        dwell = result.dwells[int(sequence) - 1]
        length = dwell_length(scenario, int(sequence))
        lit, dark = shot_pattern(config, length)
        assert header["window_start"] == config.window_start(int(channel), int(sequence) - 1)
        assert header["shots"] == dwell.shots and header["triggers"] == lit
        assert header["dark_shots"] == dark
        assert header["dead_bins"] == config.channels[int(channel)].dead_bins
        assert not header["flags"] & (1 << FLAG_NO_SHOTS)
        assert bool(header["flags"] & (1 << FLAG_EXTENDED)) == (length > config.dwell_shots)
        overflow = scenario.dark_preload[:2] == (int(sequence) - 1, int(channel))
        assert bool(header["flags"] & (1 << FLAG_DARK_OVERFLOW)) == overflow
        measured = bool(config.channels[int(channel)].background_source)
        assert bool(header["flags"] & (1 << FLAG_MEASURED_BG)) == measured
        if measured:
            assert header["background"] == header["measured"]
        else:
            assert header["background"] == config.channels[int(channel)].background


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
        assert (header["background"], header["measured"], header["dark_shots"]) == (0, 0, 0)
        assert not header["bins"].any()


@pytest.mark.parametrize("name", sorted(RELEASE_1_0_FRAMES))
def test_reset_backgrounds_give_the_release_1_0_frames(written, name):
    """With DARK_INTERVAL 0 and BACKGROUND +0.0 only the version and the header's tail change."""
    scenario, folder, _ = written[name]
    assert scenario.config.dark_interval == 0
    rows = []
    for sequence, channel, segment, text in lines(folder / "frames.txt"):
        payload = bytes.fromhex(text)
        assert payload[4] == 2 and payload[32:44] == bytes(12)
        old = payload[:4] + bytes([1]) + payload[5:32] + payload[44:]
        rows.append(f"{sequence} {channel} {segment} {old.hex()}")
    assert hashlib.sha256("\n".join(rows).encode()).hexdigest() == RELEASE_1_0_FRAMES[name]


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


def background_double(snapshot):
    """b* of a channel's dwell: C / (4,096 n) in double precision, or the host's value."""
    if snapshot["background_source"]:
        return corrector_reference.dark_background(snapshot["dark_count"], snapshot["dark_shots"])
    return float_of(snapshot["background"])


def test_fixed_point_is_within_half_a_percent_of_double(generated):
    """Bins above 5 counts within 0.5 % of r* - b*, except where the background cancels the rate.

    The known limit of the subtraction (Corrector, Judging against double precision) leaves bins
    whose |d*| lies below its promise out, and the test lists how many there were.
    """
    scenario, folder, result = generated
    bins = scenario.config.bins
    checked, limited = 0, 0
    for dwell in result.dwells:
        for channel in range(8):
            histogram = dwell.histogram[channel]
            snapshot = dwell_snapshot(result, dwell, channel)
            background = background_double(snapshot)
            rates = trace_double(histogram, snapshot, bins)
            double = rates - background
            fixed = trace(folder, dwell.sequence, channel)
            counted = (histogram[PREROLL_BINS:] > 5) & np.isfinite(double)
            assert np.all(np.isinf(fixed[counted]) == np.isinf(double[counted]))
            promised = np.array([abs(d) >= corrector_reference.promise_limit(r, background)
                                 for d, r in zip(double, rates)])
            limited += int((counted & ~promised).sum())
            counted &= promised
            checked += int(counted.sum())
            if counted.any():
                assert np.max(np.abs(fixed[counted] / double[counted] - 1)) < 0.005
    assert checked > 0
    print(f"{scenario.name}: {checked} bins within 0.5 %, {limited} at the known limit")


@pytest.mark.parametrize("name", DARK_SCENARIOS)
def test_judging_rule_holds_above_100_counts(written, name):
    scenario, folder, result = written[name]
    judgement = corrector_reference.Judgement()
    for dwell in result.dwells:
        for channel in range(8):
            histogram = dwell.histogram[channel]
            snapshot = dwell_snapshot(result, dwell, channel)
            background = background_double(snapshot)
            rates = trace_double(histogram, snapshot, scenario.config.bins)
            words = [int(w) for row in lines(folder / "frames.txt")
                     if (int(row[0]), int(row[1])) == (dwell.sequence, channel)
                     for w in parse_frame(bytes.fromhex(row[3]))["bins"]]
            for w in range(4096):
                judgement.add(int(histogram[PREROLL_BINS + w]), words[w], rates[w], background)
    assert judgement.judged >= 20 and not judgement.failures
    print(f"{name}: {judgement.judged} bins judged, {len(judgement.known_limit)} at the known limit")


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
    config = scenario.config
    synced = {int(row[0]) for row in hits if row[6] == "sync"}
    lit = [shot for shot, (_, n) in enumerate(shot_positions(scenario)) if config.shot_kind(n) == SHOT_LIT]
    assert counters["MISSED_SYNC"] == len(set(lit) - synced)
    assert synced <= set(lit)
    for channel in range(8):
        written = sum(1 for row in hits if row[1] == str(channel) and row[6] in ("hit", "preroll"))
        assert counters[f"HITS{channel}"] == written
        outside = sum(1 for row in hits if row[1] == str(channel) and row[6] == "outside")
        assert counters[f"OUTSIDE{channel}"] == outside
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


# DARK SHOTS

@pytest.mark.parametrize("name", DARK_SCENARIOS)
def test_unlit_shots_keep_their_hits_out_of_the_histogram(written, name):
    """Only dark shots count dark hits, in their dark interval, and no unlit shot has a trigger."""
    scenario, folder, result = written[name]
    config = scenario.config
    assert config.dark_interval >= 2
    facts = dict(row for row in lines(folder / "scenario.txt"))
    assert int(facts["dark_interval"]) == config.dark_interval
    positions = shot_positions(scenario)
    for shot, chain, cycle, _, _, _, kind in lines(folder / "hits.txt"):
        shot, chain, cycle = int(shot), int(chain), int(cycle)
        dwell, n = positions[shot]
        shot_kind = config.shot_kind(n)
        if kind in ("hit", "preroll", "sync", "sync_ignored"):
            assert shot_kind == SHOT_LIT, (shot, chain, kind)
        if kind == "sync_unlit":
            assert shot_kind != SHOT_LIT
        if kind == "dark":
            first, end = config.dark_cycles(config.window_start(chain, dwell))
            assert shot_kind == SHOT_DARK and first <= cycle < end
        if kind == "outside" and shot_kind == SHOT_DARK:
            first, end = config.dark_cycles(config.window_start(chain, dwell))
            assert not first <= cycle < end


@pytest.mark.parametrize("name", DARK_SCENARIOS)
def test_measured_follows_the_dark_hits(written, name):
    """measured of every header is C / (4,096 n) rounded toward zero, C counted from hits.txt.

    n is the dark shots of the dwell's whole length, an extension included, and C of a preloaded
    dwell starts at the preload and holds at 2^32 - 1.
    """
    scenario, folder, _ = written[name]
    config = scenario.config
    positions = shot_positions(scenario)
    counts = {}
    for shot, chain, _, _, _, _, kind in lines(folder / "hits.txt"):
        if kind == "dark":
            key = (positions[int(shot)][0] + 1, int(chain))
            counts[key] = counts.get(key, 0) + 1
    if scenario.dark_preload:
        dwell, channel, preload = scenario.dark_preload
        counts[dwell + 1, channel] = min(preload + counts[dwell + 1, channel], DARK_COUNT_MAX)
    for sequence, channel, _, text in lines(folder / "frames.txt"):
        if sequence == "0":
            continue
        header = parse_frame(bytes.fromhex(text))
        _, dark = shot_pattern(config, dwell_length(scenario, int(sequence)))
        count = counts.get((int(sequence), int(channel)), 0)
        rate = scenario.dark_rates[int(sequence) - 1][int(channel)]
        assert count > 0 or expected_dark_count(config, dark, rate) < 10
        assert header["measured"] == corrector_reference.dark_background_exact(count, dark)
        assert header["measured"] == corrector_fixed.dark_background(count, dark)


def test_each_dwell_measures_its_own_rate(written):
    scenario, folder, result = written["dark_rate_change"]
    measured = {}
    for sequence, channel, segment, text in lines(folder / "frames.txt"):
        if segment == "0" and sequence != "0":
            measured[int(sequence), int(channel)] = float_of(parse_frame(bytes.fromhex(text))["measured"])
    for channel in range(8):
        first, second, third = (measured[sequence, channel] for sequence in (1, 2, 3))
        assert second > 1.5 * first and third < 0.6 * first, (channel, first, second, third)


def test_host_background_replaces_the_measured_one(written):
    """dark_override has the hits of dark_rate, and its header says which background was used."""
    _, rate_folder, rate = written["dark_rate"]
    scenario, folder, result = written["dark_override"]
    for name in ("stimulus.txt", "hits.txt", "counters.txt"):
        assert (folder / name).read_text() == (rate_folder / name).read_text()
    headers = {}
    for which, path in (("rate", rate_folder), ("override", folder)):
        for sequence, channel, segment, text in lines(path / "frames.txt"):
            headers[which, int(sequence), int(channel), int(segment)] = parse_frame(bytes.fromhex(text))
    overridden = 0
    for sequence in range(1, scenario.dwells + 1):
        for channel in range(8):
            host = HOST_BACKGROUNDS[channel]
            mine = [headers["override", sequence, channel, segment] for segment in range(16)]
            theirs = [headers["rate", sequence, channel, segment] for segment in range(16)]
            for header, other in zip(mine, theirs):
                assert header["measured"] == other["measured"]
                assert header["dark_shots"] == other["dark_shots"]
                if host is None:
                    assert header["background"] == header["measured"]
                    assert header["flags"] & (1 << FLAG_MEASURED_BG)
                else:
                    assert header["background"] == float_bits(host)
                    assert not header["flags"] & (1 << FLAG_MEASURED_BG)
            same = all(np.array_equal(header["bins"], other["bins"]) for header, other in zip(mine, theirs))
            assert same == (host is None), (sequence, channel)
            overridden += host is not None
    assert overridden == 7 * scenario.dwells
    negative = trace(folder, 1, HOST_BACKGROUNDS.index(3.0))
    assert np.sum(negative < 0) > 4000 - 400


# CARRY-OVER, EXTENSION AND OVERFLOW

def model_run(scenario):
    delays = trellis_delays(scenario.corner, range(9), with_seed(ASSUMED, scenario.seed))
    tables = [default_table() for _ in range(9)]
    pulses, _ = scenario.stimulus(scenario, delays, tables)
    return run(scenario.config, pulses, delays, tables, scenario.dwells, scenario.lengths)


@pytest.mark.parametrize("name", ("dark_afterpulse_2", "dark_afterpulse_3"))
def test_carry_over_stays_within_the_lead_in_bound(written, name):
    """DR-44: the dark counts, recovered from measured, exceed the set rate by no more than the
    carry-over of the lit shots two and more periods back, and the limit is well below what a
    dark shot right after a lit shot would count."""
    scenario, folder, result = written[name]
    rows = carry_over_judgement(scenario, result)
    for channel, (_, counted, _, _, _) in enumerate(rows[:8]):
        assert counted == sum(int(dwell.dark_count[channel]) for dwell in result.dwells)
    _, counted, mean, bound, full = rows[-1]
    assert mean + bound + 4 * np.sqrt(mean + bound) < mean + full - 4 * np.sqrt(mean + full)
    print(f"{name}: {counted:.0f} dark hits, {mean:.1f} from the rate, lead-in bound {bound:.1f}, "
          f"{full:.1f} without the lead-in")


@pytest.mark.parametrize("dark_interval", (2, 3))
def test_carry_over_judgement_fails_without_the_lead_in(dark_interval):
    """The same stimulus with the lead-in shot emitting the afterpulses of a lit shot, so that they
    reach the dark shot at full strength, must fail the judgement."""
    scenario = replace(afterpulse_scenario(dark_interval), lead_in_light=True)
    result = model_run(scenario)
    with pytest.raises(RuntimeError, match="carry-over"):
        check_afterpulses(scenario, result)


def test_extended_dwells_count_dark_shots_through_the_extension(written):
    """An extended dwell's dark_shots and measured cover every shot up to its boundary, the
    pattern going on past DWELL_SHOTS (interface note, Laser, sync and gate timing)."""
    scenario, folder, _ = written["dark_extended"]
    config = scenario.config
    positions = shot_positions(scenario)
    counts, extension = {}, {}
    for shot, chain, _, _, _, _, kind in lines(folder / "hits.txt"):
        if kind == "dark":
            dwell, n = positions[int(shot)]
            key = (dwell + 1, int(chain))
            counts[key] = counts.get(key, 0) + 1
            extension[key] = extension.get(key, 0) + (n >= config.dwell_shots)
    extended = set()
    for sequence, channel, _, text in lines(folder / "frames.txt"):
        sequence, channel = int(sequence), int(channel)
        if sequence == 0:
            continue
        header = parse_frame(bytes.fromhex(text))
        length = scenario.lengths[sequence - 1]
        lit = sum(config.shot_kind(n) == SHOT_LIT for n in range(length))
        dark = sum(config.shot_kind(n) == SHOT_DARK for n in range(length))
        assert (header["triggers"], header["dark_shots"]) == (lit, dark)
        count = counts[sequence, channel]
        assert header["measured"] == corrector_reference.dark_background_exact(count, dark)
        if header["flags"] & (1 << FLAG_EXTENDED):
            extended.add(sequence)
            _, short = shot_pattern(config)
            assert extension[sequence, channel] > 0 and dark > short
            assert header["measured"] != corrector_reference.dark_background_exact(
                counts[sequence, channel] - extension[sequence, channel], short)
    assert extended == {2, 3}
    counters = {row[0]: int(row[2]) for row in lines(folder / "counters.txt")}
    assert counters["EXTENDED_DWELLS"] == 3


def test_dark_overflow_only_on_the_preloaded_channel(written):
    """dark_overflow has the hits of dark_rate. Only channel 5 of dwell 2 differs: DARK_OVERFLOW,
    measured of 2^32 - 1 dark hits, and that background subtracted from its bins."""
    _, rate_folder, _ = written["dark_rate"]
    scenario, folder, result = written["dark_overflow"]
    dwell_index, channel, preload = scenario.dark_preload
    assert (folder / "hits.txt").read_text() == (rate_folder / "hits.txt").read_text()
    assert preload + int(np.sum([1 for row in lines(folder / "hits.txt")
                                 if row[6] == "dark" and int(row[1]) == channel
                                 and int(row[0]) // scenario.config.dwell_shots == dwell_index])) \
        > DARK_COUNT_MAX
    theirs = {tuple(row[:3]): row[3] for row in lines(rate_folder / "frames.txt")}
    differing = set()
    for sequence, frame_channel, segment, text in lines(folder / "frames.txt"):
        header = parse_frame(bytes.fromhex(text))
        other = parse_frame(bytes.fromhex(theirs[sequence, frame_channel, segment]))
        preloaded = (int(sequence), int(frame_channel)) == (dwell_index + 1, channel)
        assert bool(header["flags"] & (1 << FLAG_DARK_OVERFLOW)) == preloaded
        if not preloaded:
            assert text == theirs[sequence, frame_channel, segment]
            continue
        differing.add(int(segment))
        dark = header["dark_shots"]
        assert header["measured"] == corrector_fixed.dark_background(DARK_COUNT_MAX, dark)
        assert header["measured"] == corrector_reference.dark_background_exact(DARK_COUNT_MAX, dark)
        assert header["background"] == header["measured"]
        assert header["flags"] == other["flags"] | (1 << FLAG_DARK_OVERFLOW)
        assert not np.array_equal(header["bins"], other["bins"])
    assert differing == set(range(16))
