=====================================================================
Runs rel-03, signoff-07, signoff-eco-04 and the release runs: 1.1
=====================================================================

Run rel-03 is ``make gds`` with build/ linked to an empty cache folder, on a
checkout of v1.0 (e2bc544) with three flow changes, each committed before its
stage ran:

- the decap seeds of the global stage sit on the layout check's 25 um grid,
  one in every square that holds rows, and are fixed before legalization
  (8d8df64);
- the ECO stage stops after three rounds (f7b9880);
- the closure stage takes delay buffers out in front of a macro's clock leaf
  while the macro is more than 0.10 ns later than its read registers
  (9b37ead, 745266e and 49e6919). Its first version stopped twice on
  GRT-0703, first in remove_buffers and then in the timer, because a merged
  clock net cannot be estimated before it is routed again. The buffers now
  come out by database edits after the timer's last query.

Stages up to the touch-up ran once. The closure stage ran first without the
SRAM step, which left u_bank_a2 0.189 ns late against the 0.15 ns limit, and
then again with it from the same touch-up database. No stage input has
changed since 49e6919.

Stage figures
-------------

.. code-block:: text

   global    3,935 decap seeds on the 25 um grid
   place     setup -0.354 ns, hold -0.171 ns
   cts       setup +0.012 ns, hold +0.030 ns
   grt       repaired setup -0.064 ns, hold +0.031 ns, no overflow
             decap 24,888 cells, 12.77% of 2,299,449 um2 of rows
   eco       clock session -0.886 ns; after rounds 1 and 2 -0.309 and -0.033 ns;
             final report -0.006 ns setup, +0.042 ns hold (func)
   closure   before   setup -0.017 ns, hold +0.039 ns, 10 slew pins over 2.25 ns
             round 1  repaired +0.065 ns; u_bank_a2 +0.203, u_bank_b0 +0.144,
                      u_bank_b1 +0.110, u_vec0 +0.104 ns late, one delay buffer
                      out in front of each
             round 2  setup +0.078 ns; u_bank_a2 still +0.105 ns, one more out
             round 3  nothing to repair; setup +0.078 ns, hold +0.039 ns

Stage times
-----------

The wall times below are from ``stage_times.txt``, which the Makefile now
writes beside each result, and from the results' file times for the four
stages that ran before it did. Routing threads are pinned at eight and the
other stages at four.

================ ========= ===========================================
Stage            Time (s)  Note
================ ========= ===========================================
synth            49
floorplan        57
pdn              6
global           31
place            68
cts              109
grt              389
route            1,474
eco              4,002     clock session and three rounds
touchup          637
closure          1,340     three rounds, the last with nothing to do
finish           43
gds              218
Total            8,423     2 h 20 min
================ ========= ===========================================

The ECO stage is the largest share. In rel-02 its fourth round was built and
then dropped for open nets, as in eco-08 and the rebuild of 1.0; it is no
longer run.

Layout check before and after the SRAM step
-------------------------------------------

.. code-block:: text

   first closure   FAIL sram_clock  worst macro clock against its read registers +0.189 ns
                                    (at most 0.15), 1 off: {u_core.u_bank_a2.u_macro +0.189 ns}
   final           PASS sram_clock  worst macro clock against its read registers -0.123 ns

The first closure's layout check passed every other item, decap coverage
among them (0 of 4,323 windows).

ECO spare choice
----------------

On the first closure's layout, the metal-only stage chose spare_0_7 next to
the video FIFO. Its flop was the group's only one, and without that group
the farthest flop lay 204 um from a complete group. 44 of the 96 groups can
be lost with every flop, the taken one included, still within 150 um of a
complete group, and the stage now chooses among those: spare_3_7 at
(1,717.4, 1,058.4) um, 1,801.9 um of wire to the endpoints, with the repeater
spare_3_9_or2_1 as before. The same eleven nets change, four of them new.

A copy of the ECO layout with both inverters of spare_2_4 deleted failed the
check as it must:

.. code-block:: text

   FAIL spare_groups     {2 4 lacks inv}
   FAIL spare_reach      5532 flops, farthest 165 um from a complete group (at most 150), 5 beyond

Sign-off
--------

Run signoff-07 and run signoff-eco-04 are the two sign-off runs of ``make
signoff SIGNOFF_ARGS=--record`` in that build, run side by side with six
jobs each. The metal-only stage rewired eleven nets, four of them new, and
the front-end XOR of the ECO read no difference on 19 layers.

.. code-block:: text

   signoff-07   PASS lock, design, size, structure, placement, bench, antenna, equiv,
                     crossings, grid, coverage, parasitics, electrical, macros, slack,
                     corners, routing, clocks, constrained, exceptions, sdc, power, lvs,
                     ir, gatesim, rtl, mutants, goals
                PASS drc          3 of 3 items passed, 3469 s
                     note: not counted: 759 markers inside black boxes, where a bond
                     pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
                figures: setup_slack_ns=0.077959 hold_slack_ns=0.038805 power_mw=83.235
                         synth_cells=87766 cell_area_um2=8.8619e+05
                SIGNOFF PASS amf_chip: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record
   signoff-eco-04
                PASS drc          3 of 3 items passed, 3603 s
                PASS faults       1 of 1 items passed, 110 s
                figures: setup 0.075 ns, hold 0.033 ns, lines 99.10%, branches 98.60%
                SIGNOFF PASS amf_chip-eco: 31 passed; not applicable: rebuilt, levels,
                record

The base's IR drop was 4.59 mV (0.38%) on VDD and 5.73 mV (0.48%) on VSS
at 83.2 mW, and the ECO's the same. The control mutant of conv_array's
in_valid survived as before.

Own checks
----------

Run own-07 is the own checks of the same ``make signoff`` (scripts/own_checks).
On the base every check passed. On the ECO the scan flush, both reset
checks and the front-end XOR passed, but the layout check read placement
estimates, since the ECO stage writes no extraction, and failed on them:

.. code-block:: text

   FAIL insertion_clk    mean 4.375 ns, 4.095 to 4.653 ns without offsets (at most 4.34)
   FAIL skew_local_setup 3 beyond their room
   FAIL skew_local_hold  29 beyond their room
   FAIL sram_clock       worst macro clock against its read registers +0.165 ns
   note: clock figures on placement estimates, since final.spef is missing

The own checks now extract the ECO layout with the finish stage's rules and
pass that extraction to the layout check, which fails when a named
extraction is missing (checked with a missing file: ``FAIL parasitics``,
exit 1). Run own-07b is ``scripts/own_checks amf_chip-eco`` on the same ECO
layout after that change, and every check passed:

.. code-block:: text

   PASS amf_chip-eco  extraction        15 s  56811 nets finished
   PASS amf_chip-eco  layout            40 s  check_layout: all checks passed
   PASS amf_chip-eco  scan_flush        40 s  SCAN FLUSH PASS
   PASS amf_chip-eco  reset_rtl          0 s  899 samples, 0 errors
   PASS amf_chip-eco  reset_netlist      7 s  899 samples, 0 errors
   PASS amf_chip-eco  xor_frontend     122 s  PASS: front-end layers identical

The layout check of both layouts, item by item:

======================= ============================================ ============================================
Item                    Base (own-07)                                ECO (own-07b)
======================= ============================================ ============================================
utilization             53.8%                                        53.8%
decap                   14.01%, 0 of 4,323 windows open              the same
spares                  2.14%, 96 of 96 groups free, 137 um          2.13%, 95 of 96 free, 146 um
useful_skew             10 chains, 34 buffers, 6 stages, 0.686 ns    the same
clk spread (recorded)   1.002 ns, 0.563 ns without offsets           0.990 ns, 0.551 ns
insertion_clk           3.359 to 3.922 ns without offsets            3.371 to 3.922 ns
local skew              0 paths beyond their room                    0 paths beyond their room
port_adc, port_video    -1.530 to -0.079 ns; -0.737 to -0.120 ns     the same
sram_clock              -0.123 ns                                    -0.123 ns
======================= ============================================ ============================================

XOR probe
---------

Run xor-probe-02 is ``make xor-probe`` on the ECO GDS of this build. The probe
moved ``sg13g2_nor2_1`` at (1,452.480, 362.880) um east by one site, and the
XOR against the base GDS failed as it must, with exit code 1:

.. code-block:: text

   Activ.drawing            1/0              5        1.930
   GatPoly.drawing          5/0              3        1.596
   Cont.drawing             6/0             29        0.576
   pSD.drawing             14/0              2        0.748
   FAIL: 4 front-end layers differ

Hand-off
--------

Run handoff-02 is ``make handoff`` on both layouts of this build. It wrote
the abstract LEF (42 signal and 4 supply pins, 60 bond-pad ports, the
keep-out open on every layer) and the func and shift models at three
corners for each layout, and ran the netlist simulations: on both netlists
MBIST passed on all twelve macros, the stuck bit of u_bank_a2 gave
mbist_fail 0x004 alone, and the scan flush passed on the four chains. The
sticky flop of the ECO meets setup by 6.151 ns into its D pin at the slow
corner and hold by 0.357 ns into D and 0.131 ns from Q at the fast corner
(handoff/eco/sticky.txt).

Release runs
------------

Run release-02 is ``signoff run signoff/amf_chip.toml --release`` and run
release-eco-01 the same on signoff/amf_chip-eco.toml, side by side with six
jobs each, at d6aabc5, which holds the record of runs signoff-07 and
signoff-eco-04. The release runs leave out the kit's extra DRC rules, which
the whole runs above had run.

.. code-block:: text

   release-02      PASS  drc     3 of 3 items passed, 1287 s
                   PASS  record  24 of 24 items passed
                   SIGNOFF PASS amf_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-eco-01  PASS  drc     3 of 3 items passed, 1348 s
                   PASS  faults  1 of 1 items passed, 98 s
                   PASS  record  24 of 24 items passed
                   SIGNOFF PASS amf_chip-eco: 32 passed; not applicable: rebuilt, levels

signoff/pending is empty for this release.

Second make signoff
-------------------

After the own checks' fix, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=3`` was started again on the same layouts, beside the release
runs (runs signoff-08, signoff-eco-05 and own-08). Every own check passed on
both layouts in it, the ECO's layout check on its own extraction among them,
and both sign-off runs passed with the figures of signoff-07 and
signoff-eco-04 and an unchanged record. The target exited 0.

.. code-block:: text

   signoff-08      PASS  drc  3 of 3 items passed, 3949 s
                   SIGNOFF PASS amf_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-eco-05  PASS  drc  3 of 3 items passed, 4612 s
                   SIGNOFF PASS amf_chip-eco: 31 passed; not applicable: rebuilt, levels, record
   own-08          PASS layout, scan_flush, reset_rtl, reset_netlist on amf_chip;
                   PASS extraction, layout, scan_flush, reset_rtl, reset_netlist,
                   xor_frontend on amf_chip-eco
