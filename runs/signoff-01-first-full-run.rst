==================================================
Run signoff-01: first whole sign-off run
==================================================

``signoff run signoff/amf_chip.toml -j 8 --record`` on the routed, filled
layout of run eco-04 (commit 268a889, RTL as in b0c6edf), followed by the
project's own checks on the same database (``scripts/check_layout.tcl``,
``scripts/scan_flush build/flow/final.v build/flow/scan_chains.rpt`` and
``scripts/reset_xcheck``), the steps of ``make signoff``.

Checks that passed: lock, design, size, bench (ten runs and the four
figures), coverage, mutants, gatesim (the bench on the synthesized and the
final netlist from random starts and from all ones, MBIST passing on all
twelve macros), equiv, rtl, structure, placement, macros, grid, antenna,
power (81.0 mW on the workload's peak window, 26.9 mW of it in the
macros), corners, parasitics, clocks, sdc, constrained, exceptions, DRC with
the density rules (3,295 s) and LVS (975 s). Coverage was 99.1% of lines and
98.0% of branches, mutants 29 of 30 and 19 of 20 in control. The run ended in
``SIGNOFF FAIL``, on the misses below and on pending rows written before any
routed layout existed, which are removed. ``--record`` wrote
runs/signoff.csv.

Checks that failed, each in signoff/pending:

.. code-block:: text

   slack        setup/func/slow_1p08V_125C: -0.77519 ns, u_mac.partial_sum[2]/Q to u_mac.product_q[36]/D;
                  9 of 12332 endpoints miss, by 2.434 ns in all (mbist the same)
                hold/shift/slow_1p08V_125C: -3.5316 ns, adc_data[3] to u_ddc.window_q[183]/SCD;
                  109 of 12328 endpoints miss (typ -2.2414, fast -1.5152)
   electrical   slew/func/slow: 37 pins over; worst _162299_/A1 3.8 ns (at most 2.507)
                capacitance/func/slow: 25 pins over; worst _162000_/Y 443.3 fF (at most 300)
   ir           drop/VDD: 3.8025 % (at most 1.6), 45.6 mV at clkbuf_0_u_core.u_solver.gated_clk (1715.76, 1622.13)
                drop/VSS: 2.3898 % (at most 1.6), 28.7 mV at u_core.u_vec1.u_macro (1820.61, 1829.38)
   routing      top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1153.000 um, ...
   crossings    other/rst_n: matches no crossing (the shift-mode entry, left over once shift
                holds rst_n by case analysis; removed after this run)

With that entry removed, ``signoff run --only crossings,structure`` on the
same layout (run signoff-02) passed both checks (11 of 11 and 7 of 7 items).

The project's own checks:

.. code-block:: text

   PASS utilization      52.8% (target 53 +- 2), cells 859071 um2, macros 925099 um2
   PASS keepout_empty    no cell, row or wire on any layer
   PASS decap_share      12.87% of 2312253 um2 of rows (at least 8%)
   FAIL decap_coverage   1 of 4320 windows with logic have no decap, first at {(1110, 1163)} um
   PASS spare_share      96 groups, 18986 um2, 2.21% of cell area (band 1.5 to 2.5%)
   PASS spare_reach      5531 flops, farthest 138 um from a group (at most 150)
   FAIL skew_clk         0.771 ns over 5262 registers (at most 0.30)
   FAIL insertion_clk    mean 4.154 ns, 3.901 to 4.672 ns (at most 4.34)
   FAIL sram_clock       worst macro clock against its read registers +0.497 ns (at most 0.15)
   chain 0: 1383 flops, 512 bits out intact: PASS      (and chains 1 to 3)
   SCAN FLUSH PASS
   899 samples from 100 ns to 4000 ns, reset released at 1000 ns, 0 errors
   RESET XCHECK PASS

Diagnosis and next changes. The setup misses are one solver MAC path whose
product logic wire-length-driven placement spread along the solver band; a
nand3_1 drives 0.13 pF, and the resizer never rebuffered that net in three
rounds. The shift hold misses are the scan inputs: the chain heads are clk
flops behind about 4 ns of tree, the tester may change a scan input 0 ns
after the clock edge at its pin, and in func the same path must stay within
the 8.68 ns crossing bound after the ADC's 7.0 ns input delay, so no delay
fits. Heads in the adc_clk domain (1.4 ns of tree, and a same-clock path in
func) with a delay on the scan branch close both. The IR drop sits where the
grid is thinnest, between the keep-out and the solver; the TopMetal stripes
are 2.2 um wide at a 75.6 um pitch. The clock skew grew from 0.30 ns with
placement estimates to 0.77 ns extracted, so the branches are to be levelled
again at global route.
