====================================================================
Runs cts-06, grt-03, route-02 and eco-03: spare flops on the clock
====================================================================

Commit 7ba8965 (RTL as in b0c6edf), ``make gds`` from the clock tree stage on,
after the sign-off command found the 96 spare flops' clock pins undriven on
the route-01 layout. The spare script had skipped the CLK pin, whose LEF use
is CLOCK, so the flops now join the core clock before the tree.

.. code-block:: text

   cts-06   clock delay buffers 441, setup -0.252 ns (slow), hold +0.019 ns (fast)
   grt-03   no overflow, 3,780,302 um of wire
            global route           setup WNS  -0.558 TNS    -8.585 (slow)   hold WNS  -0.507 TNS  -28.659 (fast)
            global route repaired  setup WNS  -0.243 TNS    -0.638 (slow)   hold WNS   0.017 TNS    0.000 (fast)
            no antenna violation, decap 12.87% of the rows
   route-02 router violations 14,127, 2,462, 1,996, 25, 0; antenna rounds left 10, then 3 nets;
            the ECO stage's first diode round cleared them

Run eco-03 is the ECO stage with the extraction at the technology LEF's via
resistance. Its clock step gave the two 16-load root buffers a twin each. The
rounds read, on fresh extractions:

.. code-block:: text

   round 1, extracted       setup WNS  -1.190 TNS    -4.511 (slow)   hold WNS   0.002 TNS    0.000 (fast)
   round 2, extracted       setup WNS  -0.371 TNS    -0.398 (slow)   hold WNS   0.038 TNS    0.000 (fast)
   round 3, extracted       setup WNS  -0.352 TNS    -0.352 (slow)   hold WNS   0.040 TNS    0.000 (fast)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_119563_/Y' and net '_037937_'
     at grid (838800, 1810800): found route to 1 pins, expected 2

With 2 ohm vias the same repair had read -0.10 ns where the sign-off command
read -0.53 ns; with the LEF's 20 ohm the stage now sees what sign-off sees.
The margins of 0.05 and 0.15 ns were too small for the wires that the router
adds, and the third round stopped in the resizer. The rounds now ask for 0.15,
0.35 and 0.45 ns, and a round that stops in the resizer keeps what it changed
and is routed as usual (run eco-04).
