===========================================================================
Runs rel-02, signoff-06, signoff-eco-03 and release-01: release 1.0
===========================================================================

Run rel-02 is ``make gds`` from a clean checkout with build/ linked to an
empty cache folder. The checkout was taken at d54e136 and moved to f629283,
which starts the ECO stage's report empty, after run rel-01 had stopped
there. No stage input has changed since f629283. Every stage up to the touch-up
stage gave the same reports as the stage-by-stage build of run signoff-05,
and the closure stage the same figures as run closure-03.

.. code-block:: text

   place     setup -0.354 ns, hold -0.171 ns, cells 775,654 um2      (as place-08)
   cts       setup +0.020 ns, hold +0.031 ns                          (as cts-09)
   grt       repaired setup -0.153 ns, hold +0.032 ns, no overflow    (as grt-06)
   eco       rounds -0.078, -0.019, -0.023 ns; round 4 dropped        (as eco-08)
   touchup   75 inferred clock gates take scan_en, 141 nets rerouted  (as touch-02)
   closure   before   setup WNS -0.117 (slow)  hold WNS 0.039 (fast)  slew pins over 2.25 ns: 19
             round 2  setup WNS  0.041 (slow)  hold WNS 0.040 (fast)  slew pins over 2.25 ns: 0

Run signoff-06 is ``make signoff SIGNOFF_ARGS=--record`` in that build.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, antenna, placement, parasitics,
         electrical, corners, slack, crossings, routing, lvs, bench, coverage,
         power, constrained, clocks, sdc, exceptions, grid, ir, macros, rtl,
         gatesim, mutants, goals
   PASS  drc          3 of 3 items passed, 3741 s
         note: not counted: 759 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
   figures: setup_slack_ns=0.040538 hold_slack_ns=0.020218 power_mw=82.807
            ir_drop_pct=0.468 ir_drop_mv=5.616 utilisation_pct=52.23
            synth_cells=87766 logic_cells=45130 cell_area_um2=880,372
   SIGNOFF PASS amf_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout check that follows in the target failed on the project's own skew
and decap-coverage bars, which stopped the target, so the scan flush and the
four-state reset check were run by hand on the same netlist.

.. code-block:: text

   FAIL decap_coverage   1 of 4361 windows with logic have no decap, first at {(2185, 1813)} um
   FAIL skew_clk         0.682 ns over 5262 registers (at most 0.30)
   PASS insertion_clk    mean 3.833 ns, 3.601 to 4.283 ns (at most 4.34)
   PASS sram_clock       worst macro clock against its read registers +0.124 ns (at most 0.15)
   PASS spare_reach      5531 flops, farthest 138 um from a group (at most 150)
   SCAN FLUSH PASS       chains 0 to 3
   RESET XCHECK PASS     899 samples, 0 errors

Run signoff-eco-03 is ``make eco-signoff SIGNOFF_ARGS=--record`` in the same
build, started beside run signoff-06. The metal-only stage rewired the same
eleven nets as in run metal-03 and the front-end XOR read no difference.

.. code-block:: text

   NETS            56273 nets,    11 changed
   19 front-end layers compared, 186 of the map absent from both files
   PASS: front-end layers identical

.. code-block:: text

   PASS  frozen, placement, routing, antenna, equiv, bench, faults, gatesim, lvs, ir
   PASS  drc          3 of 3 items passed, 4950 s
   PASS  faults       1 of 1 items passed, 56 s
   figures: setup_slack_ns=0.040537 hold_slack_ns=0.020218 synth_cells=87596
            power_mw=82.807 timed_endpoints=48108
   SIGNOFF PASS amf_chip-eco: 31 passed; not applicable: rebuilt, levels, record

Its setup and hold figures equal the base's within a picosecond, and its
equivalence check ran against the resynthesized ECO RTL.

Run release-01 is ``signoff run signoff/amf_chip.toml --release`` in the same
build, at commit cae385f, which holds the record of run signoff-06.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1390 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS amf_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` then wrote the views of both layouts from this build; the
text views are committed in handoff/. Not run on this build: the eco-xor
probe with a moved cell (run eco-xor-probe, on an earlier layout) and the
ECO's own layout check.
