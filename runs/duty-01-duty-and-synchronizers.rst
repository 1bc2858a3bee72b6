==========================================================================
Runs duty-probe-01 to rel-04: clk duty cycle and synchronizer hops, 1.2
==========================================================================

Two timing checks of the layouts were weaker than the interface and the
requirements ask, both in sdc/func.sdc, which the base, its ECO variant and
amf_chip4 share:

- clk was created with the default 50% waveform in every mode, so the
  half-cycle paths from the falling-edge vid_clk divider into the rising-edge
  logic of ``video_out`` (pop, the FIFO pointers, fill, fifo_empty and
  fifo_full, the load enables of vid_valid and vid_data, quiet and
  video_idle) were timed with 4.34 ns, where a clk of 55% duty, which the
  interface allows, leaves 3.906 ns.
- The exceptions for the soft-reset synchronizers (``u_reset_fe``,
  ``u_reset_dp``) and the divider's release stages named every pin of both
  stages, so the hop from the first stage to the second had no hold check in
  any mode and its setup ignored clock latency.

Commit 8c98684 adds 5% of the clk period (0.434 ns in func and mbist, 2.5 ns
in shift) to the setup and hold uncertainty of every transfer between a
rising and a falling edge of clk and from clk to vid_clk (common.sdc), and
narrows the exceptions to the stages' RESET_B pins (func.sdc). The same
commit adds scripts/check_duty_sync.tcl to the own checks (func and mbist, at
each corner in a session of its own) and its probe. Commit fa04351 changes
the clock tree stage, for the reason given under cts-07 below. Every stage
from the floorplan on ran again, because all of them read the constraints.

The own check and its probe
---------------------------

``check_duty_sync.tcl`` reports the worst fall-to-rise path of clk as the
mode's constraints time it and again with the falling edge at 55% (that
transfer's setup uncertainty set to 0.26 ns plus 5% of the period), and fails
if the constraints give the path more time than the 55% clock or if it misses
there. It also times the setup and hold of every hop from a register named
``stage1_q`` to each register whose D pin it reaches, and fails on a hop that
a clock check does not time. ``tests/cases/duty_sync_probe.sh`` (``make
duty-sync-probe``, part of ``make test``) runs it on the project's
constraints and on a copy with the duty allowance taken out and the
exceptions widened back to every pin of the stages, which is the constraint
set of release 1.1.

Run duty-probe-01 is the probe on the globally placed database with
placement estimates, as CI runs it (clean clone of d62de92, ``.ci/run``
passed in 1,006 s). Slack is not judged there, since no clock tree exists:

.. code-block:: text

   == project constraints
   FAIL halfcycle_fr  worst fall to rise at 55% duty -16.107 ns, as constrained -16.107 ns
                      (not 0.000 ns optimistic), vid_clk$_DFF_NN0_/Q to _163373_/GATE
   FAIL sync_hops     17 hops from 17 first stages, 0 checks not made by a clock, ...
   PROBE PASS: the project's constraints time both
   == bad constraints
   FAIL halfcycle_fr  worst fall to rise at 55% duty -16.107 ns, as constrained -15.673 ns
                      (0.434 ns optimistic), ...
   FAIL sync_hops     17 hops from 17 first stages, 6 checks not made by a clock, ...
                      u_reset_dp.stage1_q to u_reset_dp.stage2_q/D hold untimed, ...
   PROBE PASS: the check fails on the bad constraints

The six checks are the hold and setup of the hops of ``u_reset_fe``,
``u_reset_dp`` and the divider's release stages.

Clock tree: cts-07 and cts-08
-----------------------------

Run cts-07 (8c98684) built the tree as release 1.1 did, with the divider at
a leaf. Setup was -0.329 ns (TNS -1.157 ns), on four half-cycle paths into
``video_idle``, ``fifo_empty``, ``fifo_full`` and ``fill[4]``. On one corner
at a time (the check's own session, placement estimates) the worst path was
the same, -0.329 ns:

.. code-block:: text

   4.340    4.340   clock clk' (rise edge)
   0.974    5.560 v u_pad_clk/p2c (sg13g2_IOPadIn)        rising edge: 0.236
   ...
   0.049    9.376 ^ _162316__6552/Y (sg13g2_inv_1)        divider clock 5.036 ns after the fall
   0.407    9.783 ^ u_core.u_video_out.vid_clk$_DFF_NN0_/Q
   ...     12.077   data arrival time
   8.680            clock clk (rise edge)
   3.810   12.490   video_idle clock
  -0.694   11.796   inter-clock uncertainty
           -0.329   slack (VIOLATED)

The falling edge of clk leaves the clock pad 0.74 ns after the rising edge
at the slow corner, and the divider sat at the southwest corner, at a leaf
of the tree as deep as its loads' leaves, so it launched 1.23 ns after its
loads captured. Run cts-08 (fa04351) hangs the divider's inverter on the
root net of the clk tree instead, through five sg13g2_buf_8 repeaters
(``vidclk_tap_1`` to ``_5``) over 2,014 um. A first try without repeaters
reached the root too, but its 2 mm wire gave 1.7 ns of wire delay and 1.22 ns
of slew at the inverter. With the repeaters:

.. code-block:: text

   vid_clk divider: clock from net6554 over 2014 um with 5 repeaters, 3.022 ns
   after the falling edge; its 18 loads clocked 3.775 to 7.362 ns

   clock delay buffers                   333
   setup WNS (slow)                    0.036 ns
   hold WNS (fast)                     0.029 ns

On one corner at a time: worst half-cycle path +1.07 ns (video_idle),
vid_data setup +1.76 ns and hold +3.89 ns, inverter input slew 0.115 ns.
The forwarded vid_clk now leads the video data by more; the video window of
specification 7.5 has room for it.

Release 1.1's layout under both constraint sets: rebuild-02
-----------------------------------------------------------

Run rebuild-02 is ``make finish`` on a checkout of v1.1 (5b43959) with
build/ linked to an empty folder, at the release's pinned thread counts. It
gave the closure figures of rel-03 (+0.065 ns, then +0.078 ns, then nothing to
repair), and its final.odb, final.def and final.v have the SHA-256 that
v1.1's handoff/base/inputs.sha256 lists (0f042752..., 42c0f399...,
4046287c...), so it is the released layout. The own check then ran on its final
database and the finish stage's extraction, in func, with the constraints of
v1.1 (before) and of 8c98684 (after):

.. code-block:: text

   v1.1 constraints
   FAIL halfcycle_fr  worst fall to rise at 55% duty -0.061 ns, as constrained +0.373 ns
                      (0.434 ns optimistic), vid_clk$_DFF_NN0_/Q to video_idle/D (func, slow)
   FAIL sync_hops     17 hops, 6 checks not made by a clock (func, slow and fast)

   corrected constraints
   FAIL halfcycle_fr  worst fall to rise at 55% duty -0.061 ns (func, slow)
   PASS halfcycle_fr  +2.086 ns (func, fast)
   PASS sync_hops     17 hops, 0 checks not made by a clock, worst hold +0.402 ns (slow)
                      and +0.139 ns (fast), both u_rd_pointer_sync bit 3

   the three hops that v1.1 left untimed, corrected constraints
   hop                                          hold slow  hold fast  setup slow
   u_reset_dp.stage1_q to stage2_q              +0.498     +0.178     +7.730
   u_reset_fe.stage1_q to stage2_q              +0.495     +0.176     +7.733
   u_video_out.divider_stage1_q to stage2_q     +0.489     +0.173     +7.732

So the released layout held the synchronizer hops, with at least 0.173 ns of
hold at the fast corner, but its video_idle path missed setup by 0.061 ns
with a clk of 55% duty at the slow corner, on the finish stage's extraction.
The sign-off command was not run on this layout with the corrected
constraints.

The new layout: rel-04
----------------------

Run rel-04 is ``make gds`` at fa04351 with build/ linked to an empty cache
folder, every stage from synthesis on, at the pinned thread counts (routing
at eight, the rest at four). Synthesis gave the netlists of v1.1 (SHA-256
d4e8bd0c... for the base and d9f9180e... for the ECO RTL). The machine also
ran the derivative's flow and rebuild-02 beside it, so the stage times are
longer than those of rel-03.

.. code-block:: text

   stage     figures                                                          time (s)
   synth     87,766 cells, the v1.1 netlist                                   47
   place                                                                      74
   cts       setup +0.036 ns, hold +0.029 ns (cts-08)                         137
   grt       0 overflow; setup -0.663 ns, repaired -0.027 ns, hold +0.030 ns  407
   route     0 violations, 0 antenna violations                              1,860
   eco       clock session -0.848 ns; rounds 1 and 2 -0.161 and -0.111 ns;   5,932
             final report -0.011 ns setup, +0.047 ns hold (func)
   touchup   75 inferred clock gates on scan_en                               861
   closure   round 1 +0.084 ns, SRAM step (u_bank_a2 +0.260 ns late, six      2,234
             delay buffers out); round 2 +0.083 ns, hold +0.043 ns;
             round 3 nothing to repair
   finish                                                                     48
   gds                                                                        243

The closure figures are the closure stage's own, on the sign-off command's
parasitics.

Own checks and probe on the new layout: own-09 and duty-probe-02
----------------------------------------------------------------

Run own-09 is scripts/own_checks on both final layouts in the ``make signoff``
of this layout. The duty and synchronizer check passes in func and mbist at
both corners on the base:

.. code-block:: text

   PASS halfcycle_fr  worst fall to rise at 55% duty +1.397 ns (func and mbist, slow),
                      +2.733 ns (fast), vid_clk$_DFF_NN0_/Q to video_idle/D
   PASS halfcycle_rf  no path from a rising to a falling edge of clk is timed
   PASS sync_hops     17 hops, 0 checks not made by a clock, worst hold +0.399 ns (slow)
                      and +0.141 ns (fast), u_rd_pointer_sync bit 3

   the three hops that v1.1 left untimed
   hop                                          hold slow  hold fast  setup slow
   u_reset_dp.stage1_q to stage2_q              +0.497     +0.177     +7.731
   u_reset_fe.stage1_q to stage2_q              +0.495     +0.176     +7.733
   u_video_out.divider_stage1_q to stage2_q     +0.489     +0.173     +7.733

The layout check passes every item, among them port_video (17 registers
against the divider, +0.616 to +1.895 ns, window -3.86 to +4.53 ns less 5%
OCV), local skew (0 paths beyond their room), insertion (3.379 to 3.994 ns
without offsets) and the SRAM clock (-0.108 ns). Run duty-probe-02 is ``make
duty-sync-probe PROBE_STAGE=final`` on this layout: on the constraints of
v1.1 the check fails with the path 0.434 ns optimistic (+1.831 ns as
constrained, +1.397 ns at 55%) and six hop checks not made by a clock; on the
project's constraints it passes.

Before and after
----------------

.. code-block:: text

                                        release 1.1 layout         new layout    final layout
                                        v1.1 SDC    new SDC        (rel-04)      (own-10)
   worst fall to rise, 55% duty, slow   (+0.373)    -0.061 ns      +1.397 ns     +0.864 ns
   divider clock                        leaf        -              root          root + 5 stages
   hop hold, fast, worst of the three   untimed     +0.173 ns      +0.173 ns     +0.173 ns
   hop setup, slow, worst of the three  exception   +7.730 ns      +7.731 ns     +7.731 ns

The figure in brackets is what the v1.1 constraints reported for the same
path at 50%. The final layout is rel-04 with the delay stage of vidclk-01
below.

Sign-off of the rel-04 layout and the delay stage: signoff-09, release-03, vidclk-01
------------------------------------------------------------------------------------

Run signoff-09 was ``make signoff SIGNOFF_ARGS="--record --release"``. Both
sign-off runs ended at once with SIGNOFF ERROR ("CI and releases compare
figures with the record; write it in a run of your own"); its own checks ran
to their end (own-09 above). The release runs were then started alone,
against the record of release 1.1, whose figures the new layout is within 2%
of (the derivative's two first passes, under the old and the new
constraints, differ by 0.1% or less in every recorded figure but slack).

Run release-03 (``signoff run signoff/amf_chip.toml --release``) passed
lock, design, size, structure, bench, placement, equiv, crossings, coverage,
antenna, grid, routing, parasitics, electrical (28 of 28), slack (57 of 57),
corners and power, and failed clocks, 32 of 33 items, at 825 s. The failing
item is the port skew in shift at the slow corner: there the vid_clk divider
drives its pad with chain data and is a register on a port path, and from
the root of the tree it came before the mean of the clk port registers by
more than 1.5 ns (3% of the 50 ns period). The derivative's run c4-signoff-03
gives the same item as 1.63 ns (divider at 1.961 ns, mean 3.591 ns). Runs
release-03 and the ECO's release-eco-02 beside it were stopped there, before
DRC, and the hand-off run made on this layout (766 s) was superseded.

Run vidclk-01 is the new stage (1d7ba87) on the closed database of rel-04:

.. code-block:: text

   vidclk: divider 2.010 ns, mean of 17 clk port registers 3.559 ns, 1.549 ns
           before it; 5 stages of 0.11 ns
   vidclk: 5 stages in front of _162316__6552, 7 nets to route again
   detailed route 0 violations, 0 antenna violations, 418 s

The five sg13g2_buf_2 stages bring the divider to about 1.03 ns before the
mean at the slow corner, and cost the half-cycle paths about 0.55 ns of the
+1.397 ns they had at 55% duty.

The derivative under the same constraints: c4-cts-02 to c4-signoff-03
---------------------------------------------------------------------

``make LEVEL=amf_chip4 gds`` ran the derivative's first pass again at
fa04351 (its flow reads the same constraints and tree stage), and ``make
LEVEL=amf_chip4 level-signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` judged
it (run c4-signoff-03, with its own checks own-c4-03). The pass has no ECO or
closing rounds and no vid_clk delay stage.

.. code-block:: text

   cts      vid_clk divider: clock from net8660 over 2128 um with 5 repeaters,
            3.191 ns after the falling edge; its 18 loads clocked 4.233 ns and later
            setup -0.541 ns (solver MAC), hold +0.029 ns
   grt      0 overflow; repaired setup -1.084 ns, hold +0.024 ns
   route    2,527 s; touch-up 2,134 s (75 inferred clock gates on scan_en)
   finish   setup -0.765 ns, TNS -11.166 ns, hold -0.056 ns

   c4-signoff-03  SIGNOFF OPEN: 27 checks pass; slack, clocks and electrical
                  fail on the rows of signoff/pending
     setup -1.111 ns (func and mbist, slow), 101 endpoints, solver MAC
     hold  -0.163 ns (func, slow), -0.022 ns (fast), reg_ring shift_q to shadow_q;
           shift -0.760 ns from adc_data
     clocks: ring_clk slew 237.96 ps at typical; port skew in shift 1.63 ns,
           vid_clk divider at 1.961 ns against a mean of 3.591 ns (limit 1.5)
     electrical: 14 slew pins up to 3.196 ns; fanout 16 on clkbuf_0__105757_
     IR 0.489% (5.87 mV) at 95.96 mW; DRC, LVS, gate simulation 22 of 22 pass

   own-c4-03  duty_sync in func and mbist at both corners pass: +1.817 ns at
              55% duty (slow), +2.937 ns (fast), 17 hops all timed, worst hold
              +0.149 ns; layout check fails local skew only (40 setup and 15
              hold paths, on the failing paths); scan flush and both reset
              simulations pass

The recorded figures of amf_chip4 in runs/signoff.csv are those of
c4-signoff-03. The port skew item is new against c4-signoff-02 and comes from
the divider's tap at the root; the base mends it with the delay stage.

Sign-off of the final layouts: release-04, own-10, record-02, release-05
------------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` then built the finish
and GDS on the delay stage's result, the ECO's metal-only stage on that base,
and ran both release runs beside the own checks (2,461 s in all).

Runs release-04 and release-eco-03 passed every check but record, 22 of 24
items on each:

.. code-block:: text

   PASS  electrical  28 of 28    PASS  slack  57 of 57    PASS  clocks  33 of 33
   PASS  ir   VDD 0.376% (4.51 mV), VSS 0.459% (5.51 mV) at 83.27 mW
   PASS  drc  3 of 3, 591 rules with density, 1,302 s    PASS  lvs  27 of 27
   PASS  gatesim 22 of 22    PASS  mutants    PASS  coverage 99.09% lines, 98.59% branches
   FAIL  record  22 of 24
         fail excepted_endpoints: 28289, recorded as 28325 (within 0.02)
         fail signal_wire_above_metal5_um: 3.4925e-10, recorded as -1.1642e-10

   setup +0.082 ns (func and mbist, slow); hold +0.043 ns (func, fast; ECO +0.041 ns)
   port skew 1.217 ns (limit 1.5)

The excepted endpoints fell by 36 because the exceptions now name the clear
pins of the stages alone; the signal wire above Metal5 is a sum of zero
lengths whose rounding differs from layout to layout. Run record-02 renewed
those figures of both levels in runs/signoff.csv (``signoff run ... --record
--only`` with sdc, constrained, exceptions, routing and goals; the goals
check itself fails in such a run, since the other figures that its formulas
need are not measured, but it writes the figure).

Run own-10 (own checks of that ``make signoff``) passed every check on both
layouts. On the base:

.. code-block:: text

   layout       PASS every item; port_video +0.407 to +1.358 ns, sram_clock -0.108 ns,
                insertion 3.379 to 3.994 ns without offsets, local skew 0 paths beyond
   duty_sync    PASS in func and mbist: +0.864 ns at 55% duty (slow), +2.503 ns (fast);
                17 hops timed by clock checks, worst hold +0.141 ns (fast)
   scan_flush, reset_rtl, reset_netlist   PASS

and on the ECO the same, with +0.859 ns at 55% duty, sram_clock -0.105 ns and
the front-end XOR identical.

Run handoff-03 (``make handoff``, 641 s) wrote the views of both final
layouts with the SPEF of release-04 and release-eco-03 copied; its timing
tables equal those runs at every mode and corner. A hand-off run made
earlier on this base while its GDS was still being written, with the ECO of
release-03's layout, was discarded.

Runs release-05 and release-eco-04 are ``signoff run signoff/amf_chip.toml
--release`` and ``signoff run signoff/amf_chip-eco.toml --release`` on the
same layouts after record-02, side by side at -j 7 (1,341 s and 1,406 s):

.. code-block:: text

   SIGNOFF PASS amf_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS amf_chip-eco: 32 passed; not applicable: rebuilt, levels
   record 24 of 24 on both; DRC with density 1,333 s and 1,280 s

Every figure of both reports equals that of release-04 and release-eco-03.

Drop maps and pictures
----------------------

``make drop-maps`` redrew scripts/VDD_drop.png and VSS_drop.png from the IR
results of release-04 (VDD worst 4.51 mV, 0.38%; VSS 5.51 mV, 0.46%, both at
a clock delay buffer of the ECO stage in the middle of the core), and ``make
picture`` redrew flow/amf_chip_place.png and amf_chip_routed.png from rel-04
before the delay stage, which adds five cells beside the divider and changes
nothing visible at that scale.
