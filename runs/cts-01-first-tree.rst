=====================================================
Run cts-01: first clock tree and spare cells
=====================================================

The clock tree stage (flow/cts.tcl with flow/spares.tcl) ran once on the
database of run place-02, outside the Makefile, to judge the tree and the
spare plan. It is the only run past placement so far.

.. code-block:: text

   clock delay buffers                   433
   setup WNS (slow)                    0.056 ns
   setup TNS (slow)                    0.000 ns
   hold WNS (fast)                     0.018 ns
   hold TNS (fast)                     0.000 ns

The tree builder alone left the clk arrivals between 2.59 and 4.44 ns, because
the lanes' clock gate drives a deep subtree of its own. The stage then adds
delay buffers in front of early branches, with the SRAM clock pins counted as
register clock pins, which brought clk to 4.42 to 4.74 ns. After repair at both
corners setup and hold were met. The project's layout check gave the results
below on that database.

.. code-block:: text

   FAIL utilization      56.1% (target 53 +- 2), cells 849845 um2, macros 925099 um2
   PASS keepout_empty    no cell, row or wire on any layer
   PASS spare_share      88 groups, 17404 um2, 2.05% of cell area (band 1.5 to 2.5%)
   PASS spare_reach      5507 flops, farthest 140 um from a group (at most 150)
   FAIL skew_clk         0.323 ns over 5144 registers (at most 0.30)
   FAIL insertion_clk    mean 4.612 ns, 4.416 to 4.739 ns (at most 4.34)
   FAIL sram_clock       worst macro clock against its read registers +0.152 ns (at most 0.15)

Decap is placed before detailed routing, so it reads 0% here. On a copy with
decap the share was 12.9% of row area, with 3 of 4,111 windows along packed
macro rows still uncovered. The same check on a database with every decap
cell deleted fails (0.00%, 4,111 of 4,111 windows), which shows that it can
fail.

Open after this run. The floorplan's growth allowance of 17.5% does not cover
the tree, repair and spare cells, so the core must grow by about 6% to end at
53%. The lanes' clock gate should be split so that its subtree no longer sets
the insertion delay. A global route of a later placement did not converge in
the time available, so no detailed route, antenna, DRC or extracted timing
figure exists yet.
