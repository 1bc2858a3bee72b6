=====================================================
Runs cts-03 and cts-04: tree on the larger core
=====================================================

Both ran ``make cts`` on the database of run place-04.

Run cts-03 levelled every branch, the divider's inverter included. Setup was
-0.052 ns on one path, from the falling-edge vid_clk divider at the southwest
corner to ``video_idle`` in the video logic, a half-cycle path whose launch
clock arrived 0.9 ns after its capture clock:

.. code-block:: text

   4.34    4.34   clock clk' (rise edge)
   5.08    9.42   clock network delay (propagated)
   ...
  12.20           data arrival time
   8.68    8.68   clock clk (rise edge)
   3.72   12.40   clock network delay (propagated)
                 -0.05   slack (VIOLATED)

The project's layout check on it found one flop 151 um from its nearest spare
group, on an 11 x 8 grid whose groups had moved around the macros.

Run cts-04 leaves the divider's branch early (the forwarded vid_clk tolerates
5.2 ns early and 4.3 ns late against the video data) and spaces the spare
columns at 181 um. The stage's report and the layout check:

.. code-block:: text

   clock delay buffers                   349
   setup WNS (slow)                    0.013 ns
   hold WNS (fast)                     0.025 ns

   PASS utilization      52.6% (target 53 +- 2), cells 852157 um2, macros 925099 um2
   PASS keepout_empty    no cell, row or wire on any layer
   PASS spare_share      96 groups, 18986 um2, 2.23% of cell area (band 1.5 to 2.5%)
   PASS spare_reach      5531 flops, farthest 144 um from a group (at most 150)
   FAIL skew_clk         0.303 ns over 5166 registers (at most 0.30)
   PASS insertion_clk    mean 4.175 ns, 4.011 to 4.314 ns (at most 4.34)
   PASS sram_clock       worst macro clock against its read registers -0.062 ns (at most 0.15)

Decap is placed at global route and is not judged here. The clk skew is 3 ps
over the project's limit with placement parasitics; it is judged again on the
extracted layout. Both runs took about four minutes at four threads.
