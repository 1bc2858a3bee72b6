# ----------------------------------------------------------------------------
# capture.py  Record rules of the burst capture
# ----------------------------------------------------------------------------

try:
    from model import ddc
except ImportError:
    import ddc

TAP_COUNT_MIN = 4
TAP_COUNT_MAX = 64
BINS          = 2048
BANKS         = 4


def clamp_tap_count(tap_count):
    return max(TAP_COUNT_MIN, min(TAP_COUNT_MAX, tap_count & 0x7F))


def record_length(range_start):
    """DDC outputs a record takes, counted from the marked output."""
    return (range_start & 0xFFF) + BINS


def bank_location(bin_index):
    return bin_index % BANKS, bin_index >> 2


def bank_word(value_i, value_q):
    return ((value_q & 0xFFF) << 16) | (value_i & 0xFFF)


def replica_indices(tap_count):
    return range(clamp_tap_count(tap_count))


def bank_writes_for_output(index, range_start):
    """(bank, address) written by record output index, or None."""
    bin_index = index - (range_start & 0xFFF)
    if 0 <= bin_index < BINS:
        return bank_location(bin_index)
    return None


def split_record(out_i, out_q, tap_count, range_start):
    """Replica samples and bank contents of one record.

    Returns (replica, banks): replica is a list of (i, q) of length N, banks is
    a list of four lists of 512 bank words.
    """
    tap_count = clamp_tap_count(tap_count)
    range_start &= 0xFFF
    replica = [(out_i[k], out_q[k]) for k in range(tap_count)]
    banks = [[0] * (BINS // BANKS) for _ in range(BANKS)]
    for bin_index in range(BINS):
        bank, address = bank_location(bin_index)
        index = range_start + bin_index
        banks[bank][address] = bank_word(out_i[index], out_q[index])
    return replica, banks


def capture_record(adc_samples, mark_index, tap_count, range_start):
    """Replica and banks captured for a trigger that marks adc_samples[mark_index]."""
    out_i, out_q = ddc.ddc_record(adc_samples, mark_index, record_length(range_start))
    return split_record(out_i, out_q, tap_count, range_start)


def last_sample_needed(mark_index, output_index):
    """ADC sample that completes record output output_index."""
    return mark_index + 2 * output_index + ddc.HALF_SPAN


def replica_done_sample(mark_index, tap_count):
    return last_sample_needed(mark_index, clamp_tap_count(tap_count) - 1)


def capture_done_sample(mark_index, range_start):
    """After this ADC sample has passed the DDC, capture_busy falls."""
    return last_sample_needed(mark_index, record_length(range_start) - 1)


def next_set(last_accepted_set):
    """Set written by the next accepted trigger.  After reset the first is set 0."""
    return 1 - last_accepted_set


FIRST_SET = 0
