=======================================
Top-level reference model and vectors
=======================================

1. Model
========

``model/amf_model.py`` predicts what the chip sends at its video port for a
stream of ADC samples and a list of triggers. It decides for every trigger
whether the capture takes it, and for every accepted trigger it forms the
record, solves the taps, filters the sweep and returns the 2,048 video words.
The arithmetic is that of the unit models, which the top-level model imports
and does not repeat.

For an accepted trigger that marks ADC sample m, the model takes
``ddc_record`` of range_start + 2048 outputs from m. The first N outputs are
the replica, with N the ring value clamped to 4..64 by
``capture.clamp_tap_count``. Outputs range_start to range_start + 2047 are the
bins. ``solver.solve`` gives the tap mantissas and the exponent, and
``lanes.sweep_video`` gives the video words. Sweeps are sent in the order of
the accepted triggers.

The entry points are listed below.

===================== =======================================================
Name                  Result
===================== =======================================================
``Trigger``           Marked sample, tap count as written to the ring,
                      loading, range start, and ``after_reset`` for a trigger
                      raised while rst_n is low and held through its release
``simulate()``        One ``Outcome`` per trigger, with acceptance, the cycle
                      estimate and, if accepted, the video
``expected_video()``  Video words of all sweeps in port order
``Schedule``          Acceptance and cycle estimate alone, without data
``peak_windows()``    Spans in which a capture, a solve and a 64-tap sweep
                      run together
===================== =======================================================

``simulate`` takes the ADC samples of the whole run, the triggers and LANES.
``Schedule`` and ``simulate`` have no default lane count of their own. Their
callers take it from ``design_lanes``, which reads the define ``AMF_LANES``
of a design file and returns 2 when the file has none, as ``amf_core`` does.

``python3 -m model.amf_model --selftest`` runs one 32-tap trigger whose sweep
holds the main bang and one echo 20 dB down at bin 700. It checks that the
largest word beyond the main bang is at bin 700, and that the main bang and
the echo are within 15% of the levels given by a floating-point solve of the
same replica. ``--design FILE`` runs it at the lane count of that design file
(default ``design.json``, two lanes). ``--sticky-overflow`` adds the checks
of bit 103: no paced tap count from 4 to 64 offers a word to a full video
FIFO at two, three or four lanes, a 2-tap sweep without the pacing does, and
the bit reads 0 after paced sweeps and after a datapath reset.
``make chip4-model-selftest`` runs both at four lanes with
``designs/amf_chip4.json``.

2. Acceptance timing
====================

A trigger is judged at the cycle in which its marked output reaches the
capture. It is accepted when the capture is idle, the solver is idle and the
set to be written is neither waiting for the lanes nor being filtered.
Otherwise it is refused and no video follows from it. The model counts time
in core cycles from the start of the run, with the ADC at exactly half the
core rate. The estimate uses the figures below.

===================================== ======================================
Interval                              Cycles
===================================== ======================================
ADC sample                            2
DDC output                            4
Marked sample to judgement            46 (estimate)
Replica complete                      judgement + 4 (N - 1) + 4
Capture complete                      judgement + 4 (range_start + 2047) + 4
Solve                                 ``solver.cycles(N)`` after the replica
Sweep start                           8 after the set is ready, the lanes are
                                      idle and the video port has been idle
Sweep                                 ``lanes.sweep_cycles(N, LANES)``
Video port idle                       sweep end + 32 + 128
===================================== ======================================

The latencies outside the unit cycle functions are estimates. To keep the
vectors valid whatever their exact values, every decision must clear its
nearest boundary by at least 1,000 cycles, and ``Schedule`` raises
``AmbiguousTrigger`` when one does not. Reset, dp_reset and MBIST are not
modelled. The vectors leave the datapath idle where the testbench applies
them, so they do not change the expected video.

3. Vector files
===============

3.1 Signals
-----------

Each trigger fires a magnetron burst of 2N - 4 ADC samples (4 at least),
starting one sample after the marked sample so that it fills the replica from
output 1. The complex envelope has raised-cosine edges of up to six samples, an
amplitude near 3/4 of full scale (scaled per event where a run needs weaker
replicas) with 2 to 6% sinusoidal ripple and 1% random
ripple, and a phase made of a random start, a frequency offset within 150 kHz,
a quadratic droop term and a random walk. Every shot draws a new burst.

The echoes of a shot are delayed copies of its own burst. Ten targets per run
lie between range 80 and the end of the longest record, 20 to 70 dB down, and
move by up to 0.3 bin per shot with 2 dB of level scatter. Twelve clutter
returns per shot, 40 to 65 dB down, fall off exponentially with range. The
envelope is placed on an fs/4 carrier, Gaussian noise of 3 LSB rms is added,
and the result is rounded and saturated to 14 bits. Each run has its own
fixed seed, so the files are reproduced exactly.

The taps4_7 events scale their bursts by 1, 1/4, 1/8 and 1/2, so that the
replica peak falls once in each of the ranges [1024, 2047], [256, 511],
[128, 255] and [512, 1023] that the solver's exponent logic tells apart. The
40-tap event of tapchange is scaled by 1/4. The generator stops if a planned
range is missed.

3.2 Windows
-----------

A window runs from 64 samples before its trigger to 64 samples after the last
sample its record reads. It is cut short where needed so that it ends at least
1,536 samples (26.7 us) before the next window starts, which leaves time for a
ring frame between the two. The samples outside the windows are zero, in the
model as at the ADC port. A record may read into the next window, as it does
for a trigger refused during a capture. The first trigger is at sample 2,048.
The window of a trigger raised at reset release starts one sample before its
mark.

3.3 Runs
--------

The runs are listed below. The tap counts are those written to the ring, and
a dash marks a refused trigger. The end is the estimated time at which the
video port is idle after the last sweep.

=========== ====== ============================== ====== ========= ========
Run         Events Tap counts                     Sweeps Samples   End (us)
=========== ====== ============================== ====== ========= ========
workload    4      64 64 64 64                    4      17,000    2,445
short       3      24 24 24                       3      12,976    993
taps4_7     4      4 7 2 7                        4      16,992    547
tapchange   8      24 64 (40) 24 (64) 40 127 (24) 5      34,424    2,535
mbist       3      24 24 24                       3      12,736    1,304
resets      4      24 24 24 64                    4      16,897    3,592
=========== ====== ============================== ====== ========= ========

In tapchange the counts in parentheses are refused triggers. The first is
placed while the solver works on the 64-tap replica and the capture is idle.
The second is placed three quarters of the way through the capture of the
24-tap record with a range start of 2,000. The third comes after the solve of
the clamped 64-tap trigger, while its set still waits for the 40-tap sweep to
release the other set. The loadings 0 and 255 are on the first 64-tap and the
second 24-tap trigger. Ring values 2 (taps4_7) and 127 (tapchange) check the
clamp at both ends.

The mbist and resets runs leave the datapath idle after the first sweep, for
at least 360 us and 1,900 us, and then place two triggers one 3 kHz interval
apart. The last resets event is a 64-tap trigger raised while rst_n is low and
held through its release, so it uses the reset configuration. The workload
and tapchange runs move to a 2 kHz or 1.5 kHz interval when a build with
fewer lanes cannot keep the 3 kHz interval, which is the case at two lanes.
The third refusal of tapchange is placed from the sweep time and so depends
on LANES.

At four lanes the workload must keep the 3 kHz interval with every trigger
accepted and a peak window, or the generator stops. Its second trigger takes
the largest range start, 4,095, which holds its set longest before the
fourth trigger needs it again. The other runs keep their two-lane plans. The
four-lane runs are listed below, as the generator reports them for
``designs/amf_chip4.json``.

=========== ====== ============================== ====== ========= ========
Run         Events Tap counts                     Sweeps Samples   End (us)
=========== ====== ============================== ====== ========= ========
workload    4      64 64 64 64                    4      25,190    1,449
short       3      24 24 24                       3      12,976    886
taps4_7     4      4 7 2 7                        4      16,992    520
tapchange   8      24 64 (40) 24 (64) 40 127 (24) 5      34,424    1,573
mbist       3      24 24 24                       3      12,736    1,091
resets      4      24 24 24 64                    4      16,897    3,094
=========== ====== ============================== ====== ========= ========

The last tapchange refusal clears its nearest boundary by 1,924 cycles, the
smallest margin of the four-lane runs.

3.4 Peak window of the workload
-------------------------------

At the built two lanes the workload runs at a 2 kHz interval, and the capture
and the solve of every trigger after the first overlap the 64-tap sweep of the
trigger before it. The estimated spans are given below in core cycles and in
ns from the start of the run.

=========== ========= ========= =========== ===========
Trigger     Start     End       Start (ns)  End (ns)
=========== ========= ========= =========== ===========
1           61,998    69,934    538,177     607,066
2           119,598   127,582   1,038,177   1,107,483
3           177,198   185,294   1,538,177   1,608,455
=========== ========= ========= =========== ===========

Each span is about 8,000 cycles (69 us). It opens when the replica of the new
trigger is complete and closes with the last word of the previous sweep.

At four lanes the triggers are one 3 kHz interval apart, and the estimated
spans are those below. The first is the longest, because the capture of the
second trigger, at range start 4,095, is the longest.

=========== ========= ========= =========== ===========
Trigger     Start     End       Start (ns)  End (ns)
=========== ========= ========= =========== ===========
1           42,798    51,590    371,510     447,830
2           81,198    89,182    704,844     774,149
3           119,598   127,694   1,038,177   1,108,455
=========== ========= ========= =========== ===========

The testbench measured the first span as 372,099 to 446,715 ns (run
c4-bench).

4. Regeneration
===============

The vectors are rebuilt with ``python3 tests/cases/generate.py`` from the
repository root, and must be rebuilt whenever a unit model changes. The
option ``--design FILE`` (default ``design.json``) names the design file of
the build under test, and the lane count is its define ``AMF_LANES``, or 2
without it. Cases are planned for one lane count, so each count has its own
folder. Two lanes write ``tests/cases``, and any other count writes
``tests/cases/lanesN``, so ``designs/amf_chip4.json`` gives
``tests/cases/lanes4``. The testbench picks the folder from the same define.
``make vectors`` rebuilds both folders and the unit cases. ``--verbose``
prints every trigger with its window, margin and sweep span, and names of
runs may be given to rebuild only those. Each run writes the three files
below in its folder, and the first line of each names the generator.

=================== ==============================================================
File                Lines after the first
=================== ==============================================================
``NAME.adc.hex``    One 14-bit sample in 4 hex digits, all windows back to back
``NAME.events.hex`` Eight 8-digit words per trigger (window start, window length,
                    trigger sample, tap count, loading, range start, flags,
                    solve cycles), then FFFFFFFF. Flags bit 0 is set for an
                    accepted trigger, bit 1 for a trigger at reset release.
                    Solve cycles is ``solver.cycles(N)`` of an accepted
                    trigger, else 0
``NAME.video.hex``  One video word in 4 hex digits, 2,048 per expected sweep
=================== ==============================================================
