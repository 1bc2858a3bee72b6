==============================================
Runs metal-01 and metal-02: sticky bit wiring
==============================================

Both runs are ``flow/eco_metal.tcl`` on the final database of run eco-04
(RTL b0c6edf, ECO patch of 0400fac). The script found the endpoints by
query, took spare group ``spare_0_7`` at (1719.4, 457.4) um as the group
nearest to them, and joined the flop's RESET_B to ``net3453``, a branch of
the rst_dp_n tree with five loads.

Run metal-01 wired the flop's Q straight to ``snapshot_q[62]``/D of the
register ring, about 1,100 um away at the northeast. The detailed router went
from 23 markers to 0 in two passes, but the antenna check then failed at the
far end:

.. code-block:: text

   Pin:   u_core.u_reg_ring.snapshot_q\[62\]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
     Layer: Metal2
       Partial area ratio:  271.73
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The script then gave the net the nearest free spare diode and routed it again,
at most three times (``spare_3_10_diode_0`` at 70.3 um, ``spare_3_10_diode_1``
at 71.8 um, ``spare_3_9_diode_1`` at 142.3 um). After the first two the ratio
still read 271.75. The router joins each diode to the net wherever that is
cheapest, which was never the Metal2 piece that reaches the gate, so the gate
never saw the diode. The run was stopped in its third round.

For run metal-02 the long wire ends on ``spare_3_10_or2_1``, 53.0 um from the
ring register, with its second input left on the group's tie. The or2 drives
the short last stretch to D. With this change the antenna check found nothing
after the first detailed route, and no diode was taken. The results of the
two runs are given below.

===============================  ==========================  ==========================
Figure                           metal-01                    metal-02
===============================  ==========================  ==========================
Spare cells taken                flop, and2_0, or2_0 of      flop, and2_0, or2_0 of
                                 spare_0_7, three diodes     spare_0_7, or2_1 of
                                                             spare_3_10
Router markers at the end        0                           0
Antenna violations               1 (271.75 against 200)      0
Nets with changed pins or wires  not compared                12
===============================  ==========================  ==========================

The 12 nets of ``build/eco/eco_nets.rpt`` are the four new nets, the seven
whose pins changed (fifo_wr_en, video_fifo_full, net3453, the tie's
reserved_bit and three spare tie nets), and ``_051847_``, a neighbour near the
ring register that the router moved. The power nets are unchanged. The sign-off
command's frozen check counted the same 12 nets as rerouted.

``flow/eco_gds.py`` streamed the ECO DEF in 184 s with the base seal ring and
fill. Fill was redrawn only within 5 um of the changed wires, as given below.
The front-end XOR against the base GDS is empty (run eco-xor-probe).

========  ===========  =============  ============  ==========
Layer     Wires added  Wires removed  Fill removed  Fill added
========  ===========  =============  ============  ==========
Metal1    10           7              0             0
Metal2    49           34             3             60
Metal3    23           11             131           4
Metal4    8            1              159           3
Metal5    1            0              4             0
========  ===========  =============  ============  ==========

The sign-off command ran on the ECO configuration with ``--only
lock,design,equiv,placement,routing,antenna`` and passed all six checks in
3.5 minutes (equivalence with scan_en and test_mode held at 0). A second run
with ``--only frozen`` passed 8 of 8 items (base layers, placement, pins,
outline, TopVia1 to TopMetal2) with no cell added, removed, resized or moved.

A third run with ``--only parasitics,slack,electrical`` failed on exactly the
base's misses of run signoff-01: setup -0.775 ns on 9 solver MAC endpoints in
func (2.432 ns in all), hold -3.532 ns in shift on the adc_data scan inputs,
37 slew and 25 capacitance misses. None of them is on a changed net. The
sticky bit's own paths are met, as given below.

==========================================  =============  =============
Endpoint, func                              Slow (slack)   Fast (slack)
==========================================  =============  =============
``snapshot_q[62]`` D, setup                 6.203 ns       7.597 ns
``spare_0_7_flop_0`` D, setup               6.794 ns       7.844 ns
``spare_0_7_flop_0`` D, hold                0.923 ns       0.331 ns
``snapshot_q[62]`` D, hold                  1.230 ns       0.396 ns
``spare_0_7_flop_0`` RESET_B, recovery      4.372 ns       6.949 ns
``spare_0_7_flop_0`` RESET_B, removal       3.318 ns       1.165 ns
==========================================  =============  =============

``make eco-layout``, run into a separate folder with the stage script of
commit 37e4f35 and the GDS script of 4b955e8, rebuilt the same ECO DEF byte
for byte, and a GDS that KLayout's layout comparison finds identical to this
run's.

The kit's density deck (``density.drc`` alone, on four threads) ran on the
ECO GDS in 6.4 minutes and reported no item. It read the global densities
below, against a minimum of 35% on Activ and Metal1 to Metal5 and a maximum
of 60% on the metals.

.. code-block:: text

   Activ      Density % = 38.34%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 36.29%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 58.22%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 58.50%  [Min = 35.00%,  Max = 60.00%]

Not run on the ECO database: the full DRC deck and LVS (about an hour), the
bench on the final netlist, clocks, power and drop, and the stricter antenna
deck.
