# ----------------------------------------------------------------------------
# lanes.py  Bit-exact model of lanes, magnitude and video
# ----------------------------------------------------------------------------

import numpy as np

BINS = 2048
MAX_TAPS = 64
ACC_BITS = 36
VIDEO_MAX = 65535
CYCLE_COUNT_MAX = (1 << 17) - 1
VIDEO_FIFO_DEPTH = 16

# Pipeline depths of the RTL, in clk cycles
LANE_LATENCY = 6
MAGNITUDE_LATENCY = 7


def _wrap(values, bits):
    values = np.asarray(values, dtype=np.int64)
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((values + half) & mask) - half


def filter_sweep(bins_i, bins_q, taps_i, taps_q, tap_count):
    """Complex filter output y[b] = sum t[k] x[b+k] for b = 0..2047, as 36-bit I and Q."""
    x_i = np.zeros(BINS + MAX_TAPS, dtype=np.int64)
    x_q = np.zeros(BINS + MAX_TAPS, dtype=np.int64)
    x_i[:BINS] = np.asarray(bins_i, dtype=np.int64)[:BINS]
    x_q[:BINS] = np.asarray(bins_q, dtype=np.int64)[:BINS]

    y_i = np.zeros(BINS, dtype=np.int64)
    y_q = np.zeros(BINS, dtype=np.int64)
    for k in range(tap_count):
        t_i = int(taps_i[k])
        t_q = int(taps_q[k])
        window_i = x_i[k:k + BINS]
        window_q = x_q[k:k + BINS]
        y_i += t_i * window_i - t_q * window_q
        y_q += t_i * window_q + t_q * window_i

    return _wrap(y_i, ACC_BITS), _wrap(y_q, ACC_BITS)


def magnitude(y_i, y_q):
    """Max plus half-min magnitude estimate, unsigned."""
    abs_i = np.abs(np.asarray(y_i, dtype=np.int64))
    abs_q = np.abs(np.asarray(y_q, dtype=np.int64))
    large = np.maximum(abs_i, abs_q)
    small = np.minimum(abs_i, abs_q)
    return np.maximum(large, large - (large >> 3) + (small >> 1))


def video_word(m, exponent):
    """Scale a magnitude by the tap exponent and saturate to 16 bits."""
    m = np.asarray(m, dtype=np.int64)
    shift = int(exponent) - 15
    if shift > 0:
        scaled = (m + (1 << (shift - 1))) >> shift
    elif shift == 0:
        scaled = m
    else:
        scaled = m << (-shift)
    return np.minimum(scaled, VIDEO_MAX)


def sweep_video(bins_i, bins_q, taps_i, taps_q, tap_count, exponent):
    """The 2048 video words of one sweep, in bin order."""
    y_i, y_q = filter_sweep(bins_i, bins_q, taps_i, taps_q, tap_count)
    words = video_word(magnitude(y_i, y_q), exponent)
    return [int(word) for word in words]


def sweep_cycles(tap_count, lanes):
    """Value of sweep_cycles after a sweep.

    Counted in clk cycles, both ends included, from the cycle in which the
    first bank read is issued (bank_rd_en high) to the cycle in which the last
    video word is written into the FIFO (fifo_wr_en high). It assumes what the
    RTL guarantees: the video FIFO has no back-pressure on the lanes, and the
    sweep record holds a tap count already clamped to 4..64.
    """
    groups = -(-BINS // lanes)
    period = max(tap_count, 2 * lanes)
    last_read = (groups - 1) * period + tap_count - 1
    kept = BINS - (groups - 1) * lanes
    last_write = last_read + LANE_LATENCY + MAGNITUDE_LATENCY + kept - 1
    return min(last_write + 1, CYCLE_COUNT_MAX)


def group_period(tap_count, lanes, paced=True):
    """Cycles from one group start to the next."""
    return max(tap_count, 2 * lanes) if paced else tap_count


def video_fifo_overflow(tap_count, lanes, paced=True):
    """Words offered to the video FIFO while it is full, over one sweep.

    The lanes write each group's words in consecutive cycles, and the port
    takes one word at every other clk edge. Both phases of vid_clk are tried
    and the worse count is returned. paced=False drops the 2 * LANES floor
    of the group period, which the RTL never does.
    """
    groups = -(-BINS // lanes)
    kept = BINS - (groups - 1) * lanes
    period = group_period(tap_count, lanes, paced)
    writes = set()
    for group in range(groups):
        words = kept if group == groups - 1 else lanes
        writes.update(group * period + word for word in range(words))
    last = max(writes)

    worst = 0
    for phase in (0, 1):
        fill = 0
        offered_full = 0
        for cycle in range(last + 2 * VIDEO_FIFO_DEPTH):
            write = cycle in writes
            full = fill == VIDEO_FIFO_DEPTH
            push = write and not full
            pop = cycle % 2 == phase and fill > 0
            offered_full += write and full
            fill += push - pop
        worst = max(worst, offered_full)
    return worst
