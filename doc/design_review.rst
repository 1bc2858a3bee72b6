==========================
dassie-amf Design Review
==========================

1. Findings
===========

The plan was reviewed before any design work, from the requirements and the
plan alone. A second review of the plan followed. Every finding is listed below with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. R1 to R11 are from the first review and S1 to S4 from the second.
D1 to D3 come from the review of the plan for the four-lane derivative
``amf_chip4``, made from the requirements, that plan and the released
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The MBIST address steps 9 bits, but a 64 x 64 macro decodes 6, so in
       up(r0,w1) address 64 of ``u_taps0`` reads word 0, already written to 1,
       and a good macro is flagged.
     - High
     - Each wrapper enables A_BIST_MEN and its comparator only while the
       address bits beyond its depth are zero.
     - ``bench test=mbist`` on RTL (on the netlists once gatesim runs), ``bench test=mbist_fail
       fault=taps1`` and ``fault=taps0`` (a stuck bit in one 64 x 64 macro
       sets its own fail bit alone)
   * - R2
     - The lanes never stall, so MBIST could start next to a functional access
       and break the rule of no access beside an A_BIST_EN change. A trigger
       during MBIST could start a solve on BIST patterns.
     - Medium
     - Datapath held in soft reset during MBIST, triggers refused and counted,
       two idle cycles on each side of every bist_en change, valid flags
       cleared, one clock net for A_CLK and A_BIST_CLK.
     - RTL assertion on the idle cycles in every run, ``bench test=mbist``,
       signoff sdc and slack in mode mbist
   * - R3
     - At 64 taps, bin 2,044 on lane 3 at tap 63 needs sample 2,110, whose
       9-bit word address wraps to sample 62, so far range shows the main
       bang. At three lanes the last group makes a bin 2,048.
     - Medium
     - Samples beyond bin 2,047 read as zero, and outputs beyond it are
       discarded. The model does the same.
     - ``bench test=workload`` compares the last 64 bins at 64 taps, every run
       counts 2,048 words a sweep, and the convolution unit testbench runs at
       two, three and four lanes
   * - R4
     - A tap count written during interval n reached the lanes at trigger n+1
       while they still filtered with the taps of solve n, so going from 24 to
       64 taps used stale words. After reset a solve could release video from
       a set never captured.
     - Medium
     - A sweep record per set latches tap count, loading and range start at
       the accepted trigger, the tap buffer is exchanged only at sweep start,
       and each set has a valid flag.
     - ``bench test=tapchange`` (24, 64, 40 and 127 clamped),
       ``bench test=mbist`` and ``bench test=resets`` (first two sweeps after
       MBIST and after each reset)
   * - R5
     - At four lanes and 3 taps the lanes made 1.33 words a cycle against a
       video drain of 0.5, so the FIFO filled in about 20 cycles and 62.5% of
       each sweep was lost.
     - High
     - Groups start no sooner than max(N, 2 LANES) cycles apart, and the tap
       count is clamped to 4 to 64.
     - ``bench test=taps4_7`` with every word checked, and the fault of the
       metal-only change that removes the pacing
   * - R6
     - Loading the video registers in the cycle after a vid_clk fall changes
       the data 4.34 ns before the capture edge, which fails the 7.8 ns output
       delay by 3.46 ns.
     - Medium
     - Load on the clk rise while vid_clk is high, multicycle 2 for setup and
       1 for hold, both -start.
     - Bench assertion that video outputs change only while vid_clk is high,
       signoff slack in func at both corners
   * - R7
     - ``u_vec`` in MX put its 346 pins on the top strip of the core, so 692
       nets had to wrap round two 784 um macros through at most 109 um.
     - High
     - ``u_vec0`` and ``u_vec1`` in R0 with pins down toward the solver,
       ``u_taps0`` and ``u_taps1`` in MX with pins up.
     - CI floorplan check of macro orientation, global route without overflow
       in the solver band
   * - R8
     - At 1 kHz the workload's average power is about 40% of peak, so a 1.6%
       limit at the average bounds the drop at 1.25 times peak to about 5%.
     - Medium
     - The power window covers a stretch where capture, a 64-tap sweep and a
       solve run together.
     - ``signoff ir`` on the window that ``bench test=workload`` prints as
       peak_start_ns and peak_end_ns
   * - R9
     - At 17 um2 a cell, 4,000 scan flops of 63.5 um2 were 47% of the cell
       budget. At a realistic 23 um2 the core ran at 59.5% and the lane
       channel was 84% full with decap.
     - Medium
     - Outline derived from the synthesized logic area at every floorplan run
       (3.54 mm2 of core at the first synthesis), lane channel at least
       400 um tall (480 um at the first synthesis).
     - Utilization and band fill at the first placement, recorded in runs/
   * - R10
     - The size check allows 1.5 times the 62,000-cell ceiling, so 93,000
       cells would pass.
     - None
     - No change. The ceiling is twice the plan because synthesis settings
       alone move the count by half. LANES sets the size, and the count
       without buffers is reported at every synthesis.
     - Cell count row of the targets table, runs/
   * - R11
     - Splicing a spare flop into the ring for the late change shifts every
       later field, and a diode added for the new 1 mm route changes the
       front-end layers, so the XOR is not empty.
     - Medium
     - Reserved ring bit 103 driven by a tie cell, and spare groups with a
       flop with reset, logic gates and antenna diodes.
     - Antenna check and front-end XOR of the ECO run, ``bench test=ring``
       reads bit 103 as zero
   * - S1
     - Clearing mbist_run in the middle of a march stopped the controller's
       gated clock at once, so bist_en stayed high while the datapath left
       reset and reached the macros without the idle cycles.
     - High
     - ``mbist_active`` is a flop on the free-running clock, set by the
       rising mbist_run and cleared only after the exit sequence. An abort
       leaves mbist_done at 0.
     - ``bench test=mbist`` (abort during a march, then a full march), RTL
       assertion on the idle cycles
   * - S2
     - Case analysis on mbist_run in func left the paths from mbist_active to
       the datapath reset and the clock gates untimed, although MBIST is
       entered and left while the chip runs.
     - Medium
     - No case analysis on mbist_run or mbist_active in func. The mbist mode
       may hold mbist_active at 1, with a written reason.
     - signoff sdc, exceptions and slack in func and mbist
   * - S3
     - A fixed-point tap format cannot hold both a weak and a strong replica:
       the taps scale as 1/(N A), so at 64 taps and full scale they underflow
       and at low amplitude they overflow, and the video scale moved with the
       pulse power.
     - High
     - Taps normalized to a 16-bit mantissa with one exponent per set,
       carried in the sweep record and applied in ``magnitude``, so the video
       scale is fixed.
     - The solver model's check against a floating-point solve at replica
       amplitudes of 20, 300 and 2,047 LSB, the convolution unit testbench at
       large and small exponents, and every bench run against the model
   * - S4
     - The display processor could not find the start of a sweep, because
       vid_valid also falls between groups within a sweep, and one lost word
       would shift every later bin.
     - Medium
     - A sweep starts only after the video FIFO is empty and vid_valid has
       been low for 64 vid_clk periods. The longest gap within a sweep is 32
       periods.
     - The start gap of every sweep in every bench run, ``bench test=workload``
   * - D1
     - The committed cases were planned for two lanes. At four lanes the
       40-tap sweep of tapchange ends 8,314 cycles sooner, so its last 24-tap
       trigger is accepted instead of refused, drop_count is one short and
       2,048 unexpected words arrive. The workload's triggers, 57,600 cycles
       apart, never overlap a capture, a 64-tap sweep and a solve, so the
       bench finds no peak window for power. The case generator found the
       lane count by matching a literal parameter line.
     - High
     - The lane count comes from the define ``AMF_LANES`` of the design
       file, which the generator (``--design``), the model and the testbench
       follow. Each lane count has its own case folder (``tests/cases`` for
       two, ``tests/cases/lanes4`` for four). The four-lane workload fires
       64-tap triggers 38,400 cycles apart, the second at range start 4,095.
       The testbench is locked after this change.
     - Every bench run at two lanes, with the FIGURE lines of release 1.1
       unchanged (runs bench-ref and bench-after), and at four lanes (run
       c4-bench), and the peak window of the four-lane workload
   * - D2
     - A die area locked from the trial estimate of 809,449 um2 could not be
       reopened. On that estimate the growth is 1.345 and not 1.339, which
       already gives 7,285,000 um2, above the proposed 7,275,000. At the
       growth of about 1.39 that release 1.1's layout shows, four lanes run at
       54.1% in that die, and a growth of 1.43 fails utilization.
     - Medium
     - die_area_um2 stays out of the locked limits until the derivative's
       RTL freeze and then comes from its measured routed cell area. The
       aspect goal stays, and the floorplan stage derives the outline from
       the measured logic area with a growth of 1.39.
     - Routed cell area and utilization of the derivative's first full pass
       (run c4-finish-02: 1,053,259 um2, 51.8%, a growth of 1.334, and a
       53% die of 2,999 x 2,399 um)
   * - D3
     - Built from the base RTL, ring bit 103 stays a tie cell, so a word that
       the video FIFO drops is never recorded. At four lanes the FIFO depends
       on the pacing from 4 to 7 taps, and without it those tap counts drop
       1,009, 754, 498 and 243 words a sweep.
     - Medium
     - The derivative is built from the ECO's RTL with its define, so the bit
       is ordinary logic on a scan chain, with the ECO's bench checks and the
       ``unpaced_lanes`` fault.
     - The derivative's bench and fault check (runs c4-bench and c4-faults)

2. Status
=========

Every bench run named above passes on the RTL and, in the sign-off command's
gatesim check, on the synthesized and the final netlist of release 1.0 (run
signoff-06, commit given in the README). In that run every check passes,
slack at every mode and corner among them, the video outputs of R6 meet their
budgets at every corner, and the IR drop on the workload's peak window is
0.47% against 1.6%, which closes R8's row. The metal-only change's checks
(R11) ran on the same layout in run signoff-eco-03, with the front-end XOR
empty.

For the derivative, run c4-bench gives the four-lane figures and the peak
window that D1 asks for (specification, section 16.2), and in run c4-faults
the ``unpaced_lanes`` fault makes taps4_7 fail at four lanes with bit 103
set, still set and then cleared, which covers D3. The first full pass of the
derivative recorded its routed cell area, 1,053,259 um2 of cells at 51.8%
utilization (run c4-finish-02), which covers D2: the growth is 1.334, below
the 1.39 that the outline assumed, and 53% gives a die of 2,999 x 2,399 um
(7,194,601 um2). The die area joins the limits at the derivative's RTL
freeze, after its closing rounds.
