import importlib
import math
import struct

import numpy as np

from .constants import (BATCH, BINS, CHANNELS, DARK_COUNT_MAX, FLAG_DARK_OVERFLOW, FLAG_SATURATED,
                        FRAME_BYTES, FRAME_MAGIC, FRAME_VERSION, PREROLL_BINS, SEGMENT_BINS, SEGMENTS)
from .datapath import dwell_config, dwell_snapshot

HEADER = struct.Struct(">IBBBBIIIHBBHHIIII")
INF_BITS = 0x7F800000


def fixed_corrector():
    """The bit-exact corrector; a missing module is an error, never a skip."""
    try:
        return importlib.import_module("otdr_model.corrector_fixed")
    except ImportError as error:
        raise RuntimeError(f"otdr_model.corrector_fixed is required for trace frames: {error}") from error


# BACKGROUND

def backgrounds(snapshot, corrector=None):
    """Binary32 bits of the background used and the one measured, and the overflow bit."""
    corrector = corrector or fixed_corrector()
    measured = corrector.dark_background(snapshot["dark_count"], snapshot["dark_shots"])
    used = measured if snapshot["background_source"] else snapshot["background"]
    return used, measured, snapshot["dark_count"] >= DARK_COUNT_MAX


def float_of(bits):
    return struct.unpack(">f", int(bits).to_bytes(4, "big"))[0]


# DEAD TIME

def prior_sums(histogram, dead_bins):
    """Counts of bins w - D + 1 to w - 1 before each window bin, pre-roll included.

    A hit in bin j leaves the detector dead up to bin j + D - 1, as the
    corrector defines it, and a D of 0 counts as 1. The histogram holds the
    pre-roll bins -PREROLL_BINS to -1 first.
    """
    total = np.concatenate(([0], np.cumsum(histogram, dtype=np.int64)))
    index = np.arange(BINS) + PREROLL_BINS
    low = np.maximum(index - max(1, dead_bins) + 1, 0)
    return total[index] - total[low]


# DOUBLE PRECISION

def width_factors_double(widths, sync_count, bins):
    """Reciprocal of the detector's relative widths seen by each window bin, w mod B."""
    relative = np.asarray(widths, dtype=float) * bins / BATCH
    shots = float(np.sum(sync_count))
    if shots == 0:
        return np.ones(bins)
    weight = np.asarray(sync_count, dtype=float) / shots
    seen = np.array([sum(weight[s] * relative[(s - w) % bins] for s in range(bins))
                     for w in range(bins)])
    return 1.0 / seen


def value_double(count, shots, prior, factor):
    if shots == 0:
        return 0.0
    live = shots - prior
    if count >= live:
        return math.inf
    if count == 0:
        return 0.0
    return -math.log1p(-count / live) * factor


def trace_double(histogram, snapshot, bins, background=0.0):
    """Rates r* of every window bin, less the background b* in a dwell with shots."""
    factors = width_factors_double(snapshot["width"], snapshot["sync_count"], bins)
    prior = prior_sums(histogram, snapshot["dead_bins"])
    counts = histogram[PREROLL_BINS:]
    rates = np.array([value_double(int(counts[w]), snapshot["shots"], int(prior[w]), factors[w % bins])
                      for w in range(BINS)])
    if snapshot["shots"] == 0:
        return rates
    return rates - background


# FIXED POINT

def trace_fixed(histogram, snapshot, bins, corrector=None, background_bits=0):
    corrector = corrector or fixed_corrector()
    factors = list(corrector.width_factors(list(snapshot["width"]), list(snapshot["sync_count"]),
                                           snapshot["setting"]))
    if len(factors) != bins:
        raise RuntimeError(f"width_factors returned {len(factors)} factors, expected {bins}")
    words, saturated = corrector.correct_window([int(x) for x in histogram[PREROLL_BINS:]],
                                                [int(x) for x in histogram[:PREROLL_BINS]],
                                                snapshot["shots"], snapshot["dead_bins"], factors,
                                                background_bits)
    return np.array(words, dtype=np.uint32), np.array(saturated, dtype=bool)


# FRAMES

def frame(snapshot, channel, segment, words, saturated, epoch, background=0, measured=0,
          overflow=False):
    flags = snapshot["flags"]
    if saturated.any():
        flags |= 1 << FLAG_SATURATED
    if overflow:
        flags |= 1 << FLAG_DARK_OVERFLOW
    header = HEADER.pack(FRAME_MAGIC, FRAME_VERSION, channel, snapshot["setting"], segment,
                         snapshot["sequence"], snapshot["window_start"], snapshot["shots"], flags,
                         snapshot["table_id"], 0, snapshot["dead_bins"], epoch, snapshot["triggers"],
                         background, measured, snapshot["dark_shots"])
    payload = header + np.asarray(words, dtype=">u4").tobytes()
    assert len(payload) == FRAME_BYTES
    return payload


def dwell_frames(run, dwell, epoch=1, corrector=None):
    """Every trace frame of one dwell, keyed by (channel, segment)."""
    bins = dwell_config(run, dwell).bins
    frames = {}
    for channel in range(CHANNELS):
        snapshot = dwell_snapshot(run, dwell, channel)
        used, measured, overflow = backgrounds(snapshot, corrector)
        words, saturated = trace_fixed(dwell.histogram[channel], snapshot, bins, corrector, used)
        for segment in range(SEGMENTS):
            part = slice(segment * SEGMENT_BINS, (segment + 1) * SEGMENT_BINS)
            frames[channel, segment] = frame(snapshot, channel, segment, words[part],
                                             saturated[part], epoch, used, measured, overflow)
    return frames


def parse_frame(payload):
    fields = HEADER.unpack(payload[:HEADER.size])
    names = ("magic", "version", "channel", "setting", "segment", "sequence", "window_start",
             "shots", "flags", "table_id", "reserved", "dead_bins", "epoch", "triggers",
             "background", "measured", "dark_shots")
    header = dict(zip(names, fields))
    header["bins"] = np.frombuffer(payload[HEADER.size:], dtype=">u4").astype(np.uint32)
    return header
