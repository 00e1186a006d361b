import math
import struct

import numpy as np
import pytest

from otdr_model.constants import PREROLL_BINS
from otdr_model.frames import (INF_BITS, frame, parse_frame, prior_sums, trace_double,
                               trace_fixed, width_factors_double)

PRE = PREROLL_BINS


def dwell_fields(**changes):
    fields = {"sequence": 0x01020304, "shots": 300, "triggers": 0x11223344, "window_start": 0x00ABCDEF,
            "setting": 1, "dead_bins": 0x1FFF, "table_id": 0x5A, "flags": 0x0002,
            "width": [1 << 16] * 16, "sync_count": [0] * 16, "dark_shots": 0x0A0B0C0D,
            "dark_count": 0, "background": 0, "background_source": 0}
    fields.update(changes)
    return fields


def test_header_bytes_follow_the_interface():
    words = np.arange(256, dtype=np.uint32) * 0x01010101
    payload = frame(dwell_fields(), 5, 9, words, np.zeros(256, dtype=bool), epoch=0x0102,
                    background=0x3F800001, measured=0x00800002)
    assert len(payload) == 1068
    assert payload[0:4] == b"OTDT"
    assert payload[4:8] == bytes([2, 5, 1, 9])
    assert payload[8:12] == bytes.fromhex("01020304")
    assert payload[12:16] == bytes.fromhex("00abcdef")
    assert payload[16:20] == (300).to_bytes(4, "big")
    assert payload[20:22] == bytes.fromhex("0002")
    assert payload[22:24] == bytes([0x5A, 0])
    assert payload[24:26] == bytes.fromhex("1fff")
    assert payload[26:28] == bytes.fromhex("0102")
    assert payload[28:32] == bytes.fromhex("11223344")
    assert payload[32:36] == bytes.fromhex("3f800001")
    assert payload[36:40] == bytes.fromhex("00800002")
    assert payload[40:44] == bytes.fromhex("0a0b0c0d")
    assert payload[44 + 4 * 7:44 + 4 * 8] == bytes.fromhex("07070707")
    header = parse_frame(payload)
    assert header["bins"][255] == 255 * 0x01010101
    assert (header["background"], header["measured"], header["dark_shots"]) == \
        (0x3F800001, 0x00800002, 0x0A0B0C0D)


def test_saturated_bin_sets_the_segment_flag():
    saturated = np.zeros(256, dtype=bool)
    saturated[17] = True
    words = np.zeros(256, dtype=np.uint32)
    flags = parse_frame(frame(dwell_fields(), 0, 0, words, saturated, 1))["flags"]
    assert flags == 0x0002 | 0x0008


def test_prior_sums_take_the_dead_time_and_pre_roll():
    histogram = np.zeros(PRE + 4096, dtype=np.int64)
    histogram[PRE - 3] = 5         # pre-roll bin -3
    histogram[PRE + 0] = 2
    histogram[PRE + 4] = 7
    prior = prior_sums(histogram, 4)
    assert list(prior[:6]) == [5, 2, 2, 2, 0, 7]
    assert list(prior_sums(histogram, 0)[:6]) == [0] * 6
    assert list(prior_sums(histogram, 1)[:6]) == [0] * 6
    assert prior_sums(histogram, 8191)[4095] == 14


def test_prior_sums_reach_the_first_pre_roll_bin():
    histogram = np.zeros(PRE + 4096, dtype=np.int64)
    histogram[0] = 3               # bin -160
    histogram[PRE - 33] = 4        # bin -33, before the pre-roll of a B = 32 on-time sync
    assert list(prior_sums(histogram, 161)[:3]) == [7, 4, 4]
    assert list(prior_sums(histogram, 34)[:3]) == [4, 0, 0]
    assert prior_sums(histogram, 33)[0] == 0
    assert prior_sums(histogram, 8191)[4095] == 7


def test_prior_sums_agree_with_the_corrector():
    from otdr_model import corrector_fixed
    rng = np.random.default_rng(6)
    histogram = rng.integers(0, 50, PRE + 4096)
    for dead in (0, 1, 2, 31, 33, 160, 161, 162, 256, 8191):
        theirs = corrector_fixed.prior_sums(list(histogram[PRE:]), list(histogram[:PRE]), dead)
        assert list(prior_sums(histogram, dead)) == theirs


def test_corrector_api_is_present():
    from otdr_model import corrector_fixed
    bits, saturated = corrector_fixed.correct_bin(0, 300, 0, 1 << 15)
    assert (bits, saturated) == (0, False)
    assert corrector_fixed.correct_bin(300, 300, 0, 1 << 15) == (INF_BITS, True)
    assert len(corrector_fixed.width_factors([1 << 15] * 32, [1] * 32, 0)) == 32
    assert corrector_fixed.width_factors([1 << 17] * 8, [3] * 8, 2) == [1 << 15] * 8


def test_double_factors_agree_with_the_reference():
    from otdr_model import corrector_reference
    rng = np.random.default_rng(2)
    widths = rng.integers(25_000, 40_000, 32)
    widths[-1] = (1 << 20) - widths[:-1].sum()
    syncs = rng.integers(0, 500, 32)
    mine = width_factors_double(widths, syncs, 32)
    reference = corrector_reference.relative_widths(list(widths), list(syncs), 0)
    assert np.allclose(mine, 1 / np.array(reference), rtol=1e-12)


def test_fixed_trace_is_within_half_a_percent_of_double():
    rng = np.random.default_rng(8)
    bins = 32
    histogram = np.zeros(PRE + 4096, dtype=np.int64)
    histogram[PRE:] = rng.integers(0, 900, 4096)
    histogram[PRE + 2000] = 45_000
    fields = dwell_fields(setting=0, shots=50_000, dead_bins=40, width=list(rng.integers(30_000, 35_000, 32)),
                    sync_count=list(rng.integers(0, 2_000, 32)))
    words, saturated = trace_fixed(histogram, fields, bins)
    double = trace_double(histogram, fields, bins)
    values = np.array([struct.unpack(">f", int(w).to_bytes(4, "big"))[0] for w in words])
    counted = histogram[PRE:] > 100
    assert np.all(np.isinf(values) == np.isinf(double)) and saturated.any()
    finite = counted & np.isfinite(double)
    assert np.max(np.abs(values[finite] / double[finite] - 1)) < 0.005
    assert math.isinf(double[2000 + 1]) or double[2000 + 1] >= 0


def test_empty_bin_without_live_shots_is_saturated():
    from otdr_model import corrector_fixed
    assert corrector_fixed.correct_bin(0, 300, 300, 1 << 15) == (INF_BITS, True)


def test_a_dwell_without_shots_sends_zero_bins_and_no_shots():
    from otdr_model.calibration import default_table
    from otdr_model.constants import FLAG_DEFAULT_TABLE, FLAG_NO_SHOTS, FLAG_SATURATED
    from otdr_model.datapath import ChannelConfig, Config, Run, stopped_dwell
    from otdr_model.frames import dwell_frames

    config = Config(setting=2, channels=tuple(ChannelConfig(win_first=9, dead_bins=3) for _ in range(8)))
    run = Run(config, [], [], 0, [default_table() for _ in range(9)])
    dwell = stopped_dwell()
    dwell.histogram[3, 100] = 12               # counts without shots still read as zero
    frames = dwell_frames(run, dwell)
    assert len(frames) == 128
    for (channel, segment), payload in frames.items():
        header = parse_frame(payload)
        assert (header["sequence"], header["shots"], header["triggers"]) == (0, 0, 0)
        assert header["flags"] == (1 << FLAG_DEFAULT_TABLE) | (1 << FLAG_NO_SHOTS)
        assert not header["flags"] & (1 << FLAG_SATURATED)
        assert (header["setting"], header["window_start"], header["dead_bins"]) == (0, 0, 256)
        assert not header["bins"].any()
    assert trace_double(dwell.histogram[3], {"shots": 0, "dead_bins": 256, "width": [1 << 15] * 32,
                                             "sync_count": [0] * 32}, 32).max() == 0.0


def background_run(setting=0, shots=300, dark_count=700, dark_shots=75, source=1, host=0x3A800000):
    """One dwell of random counts with a dark count, on channel 2 of a run."""
    from otdr_model.calibration import default_table
    from otdr_model.datapath import ChannelConfig, Config, Dwell, Run

    channels = [ChannelConfig(dead_bins=40, background=host, background_source=source)] * 8
    config = Config(setting=setting, dark_interval=2, channels=tuple(channels))
    rng = np.random.default_rng(12)
    bins = config.bins
    dwell = Dwell(sequence=4, triggers=shots + 4, shots=shots, window_start=[7] * 8,
                  histogram=np.zeros((8, PRE + 4096), dtype=np.int64),
                  sync_count=rng.integers(0, 20, bins), dark_shots=dark_shots,
                  dark_count=np.zeros(8, dtype=np.int64))
    dwell.histogram[2, PRE:] = rng.integers(0, 4, 4096)
    dwell.histogram[2, PRE + 1000] = shots
    dwell.dark_count[2] = dark_count
    return Run(config, [dwell], [], 0, [default_table() for _ in range(9)]), dwell


def frame_words(frames, channel):
    return np.concatenate([parse_frame(frames[channel, segment])["bins"] for segment in range(16)])


@pytest.mark.parametrize("source", [1, 0])
def test_frames_subtract_the_background_of_the_dwell(source):
    from otdr_model import corrector_fixed
    from otdr_model.constants import FLAG_MEASURED_BG
    from otdr_model.datapath import dwell_snapshot
    from otdr_model.frames import dwell_frames

    run, dwell = background_run(source=source)
    frames = dwell_frames(run, dwell)
    measured = corrector_fixed.dark_background(700, 75)
    used = measured if source else 0x3A800000
    snapshot = dwell_snapshot(run, dwell, 2)
    factors = corrector_fixed.width_factors(snapshot["width"], snapshot["sync_count"], 0)
    words, _ = corrector_fixed.correct_window([int(x) for x in dwell.histogram[2, PRE:]],
                                             [int(x) for x in dwell.histogram[2, :PRE]], 300, 40,
                                             factors, used)
    assert list(frame_words(frames, 2)) == words
    for segment in range(16):
        header = parse_frame(frames[2, segment])
        assert (header["background"], header["measured"], header["dark_shots"]) == (used, measured, 75)
        assert bool(header["flags"] & (1 << FLAG_MEASURED_BG)) == bool(source)
        assert not header["flags"] & (1 << 8)
    empties = [w for w in range(4096) if dwell.histogram[2, PRE + w] == 0 and words[w] != INF_BITS]
    assert len(empties) > 100 and all(words[w] == used | 1 << 31 for w in empties)
    assert frame_words(frames, 2)[1000] == INF_BITS


def test_a_saturated_dark_count_sets_dark_overflow():
    from otdr_model.constants import DARK_COUNT_MAX, FLAG_DARK_OVERFLOW
    from otdr_model.frames import dwell_frames

    for count, overflow in ((DARK_COUNT_MAX, True), (DARK_COUNT_MAX - 1, False)):
        run, dwell = background_run(dark_count=count, dark_shots=1 << 20)
        frames = dwell_frames(run, dwell)
        flags = [parse_frame(frames[channel, 0])["flags"] for channel in range(8)]
        assert bool(flags[2] & (1 << FLAG_DARK_OVERFLOW)) == overflow
        assert not any(flag & (1 << FLAG_DARK_OVERFLOW) for index, flag in enumerate(flags) if index != 2)


def test_a_zero_background_leaves_the_release_1_0_bins():
    from otdr_model import corrector_fixed
    from otdr_model.datapath import dwell_snapshot
    from otdr_model.frames import dwell_frames

    run, dwell = background_run(source=0, host=0)
    snapshot = dwell_snapshot(run, dwell, 2)
    factors = corrector_fixed.width_factors(snapshot["width"], snapshot["sync_count"], 0)
    plain = [corrector_fixed.correct_bin(int(count), 300, int(prior), factors[w % 32])[0]
             for w, (count, prior) in enumerate(zip(dwell.histogram[2, PRE:],
                                                    prior_sums(dwell.histogram[2], 40)))]
    frames = dwell_frames(run, dwell)
    assert list(frame_words(frames, 2)) == plain
    assert parse_frame(frames[2, 0])["background"] == 0


def test_a_dwell_without_shots_still_carries_both_backgrounds():
    from otdr_model import corrector_fixed
    from otdr_model.frames import dwell_frames

    run, dwell = background_run(shots=0)
    frames = dwell_frames(run, dwell)
    header = parse_frame(frames[2, 5])
    measured = corrector_fixed.dark_background(700, 75)
    assert (header["background"], header["measured"], header["shots"]) == (measured, measured, 0)
    assert header["flags"] & (1 << 6) and not header["bins"].any()


def test_double_trace_subtracts_the_background_only_with_shots():
    fields = dwell_fields(setting=0, shots=200, dead_bins=0, width=[1 << 15] * 32, sync_count=[1] * 32)
    histogram = np.zeros(PRE + 4096, dtype=np.int64)
    histogram[PRE + 5] = 100
    values = trace_double(histogram, fields, 32, background=0.25)
    assert values[0] == -0.25 and values[5] == pytest.approx(math.log(2) - 0.25)
    assert not trace_double(histogram, dwell_fields(shots=0, width=[1 << 15] * 32, sync_count=[0] * 32),
                            32, background=0.25).any()
