============================
dassie-amf Integration Notes
============================

1. Chip
=======

``amf_chip`` is a complete pad-limited chip in IHP SG13G2 with its own pad
ring, seal ring and fill, placed and routed flat. Chip assembly adds a process
monitor and a fuse bank in a 300 x 300 um keep-out at the northeast corner of
the core, and nothing else. The outline is given below, from the DEF and
``keepout.csv`` of ``make handoff`` (run handoff-03) on the layout of run
rel-04.

============ ====================== ==========================
Box          Lower left (um)        Upper right (um)
============ ====================== ==========================
Die          0.00, 0.00             2,892.00, 2,313.00
Core         360.00, 362.88         2,532.00, 1,954.26
Keep-out     2,232.00, 1,654.26     2,532.00, 1,954.26
============ ====================== ==========================

All coordinates in these notes are die coordinates in micrometres. The
floorplan and pad order follow from the specification, sections 10 and 11.

Two layouts are handed off, both of release 1.2. The base layout is that of
the release build, run rel-04 with its vid_clk delay stage (run vidclk-01),
signed off in run release-05. The ECO layout of run release-eco-04 is the
metal-only stage of the same build, which applies the metal-only change of
the specification, section 13, to the base layout. Both share the outline,
pads, keep-out and power grid, and their GDS files are identified by the
checksums below (``inputs.sha256`` of ``make handoff``, run handoff-03).

=========== ============== ================================================================
Layout      Sign-off run   SHA-256 of the GDS
=========== ============== ================================================================
Base        release-05     e31e4f426ba817336639b24f3a113cc3331a3c00d5854f14bf27c67de5b2643e
ECO         release-eco-04 16317c11f8dd1709181c6488e91627b66e21786ad30f9c979374151e29f0c459
=========== ============== ================================================================

Outline, pads, keep-out, supply wires, global placement and scan chains of
the release 1.2 layouts equal those of release 1.1. The core cells and wires
differ, because every stage from the clock tree on ran under constraints
that time clk's half-cycle paths at the duty extremes and the hop between
the stages of every synchronizer, and the vid_clk divider now takes its
clock from the root of the clk tree.

2. Bond List and Supplies
=========================

2.1 Bond Pads
-------------

Each of the 60 pad cells has its own 70 x 70 um bond pad
(``bondpad_70x70``, named ``IO_BOND_<pad instance>``) on TopMetal2, outside
the pad cell. The bond pads of one side stand on one line at an even pitch.
The lines and pitches below come from ``pads.csv`` of ``make handoff``, which
lists every pad with its bond pad centre and is the same for both layouts.

====== ===== ============================ ================= ======= =====================================================
Side   Pads  Centre line                  First centre      Pitch   Order (west and east upward, south and north eastward)
====== ===== ============================ ================= ======= =====================================================
West   17    x = 105.0                    y = 377.0         97.0    adc_data[0:6], VSS, adc_clk, VDD, adc_data[7:13]
South  24    y = 105.0                    x = 373.0         93.0    vid_clk, IOVSS, IOVDD, vid_data[0:7], VSS, VDD,
                                                                    vid_valid, vid_data[8:15], IOVDD, IOVSS
East   13    x = 2,787.0                  y = 380.0         102.0   VSS, clk, VDD, rst_n, trig, ring_clk, ring_sel,
                                                                    ring_di, IOVDD, ring_do, IOVSS, scan_en, test_mode
North  6     y = 2,208.0                  x = 613.0         333.0   VDD, VSS, IOVDD, IOVSS, VDD, VSS
====== ===== ============================ ================= ======= =====================================================

The pad cells are ``sg13g2_IOPadIn`` for every input, ``sg13g2_IOPadOut16mA``
for vid_clk, vid_valid and vid_data, and ``sg13g2_IOPadOut4mA`` for ring_do.
The input pad has no pull resistor, so every input must be driven, and
test_mode and scan_en must be held low on the board in operation.

2.2 Supply Pads
---------------

The supply pads are listed below by side, with their position in the side's
order.

====== =============== =============== ================== ==================
Side   VDD             VSS             IOVDD              IOVSS
====== =============== =============== ================== ==================
West   10              8               none               none
South  13              12              3, 23              2, 24
East   3               1               9                  11
North  1, 5            2, 6            3                  4
====== =============== =============== ================== ==================

VDD and VSS supply the core at 1.2 V nominal, and the design is timed from
1.08 V to 1.32 V. IOVDD and IOVSS supply the pad ring at 3.3 V nominal, timed
from 3.0 V to 3.6 V. The core ring is joined to the pad ring only at the ten
VDD and VSS pads, each through one strap of up to 28 um, so every one of them
must be bonded. The I/O supply pads are grouped on the south side, where the
eighteen 16 mA outputs switch together.

The static IR drop at the peak workload's 83.3 mW is 4.51 mV (0.38%) on VDD
and 5.51 mV (0.46%) on VSS, against the sign-off limit of 1.6% (run
release-05, and the same in run release-eco-04). The analysis feeds each rail
at its five pad pins as ideal sources, and leaves out the pads' own current
and the I/O supplies.

3. Clocks
=========

The board provides three clocks, and the chip forwards a fourth. They are
listed below.

========== ============ ========== =========================================================
Clock      Frequency    Pad side   Requirement
========== ============ ========== =========================================================
clk        115.2 MHz    East       Duty cycle 45% to 55%. The video phase uses its falling
                                   edge, and sign-off times every path between its edges
                                   at both ends of the range.
adc_clk    57.6 MHz     West       The ADC's forwarded data clock, asynchronous to clk
ring_clk   10 MHz max   East       Asynchronous to clk
vid_clk    57.6 MHz     South      Output, clk divided by two, forwarded with the video bus
========== ============ ========== =========================================================

adc_clk and ring_clk must run continuously in operation. While adc_clk is
stopped the ADC domain sees no samples and no video follows. The port
budgets and the vid_clk phase are given in the interface, sections 1 and 3.
In shift mode clk, adc_clk and ring_clk are driven in phase at 20 MHz
(section 7).

4. Resets and Power-Up
======================

The chip has no power-on reset. The kit's I/O library states no order for
VDD and IOVDD, and the design adds none. The chip is brought up in the order
below.

1. Ramp VDD and IOVDD with rst_n low, test_mode, scan_en, trig and ring_sel
   low.
2. Start clk, adc_clk and ring_clk once both supplies are within range.
3. Hold rst_n low for at least 1 us with all three clocks running.
4. Release rst_n. Each domain leaves reset on the second or third edge of its
   own clock, at most 300 ns later for the ring.
5. Send a ring frame with the tap count, loading and range start. The reset
   values (64 taps, loading 16, range start 0) let the chip filter without
   any frame.
6. Send triggers. The first sweep's video follows its own capture and solve.

A trig that is high when reset is released counts as a trigger. dp_reset
(ring bit 27) restarts the datapath without losing the configuration. It is
written to 1 in one frame and to 0 in a later one, which holds it for at least
113 ring_clk periods. The resets of each domain and their outcomes are given
in the specification, section 8.

5. Register Ring
================

The ring is a 104-bit serial register on ring_clk, shifted LSB first. A frame
holds ring_sel high for exactly 105 rising ring_clk edges, and frames are at
least eight edges apart. A frame returns the status taken at the update of
the frame before it, so current status needs two frames. The frame protocol is
given in the interface, section 4. The fields of the ring are listed below.

======== ============== ==== ============= ============================================
Bits     Field          Acc  Reset         Use
======== ============== ==== ============= ============================================
6:0      tap_count      rw   64            Filter length, clamped to 4 to 64
14:7     loading        rw   16            Loading factor
26:15    range_start    rw   0             First sweep bin
27       dp_reset       rw   0             Datapath restart
28       mbist_run      rw   0             A rise starts MBIST, a fall during a run
                                           aborts it
40:29    mbist_select   rw   0xFFF         Macros to test, one bit each
41       mbist_done     ro   0             1 after a completed run
53:42    mbist_fail     ro   0x000         1 for each macro that failed
69:54    drop_count     ro   0             Dropped triggers
85:70    solve_cycles   ro   0             Cycles of the last solve
102:86   sweep_cycles   ro   0             Cycles of the last sweep
103      video_overflow ro   0             Sticky video FIFO overflow in the ECO
                                           layout and in ``amf_chip4``. Reads 0 in
                                           the base layout.
======== ============== ==== ============= ============================================

The bits of mbist_select and mbist_fail follow the macro order of the
interface, section 4.3, from u_bank_a0 in bit 0 to u_vec1 in bit 11. Bit 103
is cleared by rst_n, dp_reset and MBIST, and a ring write does not clear it
(interface, section 4.4).

6. Memory BIST
==============

6.1 Procedure
-------------

MBIST runs March C- on the selected SRAMs in parallel and takes 5,131 clk
cycles (44.5 us at 115.2 MHz) whatever the selection. It runs with the chip
in functional mode (test_mode and scan_en low) and the clocks at their
operating rates. The procedure is given below.

1. Send frame A with the current configuration, mbist_select at the macros
   wanted (0xFFF for all twelve) and mbist_run at 1. The run starts on the
   clk edge after the configuration loads, within 44 ns of the frame's
   update edge.
2. Wait at least 44.6 us (44 ns and 5,131 clk cycles) from that update edge.
3. Send frame B with mbist_run still at 1. Its update takes the status
   snapshot. Clearing mbist_run before the run has ended aborts it.
4. Send frame C, which may write mbist_run to 0. It returns the snapshot of
   frame B.
5. Before another run, mbist_run must have been written to 0 in one frame and
   to 1 in a later one.

During a run the datapath is held in reset, the video port is quiet and
triggers are dropped and counted in drop_count. After the run the datapath
restarts, and video resumes once a new trigger has been captured and solved.

6.2 Expected Results
--------------------

Frame C of a good part returns the values below.

=============== ============== =============================================
Field           Value          Meaning
=============== ============== =============================================
mbist_done      1              The run completed
mbist_fail      0x000          No selected macro failed
video_overflow  0              Cleared by the run (ECO layout)
=============== ============== =============================================

A 1 in bit n of mbist_fail names the macro of bit n. An unselected macro
reads 0. mbist_done reads 0 after an abort, and the fail flags then hold what
was found up to the abort. In run release-05 the testbench passed MBIST on
all twelve macros on the RTL, on the synthesized netlist and on the netlist
of the final layout, the netlists from four initial states each (gate
simulation, 22 of 22 items). On each of them a stuck bit in ``u_taps1`` set
bit 9 alone and one in ``u_taps0`` set bit 8 alone. Run release-eco-04 gave
the same results on the ECO layout. The netlist simulations of section 10.5
also pass on both final netlists (run handoff-03), and there a stuck bit of
``u_bank_a2`` sets bit 2 alone.

7. Scan
=======

7.1 Protocol
------------

amf_chip is full scan with four chains that share their data pads with the
ADC and video buses. The pins of the shift mode are listed below.

=============== ================ ==============================================
Pin             Value in shift   Function
=============== ================ ==============================================
test_mode       1                Clock gates pass the clock, reset
                                 synchronizers bypassed
scan_en         1                Flops load their scan input, vid_data[3:0]
                                 carry the chain outputs
rst_n           1                Held high for the whole shift, because in
                                 test_mode it clears every flop directly
clk, adc_clk,   20 MHz           Driven in phase, rising edge first
ring_clk
adc_data[i]     scan_in[i]       Head of chain i, on an adc_clk flop
vid_data[i]     scan_out[i]      Tail of chain i, through ``u_scan_out_mux_<i>``
=============== ================ ==============================================

Scan-in data changes after the falling edge of the shift clock, and scan-out
is strobed before the next rising edge. A chain of C shift cycles returns bit
k at the strobe before pulse k + C. C equals the flop count, except in
chain 3, where an adc_clk flop hands its bit to the falling-edge flops of the
vid_clk divider within one pulse. The shift constraints time every other port
at 0 to 20 ns against the shift clock, and shift setup and hold are met at all
three corners (section 10.2). Only shift is constrained, and no capture mode
or ATPG pattern set comes with the design.

7.2 Chains
----------

The chains of the final layout are listed below, from the stitch report
``scan_chains.rpt`` of the flow of run rel-04. Every chain is headed by a
segment of the adc_clk flops, because the adc_clk tree (latency 1.307 to
1.481 ns, mean 1.372 ns, at the slow corner in the layout check of ``make
signoff``, run own-10) is short enough for the hold delay on the scan inputs
to fit.
The lockup latches are ``sg13g2_dllrq_1`` cells, clocked by the launching
domain and transparent while its clock is low, so they add no shift cycle.
The three falling-edge flops of the vid_clk divider follow the adc_clk
segment of chain 3 without a latch, since that hop already has half a period.

====== ============ ============= ====== ====== =========================== =====================================
Chain  Scan in      Scan out      Flops  Cycles Domains in order            Lockup latches
====== ============ ============= ====== ====== =========================== =====================================
0      adc_data[0]  vid_data[0]   1,383  1,383  adc_clk, clk, ring_clk      scan_lockup_0_0 (adc_clk to clk),
                                                                            scan_lockup_0_1 (clk to ring_clk)
1      adc_data[1]  vid_data[1]   1,383  1,383  adc_clk, clk                scan_lockup_1_0
2      adc_data[2]  vid_data[2]   1,383  1,383  adc_clk, clk                scan_lockup_2_0
3      adc_data[3]  vid_data[3]   1,382  1,381  adc_clk, clk_fall, clk      none
====== ============ ============= ====== ====== =========================== =====================================

The chains hold 5,142 clk flops, 215 ring_clk flops, 171 adc_clk flops and
the three clk_fall flops. The scan flush (``scripts/scan_flush``) of
``make signoff`` passes on all four chains of the netlist of run rel-04
(``SCAN FLUSH PASS``, run own-10). In the hand-off it passes on the base and
ECO netlists with 512 bits through each of chains 0 to 2 and 514 through
chain 3 (run handoff-03). The metal-only change restitches nothing, so the
chains of the ECO layout are the same, and its sticky flop is on no chain.

8. Keep-Out for Assembly
========================

8.1 Contents
------------

The keep-out holds no cell, row, wire, via or fill of the design, on any
layer. In the database a hard placement blockage and a routing obstruction
on each layer from Metal1 to TopMetal2 cover it. In the GDS only the die and
seal ring boundaries (189/4 and 39/4) cross it. Assembly may draw on every
layer inside the box, front-end layers included, and may join the core
supplies as in section 8.3. No pad and no signal of amf_chip are reserved for
the monitor or the fuse bank. The north side carries supply pads only, and the
east signal pads all lie below the box. The ECO moved no shape or supply wire
that these notes give near the box, and ``keepout_gds.csv`` and
``keepout_supply.csv`` are the same for both layouts.

8.2 Margins at the Edge
-----------------------

The design's shapes stop close to the box. The nearest drawn shape and the
nearest fill shape of each metal layer are given below, from
``keepout_gds.csv`` of ``make handoff`` (run handoff-03) on the layout of run
rel-04, with
the rules of the SG13G2 layout rules that bind a new drawn shape against them.
The margin is the distance that a new drawn shape must keep inside the box
edge. Distances are taken between bounding boxes, which errs short for shapes
that are not rectangles.

=========== ============ ============ ============ ============= ========
Layer       Drawn (um)   Fill (um)    Rule, drawn  Rule, fill    Margin
=========== ============ ============ ============ ============= ========
Metal1      2.18         0.75         M1.b 0.18    M1Fil.c 0.42  0
Metal2      0.995        0.75         M2.b 0.21    M2Fil.c 0.42  0
Metal3      1.04         0.75         M3.b 0.21    M3Fil.c 0.42  0
Metal4      0.686        0.75         M4.b 0.21    M4Fil.c 0.42  0
Metal5      0.705        0.75         M5.b 0.21    M5Fil.c 0.42  0
TopMetal1   1.77         7.24         TM1.b 1.64   TM1Fil.c 3.0  0
TopMetal2   4.50         1.50         TM2.bR 5.0   TM2Fil.c 3.0  1.50
=========== ============ ============ ============ ============= ========

The nearest TopMetal2 shape is the 14 um VSS ring, so TM2.bR applies to a
line beside it over more than 50 um and asks 0.5 um. The design's TopMetal2
fill at 1.50 um asks 1.50 um. Fill that assembly adds must also keep its rule
from the design's drawn shapes, which asks 1.23 um inside the edge for
TopMetal1 fill against the strap ends at 1.77 um.

The nearest front-end shapes are listed below, with the rules that bind new
shapes and new fill against them.

=============== ============ ==================================================
Layer           Nearest (um) Binding rules
=============== ============ ==================================================
Activ           2.25         AFil.c1 0.42, GFil.d 1.1
Activ fill      2.80         AFil.c 1.1, AFil.d 1.0
GatPoly         2.805        AFil.c 1.1, GFil.d 1.1
GatPoly fill    2.00         GFil.d 1.1, GFil.e 1.1
Cont            2.32         AFil.c 1.1, GFil.d 1.1
pSD             2.58         GFil.d 1.1
NWell           2.01         NW.b1 1.8, AFil.d 1.0, GFil.e 1.1
=============== ============ ==================================================

None of these asks for a margin. A margin of 2 um inside the box on every
layer meets all of the rules above. They are those of the SG13G2 layout
rules, sections 5.1, 5.6, 5.9, 5.16 to 5.18, 5.22, 5.23, 5.25 and 5.26. Other
wide-metal rules are not covered here, and the assembled GDS must pass the
kit's DRC deck.

8.3 Supply Access
-----------------

The grid does not enter the box. The core ring, 14 um wide on TopMetal1 and
TopMetal2 with 5 um between its rails, runs along the north and east sides of
the box, and the TopMetal1 stripes stop just below it. The wires that
assembly can join are listed below, from ``keepout_supply.csv`` of ``make
handoff``, which gives every supply wire within 20 um of the box, and from the
DEF for the outer ring and the stripes farther west.

==================== ======= =========== ============================================================
Wire                 Net     Layer       Position
==================== ======= =========== ============================================================
Inner ring, north    VSS     TopMetal2   y = 1,958.76 to 1,972.76, 4.5 um above the box
Inner ring, east     VSS     TopMetal1   x = 2,536.50 to 2,550.50, 4.5 um east of the box
Outer ring, north    VDD     TopMetal2   y = 1,977.76 to 1,991.76, 23.5 um above the box
Outer ring, east     VDD     TopMetal1   x = 2,555.50 to 2,569.50, 23.5 um east of the box
Stripes below        VDD     TopMetal1   10 um wide, centred at x = 2,225.8, 2,301.4, 2,377.0,
                                         2,452.6, 2,528.2, ending at y = 1,652.49, 1.77 um below
                                         the box
Stripes below        VSS     TopMetal1   10 um wide, centred at x = 2,263.6, 2,339.2, 2,414.8,
                                         2,490.4, ending at y = 1,648.71, 5.55 um below the box
Pad strap, north     VSS     TopMetal1   x = 2,264.0 to 2,292.0, from the inner ring up to
                                         y = 2,013.0 (``u_pad_vss_n1``)
Stripes west         VSS     TopMetal2   10 um wide, centred at y = 1,661.68, 1,737.28, 1,812.88,
                                         1,888.48, ending at x = 2,193.0, 39.0 um west of the box
Stripes west         VDD     TopMetal2   10 um wide, centred at y = 1,699.48, 1,775.08, 1,850.68,
                                         1,926.28, ending at x = 2,155.2, 76.8 um west of the box
==================== ======= =========== ============================================================

The VDD ring lies outside the VSS ring. A VDD connection from the box
therefore either continues a VDD stripe from below on TopMetal1, or crosses
the VSS ring on the other top layer and drops onto the VDD ring through
TopVia2. A VSS connection can reach the inner ring directly. The monitor and
fuse bank current is not in the IR figures of section 2.2, which leave
1.1 points of the 1.6% limit at the design's peak.

8.4 Fill
--------

The box carries no fill, and the design alone passes the kit's density rules
with it empty (DRC with density, runs release-05 and release-eco-04). Assembly
must fill every part of the box that the monitor and fuse bank leave free, on
Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, after its blocks
are placed, with the margins of section 8.2. The design's own fill patterns
are given in the backend notes (Clock tree, routing and chip finishing,
section 6). The density rules that the assembled chip must meet are listed
below.

=================== =============== ====================================
Layer               Whole chip      Any 800 x 800 um window
=================== =============== ====================================
Activ               35% to 55%      25% to 65%
GatPoly             at least 15%    no unfilled area of 400 x 400 um
Metal1 to Metal5    35% to 60%      25% to 75%, fill included
TopMetal1, 2        25% to 70%      no rule
=================== =============== ====================================

An empty box takes 14% of every 800 um window that holds it, and the windows
over the northeast corner also take in the core ring and the pad ring, so
the density deck must be run again on the assembled GDS.

9. Spare Groups
===============

96 spare groups stand on a grid of 8 rows and 12 columns over the core, named
``spare_<row>_<column>``. Each holds 18 cells: one ``sg13g2_sdfrbpq_1`` on the
clk tree, two each of and2, or2, nand2, nor2 and inv, one mux2 and two
``sg13g2_antennanp`` diodes, with every input tied low through four
``sg13g2_tielo`` cells. ``spares.csv`` of ``make handoff`` lists each group's
centre and the count of its cells in use. In the base layout no group is in
use.

The metal-only change in the ECO layout of run release-eco-04 uses the spare
cells below. It rewires seven nets and adds four (eco_sticky_q,
eco_sticky_set, eco_sticky_next and eco_sticky_status), with no antenna or
routing violation left and no spare diode used. The group of the flop is
chosen so that every flop stays within 150 um of a group with every kind
free, and in the ECO layout the farthest lies 146 um from one (layout check,
run own-10b).

============ ====================== ==================== ====================================================
Group        Centre (um)            Cells used           Purpose
============ ====================== ==================== ====================================================
spare_3_7    1,733.52, 1,062.18     flop_0, and2_0,      Sticky bit, set by fifo_wr_en and video_fifo_full,
                                    or2_0                reset from the rst_dp_n branch net3683
spare_3_9    2,095.44, 1,065.96     or2_1                Repeater 55.5 um from the snapshot register input
                                                         of bit 103
============ ====================== ==================== ====================================================

In ``spares.csv`` of the ECO layout, spare_3_7 has 3 of its 18 cells in use
and spare_3_9 has 1, and the other 94 groups are untouched. A later change can
still use the remaining 15 cells of spare_3_7 and 17 of spare_3_9, the flop of
spare_3_9 among them.

10. Hand-Off Views
==================

10.1 Files
----------

``make handoff`` writes the views below into ``build/handoff/base`` from the
final layout in ``build/flow`` (``FLOW_DIR``), and the same set into
``build/handoff/eco`` from ``build/eco`` (``ECO_DIR``) when the ECO results
exist. It builds nothing and fails on a missing base input. The ECO part is
skipped with a message when none of its five inputs exists, and fails when
only some do. The small text views are copied to ``handoff/`` and committed,
with a README that gives the commit they were made at, and ``SHA256SUMS``
lists every file of ``build/handoff``. The figures of these notes come from
run handoff-03, ``make handoff`` on the base layout of run rel-04 and the ECO
layout of run release-eco-04.

====================== =====================================================================
File                   Content
====================== =====================================================================
amf_chip.gds           GDS with seal ring and fill, checked for one top cell, the DEF's
                       outline, the seal ring, fill on nine layers and an empty keep-out
amf_chip.def           Final DEF
amf_chip.v             Netlist without supplies, fill or decap
amf_chip_pg.v          Netlist with supplies, without fill or decap
amf_chip_phys.v        Netlist with supplies and every physical cell, fill and decap included
spef/                  SPEF at slow_1p08V_125C (maximum RC), typ_1p20V_25C and
                       fast_1p32V_m40C (minimum RC)
sdc/                   func.sdc, shift.sdc and mbist.sdc with common.sdc, read from the
                       folder that holds sdc/, since they source each other by that path
timing.txt             Worst slack, TNS and failing endpoints of each mode and corner
timing/                Worst setup and hold path of each mode and corner
pads.csv               Pad list with bond pad centres and drive strength
keepout.csv            Keep-out box and its obstructed layers
keepout_gds.csv        GDS shapes inside the box and the nearest outside, by layer
keepout_supply.csv     Supply wires within 20 um of the box
spares.csv             Spare groups and the cells in use
parasitics.txt         Source of each SPEF
amf_chip.lef           Abstract LEF for chip assembly (section 10.3)
liberty/               Timing models of the func and shift modes at each corner, named
                       ``amf_chip_<mode>_<corner>.lib`` (section 10.4)
lef.txt                Pins, ports and open area by layer of the LEF as read back
liberty.txt            Pins, arcs and sample delays of each timing model
inputs.sha256          Checksums of the layout files that the views come from
====================== =====================================================================

The SPEF of each corner is copied from the sign-off run when that run read
the same ``final.odb`` (checked byte for byte). Otherwise it is extracted
with OpenRCX and the flow's rules, and the slow and fast files scale every
capacitance by 1.12 and 0.88, as the sign-off command does with the kit's
single typical model. The base SPEF comes from run release-04 and the ECO
SPEF from run release-eco-03, the first sign-off runs of the same layouts,
both copied.

10.2 Timing
-----------

Each mode and corner is timed in its own OpenROAD session with the corner's
Liberty, the SPEF of section 10.1, the handed-off SDC and propagated clocks.
Setup includes recovery and clock gating checks, hold includes removal.
Figures that rest on the kit's SRAM models are estimates, because those
models are abstract. The results for the base layout are listed below
(``timing.txt`` of run handoff-03). They agree with runs release-04 and
release-05 at every mode and corner.

====== ================ ============ ========= ======= =========== ========== =======
Mode   Corner           Setup worst  Setup TNS Failing Hold worst  Hold TNS   Failing
                        (ns)         (ns)              (ns)        (ns)
====== ================ ============ ========= ======= =========== ========== =======
func   slow_1p08V_125C  0.082        0         0       0.200       0          0
func   typ_1p20V_25C    1.883        0         0       0.110       0          0
func   fast_1p32V_m40C  2.537        0         0       0.043       0          0
shift  slow_1p08V_125C  19.380       0         0       0.173       0          0
shift  typ_1p20V_25C    20.477       0         0       0.098       0          0
shift  fast_1p32V_m40C  21.131       0         0       0.051       0          0
mbist  slow_1p08V_125C  0.082        0         0       0.200       0          0
mbist  typ_1p20V_25C    1.883        0         0       0.110       0          0
mbist  fast_1p32V_m40C  2.537        0         0       0.043       0          0
====== ================ ============ ========= ======= =========== ========== =======

The results for the ECO layout are listed below (``timing.txt`` of the ECO
views, run handoff-03). They agree with runs release-eco-03 and
release-eco-04 at every mode and corner.

====== ================ ============ ========= ======= =========== ========== =======
Mode   Corner           Setup worst  Setup TNS Failing Hold worst  Hold TNS   Failing
                        (ns)         (ns)              (ns)        (ns)
====== ================ ============ ========= ======= =========== ========== =======
func   slow_1p08V_125C  0.082        0         0       0.200       0          0
func   typ_1p20V_25C    1.881        0         0       0.108       0          0
func   fast_1p32V_m40C  2.536        0         0       0.041       0          0
shift  slow_1p08V_125C  19.374       0         0       0.173       0          0
shift  typ_1p20V_25C    20.475       0         0       0.098       0          0
shift  fast_1p32V_m40C  21.130       0         0       0.049       0          0
mbist  slow_1p08V_125C  0.082        0         0       0.200       0          0
mbist  typ_1p20V_25C    1.881        0         0       0.108       0          0
mbist  fast_1p32V_m40C  2.536        0         0       0.041       0          0
====== ================ ============ ========= ======= =========== ========== =======

10.3 Abstract LEF
-----------------

``amf_chip.lef`` describes the chip as one macro of class BLOCK, as large as
the die (2,892 x 2,313 um). It is written by OpenROAD's ``write_abstract_lef``
from ``final.odb`` with every occupied layer obstructed, and the obstruction
is then cut back so that it leaves open the areas listed below.

- The keep-out, on every routing layer from Metal1 to TopMetal2.
- Each bond pad, on TopMetal2. Every signal port is a pin with its bond pad
  as its one port. VDD, VSS, IOVDD and IOVSS are supply pins with one port
  for each of their 18 bond pads. The 60 bond pad ports equal ``pads.csv``.
- A supply window on TopMetal1 and TopMetal2, which reaches 37.5 um beyond
  every edge of the keep-out, out to the outer edge of the VDD ring. Every
  supply wire in the window is a port of its pin, cut at the window edge.
  These ports are the rings, the pad strap and the stripe ends of section
  8.3 and the TopMetal2 VDD stripe 25.4 um south of the box, 8 of VDD and 7
  of VSS.

The obstruction covers the whole die, seal ring included, because the seal
ring is drawn in the GDS only. The LEF leaves out the cells, the signal
wires, the cut layers, the front-end layers and the fill. Inside the supply
window the design's TopMetal1 and TopMetal2 fill comes as close as 1.5 um to
the box (section 8.2) but is not shown, so a wire that assembly draws there
must be checked against the GDS. A supply wire piece shorter than 2 um
either way stays an obstruction.

``make handoff`` reads the LEF back in OpenROAD with the kit's technology
LEF and fails unless every condition below holds. ``lef.txt`` gives the
pins, the ports and the open area of each layer.

- The macro size equals the DEF's die, and the pins equal the names of
  ``pads.csv``.
- Each bond pad is exactly one port of its pad's name, centred on the bond
  pad centre of ``pads.csv``.
- VDD and VSS each have a port beside the keep-out, and no port lies inside it.
- No obstruction enters the keep-out or covers a port of its layer, and no
  two obstructions of a layer overlap.
- Every routing layer is obstructed, and no more is open than the keep-out,
  the bond pads on their layer and the supply window on the top metals.

10.4 Timing Models
------------------

``liberty/`` holds a Liberty timing model of amf_chip for each of the func
and shift modes at each of the three corners. Each has its own library name
(``amf_chip_func_slow_1p08V_125C`` and so on) and one cell, ``amf_chip``. A
model is written by OpenSTA's ``write_timing_model`` at the end of the timing
session of its mode and corner (section 10.2). That session holds the
Liberty and the SPEF of its own corner alone, because a model written with
several corners loaded can take the delays of another corner and so hide a
hold miss at the fast corner. The mode's SDC is read as handed off, with
propagated clocks.

The port arcs of the func model are listed below. They follow the port
budgets of the interface, section 1.

================================ ============================= ===================================
Port                             Arc                           Against
================================ ============================= ===================================
clk, adc_clk, ring_clk           Insertion delay, min and max  Clock pin itself
adc_data[13:0]                   Setup and hold                adc_clk rise
vid_data[15:0], vid_valid        Clock to output               clk rise
vid_clk                          Clock to output               clk fall
ring_sel, ring_di                Setup and hold                ring_clk rise
ring_do                          Clock to output               ring_clk rise
trig                             Setup                         adc_clk rise
rst_n                            Setup                         clk, adc_clk and ring_clk rise
test_mode, scan_en               None, held low                
================================ ============================= ===================================

func.sdc generates vid_clk on its own output port, and with that clock in
place the tool times the port against itself. The model session therefore
deletes the generated clock after the timing summary, so the video bus and
vid_clk are both timed from clk. To time the bus against vid_clk, assembly
defines vid_clk again on the vid_clk pin of the instance, from clk with
edges 2, 4 and 6 as in func.sdc, and it then carries the latency of the
clk to vid_clk arc. In the shift model test_mode, scan_en and rst_n are held
and have no arcs, and each port is timed against the clock of the flop that
it meets (adc_data against adc_clk, vid_data[0] from ring_clk).

The models leave out the items below.

- Internal paths. Register to register paths and the crossings between clocks
  are not in the model, and they are closed by the sign-off of section 11.
- Margins. The delays and checks are those of the corner without the 5% OCV
  derate and without the clock uncertainty of common.sdc, which
  ``write_timing_model`` does not apply. Assembly adds its own margins.
- Budgets. The input and output delays of the SDC are not in the arcs, which
  give the chip's share from the pin to the first register or from the last
  register to the pin.
- Power. There are no power or leakage tables. The supplies are ``pg_pin``
  groups on ``voltage_map`` values (VDD and VSS at the corner voltage and 0,
  IOVDD at 3.0, 3.3 and 3.6 V), and no signal pin names a related supply.
- The mbist mode. Its SDC only adds a case on the BIST flag to func.sdc, and
  no model of it is written.
- Input drive. common.sdc drives every input from an ``sg13g2_buf_4``, and the
  model's input arcs, the clock insertion delays among them, include that
  driver's delay into the pad. Assembly that models its own drivers counts
  it twice, which makes setup pessimistic and hold read better than flat
  timing by about the driver's delay.

Delays that rest on the kit's SRAM models are estimates, as in section 10.2.
``make handoff`` turns the supply pins into ``pg_pin`` groups and fails
unless every model has the 42 signal pins of ``pads.csv``, the three clock
pins with insertion delays, a setup arc at every input that its mode does not
hold and an arc at every output, the arcs of the table above in func, and
every delay table of the fast model below the typical one and that below the
slow one, entry by entry. Each model is then read back alone in OpenROAD
against the pins of the LEF, and a warning of the Liberty reader fails it.
``liberty.txt`` gives the pins, the arc counts and sample delays at the 5 pF
board load of each model.

10.5 Netlist Simulations
------------------------

Two netlist simulations of each final netlist show MBIST and scan passing.
``scripts/mbist_gatesim`` runs MBIST on the netlist through the register ring
with the procedure of section 6.1 and the kit's SRAM models. Frame C must
return mbist_done 1 and mbist_fail 0x000, and every macro must receive its
complete March C- (five writes and five reads of every word). A second run
holds bit 17 of u_bank_a2's read data stuck at 1, and MBIST must report that
macro alone (mbist_fail 0x004). ``scripts/scan_flush`` shifts random data
through the four chains and checks every bit at scan-out against the chain
lengths of ``scan_chains.rpt``. The ECO netlist is flushed against the base
chains, since the change is metal-only. ``make handoff`` runs both on the
base and ECO netlists through ``scripts/handoff_sims``, keeps the logs in
``sims/`` of each view folder and writes ``sims.txt``, which is committed. In
run handoff-03 both simulations and the fault run pass on both netlists.
Both simulations are two-state and zero-delay on the Liberty functions, so
they show logic and connections but not timing or unknown states. The
four-state reset check of ``make signoff`` covers the latter.

11. Known Limits
================

Both layouts of release 1.2 are signed off. The release runs ended as
listed below.

=============== ========== ============== ==========================================================
Run             Layout     Verdict        Checks
=============== ========== ============== ==========================================================
release-05      Base       SIGNOFF PASS   release bars, 30 pass, the record among them
release-eco-04  ECO        SIGNOFF PASS   release bars, 32 pass, the frozen-layout check, the
                                          ECO's fault and the record among them
=============== ========== ============== ==========================================================

In run release-05 setup is met by 0.082 ns at the slow corner in func and
mbist, and hold by 0.043 ns (func, fast corner). The ECO layout meets them by
0.082 ns and 0.041 ns (run release-eco-04). The sign-off pending list
is empty for release 1.2, and the limits below are stated here.

- The sticky overflow bit is not on a scan chain, so scan does not test it.
  In func its own paths meet setup by 6.214 ns into D at the slow corner, and
  hold by 0.350 ns into D and 0.117 ns from Q at the fast corner
  (``sticky.txt`` of run handoff-03). Its hold paths are untimed in shift.
- The sign-off DRC treats the SRAMs, pad cells and bond pads as black boxes,
  and did not count 759 markers where a bond pad meets its pad cell (rules
  Pad.fR_M2 to Pad.fR_TM2, runs release-05, release-05 and release-eco-04).
  The antenna check skips the inputs of the bond pad and output pad cells,
  whose LEF has no gate area.
- At loading factors below 32, long replicas of nearly constant amplitude
  (24 and 64 taps) depart from a double-precision solve, as given in the
  specification, section 15.1, although model and RTL agree bit for bit.
- One control mutant survives, the missing reset of ``u_conv_array.in_valid``
  (run release-05, and the same in runs release-05 and release-eco-04).

12. Four-Lane Derivative
========================

``amf_chip4`` runs four convolution lanes in place of two, so it filters
64-tap pulses at the 3 kHz interval. It is pin-compatible with ``amf_chip``.
It has the same 60 pads and pad cells on the same sides in the same order,
the same clocks and port budgets, the same register ring and power-up
sequence, and the same 300 x 300 um keep-out at the northeast core corner.
Ring bit 103 is the sticky video FIFO overflow bit, as in the ECO layout. The
four scan chains hold 1,585, 1,585, 1,585 and 1,583 flops (specification,
section 16.7), against 1,382 to 1,383 in ``amf_chip`` (section 7.2).

The die is larger. Its outline from the floorplan stage of run c4-place-01
is given below.

============ ====================== ==========================
Box          Lower left (um)        Upper right (um)
============ ====================== ==========================
Die          0.00, 0.00             3,023.00, 2,418.00
Core         360.00, 362.88         2,662.56, 2,060.10
Keep-out     2,362.56, 1,760.10     2,662.56, 2,060.10
============ ====================== ==========================

The pads are spread along the longer sides, so the bond pad centres and
pitches of section 2.1 do not apply to it. They will be given by the
derivative's hand-off views.

The derivative is not signed off, and none of its hand-off views has been
made. Its first full pass, built again under the constraints of release
1.2, reached GDS and a whole sign-off run (run c4-signoff-03) with DRC, LVS
and IR drop clean (0.49% at 95.96 mW on the peak workload), and with setup,
hold, clock and electrical misses that its closing rounds and the vid_clk
delay stage still have to repair. It routed 1,054,339 um2 of cells at 51.8%,
from which 53% gives a die of about 3,000 x 2,400 um (run c4-finish-03). The die area joins
its limits at its RTL freeze, so the outline above can still change.
