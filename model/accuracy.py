# ----------------------------------------------------------------------------
# accuracy.py  Solver tap error against loading and replica kind
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

from model import amf_model, ddc, solver

KINDS      = ("noise", "chirp", "magnetron", "burst")
TAP_COUNTS = (4, 7, 24, 64)
LOADINGS   = (0, 1, 2, 4, 8, 16, 32, 64)
AMPLITUDES = (20, 300, 2047)
TRIALS     = 40
SEED       = 2026

# The bound holds at every loading, except for long replicas of nearly
# constant amplitude, which need the larger loading.
BOUND            = 1e-2
LONG_TAPS        = 24
LONG_LOADING_MIN = 32
CONSTANT_KINDS   = ("magnetron", "burst")


# ----------------------------------------------------------------------------
# Replicas
# ----------------------------------------------------------------------------

def burst_replica(rng, tap_count, amplitude):
    """Replica of a model transmit burst, as the DDC delivers it."""
    length, lead = amf_model.burst_layout(tap_count)
    level = min(amplitude / (8117 / 2 ** ddc.COEF_SHIFT), amf_model.ADC_MAX)
    burst = amf_model.magnetron_burst(rng, length, level)
    mark = 40
    baseband = np.zeros(mark + length + 2 * tap_count + 40, dtype=complex)
    amf_model.add_echo(baseband, burst, mark + lead, 1.0, 0.0)
    adc = amf_model.to_adc(baseband, 0, 2.0, rng)
    return amf_model.ddc_window(adc, mark, tap_count)


def replica(rng, kind, tap_count, amplitude):
    if kind == "burst":
        return burst_replica(rng, tap_count, amplitude)
    return solver.random_replica(rng, kind, tap_count, amplitude)


def relative_error(replica_i, replica_q, tap_count, loading):
    taps_i, taps_q, exponent = solver.solve(replica_i, replica_q, tap_count, loading)
    fixed = (np.array(taps_i) + 1j * np.array(taps_q)) * 2.0 ** -exponent
    exact = solver.float_solution(replica_i, replica_q, tap_count, loading)
    return np.linalg.norm(fixed - exact) / np.linalg.norm(exact)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def measure(seed=SEED, trials=TRIALS):
    """Worst relative error over amplitudes and trials, by kind, N and loading."""
    rng = np.random.default_rng(seed)
    worst = {}
    for kind in KINDS:
        for tap_count in TAP_COUNTS:
            for amplitude in AMPLITUDES:
                for _ in range(trials):
                    replica_i, replica_q = replica(rng, kind, tap_count, amplitude)
                    for loading in LOADINGS:
                        key = (kind, tap_count, loading)
                        error = relative_error(replica_i, replica_q, tap_count, loading)
                        worst[key] = max(worst.get(key, 0.0), error)
    return worst


def rst_table(worst):
    head = ["Replica", "N"] + ["L = %d" % loading for loading in LOADINGS]
    rows = []
    for kind in KINDS:
        for tap_count in TAP_COUNTS:
            cells = ["%.1e" % worst[(kind, tap_count, loading)] for loading in LOADINGS]
            rows.append([kind, str(tap_count)] + cells)
    widths = [max(len(row[col]) for row in [head] + rows) for col in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def in_range(kind, tap_count, loading):
    long_constant = kind in CONSTANT_KINDS and tap_count >= LONG_TAPS
    return loading >= LONG_LOADING_MIN or not long_constant


def misses(worst, bound):
    return [(key, value) for key, value in sorted(worst.items())
            if in_range(*key) and not value < bound]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, default=BOUND)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--trials", type=int, default=TRIALS)
    arguments = parser.parse_args()

    worst = measure(arguments.seed, arguments.trials)
    print(rst_table(worst))

    failed = misses(worst, arguments.bound)
    for (kind, tap_count, loading), value in failed:
        print("miss: %s N=%d L=%d relative error %.2e, bound %.0e"
              % (kind, tap_count, loading, value, arguments.bound))
    print("accuracy: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)
