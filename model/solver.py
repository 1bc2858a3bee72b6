# ----------------------------------------------------------------------------
# solver.py  Bit-exact model of the Levinson filter solver
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

OPERAND_BITS = 18
OPERAND_MAX  = (1 << (OPERAND_BITS - 1)) - 1
OPERAND_MIN  = -(1 << (OPERAND_BITS - 1))

R_FRAC     = 17     # normalized autocorrelation, Q1.17
A_FRAC     = 16     # predictor, Q2.16
X_FRAC     = 15     # solution, Q3.15
K_FRAC     = 17     # reflection coefficient, Q1.17
INV_FRAC   = 16     # reciprocal mantissa, Q2.16
ERROR_FRAC = 31     # prediction error mantissa, Q1.31
SEED_FRAC  = 17     # reciprocal iterate, unsigned Q1.17

EXPONENT_LIMIT = 16  # E is held at or above 2^-17 of the loaded r0

TAP_BITS     = 16
EXPONENT_MAX = 63

# Seed of 1/x for x in [0.5, 1), indexed by the six bits below the leading one.
# Entries are 2^17 / (interval midpoint) rounded to nine bits.
RECIPROCAL_SEED = tuple(((2 ** 16 + (129 + 2 * i) // 2) // (129 + 2 * i)) << 9
                        for i in range(64))


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(OPERAND_MIN, min(OPERAND_MAX, value))


def complex_product(a, b):
    """a * conj(b) on the complex MAC, exact."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def round_complex(value, shift):
    return (saturate(round_shift(value[0], shift)),
            saturate(round_shift(value[1], shift)))


def reciprocal(error_mantissa):
    """Q2.16 mantissa of 1/E for E in Q1.31, normalized to [2^30, 2^31)."""
    x = error_mantissa >> (ERROR_FRAC - OPERAND_BITS)
    y = RECIPROCAL_SEED[(x >> 11) & 63]
    for _ in range(2):
        product = x * y
        # 2 - x*y in ones' complement, so the hardware needs only inverters
        correction = ((1 << 36) - 1 - product) >> 18
        y = min((y * correction) >> SEED_FRAC, (1 << 18) - 1)
    return min((y + 1) >> 1, OPERAND_MAX)


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

def autocorrelation(replica, tap_count):
    r = []
    for lag in range(tap_count):
        total_i = 0
        total_q = 0
        for n in range(tap_count - lag):
            product = complex_product(replica[n + lag], replica[n])
            total_i += product[0]
            total_q += product[1]
        r.append((total_i, total_q))
    return r


def levinson(r_norm, rhs, error_mantissa, tap_count):
    """Solution x (Q3.15) of the normalized system."""
    exponent = 0
    inverse = reciprocal(error_mantissa)
    a = [(1 << A_FRAC, 0)]
    x = []

    for m in range(-1, tap_count - 1):

        # solution dot product, rounded with the exponent of E(m)
        gamma = [-rhs[m + 1][0] << X_FRAC, -rhs[m + 1][1] << X_FRAC]
        for l in range(m + 1):
            term = complex_product(x[l], r_norm[m + 1 - l])
            gamma[0] += term[0]
            gamma[1] += term[1]
        difference = round_complex(gamma, R_FRAC - exponent)

        growth = 0
        if m >= 0:

            # prediction dot product
            eps = [0, 0]
            for l in range(m + 1):
                term = complex_product(a[l], r_norm[m + 1 - l])
                eps[0] += term[0]
                eps[1] += term[1]

            # reflection coefficient
            eps_op = round_complex(eps, R_FRAC + A_FRAC - K_FRAC - exponent)
            k = round_complex(complex_product(eps_op, (-inverse, 0)), INV_FRAC)

            # error update and renormalization
            error_acc = (error_mantissa << 3) + complex_product(k, eps_op)[0]
            error_raw = max(error_acc >> 3, 1)
            growth = ERROR_FRAC - error_raw.bit_length()
            if exponent + growth > EXPONENT_LIMIT:
                growth = EXPONENT_LIMIT - exponent
                error_mantissa = 1 << (ERROR_FRAC - 1)
            else:
                error_mantissa = error_raw << growth
            exponent += growth
            inverse = reciprocal(error_mantissa)

            # predictor update
            a_ext = a + [(0, 0)]
            a_new = []
            for l in range(m + 2):
                term = complex_product(k, a_ext[m + 1 - l])
                step = (round_shift(term[0], K_FRAC), round_shift(term[1], K_FRAC))
                a_new.append((saturate(a_ext[l][0] + step[0]),
                              saturate(a_ext[l][1] + step[1])))
            a = a_new

        # solution update
        mu = round_complex(complex_product(difference, (-inverse, 0)), INV_FRAC - growth)
        x_ext = x + [(0, 0)]
        x_new = []
        for j in range(m + 2):
            term = complex_product(mu, a[m + 1 - j])
            step = (round_shift(term[0], A_FRAC), round_shift(term[1], A_FRAC))
            x_new.append((saturate(x_ext[j][0] + step[0]),
                          saturate(x_ext[j][1] + step[1])))
        x = x_new

    return x


def normalize_taps(x, scale):
    """16-bit mantissas with the largest part in [2^14, 2^15), and E."""
    peak = max(max(abs(value[0]), abs(value[1])) for value in x)
    if peak == 0:
        return [0] * len(x), [0] * len(x), 0
    shift = TAP_BITS - 1 - peak.bit_length()

    def scale_part(value):
        if shift >= 0:
            return value << shift
        # truncate toward zero, so the peak stays below 2^15
        magnitude = abs(value) >> -shift
        return -magnitude if value < 0 else magnitude

    taps_i = [scale_part(value[0]) for value in x]
    taps_q = [scale_part(value[1]) for value in x]
    exponent = max(0, min(EXPONENT_MAX, shift + scale))
    return taps_i, taps_q, exponent


def solve(replica_i, replica_q, tap_count, loading):
    """Taps (lists of 16-bit ints) and exponent E for one replica."""
    n_taps = int(tap_count)
    replica = [(int(replica_i[n]), int(replica_q[n])) for n in range(n_taps)]

    # autocorrelation and loading
    r = autocorrelation(replica, n_taps)
    r0 = r[0][0]
    if r0 == 0:
        return [0] * n_taps, [0] * n_taps, 0
    loaded = r0 + ((r0 * int(loading)) >> 8)

    # block-floating normalization
    width = loaded.bit_length()
    r_norm = [round_complex(value, width - R_FRAC) for value in r]
    error_mantissa = loaded << (ERROR_FRAC - width)
    peak = max(max(abs(value[0]), abs(value[1])) for value in replica)
    peak_width = peak.bit_length()
    rhs_shift = 16 - peak_width
    rhs = [(value[0] << rhs_shift, -value[1] << rhs_shift) for value in replica]

    x = levinson(r_norm, rhs, error_mantissa, n_taps)
    return normalize_taps(x, width + X_FRAC - 1 - peak_width)


# ----------------------------------------------------------------------------
# Cycle count
# ----------------------------------------------------------------------------

WRITE_DELAY      = 8    # decision to memory write
RECIPROCAL_DELAY = 17   # start to result
LOADING_DELAY    = 16   # last lag-0 decision to reciprocal start
TAP_DELAY        = 4    # decision to tap write


def cycles(tap_count):
    """Cycles from the last replica sample written to the last tap written.

    The count does not depend on the data.  It replays the sequencer of
    rtl/solver.v decision by decision, with the last replica sample written in
    cycle 0 and solve_start in cycle 1.
    """
    n_taps = int(tap_count)
    last = n_taps - 1
    writes = ([], [])
    state = "copy"
    count = 0
    lag = 0
    order = 0
    wait = 0
    phase = 0
    inverse_ready = None
    inverse_valid_from = None
    t = 2

    def pending(memory, now, first, final):
        return any(now + first <= w + WRITE_DELAY <= now + final
                   for w in writes[memory][-8:])

    def stalled(memory, now):
        return pending(memory, now, 1, 1)

    def drained(now):
        return not (pending(0, now, 1, 7) or pending(1, now, 1, 7))

    while True:
        next_wait = max(wait - 1, 0)
        q_memory = order & 1
        if state == "copy":
            if count == last:
                state, next_wait = "copy_wait", 3
            count += 1
        elif state == "copy_wait":
            if wait == 0:
                state, count = "lag0", 0
        elif state == "lag0":
            if count == last:
                state = "load_wait"
                inverse_ready = t + LOADING_DELAY + RECIPROCAL_DELAY
                inverse_valid_from = inverse_ready + 1
            count += 1
        elif state == "load_wait":
            if t == inverse_ready:
                state, count, lag = "auto", 0, 1
        elif state == "auto":
            if not (stalled(0, t) or stalled(1, t)):
                if count + lag == last:
                    writes[0].append(t)
                    writes[1].append(t)
                    count = 0
                    if lag == last:
                        state = "auto_drain"
                    lag += 1
                else:
                    count += 1
        elif state == "auto_drain":
            if drained(t):
                state, order = "bload", 0
        elif state == "bload":
            count = 0
            state = "gamma0" if order == 0 else "gamma"
        elif state == "gamma0":
            state, next_wait = "mu_wait", 4
        elif state == "gamma":
            if count == order - 1:
                state, count = "eps", 0
            else:
                count += 1
        elif state == "eps":
            if count == order - 1:
                state, next_wait = "k_wait", 3
            count += 1
        elif state == "k_wait":
            if wait == 0:
                state = "kop"
        elif state == "kop":
            state, next_wait = "e_wait", 3
        elif state == "e_wait":
            if wait == 0:
                state = "eop"
        elif state == "eop":
            inverse_valid_from = None
            inverse_ready = t + WRITE_DELAY - 1 + RECIPROCAL_DELAY
            state, count, phase = "aupd", 0, 0
        elif state == "aupd":
            pairs = (order + 1) >> 1
            if phase == 0:
                if count != 0:
                    writes[q_memory].append(t)
                phase = 1
            elif phase == 1:
                writes[q_memory].append(t)
                phase = 2 if count == pairs - 1 else 0
                count += 1
            elif phase == 2:
                writes[q_memory].append(t)
                if order & 1:
                    state, next_wait = "mu_wait", 4
                else:
                    phase = 3
            else:
                writes[q_memory].append(t)
                state, next_wait = "mu_wait", 4
        elif state == "mu_wait":
            if inverse_valid_from is None and inverse_ready is not None and t > inverse_ready:
                inverse_valid_from = inverse_ready + 1
            valid = inverse_valid_from is not None and t >= inverse_valid_from
            if wait == 0 and valid:
                state = "muop"
        elif state == "muop":
            state, next_wait = "x_wait", 3
        elif state == "x_wait":
            if wait == 0 and drained(t):
                state, count = "xupd", 0
        elif state == "xupd":
            if not stalled(q_memory, t):
                writes[q_memory].append(t)
                if count == order:
                    state = "x_drain"
                count += 1
        elif state == "x_drain":
            if drained(t):
                if order == last:
                    state = "out_prep"
                else:
                    state, order = "bload", order + 1
        elif state == "out_prep":
            state, count = "out", 0
        elif state == "out":
            if count == last:
                return t + TAP_DELAY
            count += 1
        wait = next_wait
        t += 1


# ----------------------------------------------------------------------------
# Floating-point check
# ----------------------------------------------------------------------------

def float_solution(replica_i, replica_q, tap_count, loading):
    s = np.array(replica_i[:tap_count], float) + 1j * np.array(replica_q[:tap_count], float)
    r = np.array([np.sum(s[m:] * np.conj(s[:tap_count - m])) for m in range(tap_count)])
    matrix = np.empty((tap_count, tap_count), complex)
    for row in range(tap_count):
        for col in range(tap_count):
            lag = col - row
            matrix[row, col] = r[lag] if lag >= 0 else np.conj(r[-lag])
    matrix += np.floor(r[0].real * loading / 256) * np.eye(tap_count)
    return np.linalg.solve(matrix, np.conj(s))


def random_replica(rng, kind, tap_count, amplitude):
    if kind == "noise":
        s = rng.normal(size=tap_count) + 1j * rng.normal(size=tap_count)
        s *= amplitude / np.max(np.abs(np.r_[s.real, s.imag]))
    elif kind == "magnetron":
        phase = np.cumsum(rng.normal(size=tap_count) * 0.3)
        s = amplitude * np.exp(1j * phase) * (1 + 0.05 * rng.normal(size=tap_count))
    else:
        n = np.arange(tap_count)
        s = amplitude * np.exp(1j * np.pi * n * n / tap_count)
    limit = lambda v: np.clip(np.round(v), -2048, 2047).astype(int).tolist()
    return limit(s.real), limit(s.imag)


if __name__ == "__main__":
    rng = np.random.default_rng(2026)
    print("kind       N  loading  worst_rel_error")
    overall = 0.0
    for kind in ("noise", "chirp", "magnetron"):
        for tap_count in (4, 7, 24, 64):
            for loading in (0, 4, 16, 64, 255):
                worst = 0.0
                for amplitude in (20, 300, 2047):
                    for _ in range(3):
                        ri, rq = random_replica(rng, kind, tap_count, amplitude)
                        taps_i, taps_q, exponent = solve(ri, rq, tap_count, loading)
                        fixed = (np.array(taps_i) + 1j * np.array(taps_q)) * 2.0 ** -exponent
                        exact = float_solution(ri, rq, tap_count, loading)
                        error = np.linalg.norm(fixed - exact) / np.linalg.norm(exact)
                        worst = max(worst, error)
                if kind == "noise" and loading >= 4:
                    overall = max(overall, worst)
                print(f"{kind:9s} {tap_count:3d} {loading:8d}  {worst:.2e}")
    print(f"worst relative error, noise replicas, loading >= 4: {overall:.2e}")
    print(f"cycles: N=4 {cycles(4)}  N=24 {cycles(24)}  N=64 {cycles(64)}")
