# ----------------------------------------------------------------------------
# ddc.py  Bit-exact model of the fs/4 mixer and half-band decimator
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Filter constants
# ----------------------------------------------------------------------------

COEF_SHIFT = 14
CENTRE_TAP = 4063
ODD_TAPS   = (2546, -747, 344, -161, 66, -21)
HALF_SPAN  = 2 * len(ODD_TAPS) - 1
OUT_MIN    = -2048
OUT_MAX    = 2047

# Samples read around a record.  Output i of a record is centred on ADC sample
# mark + 2 * i and reads HALF_SPAN samples on each side of it.
SAMPLES_BEFORE_MARK = HALF_SPAN


def samples_after_mark(count):
    return 2 * (count - 1) + HALF_SPAN


def impulse_response():
    taps = [0] * (2 * HALF_SPAN + 1)
    taps[HALF_SPAN] = CENTRE_TAP
    for k, value in enumerate(ODD_TAPS):
        offset = 2 * k + 1
        taps[HALF_SPAN + offset] = value
        taps[HALF_SPAN - offset] = value
    return taps


# ----------------------------------------------------------------------------
# Trigger alignment
# ----------------------------------------------------------------------------

def mark_for_trigger(rise_index):
    """Sample marked when trig rises after the adc_clk edge that registers
    sample rise_index - 1 and before the edge of sample rise_index.

    The rise must be clear of the synchronizer's setup and hold window at the
    edge of sample rise_index, or the mark may move one sample later.
    """
    return rise_index + 1


def trigger_rise_for_mark(mark_index):
    return mark_index - 1


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def round_convergent(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value):
    return max(OUT_MIN, min(OUT_MAX, value))


def to_signed14(value):
    value = int(value) & 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def centre_sums(window):
    """Unrotated I and Q sums for one output, window[d + HALF_SPAN] = x[centre + d]."""
    centre = window[HALF_SPAN]
    sum_i = CENTRE_TAP * centre
    sum_q = 0
    for k, value in enumerate(ODD_TAPS):
        offset = 2 * k + 1
        sign = -1 if k % 2 == 0 else 1
        sum_q += sign * value * (window[HALF_SPAN + offset] - window[HALF_SPAN - offset])
    return sum_i, sum_q


def output_sample(sum_i, sum_q, index):
    """Apply the (-1)^index rotation, round and saturate one output."""
    rotation = -1 if index & 1 else 1
    out_i = saturate(round_convergent(rotation * sum_i, COEF_SHIFT))
    out_q = saturate(round_convergent(rotation * sum_q, COEF_SHIFT))
    return out_i, out_q


# ----------------------------------------------------------------------------
# Record output
# ----------------------------------------------------------------------------

def ddc_record(adc_samples, mark_index, count):
    """First count outputs of the record whose marked sample is adc_samples[mark_index].

    Reads adc_samples[mark_index - SAMPLES_BEFORE_MARK] up to
    adc_samples[mark_index + samples_after_mark(count)].  Indices below zero
    read as zero.  The hardware holds zeros for samples it has not received
    since the front-end reset, so a mark within SAMPLES_BEFORE_MARK samples of
    that point matches only if the caller zeroes those samples.
    """
    samples = [to_signed14(v) for v in adc_samples]
    last = mark_index + samples_after_mark(count)
    if last >= len(samples):
        raise ValueError("record needs ADC sample %d" % last)

    out_i = []
    out_q = []
    for index in range(count):
        centre = mark_index + 2 * index
        window = [samples[n] if n >= 0 else 0
                  for n in range(centre - HALF_SPAN, centre + HALF_SPAN + 1)]
        sum_i, sum_q = centre_sums(window)
        value_i, value_q = output_sample(sum_i, sum_q, index)
        out_i.append(value_i)
        out_q.append(value_q)
    return out_i, out_q


def ddc_record_direct(adc_samples, mark_index, count):
    """Same record from the plain complex mixer and filter, as a cross-check."""
    samples = [to_signed14(v) for v in adc_samples]
    taps = impulse_response()
    mixer = (1, -1j, -1, 1j)
    out_i = []
    out_q = []
    for index in range(count):
        centre = mark_index + 2 * index
        total = 0
        for d in range(-HALF_SPAN, HALF_SPAN + 1):
            n = centre + d
            x = samples[n] if n >= 0 else 0
            total += taps[HALF_SPAN + d] * x * mixer[(n - mark_index) % 4]
        total_i = int(round(total.real))
        total_q = int(round(total.imag))
        out_i.append(saturate(round_convergent(total_i, COEF_SHIFT)))
        out_q.append(saturate(round_convergent(total_q, COEF_SHIFT)))
    return out_i, out_q


# ----------------------------------------------------------------------------
# Frequency response
# ----------------------------------------------------------------------------

def response(frequencies):
    """Gain of the filter at frequencies given as fractions of the ADC rate."""
    taps = np.array(impulse_response(), dtype=float) / (1 << COEF_SHIFT)
    offsets = np.arange(len(taps)) - HALF_SPAN
    phase = np.exp(-2j * np.pi * np.outer(np.asarray(frequencies), offsets))
    return np.abs(phase @ taps)


if __name__ == "__main__":
    generator = np.random.default_rng(1)
    raw = generator.integers(-8192, 8192, 400)
    assert ddc_record(raw, 30, 150) == ddc_record_direct(raw, 30, 150)

    passband = response(np.linspace(0.0, 0.18, 500))
    stopband = response(np.linspace(0.32, 0.5, 500))
    print("passband gain   %.5f .. %.5f" % (passband.min(), passband.max()))
    print("stopband        %.1f dB" % (20 * np.log10(passband.min() / stopband.max())))

    peak = 0
    n = np.arange(400)
    for frequency in np.linspace(0.07, 0.43, 73):
        for phase in np.linspace(0, 2 * np.pi, 8, endpoint=False):
            tone = np.round(8191 * np.cos(2 * np.pi * frequency * n + phase)).astype(int)
            values_i, values_q = ddc_record(tone, 30, 150)
            peak = max(peak, max(abs(v) for v in values_i + values_q))
    print("full-scale tone %d" % peak)
