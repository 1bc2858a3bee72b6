=====================================================
Run sticky-01: sticky overflow bit on the ECO variant
=====================================================

Commit fecf516 (base RTL as in b0c6edf), ``make eco-rtl`` and then the sign-off
command on ``signoff/amf_chip-eco.toml`` with ``--only lock,design,bench`` and
with ``--only faults``. The base configuration's bench was run again on the
same commit, since the bench's new bit 103 checks also run there.

Without the fault every run of both variants passes and bit 103 reads 0. With
``tests/cases/unpaced_lanes.patch`` planted, the 2-tap sweep of test=taps4_7
overflows the video FIFO. The FIFO's own assertion reported 1,009 dropped
words, which is the count that ``lanes.video_fifo_overflow(2, 2, paced=False)``
gives. The bench then read the bit as follows:

.. code-block:: text

   ERROR 376799.145 ns: video: gap of 64 vid_clk periods inside a sweep after bin 1039
   ERROR 2452382.200 ns: ring: status read shows a video FIFO overflow in bit 103
   2474982.200 ns: status read: bit 103 still set
   2486369.000 ns: dp_reset ends a sweep after 1039 bins
   2508882.200 ns: first frame after dp_reset: bit 103 cleared
   BENCH FAIL
   pass unpaced_lanes: caught by bench:run/test=taps4_7,verilator+error+limit+100000

The results with and without the fault are given below.

============================= ============== ================= ====================================
Configuration                 Fault          Bench runs        Bit 103 in taps4_7
============================= ============== ================= ====================================
``amf_chip.toml``             none           10 of 10 pass     0 in every frame
``amf_chip-eco.toml``         none           10 of 10 pass     0 in every frame
``amf_chip-eco.toml``         unpaced_lanes  taps4_7 fails     1, 1 again, 0 after dp_reset
============================= ============== ================= ====================================

The bench's bit 103 checks were also seen to fail on three edits of the
patched RTL, each with the fault planted and none kept: a bit that follows the
dropped write without holding it (``clear after video words were lost``), a
bit reset by rst_n alone (``dp_reset left bit 103 set``) and a bit cleared by
every ring update (``cleared with no reset``). These were bench builds outside
the sign-off command, from the same compile options.

The model's check, ``make eco-model-selftest``, passes: no words are offered
to the full FIFO at any tap count from 4 to 64 at two, three or four lanes,
and 1,009, 668 and 498 are at 2 taps without the pacing. It was seen to fail
with the group period forced to N, at three and four lanes. At two lanes that
changes nothing, because 2 LANES equals the 4-tap minimum, which is why the
fault also lowers the clamp.

Not run on the ECO variant: coverage, mutants, gate simulation, equivalence,
crossings and every layout check. The layout of the change, its [files]
entries and the front-end XOR against the base GDS do not exist yet.
