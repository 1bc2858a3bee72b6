=========================
dassie-amf Specification
=========================

1. Design
=========

dassie-amf is the adaptive matched filter of a magnetron marine radar
receiver. A magnetron's pulse changes in shape and phase from one shot to the
next, so the chip samples every transmit burst, solves a filter for that pulse
alone and filters the sweep that follows with it. The chip sits between the IF
ADC and the display processor and is built in IHP SG13G2 with a 115.2 MHz core
clock.

Real 14-bit IF samples arrive at 57.6 MSPS on the ADC's forwarded data clock.
They cross into the core clock through a small asynchronous FIFO, are mixed
down by fs/4 and decimated by two to complex 12-bit samples at 28.8 MS/s, one
every four core cycles. On an accepted trigger the first N samples are kept as
the replica and the 2,048 samples from the range start on are kept as the
sweep. The solver forms the replica's autocorrelation and solves the diagonally
loaded Toeplitz system for N taps by Levinson recursion. The convolution array
filters the sweep with those taps on LANES complex lanes, and the magnitude of
each range bin leaves the chip as a 16-bit video word beside a forwarded
57.6 MHz clock. A 10 MHz serial register ring sets the tap count, loading
factor and range start, resets the datapath and runs the memory BIST.

The main figures of the design are given in the table below.

==================== ===========================================================
Item                 Value
==================== ===========================================================
Process              IHP SG13G2, 1.2 V core, 3.3 V I/O
Core clock           115.2 MHz (8.68 ns), closed at 1.08 V and 125 C
Input                14-bit real IF, 57.6 MSPS, two's complement
Baseband             12-bit complex I/Q, 28.8 MS/s
Filter length N      4 to 64 taps, equal to the replica length
Sweep                2,048 range bins of 34.7 ns (5.2 m) each
Lanes                LANES = 2 in ``amf_chip``, 4 in the derivative
                     ``amf_chip4`` (section 16)
Output               16-bit magnitude, one word per 57.6 MHz vid_clk period
Repetition rate      1 kHz at N up to 64, 3 kHz at N up to 24 (up to 64 in
                     ``amf_chip4``)
Size                 45,133 logic cells at LANES = 2 and 58,049 at
                     LANES = 4 (synthesis without buffers, pads and
                     macros), 12 SRAM macros, 60 pads
==================== ===========================================================

LANES is a parameter of ``amf_core`` (2, 3 or 4) that sets the size of the
design. It takes its value from the define ``AMF_LANES`` of the design file
and is 2 when the define is absent. ``amf_chip`` and its ECO variant set no
define and run two lanes, the value whose cell count comes nearest the first
estimate of 31,000, and their planned size is the measured one at that count.
The four-lane derivative ``amf_chip4`` sets ``AMF_LANES=4`` (section 16).
The trial syntheses with the Kogge-Stone adder map, made before the lane
count was chosen, gave the counts below without buffers, tie cells, pads and
macros. Every value is above the planned size and below the ceiling of
62,000. The solver (about 18,700 cells) and the DDC (about 4,300) are the
largest overruns against their estimates of 11,000 and 2,500, and each lane
costs about 7,200 cells.

======= ======== ====== ===================
LANES   Cells    Flops  Logic area (um2)
======= ======== ====== ===================
2       45,043   5,507  638,571
3       52,611   5,914  726,230
4       59,471   6,313  809,449
======= ======== ====== ===================

The rows for LANES = 3 and 4 remain estimates. The derivative's synthesis at
four lanes (run c4-synth-01) gives 58,049 cells, 6,338 flops and 789,306 um2,
so the two lanes that it adds cost about 6,460 cells each (section 16.3).

The synthesized netlist that the sign-off command's size check reads holds
87,796 instances at LANES = 2 (87,766 counted by that check in run
signoff-01, against its bar of 1.5 x 62,000 = 93,000). Of these, 42,585 are
buffers that ABC maps for fanout and load (27,851 ``buf_1``, 7,038 ``buf_2``,
4,138 ``buf_4``, 3,159 ``buf_8`` and 399 ``buf_16``). The rest are 34,314
logic gates, 5,185 inverters, 5,531 flops, 106 clock gates, 3 tie cells, 60
pads and 12 macros. The floorplan stage removes ABC's buffers and counts
45,133 logic cells, because placement-driven repair buffers the placed
netlist better than a wire-load estimate does. The cells of the final
netlist by class are listed in section 11.4.

The chip is one level, ``amf_chip``, which holds the pad ring and the core
module ``amf_core`` with its twelve SRAMs. It is placed and routed flat, so the
IR-drop limit and the timing budgets are not shared out between levels, and
the sign-off timing is the flat timing. The derivative ``amf_chip4`` is built
the same way from the ECO variant's RTL, as a separate level with its own
outline.

RTL freeze. The RTL is frozen as of commit b0c6edf. The one later change to
``rtl/``, which makes LANES follow the define, leaves the synthesized
netlists of ``amf_chip`` and its ECO variant unchanged in content (run
rebuild-01, section 16.1). The first full pass (runs place-04 to signoff-01 in
``runs/``) called for no further RTL change: the last half-cycle path from
the vid_clk divider was closed in the clock tree, every register path met
setup after placement, and the misses left after routing lie in placement,
repair, the power grid and the test-mode timing, not in the logic depth. At
53% utilization the routed cell area (859,071 um2 with 925,099 um2 of macros)
gives a die of 2,892 x 2,313 um (6,689,196 um2). From the freeze
on, an RTL change needs a reason from a report, a review finding or a failing
test, and a late change is made as a metal-only change on the frozen
database, with its RTL as a patch.

2. Data Path
============

2.1 Units
---------

The modules of ``amf_core`` are listed below in data-flow order. The reset
nets are defined in section 8.

================== ============= ============= ==============================================================
Module             Clock         Reset         Function
================== ============= ============= ==============================================================
``adc_capture``    adc_clk       rst_adc_n     Input registers, trigger synchronizer and mark, FIFO write
``cdc_fifo``       adc_clk, clk  rst_adc_n,    8-entry asynchronous FIFO of 15-bit words, Gray pointers
                                 rst_fe_n
``ddc``            clk           rst_fe_n      fs/4 mixing and half-band decimation to 12-bit I/Q
``burst_capture``  clk           rst_dp_n,     Trigger acceptance, replica and bank writes, sweep records,
                                 rst_fe_n      drop counter
``solver``         clk           rst_dp_n      Autocorrelation and Levinson recursion on one complex MAC
                                               and a reciprocal unit
``conv_array``     clk           rst_dp_n      Sweep start, bank and tap reads, set select, rotation,
                                               pacing, LANES instances of ``conv_lane``
``magnitude``      clk           rst_dp_n      Magnitude of each lane output, scaled, rounded, saturated
``video_out``      clk           rst_dp_n      16-entry video FIFO, vid_clk divider, output registers
``reg_ring``       ring_clk, clk rst_ring_n,   Serial register ring, update handshake, configuration and
                                 rst_core_n    status registers
``mbist``          clk (gated)   rst_core_n    March C- controller and broadcast, active flag
Wrappers                                       SRAMs, clock gates, synchronizers, reset synchronizers
================== ============= ============= ==============================================================

2.2 ADC Capture and Clock Crossing
----------------------------------

``adc_capture`` registers adc_data on every rising edge of adc_clk. The
trigger input is synchronized into adc_clk by a two-stage synchronizer, and a
rising edge of the synchronized signal marks the sample registered on the same
edge. Counting samples by the adc_clk edge that registers them, a trigger that
rises after the edge of sample n-1 and before the edge of sample n marks
sample n+1. A rise inside the synchronizer's setup and hold window at the edge
of sample n can move the mark one sample later.

Each sample travels with its mark as a 15-bit word (bit 14 is the mark)
through ``cdc_fifo``. The FIFO has eight entries, and its pointers cross in
Gray code through two-stage synchronizers. The read side takes at most one
word per core cycle, which is twice the nominal write rate, so the FIFO runs
almost empty and cannot overflow while both clocks are within their specified
frequencies. It holds at most two words at the specified clocks. A word
reaches the DDC two to three clk cycles after the edge that writes it, plus one
cycle for the read register. A write into a full FIFO drops the sample,
and an assertion on the write clock reports it. This can only happen when clk
stops or runs far below its frequency. A trigger mark travels with its sample,
so a trigger whose marked sample is dropped is lost: it is neither accepted
nor counted as dropped.

2.3 Down-Conversion
-------------------

``ddc`` multiplies the real samples by exp(-j pi n / 2) and filters them with
a 23-tap half-band filter, keeping every second output. Because the mixer
sequence is 1, -j, -1, j and the half-band filter's even taps are zero apart
from the centre, I is formed from the centre tap alone and Q from the six pairs
of odd taps. The coefficients in units of 2^-14 are shown below.

=========================== =====================================
Tap offset from the centre  Coefficient
=========================== =====================================
0                           4063
+-1                         2546
+-3                         -747
+-5                         344
+-7                         -161
+-9                         66
+-11                        -21
=========================== =====================================

Each sum is exact. It is multiplied by (-1)^i for output i, rounded to an
integer at bit 14 by convergent rounding (ties to even) and saturated to -2048
and 2047. The response relative to the ADC rate fs is given below.

=============================== ======================================
Figure                          Value
=============================== ======================================
DC gain                         8117 / 2^14 = 0.4954
Passband, 0 to 0.18 fs          Gain 0.4954 to 0.4965
Stopband, 0.32 fs to 0.5 fs     At least 59 dB down
Passband at the ADC             14.4 MHz plus or minus 10.4 MHz
Full-scale tone in passband     2,036 LSB peak at the output
=============================== ======================================

The gain is set just below one half, so that a tone of amplitude 8,191
anywhere in the passband stays inside 12 bits together with its image. Inputs
outside the passband can reach the saturation limits, and the Q path does so
on full-scale noise.

A mark is judged on the clk edge that would register output 0 of its
record, and the trigger is dropped if the capture is busy (``capture_busy``)
then. Otherwise the marked sample restarts the mixer and decimator phase, and
output 0 of the new record is flagged ``ddc_mark``. Output i of a record is centred on ADC sample m + 2i, where m
is the marked sample, and reads
eleven samples on each side of it, so a record's outputs depend only on the raw
samples and their index relative to the mark, never on the state left by the
previous record. The one exception is a mark less than 12 samples after the
first sample written after a reset, whose record reads zeros in place of the
missing history. Output i appears 7 clk cycles after the FIFO delivers sample
m + 2i + 11. A mark judged while the capture is busy does not move the
phase. It is carried to the next output, and ``burst_capture``
drops that trigger.

2.4 Burst Capture
-----------------

``burst_capture`` receives the DDC stream and decides on each ``ddc_mark``
whether to accept the trigger (section 5.2). On an accepted trigger it latches
the sweep record of the set to be written, writes the first N outputs
(i = 0 to N-1, counted from the marked output) to the solver's replica
port, and writes outputs i = range_start + b, b = 0 to 2,047, to bank
(b mod 4) of the set at word address b >> 2. Replica and sweep may overlap
when range_start is below N, and the overlapping samples are then written to
both places. The write ports are registered and follow the DDC output by one
cycle. solve_start is a one-cycle pulse in the cycle after the replica write of
address N-1, with the set index as the tap buffer. capture_busy rises in the
cycle after the accepted mark and falls in the cycle after the output of
bin 2,047. A record takes range_start + 2,048 DDC outputs, which is at most
6,143 outputs or 24,572 core cycles (213 us), and it ends with ADC sample
m + 2 (range_start + 2047) + 11.

2.5 Filter Solver
-----------------

The solver computes taps t[k], k = 0 to N-1, that solve

    (R + delta I) t = conj(s),   R[k][l] = r[l-k],   r[m] = sum_n s[n+m] conj(s[n])

with s the replica in LSB units. The loading is delta = floor(r[0] L / 256),
where L is the 8-bit loading factor, so the reset value L = 16 loads the
diagonal by 1/16 of the replica energy. All arithmetic runs on one complex
multiply-accumulate of four 18 x 18 multipliers and a reciprocal unit with its
own 18 x 18 multiplier. A solve runs through these steps:

1. The replica is copied from ``u_vec0`` to ``u_vec1``, and the peak magnitude
   of its parts is found on the way.
2. The autocorrelation r[m], m = 0 to N-1, is computed as exact integers, lag 0
   first, so that the loading and the block-floating shift are known before
   the other lags are rounded and stored.
3. The loaded r[0] is normalized, and the reciprocal of the first prediction
   error is started.
4. Levinson orders m = -1 to N-2 are run. Each order forms the solution dot
   product and, from order 0 on, the prediction dot product, the reflection
   coefficient, the new prediction error and its reciprocal, and the predictor
   update. It ends with the solution coefficient and the solution update.
5. The solution is normalized to 16-bit mantissas with one exponent and
   written to the tap buffer of the set, N words in consecutive cycles.

The reciprocal unit normalizes the prediction error, looks up a 9-bit seed
from the six bits below the leading one and runs two Newton-Raphson steps on
its own multiplier. Each order takes at most 24 cycles from the last product
of its dot product to the first use of its reflection coefficient, and the
recursion cannot be pipelined around that path. The reciprocal of each error
is computed during the previous order, so only the rounding of the dot product
and one multiply lie on the path, which takes exactly 12 cycles in every
order. An assertion in the solver checks the bound on every order.

The taps are scaled so that the largest I or Q part lies in [2^14, 2^15),
and the exponent E is returned to the set's sweep record, so that
t_true[k] = t_mant[k] 2^-E. An all-zero replica or solution gives zero taps
and E = 0. The count of a solve does not depend on the data or the loading.
A loading of 0 is accepted, but a long replica of nearly constant amplitude
then gives a badly conditioned system whose solution saturates (section 15.1). The solver's
clock is gated by its activity, and a datapath reset abandons a solve without
writing further taps.

2.6 Convolution Array
---------------------

``conv_array`` filters one sweep at a time. Output bins are computed in groups
of LANES bins. Group g covers bins r = g LANES to r + LANES - 1, and at tap k
lane j needs sample x[r + j + k]. The four banks of the filtering set are read
at once every cycle of a group, one word each, and the rotation by
(r + k) mod 4 puts the four samples in lane order. A bank below the rotation
reads the next word. A sample beyond bin 2,047 reads as zero, because its word
address would otherwise wrap to the start of the sweep.

The tap word for tap k is read from the tap buffer of the same set and
broadcast to every lane. Set select, zero padding, rotation and tap select
take the cycle after the wrapper's read register. Each ``conv_lane`` splits
its 12-bit sample into a signed upper and an unsigned lower half of six bits,
forms eight 6 x 16 partial products in the first stage, combines them into
29-bit products in the second, and adds the product into 36-bit I and Q
accumulators in the third, whose add and feedback close in one cycle. The
first tap of a group loads the product instead of adding it. The lanes and
their input registers run on a clock gated from the cycle after the sweep
starts until it ends, and test_mode holds the gate open.

The pipeline from a read address to the video FIFO is 13 cycles long, as
listed below. Cycle 0 is the cycle in which the read addresses are driven.

======== ============== ================================================
Cycle    Unit           Work
======== ============== ================================================
-1       conv_array     Word index, rotation and zero flags
0 to 1   wrapper        Macro access, wrapper read register
2        conv_array     Set select, zero padding, rotation, tap select
3 to 5   conv_lane      Partial products, complex product, accumulate
6 to 12  magnitude      Serialize, absolute values, ordering, estimate,
                        rounding, right shift, left shift and saturation
13       video_out      Word written into the FIFO
======== ============== ================================================

After the last tap of a group the LANES results are passed to ``magnitude``
with the number of results to keep. At three lanes the last group would make a
bin 2,048, which is discarded, so every sweep sends exactly 2,048 words in bin
order.

2.7 Magnitude and Video Output
------------------------------

``magnitude`` serializes each group's results in bin order and forms, for
A = max(abs(yI), abs(yQ)) and B = min(abs(yI), abs(yQ)),

    m = max(A, A - (A >> 3) + (B >> 1))

with truncating shifts. The estimate lies within -3.0% and +0.8% of the true
magnitude. The word is then scaled by the record's tap exponent, rounded and
saturated to 16 bits as given in section 3.

``video_out`` holds a 16-entry FIFO of 16-bit words and the output registers.
vid_clk is a divide-by-two register on the falling edge of clk. The output
registers load on a rising clk edge only while vid_clk is high, at most one
word per vid_clk period, so vid_data and vid_valid change only in the high
phase of vid_clk. The port protocol is given in the interface specification,
section 3.

2.8 Register Ring and MBIST
---------------------------

``reg_ring`` is a 104-bit serial shift register on ring_clk, with a shadow of
the configuration on the ring side and the configuration and status registers
on the clk side. The two sides exchange a frame's configuration and a status
snapshot through a toggle handshake. ``mbist`` runs March C- on all twelve
macros in parallel through their BIST ports (section 9.3). The frame protocol
and the register map are given in the interface specification, section 4.

3. Number Formats and Scaling
=============================

The format of every quantity on the data path is listed below. The model and
the RTL agree bit for bit on all of them.

========================= ===================================== ==============================================
Quantity                  Format                                Scale
========================= ===================================== ==============================================
ADC sample                14-bit two's complement               Full scale -8192 to 8191
DDC output I, Q           12-bit two's complement each          DC gain 0.4954, 2,036 LSB for a full-scale tone
Replica s[n]              As the DDC output                     LSB units
Autocorrelation r[m]      Exact integer, complex                Sum of N products of 12-bit complex samples
Loading delta             Integer                               floor(r[0] L / 256)
Tap mantissa              16-bit two's complement I and Q       t_true = t_mant 2^-E
Tap exponent E            6-bit unsigned, 0 to 63               One per sweep, in the sweep record
Lane accumulator y        36-bit two's complement I and Q       Exact sum of N products t_mant x
Magnitude m               36-bit unsigned                       Same scale as y
Video word v              16-bit unsigned                       m 2^(15-E), rounded, saturated to 65,535
========================= ===================================== ==============================================

The solver works in block floating point on 18-bit operands. Every rounding
in it adds half an LSB and shifts right arithmetically, and is followed by
saturation to -131,072 to 131,071. Complex products are formed as A conj(B).
The solver's formats are listed below, where Qi.f is a signed value with i
integer bits, sign included, and f fraction bits.

===================== ============ ========================================================
Quantity              Format       Derivation
===================== ============ ========================================================
r[m]                  Exact int    At most 2^29
Loaded r[0], D0       Exact int    r[0] + floor(r[0] L / 256), bit length n of 0 to 30
r'[m], m >= 1         Q1.17        round(r[m] 2^(17-n))
b'[m]                 Q1.17        conj(s[m]) 2^(16-q), q the bit length of the replica peak
Prediction error      Q1.31        Mantissa in [0.5, 1) with exponent e, 0 <= e <= 16
Reciprocal            Q2.16        Newton-Raphson result, at most 131,071
Predictor a           Q2.16        a[0] = 1.0 exactly
Solution x            Q3.15        Saturates at plus or minus 4
Reflection k          Q1.17        Dot product times the negated reciprocal, rounded
MAC accumulator       48-bit int   Autocorrelation products enter shifted left by 16
===================== ============ ========================================================

With w the bit length of the largest part of x, the taps are x shifted left by
15 - w, or right by w - 15 with truncation toward zero, and the exponent is
E = 29 + n - q - w, held in 0 to 63. The prediction error is updated as
floor((8 E + Re(k conj(eps))) / 8), forced to 1 if not positive and
renormalized. Its exponent is held at 16 if it would grow beyond, which keeps
the error at or above 2^-17 of the loaded r[0], and any loading of 1 or more
never reaches that floor.

The accumulator width follows from the operands. The tap parts are below 2^15
and the sample parts at most 2^11 in magnitude, so each part of a complex
product is below 2 x 2^15 x 2^11 = 2^27, and 64 of them below 2^33. The sum
needs 34 bits with its sign, and 36 bits hold it exactly. The magnitude
estimate is below 1.375 A, which also fits in 36 bits.

The taps solve the system in true units when scaled by 2^-E, so the filter
output in true units is y 2^-E. The video word fixes that output's scale at
2^15. With s = E - 15 the word is

- v = (m + 2^(s-1)) >> s for s > 0,
- v = m for s = 0,
- v = m << -s for s < 0,

and the result is saturated to 65,535. A right shift of more than 37 clears
every magnitude and is capped there. A video word of 32,768 is a filter output
of 1 in true units (y 2^-E = 1). The scale of the video does not depend on the pulse power,
because the taps scale as 1/(N A) for a replica of amplitude A and the exponent
carries that factor.

4. Memories
===========

4.1 Instances
-------------

All twelve SRAMs are kit macros behind wrappers (``sram_512x32``,
``sram_256x64``, ``sram_64x64``), each with its macro as ``u_macro``. They
are listed below with their orientation and use. In R0 every signal pin is on
the bottom edge of the macro, and MX puts them on the top edge.

====================== ================================ ====== ======================== =============================================
Instances              Macro                            Orient Size (um)                Use
====================== ================================ ====== ======================== =============================================
u_bank_a0 to a3        RM_IHPSG13_1P_512x32_c2_bm_bist  R0     416.64 x 191.34          Sweep set A (set 0), one bank each
u_bank_b0 to b3        RM_IHPSG13_1P_512x32_c2_bm_bist  MX     416.64 x 191.34          Sweep set B (set 1), one bank each
u_taps0, u_taps1       RM_IHPSG13_1P_64x64_c2_bm_bist   MX     784.48 x 64.36           Tap buffers 0 and 1
u_vec0, u_vec1         RM_IHPSG13_1P_256x64_c2_bm_bist  R0     784.48 x 118.78          Replica and solver vectors
====================== ================================ ====== ======================== =============================================

4.2 Memory Map
--------------

The sweep banks hold one complex sample a word. Bin b of a sweep is stored in
bank (b mod 4) of its set at word address b >> 2. The tap buffers hold one tap
a word at address k, and tap buffer s belongs to set s. The word layouts are
given below. Bits not listed are written as zero.

========================== ============= ==============================================
Memory                     Bits          Content
========================== ============= ==============================================
Sweep bank, 512 x 32       11:0          I, 12-bit two's complement
\                          27:16         Q, 12-bit two's complement
Tap buffer, 64 x 64        15:0          Tap I mantissa, 16-bit two's complement
\                          31:16         Tap Q mantissa, 16-bit two's complement
\                          63:32         Zero
========================== ============= ==============================================

The exponent E is not stored in the tap buffer. It travels in the sweep
record (section 5.1).

Both vector memories use the map below. A word holds the I part in bits 31:0
and the Q part in bits 63:32, each an 18-bit value sign-extended to 32 bits.
The replica is a 12-bit value sign-extended the same way.

============ ========== ==================================================================
Addresses    Region     Content
============ ========== ==================================================================
0x00 - 0x3F  Replica    Written into ``u_vec0`` by the capture, copied to ``u_vec1``
0x40 - 0x7F  r'         Normalized autocorrelation, the same in both memories
0x80 - 0xBF  a          Predictor
0xC0 - 0xFF  x          Solution
============ ========== ==================================================================

The predictor and the solution move between the two memories at every order.
Order m reads them from ``u_vec0`` when m is even and from ``u_vec1`` when m
is odd, and writes them to the other memory. Because r' is held in both, a dot
product always reads its two vectors from different memories. A read is held
back in any cycle in which a write to the same memory is due.

4.3 Access Rules
----------------

Each wrapper gates its macro's clock with men or the BIST's active flag, and
A_CLK and A_BIST_CLK share that one net, because the kit's Liberty times A_DOUT
only from A_CLK. A_DLY is tied high. The read data is registered in the
wrapper by flops placed at the macro's pin edge, because the 512 x 32 macro's
clock-to-output at the slow corner is 6.4 to 6.5 ns (5.2 ns for the other two)
against an 8.68 ns period. An address given in cycle c therefore returns its
data in cycle c + 2.

Every macro has one writer and one reader at a time, as listed below. The set
and tap buffer written by the capture and the solver are never the ones read by
the lanes, so no macro is written and read in one cycle. An RTL assertion
checks this.

================== ==================================== =======================================
Macro              Written by                           Read by
================== ==================================== =======================================
Banks of set s     ``burst_capture`` while capturing s  ``conv_array`` while filtering s
Tap buffer s       ``solver`` while solving for set s   ``conv_array`` while filtering s
u_vec0, u_vec1     ``burst_capture`` (replica),         ``solver``
                   ``solver``
All twelve         ``mbist`` during MBIST only          ``mbist`` during MBIST only
================== ==================================== =======================================

5. Sweep Control
================

5.1 Sweep Records
-----------------

Each set has a sweep record. At an accepted trigger the record of the set to
be written is loaded with the tap count (clamped, section 5.3), loading factor
and range start, and its valid flag is cleared. The capture registers the
configuration once before use, so an update in the cycle of a trigger may
wait for the next trigger, and a record never mixes two updates.
When the solve for the set finishes, the record takes the exponent E and valid
is set. The lanes take the tap count and exponent from the record of the sweep
they filter, and the tap buffer is exchanged only at the start of a sweep. A
configuration written through the ring therefore takes effect at the next
accepted trigger, and a sweep is always filtered with the taps and tap count of
its own replica.

A set is ready to filter when its capture and its solve are both done. Sets
alternate 0, 1, 0 and so on, one per accepted trigger, starting with set 0
after every datapath reset, and are
filtered in the order they were captured. Every valid flag is cleared by a
datapath reset, including the soft reset held during MBIST, so no video is sent
from a set that was not captured since the last reset or MBIST.

5.2 Trigger Acceptance
----------------------

A trigger is accepted on its ``ddc_mark`` only if all of the following hold:

- rst_dp_n has been released for at least one cycle,
- the capture is idle in that cycle and was idle in every cycle since the
  previous DDC output,
- the solver is idle,
- the set to be written (the other set than the last accepted) is free, that
  is neither waiting to be filtered nor being filtered.

A trigger that fails any condition is dropped, and ``drop_count`` increments.
The counter is 16 bits wide, saturates at 65,535 and is cleared only by
rst_fe_n (rst_n or dp_reset), so it also counts triggers refused during MBIST.
A dropped trigger changes no record or buffer. The DDC may still restart its
phase on it, which affects no record because none is being captured.

The second condition covers a mark that the DDC carried to a later output
because its own sample fell between outputs. The DDC judged that mark while
the capture may still have been busy, so a trigger whose mark reaches the DDC
output within one output period of the end of a capture can be dropped.

5.3 Tap Range and Clamping
--------------------------

The tap count is 4 to 64. The 7-bit ring value is clamped when it is latched
into a record, so 0 to 3 become 4 and 65 to 127 become 64. The ring field
itself reads back as written. The replica is as long as the filter. The lanes
clamp the record's value again, so that no value can make a sweep endless.

5.4 Lane Schedule and Pacing
----------------------------

A sweep starts when its set is ready, the lanes are idle and the video output
is idle (section 5.5). Groups are issued back to back in bin order, and a
group starts no sooner than

    P = max(N, 2 LANES)

cycles after the previous one. The LANES words of a group are written into
the video FIFO on consecutive cycles, and because the FIFO puts no
back-pressure on the lanes, successive groups are written exactly P cycles
apart. The lanes then make at most LANES words every
2 LANES cycles, which is one word per vid_clk period, the rate at which the
video port drains. The video FIFO therefore cannot overflow at any tap count,
and no sweep is shorter than 2,048 x 2 = 4,096 cycles.

5.5 Start-of-Sweep Gap
----------------------

A sweep starts only on ``video_idle``, which is high after 64 output load
edges in a row at which the video FIFO was empty, and falls in the cycle after
the next FIFO write. Every sweep at the video port, the first after reset
included, is therefore preceded by a gap of at least 64 vid_clk periods with
vid_valid low. Within a sweep the longest gap is set by the pacing period of
at most 64 cycles, and stays below 32 vid_clk periods (30 at two lanes and
64 taps), so a receiver can take a gap of 64 periods or more as the start of
a sweep.

6. Throughput
=============

6.1 Budgets
-----------

The budgets are the repetition intervals at 115.2 MHz: 115,200 cycles at
1 kHz for N up to 64, and 38,400 cycles at 3 kHz for N up to 24. The solve
budgets of 40,000 and 12,000 cycles are set by the requirements. The solve is
counted from the last replica sample written to the last tap written,
autocorrelation included. The sweep is counted from the first bank read to the
write of the last word into the video FIFO, both cycles included. The video
FIFO puts no back-pressure on the lanes, so with G = ceil(2048 / LANES),
P = max(N, 2 LANES) and K = 2048 - (G - 1) LANES results in the last group,

    sweep_cycles = (G - 1) P + N + 12 + K.

The testbench prints a FIGURE line for each row below from the ring's
solve_cycles and sweep_cycles fields, and each is held as a goal by the
sign-off configuration. The planned figures are those of the formula above and
of the reference model's solver, which replays the solver's sequencer cycle by
cycle. A solve at N = 4 takes 258 cycles.

=============== ======== ============ ============ ============
Figure          Budget   LANES = 4    LANES = 3    LANES = 2
=============== ======== ============ ============ ============
solve64_cycles  40,000   14,400       14,400       14,400
solve24_cycles  12,000   2,643        2,643        2,643
sweep64_cycles  115,200  32,784       43,726       65,550
sweep24_cycles  38,400   12,304       16,406       24,590
=============== ======== ============ ============ ============

The shortest sweep, at N = 4 and four lanes, takes 4,108 cycles, which is the
2,048 words at the video port's one word per two cycles plus the pipeline.

6.2 Repetition
--------------

A trigger is accepted when the capture and the solve of the previous accepted
trigger are done and the sweep of the one before that has ended, because that
sweep used the set now to be written. With triggers T cycles apart, a capture
time C = 4 (range_start + 2048), a solve starting about 4 N cycles after the
mark and a sweep time S, every trigger is accepted when

- C < T and 4 N + solve_cycles < T,
- S + 133 <= T, because sweeps run one at a time and consecutive sweeps start
  S + 132 or S + 133 cycles apart,
- max(C, 4 N + solve_cycles) + 128 + S < 2 T, where 128 cycles are the
  shortest start gap.

At the largest range start C is 24,572 cycles. At two lanes, 3 kHz and 24
taps the third condition gives 24,572 + 128 + 24,590 = 49,290 cycles against
76,800, and at 1 kHz and 64 taps 24,572 + 128 + 65,550 = 90,250 against
230,400; the second gives 24,723 against 38,400 and 65,683 against 115,200.
At four lanes even a 64-tap filter meets the 3 kHz interval (32,917 and
24,572 + 128 + 32,784 = 57,484 cycles against 38,400 and 76,800, and 256 +
14,400 cycles of replica and solve against 38,400), and the workload run of
the four-lane derivative uses that interval (section 16.2).

7. Clocks
=========

7.1 Clock Domains
-----------------

The clocks are listed below by their SDC names.

========= ============================ ============= ========= ===================================================
Clock     Source                       func, mbist   shift     Domain
========= ============================ ============= ========= ===================================================
clk       Pad ``clk``, east            8.68 ns       50 ns     Everything not listed below
adc_clk   Pad ``adc_clk``, west        17.36 ns      50 ns     ``adc_capture``, FIFO write side, trig synchronizer
ring_clk  Pad ``ring_clk``, east       100 ns        50 ns     Ring shift, shadow and status holding registers
vid_clk   clk divided by two, pad      17.36 ns      none      Output timing only
          ``vid_clk``, south
========= ============================ ============= ========= ===================================================

The clock uncertainty is 0.26 ns for setup and 50 ps for hold in every mode.
clk may have a duty cycle of 45% to 55%, so every transfer between a rising
and a falling edge of clk, and from clk to vid_clk, carries another 5% of the
clk period for setup and for hold (0.434 ns in func and mbist, 2.5 ns in
shift). The half-cycle paths in ``video_out``, from the falling-edge vid_clk
divider to the rising-edge FIFO and output logic, are timed with that margin.
adc_clk and ring_clk are asynchronous to clk and run continuously. The shift
mode drives clk, adc_clk and ring_clk in phase at 20 MHz. vid_clk is not a
clock in shift, because its divider is a scan flop and its pad carries chain
data.

7.2 Crossings
-------------

Every signal that crosses between clocks does so by one of the schemes below.
Each crossing path has a maximum delay of one core period (8.68 ns), with
clock latency ignored and its hold check removed. The same bound applies from
the trig and rst_n pads to their synchronizers. The exceptions name each
synchronizer's first stage, or for the asynchronous clears of ``reset_sync``
and of the vid_clk divider's two release stages only the stages' clear pins,
so the hop from every first stage to its second keeps its setup and hold
checks.

==================================== ====================================================================
Crossing                             Scheme
==================================== ====================================================================
FIFO pointers, both ways             Gray code through ``sync_2ff``
FIFO storage to the read register    Unsynchronized, written at least two clk edges before its pointer
                                     arrives
trig to adc_clk                      ``sync_2ff``, then the edge detector in ``adc_capture``
Ring request and acknowledge         Toggles through ``sync_2ff``
Ring shadow and status snapshot      Unsynchronized, held stable from their toggle until the other side
                                     has seen it through two flops
rst_n to each clock                  ``reset_sync``, asynchronous assert, release on its own clock
dp_reset, mbist_active to the        Asynchronous clear of ``reset_sync``, release on its own clock
front-end, datapath and ADC resets
==================================== ====================================================================

7.3 Video Clock Phase
---------------------

vid_clk rises on the falling clk edge at 4.34 ns. The output registers load on
the clk rise at 8.68 ns while vid_clk is high, and the receiver captures on the
next vid_clk rise at 21.70 ns. That leaves 21.70 - 8.68 - 7.8 = 5.2 ns for
setup against the 7.8 ns output delay and 8.68 - 4.34 = 4.3 ns for hold, both
before OCV. vid_clk and the data leave through the same pad type with the same
load, so the pad delays cancel. The path is timed as a multicycle path of 2 for
setup and 1 for hold, both with -start. These margins assume a clk duty cycle
of 50%. At a duty cycle d the setup margin is 0.88 + 8.68 d ns and the hold
margin 8.68 (1 - d) ns, and sign-off times the path at 45% for setup and 55%
for hold (section 7.1).

7.4 Clock Structure
-------------------

Each clock enters at its own pad and is distributed by its own tree, built at
the clock tree stage. The clk tree serves the whole core, and its insertion
delay is balanced to the register banks at the macro pin edges and to the
video output registers. The adc_clk tree is short and local to the west end of
the lane channel, and the ring_clk tree serves the ring side of ``reg_ring``
at the east end. vid_clk is defined as a generated clock on its output port,
because the receiver times the video bus against the clock at that pin. The
falling-edge vid_clk divider takes its clock from the root of the clk tree
through repeaters, so that it is clocked before the video logic that its
half-cycle paths reach, and a delay chain added after the closing rounds
keeps it within 1.1 ns of the mean clock latency of the clk registers on
port paths in shift, where its pad carries chain data.

All clock gates are ``sg13g2_slgcp_1``, 106 of them at two lanes and at
four. They come from the ``clock_gate`` wrapper in the RTL (each SRAM
wrapper, the lanes, each video FIFO entry, the solver and the MBIST
controller) and from synthesis, which puts every group of four or more flops
that share an enable behind one gate. The test enables of the wrapper's
gates take test_mode and those of the inferred gates take scan_en, so every
gate passes its clock in shift, and in test_mode with scan_en low only the
wrapper's gates are held open.

7.5 Skew Budget
---------------

A register's latency is the delay of its clock from the clock pin of the chip
to the register's clock pin, counted from the edge that clocks it. The skew of
a path is the latency of the capturing register less that of the launching
register, so a positive skew is a late capture. Late latencies are taken at
the slow corner and early ones at the fast corner. Every timing check of the
chip derates cell and net delays by 5% late and early (OCV), and where a window
below is compared with measured delays, 5% of each delay involved is taken
off it.

Skew counts only between the launching and capturing registers of a timed
path (local skew). A path with data delay d between registers with setup time
t_s and hold time t_h meets its checks on clk while its skew s satisfies the
two conditions below.

    -s <= 8.68 - 0.26 - d_max - t_s      setup, slow corner
     s <= d_min - t_h - 0.05             hold, fast corner

No fixed limit is set on local skew, because the room of each path is its own
slack. A direct hop between two flops has a clock-to-output delay of 0.13 ns
and a hold time of -0.10 ns at the fast corner, so it takes 0.13 + 0.10 - 0.05
= 0.18 ns of positive skew before it needs hold delay. The crossings and bounds
of section 7.2 ignore clock latency and have no local skew.

The ADC bus is registered by ``sample_q`` in ``adc_capture``, and its budget
is counted at the pins. For a bus register with adc_clk latency L and a delay
d from its data pin to D, both counted from the pins, the setup and hold
checks bound the capture offset L - d. The bus is bound by hold, because the
adc_clk tree is deeper than the wire from a data pad, and the data paths carry
the hold delay. The video registers (``vid_data`` and ``vid_valid`` in
``video_out``) are judged against the vid_clk divider, whose output leaves
through the same pad type. Their skew is the register's latency less the
divider's, with the divider counted from the falling clk edge, and the
margins of section 7.3 are taken at the worst duty cycle of clk, 45% for setup
and 55% for hold. The windows are listed below, before the registers' own
setup and hold times and before the OCV allowance.

========= ===================== ===================================== =====================================
Bus       Measure               Lower limit                           Upper limit
========= ===================== ===================================== =====================================
ADC       L - d                 7.0 + 0.26 - 17.36 = -10.10 ns        1.0 - 0.05 = +0.95 ns (hold)
                                (setup)
Video     L - L of the divider  -(8.68 x 0.45 - 0.05) = -3.86 ns      0.88 + 8.68 x 0.45 - 0.26 = +4.53 ns
                                (hold)                                (setup)
========= ===================== ===================================== =====================================

Each SRAM is clocked with the registers that capture its read data, found
from A_DOUT through at most three gates, and its latency must lie within
0.15 ns of their mean. A 512 x 32 bank takes about 6.45 ns from A_CLK to
A_DOUT at the slow corner, 6.77 ns with the derate, which leaves
8.68 - 0.26 - 6.77 = 1.65 ns for the wire, the read logic and the register's
setup. A macro clock later than its readers takes that room directly and adds
to the hold of the macro's inputs, whose hold times reach 1.38 ns at the slow
corner. The limit gives the macro clock a tenth of the read room, and the same
limit applies early, where the offset costs setup at the macro's inputs.

Useful skew is added on purpose by the ECO stage. A leaf buffer that drives
only flops and holds a failing setup endpoint is delayed by a chain of
``sg13g2_buf_2`` named ``clkskew_*``, about 0.11 ns a stage at the slow corner
and at most six stages (0.66 ns, 7.6% of the period). The delay must not
exceed the setup slack of any path launched from the leaf's registers, nor the
hold slack of any path into them, less a margin of 0.08 ns. A leaf that also
clocks a macro or a clock gate is never delayed. The local rule above then
holds every path of the moved registers, since their neighbours' slack
already bounds the move.

The spread of a clock is its latest latency less its earliest over the
registers on its rising edge. It is recorded with and without the useful-skew
offsets, and it is not a limit, because registers that share no path may
differ freely and the paths that they share are held by the local rule. The
offset of a register is the delay of the ``clkskew_*`` chains on its clock
path, from the first chain input to the pin that the chain drives. The latest
latency of each clock without these offsets is limited to half its period
(4.34 ns for clk), which holds the OCV of two unshared branches of the tree to
5% of 2 x 4.34 = 0.43 ns. The offsets are not counted against it, because a
leaf near the latest latency could otherwise take no useful skew, and the
slack of every path that an offset moves already bounds it. The falling-edge
vid_clk divider is left out of the spread and the insertion delay, since the
video window judges it.

The layout check measures the items below. It reads the SPEF beside the
database when there is one, for both corners, and placement estimates
otherwise, and it prints which.

===================== ============================================================ ==========================
Item                  Measure                                                      Limit
===================== ============================================================ ==========================
skew_local_setup      Skew of the worst setup path into every register endpoint    no path with negative
                      of clk, adc_clk and ring_clk, slow corner                    slack and negative skew
skew_local_hold       Skew of the worst hold path into the same endpoints, fast    no path with negative
                      corner                                                       slack and positive skew
port_adc              L - d of each ADC bus register, slow and fast corner         ADC window
port_video            Skew of each video register against the divider, slow and    video window
                      fast corner
sram_clock            Each macro's latency against the mean of its read registers  within 0.15 ns
useful_skew           Stages of each ``clkskew_*`` chain                           at most 6
skew_spread_<clock>   Spread with and without the useful-skew offsets              recorded
insertion_<clock>     Latest latency at the rising-edge registers, without the     half the period
                      useful-skew offsets
===================== ============================================================ ==========================

8. Resets
=========

8.1 Reset Nets
--------------

All flops have an asynchronous active-low reset. Each reset net is released
synchronously by its own ``reset_sync`` (two flops), which asserts at once and
releases on the second edge of its clock. The nets are listed below.

============ ========= ====================================== =====================================================
Net          Clock     Asserted by                            Resets
============ ========= ====================================== =====================================================
rst_core_n   clk       rst_n                                  ``reg_ring`` clk side, configuration registers,
                                                              ``mbist`` and its active flag
rst_fe_n     clk       rst_n or dp_reset                      FIFO read side, ``ddc``, drop counter
rst_dp_n     clk       rst_n, dp_reset or mbist_active        ``burst_capture`` (not its drop counter),
                                                              ``solver``, ``conv_array``, ``magnitude``,
                                                              ``video_out``
rst_adc_n    adc_clk   rst_n or dp_reset                      ``adc_capture``, FIFO write side, trig synchronizer
rst_ring_n   ring_clk  rst_n                                  ``reg_ring`` ring side
============ ========= ====================================== =====================================================

dp_reset and mbist_active are clk-domain flops, and each meets the pad reset
in an AND gate in front of the synchronizers that it drives. In test_mode every
synchronizer is bypassed and rst_n drives every flop directly.

8.2 Minimum Lengths
-------------------

Every reset asserts asynchronously, so no clock has to run while it is held.
Each reset's minimum length is given below with the reason for it.

============== ======================== =====================================================================
Reset          Minimum                  Reason
============== ======================== =====================================================================
rst_n          1 us low                 Eight periods of ring_clk, the slowest clock, so that a reset given
                                        at the minimum is seen by every domain over several of its edges
dp_reset       113 ring_clk periods     Shortest time from the update that sets it to the update that clears
               (11.3 us)                it, far longer than any pipeline or handshake it clears
mbist_active   5,131 clk cycles for a   Set by one update and cleared only after the exit sequence. An abort
               full march, 113          needs a second frame, so it comes at least 113 ring_clk periods after
               ring_clk periods plus 7  the start and the exit adds 7 clk cycles.
               clk cycles for an abort
============== ======================== =====================================================================

The shortest dp_reset follows from the ring. An update happens on the first
ring_clk edge with ring_sel low after a frame. The next frame can load no
sooner than 8 edges later and has 104 shift edges, so the next update comes at
least 8 + 1 + 104 = 113 periods after the first. The MBIST controller itself
could end a run in 8 clk cycles, if it were aborted in its first entry cycle,
but the ring cannot abort it that early.

8.3 Release
-----------

Each reset net is released on the second edge of its own clock after its
source goes inactive, that is within 17.4 ns for clk, 34.7 ns for adc_clk and
200 ns for ring_clk, with one edge more if the source changes inside the first
stage's setup window. After an update that clears dp_reset, rst_fe_n and
rst_dp_n are released two clk edges after the configuration loads and
rst_adc_n two adc_clk edges after it, so a trigger can be accepted about 6 clk
cycles plus 3 adc_clk cycles after the update. After MBIST, rst_dp_n is
released two clk edges after ``mbist_active`` clears.

The first transfer after a release is accepted as follows. A ring frame may
load on the first ring_clk edge after rst_ring_n rises, which is the third
edge after rst_n rises. The ADC sample registered on the first adc_clk edge
after rst_adc_n rises is the first one written to the FIFO. The capture copies
the configuration one cycle after rst_dp_n rises, so a mark that reaches
``burst_capture`` in that first cycle is dropped and counted, and a mark in any
later cycle is judged by the rules of section 5.2. vid_clk is held at 0 while
rst_dp_n is low and first rises on the third falling clk edge after rst_dp_n
is released.

8.4 A Reset of One Domain
-------------------------

The resets do not all reach every domain, and the domains leave reset at
different times. The outcome of each reset on its own is listed below.

=================================== ================================================================================
Reset                               Outcome
=================================== ================================================================================
rst_n                               Every domain is reset. Configuration and status return to their reset values,
                                    both sets become invalid, and vid_clk, vid_valid and vid_data are held low.
dp_reset (ring)                     The ADC domain, the front end and the datapath are reset together, so both sides
                                    of the FIFO are cleared at once and words in flight are lost. Capture, solve and
                                    sweep in progress are abandoned, both sets become invalid, drop_count is
                                    cleared, and the video outputs are held low. Samples and triggers are ignored.
                                    The ring, the configuration, the MBIST controller and its results keep their
                                    values.
mbist_active                        The datapath alone is reset. The FIFO and the DDC keep running, triggers are
                                    marked, dropped and counted, and every set becomes invalid. The configuration
                                    is kept.
ADC domain held by a stopped        The read side sees an empty FIFO and the DDC makes no output, so triggers are
adc_clk                             neither accepted nor counted. When adc_clk starts, the write side leaves reset
                                    with its pointer at zero, matching the read side.
Ring side held by a stopped         The core runs with the reset configuration.
ring_clk
clk side held by a stopped clk      A frame that ends in that time is applied on the first clk edges after the clk
                                    side leaves reset.
=================================== ================================================================================

Whichever side of the FIFO leaves reset first sees an empty FIFO, because the
pointer it receives from the other side is still zero. A reset of only one
FIFO side while the other runs would let the read side deliver stale words,
and the reset nets never produce it. No port accepts a transfer while the
logic behind it is in reset. ADC samples and trigger edges during rst_adc_n
are discarded, ring frames during rst_ring_n are ignored and ring_do is low,
and the video port is quiet while rst_dp_n is low.

9. Modes and Test
=================

9.1 Modes
---------

The chip has three modes, set as below.

======= ========= ======== ========== =====================================
Mode    test_mode scan_en  mbist_run  Clocks
======= ========= ======== ========== =====================================
func    0         0        0          As section 7.1
shift   1         1        any        20 MHz on clk, adc_clk and ring_clk
mbist   0         0        1          As func
======= ========= ======== ========== =====================================

In func the paths from mbist_run and mbist_active into the datapath reset and
the clock gates are timed at 8.68 ns, because MBIST is entered and left while
the chip runs. The mbist mode holds mbist_active at 1, with the written reason
that the datapath is then held in reset and only the MBIST logic and the
macros' BIST ports are active.

9.2 Scan
--------

After synthesis every flop is a kit flop with asynchronous reset, and the
layout flow swaps each for its mux-D twin and stitches four chains of about
equal length. Chain i enters on adc_data[i] (scan_in[i]) and leaves on
vid_data[i] (scan_out[i]) through ``u_scan_out_mux_<i>``, an instantiated
``sg13g2_mux2_1`` in ``amf_chip`` selected by scan_en. The MBIST logic and the
synchronizers are scanned like any other flop.

In shift, test_mode and scan_en are 1, rst_n is held high, and clk, adc_clk
and ring_clk are driven in phase at 20 MHz, rising edge first. Scan-in data
changes after the falling edge and scan-out is strobed before the next rising
edge. A chain returns bit k at the strobe before pulse k + C, where C is its
count of shift cycles. C equals the flop count, less one in the chain where a
rising-edge flop hands its bit to the falling-edge vid_clk divider within the
same pulse. The stitch report gives C for each chain.

The chains follow the rules below.

- Every chain starts with a segment of the adc_clk flops, cut by height into
  four. The tester drives scan-in with no minimum delay against the in-phase
  clocks, so a head must have a short clock tree for the hold delay on its
  scan branch to fit. The adc_clk tree is about 1.4 ns deep at the slow
  corner, against about 4 ns for clk.
- The falling-edge divider and the ring_clk flops each lie whole in one
  chain, the divider before the chain's clk band and ring_clk after it. The
  clk flops are split into four bands of the core, one a chain.
- Where a chain passes from one domain to another, a lockup latch
  (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<n>``) is clocked by the
  launching domain and is transparent while that clock is low. No latch is
  placed before or after the falling-edge divider, since those hops already
  have half a period.
- A synchronizer's first stage is stitched straight into its own second stage,
  so its output feeds exactly one flop and no chain ends on a first stage.

The kit's scan flop has no SCE condition on its timing checks, so each mode
times both data pins and the constraints below remove the check of the pin
that the mode does not select. The functional exceptions rest on the
equivalence proof, which holds scan_en at 0 and shows that no SCD pin reaches
a register. The shift exception, which leaves paths from the ports timed,
rests on the cell's function (SCE ? SCD : D)
with scan_en at 1, and the scan flush simulation of the final netlist shows
every chained flop loading SCD.

============== =========================================== ==============================================
Mode           SCD pins                                    D pins
============== =========================================== ==============================================
func, mbist    Register hops bounded to 8.68 ns, ignoring  Timed normally
               clock latency. adc_data[0] to [3] timed
               against adc_clk with the bus's input delay.
               No hold check.
shift          Setup and hold timed at 50 ns against the   Setup timed. Hold timed from the
               tester's 0 to 20 ns                         ports only
============== =========================================== ==============================================

In test_mode the gates of the ``clock_gate`` wrapper pass their clock, the
gates that synthesis inferred pass it while scan_en is high (section 7.4),
and every ``reset_sync`` takes rst_n both for its output and for the clear of its own two flops. The second
bypass is needed because the clear also carries the dp_reset and
mbist_active flops, which are scan flops themselves, and a 1 shifted through
them would otherwise clear six flops of the chain.

With test_mode high and scan_en low the chip runs as in func, with the
wrapper's clock gates held open, the inferred gates following their enables
and every reset synchronizer bypassed, so dp_reset and mbist_active
do not reset the datapath. Apart from that, the only change seen at the ports
is in the video FIFO. Each of its 16 entries then loads the FIFO's write word
on every clk edge, so a load of the output registers returns the newest word
written on an earlier clk edge instead of the oldest unread one. A word is
therefore repeated wherever a newer word was already waiting, and the word it
hides is never sent. Given the edge of a sweep's first write, the words sent
follow from the model's sweep and the write times of section 5.4. An entry
whose clock gate ignores test_mode returns its own word instead. At
LANES = 2 a newer word waits only behind the word of an even bin, so this is
visible at the ports for the eight even entries and never for the odd ones.

9.3 MBIST
---------

MBIST runs March C- on every selected macro in parallel through the macros'
BIST ports. A central controller broadcasts a 9-bit address, data and controls
with all-zero and all-one backgrounds. Each wrapper enables A_BIST_MEN and its
comparator only while the address bits beyond its own depth are zero, so every
macro sees each of its words once per march element. Each macro has its own
comparator and sticky fail flag beside its read registers.

A run starts on the clk edge E0 after the update that changes mbist_run from 0
to 1. ``mbist_active``, a flop on the free-running clk, is set there. It opens
the controller's clock gate, holds the clock gates of all twelve wrappers open
and puts the datapath into its soft reset, so every A_MEN is low while BIST
owns the macros. The sequence of a full run is given below, counted in clk
edges from E0.

============== ==================================================================
clk edge       Event
============== ==================================================================
E0             ``mbist_active`` set, datapath reset asserted
E1             Controller clock starts, mbist_select latched, mbist_done cleared
E2             Fail flags cleared
E4             First edge with A_BIST_EN high
E7 to E5126    5,120 march accesses, one per cycle
E5129          First edge with A_BIST_EN low
E5131          ``mbist_active`` cleared, mbist_done set
E5133          rst_dp_n released
============== ==================================================================

No macro is accessed from E1 to E6 or after E5126, so every A_BIST_EN change
has at least two idle edges on each side, as the macros' datasheet requires. A
full run takes 5,131 cycles (44.5 us) whatever the selection. A macro whose
select bit is 0 gets no BIST access, and its fail flag stays 0. The march
elements are listed below. The address covers all 512 words of the 9-bit space
in every element, and a shallower macro finishes each element early and then
waits.

======= ====== =========== =======
Element Order  Operations  Cycles
======= ====== =========== =======
M0      up     w0          512
M1      up     r0, w1      1,024
M2      up     r1, w0      1,024
M3      down   r0, w1      1,024
M4      down   r1, w0      1,024
M5      up     r0          512
======= ====== =========== =======

A fail flag is set when a word read by BIST differs from the background in any
bit, and it stays set until the next run starts. Writing mbist_run to 0 during
a run aborts it. If the abort reaches the controller at clk edge U, the last
access is at U+1, A_BIST_EN falls at U+5 and ``mbist_active`` is cleared at
U+7. The exit therefore always completes before the datapath leaves reset.
mbist_done stays 0 after an abort, and the fail flags hold what was found up to
it. An abort loaded on E5125 or later is ignored, and the run ends as a full
run with mbist_done 1.

A run starts once for each rise of mbist_run. After a completed run the
datapath restarts although mbist_run is still 1, and another run needs
mbist_run written to 0 and then to 1 in separate frames. The controller and
every wrapper assert that no access is made on the edge before, at or after an
A_BIST_EN change. Every set is invalid after MBIST, so no video follows from
data captured before it.

10. Pads
========

The ring holds 42 signal pads, 10 core supply pads and 8 I/O supply pads,
placed by edge in the order below (west and east from bottom to top, north and
south from left to right). Inputs use ``sg13g2_IOPadIn``, the video outputs
``sg13g2_IOPadOut16mA`` and ring_do ``sg13g2_IOPadOut4mA``. Pad instances are
named ``u_pad_<port>``, with bus bits as ``u_pad_adc_data_3`` and supplies as
``u_pad_vdd_w`` or ``u_pad_iovss_s1``.

====== ====================================================================== =====
Edge   Pads in order                                                          Count
====== ====================================================================== =====
West   adc_data[0:6], VSS, adc_clk, VDD, adc_data[7:13]                       17
South  vid_clk, IOVSS, IOVDD, vid_data[0:7], VSS, VDD, vid_valid,             24
       vid_data[8:15], IOVDD, IOVSS
East   VSS, clk, VDD, rst_n, trig, ring_clk, ring_sel, ring_di, IOVDD,        13
       ring_do, IOVSS, scan_en, test_mode
North  VDD, VSS, IOVDD, IOVSS, VDD, VSS                                       6
====== ====================================================================== =====

Every side has at least one core VDD and one core VSS pad. adc_clk sits in
the middle of its bus, so every bit lies within about 800 um of it. vid_clk
sits at the west end of the south side, next to the scan-in pads at the foot
of the west side, because its divider register heads scan chain 0 and its
scan input from adc_data[0] has only about 1.4 ns of the 8.68 ns crossing
bound after the 7.0 ns input delay. The video registers sit beside their own
pads, so data and vid_clk differ only by the clock tree's skew, far inside the
4.3 ns hold and 5.2 ns setup margins. The west, south and north pads are spread
evenly along their sides. The east pads stop below the keep-out, at a pitch of
at most 120 um. An I/O filler fills every gap between pads, because some
supply pads break the kit's rules where they abut another pad. The die fits 28
pads on the north and south sides and 21 on the east and west sides
(section 11.1), so every side has room to spare.

11. Floorplan
=============

11.1 Die and Core Size
----------------------

The outline is fixed at the figure reported at RTL freeze. It was derived from
the routed cell area of run signoff-01, so that utilization is 53% on the
routed database. Utilization is the standard-cell area (without fill and
decap) plus the macro area, over the core area less the keep-out, and must be
53% within two points on the routed database. The growth from the
synthesized logic without ABC's buffers (641,434 um2) to the routed cells was
34%, from scan replacement, tie cells, the clock tree, timing repair, hold
buffers and the spare groups.

==================================== ===================
Quantity                             Value
==================================== ===================
Routed cell area (run signoff-01)    859,071 um2
Macro area                           925,099 um2
Keep-out                             90,000 um2
Core area at 53%                     3,456,358 um2
==================================== ===================

The macro area is 8 x 79,720 + 2 x 93,180 + 2 x 50,489 um2, and the core area
is (859,071 + 925,099) / 0.53 + 300 x 300 um2. The pad ring takes 360 um from
every die edge: a 70 um seal ring, 70 um of bond pads, the 180 um pad cells
and a 40 um margin for the core ring and its pad straps. With the die 1.25
times as wide as tall, a core of height h is 1.25 h + 180 um wide, and h solves
(1.25 h + 180) h = 3,456,358, so h = 1,592.4 um. The die is rounded up to whole
micrometres and the core down to the site grid (0.48 um) and the row height
(3.78 um), which gives the outline below. The limits hold the die area to at
most 6,690,000 um2 and its aspect ratio to 1.245 to 1.255.

======= ==================== ======================
Outline Width x height (um)  Lower-left corner (um)
======= ==================== ======================
Die     2,892 x 2,313        0, 0
Core    2,172.00 x 1,591.38  360.00, 362.88
======= ==================== ======================

The die area is 6,689,196 um2 and its aspect ratio 1.2503. Less the 320 um
corners, the north and south sides hold 2,252 / 80 = 28 pads and the east and
west sides 1,673 / 80 = 20. The macro bands need at least 1,450 um of core
height and 1,787 um of width. The floorplan stage stops if the synthesized
netlist, grown by the measured 1.35, would need a die more than 10 um taller.

11.2 Bands
----------

A row of SRAMs blocks Metal1 to Metal4, and Metal5 runs horizontally, so
vertical routing crosses a macro row only in the 40 um channels between its
macros. The bands follow the data flow from the video pads on the south edge
upward, and are listed below in core coordinates. The core is about 92 um
taller than the stack of bands needs, and that height is shared between the
lane channel and the solver band.

=================== ==================== ============================================================
Band (y, um)        Contents             Notes
=================== ==================== ============================================================
0 to 151            ``magnitude``,       Next to the video pads
                    ``video_out``
151 to 343          u_bank_b0 to b3      MX, pins up toward the lane channel
343 to 786          Lane channel         Front end at the west end, bank read registers along both
                                         pin edges, rotation and lanes in the middle, ``reg_ring``,
                                         ``mbist`` and reset control at the east end
786 to 978          u_bank_a0 to a3      R0, pins down toward the lane channel, each above its set B
                                         twin
978 to 1,058        Bus channel          Tap and BIST buses, which drop through a gap between banks
1,058 to 1,123      u_taps0, u_taps1     MX, pins up toward the solver, 40 um apart
1,123 to 1,423      ``solver``           Tap read registers along the taps' pin edge
1,423 to 1,542      u_vec0, u_vec1       R0, pins down toward the solver, flush with the north core
                                         edge and west of the keep-out
=================== ==================== ============================================================

A bank row is four macros with three 40 um gaps, 1,787 um wide. The rows are
centred, which leaves about 160 um on either side for vertical routing and
logic. Each macro is found by an instance-name query, placed on the site grid
and rows, and fixed. Soft placement blockages cover the 40 um channels between
the macros of a row, so that the placer leaves them to routing. The bank read
registers sit at the pin edges because only about 1.3 ns of the cycle is left
after the 512 x 32 macro's clock-to-output.

11.3 Keep-Out
-------------

A 300 by 300 um keep-out is placed at the northeast core corner, from
x = 1,872.00 to 2,172.00 um and y = 1,291.38 to 1,591.38 um in core
coordinates (2,232.00 to 2,532.00 and 1,654.26 to 1,954.26 in die coordinates), for the process monitor and fuse bank that are added at chip
assembly. It has a hard placement blockage and a routing obstruction on every
layer from Metal1 to TopMetal2. The rows are cut back to its west edge, so
that no filler or decap lands in it, the power grid is not drawn over it, and
it receives no fill. The east signal pads are placed below it.

11.4 Cells of the Final Netlist
-------------------------------

The final database holds the instances below, as counted by
``scripts/cell_classes.tcl`` on the final database of build rel-05 (after
the clock slew stage of run clkslew-01). Logic, flops and clock gates are
the synthesized netlist's without ABC's buffers. Clock buffers are the tree
builder's, the levelling and useful-skew chains and the fanout twins. Repair
buffers are those of placement, global-route and ECO repair, including the
SRAM output buffers. Antenna diodes include those at every SRAM input and
beside every gate that an SRAM output drives; the spare diodes are counted
with the spares.

========================== ========= ==============
Class                      Cells     Area (um2)
========================== ========= ==============
Logic                      39,495    367,608
Flops and lockup latches   5,535     351,411
Clock gates                106       3,270
Clock buffers              3,566     69,753
Repair buffers             5,792     52,066
Hold and delay cells       1,244     20,314
Ties                       1,178     8,549
Spares                     1,728     18,986
Antenna diodes             3,304     17,984
Decap                      28,475    318,115
Fill                       111,521   1,071,392
Macros                     12        925,099
Pad ring                   336       1,836,600
========================== ========= ==============

12. Power Grid and Cell Provisions
==================================

The grid is fed only at the five VDD and five VSS core pads. Each of them has
one strap of up to 28 um from its own supply pin straight to its ring, and the
pad ring touches the core ring nowhere else. The layers of the grid are listed
below.

============== =========== =========== =========== ==========================
Layer          Direction   Width (um)  Pitch (um)  Purpose
============== =========== =========== =========== ==========================
Metal1         horizontal  0.44        3.78        Standard-cell rails
Metal5         horizontal  2.0         12.0        SRAM supply pins
TopMetal1      vertical    10.0        75.6        Core straps
TopMetal2      horizontal  10.0        75.6        Core straps
TopMetal1, 2   ring        14.0                    Core ring, VDD outside
TopMetal1, 2   pad strap   up to 28.0              One per core supply pad
============== =========== =========== =========== ==========================

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. The
Metal5 stripes cross them over each macro and are joined to Metal4 below and
to TopMetal1 above. Signals use Metal1 to Metal5 only.

The static IR-drop limit is 2% per rail at 1.25 times the peak workload.
Because static drop scales with current, the sign-off limit is
2% / 1.25 = 1.6% at the peak window's power. The peak window is a stretch of
the workload run in which a capture, a 64-tap sweep on all lanes and a solve
run together, so the figure is taken at peak power and not at the interval's
average.

Decap covers at least 8% of the core row area, with no 150 um square of logic
left without it, and is placed before detailed routing. Spare-cell groups
total about 2% of the cell area and are placed on a grid so that one lies
within 150 um of every flop. Each group holds a flop with reset, AND, OR,
NAND, NOR, inverter and multiplexer cells, and antenna diodes
(``sg13g2_antennanp``), all tied off.

A spare cell is free while every input but its clock is driven by a tie cell
and its output is open, and a spare diode is free while its pin is open. A
cell that a metal-only change has wired into logic is used, and it then
counts as logic and no longer as spare area. A group is complete while it
holds a free cell of every kind, and the 150 um reach is measured from each
flop, a used spare flop included, to the nearest complete group. Every group
has a single flop, so the group whose flop a change takes is no longer
complete, and the flops around it must reach another group. A change
therefore takes its flop from a group whose loss leaves every flop, its own
included, within 150 um of a complete group. The layout check requires every
group to have been built with every kind, free or used, and reports how many
remain complete.

13. Metal-Only Change
=====================

13.1 Sticky Overflow Bit
------------------------

The late change adds a sticky overflow bit for the video FIFO, made from spare
cells with metal changes only. Of the two-lane layouts, only the ECO variant
has the bit. The four-lane derivative carries it as ordinary logic
(section 16.1). In the base design ring bit 103 reads 0 and is driven by an
instantiated ``sg13g2_tielo`` (``u_reg_ring/u_reserved_tie``) through the
existing snapshot and status holding registers, so the change rewires the
tie's output and no field moves. The tie cell stays in the changed layout
with its output open.

The bit is one register on clk, reset asynchronously by rst_dp_n:

    video_overflow_q <= video_overflow_q | (fifo_wr_en & video_fifo_full)

A word is offered to the FIFO by ``fifo_wr_en`` from ``magnitude``, and
``video_out`` takes it as push = fifo_wr_en && !fifo_full. The AND term is
therefore exactly a word that is offered while the FIFO is full and is dropped.
The full flag is kept in the base design on the net ``video_fifo_full`` of
``amf_core`` (``(* keep *)``, no load until the change). rst_dp_n is the
FIFO's own reset (section 8.1), so the bit is cleared together with the FIFO.
In the frozen RTL ``video_out`` forms push this way, its FIFO registers are
reset by rst_dp_n on clk, and ``reg_ring`` places bit 103 at the top of the
status word, so the register above is the bit that the requirements ask for.
The spare cells of one group and their connections are listed below.

================== ======================================================================
Spare cell         Connections
================== ======================================================================
sg13g2_and2_1      A = fifo_wr_en, B = video_fifo_full
sg13g2_or2_1       A = output of the AND, B = Q of the flop
sg13g2_sdfrbpq_1   D = output of the OR, CLK = clk, RESET_B = rst_dp_n, SCE and SCD
                   stay tied low, Q drives the net of ring bit 103
================== ======================================================================

The flop is not on a scan chain, since a metal-only change cannot restitch the
chains. Scan therefore does not test the new bit.

13.2 Setting and Clearing
-------------------------

The bit is set by the clk edge at which a word is offered to the full FIFO
and holds until rst_dp_n is asserted, which rst_n, dp_reset and MBIST each do.
It then travels to the ring through the existing snapshot and holding
registers. When a ring frame sees it, and how each reset clears it, is given
in the interface specification, section 4.4.

The bit has no clear by a ring write. The status bits are read-only, and an
update copies only bits 40:0 to the shadow. A write clear would need a new
configuration bit and a pulse through the update handshake, which is more
logic than a spare group offers and would change the field map. A sweep that
overflowed has lost words, and the host must reset the datapath before it
trusts the video again, which clears the bit as well.

13.3 ECO Variant
----------------

The frozen RTL, scripts and vectors are not changed, so make still rebuilds
the base database. The variant differs from the base as listed below.

================ ============================== ===================================================
Item             Base                           ECO variant
================ ============================== ===================================================
RTL              ``rtl/``                       ``build/eco/rtl``, made by ``make eco-rtl``, which
                                                applies ``eco/sticky_overflow.patch`` to a copy
Define           none                           ``AMF_STICKY_OVERFLOW``, set by
                                                ``designs/amf_chip-eco.json``
Bit 103          tie cell, reads 0              sticky overflow bit
Model            ``Schedule()``                 ``Schedule(sticky_overflow=True)``, checked by
                                                ``make eco-model-selftest``
Sign-off         ``signoff/amf_chip.toml``      ``signoff/amf_chip-eco.toml``, same limits file,
                                                modes, corners and macros, with the fault below
                                                and the base database as the frozen start
Layout           base database                  spare cells rewired, base layers, placement, pins
                                                and outline kept
================ ============================== ===================================================

The change is drawn on the base database by a script of its own, and the
front-end layers of the changed GDS must equal those of the base GDS.

13.4 Verification
-----------------

Every bench run checks that bit 103 reads 0 in each status frame, because the
pacing keeps the FIFO from overflowing and the tie of the base design reads 0.
Once the bench has read a 1 it requires 1 in every later frame until it has
applied rst_n, dp_reset or MBIST. In the ECO variant it also requires 1 in
every frame whose snapshot follows a sweep that stopped short without a
reset. test=taps4_7 reads the status once more after its last sweep, then
sets and clears dp_reset and requires 0 in the first frame after.

At two lanes the pacing floor of 2 LANES equals the 4-tap minimum, so no
legal tap count can overflow the FIFO. The fault ``unpaced_lanes`` of the ECO
configuration therefore removes the floor and lowers both tap clamps to 2.
The ring value of 2 in test=taps4_7 then gives a 2-tap sweep, whose lanes
make one word a cycle against one every two cycles at the port. The model
gives 1,009 words offered to the full FIFO for that sweep, and none at any
paced tap count from 4 to 64 at two, three and four lanes. The ECO design
file raises Verilator's error limit in the taps4_7 run, so that a faulted run
goes on past the FIFO's own assertion and reads the ring.

The results of run sticky-01 are listed below.

============================= ============== ================= ====================================
Configuration                 Fault          Bench runs        Bit 103 in taps4_7
============================= ============== ================= ====================================
``amf_chip.toml``             none           10 of 10 pass     0 in every frame
``amf_chip-eco.toml``         none           10 of 10 pass     0 in every frame
``amf_chip-eco.toml``         unpaced_lanes  taps4_7 fails     1, 1 again, 0 after dp_reset
============================= ============== ================= ====================================

In the faulted run the FIFO's assertion reported 1,009 dropped words, as the
model predicts. Coverage, mutants, gate simulation, equivalence, crossings and
the layout checks have not been run on the ECO variant.

14. Verification
================

The reference model (Python) defines every number on the data path bit for
bit, and the vector generator writes from it the ADC samples, trigger events
and expected video of each bench run. The self-checking top-level testbench
drives and judges the chip only at its pads. It compares every video word with
the model, checks the start gap of every sweep, reads the status through the
ring, and at the end of each run checks drop_count against the triggers that
it expected to be refused. Its runs are listed below. The same runs check
the four-lane derivative on cases planned for four lanes (section 16.2).

=================================== ======================================================================
Run                                 Checks
=================================== ======================================================================
test=workload                       Four 64-tap events, every bin, FIGURE lines for the 64-tap solve and
                                    sweep, the peak window
test=short                          24-tap events, FIGURE lines for the 24-tap solve and sweep
test=taps4_7                        4 and 7 taps and a ring value of 2 clamped to 4, every word received,
                                    status read again and after a dp_reset (section 13.4)
test=testmode                       The taps4_7 events with test_mode high from power-up, every word
                                    compared with the newest word written before its load (section 9.2)
test=tapchange                      Tap count 24, 64, 40 and 127 (clamped), triggers refused during a
                                    solve, a capture and a held set
test=mbist                          Abort in mid-march, then MBIST over a sweep in progress and a waiting
                                    set, a trigger refused, all twelve macros pass, the first two sweeps
                                    after it match
test=mbist_fail fault=taps1         A stuck bit in ``u_taps1`` sets fail bit 9 alone
test=mbist_fail fault=taps0         A stuck bit in ``u_taps0`` sets fail bit 8 alone
test=ring                           Every field written and read back, ro fields and bit 103 unchanged,
                                    partial MBIST select, first frames after dp_reset and rst_n, rst_n
                                    inside a frame
test=resets                         Each reset alone in traffic at its minimum length from a random
                                    state, all together, rst_n in every clk cycle of a ring update and in
                                    every adc_clk cycle of a trigger on its way in, first access after
                                    each reset
test=resets seed=7                  As above with other clock phases and offsets
=================================== ======================================================================

Unit testbenches of the front end, the solver and the convolution array are
kept in ``tests/units`` and run by ``make unit``, which ``make test``
includes. Each is built by Verilator with the kit's cell and SRAM models and
runs in under a second. Each compares every output word of its units with the
unit model, through cases that ``tests/cases/units.py`` writes from the model.
The testbenches are listed below.

================ ============================ ===================================== =================================
Testbench        Units                        Cases                                 Compared
================ ============================ ===================================== =================================
frontend_tb      ``adc_capture``,             3,200 ADC samples with full-scale     Every DDC output from the first
                 ``cdc_fifo``, ``ddc``        noise and tones, 8 marks (the first   mark on, with ddc_mark (1,594
                                              5 samples after reset, 3 while        words)
                                              capture_busy is high)
solver_tb        ``solver``, ``u_vec0`` and   12 solves of N = 4 to 64 at loadings  Every tap word with its address
                 ``u_vec1`` wrappers          0 to 255: noise, chirp,               and buffer, E and solve_cycles
                                              magnetron-like, burst, impulse and
                                              all-zero replicas
conv_tb, LANES = ``conv_array``,              5 sweeps at tap counts 2 (clamped to  Every lane result (I and Q),
2, 3 and 4       ``conv_lane``,               4), 4, 7, 24 and 100 (clamped to      every video word,
                 ``magnitude``, bank and tap  64) with exponents 13 to 63, in both  sweep_last_written and
                 wrappers                     sets                                  sweep_cycles
================ ============================ ===================================== =================================

The DDC outputs before the first mark follow the phase left by the reset,
which the model does not define, so they are counted but not compared. Each
testbench fails on a case file with one expected word changed. Resets in
mid-traffic and the clock ratios other than the nominal one are covered by the
top-level testbench only.

The solver model's own check (``python3 model/solver.py``) compares it with a
double-precision solve over three replica kinds, N = 4, 7, 24 and 64,
amplitudes of 20, 300 and 2,047 LSB and loadings from 0 to 255. The measured
accuracy and its limit are given in section 15.1.

Every bench run also checks that vid_data and vid_valid change only while
vid_clk is high, and that vid_clk and vid_valid stay low while the datapath is
in reset. The peak window is the longest overlap, over pairs of accepted
64-tap events, of the capture and solve of the later event with the sweep of
the earlier one, shortened by 1 us at each end.

15. Known Limits
================

15.1 Solver Accuracy at Low Loading
-----------------------------------

The solver's taps t, scaled by 2^-E, are compared with a double-precision
solve t_exact of the same loaded system, and the relative error is the norm
of t - t_exact over the norm of t_exact. The table below gives the worst error over 120
replicas for each replica kind, tap count N and loading factor L, 40 at each
peak of 20, 300 and 2,047 LSB. It was made by ``make accuracy``
(``python3 -m model.accuracy``, seed 2026), which uses the solver model and
the double-precision solve of its own check. The replica kinds are the noise,
chirp and magnetron-like pulses of that check and the model's transmit burst
as the DDC delivers it (burst). A noise replica has Gaussian I and Q, scaled
so that the largest part equals the peak. A chirp replica of N taps and peak A
is A exp(j pi n^2 / N) for n = 0 to N - 1. Both are rounded to integers. The
magnetron-like pulse and the burst have a nearly constant amplitude and a
wandering phase.

========= == ======= ======= ======= ======= ======= ======= ======= =======
Replica   N  L = 0   L = 1   L = 2   L = 4   L = 8   L = 16  L = 32  L = 64
========= == ======= ======= ======= ======= ======= ======= ======= =======
noise     4  3.7e-04 3.3e-04 3.1e-04 2.9e-04 3.3e-04 2.8e-04 2.6e-04 2.2e-04
noise     7  5.0e-04 3.9e-04 4.4e-04 3.8e-04 4.3e-04 4.1e-04 3.2e-04 3.4e-04
noise     24 5.3e-04 7.6e-04 5.9e-04 6.9e-04 6.4e-04 6.4e-04 5.3e-04 4.6e-04
noise     64 1.4e-03 1.2e-03 8.8e-04 8.7e-04 9.3e-04 8.8e-04 9.5e-04 8.6e-04
chirp     4  6.9e-05 9.4e-05 8.8e-05 7.9e-05 1.2e-04 7.2e-05 1.1e-04 1.4e-04
chirp     7  1.1e-04 1.2e-04 1.0e-04 1.0e-04 1.3e-04 8.4e-05 9.6e-05 8.8e-05
chirp     24 1.4e-04 1.3e-04 1.6e-04 1.2e-04 1.4e-04 1.2e-04 1.4e-04 1.3e-04
chirp     64 2.5e-04 2.8e-04 2.5e-04 2.8e-04 2.7e-04 2.4e-04 2.6e-04 3.0e-04
magnetron 4  5.0e-04 4.2e-04 4.5e-04 4.2e-04 4.1e-04 3.9e-04 3.6e-04 3.3e-04
magnetron 7  5.9e-04 5.5e-04 4.3e-04 4.4e-04 3.7e-04 3.9e-04 3.3e-04 3.4e-04
magnetron 24 1.7e+00 1.7e+00 2.8e-01 1.6e-03 1.3e-03 8.0e-04 5.7e-04 5.8e-04
magnetron 64 2.8e+00 1.9e+00 1.9e+00 1.9e+00 1.6e+00 1.2e-01 1.5e-03 1.3e-03
burst     4  4.7e-04 4.3e-04 3.2e-04 4.5e-04 3.9e-04 3.0e-04 2.8e-04 2.1e-04
burst     7  7.7e-04 9.5e-04 5.4e-04 7.1e-04 4.8e-04 3.8e-04 3.5e-04 3.3e-04
burst     24 2.9e+00 4.1e+00 2.3e+00 2.3e+00 1.3e-01 1.3e-03 1.0e-03 8.0e-04
burst     64 1.8e+00 4.5e+00 3.7e+00 2.8e+00 2.9e-02 5.2e-03 3.0e-03 2.0e-03
========= == ======= ======= ======= ======= ======= ======= ======= =======

The solver is accurate to a relative tap error below 1% in the following
range, which ``make accuracy`` checks, for replicas whose peak is 20 to 2,047
LSB (measured at 20, 300 and 2,047; smaller peaks are not covered):

- noise and chirp replicas of every length, at every loading including 0,
- every replica of at most 7 taps, at every loading,
- every replica measured, at a loading of 32 or more.

Outside that range, long replicas of nearly constant amplitude (N = 24 and
64) depart from the double-precision solve. The error reaches 4.5 at L = 1,
and a few 64-tap magnetron-like replicas still give 0.12 at the reset value
L = 16. These errors come with saturation of the solver's 18-bit operands,
because a weakly loaded system of such a replica is nearly singular and its
solution runs into the plus or minus 4 of the Q3.15 format (section 3). The
RTL follows the model bit for bit here too, as the solver unit testbench
shows with two bursts of 24 and 64 taps at L = 2 and 1, whose errors are
about 2. This is a known
limit of the fixed-point solver, and long replicas of nearly constant
amplitude need a loading factor of 32 or more.

16. Four-Lane Derivative
========================

``amf_chip4`` is the released chip with four convolution lanes in place of
two. At two lanes a 64-tap sweep takes 65,550 cycles and fits only the 1 kHz
interval. At four lanes it takes 32,784 cycles, so a 64-tap filter meets the
3 kHz interval in its solve and its sweep. The pads, memories, clocks, modes,
port budgets and targets are those of ``amf_chip``, and sections 1 to 15
apply to the derivative unless this section states otherwise. The derivative
is a new full-layer layout, so it carries the sticky overflow bit of section
13 as ordinary logic, and no metal-only variant of it is made. It is not
signed off.

16.1 Lane Count and Build
-------------------------

The lane count reaches ``amf_core`` through the define ``AMF_LANES`` of the
design file, and LANES is 2 when the define is absent. The testbench, the
reference model and the case generator read the same define, because the
testbench may not override a parameter of the design. The derivative differs
from the released chip in the items below.

=============== ===================================== ==============================================
Item            ``amf_chip``                          ``amf_chip4``
=============== ===================================== ==============================================
Design file     ``design.json``, no define            ``designs/amf_chip4.json``, defines
                                                      ``AMF_STICKY_OVERFLOW`` and ``AMF_LANES=4``
RTL             ``rtl/``                              ``rtl/`` with ``eco/sticky_overflow.patch``,
                                                      copied into ``build/amf_chip4/flow/rtl``
Lanes           2                                     4
Ring bit 103    Tie cell, reads 0 (sticky bit in the  Sticky overflow bit, a scan flop on a chain
                ECO variant)
Cases           ``tests/cases``                       ``tests/cases/lanes4``
Sign-off        ``signoff/amf_chip.toml``             ``signoff/amf_chip4.toml``, which includes
                                                      the locked ``signoff/amf_chip4.limits.toml``
Build           ``make``, in ``build/flow``           ``make LEVEL=amf_chip4``, in
                                                      ``build/amf_chip4/flow``
Outline         Frozen at 2,892 x 2,313 um            From the measured logic area
                                                      (``OUTLINE_FROZEN=0``, ``OUTLINE_GROWTH=1.39``)
Finish          From the closure database             From the touch-up of the routed database
                                                      (``TOUCHUP_FROM=route``), without the ECO
                                                      and closing rounds
CI              ``make test``                         ``make chip4-ci``, which ``make test`` runs
=============== ===================================== ==============================================

``make chip4-ci`` runs the model self-test at four lanes, the lock, design
and bench checks of the derivative's configuration, the flow through global
placement, the floorplan check and the early sign-off run.

The released layouts are not affected by the define. The synthesized
netlists of ``amf_chip`` and ``amf_chip-eco`` made after it went in have the
same SHA-256 as those of release 1.1 (d4e8bd0c... for the base and
d9f9180e... for the ECO variant, run rebuild-01). The floorplan and global
placement DEFs of the base are identical to those that release 1.1's scripts
give, and every two-lane bench run prints the same FIGURE lines as in
release 1.1, on the base and on the ECO variant (runs bench-ref and
bench-after). The testbench is locked for the derivative's closure.

16.2 Throughput and Trigger Acceptance
--------------------------------------

The derivative's workload run fires four 64-tap triggers 38,400 cycles
apart, which is the 3 kHz interval. The second trigger takes the largest
range start, 4,095, so its capture of 24,572 cycles is the longest possible
and its set is held longest before the fourth trigger needs it again. In run
c4-bench every trigger is accepted, drop_count reads 0, and all 8,192 bins
match the model word by word. The peak window, in which the capture and solve
of the second trigger overlap the 64-tap sweep of the first, runs from
372,099 to 446,715 ns (74.6 us), and it is the power window of section 16.8.
Section 6.2 shows that every trigger of this pattern is accepted with room to
spare (32,917 cycles against 38,400 and 57,484 against 76,800).

The FIGURE lines of the four-lane bench (run c4-bench) are listed below
against the derivative's goals, with the two-lane figures of runs bench-ref
and bench-after for comparison. Each four-lane figure equals the planned one
of section 6.1.

=============== ======== ============ ============
Figure          Goal     Four lanes   Two lanes
=============== ======== ============ ============
solve64_cycles  38,400   14,400       14,400
sweep64_cycles  38,400   32,784       65,550
solve24_cycles  12,000   2,643        2,643
sweep24_cycles  38,400   12,304       24,590
=============== ======== ============ ============

The other runs keep their two-lane plans, and the case generator places each
planned refusal from the four-lane schedule. In tapchange five of eight
triggers are accepted, and the last 24-tap trigger is refused while the
40-tap sweep still holds the other set. The model places that trigger 1,924
cycles from the nearest boundary, against the 1,000 cycles that every case
must clear. This is the narrowest margin of the four-lane cases, and it is a
known weakness, because the model's latencies outside the unit cycle counts
are estimates. taps4_7 runs 4, 7, 2 (clamped to 4) and 7 taps and reaches
all four replica peak ranges of the solver's exponent logic.

At four lanes the pacing floor of 2 LANES is 8 cycles, above the 4-tap
minimum, so the pacing of section 5.4 is what keeps the video FIFO from
overflowing at 4 to 7 taps. Without it the model gives 1,009, 754, 498 and
243 words dropped a sweep at N = 4 to 7. With it, groups at N = 4 to 8 start
every 8 cycles, the FIFO fills to at most 3 of its 16 entries and no word is
offered to a full FIFO. The model self-test at four lanes
(``make chip4-model-selftest``) checks every paced tap count from 4 to 64,
and a bench run at N = 5, 6 and 8, outside the committed cases, received
every word. With the fault ``unpaced_lanes`` of the derivative's
configuration, taps4_7 fails, the FIFO's assertion fires, and the bench reads
bit 103 set, still set in the next status read and cleared after dp_reset
(run c4-faults).

16.3 Size
---------

The synthesized size of the derivative is given below against the trial
estimate of section 1 and the released two-lane chip. The counts leave out
ABC's buffers, tie cells, pads and macros, as the floorplan stage counts
them.

======================== ============== =============== ================
Item                     Two lanes      Four lanes,     Four lanes, run
                         (release 1.1)  estimate        c4-synth-01
======================== ============== =============== ================
Logic cells              45,133         59,471          58,049
Flops                    5,531          6,313           6,338
Clock gates              106            106             106
Logic area (um2)         641,434        809,449         789,306
======================== ============== =============== ================

The size check of the sign-off command reads 113,360 cells in the
synthesized netlist, ABC's buffers included, against the derivative's limit
of 119,000 (run c4-synth-01), and its note counts 58,047 logic cells. The
limit is about twice the trial estimate at four lanes. The measured logic
area is 2.5% below the estimate, and the outline of section 16.4 is derived
from the measured area.

16.4 Outline
------------

The outline is derived as that of the base in section 11.1, but from the
synthesized logic area, because the derivative's routed cell area is not
known before its first full pass. The growth from that area to the routed
cells is taken as 1.39, the figure that release 1.1's routed layout gives
(its layout check read 53.8% utilization). The derivation is given below
(floorplan stage, run c4-place-01).

==================================== ===================
Quantity                             Value
==================================== ===================
Logic area (run c4-synth-01)         789,306 um2
Growth                               1.39
Routed cell area, estimated          1,097,135 um2
Macro area                           925,099 um2
Keep-out                             90,000 um2
Core area at 53%                     3,905,536 um2
==================================== ===================

The core area is (789,306 x 1.39 + 925,099) / 0.53 + 300 x 300 um2. With the
360 um pad ring and the die 1.25 times as wide as tall, h solves
(1.25 h + 180) h = 3,905,536, so h = 1,697.1 um. Rounding as in section 11.1
gives the outline below.

======= ==================== ======================
Outline Width x height (um)  Lower-left corner (um)
======= ==================== ======================
Die     3,023 x 2,418        0, 0
Core    2,302.56 x 1,697.22  360.00, 362.88
======= ==================== ======================

The die area is 7,309,614 um2 and its aspect ratio 1.2502, against 2,892 x
2,313 um for ``amf_chip``. Less the 320 um corners, the north and south sides
hold 29 pads and the east and west sides 22. The die area is not locked. The
limits hold only the aspect ratio, 1.245 to 1.255, and the floorplan stage
derives the outline from the netlist each time it runs. At the derivative's
RTL freeze, die_area_um2 joins the limits with the outline that 53%
utilization gives from the routed cell area. The first full pass routed
1,053,259 um2 of cells at 51.8% (run c4-finish-02), a growth of 1.334, and
from it 53% gives the outline below. The closing rounds still add buffers,
so the figure at RTL freeze is taken from the closed layout.

==================================== ===================
Quantity                             Value
==================================== ===================
Routed cell area (run c4-finish-02)  1,053,259 um2
Core area at 53%                     3,822,751 um2
Core height h                        1,678.3 um
Die                                  2,999 x 2,399 um
Die area                             7,194,601 um2
==================================== ===================

16.5 Floorplan
--------------

The floorplan is drawn by the scripts of release 1.1, which find every macro
by name. The bands keep their order from the south core edge up: video, set
B, lane channel, set A, tap bus channel, taps, solver and vectors. The taller
core leaves 247.4 um above the stack of bands that the script plans, against
141.6 um in release 1.1. The solver band keeps its height of release 1.1,
and all further height goes to the lane channel, which now holds four lanes
between the bank read registers. The extra width goes to the sides of the
bank rows. The bands that change are compared below, in the script's figures
before rounding to rows and sites.

============================== ============= =============
Quantity (um)                  Release 1.1   ``amf_chip4``
============================== ============= =============
Core width                     2,172.00      2,302.56
Core height                    1,591.38      1,697.22
Lane channel                   470.8         576.6
Solver band                    324.8         324.8
Beside each bank row           192.7         258.0
============================== ============= =============

The keep-out stays 300 x 300 um at the northeast core corner, at x =
2,362.56 to 2,662.56 um and y = 1,760.10 to 2,060.10 um in die coordinates.
The pads keep their sides and order, and the east pads stop below the
keep-out. The power grid, the decap seeds and the spare groups are built by
the same scripts on the new outline.

16.6 Placed Timing
------------------

After placement (run c4-place-01), with scan flops, clock gates, 5% OCV and
0.26 ns of uncertainty at the slow corner, the worst setup slack is -0.454 ns
(5.2% of the 8.68 ns period) and the total negative slack -6.99 ns. The
worst paths lie in the solver MAC, where a weak gate drives the long net of
``product_q``, and not in the lanes. The path classes that the lane count
creates (``flow/lane_paths.tcl``) are compared below with the base layout at
the same stage (run base-place-02).

=========================== ============= =============
Worst setup slack (ns)      ``amf_chip``  ``amf_chip4``
=========================== ============= =============
Tap word to lanes           +0.212        -0.076
Rotation to lanes           +5.231        +3.729
Bank read                   +1.268        +1.293
Lanes to magnitude          +6.701        +6.598
Any path into magnitude     +0.246        +1.060
Design                      -0.354        -0.454
=========================== ============= =============

The tap word now fans out to four lanes across the larger channel and misses
by 0.076 ns at placement, less than the solver paths that limit the design.
No RTL change was made for the derivative. If the tap-select or rotation
paths become critical after the clock tree and repair, those registers are
duplicated for each pair of lanes.

16.7 Scan Chains
----------------

The flow stitches four chains as in section 9.2. The chains of run
c4-place-01 are listed below. They hold 6,338 flops, the sticky overflow bit
among them, and 4 lockup latches.

====== ============ ============= ====== ====== ==============
Chain  Scan in      Scan out      Flops  Cycles Lockup latches
====== ============ ============= ====== ====== ==============
0      adc_data[0]  vid_data[0]   1,585  1,585  2
1      adc_data[1]  vid_data[1]   1,585  1,585  1
2      adc_data[2]  vid_data[2]   1,585  1,585  1
3      adc_data[3]  vid_data[3]   1,583  1,582  0
====== ============ ============= ====== ====== ==============

Chain 3 carries the falling-edge vid_clk divider and so has one shift cycle
fewer than flops, as in the released chip.

16.8 Power
----------

The power workload is the workload run of section 16.2, between the
peak_start_ns and peak_end_ns that the bench prints. Two more lanes run in
that window than in the released chip, and the IR-drop limit stays 1.6% per
rail. The first full pass gives the figures below (run c4-signoff-02, typical
corner, static drop with the supplies at the pads).

================ ============= ==============
Figure           amf_chip4     amf_chip
================ ============= ==============
Power            95.93 mW      83.2 mW
Drop, VDD        0.487%        0.38%
Drop, VSS        0.490%        0.48%
================ ============= ==============
