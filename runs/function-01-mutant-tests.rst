=====================================================
Run function-01: test-mode bench run for the mutants
=====================================================

``signoff run signoff/amf_chip.toml --only bench,coverage,mutants -j 4`` on
the RTL of b0c6edf with the testbench of commit 904d950, which adds the run
test=testmode. Run signoff-01 had left two survivors among the drawn mutants.

Survivor 18 holds the test enable of the clock gate of video FIFO entry 4 at
0. It shows only with test_mode high, and no bench run raised test_mode. In
test mode every entry loads each word written, so a load returns the newest
word instead of the oldest unread one (specification, section 9.2). The new
run replays the taps4_7 events with test_mode high from power-up and predicts
every word from the group write times. On a copy of the RTL with entry 4's
test enable tied to 0, built and run by hand with the files of design.json,
the run fails with the line below, and every other run still passes.

.. code-block:: text

   ERROR 142690.865 ns: video: test mode, event 0 bin 4 expected 023e (newest word, bin 5) seen 04da, 124 bins differ
   BENCH FAIL

Survivor 95 removes the reset of ``in_valid`` in ``conv_array``. After a
reset the register keeps its old value until the first edge of the lane
clock, which only runs in a sweep or in test mode. That edge passes the stale
flag one stage on, together with products of the sample and tap registers,
which the reset has cleared, and the next edge loads ``data_valid``. The lane
then adds zero to an accumulator that the reset has also cleared, and the
first tap of the first group replaces the sum. No output can change, so no
test can catch it. The command's proof of equivalence does not finish within
its time, so the mutant stays a survivor. All eleven runs pass on a copy of
the RTL without the reset.

The figures before and after are listed below.

=========================== ================ ================
Figure                      signoff-01       function-01
=========================== ================ ================
Bench runs                  10, all pass     11, all pass
Lines covered               99.094%          99.094%
Branches covered            98.031%          98.594%
Mutants, all                29 of 30         30 of 30
Mutants, control            19 of 20         19 of 20
Survivors                   18, 95           95
=========================== ================ ================

The bench check took 139 s, coverage 143 s and mutants 344 s. The eleven
bench runs take about 13 s together against the 40 s that design.json
allows. The test-mode run sees the test enable of the eight even entries
only, because at LANES = 2 no newer word waits behind the word of an odd bin.
A stuck test enable on an odd entry would survive.
