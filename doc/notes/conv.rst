.. ----------------------------------------------------------------------------
.. conv.rst  Convolution array, magnitude and video output
.. ----------------------------------------------------------------------------

=========================================
Convolution array, magnitude and video
=========================================

1. Design
=========

The filtering datapath is made of three units in the core clock domain.
``conv_array`` reads the four sweep banks of the filtering set and the tap
buffer, and feeds ``LANES`` instances of ``conv_lane`` (2, 3 or 4, set by
``amf_core``).
``magnitude`` turns each lane result into a 16-bit video word, and
``video_out`` holds the words in a 16-entry FIFO and sends them on the
forwarded video clock. All flops are reset asynchronously by ``rst_dp_n``.

The lanes work along range. Group ``g`` covers bins ``r = g * LANES`` to
``r + LANES - 1``. At tap ``k`` lane ``j`` multiplies ``t[k]`` by
``x[r + j + k]`` and accumulates, so a group takes ``N`` tap cycles and
leaves one result per lane. The reference model is ``model/lanes.py``.

2. Sweep control
================

A sweep starts when ``sweep_ready`` and ``video_idle`` are high and no sweep
is running. The set, tap count and exponent are taken from the sweep record
at that edge, and the tap buffer is the set index. ``sweep_start`` is a
one-cycle pulse in the cycle after the decision. The tap count is clamped
again to 4..64 so that a bad record cannot stall the lanes.

The sweep ends in the cycle after ``sweep_last_written``, which
``magnitude`` raises with the FIFO write of bin 2047. ``sweep_done`` then
pulses for one cycle, ``sweep_cycles`` is loaded, and the set is free.

2.1 Pacing
----------

A group starts ``P = max(N, 2 * LANES)`` cycles after the previous one. The
tap reads of a group take the first ``N`` cycles of that period. A group
writes ``LANES`` words into the FIFO in consecutive cycles, and the video
port drains one word every two cycles, so the FIFO fill stays small at
every tap count (at most 3 words in the unit testbench). An immediate
assertion in ``video_out`` fails if the FIFO is ever written while full.

3. Bank reads
=============

3.1 Addressing
--------------

Bank ``j`` of a set holds bin ``b`` with ``b mod 4 = j`` at word ``b >> 2``.
In a tap cycle the lanes need the samples from ``s = r + k`` to
``s + LANES - 1``, which lie in different banks. Bank ``j`` is read at
word ``(s >> 2) + 1`` when ``j < (s mod 4)`` and at word ``s >> 2``
otherwise. All four banks are read in every tap cycle, also at two or three
lanes, and ``bank_rd_en`` is high only in tap cycles.

3.2 Zero padding
----------------

The word index is formed with 10 bits. A word index of 512 or more means a
sample beyond bin 2047. Its bank still reads the wrapped 9-bit address, and
the word is replaced by zero in the rotation stage. At ``N = 64`` the last
group reads up to sample 2110 (bank 2, word 527).

3.3 Set select and rotation
---------------------------

The macro output goes straight into the wrapper register. Set select, zero
padding and rotation are done in the cycle after that register. Lane ``j``
takes bank ``((s mod 4) + j) mod 4``. The tap word is selected from
``taps0_dout`` or ``taps1_dout`` by ``tap_rd_buf`` in the same stage and
broadcast to all lanes.

3.4 Discarded outputs
---------------------

At three lanes there are 683 groups, and the last one covers bins 2046 to
2048. ``lane_count`` is 2 for that group, so bin 2048 is never written. Every
sweep writes exactly 2048 words in bin order.

4. Lanes
========

A lane multiplies a 12-bit complex sample by a 16-bit complex tap. The
sample is split into a signed upper half and an unsigned lower half of six
bits each. The first multiplier stage forms eight 6x16 partial products, and
the second stage combines them into the 29-bit real and imaginary products.
The third stage is the 36-bit accumulate with its feedback in one cycle. On
the first tap of a group the product is loaded instead of added, and on the
last tap the sum is also copied into the result registers. A 64-tap sum of
full-scale products is below 2^33, so the accumulator never wraps.

The lane registers run on a clock gated by ``clock_gate`` with enable
``sweep_active``. The gate is open from the cycle after the start decision
until ``sweep_done``, and ``test_mode`` holds it open. The result registers
keep their value after the gate closes.

5. Pipeline and latencies
=========================

The table below follows one tap read through the pipeline. Cycle 0 is the
cycle in which ``bank_rd_addr0..3`` and ``tap_rd_addr`` are driven.

=====  ===========  ===============================================  ===========================
Cycle  Unit         Work                                             Registered into
=====  ===========  ===============================================  ===========================
-1     conv_array   word index, rotation, zero flags                 read addresses, tags
0      wrapper      address sampled by the macro                     
1      wrapper      macro access                                     wrapper read register
2      conv_array   set select, zero padding, rotation, tap select   lane inputs (lane clock)
3      conv_lane    eight partial products                           ``m1_*``
4      conv_lane    complex product                                  ``m2_product_*``
5      conv_lane    accumulate                                       accumulator, result
6      magnitude    select word 0 of the group (``lane_valid``)      ``word_i``, ``word_q``
7      magnitude    absolute values                                  ``abs_i``, ``abs_q``
8      magnitude    larger and smaller                               ``larger``, ``smaller``
9      magnitude    max plus half-min estimate                       ``estimate_word``
10     magnitude    rounding add                                     ``rounded``
11     magnitude    right shift                                      ``shifted``
12     magnitude    left shift and saturation                        ``fifo_wr_data``
13     video_out    ``fifo_wr_en`` high, word written                FIFO entry
=====  ===========  ===============================================  ===========================

The fixed latencies that other units rely on are listed below.

=================================================  ===========
Path                                               Cycles
=================================================  ===========
``sweep_start`` to first ``bank_rd_en``            1
Read of the last tap to ``lane_valid``             6
``lane_valid`` to FIFO write of word ``j``         7 + ``j``
``sweep_last_written`` to ``sweep_done``           1
``fifo_wr_en`` to ``vid_valid`` (FIFO empty)       2 or 3
=================================================  ===========

``lane_i``, ``lane_q``, ``lane_count`` and ``lane_last`` hold their value
until the next ``lane_valid``, at least ``2 * LANES`` cycles later, and
``magnitude`` reads them in place one lane per cycle.

6. Magnitude and video scaling
==============================

The magnitude is ``m = max(A, A - (A >> 3) + (B >> 1))`` with ``A`` the larger
and ``B`` the smaller of ``|yI|`` and ``|yQ|``. It is held in 36 bits. The
video word applies the tap exponent ``E`` with ``s = E - 15``:

* ``s > 0``: ``v = (m + 2^(s-1)) >> s``
* ``s = 0``: ``v = m``
* ``s < 0``: ``v = m << -s``

and then saturates to 65535. The shift controls and the rounding bit are
registered from ``lane_exp``, which is constant during a sweep. A right shift
above 37 is capped at 37 because it already clears every 36-bit magnitude.

7. Video port
=============

``vid_clk`` is a divide-by-two flop on the falling edge of ``clk``. The
output registers ``vid_valid`` and ``vid_data`` are clocked on the rising
edge of ``clk`` and load only on an edge at which ``vid_clk`` is high. That
edge lies in the middle of the ``vid_clk`` high phase, so the outputs change
only while ``vid_clk`` is high, and at most one word is sent per ``vid_clk``
period. When the FIFO is empty at a load edge, ``vid_valid`` is loaded low
and ``vid_data`` keeps its last word. While ``rst_dp_n`` is low ``vid_clk``,
``vid_valid`` and ``vid_data`` are 0.

Each FIFO entry is clocked through its own ``clock_gate``, enabled by a write
to that entry. A write while the FIFO is full is dropped. ``fifo_full`` is
brought out for the sticky overflow bit of the late change and is not used
in the base design.

7.1 Start gap
-------------

``video_idle`` is high after 64 load edges in a row at which the FIFO was
empty, and falls in the cycle after the next FIFO write. A sweep starts only
on ``video_idle``, so ``vid_valid`` is low for at least 64 ``vid_clk``
periods before the first word of every sweep, including the first sweep
after reset. Within a sweep the longest gap is below 32 periods (30 at
two lanes and 64 taps).

8. Sweep cycles
===============

``sweep_cycles`` counts clock cycles from the first bank read
(``bank_rd_en`` high) to the FIFO write of the last word (``fifo_wr_en``
high), both included. It saturates at 131071. The video FIFO puts no
back-pressure on the lanes, so the count depends only on ``N`` and
``LANES``:

.. code-block:: text

   G = ceil(2048 / LANES)
   P = max(N, 2 * LANES)
   K = 2048 - (G - 1) * LANES
   sweep_cycles = (G - 1) * P + N + 12 + K

The values at the tested tap counts are given below, against budgets of
115,200 cycles at 64 taps and 38,400 cycles at 24 taps.

=====  ======  ======  ======  ======
LANES  N = 4   N = 7   N = 24  N = 64
=====  ======  ======  ======  ======
2      4110    7182    24590   65550
3      4110    4795    16406   43726
4      4108    4111    12304   32784
=====  ======  ======  ======  ======

9. Ports
========

The ports of ``conv_array`` are listed below. Outputs are registered.

=========================  =====  ==============  ==========================================
Port                       Dir    Width           Function
=========================  =====  ==============  ==========================================
``clk``, ``rst_n``         in     1               Core clock, ``rst_dp_n``
``test_mode``              in     1               Holds the lane clock gate open
``sweep_ready``            in     1               Sweep record valid
``sweep_set``              in     1               Set and tap buffer to filter
``sweep_tap_count``        in     7               N
``sweep_tap_exp``          in     6               Tap exponent E
``video_idle``             in     1               From ``video_out``
``sweep_last_written``     in     1               From ``magnitude``
``sweep_start``            out    1               Pulse, record taken
``sweep_done``             out    1               Pulse, set free
``sweep_cycles``           out    17              Last sweep, saturating
``bank_rd_en``             out    1               Read of all four banks of the set
``bank_rd_set``            out    1               Set being read
``bank_rd_addr0..3``       out    9               Word per bank
``bank_a_dout0..3``        in     32              Set A wrapper read registers
``bank_b_dout0..3``        in     32              Set B wrapper read registers
``tap_rd_en``              out    1               Tap read
``tap_rd_buf``             out    1               Tap buffer
``tap_rd_addr``            out    6               Tap index k
``taps0_dout``             in     64              Tap buffer 0 read register
``taps1_dout``             in     64              Tap buffer 1 read register
``lane_valid``             out    1               Group results ready, pulse
``lane_last``              out    1               Last group of the sweep
``lane_i``, ``lane_q``     out    36 x LANES      Lane ``j`` at bits ``36j + 35 : 36j``
``lane_count``             out    3               Results kept in the group
``lane_exp``               out    6               Exponent of the sweep
=========================  =====  ==============  ==========================================

``magnitude`` takes the lane outputs above and drives the ports below.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Function
=========================  =====  ======  ==========================================
``fifo_wr_en``             out    1       One word per cycle, in bin order
``fifo_wr_data``           out    16      Video word
``sweep_last_written``     out    1       With the write of bin 2047
=========================  =====  ======  ==========================================

``video_out`` has the ports below.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Function
=========================  =====  ======  ==========================================
``clk``, ``rst_n``         in     1       Core clock, ``rst_dp_n``
``test_mode``              in     1       Test enable of the entry clock gates
``fifo_wr_en``             in     1       Write, dropped when full
``fifo_wr_data``           in     16      Word
``vid_clk``                out    1       ``clk`` / 2, falling-edge flop
``vid_valid``              out    1       Word on ``vid_data``
``vid_data``               out    16      Video word
``video_idle``             out    1       Start gap complete
``fifo_full``              out    1       FIFO holds 16 words
=========================  =====  ======  ==========================================

10. Verification
================

The testbench described here was used during design and is not kept. The kept
unit testbench of ``conv_array`` and ``magnitude`` is described in the
specification, section 14.

The unit testbench loads random bins and taps into behavioural memories
with the two-cycle read of the wrappers, and drives noise on the set that
is not read. Each run filters four sweeps that alternate between the sets:
full-scale data, small data with left shifts, the largest products with a
large exponent, and tiny data with small exponents. The third and fourth
sweeps use a second tap count. Every video word is compared with the model,
and ``sweep_cycles`` and the measured count with the formula in section 8.
The testbench also checks the start gap, that the outputs change only while
``vid_clk`` is high, and the zero outputs in reset.

All runs below passed, with 8192 words a run.

=====  ==============  ==============  =========  ==========
LANES  N (sweeps 0-1)  N (sweeps 2-3)  Start gap  Fill max
=====  ==============  ==============  =========  ==========
2      4, 7, 24, 64    64, 24, 7, 4    73         2
3      4, 7, 24, 64    64, 24, 7, 4    73         2
4      4, 7, 24, 64    64, 24, 7, 4    73         3
=====  ==============  ==============  =========  ==========

Removing the rotation offset, the zero padding, the rounding or the pacing
each made the testbench fail. Reset in mid-sweep is covered by the top-level
testbench only.
