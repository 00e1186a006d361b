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
            "width": [1 << 16] * 16, "sync_count": [0] * 16}
    fields.update(changes)
    return fields


def test_header_bytes_follow_the_interface():
    words = np.arange(256, dtype=np.uint32) * 0x01010101
    payload = frame(dwell_fields(), 5, 9, words, np.zeros(256, dtype=bool), epoch=0x0102)
    assert len(payload) == 1056
    assert payload[0:4] == b"OTDT"
    assert payload[4:8] == bytes([1, 5, 1, 9])
    assert payload[8:12] == bytes.fromhex("01020304")
    assert payload[12:16] == bytes.fromhex("00abcdef")
    assert payload[16:20] == (300).to_bytes(4, "big")
    assert payload[20:22] == bytes.fromhex("0002")
    assert payload[22:24] == bytes([0x5A, 0])
    assert payload[24:26] == bytes.fromhex("1fff")
    assert payload[26:28] == bytes.fromhex("0102")
    assert payload[28:32] == bytes.fromhex("11223344")
    assert payload[32 + 4 * 7:32 + 4 * 8] == bytes.fromhex("07070707")
    assert parse_frame(payload)["bins"][255] == 255 * 0x01010101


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
