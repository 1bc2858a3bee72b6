# ----------------------------------------------------------------------------
# amf_model.py  Top-level model of the adaptive matched filter
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import capture, ddc, lanes, solver

# ----------------------------------------------------------------------------
# Timing constants
# ----------------------------------------------------------------------------

BINS              = capture.BINS
CORE_PERIOD_NS    = 1e3 / 115.2
CYCLES_PER_SAMPLE = 2
CYCLES_PER_OUTPUT = 4

# Latencies that the unit cycle functions leave out, estimated from the RTL
# plan. Acceptance never depends on them because every decision must clear
# GUARD cycles.
FRONT_END_LATENCY = 2 * ddc.HALF_SPAN + 24
WRITE_LATENCY     = 4
START_LATENCY     = 8
VIDEO_DRAIN       = 32
VIDEO_GAP         = 128

GUARD = 1000
IDLE  = -(1 << 40)

# ----------------------------------------------------------------------------
# Test signal constants
# ----------------------------------------------------------------------------

ADC_MIN     = -(1 << 13)
ADC_MAX     = (1 << 13) - 1
ADC_RATE    = 57.6e6
BURST_LEVEL = 0.75 * ADC_MAX


# ----------------------------------------------------------------------------
# Lane count of a build
# ----------------------------------------------------------------------------

LANES_DEFINE  = "AMF_LANES"
DEFAULT_LANES = 2
LANE_COUNTS   = (2, 3, 4)


def design_lanes(design_file):
    """Lane count that a design file's defines give amf_core."""
    defines = json.loads(Path(design_file).read_text()).get("defines") or []
    lane_count = DEFAULT_LANES
    for define in defines:
        name, _, value = define.partition("=")
        if name == LANES_DEFINE:
            lane_count = int(value)
    if lane_count not in LANE_COUNTS:
        raise ValueError("%s: %s=%d is not one of %s"
                         % (design_file, LANES_DEFINE, lane_count, LANE_COUNTS))
    return lane_count


class AmbiguousTrigger(ValueError):
    pass


@dataclass
class Trigger:
    sample:      int
    tap_count:   int
    loading:     int
    range_start: int
    after_reset: bool = False


@dataclass
class Outcome:
    trigger:      Trigger
    accepted:     bool
    refused_by:   tuple
    margin:       int
    mark:         int
    tap_count:    int = 0
    set_index:    int = -1
    replica_done: int = 0
    capture_done: int = 0
    solve_done:   int = 0
    sweep_start:  int = 0
    sweep_end:    int = 0
    video_idle:   int = 0
    exponent:     int = 0
    video:        list = None
    overflow:     int = 0


# ----------------------------------------------------------------------------
# Acceptance and cycle estimate
# ----------------------------------------------------------------------------

class Schedule:
    """Datapath occupancy in core cycles from the start of the run.

    sticky_overflow adds status bit 103 of the metal-only change. Without it
    the bit is the base design's tie and reads 0.
    """

    def __init__(self, lane_count, guard=GUARD, sticky_overflow=False):
        self.lane_count = lane_count
        self.guard = guard
        self.sticky_overflow = sticky_overflow
        self.clear()

    def clear(self):
        """State after a datapath reset: both sets free, set 0 next."""
        self.overflow = False
        self.last_set = 1 - capture.FIRST_SET
        self.capture_free = IDLE
        self.solver_free = IDLE
        self.lanes_free = IDLE
        self.video_idle = IDLE
        self.set_free = [IDLE, IDLE]

    def offer(self, trigger):
        if trigger.after_reset:
            self.clear()
        mark = CYCLES_PER_SAMPLE * trigger.sample + FRONT_END_LATENCY
        set_index = capture.next_set(self.last_set)

        # acceptance conditions
        slack = {
            "capture": mark - self.capture_free,
            "solver": mark - self.solver_free,
            "set": mark - self.set_free[set_index],
        }
        refused_by = tuple(name for name, value in slack.items() if value <= 0)
        if refused_by:
            margin = max(-slack[name] for name in refused_by)
        else:
            margin = min(slack.values())
        if margin < self.guard:
            raise AmbiguousTrigger(
                "trigger at sample %d decided %d cycles from a boundary"
                % (trigger.sample, margin))

        outcome = Outcome(trigger, not refused_by, refused_by, margin, mark)
        if refused_by:
            return outcome

        # record, solve and sweep
        tap_count = capture.clamp_tap_count(trigger.tap_count)
        range_start = trigger.range_start & 0xFFF
        replica_done = mark + CYCLES_PER_OUTPUT * (tap_count - 1) + WRITE_LATENCY
        capture_done = mark + CYCLES_PER_OUTPUT * (range_start + BINS - 1) + WRITE_LATENCY
        solve_done = replica_done + solver.cycles(tap_count)
        ready = max(capture_done, solve_done)
        sweep_start = max(ready, self.lanes_free, self.video_idle) + START_LATENCY
        sweep_end = sweep_start + lanes.sweep_cycles(tap_count, self.lane_count)

        outcome.tap_count = tap_count
        outcome.set_index = set_index
        outcome.replica_done = replica_done
        outcome.capture_done = capture_done
        outcome.solve_done = solve_done
        outcome.sweep_start = sweep_start
        outcome.sweep_end = sweep_end
        outcome.video_idle = sweep_end + VIDEO_DRAIN + VIDEO_GAP
        if self.sticky_overflow:
            outcome.overflow = lanes.video_fifo_overflow(tap_count, self.lane_count)
            self.overflow = self.overflow or outcome.overflow > 0

        self.last_set = set_index
        self.capture_free = capture_done
        self.solver_free = solve_done
        self.lanes_free = sweep_end
        self.video_idle = outcome.video_idle
        self.set_free[set_index] = sweep_end
        return outcome

    def status_bit_103(self):
        """Bit 103 once the last accepted sweep has ended."""
        return int(self.sticky_overflow and self.overflow)


def peak_windows(outcomes, tap_count=64):
    """Spans in which a capture, a solve and a sweep of tap_count taps overlap."""
    accepted = [o for o in outcomes if o.accepted]
    spans = []
    for sweep in accepted:
        if sweep.tap_count != tap_count:
            continue
        for captured in accepted:
            for solved in accepted:
                start = max(sweep.sweep_start, captured.mark, solved.replica_done)
                end = min(sweep.sweep_end, captured.capture_done, solved.solve_done)
                if end > start:
                    spans.append((start, end))
    return sorted(set(spans))


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

def ddc_window(adc, mark_index, count):
    """Record outputs, read from the slice of the run that the record needs."""
    first = max(0, mark_index - ddc.SAMPLES_BEFORE_MARK)
    last = mark_index + ddc.samples_after_mark(count)
    window = np.zeros(last + 1 - first, dtype=np.int64)
    available = np.asarray(adc[first:last + 1], dtype=np.int64)
    window[:len(available)] = available
    return ddc.ddc_record(window, mark_index - first, count)


def sweep_for(adc, outcome):
    trigger = outcome.trigger
    tap_count = outcome.tap_count
    range_start = trigger.range_start & 0xFFF

    out_i, out_q = ddc_window(adc, trigger.sample, capture.record_length(range_start))
    taps_i, taps_q, exponent = solver.solve(
        out_i[:tap_count], out_q[:tap_count], tap_count, trigger.loading)

    bins_i = out_i[range_start:range_start + BINS]
    bins_q = out_q[range_start:range_start + BINS]
    video = lanes.sweep_video(bins_i, bins_q, taps_i, taps_q, tap_count, exponent)
    return exponent, video


def simulate(adc, triggers, lane_count, guard=GUARD, sticky_overflow=False):
    """Outcome of every trigger, with the video of each accepted one."""
    schedule = Schedule(lane_count, guard, sticky_overflow)
    outcomes = []
    for trigger in sorted(triggers, key=lambda t: t.sample):
        outcome = schedule.offer(trigger)
        if outcome.accepted:
            outcome.exponent, outcome.video = sweep_for(adc, outcome)
        outcomes.append(outcome)
    return outcomes


def expected_video(outcomes):
    """Video words in port order."""
    words = []
    for outcome in outcomes:
        if outcome.accepted:
            words.extend(outcome.video)
    return words


# ----------------------------------------------------------------------------
# Test signals
# ----------------------------------------------------------------------------

def magnetron_burst(rng, length, level=BURST_LEVEL):
    """Complex envelope of one transmit pulse at the ADC rate."""
    n = np.arange(length)

    # rise and fall
    edge = max(1, min(6, length // 4))
    envelope = np.ones(length)
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(edge) + 0.5) / edge)
    envelope[:edge] = ramp
    envelope[length - edge:] = ramp[::-1]

    # amplitude ripple
    ripple_rate = rng.uniform(0.5e6, 3e6) / ADC_RATE
    ripple = 1 + rng.uniform(0.02, 0.06) * np.sin(
        2 * np.pi * ripple_rate * n + rng.uniform(0, 2 * np.pi))
    ripple += 0.01 * np.convolve(rng.normal(size=length), np.ones(5) / 5)[2:2 + length]

    # phase wander, frequency pulling and droop
    offset = rng.uniform(-150e3, 150e3) / ADC_RATE
    droop = rng.uniform(-2.0, 2.0) / max(length, 1) ** 2
    phase = (rng.uniform(0, 2 * np.pi) + 2 * np.pi * offset * n + droop * n ** 2
             + np.cumsum(rng.normal(0, 0.02, length)))

    return level * envelope * ripple * np.exp(1j * phase)


def add_echo(baseband, burst, start, amplitude, phase):
    """Add a delayed copy of the burst; start may run past either end."""
    first = max(start, 0)
    last = min(start + len(burst), len(baseband))
    if last > first:
        baseband[first:last] += amplitude * np.exp(1j * phase) * burst[first - start:last - start]


def to_adc(baseband, first_sample, noise_rms, rng):
    """Real IF samples at fs/4, with noise, rounded and saturated to 14 bits."""
    n = first_sample + np.arange(len(baseband))
    carrier = np.exp(0.5j * np.pi * (n % 4))
    real = (baseband * carrier).real + rng.normal(0, noise_rms, len(baseband))
    return np.clip(np.round(real), ADC_MIN, ADC_MAX).astype(np.int64)


def burst_layout(tap_count):
    """Burst length and its offset from the marked sample, in ADC samples.

    Record output i is centred on sample mark + 2i, so a burst starting one
    sample after the mark fills the replica from output 1 on.
    """
    return max(4, 2 * tap_count - 4), 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def float_gain(replica_i, replica_q, loading):
    """Response of a floating-point solve to its own replica."""
    s = np.asarray(replica_i, dtype=float) + 1j * np.asarray(replica_q, dtype=float)
    n = len(s)
    r = np.array([np.sum(s[m:] * np.conj(s[:n - m])) for m in range(n)])
    system = np.empty((n, n), dtype=complex)
    for k in range(n):
        for l in range(n):
            system[k, l] = r[l - k] if l >= k else np.conj(r[k - l])
    system += np.floor(r[0].real * loading / 256) * np.eye(n)
    taps = np.linalg.solve(system, np.conj(s))
    return abs(np.sum(taps * s))


def selftest(lane_count):
    rng = np.random.default_rng(5)
    tap_count = 32
    loading = 16
    mark = 200
    echo_bin = 700
    echo_db = -20.0

    # one shot with one echo
    length, lead = burst_layout(tap_count)
    burst = magnetron_burst(rng, length)
    baseband = np.zeros(mark + 2 * BINS + 200, dtype=complex)
    add_echo(baseband, burst, mark + lead, 1.0, 0.0)
    add_echo(baseband, burst, mark + lead + 2 * echo_bin, 10 ** (echo_db / 20), 1.0)
    adc = to_adc(baseband, 0, 2.0, rng)

    outcomes = simulate(adc, [Trigger(mark, tap_count, loading, 0)], lane_count)
    video = np.array(expected_video(outcomes))
    if len(video) != BINS:
        print("selftest: FAIL, %d video words" % len(video))
        return 1

    out_i, out_q = ddc_window(adc, mark, tap_count)
    gain = float_gain(out_i, out_q, loading)
    expected_peak = 32768 * gain
    expected_echo = expected_peak * 10 ** (echo_db / 20)
    far = video[2 * tap_count:]
    echo_at = 2 * tap_count + int(np.argmax(far))

    checks = [
        ("echo bin", echo_at, echo_bin, echo_at == echo_bin),
        ("echo level", int(video[echo_bin]), round(expected_echo),
         abs(video[echo_bin] / expected_echo - 1) < 0.15),
        ("main bang level", int(video[0]), round(expected_peak),
         abs(video[0] / expected_peak - 1) < 0.15),
    ]
    failed = 0
    for name, seen, wanted, passed in checks:
        print("%-16s %8d  expected %8d  %s" % (name, seen, wanted, "ok" if passed else "FAIL"))
        failed += not passed
    print("selftest: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def selftest_sticky_overflow(lane_count):
    """Bit 103 stays 0 at every paced tap count and is set without the pacing."""
    failed = 0
    for count in LANE_COUNTS:
        worst = max(lanes.video_fifo_overflow(n, count)
                    for n in range(capture.TAP_COUNT_MIN, capture.TAP_COUNT_MAX + 1))
        unpaced = lanes.video_fifo_overflow(2, count, paced=False)
        passed = worst == 0 and unpaced > 0
        print("lanes %d  words offered while full: paced %d, unpaced at 2 taps %d  %s"
              % (count, worst, unpaced, "ok" if passed else "FAIL"))
        failed += not passed

    # A run of the ECO variant reads 0, and a datapath reset clears the bit.
    schedule = Schedule(lane_count, sticky_overflow=True)
    schedule.offer(Trigger(5000, 4, 16, 0))
    schedule.offer(Trigger(200000, 64, 16, 0))
    paced_bit = schedule.status_bit_103()

    # No paced sweep overflows, so the set bit is forced before the reset.
    schedule.overflow = True
    schedule.offer(Trigger(400000, 4, 16, 0, after_reset=True))
    cleared_bit = schedule.status_bit_103()
    base_bit = Schedule(lane_count).status_bit_103()
    for name, seen in (("bit 103 after paced sweeps", paced_bit),
                       ("bit 103 after a datapath reset", cleared_bit),
                       ("bit 103 of the base design", base_bit)):
        print("%-32s %d  %s" % (name, seen, "ok" if seen == 0 else "FAIL"))
        failed += seen != 0
    print("selftest sticky overflow: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--sticky-overflow", action="store_true",
                        help="model status bit 103 of the metal-only change")
    parser.add_argument("--design", default="design.json",
                        help="design file whose defines give the lane count")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        sys.exit(2)
    lane_count = design_lanes(arguments.design)
    print("lanes %d from %s" % (lane_count, arguments.design))
    if arguments.sticky_overflow:
        sys.exit(selftest(lane_count) or selftest_sticky_overflow(lane_count))
    sys.exit(selftest(lane_count))
