==========================================
Front end: ADC capture to sweep banks
==========================================

The front end takes the 14-bit real IF samples on adc_clk, marks the sample
that follows each trigger, carries both across to clk through an eight-entry
FIFO, converts them to 12-bit I/Q at half the ADC rate and writes each accepted
record into the replica buffer and one of the two sweep bank sets. The four
modules are ``adc_capture``, ``cdc_fifo``, ``ddc`` and ``burst_capture``. The
bit-exact reference is ``model/ddc.py`` with ``model/capture.py``.

1. ADC capture and trigger mark
===============================

``adc_capture`` loads adc_data into a sample register on every adc_clk rising
edge. ADC sample n is the value on adc_data at the n-th edge, and that edge
loads it into the sample register. trig passes through a ``sync_2ff`` on
adc_clk. A rising edge of the synchronized trig marks the sample loaded on the
same edge, and the pair is written to the FIFO one edge later.

The mark rule is as follows. If trig rises after the adc_clk edge that
registers sample n-1 and before the edge that registers sample n, sample n+1
is marked (``mark_for_trigger(n)`` returns n+1). A rise inside the setup and
hold window of the first synchronizer stage at the edge of sample n may be
resolved one edge late, and then sample n+2 is marked. To mark sample m, trig
must therefore rise between the edges of samples m-2 and m-1.

trig must be held high for at least two adc_clk periods and low for at least
two periods between triggers, so two marks are never closer than two samples.
The synchronizer clears to low, so a trig that is already high when the ADC
domain leaves reset is seen as a rising edge.

The FIFO word is formed as shown below.

======== ======= ==========================================
Bits     Field   Description
======== ======= ==========================================
13:0     sample  ADC sample, two's complement
14       mark    sample follows a rising edge of trig
======== ======= ==========================================

The first word after reset is the first sample registered after reset. No
word is written for the cleared sample register.

2. Clock-crossing FIFO
======================

``cdc_fifo`` holds eight 15-bit words. The write side runs on adc_clk under
rst_adc_n and the read side on clk under rst_fe_n. Four-bit Gray pointers
cross in each direction through ``sync_2ff``. The read side delivers at most
one word per clk cycle, whenever the FIFO is not empty, and the DDC takes
every word. Its ports are listed in the table below.

=========== ===== ========= ===========================================
Port        Dir   Clock     Description
=========== ===== ========= ===========================================
wr_clk      in              adc_clk
wr_rst_n    in    wr_clk    rst_adc_n
wr_valid    in    wr_clk    write request
wr_data     in    wr_clk    word, 15 bits
rd_clk      in              clk
rd_rst_n    in    rd_clk    rst_fe_n
rd_valid    out   rd_clk    rd_data holds a new word this cycle
rd_data     out   rd_clk    word, 15 bits
=========== ===== ========= ===========================================

Storage is written on adc_clk and read directly into the rd_data register on
clk. An entry is stable for at least two clk edges before its pointer reaches
the read side, so the storage-to-rd_data paths take the same maximum-delay
constraint as the pointer crossings.

Because the read side can drain at twice the nominal ADC rate, the FIFO holds
at most two words at the specified clocks, and overflow cannot occur. A write
while full is dropped, and an immediate assertion on wr_clk reports it. The
latency from the edge that writes a word to rd_valid is two to three clk
cycles for the pointer synchronizer plus one for the read register.

3. Digital down-converter
=========================

3.1 Function
------------

``ddc`` mixes by fs/4, filters with a 23-tap half-band and keeps every other
sample. For a record whose marked sample is x[m], output i is

    y[i] = sum over k = -11 .. 11 of h[k] * x[m + 2i + k] * (-j)^(2i + k)

with h[k] = c[k] / 2^14. I is the real part and Q the imaginary part, each
rounded to an integer and saturated to 12 bits. The mixer phase and the
decimation phase are both counted from the marked sample, so a record is a
pure function of the raw samples and their index relative to the mark.
Output i reads x[m + 2i - 11] to x[m + 2i + 11]. A record of count outputs
therefore reads 11 samples before the mark and 2(count - 1) + 11 after it.

The integer coefficients are given in the table below. The even taps other
than the centre are zero.

========== ========
k          c[k]
========== ========
0          4063
+1, -1     2546
+3, -3     -747
+5, -5     344
+7, -7     -161
+9, -9     66
+11, -11   -21
========== ========

The response, relative to the ADC rate fs, is summarized below.

=============================== ======================
Figure                          Value
=============================== ======================
DC gain                         8117 / 2^14 = 0.4954
Passband gain, 0 to 0.18 fs     0.4954 to 0.4965
Stopband, 0.32 fs to 0.5 fs     at least 59 dB down
Full-scale tone in passband     2036 LSB peak
=============================== ======================

With the mixer, the passband is 14.4 MHz plus or minus 10.4 MHz at the ADC.
The gain is set below one half so that a tone of amplitude 8191 anywhere in
the passband, with its image, stays inside 12 bits. Inputs outside the
passband can reach the saturation limits, and the Q path does so on
full-scale noise.

3.2 Formats and rounding
------------------------

Each sum is computed exactly, multiplied by (-1)^i for the output index i,
rounded to the nearest integer with ties to even (convergent rounding), and
saturated to the range -2048 to 2047. Convergent rounding is symmetric, so the
rotation can be applied either side of it. The formats along the path are
listed below.

===================== ======================== ============
Signal                Format                   Width
===================== ======================== ============
ADC sample            two's complement         14
Pre-add difference    two's complement         15
Products and sums     two's complement, 2^-14  27
Rounded value         two's complement         13
ddc_i, ddc_q          two's complement         12
===================== ======================== ============

3.3 Structure and latency
-------------------------

The fs/4 mixer leaves the centre sample on I and the odd neighbours on Q. The
I sum is therefore 4063 times the centre sample. With the mixer signs folded
in, every Q pair enters as the older sample minus the newer one, weighted by
2546, 747, 344, 161, 66 and 21. All products are shift-and-add. The filter
computes a result for every input sample, and the last stage picks every
other one, so that capture_busy is sampled only one register before the
output. The pipeline is listed in the following table.

====== ============================================================
Stage  Registers
====== ============================================================
0      sample window, 23 samples, marks up to the centre
1      six pre-add differences and the centre sample
2      constant products
3      I and Q sums
4      convergent rounding
5      saturated value of each sign
6      decimation, rotation and ddc_mark (output registers)
====== ============================================================

Output i appears on ddc_valid 7 clk cycles after the cycle in which rd_valid
delivers sample m + 2i + 11. One input sample is accepted every clk cycle, and
at the nominal rate an output appears every fourth cycle (28.8 MS/s).

3.4 Phase restart
-----------------

When a marked sample reaches the last stage while capture_busy is low, that
sample is output as record output 0 with ddc_mark set, the rotation restarts
at +1, and the following outputs are taken every second sample. While
capture_busy is high a mark does not touch the phase. It is flagged on the
first output at or after the marked sample, and ``burst_capture`` drops that
trigger.

The window holds zeros after rst_fe_n until real samples arrive. A record
whose mark comes less than 12 samples after the first sample written after a
reset reads those zeros in place of the missing history.

4. Burst capture
================

4.1 Trigger acceptance
----------------------

``burst_capture`` judges a trigger in the cycle in which ddc_valid and
ddc_mark are both high. The trigger is accepted when every condition below
holds, and otherwise it is dropped.

* rst_dp_n has been released for at least one cycle.
* capture_busy is low in that cycle and was low in every cycle since the
  previous DDC output.
* solver_busy is low.
* The set to be written is free. It is not waiting to be filtered and not
  being filtered.

The second condition covers a mark that the DDC flagged late because its own
sample fell between outputs. The DDC judged that mark while capture_busy may
still have been high, so it is accepted only if capture_busy was low for the
whole output period. A trigger whose mark reaches the DDC output within one
output period of the end of a capture can therefore be dropped.

Every dropped trigger increments drop_count, a 16-bit counter that saturates
at 65535 and is cleared only by rst_fe_n. Triggers that arrive while rst_dp_n
is asserted (during MBIST, for example) are dropped and counted.

4.2 Records
-----------

Sets alternate 0, 1, 0 and so on per accepted trigger, and the first accepted
trigger after rst_dp_n writes set 0. On acceptance the set's record is loaded
as shown in the table below. The configuration inputs are registered once, so
a value written in the cycle of a trigger may take effect at the next one.

=============== ====== =====================================================
Field           Width  Value
=============== ====== =====================================================
tap_count       7      cfg_tap_count clamped to 4 .. 64
loading         8      cfg_loading
range_start     12     cfg_range_start
tap_exp         6      solve_exp, loaded at solve_done
captured        1      set when bin 2047 is written
solved          1      set at solve_done for this set
in use          1      set at acceptance, cleared at sweep_done
=============== ====== =====================================================

The set is valid when captured and solved are both set. rst_dp_n clears every
record, so no sweep follows data captured before the reset.

4.3 Replica and bank writes
---------------------------

Record outputs are counted from i = 0 at the marked output. Output i is
written to the replica at address i for i < N, where N is the record tap
count. For b = i - range_start from 0 to 2047 it is written to bank b mod 4 of
the set at address b >> 2. Both writes can occur for one output. The bank word
holds I in bits 11:0 and Q in bits 27:16, and the other bits are zero. The
replica and bank write ports are registered and follow the DDC output by one
cycle.

solve_start is a one-cycle pulse in the cycle after the replica write of
address N-1, with solve_buffer equal to the set. capture_busy rises in the
cycle after the accepted ddc_mark and falls in the cycle after the DDC output
of bin 2047 (output range_start + 2047). The capture of a record thus ends
with ADC sample m + 2(range_start + 2047) + 11.

4.4 Sweep hand-over
-------------------

Sets are offered for filtering in the order they were captured. sweep_ready is
high while the set at the head of that order is valid and no sweep is
running. sweep_set, sweep_tap_count, sweep_tap_exp and sweep_range_start
carry that set's record and stay constant until sweep_done. sweep_ready falls
in the cycle after sweep_start. sweep_done frees the set and moves the head to
the other set.

5. Resets
=========

Each reset source acts on the front end as listed below.

================== =================================== =====================================================
Source             Nets asserted                       Effect
================== =================================== =====================================================
rst_n              rst_adc_n, rst_fe_n, rst_dp_n       all front-end state cleared
ring dp_reset      rst_adc_n, rst_fe_n, rst_dp_n       as rst_n, the ring keeps its registers
mbist_active       rst_dp_n                            records cleared, FIFO and DDC keep running
================== =================================== =====================================================

rst_adc_n and rst_fe_n are always asserted together, asynchronously, so both
FIFO pointers return to zero at the same time. Words in flight are lost, the
DDC window is cleared and drop_count returns to zero. Each side then leaves
reset on its own clock. Whichever side leaves first sees an empty FIFO,
because the pointer it receives is still zero, and the write side's first word
is a real sample.

The ADC domain stays in reset alone when adc_clk is stopped, since its reset
synchronizer releases only on adc_clk. The read side then sees an empty FIFO,
the DDC produces no output, and triggers are neither accepted nor counted.
When adc_clk starts, the write side leaves reset with its pointer at zero,
matching the read side.

A reset of only one FIFO side while the other runs is not supported, because
the two pointers would disagree and the read side could deliver up to eight
stale words. The reset tree never produces it.

A reset of the core datapath alone (rst_dp_n) leaves the FIFO, the DDC and
drop_count running. burst_capture drops and counts every trigger while
rst_dp_n is asserted and in the first cycle after its release. capture_busy
is low during that time, so the DDC restarts its phase at each mark, which has
no effect on any record.

6. Verification
===============

The testbench described here was used during design and is not kept. The kept
unit testbench of ``adc_capture``, ``cdc_fifo`` and ``ddc`` is described in
the specification, section 14.

The unit testbench drives the four modules with random full-scale samples and
a trigger sequence that covers acceptance and each drop reason. It compares
every replica and bank word with ``model/capture.py`` and checks the mark of
every trigger against ``mark_for_trigger``, the order of the FIFO words, the
sweep records and drop_count. The trigger phases are 5, 25, 50, 75 and 95
percent of an adc_clk period after the edge. The sequence includes a datapath
reset during a sweep, a front-end reset while idle and one during a capture,
and a second trigger four samples after an accepted one. The runs are listed
in the table below.

============= ========== ====================================== ========
adc_clk (ns)  clk (ns)   Triggers, accepted, bank words checked Result
============= ========== ====================================== ========
17.36         8.68       14, 8, 14,336                          pass
17.00         8.68       14, 8, 14,336                          pass
17.70         8.68       14, 8, 14,336                          pass
17.36         8.90       14, 8, 14,336                          pass
============= ========== ====================================== ========

The FIFO peaked at two words in every run, and the DDC latency measured 7
cycles. The mark alignment in the presence of metastability is not simulated.

A unit synthesis (Yosys and ABC on the slow library, without buffers) gives
the cell counts below. The DDC count includes 767 flops and 343 enable
multiplexers that clock gating removes. The worst register path at the slow
corner before placement was 7.5 ns, from the stage 1 enable through the
product adders.

=============== ======
Module          Cells
=============== ======
adc_capture     35
cdc_fifo        475
ddc             4,293
burst_capture   715
=============== ======
