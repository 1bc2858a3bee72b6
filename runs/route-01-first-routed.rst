===============================================================
Runs route-01 and eco-01: first detailed route and its repair
===============================================================

Run route-01 is ``make route`` on the database of run grt-02 (commit 8065bba),
eight threads. The router reached zero violations in its fifth pass (13,998,
2,344, 1,891, 26, 0) and took 20 minutes with two rounds of antenna repair,
which left three nets over the ratio:

.. code-block:: text

   _051797_ on Metal2 at _162653_/B                       ratio 332.87, at most 200
   _052827_ on Metal2 at u_conv_array.tap_q[13]/D         ratio 323.56, at most 200
   net5100  on Metal4 at _161963_/B                       ratio 316.00, at most 200

Extracted with OpenRCX, the routed design missed setup by up to 1.09 ns:

.. code-block:: text

   setup WNS (slow)                   -1.091 ns
   setup TNS (slow)                   -8.058 ns
   hold WNS (fast)                    -0.025 ns

   tap_rd_buf -> u_bank_b3.u_macro/A_REN                  -1.09   (0.47 pF on a nand2_2, 2.25 ns slew)
   replica_wr_en -> u_solver.write_q[2]                   -0.52
   u_mac.partial_sum[3] -> u_mac.product_q[36]            -0.39

The worst is the read enable of the set B banks, a net that spans the four
macros and whose routed load was far above its global-route estimate.

The sign-off command's layout and deck checks were run on this database and
its GDS (``--only placement,macros,grid,routing,antenna,drc,lvs`` on a copy).
LVS, placement and macros passed. The grid check found 3,264 supply pins of
the spare groups' gates and ties on no net, because ``global_connect`` passes
over cells with dont_touch; the finish stage now lifts it while it connects.
The routing check passed opens, shorts and the router's rules, and counts the
42 signal ports on TopMetal2, which are the bond pads. The density deck found
Metal2 below its 35% global minimum and Metal2 to Metal5 below 25% in 17, 6,
4 and 4 windows of 800 um; the fill now keeps 0.6 um from wires and between
boxes (1.0 and 1.2 um before) and adds 2 x 2 um boxes in the gaps.

Run eco-01 is the first form of ``flow/eco.tcl`` on that database. Its first
try stopped in the router with ``[ERROR DRT-1010] Unsupported
non-orthogonal wire``, because it had extracted parasitics in the same
session, which rewrites the router's patches in the database in memory; the
stage now extracts in a child session (``flow/extract.tcl``). The second try
resized 19 cells, swapped pins on 17, added 7 hold buffers and routed 286
nets again:

.. code-block:: text

   routed, extracted        setup WNS  -1.091 TNS    -8.058 (slow)   hold WNS  -0.025 TNS   -0.035 (fast)
   repaired, extracted      setup WNS  -0.090 TNS    -0.131 (slow)   hold WNS   0.025 TNS    0.000 (fast)

The resizer had estimated +0.057 ns with wire-load models for its new nets.
Two nets kept their antenna ratios (417 and 324) through three rounds of
diodes. The stage now runs a second repair round with a 0.15 ns setup margin
and puts a buffer beside any gate that two rounds of diodes leave over the
ratio.

Run eco-02 is the stage with a second repair round (0.15 ns margin) and the
antenna buffer, again on the route-01 database. It ended at -0.100 ns of setup
(TNS -0.100 ns, one endpoint), +0.031 ns of hold and one antenna net, whose
violation moved to another gate of the same net after the buffer. The
sign-off command's timing on that layout read -0.53 ns of setup in func, and
found the 96 spare flops' clock pins undriven; runs cts-06 to eco-04 followed.
