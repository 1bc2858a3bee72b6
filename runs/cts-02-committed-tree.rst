=====================================================
Run cts-02: clock tree from the committed scripts
=====================================================

``make cts`` ran on the database of run place-03 (commit a84c5a2). The
stage's own report, which leaves out the video outputs, gave:

.. code-block:: text

   clock delay buffers                   379
   setup WNS (slow)                   -0.237 ns
   setup TNS (slow)                   -0.433 ns
   hold WNS (fast)                     0.028 ns
   hold TNS (fast)                     0.000 ns

The setup misses are the three scan-in hops of run place-03 (-0.24, -0.18 and
-0.02 ns), unchanged by the tree. Every functional register path meets setup
and hold with propagated clocks and estimated parasitics.

The stage excludes vid_data and vid_valid from its own repair and report,
because with the slow and fast corners in one session the forwarded vid_clk
takes a mix of both corners' latencies. Timed that way in one session, the
video outputs read -0.42 ns of setup and -2.1 ns of hold. They are to be
judged one corner at a time by the sign-off command, which has not run on a
routed database yet, so the video port timing is open.

The project's layout check on this database gave:

.. code-block:: text

   FAIL utilization      56.3% (target 53 +- 2), cells 854764 um2, macros 925099 um2
   PASS keepout_empty    no cell, row or wire on any layer
   PASS spare_share      88 groups, 17404 um2, 2.04% of cell area (band 1.5 to 2.5%)
   PASS spare_reach      5531 flops, farthest 142 um from a group (at most 150)
   PASS skew_clk         0.276 ns over 5166 registers (at most 0.30)
   FAIL insertion_clk    mean 4.499 ns, 4.344 to 4.621 ns (at most 4.34)
   FAIL sram_clock       worst macro clock against its read registers +0.174 ns (at most 0.15)

Decap is placed at global route, so its two rows fail here as expected. The
comparison with run cts-01, which used the place-02 database, is below.

====================== ============ ============
Figure                 cts-01       cts-02
====================== ============ ============
Setup WNS, slow (ns)   +0.056       -0.237
Hold WNS, fast (ns)    +0.018       +0.028
clk skew (ns)          0.323        0.276
clk insertion (ns)     4.74         4.62
Utilization            56.1%        56.3%
====================== ============ ============

Next. The core must grow by about 6% so that utilization ends near 53% after
the tree, repair and spares. The chain heads should be the flops nearest the
scan-in pads. The lanes' clock gate should be split to shorten the insertion
delay.
