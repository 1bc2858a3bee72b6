=========================================================================
Runs place-07 to eco-07b and signoff-04: the new grid, whole sign-off run
=========================================================================

Commit 500118a (RTL as in b0c6edf), ``make gds`` in a build folder of its
own, from synthesis on. Against run eco-06 it adds the power grid of run
pdn-01 (14 um rings, 10 um top stripes, a strap at each of the ten core supply
pads) and the 1,000 um wire limit. The chains were still stitched with the
divider at the head of chain 0.

.. code-block:: text

   place-07  setup -0.354 ns, hold -0.171 ns, cells 775,553 um2, utilization 50.5%
   cts-08    3 gates moved to the root branch, 344 delay buffers, setup -0.032 ns, hold +0.031 ns
   grt-05    no overflow; setup -0.641 ns, repaired -0.126 ns; decap 12.83% of the rows
   eco-07b   eco, report, func    setup WNS -0.288  hold WNS 0.044
             eco, report, shift   hold WNS  0.021

Run signoff-04 is the sign-off command's whole run on that layout
(``-D flow=`` the run's folder).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3152 s
   PASS  lvs          27 of 27 items passed, 871 s
   PASS  power, grid, antenna, placement, macros, equiv, clocks, corners, sdc, constrained, exceptions, goals
   FAIL  ir           fail pending/*: nothing fails under the pending row amf_chip:ir: remove the row
   FAIL  routing      fail pending/top_layer: nothing fails under the pending row amf_chip:routing:top_layer
   FAIL  crossings    unlisted: adc_data[0] (asynchronous) to u_core.u_adc_capture.sample_q[0] (adc_clk)
   FAIL  gatesim      final/test=testmode: ERROR 1293.665 ns: video: sweep starts after a gap of 6 vid_clk periods
   OPEN  slack        setup/func/slow_1p08V_125C: -0.28784 ns, partial_carry[6] to product_q[36]; 8 endpoints
   OPEN  electrical   18 slew pins up to 3.267 ns (2.507); 5 SRAM output pins up to 81.31 fF (64)
   figures: ir_drop_pct=0.47325 ir_drop_mv=5.679 power_mw=83.214 hold_slack_ns=0.021027
            die_aspect=1.2503 signal_wire_above_metal5_um=0 utilisation_pct=52.33

The grid closes the static drop at 0.47% (5.7 mV) at 83.2 mW, against 3.80%
in run signoff-01, and it passes the kit's DRC deck with the density rules
and LVS. The top-layer and outline goals read and pass.

The crossing comes from the functional bound that chain 0's falling-edge head
needed on adc_data[0], which makes the sign-off command treat that port as
asynchronous. Every chain now starts on adc_clk flops and the bound is gone.
The gate simulation of the new test-mode run fails on the final netlist only:
scan insertion joins the clock gates that synthesis inferred to test_mode, so
with test_mode high and scan_en low their registers load on every edge, which
the RTL's enable flops never do. The touch-up stage (``flow/touchup.tcl``)
moves those 75 test enables to the scan_en tree. On this layout it also
repaired 11 slew, 2 fanout and 13 capacitance misses that the ECO's last hold
buffers and diodes had left (run touch-01), with no antenna violation after
routing.
