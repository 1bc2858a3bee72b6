=========================================================
Runs place-05, cts-05 and grt-02: tap channel kept clear
=========================================================

``make grt`` from the floorplan on, at commit 8065bba (RTL as in b0c6edf),
with the soft blockage over the channel between the set A banks and the taps
and setup repair at global route (see run grt-01).

Placement and the tree. The stage reports, with placement parasitics:

.. code-block:: text

   placed cells                        51404
   cell area                          772336 um2
   utilization                          50.2 %
   setup WNS (slow)                   -0.335 ns     (placement, video outputs with an ideal vid_clk)

   clock delay buffers                   411
   setup WNS (slow)                   -0.252 ns     (after the tree)
   hold WNS (fast)                     0.015 ns

The two setup misses after the tree are in the solver MAC, where a nand3_1 at
x = 710 um drives a load at x = 1,580 um; wire-length-driven placement spread
the product logic along the solver band.

Global route. No overflow, and 9% less wire than run grt-01:

.. code-block:: text

   Total          2829491        384234           13.58%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3757284 um

   global route           setup WNS  -0.573 TNS   -11.073 (slow)   hold WNS  -0.499 TNS  -26.018 (fast)
   global route repaired  setup WNS  -0.000 TNS    -0.000 (slow)   hold WNS   0.024 TNS    0.000 (fast)

Repair added 19 buffers for slew and capacitance, 9 for setup and 46 for
hold, and resized 27 cells. Antenna repair placed 72 diodes and left no
violation. Decap took 12.87% of the row area (25,117 cells).

The project's layout check on the globally routed database (placement
parasitics for the clock figures):

.. code-block:: text

   PASS utilization      52.7% (target 53 +- 2), cells 857074 um2, macros 925099 um2
   PASS decap_share      12.87% of 2312253 um2 of rows (at least 8%)
   FAIL decap_coverage   1 of 4256 windows with logic have no decap, first at {(1110, 1163)} um
   PASS spare_reach      5531 flops, farthest 138 um from a group (at most 150)
   FAIL skew_clk         0.320 ns over 5166 registers (at most 0.30)
   FAIL insertion_clk    mean 4.534 ns, 4.338 to 4.658 ns (at most 4.34)
   PASS sram_clock       worst macro clock against its read registers +0.147 ns (at most 0.15)

Detailed routing was started on this database (run route-01).
