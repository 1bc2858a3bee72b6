=========================================================
Run place-04: core sized for the tree, heads by the pads
=========================================================

Commit 5040203 (RTL as in b0c6edf), ``make cts`` from a clean build folder.

Cause. Run cts-02 ended at 56.3% utilization, because the core had been
sized for 17.5% growth from the synthesized logic and the tree, repair and
spares brought 34%. Its three scan-in hops missed their one-period bound,
since each chain head lay deep in a band, up to 1.5 mm from its pad, while
the pad leaves only about 1.4 ns of the 8.68 ns after the ADC's 7.0 ns input
delay. The vid_clk divider heads chain 0 and sat beside the vid_clk pad in the
middle of the south side.

Changes. The floorplan takes a growth allowance of 1.35, which gives a core
of 2,174.9 x 1,595.2 um in a die of 2,895 x 2,316 um. The vid_clk pad moved to
the west end of the south side and the divider is placed at the southwest core
corner, between that pad and adc_data[0]. Chains 1 to 3 start with the flop
nearest their scan-in pad.

The first try of global placement stopped in its timing-driven mode:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)

The same stop came with one corner loaded, with no resizer changes kept, and
with a timing-driven net share of 0, at the same iteration each time. Global
placement is therefore driven by wire length, and timing is repaired in the
placement stage.

Results at placement (``build/flow/place.rpt``):

.. code-block:: text

   placed cells                        51441
   scan flops                           5531
   cell area                          772406 um2
   utilization                          50.2 %
   setup WNS (slow)                   -0.411 ns
   hold WNS (fast)                    -0.197 ns

The setup miss is the video outputs timed with an ideal vid_clk, whose pad
delay only counts once clocks are propagated; every register path meets. The
scan-in heads now meet their bound (adc_data[1] to its head +0.03 ns). The
floorplan check passes on the global database, with a projected utilization
of 52.9% (49.0% as placed).

.. code-block:: text

   chain     flops  latches    wire_um  scan_in      scan_out     crossings
   0          1383        0      32459  adc_data[0]  vid_data[0]  clk_fall>clk
   1          1383        1      32164  adc_data[1]  vid_data[1]  clk>ring_clk
   2          1383        1      33542  adc_data[2]  vid_data[2]  clk>adc_clk
   3          1382        0      31284  adc_data[3]  vid_data[3]  -
