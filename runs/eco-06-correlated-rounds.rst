================================================================================
Runs place-06 to eco-06 and signoff-03: adc_clk chain heads, sign-off parasitics
================================================================================

Commit 109fc30 (RTL as in b0c6edf), ``make gds`` from global placement on,
at the frozen 2,892 x 2,313 um outline. The changes against run signoff-01:
chains 1 to 3 start on adc_clk flops, the solver, lane and one inferred clock
gate take their clock from the root branch, decap seeds go in before
legalization, nets over 400 um are buffered from placement on, and the ECO
stage runs in sessions on the sign-off command's parasitics with a shift
hold session in each round. The ECO stage picked up three later edits while
it ran: leaf levelling in its clock step (25ca2fc), hold kept from the ports
on the shift D pins (8451e5e, from round 2) and a 1,000 um wire limit in its
repair (500118a, from round 2).

.. code-block:: text

   place-06  setup -0.168 ns, hold -0.220 ns, cells 792,174 um2, utilization 51.0%
   cts-07    3 gates moved to the root branch, 345 delay buffers, setup +0.020 ns, hold +0.031 ns
   grt-04    no overflow; setup -0.597 ns, repaired -0.228 ns; decap 12.70% of the rows
   route-03  0 router violations, 0 antenna violations
   eco-06    clock step: clk leaves 3.474 to 3.971 ns, 617 delay buffers in front of 231 leaves
             eco_clock, func      setup WNS  -0.941  hold WNS -0.090
             eco_round1, func     setup WNS  -0.204  hold WNS  0.038
             eco_round2, func     setup WNS  -0.556  hold WNS  0.023
             eco, report, func    setup WNS  -0.208  hold WNS  0.048
             eco, report, shift   hold WNS   0.008

The first functional session found the tap-memory read enable 0.94 ns late
through twenty repeaters of the 400 um wire limit, and the wire limit is now
1,000 um. In round 2 the worst path was adc_data[0] into the vid_clk
divider's scan input (-0.56 ns): shift hold repair on the ADC bus flop that
shares the pad had put a delay cell ahead of both loads, past the functional
bound. The divider now follows an adc_clk segment in its chain (commit
00a36c1 on). Three rounds were not enough to close the MAC's product path,
so the stage now runs up to five.

Run signoff-03 is ``signoff run --only parasitics,slack,electrical,clocks,corners``
on this layout. Its figures equal the flow's to the picosecond.

.. code-block:: text

   OPEN  slack        55 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.20789 ns ... partial_carry[6] to product_q[36]; 3 of 12334 endpoints miss
         fail setup/mbist/slow_1p08V_125C: -0.20789 ns
   OPEN  electrical   22 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: u_core.u_vec0.u_macro/A_DOUT[9] 74.18 fF (at most 64)
   PASS  clocks, corners
   figures: setup_slack_ns=-0.20789 hold_slack_ns=0.008406

Hold is met in func, shift and mbist at all three corners, and slew and
fanout are met. The two capacitance misses are SRAM outputs whose read
register sits 300 um along the macro edge, which the resizer does not
buffer; the ECO stage now buffers such outputs itself. The layout check on
the final database read insertion 3.44 to 3.91 ns (limit 4.34), the SRAM
clocks within -0.121 ns of their read registers (limit 0.15), skew 0.470 ns
at nominal extraction (limit 0.30) and four 150 um windows without decap,
where the 75 um seed rows fell inside a macro.

================================== =============== ===============
Figure                             signoff-01      signoff-03
================================== =============== ===============
Setup, func, slow                  -0.775 ns       -0.208 ns
Hold, worst mode and corner        -3.532 ns       +0.008 ns
Slew misses                        37              0
Capacitance misses                 25              2
Flow slack less sign-off slack     +0.476 ns       0.000 ns
clk insertion (layout check)       4.672 ns        3.913 ns
clk skew (layout check)            0.771 ns        0.470 ns
SRAM clock offset (layout check)   +0.497 ns       -0.121 ns
================================== =============== ===============
