==========================================================
Runs c4-synth-01 to c4-signoff-02: the derivative's first pass
==========================================================

Commit 13b6866 for the flow and b0438a5 for its reports, ``make
LEVEL=amf_chip4 gds`` in an empty build/amf_chip4 folder, then ``make
LEVEL=amf_chip4 level-signoff SIGNOFF_JOBS=8`` at 849cd5d (run
c4-signoff-01). The RTL is the ECO's (the patch in eco/ with its define) at
four lanes. The first pass leaves out the ECO rounds and the closure stage of
the base. It first finished from the routed database, and that run showed
that the touch-up stage cannot be left out (see below), so the pass was
finished again through the touch-up and signed off as run c4-signoff-02.

Trial synthesis (run c4-synth-01)
=================================

The synthesized count that the size check reads is 113,360 cells, below the
ceiling of 119,000. The size table of the specification estimated the logic
from one lane's cost, and the measurement is close to it:

============================== ============ ============ ============
Quantity                       Estimate     Four lanes   Two lanes
============================== ============ ============ ============
Logic cells without buffers    59,471       58,049       45,133
Flops                          6,313        6,338        5,531
Logic area (um2)               809,449      789,306      641,434
Synthesized count (size check) -            113,360      87,796
============================== ============ ============ ============

Bench at four lanes (runs c4-bench, c4-faults, c4-function-01)
==============================================================

``signoff run signoff/amf_chip4.toml --only lock,design,bench`` passes all 16
items with the cases of tests/cases/lanes4 (run c4-bench), and with faults
added the unpaced_lanes fault fails taps4_7 as it must: the video FIFO's
assertion fires and the bench reads bit 103 set, still set, then cleared (run
c4-faults). Coverage and mutants on the RTL pass as well (run c4-function-01:
the survivors are the control mutants of ``conv_array`` in_valid, as in the
base, and of lane 3's ``m2_valid``, both without a reset). The four-lane
throughput figures meet the derivative's goals:

=================== =========== ========== =========
Figure              Four lanes  Two lanes  Goal
=================== =========== ========== =========
bench_solve64       14,400      14,400     38,400
bench_sweep64       32,784      65,550     38,400
bench_solve24       2,643       2,643      12,000
bench_sweep24       12,304      24,590     38,400
=================== =========== ========== =========

The workload's four 64-tap triggers come 38,400 cycles apart with range
starts up to 4,095, all accepted, and its peak window (372,099 to 446,715 ns)
holds capture, a 64-tap sweep and a solve at once.

Outline and placement (run c4-place-01)
=======================================

The floorplan stage took its outline from the measured logic area with
release 1.1's growth of 1.39 and no frozen height: a die of 3,023 x 2,418 um
(aspect 1.250) and a core of 2,302.6 x 1,697.2 um. The bands follow release
1.1, with all height beyond its outline in the lane channel. The floorplan
check passes on the global database (51.7% projected, 47.5% as placed), and
the four chains hold 1,585, 1,585, 1,585 and 1,583 flops with four lockup
latches.

.. code-block:: text

   placed cells                        65542
   scan flops                           6338
   cell area                          944669 um2
   utilization                          49.0 %
   setup WNS (slow)                   -0.454 ns
   setup TNS (slow)                   -6.994 ns
   hold WNS (fast)                    -0.203 ns

The worst paths are in the solver's MAC, whose RTL is the base's. The lane
paths were read by flow/lane_paths.tcl on this database and on the base's
placement of the same scripts (run base-place-02):

======================== =========== ============
Class                    Base (ns)   Four lanes
======================== =========== ============
Tap word to lanes        +0.212      -0.076
Rotation to lanes        +5.231      +3.729
Bank read                +1.268      +1.293
Lanes to magnitude       +6.701      +6.598
Any path into magnitude  +0.246      +1.060
Design                   -0.354      -0.454
======================== =========== ============

The tap word loses 0.29 ns to its fanout over the wider channel, and the
rotation 1.5 ns, but neither comes near the design's worst path, so no RTL
change was made and the duplicated tap-select and rotation registers were not
needed.

Clock tree and global route (runs c4-cts-01, c4-grt-01)
=======================================================

The tree stage added 387 clock delay buffers, 932 repair buffers and 447
hold buffers, and ended at -0.541 ns setup and +0.030 ns hold on placement
parasitics. The spare groups are 117 on a 13 x 9 grid (2.45% of the cell area
as placed). Global routing has no overflow on any layer:

.. code-block:: text

   Total          3233074        485243           15.01%             0 /  0 /  0
   global route           setup WNS  -1.183 TNS   -89.882 (slow)   hold WNS  -0.116 TNS   -3.307 (fast)
   global route repaired  setup WNS  -1.098 TNS   -26.586 (slow)   hold WNS  -0.044 TNS   -0.097 (fast)
   decap: 29925 cells, 352779 um2, 12.83% of 2749990 um2 of rows

The worst path at global route runs from ``u_mac.partial_sum[6]`` to
``u_mac.product_q[44]`` (-1.00 ns). It ends in a nand3_1 that drives 0.06 pF
with a 0.91 ns slew, then a wire repeater and a fanout buffer to eight
product bits, so the resizer left a weak gate on a long net. On the base the
same MAC paths were left to the ECO rounds on the sign-off parasitics, which
the first pass does not run.

Routing and finish (runs c4-route-01, c4-finish-01)
===================================================

Detailed routing ended with no violations in 1,576 s on eight threads, and
the antenna check found none. The finish stage's OpenRCX timing:

.. code-block:: text

   setup WNS (slow)                   -0.842 ns
   setup TNS (slow)                   -7.546 ns
   hold WNS (fast)                    -0.075 ns
   hold TNS (fast)                    -1.099 ns
   antenna violations                      0

=================== ========
Stage               Time (s)
=================== ========
Synthesis           72
Floorplan           10
Grid                6
Global placement    40
Placement           309
Clock tree          569
Global route        633
Detailed route      1,576
Finish              59
GDS                 244
=================== ========

Routed cell area (runs c4-finish-01, c4-finish-02)
==================================================

Without fill and decap the routed layout holds 71,662 cells of 1,052,956 um2
(run c4-finish-01), and 71,694 cells of 1,053,259 um2 after the touch-up (run
c4-finish-02), beside 925,099 um2 of macros. That is 51.8% of the core less
the keep-out. The growth from synthesized logic to routed cells is 1.334,
against the 1.39 that the outline assumed. By the derivation of the
specification (section 11.1) the die that gives 53% from run c4-finish-02
is:

============================== ==================
Quantity                       Value
============================== ==================
Core area at 53%               3,822,751 um2
Core height h                  1,678.3 um
Die                            2,999 x 2,399 um
Die area                       7,194,601 um2
Aspect                         1.250
============================== ==================

The closing rounds of a later pass add repair buffers, so this area is the
first pass's, and the die area that joins the limits at RTL freeze should
be taken from the closed layout.

Sign-off of the routed database (run c4-signoff-01)
===================================================

``signoff run signoff/amf_chip4.toml`` in every mode, with the own checks
beside it (run own-c4-01), on the finish of the routed database. DRC with
density (4,635 s), LVS, routing, antennas, grid, IR drop, power, crossings,
equivalence, bench, coverage, mutants, faults and the goals pass, 26 checks
in all:

.. code-block:: text

   FAIL  slack        46 of 57 items passed
         fail setup/func/slow_1p08V_125C: -1.1858 ns, u_core.u_solver.u_mac.partial_sum[6]$_DFF_PN0_/Q to u_core.u_solver.u_mac.product_q[23]$_DFF_PN0_/D; 55 of 13948 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.22217 ns, u_core.u_reg_ring.shift_q[1]$_DFFE_PN0P_/Q to u_core.u_reg_ring.shadow_q[1]$_DFFE_PN0P_/D; 20 of 7489 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.056407 ns, u_core.u_mbist.bist_men[1]$_DFF_PN0_/Q to u_core.u_bank_a1.u_macro/A_BIST_MEN; 18 of 7489 endpoints miss
         fail hold/shift/slow_1p08V_125C: -0.76061 ns, adc_data[7] to u_core.u_adc_capture.sample_q[7]$_DFF_PN0_/D; 53 of 7736 endpoints miss
   FAIL  electrical   10 of 28 items passed
         fail slew/func/slow_1p08V_125C: 45 pins over; worst u_core.u_conv_array.tap_i[3]$_DFFE_PN0P_/D 3.366 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_vec0.u_macro/A_DOUT[8] 74.79 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__105757_/X 16 (at most 8)
   FAIL  clocks       30 of 33 items passed
         fail slew/func/typ_1p20V_25C: 283.99 ps (at most 150), u_core.u_reg_ring.shift_q[6]$_DFFE_PN0P_/CLK; 10 of 6459 pins over
   FAIL  gatesim      11 of 22 items passed
         fail final/test=testmode: fails from seed1, seed2, seed3, ones: ... ERROR 1293.665 ns: video: sweep starts after a gap of 5 vid_clk periods
         fail final/test=workload: fails from seed2: ... ERROR 0.000 ns: video: sweep starts after a gap of 0 vid_clk periods
   ERROR record       runs/signoff.csv has no row for amf_chip4

The power of the workload's peak window is 95.92 mW at the typical corner
(83.2 mW at two lanes), and the static drop 0.487% on each rail (5.85 mV),
against 1.6%. Coverage is 99.04% of lines and 98.32% of branches, and the
mutants 100% and 90% of control mutants.

The final netlist failed test=testmode from every start state. The touch-up
stage of the base moves the test enables of the clock gates that synthesis
inferred from test_mode to scan_en, so that in test mode their registers do
not load on every edge, and the first pass had skipped it (the same fault as
in run signoff-04). The derivative's make settings now run the touch-up on
the routed database with the sign-off command's parasitics of that database
(TOUCHUP_FROM=route), and the finish starts from its result.

The other gate-level failures come from one start state, seed2 of the final
netlist, and each log's first error is at 0.000 ns: the bench's video
monitor takes a rising vid_clk at time zero, before its power-on reset at
0.1 ns, while vid_valid starts at 1, opens a sweep there, and every later
check of that run follows from it. In silicon the reset clears the video
registers before any clock edge, so the miss lies in the bench's start of
time, not in the netlist. The bench is locked for the derivative, so the
miss stays listed.

The own checks passed the scan flush through the four chains and both reset
simulations. The layout check failed its two local skew items, which count
the paths whose skew exceeds their room, on the failing paths above (27
setup and 22 hold paths). Utilization 51.8%, decap 14.07% with no window
open, spares 2.20% of the cell area with every flop within 132 um, insertion
3.366 to 3.910 ns and the SRAM clock +0.120 ns pass.

Touch-up and second sign-off (runs c4-touchup-01, c4-signoff-02)
===============================================================

The touch-up moved 75 inferred clock gates to scan_en, repaired 43 slew, 6
fanout and 2 capacitance misses (23 buffers, 17 resized cells), routed 293
nets again and repaired 7 antennas, in 962 s with the extraction. The finish
then read:

.. code-block:: text

   setup WNS (slow)                   -0.842 ns
   setup TNS (slow)                  -11.025 ns
   hold WNS (fast)                    -0.076 ns
   hold TNS (fast)                    -1.108 ns
   antenna violations                      0

The routed layout now holds 71,694 cells of 1,053,259 um2 (51.8%), which
gives the same 53% die of 2,999 x 2,399 um.

``make LEVEL=amf_chip4 level-signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
on that layout (run c4-signoff-02, own checks own-c4-02) passes 27 checks,
DRC with density (4,468 s), LVS, IR drop, power, gate simulation (22 of 22,
test=testmode among them) and the goals included, and writes the record's
row. Slack, clocks and electrical fail, all listed in signoff/pending:

.. code-block:: text

   FAIL  slack        46 of 57 items passed
         fail setup/func/slow_1p08V_125C: -1.1858 ns, u_core.u_solver.u_mac.partial_sum[6]$_DFF_PN0_/Q to u_core.u_solver.u_mac.product_q[23]$_DFF_PN0_/D; 105 of 13948 endpoints miss, by 31.46 ns in all
         fail hold/func/slow_1p08V_125C: -0.22408 ns, u_core.u_reg_ring.shift_q[1]$_DFFE_PN0P_/Q to u_core.u_reg_ring.shadow_q[1]$_DFFE_PN0P_/D; 20 of 7489 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.058313 ns, u_core.u_mbist.bist_men[1]$_DFF_PN0_/Q to u_core.u_bank_a1.u_macro/A_BIST_MEN; 17 of 7489 endpoints miss
         fail hold/shift/slow_1p08V_125C: -0.76025 ns, adc_data[7] to u_core.u_adc_capture.sample_q[7]$_DFF_PN0_/D; 52 of 7736 endpoints miss
   FAIL  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 14 pins over; worst u_core.u_conv_array.tap_i[3]$_DFFE_PN0P_/D 3.544 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__105757_/X 16 (at most 8)
   FAIL  clocks       30 of 33 items passed
         fail slew/func/typ_1p20V_25C: 283.75 ps (at most 150), u_core.u_reg_ring.shift_q[6]$_DFFE_PN0P_/CLK; 10 of 6459 pins over
   SIGNOFF FAIL amf_chip4 (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The pending rows were written after the run had started. A run of slack,
clocks and electrical alone on the same layout afterwards (run pend-c4-01)
marks all three open under those rows, so a whole run now ends in SIGNOFF
OPEN. Against run c4-signoff-01 the touch-up cleared the capacitance
miss and 31 of the 45 slew misses, and the test-mode gate simulation now
passes. Setup lost endpoints (55 to 105) to the buffers of the touch-up's
repair, at the same worst path.

================================= ================ ================
Figure                            c4-signoff-01    c4-signoff-02
================================= ================ ================
Setup, worst (ns)                 -1.186           -1.186
Setup endpoints missing           55               105
Hold, worst of every mode (ns)    -0.761 (shift)   -0.760 (shift)
Slew misses, slow corner          45               14
Gate simulation                   11 of 22         22 of 22
Power, peak window (mW)           95.92            95.93
IR drop, worst rail               0.487%           0.490% (5.87 mV)
Coverage, lines and branches      99.04%, 98.32%   99.04%, 98.32%
Mutants, all and control          100%, 90%        100%, 90%
================================= ================ ================

The own checks pass the scan flush through the four chains and both reset
simulations. The layout check fails only its local skew items, on the
failing paths (45 setup and 21 hold paths beyond their room); utilization
51.8%, decap 14.07% with none of 5,100 windows open, spares 2.20% with every
flop within 132 um, clk insertion 3.350 to 3.899 ns and the SRAM clock
-0.108 ns pass.

Still open
==========

The seed2 start of c4-signoff-01 passed in c4-signoff-02 only because the
new netlist starts in another state, so the bench's video monitor still
checks a rising vid_clk at time zero, before the power-on reset; the bench
is locked for the derivative and the weakness is listed. The closing rounds
of the base (signoff-parasitic repair, the shift-mode hold session and the
closure stage) have not run on the derivative. The lane 3 ``m2_valid``
control mutant survives at four lanes. The tapchange case's refused trigger
has a margin of 1,924 cycles in the model at four lanes.
