======================
Filter solver (solver)
======================

1. Design
=========

The solver computes the taps of the diagonally loaded least-squares mismatched
filter for one replica. It solves the Hermitian Toeplitz system
(R + delta I) t = conj(s), with R[k][l] = r[l-k], by Levinson recursion. All
arithmetic runs on one complex multiply-accumulate (MAC) of four 18 x 18
multipliers and a reciprocal unit with its own 18 x 18 multiplier. The
reference is ``model/solver.py``, which the RTL matches bit for bit, cycle
count included.

A solve runs through these steps:

1. The replica is copied from vec0 to vec1, and the peak magnitude of its
   parts is taken on the way.
2. The autocorrelation r[m], m = 0 to N-1, is computed on the MAC as exact
   integers. Lag 0 comes first, so that the loading and the block-floating
   shift are known before the other lags are rounded and stored.
3. The loaded r0 is normalized, and 1/E(0) is started in the reciprocal unit.
4. Levinson orders m = -1 to N-2 are run. Order m computes the solution
   dot product, then (for m >= 0) the prediction dot product, the reflection
   coefficient k, the new prediction error E(m+1) and its reciprocal, and the
   predictor update. It ends with the solution coefficient mu and the solution
   update.
5. The solution is normalized to 16-bit mantissas and one exponent, and is
   written to the tap buffer named by ``solve_buffer``.

The order that the reference runs, for order m with a, x and E(m) from the
previous order, is:

* gamma = sum over l = 0..m of x[l] conj(r[m+1-l]), minus b[m+1] (b = conj(s),
  normalized).
* d = gamma rounded with the exponent of E(m).
* eps = sum over l = 0..m of a[l] conj(r[m+1-l]), and k = -eps / E(m).
* E(m+1) = E(m) + Re(k conj(eps)), renormalized, and its reciprocal.
* a[l] += k conj(a[m+1-l]) for l = 0..m+1, with a[m+1] = 0 before the update.
* mu = -d / E(m+1), and x[j] += mu conj(a[m+1-j]) for j = 0..m+1.

Order -1 has no prediction step and gives x[0] = b[0] / E(0).

2. Number formats
=================

Every rounding is round half up (add half an LSB, shift right arithmetically),
followed by saturation to the 18-bit range -131072 to 131071, unless the table
says otherwise. Complex products are always A conj(B). The table below lists
the formats. Qi.f is a signed value with i integer bits (sign included) and f
fraction bits.

=====================  ============  ===============================================
Quantity               Format        Derivation
=====================  ============  ===============================================
Replica s              12-bit int    as written by ``burst_capture``
r[m]                   exact int     sum of s[n+m] conj(s[n]), at most 2^29
Loaded r0 (D0)         exact int     r0 + floor(r0 L / 256)
n                      0 to 30       bit length of D0
r'[m], m >= 1          Q1.17         round(r[m] 2^(17-n))
b'[m]                  Q1.17         conj(s[m]) 2^(16-q), q = bit length of the replica peak
E mantissa             Q1.31         in [0.5, 1), E = mantissa 2^-e, 0 <= e <= 16
1/E mantissa           Q2.16         Newton-Raphson result, at most 131071
Predictor a            Q2.16         a[0] = 1.0 exactly
Solution x             Q3.15         saturates at +-4
eps (operand)          Q1.17         round(eps 2^e)
d (operand)            Q3.15         round(gamma 2^e)
k                      Q1.17         round(eps 2^e (-1/E mantissa))
mu                     Q3.15         round(d (-1/E mantissa) 2^g), g = growth of e in this order
MAC accumulator        48-bit int    autocorrelation products enter shifted left by 16
=====================  ============  ===============================================

The prediction error is updated as
E' = floor(((E << 3) + Re(k conj(eps))) / 8), forced to 1 if not positive, then
shifted left until bit 30 is set, with e increased by the shift. If e would
exceed 16, E is held at 0.5 with e = 16, which keeps E at or above 2^-17 of the
loaded r0. With any loading of 1 or more this floor is never reached.

The reciprocal unit takes x = the top 18 bits of the E mantissa. Its seed is a
64-entry table of 9-bit values indexed by the six bits below the leading one,
y0 = round(2^16 / (129 + 2i)) 2^9. Two Newton-Raphson steps follow, each
c = (2^36 - 1 - x y) >> 18 (ones' complement of x y) and
y = min((y c) >> 17, 2^18 - 1). The result is min((y + 1) >> 1, 131071).

3. Loading
==========

The loading factor L (8 bits, 0 allowed) adds delta = floor(r0 L / 256) to the
diagonal, so L = 16 loads by 1/16 of the replica energy. The product r0 L is
formed exactly by a shift-and-add over the eight bits of L. Loading 0 is
accepted, but a long replica of nearly constant amplitude then gives a badly
conditioned system whose solution saturates the Q3.15 format.

4. Tap output
=============

With w the bit length of the largest ``|x_I|`` or ``|x_Q|``, the taps are x shifted
left by 15 - w when w <= 15, and shifted right by w - 15 with truncation toward
zero otherwise, so ``max(|t_I|, |t_Q|)`` lies in [2^14, 2^15). The exponent is

    E = 29 + n - q - w, held in 0 to 63,

so that t_true = t_mant 2^-E. An all-zero replica, or an all-zero solution,
gives zero taps and E = 0.

5. Accuracy
===========

The model's own check (``python3 model/solver.py``) compares the taps with a
double-precision solve over 3 replica kinds, N = 4, 7, 24 and 64, amplitudes
20, 300 and 2047 and L = 0 to 255. Its figures are listed below as the
worst norm-wise relative error of t.

==================  =============  ======================
Replica             Loading        Worst relative error
==================  =============  ======================
Gaussian noise      4 to 255       7.0e-4
Linear chirp        0 to 255       3.0e-4
Magnetron-like      16 to 255      1.4e-3
Magnetron-like      4              2.4e-3
Magnetron-like      0, N >= 24     saturated
==================  =============  ======================

The check draws three replicas a cell. With 120 replicas a cell,
``make accuracy`` finds errors up to 0.12 for 64-tap magnetron-like replicas
at L = 16, so the loaded range above is narrower than this table shows. The
specification, section 15.1, gives that measurement and the limit that follows
from it.

6. Vec memory map
=================

Both 256 x 64 memories use the same map. A word holds the I part in bits
[31:0] and the Q part in bits [63:32], each an 18-bit value sign-extended to
32 bits (the replica is a 12-bit value sign-extended the same way). The
regions are listed below.

=============  ========  =======================================================
Addresses      Region    Contents
=============  ========  =======================================================
0x00 to 0x3F   Replica   vec0 is written by the replica port, vec1 holds the copy
0x40 to 0x7F   r'        normalized autocorrelation, identical in both memories
0x80 to 0xBF   a         predictor
0xC0 to 0xFF   x         solution
=============  ========  =======================================================

The predictor and solution move between the memories at every order, so each
pass reads one memory and writes the other. Order m reads them from vec0 when
m is even and from vec1 when m is odd, and writes the updated vectors to the
other memory. Because r' is held in both memories, a dot product always reads
its vector from one memory and r' from the other. The final solution is in
vec1 when N is even and in vec0 when N is odd. Words beyond the current
order are stale and are never used, since the reads of a[m+1] and x[m+1] are
replaced by zero.

7. Schedule and cycle counts
============================

The MAC takes one product a cycle. Operands are loaded two cycles after the
memory address (the read data is registered in the wrapper), go through two
multiplier stages and the accumulator, and are rounded in the next cycle, so a
result is written to memory seven cycles after its read address. A read is
held back in any cycle in which a write to the same memory is due. This makes
the autocorrelation lose one cycle a lag, and it makes the solution update
take two cycles a term, because it reads and writes the same memory.

The stages are split as follows. The first stage reduces each 18 x 18 product
to a carry-save pair (Baugh-Wooley rows and six levels of 3:2 compressors,
kept modulo 2^38). The second adds the four pairs of a complex product into
its I and Q parts, applies the autocorrelation alignment and forms the
preload base. The third adds the product to the base or to the running sum.
The rounding shift and its saturation masks are decoded from the operation
in the accumulate stage and registered, so the readout cycle holds only the
shifter, an 18-bit increment and the saturation select. The peak magnitude
of the solution is taken one cycle after each solution update, from the
write registers of the vec ports. It is complete in the first cycle in which
the tap output can read it, which leaves no spare cycle for a further stage.

The count runs from the cycle in which the last replica sample is written to
the cycle in which the last tap is written, with ``solve_start`` one cycle
after that sample. It does not depend on the data or the loading.
``model.solver.cycles(N)`` replays the sequencer and gives it for every N.
The table below lists the split of the count for three tap counts.

=====  ===============================  ================  ==========  =======
N      Copy, autocorrelation, loading   Levinson orders   Tap output  Total
=====  ===============================  ================  ==========  =======
4      61                               189               8           258
24     391                              2,224             28          2,643
64     2,251                            12,081            68          14,400
=====  ===============================  ================  ==========  =======

The totals are within the budgets of 40,000 cycles (64 taps) and 12,000 cycles
(24 taps).

8. Reflection coefficient bound
===============================

The requirement allows at most 24 cycles from the last product of an order's
dot product to the first use of its reflection coefficient. The RTL meets it
because 1/E(m) is computed in the previous order, so only the rounding of eps
and one MAC pass (k = eps (-1/E)) lie between the two. The bound is measured
from the cycle in which the last eps term is loaded into the multiplier to the
cycle in which the first predictor-update product is loaded, and it is exactly
12 cycles in every order. An immediate assertion in ``rtl/solver.v`` checks it
on every order. The reciprocal of E(m+1) (17 cycles) runs during the predictor
update and only delays the solution update of short orders.

9. Ports
========

The ports follow the unit interface of the specification. The timing seen at
each port is given below, with cycle c the cycle in which the named input is
high.

=====================  ==========================================================
Port                   Timing
=====================  ==========================================================
replica_wr_*           Sample written into vec0 in cycle c+1. Accepted only while
                       ``solver_busy`` is low (an assertion flags a write during
                       a solve).
solve_start            Tap count, loading and buffer sampled in cycle c.
                       ``solver_busy`` is high from c+1. The first vec access is
                       in c+2.
vec0_*, vec1_*         Registered outputs. Read data is used two cycles after
                       the address. Never read and written in one cycle.
tap_wr_*               N writes in consecutive cycles, addresses 0 to N-1 in
                       order, ``tap_wr_buf`` equal to the sampled
                       ``solve_buffer``. Data bits [15:0] are I, [31:16] are Q.
solve_done             One-cycle pulse in the cycle after the last tap write.
                       ``solver_busy`` is low from the same cycle.
solve_exp              Valid from the ``solve_done`` cycle, held until the next.
solve_cycles           Cycles from the last ``replica_wr_en`` to the last
                       ``tap_wr_en``, saturating at 65535. Valid and held like
                       ``solve_exp``.
test_mode              Test enable of the solver's clock gate.
=====================  ==========================================================

The datapath and sequencer run on a clock gated by ``solver_busy`` or
``solve_start``. The vec and tap port registers, the cycle counter and the
outputs run on the free clock, so replica writes are taken while the solver is
idle. Every flop has an asynchronous active-low reset, and a reset (rst_dp_n)
abandons a solve without writing further taps.
