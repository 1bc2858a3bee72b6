================================
Top-level testbench and its runs
================================

1. Testbench
============

The testbench ``amf_tb`` (tb/amf_tb.sv) drives ``amf_chip`` only through its
pads and judges it only from its pads. It is written from the specification and
the interface description, and it reads the expected video from the vector
files of its lane count (section 1.6). It runs under Verilator with
``--binary --timing``. It overrides no parameter, reaches into no instance
and writes no file. Every run
ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

The clocks start at phases that are independent of each other. The plusarg
``+seed`` moves all three phases and the bench's own random choices.

The clocks and static inputs are driven as follows.

=========== ========================= =========================================
Input       Drive                     Note
=========== ========================= =========================================
clk         ``+period_ns`` (8.68 ns)  the last plusarg of every run
adc_clk     17.36 ns                  samples change on its falling edge
ring_clk    100 ns                    ring_sel and ring_di change on its falling edge
scan_en     0
test_mode   0
rst_n       low from time 0           1.2 us at power-up, 1 us in the resets run
=========== ========================= =========================================

1.1 ADC samples and triggers
----------------------------

ADC sample n is the value on adc_data at the n-th rising edge of adc_clk. Inside
the windows of the events file the bench plays the samples of the ADC file, and
elsewhere it drives zero. For an event, trig rises a quarter period after the
edge that registers sample ``trigger_sample - 2`` and stays high for ten adc_clk
periods, so that ``trigger_sample`` is the marked sample. The configuration of
an event (tap_count, loading, range_start) is written in one ring frame after
the previous trigger, and only when it differs from the one in force.

An event flagged in the events file as a trigger at reset release is fired
differently. The bench waits until no sweep is open, pulls rst_n low for the
minimum of 1 us, raises trig halfway through the pulse and releases rst_n
2.5 adc_clk periods before the edge of ``trigger_sample - 2``. The ADC domain
then leaves reset on the edge of ``trigger_sample - 2``, keeps the next sample
first, and marks ``trigger_sample``, the second sample kept. The window of such
an event starts with the first sample kept, so the model sees the zero history
that the DDC holds after reset. Its configuration must be the reset
configuration, because no frame can land between the release and the mark.

Some runs add triggers of their own (probes). A probe comes with random samples
(plus or minus 2048) from 300 samples before its trigger until its record has
been captured, and it must stay 200 samples clear of every vector window. The
video of a probe is counted and its start gap is checked, but its bins are not
compared.

1.2 Register ring
-----------------

A frame raises ring_sel for 105 rising edges of ring_clk. The first edge loads
the shift register, and bit i is read from ring_do after edge i and written on
edge i + 1. ring_sel then falls, and the next rising edge is the update. The
next frame starts after at least eight rising edges with ring_sel low. After
rst_n the first frame starts on the third rising edge of ring_clk after the
release, which is the first cycle out of the ring's two-stage synchronizer.

A frame returns the snapshot of the previous update, so a status read is two
frames that rewrite the configuration in force. Every frame checks that the
configuration field reads back as last written and that bit 103 reads 0.

1.3 Video monitor
-----------------

The monitor samples vid_data on every rising edge of vid_clk at which vid_valid
is high. A sweep starts with the first word after a gap of at least 64 vid_clk
periods with vid_valid low, and ends after 2048 words. Sweeps belong in order to
the accepted triggers that wait for video. Every bin is compared with the video
file. The run fails on a shorter start gap, on a gap of 64 periods inside a
sweep, on a sweep with no accepted trigger waiting, on a sweep that starts
before its record can have been captured, and on a missing sweep. At
the end of each run the drop counter must equal the number of refused triggers
since it was last reset, so a dropped trigger that still produced video is
caught there.

A datapath reset applied by the bench (rst_n, dp_reset or MBIST) ends every
accepted trigger whose sweep is not complete, and the bins already received are
those compared. The start gap is counted again from the reset.

1.4 Cycle fields
----------------

The ring fields solve_cycles and sweep_cycles are compared exactly with their
expected values. The expected sweep_cycles follows from the formula in the
specification, section 6.1, with the tap count of the sweep and the LANES of
section 1.6. The expected
solve_cycles of every accepted event is the count of the reference model's
solver, written by the generator into the last word of the event.

Each frame returns the snapshot taken at the update of the previous frame. The
expected fields are those of the last sweep whose last word left the port
before that update, and of the last solve that the bench estimates to have
ended before it (zero when there is none since the last rst_n). A field is not
compared when a sweep or solve ends within 1 us of the update, because the
bench only estimates the pipeline latency. The vector runs compare the fields
in every frame, and the mbist and resets runs in the status read at the end.

1.5 Checks in every run
-----------------------

The checks below are active in every run.

================================================ ===============================
Check                                            Covers
================================================ ===============================
vid_data and vid_valid change only while vid_clk  R6
is high (a reset may clear them at any time)
vid_clk and vid_valid are low while the bench     Interface, resets
holds the datapath in reset
No unknown value on an output after reset         Four-state simulators only
Watchdog on simulated time                        Hangs
================================================ ===============================

1.6 Lane count and cases
------------------------

The bench takes LANES from the define ``AMF_LANES`` and uses 2 without it.
The defines of the design file reach the design and the bench alike, so the
bench follows the build without overriding a parameter. LANES sets the
expected sweep_cycles, the pacing period behind the test-mode video and the
case folder, which is ``tests/cases`` at two lanes and ``tests/cases/lanesN``
at any other count. ``amf_chip`` and its ECO
variant set no define and read ``tests/cases``, and ``amf_chip4`` sets
``AMF_LANES=4`` and reads ``tests/cases/lanes4``. The runs have the same
names and checks at every lane count, and only their cases differ. Cases for
a new count are made by the generator from that count's design file
(Top-level reference model and vectors, section 4).

The bench is locked for the derivative's closure. Its changes for the
derivative were the lane count and the choice of folder alone.

2. Runs
=======

The runs and the cases that each one covers are listed below. R1 to R11 are the
findings of the design review, and second-review cases are numbered as in the
specification.

=================================== ================================================ ========================
Plusargs                            Checks                                           Covers
=================================== ================================================ ========================
``+test=workload``                  Four 64-tap events, every bin. Prints            Throughput, R3, R8,
                                    solve64_cycles and sweep64_cycles from the       second review 4
                                    ring, and the peak window. Fails on a budget
                                    overrun.
``+test=short``                     24-tap events. Prints solve24_cycles and         Throughput
                                    sweep24_cycles.
``+test=taps4_7``                   4 and 7 taps, and a ring value of 2 clamped to   R5, solver exponent
                                    4. Replica peaks in [128, 255], [256, 511],
                                    [512, 1023] and [1024, 2047]. Every word
                                    arrives and matches.
``+test=testmode``                  The taps4_7 events with test_mode high from      Clock gate test
                                    power-up. Every word is compared with the        enables of the video
                                    newest word written before its load, at the      FIFO (even entries)
                                    write times that the pacing gives, with the
                                    first write one or two edges before the first
                                    load.
``+test=tapchange``                 Tap count changed between intervals (24, 64,     R4, drop counter
                                    40, 127 clamped to 64), with the 40-tap replica
                                    peak in [256, 511]. Triggers during a busy
                                    solve, a busy capture and a held set are
                                    refused and counted.
``+test=mbist``                     Abort in mid-march, then MBIST over a sweep in   R2, R4, second review 1
                                    progress and a set that waits for the lanes.
                                    A trigger during MBIST is refused and counted.
                                    All twelve macros pass. The first two sweeps
                                    after MBIST match, and no probe video follows.
``+test=mbist_fail +fault=taps1``   One stuck bit in u_taps1 sets only fail bit 9.   R1
                                    A second run without taps1 selected sets none.
``+test=mbist_fail +fault=taps0``   The same with u_taps0 and fail bit 8.            R1
``+test=ring``                      Every rw field written and read back, ro fields  Interface, R11
                                    and bit 103 unchanged by writes of ones, MBIST
                                    on a partial select, first frames after
                                    dp_reset and rst_n, rst_n inside a frame.
``+test=resets``                    Power-up reset of minimum length from a random   Resets, stopped clk
                                    state, each reset alone in traffic, all of
                                    them together, rst_n in every clk cycle of a
                                    ring update handshake and in every adc_clk
                                    cycle of a trigger on its way in, dp_reset in
                                    running sweeps, clk stopped over a trigger.
                                    The sweeps after must match, and the last one
                                    comes from a trigger held high through an
                                    rst_n release.
``+test=resets +seed=7``            As above with other clock phases and offsets.    Resets
=================================== ================================================ ========================

2.1 Throughput figures
----------------------

The FIGURE lines print the status fields solve_cycles and sweep_cycles read at
the end of the run, after the last accepted event, which must have the stated
tap count. Each is compared exactly as in section 1.4, and also held to the
budget of the specification.

================ ========
Figure           Budget
================ ========
solve64_cycles   40,000
solve24_cycles   12,000
sweep64_cycles   115,200
sweep24_cycles   38,400
================ ========

The bench holds the figures to these budgets at every lane count. The
configuration of ``amf_chip4`` also holds solve64_cycles and sweep64_cycles
to 38,400 as sign-off goals, so that a 64-tap filter fits the 3 kHz interval.
Its workload fires 64-tap triggers 38,400 cycles apart, and every one must
be accepted.

The peak window is the longest overlap of three intervals, taken over pairs of
accepted 64-tap events e and f with f after e: the capture of f (from its marked
sample for range_start + 2048 outputs of 34.72 ns), the solve of f (from its
64th output for solve_cycles) and the sweep of e (ending at its last word, for
sweep_cycles). Each interval is shortened by 1 us at both ends for pipeline
latency.

2.2 Resets
----------

The resets run applies each reset after the first event's sweep, on probe
traffic, and ends each one with a probe pair. The first probe of a pair comes in
the first adc_clk cycle in which a trigger can be taken. The second comes 300
samples later, while the first is still capturing, and must be refused and
counted. The drop counter read afterwards shows that the first was accepted.

============================= ============================== ===========================================
Step                          Traffic when asserted          First access after the end
============================= ============================== ===========================================
rst_n, 1 us                   a probe sweep                  ring frame on the third ring_clk edge, probe
                                                             pair in the first adc_clk cycle
dp_reset, one frame pair      capture of a probe, and a      ring frame after the eight-edge gap, probe
                              trigger while it is set        pair after the release latency
MBIST, complete march         capture of a probe             probe pair after the documented MBIST time
dp_reset, MBIST and rst_n     capture of a probe, then       as for rst_n
                              mid-march
rst_n, 48 points              each clk cycle after a ring    ring frame, which must return the reset
                              update edge                    values
rst_n, 20 points              each adc_clk cycle from the    none, and no sweep or count may follow
                              one before a probe's trig
                              rises until its mark has
                              reached the capture
dp_reset, 8 points            a 4-tap probe sweep, near bin  none, and no word may follow until the next
                              610, at a random point of the  probe
                              lane groups
clk held low, 6 points        the FIFO filling over a        none, and no sweep or count may follow
                              trigger
rst_n, 1 us                   trig rising inside the pulse   the marked sample is the second one kept,
                                                             and its 64-tap sweep matches
============================= ============================== ===========================================

rst_n is released 2.5 adc_clk periods before the edge that samples the probe's
trig, so that the adc_clk reset synchronizer lets go in the cycle before. The
run is meant to be started with ``+verilator+rand+reset+2``, so that every
flop and memory starts from a random value.

2.3 Stopped clk
---------------

The specification considers a stopped clk (section 8.4) and states that a
write into a full FIFO drops the sample and is reported by an assertion on the
write clock (section 2.2). The bench takes this to mean that the mark is
dropped with its sample, so a trigger marked on a dropped sample is never
judged, and produces neither a sweep nor a count. Each point holds clk low from just before an adc_clk edge.
The FIFO is then full after at most eight writes, and trig marks the sample
whose write comes on the eleventh edge. clk resumes between 0 and 5 adc_clk
periods after that write, at a random fraction of a period. The bench turns
assertions off from the stop until the FIFO has drained (20 adc_clk periods
after the resume), because the overflow assertion reports exactly the writes
that the point provokes.

3. Vector layout
================

The bench places its own steps in the idle time between events, so the mbist
and resets runs need room there. Each step checks its own timing and fails with
a schedule message when the vectors leave too little.

========= ========================================================================
Run       Events needed
========= ========================================================================
mbist     Three accepted events. Event 0, then at least 360 us from the end of
          its sweep to the window of event 1. Events 1 and 2 one interval apart,
          so that they are the first two sweeps after MBIST.
resets    Four accepted events. Event 0, then at least 1,900 us from the end of
          its sweep to the window of event 1. Events 1 and 2 one interval apart.
          Event 3 is a 64-tap trigger at reset release, 50 us after the video
          port is idle after event 2.
others    Each configuration change needs 12 us between two triggers.
========= ========================================================================

4. Memory fault model
=====================

tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v replaces the PDK model of the 64x64
macro in the bench build. It wraps the PDK's behavioural core, so that without
a fault it behaves exactly as the PDK model. With ``+fault=NAME``, the instance
whose hierarchical path contains NAME reads bit 42 of word 37 as 0. March C-
finds that stuck bit, and the other tap buffer is unaffected.

5. Timing assumed by the bench
==============================

The bench schedules its steps with the latencies below, taken from the
front-end, ring and MBIST notes.

============================================ ===================================
Quantity                                     Value
============================================ ===================================
trig rise that marks sample m                between the edges of samples m-2
                                             and m-1
Ring update to datapath in reset             at most 10 clk cycles
Ring update clearing dp_reset to the first   5 clk cycles plus 2 adc_clk periods
trig rise taken
Ring update setting mbist_run to rst_dp_n    5,140 clk cycles
released after a complete march
============================================ ===================================
