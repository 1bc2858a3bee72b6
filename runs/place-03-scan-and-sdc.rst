=====================================================
Run place-03: scan chains stitched, SCD paths bounded
=====================================================

This run added the scan stitch after global placement and carried the fixes
named at the end of run place-02. Its first pass reported a setup WNS of
-4.785 ns at the slow corner, with a TNS of only -7.6 ns, so a handful of
endpoints were far off. All of them were scan data pins:

.. code-block:: text

   u_core.u_video_out.vid_clk$_DFF_NN0_/SCD          3.64    8.43   -4.79 (VIOLATED)
   u_core.u_solver.u_mac.partial_sum[105]$_DFF_PN0_/SCD  8.02  8.53  -0.51 (VIOLATED)
   u_core.u_cdc_fifo.rd_data[8]$_DFFE_PN0N_/SCD      7.97    8.26   -0.30 (VIOLATED)
   u_core.u_reg_ring.shadow_q[35]$_DFFE_PN1P_/SCD  9699.19 9700.92  -1.73 (VIOLATED)

Cause. The kit's scan flops put no SCE condition on the setup and hold checks
of SCD, so case analysis on scan_en does not remove the shift paths from the
functional mode. The worst was the chain head, where adc_data[0] arrives 7 ns
after adc_clk and was timed against the falling clk edge of the vid_clk
divider. The chain hops between clocks (clk to ring_clk and clk to adc_clk)
were timed against clocks with no common period.

Fix. func.sdc bounds every path into an SCD pin to one core period with
set_max_delay and leaves its hold to the shift mode, where SCD is selected.
A first try with a plain false path failed the sign-off command's early check,
because the chain hops between clocks then had no bound:

.. code-block:: text

   FAIL  constrained  24 of 26 items passed
     fail crossings/func: clk to adc_clk: no bound on the paths to u_core.u_adc_capture.sample_q[1]$_DFF_PN0_/SCD; ...

Global placement had also left one test_mode buffer inside the keep-out, which
the floorplan check caught on the globally placed database (``FAIL
keepout_empty 1 objects inside, first test_mode_root2``). The global stage now
legalizes after the stitch.

Result. The table gives the first pass, the same database timed with the
bound, and the rerun of global placement and repair from the committed
scripts.

====================== ============ ============ ============
Figure                 First pass   Bounded      Rerun
====================== ============ ============ ============
Setup WNS, slow (ns)   -4.785       -0.410       -0.248
Setup TNS, slow (ns)   -7.64        -0.87        -0.47
Hold WNS, fast (ns)    -0.201       -0.201       -0.200
Utilization            53.7%        53.7%        53.7%
====================== ============ ============ ============

In the rerun every functional D path meets setup. The three endpoints left
below zero are chain heads, whose scan-in path starts at an adc_data pad with
the ADC's 7.0 ns input delay:

.. code-block:: text

   u_core.u_solver.u_mac.partial_sum[105]$_DFF_PN0_/SCD   8.28    8.53   -0.25 (VIOLATED)
   u_core.u_video_out.vid_clk$_DFF_NN0_/SCD               8.24    8.43   -0.19 (VIOLATED)
   u_core.u_cdc_fifo.rd_data[8]$_DFFE_PN0N_/SCD           8.23    8.26   -0.04 (VIOLATED)

The chain order is taken from placement, so a chain head can lie far from its
scan-in pad. Starting each chain with the flop nearest its pad would close
these, except for the vid_clk divider, which the test plan puts at the head of
chain 0 and which sits beside the video pads. That is open. Hold was not
repaired at this stage and is left to the clock tree stage. The floorplan
check passes on both the global and the repaired database, and the sign-off
command's early check (constraints of the three modes on the global database)
passes.
