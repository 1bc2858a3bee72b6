=====================================================
Run place-02: placement after the solver timing fix
=====================================================

The second placement used the solver of commit 88e1560 and the same
floorplan. The solver paths that had failed by up to 1.59 ns all closed, and
the worst setup slack came to -0.410 ns, inside the 5% of the period (-0.43 ns)
allowed at placement.

.. code-block:: text

   placed cells                        51029
   scan flops                           5507
   utilization                          53.4 %
   setup WNS (slow)                   -0.410 ns
   setup TNS (slow)                   -0.878 ns
   hold WNS (fast)                    -0.232 ns

The comparison with run place-01 is given below.

====================== ============ ============
Figure                 place-01     place-02
====================== ============ ============
Setup WNS, slow (ns)   -1.585       -0.410
Setup TNS, slow (ns)   -96.7        -0.88
Hold WNS, fast (ns)    -0.214       -0.232
Utilization            53.1%        53.4%
Global route overflow  not run      not run
====================== ============ ============

What was left. The worst endpoint was u_vec1.fail (-0.41 ns). Flat synthesis
had merged the twelve wrappers' copies of the registered expect bit into one,
so the MBIST compare still crossed the die. The solver's write_i and MAC
partial sum missed by 0.10 ns and tap_wr_data by 0.04 ns. Hold was judged with
ideal clocks and left to the clock tree stage.

Fix for the next run. Each wrapper now loads its expect and compare copy only
for its own reads, which keeps the twelve registers distinct. The vid_clk
divider, which had only half a period of recovery from the datapath reset
tree, now leaves reset through two falling-edge stages of its own.
