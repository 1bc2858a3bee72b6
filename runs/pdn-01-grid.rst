=====================================================
Run pdn-01: power grid sized between pads and core
=====================================================

Run signoff-01 read a static drop of 3.80% on VDD (45.6 mV) and 2.39% on VSS
(28.7 mV) at the 81 mW of the workload's peak window, against the
specification's 1.6%. The grid of that run had a 5 um ring, 2.2 um TopMetal1
and TopMetal2 stripes at a 75.6 um pitch, and pad straps drawn by
``add_pdn_ring -connect_to_pads``, of which only those facing a core supply
pad were kept. This record finds where the drop built up and sizes the grid
there. The new grid is in ``flow/pdn.tcl`` at the commit that adds this
record. It has not yet been through a full flow run and sign-off.

1. Method
=========

The drop was recomputed with OpenROAD's ``analyze_power_grid``, run outside
the repository's flow on a copy of the final database of run eco-04. Each
instance was given its power from the sign-off run's power/instances.tsv,
pads left out (76.56 mW), and each rail was fed at its pads' TopMetal2 pin
shapes. Resistances were the kit's (Metal1 0.135, Metal2 to Metal5 0.103,
TopMetal1 0.021, TopMetal2 0.0145 ohm per square, Via1 to Via4 20, TopVia1 4,
TopVia2 2.2 ohm per cut). On the unchanged grid this gave the sign-off
figures exactly:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 4.56e-02 V
   Percentage drop  : 3.80 %
   Net              : VSS
   Worstcase IR drop: 2.87e-02 V
   Percentage drop  : 2.39 %

Each trial grid was then drawn by ``flow/pdn.tcl`` on that database with its
VDD and VSS special wires removed, and analysed the same way.

2. Cause
========

The cells of the old grid all sat within 35 to 45 mV of the VDD supply, so
most of the drop lay between the pads and the core. Only two VDD straps
survived the filter, at the west and east pads, and they carried 33 and
31 mA. The south and north pads had no strap, because the ring generator
had drawn none facing them, and fed the core only through the pad ring's
TopMetal1 bus. The largest voltage steps of the old grid, taken from each
resistor's current and value, were on the 5 um ring and on the two-cut vias
where a 2.2 um stripe meets it:

.. code-block:: text

   15.2 mV   11.95 mA   1.270 ohm   TopMetal1 ring, east side, y 717 to 1019 um
   10.5 mV    9.57 mA   1.100 ohm   ring to TopMetal2 stripe, 2 cuts, east side
    9.6 mV   33.15 mA   0.290 ohm   TopMetal1 ring, west side, beside the strap
    6.3 mV   17.12 mA   0.367 ohm   west strap to ring, 6 of its 12 cuts

3. Fix
======

Every core supply pad now has its own strap, up to 28 um wide, from its
supply pin straight to its ring. The VDD straps leave the pads' TopMetal2
pins. The VSS straps leave the TopMetal1 bus and cross the VDD ring on the
layer that the ring does not use on that side. The rings are 14 um wide
with 5 um between them, and the stripes are 10 um wide at the same pitch.
The vias from TopMetal1 to Metal1 keep two cuts on each layer, so their
landing pads on Metal2 to Metal5 are no wider than before. The sizes are
derived in the floorplan notes, section 5.

.. code-block:: text

   VDD strap at u_pad_vdd_e    E side, TopMetal2, 28.0 um wide, 98 cuts
   VDD strap at u_pad_vdd_n0   N side, TopMetal2, 28.0 um wide, 0 cuts
   VDD strap at u_pad_vdd_w    W side, TopMetal2, 26.5 um wide, 91 cuts
   VSS strap at u_pad_vss_e    E side, TopMetal2, 17.0 um wide, 128 cuts
   VSS strap at u_pad_vss_n0   N side, TopMetal1, 17.5 um wide, 56 cuts

4. Results
==========

The figures of each grid tried are listed below, all with the same
per-instance power on the same placement.

=============================================== ========= ====== ========= ======
Grid                                            VDD (mV)  VDD %  VSS (mV)  VSS %
=============================================== ========= ====== ========= ======
signoff-01 grid, sign-off command               45.6      3.80   28.7      2.39
signoff-01 grid, redrawn and analysed here      45.6      3.80   28.7      2.39
ten straps, 14 um rings, 2.2 um stripes         6.70      0.56   7.72      0.64
ten straps, 14 um rings, 6 um stripes           4.86      0.41   6.25      0.52
ten straps, 14 um rings, 10 um stripes (kept)   4.13      0.34   5.74      0.48
=============================================== ========= ====== ========= ======

The straps and the ring remove most of the drop, and the wider stripes halve
what is left inside the core. The largest current in one resistor fell from
33.2 mA to 11.4 mA on VDD, so the load is now shared between the pads. The
kept grid reads 0.48% at worst, 0.82 points below the 1.3% planned so that
the drop can grow during closure. Drop maps of signoff-01 and of the kept
grid were made with ``scripts/drop_map.py``.

The kit's KLayout deck was run on a GDS streamed by ``flow/gds.py``, seal ring
and fill included, from the database with the kept grid. The tables
topmetal1, topmetal2, topvia1, topvia2, topmetal1filler, topmetal2filler and
metalslits (rules TM1.a to TM2.bR, TV1.a to TV2.d, the filler rules and
Slt.e1) found nothing, and neither did the density rules. The stream found
nothing in the keep-out, and every supply shape and via of the database lies
on the 5 nm manufacturing grid. The global densities are compared below with the
sign-off DRC of run signoff-01.

=========== =============== =============== =============
Layer       signoff-01 (%)  kept grid (%)   Limits (%)
=========== =============== =============== =============
Metal4      58.24           58.42           35 to 60
Metal5      58.50           58.55           35 to 60
TopMetal1   39.64           45.70           25 to 70
TopMetal2   33.20           39.53           25 to 70
=========== =============== =============== =============

The slit rules of the extra deck (TopMetal wider than 30 um) were not run.
In their place, the TopMetal1 and TopMetal2 shapes inside the pad ring were
merged and shrunk by 15 um, and none was left, so no shape holds a 30 um
square.

5. Not checked
==============

The figures above are from these analysis runs, not from the sign-off
command, and rest on the placement and power of run eco-04. The grid has not
been through placement, routing and sign-off, so its effect on routing and
timing is not measured. The straps are placed by a search that narrows them
where stripe ends come within 5 um, and a floorplan change that moves a pad
or the stripe offset changes their widths.
