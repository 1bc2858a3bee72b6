======================================================================
Runs place-08 to signoff-05 and metal-03: the final flow, whole run
======================================================================

Commit ced17f8 (RTL as in b0c6edf), ``make gds`` in a build folder of its
own, from synthesis on. Against run signoff-04 every scan chain is headed by
adc_clk flops, the divider's falling-edge flop follows the adc_clk segment
without a latch, the ECO rounds add useful skew on failing leaves and SRAM
output buffering, and the touch-up stage moves the inferred clock gates' test
enables to the scan_en tree before a last repair_design. The ECO stage was
stopped once and resumed from its last current session; the clean rebuild of
the same commit in run rel-01 gave the same placement, tree and global-route
reports.

.. code-block:: text

   place-08  setup -0.354 ns, TNS -0.389, hold -0.171 ns, cells 775,654 um2, utilization 50.5%
   cts-09    352 delay buffers, setup +0.020 ns, hold +0.031 ns
   grt-06    no overflow; setup -0.592 ns, repaired -0.153 ns (TNS -0.646), hold +0.032 ns;
             decap 12.82% of the rows
   route-04  0 router markers, 0 antenna violations
   eco-08    eco_clock, func            setup WNS -0.504  hold WNS -0.087
             eco_round1, func           setup WNS -0.078  hold WNS  0.042
             eco_round2, func           setup WNS -0.019  hold WNS  0.050
             eco_round3, func           setup WNS -0.023  hold WNS  0.050
             round 4 left two open nets and was dropped
             eco, report, func          setup WNS -0.024  hold WNS  0.047
             eco, report, shift         hold WNS  0.022
   touch-02  75 inferred clock gates take scan_en; repair_design: 17 slew and
             3 fanout misses, 1 cell resized, 9 buffers; 141 nets routed again

The ECO rows read the sign-off command's parasitics of each round's input.

Run signoff-05 is the sign-off command's whole run on that layout.

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, crossings, equiv, antenna,
         coverage, parasitics, grid, corners, constrained, clocks, sdc, gatesim,
         exceptions, power, macros, routing, ir, rtl, mutants, lvs, goals
   PASS  drc          3 of 3 items passed, 2986 s
   OPEN  slack        setup/func/slow_1p08V_125C: -0.11703 ns, tap_q[12] to
                      g_lane[1].m1_il_tq[20]; 2 of 12334 endpoints miss, by 0.1557 ns in all
   OPEN  electrical   15 slew pins over; worst tap_i[15]/D 3.213 ns (at most 2.507)
   figures: power_mw=82.8 hold_slack_ns=0.020162 die_aspect=1.2503
            signal_wire_above_metal5_um=0 cell_area_um2=879,970 wire_length_um=2,873,560
   SIGNOFF OPEN amf_chip: 27 passed; open: slack, electrical

The setup miss is not the one that the ECO rounds left. The touch-up stage's
repair_design gave tap_q[12] a tree of three buf_1 in a row, the last with
nine loads over 430 um (0.97 ns), because it judged the nets that it made by
wire load models (EST-0027 in its log): the session had read the extracted
wires of the existing nets but no estimate for new ones. The slew misses are
nets that no repair here changed: the tap registers' D inputs, each driven
380 um by an o21ai_1 (tap_i[15], tap_i[14], tap_q[9]), and a scan-enable
buffer, fanout5843 (buf_1), driving 937 um of wire. repair_design did not
take them in either the ECO rounds or the touch-up stage.

Run metal-03 is the metal-only ECO stage (``make eco-layout``) on this
layout: eleven nets change, four of them new, and the front-end XOR of
``make xor-frontend`` reads no difference on any of 19 layers.

.. code-block:: text

   NETS            56253 nets,    11 changed
   eco_sticky_next, eco_sticky_q, eco_sticky_set, eco_sticky_status   new
   net3548, spare_0_7_tie_0, spare_0_7_tie_1, spare_3_9_tie_1,
   u_core.fifo_wr_en, u_core.u_reg_ring.reserved_bit,
   u_core.video_fifo_full                                              pins and wires
   19 front-end layers compared   PASS: front-end layers identical

Run signoff-eco-01 was a partial sign-off run of the ECO configuration on
this layout in that build folder. It failed on design, bench and equivalence
because the folder held neither the patched RTL copy nor its synthesis
(``there is no file build/eco/rtl/sync_2ff.v``, ``there is no file
build/eco/synth.v``); ``make eco-signoff`` builds both first. Frozen,
placement, routing and antenna passed.
