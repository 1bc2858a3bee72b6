============================
dassie-amf Integration Notes
============================

1. Chip
=======

``amf_chip`` is a complete pad-limited chip in IHP SG13G2 with its own pad
ring, seal ring and fill, placed and routed flat. Chip assembly adds a process
monitor and a fuse bank in a 300 x 300 um keep-out at the northeast corner of
the core, and nothing else. The outline of the final database of run eco-04
is given below (``handoff/base/keepout.csv`` and the DEF of ``make handoff``).

============ ====================== ==========================
Box          Lower left (um)        Upper right (um)
============ ====================== ==========================
Die          0.00, 0.00             2,895.00, 2,316.00
Core         360.00, 362.88         2,534.88, 1,958.04
Keep-out     2,234.88, 1,658.04     2,534.88, 1,958.04
============ ====================== ==========================

All coordinates in these notes are die coordinates in micrometres. The
floorplan and pad order follow from the specification, sections 10 and 11.

2. Bond List and Supplies
=========================

2.1 Bond Pads
-------------

Each of the 60 pad cells has its own 70 x 70 um bond pad
(``bondpad_70x70``, named ``IO_BOND_<pad>``) on TopMetal2, outside the pad
cell. The bond pads of one side stand on one line at an even pitch. The
lines and pitches below come from ``handoff/base/pads.csv`` of ``make
handoff`` on run eco-04, which lists every pad with its bond pad centre.

====== ===== ============================ ================= ======= =====================================================
Side   Pads  Centre line                  First centre      Pitch   Order (west and east upward, south and north eastward)
====== ===== ============================ ================= ======= =====================================================
West   17    x = 105.0                    y = 377.0         97.0    adc_data[0:6], VSS, adc_clk, VDD, adc_data[7:13]
South  24    y = 105.0                    x = 373.0         93.0    vid_clk, IOVSS, IOVDD, vid_data[0:7], VSS, VDD,
                                                                    vid_valid, vid_data[8:15], IOVDD, IOVSS
East   13    x = 2,790.0                  y = 380.0         103.0   VSS, clk, VDD, rst_n, trig, ring_clk, ring_sel,
                                                                    ring_di, IOVDD, ring_do, IOVSS, scan_en, test_mode
North  6     y = 2,211.0                  x = 613.0         333.0   VDD, VSS, IOVDD, IOVSS, VDD, VSS
====== ===== ============================ ================= ======= =====================================================

The pad cells are ``sg13g2_IOPadIn`` for every input, ``sg13g2_IOPadOut16mA``
for vid_clk, vid_valid and vid_data, and ``sg13g2_IOPadOut4mA`` for ring_do.
The input pad has no pull resistor, so every input must be driven, and
test_mode and scan_en must be held low on the board in operation.

2.2 Supply Pads
---------------

The supply pads are listed below by side, with their position in the side's
order (``handoff/base/pads.csv``).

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
VDD and VSS pads, so every one of them must be bonded. The I/O supply pads
are grouped on the south side, where the eighteen 16 mA outputs switch
together.

3. Clocks
=========

The board provides three clocks, and the chip forwards a fourth. They are
listed below.

========== ============ ========== =========================================================
Clock      Frequency    Pad side   Requirement
========== ============ ========== =========================================================
clk        115.2 MHz    East       Duty cycle 45% to 55%. The video phase uses its falling
                                   edge.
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
113 ring_clk periods. The resets of each domain
and their outcomes are given in the specification, section 8.

5. Register Ring
================

The ring is a 104-bit serial register on ring_clk, written and read in frames
of exactly 105 ring_clk edges with ring_sel high, at least eight edges apart.
A frame returns the status taken at the update of the frame before it, so
current status needs two frames. The frame protocol and the register map are
given in the interface, section 4. The fields that test uses are listed
below.

======== ============== ==== ============= ============================================
Bits     Field          Acc  Reset         Use in test
======== ============== ==== ============= ============================================
27       dp_reset       rw   0             Datapath restart
28       mbist_run      rw   0             A rise starts MBIST, a fall during a run
                                           aborts it
40:29    mbist_select   rw   all ones      Macros to test, one bit each
41       mbist_done     ro   0             1 after a completed run
53:42    mbist_fail     ro   0             1 for each macro that failed
======== ============== ==== ============= ============================================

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
=============== ============== =============================================

A 1 in bit n of mbist_fail names the macro of bit n in the interface,
section 4.3. An unselected macro reads 0. mbist_done reads 0 after an abort,
and the fail flags then hold what was found up to the abort. In run
signoff-01 the bench passed MBIST on all twelve macros on the RTL and on the
final netlist, and on the RTL a stuck bit in ``u_taps1`` set bit 9 alone and
one in ``u_taps0`` set bit 8 alone.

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
adc_data[i]     scan_in[i]       Head of chain i
vid_data[i]     scan_out[i]      Tail of chain i, through ``u_scan_out_mux_<i>``
=============== ================ ==============================================

Scan-in data changes after the falling edge of the shift clock, and scan-out
is strobed before the next rising edge, because the vid_clk divider at the
head of chain 0 takes its bit on the falling edge. A chain of L flops returns
bit k at the strobe before pulse k + L. The shift constraints time every
other port at 0 to 20 ns against the shift clock. Only shift is constrained,
and no capture mode or ATPG pattern set comes with the design.

7.2 Chains
----------

The chains of the final netlist are listed below, from the stitch report
``scan_chains.rpt`` of the flow of run eco-04. The lockup latches are
``sg13g2_dllrq_1`` cells, clocked by the launching domain and transparent
while its clock is low, so they add no shift cycle.

====== ============ ============= ====== =================== =================
Chain  Scan in      Scan out      Flops  Domains in order    Lockup latch
====== ============ ============= ====== =================== =================
0      adc_data[0]  vid_data[0]   1,383  clk_fall, clk       none
1      adc_data[1]  vid_data[1]   1,383  clk, ring_clk       scan_lockup_1_0
2      adc_data[2]  vid_data[2]   1,383  clk, adc_clk        scan_lockup_2_0
3      adc_data[3]  vid_data[3]   1,382  clk                 none
====== ============ ============= ====== =================== =================

The scan flush (``scripts/scan_flush``) passes on all four chains of the
final netlist of run eco-04. The shift mode misses hold at the scan inputs
(section 11).

8. Keep-Out for Assembly
========================

8.1 Contents
------------

The keep-out holds no cell, row, wire, via or fill of the design, on any
layer. In the database a hard placement blockage and a routing obstruction
on each layer from Metal1 to TopMetal2 cover it. In the GDS only the die and
seal ring boundaries (189/4 and 39/4) cross it. Assembly may draw on every
layer inside the box, front-end layers included. No pad and no signal of
amf_chip are reserved for the monitor or the fuse bank. The north side
carries supply pads only, and the east signal pads all lie below the box.

8.2 Margins at the Edge
-----------------------

The design's shapes stop close to the box. The nearest drawn shape and the
nearest fill shape of each metal layer are given below, from
``handoff/base/keepout_gds.csv`` of ``make handoff`` on the final database
of run eco-04, with the rules of the kit's layout rules that bind a new shape
against them. The margin is the distance that a new drawn shape must keep
inside the box edge.

=========== ============ ============ ============ ============= ========
Layer       Drawn (um)   Fill (um)    Rule, drawn  Rule, fill    Margin
=========== ============ ============ ============ ============= ========
Metal1      2.18         0.87         M1.b 0.18    MFil.c 0.42   0
Metal2      0.575        0.37         Mn.b 0.21    MFil.c 0.42   0.05
Metal3      0.62         0.79         Mn.b 0.21    MFil.c 0.42   0
Metal4      2.255        0.37         Mn.b 0.21    MFil.c 0.42   0.05
Metal5      2.09         0.79         Mn.b 0.21    MFil.c 0.42   0
TopMetal1   1.77         3.46         TM1.b 1.64   TM1Fil.c 3.0  0
TopMetal2   4.50         2.62         TM2.b 2.00   TM2Fil.c 3.0  0.38
=========== ============ ============ ============ ============= ========

Fill that assembly adds must also keep its rule from the design's drawn
shapes, which asks 1.23 um inside the edge for TopMetal1 fill against the
strap ends at 1.77 um. On the front-end layers the nearest shape is Activ
fill at 1.96 um, and drawn Activ, pSD, Cont and GatPoly lie 2.22 um or more
away, so the fill rules AFil.c (1.10 um) and AFil.d (1.00 um) hold for new
GatPoly, Cont and NWell at the edge. A margin of 1 um on every layer, and of
2 um for TopMetal1 fill, meets all of these. The rules are those of the
kit's layout rules, sections 5.6, 5.16 to 5.18, 5.22, 5.23, 5.25 and 5.26.
Spacing rules for wide metal are not covered here, and the assembled GDS must
pass the kit's DRC deck.

8.3 Supply Access
-----------------

The grid does not enter the box. The core ring, 5 um wide on TopMetal1 and
TopMetal2, runs along its north and east sides, and eight TopMetal1 straps
stop just below it. The wires that assembly can join are listed below, from
``handoff/base/keepout_supply.csv`` of ``make handoff`` on run eco-04, which
gives every supply wire within 20 um of the box.

==================== ======= =========== ============================================================
Wire                 Net     Layer       Position
==================== ======= =========== ============================================================
Inner ring, north    VSS     TopMetal2   y = 1,962.54 to 1,967.54, 4.5 um above the box
Inner ring, east     VSS     TopMetal1   x = 2,539.38 to 2,544.38, 4.5 um east of the box
Outer ring, north    VDD     TopMetal2   y = 1,969.54 to 1,974.54, 11.5 um above the box
Outer ring, east     VDD     TopMetal1   x = 2,546.38 to 2,551.38, 11.5 um east of the box
Straps below         VSS     TopMetal1   2.2 um wide at x = 2,262.5, 2,338.1, 2,413.7, 2,489.3,
                                         ending at y = 1,656.27, 1.77 um below the box
Straps below         VDD     TopMetal1   2.2 um wide at x = 2,300.3, 2,375.9, 2,451.5, 2,527.1,
                                         ending at y = 1,652.49, 5.55 um below the box
Straps west          VDD     TopMetal2   2.2 um wide at y = 1,698.38, 1,773.98, 1,849.58, 1,925.18,
                                         ending at x = 2,226.90, 7.98 um west of the box
==================== ======= =========== ============================================================

The VDD ring lies outside the VSS ring. A VDD connection from the box
therefore crosses the VSS ring on the other top layer and drops onto the VDD
ring through TopVia2. The straps below can be continued into the box on
TopMetal1. The static IR drop of the design already exceeds its limit
(section 11), and the monitor and fuse bank add their own current to the
ring at this corner.

8.4 Fill
--------

The box carries no fill, and the design alone passes the kit's density rules
with it empty (run signoff-01). Assembly must fill every part of the box that
the monitor and fuse bank leave free, on Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2, after its blocks are placed, with the margins of
section 8.2. The design's own fill patterns are given in the backend notes
(Clock tree, routing and chip finishing, section 6). The density rules that
the assembled chip must meet are listed below.

=================== =============== ====================================
Layer               Whole chip      Any 800 x 800 um window
=================== =============== ====================================
Activ               35% to 55%      25% to 65%
GatPoly             at least 15%    no rule
Metal1 to Metal5    35% to 60%      25% to 75%, fill included
TopMetal1, 2        25% to 70%      no rule
=================== =============== ====================================

An empty box takes 14% of every 800 um window that holds it, and the windows
over the northeast corner also take in the core ring and the pad ring, so
the density deck must be run again on the assembled GDS.

9. Spare Groups
===============

96 spare groups stand on a grid of 8 rows and 12 columns over the core, named
``spare_<row>_<column>``. Each holds one ``sg13g2_sdfrbpq_1`` on the clk tree,
two each of and2, or2, nand2, nor2 and inv, one mux2 and two
``sg13g2_antennanp`` diodes, with every input tied low through four
``sg13g2_tielo`` cells. ``handoff/base/spares.csv`` lists each group's
centre and the cells of it in use, and in the base layout of run eco-04 no
group is in use.

The metal-only change uses one group, which is named here once the change
exists. ``handoff/eco/spares.csv`` then shows the groups that remain free.

10. Hand-Off Views
==================

10.1 Files
----------

``make handoff`` writes the views below into ``build/handoff/base`` from the
final layout in ``build/flow`` (``FLOW_DIR``), and the same set into
``build/handoff/eco`` from ``build/eco`` (``ECO_DIR``) when the ECO results
exist. It builds nothing and fails on a missing base input. The ECO part is
skipped with a message when none of its five inputs exists, and fails when
only some do. The small text
views are copied to ``handoff/`` and committed, with a README that gives the
commit they were made at, and ``SHA256SUMS`` lists every file of
``build/handoff``.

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
inputs.sha256          Checksums of the layout files that the views come from
====================== =====================================================================

The SPEF of each corner is copied from the sign-off run when that run read
the same ``final.odb`` (checked byte for byte). Otherwise it is extracted
with OpenRCX and the flow's rules, and the slow and fast files scale every
capacitance by 1.12 and 0.88, as the sign-off command does with the kit's
single typical model. For run eco-04 the SPEF comes from run signoff-01.
An extraction of the same database (``make handoff HANDOFF_EXTRACT=1``) gave
the same files but for the date line, which the extraction leaves empty.
No LEF or Liberty abstract of amf_chip is built.

10.2 Timing
-----------

Each mode and corner is timed in its own OpenROAD session with the corner's
Liberty, the SPEF of section 10.1, the handed-off SDC and propagated clocks.
Setup includes recovery and clock gating checks, hold includes removal. The
results of ``make handoff`` on run eco-04 are listed below
(``handoff/base/timing.txt``). They agree with run signoff-01. Figures that
rest on the kit's SRAM models are estimates, because those models are
abstract.

====== ================ ============ ========= ======= =========== ========== =======
Mode   Corner           Setup worst  Setup TNS Failing Hold worst  Hold TNS   Failing
                        (ns)         (ns)              (ns)        (ns)
====== ================ ============ ========= ======= =========== ========== =======
func   slow_1p08V_125C  -0.775       -2.434    9       0.106       0          0
func   typ_1p20V_25C    0.710        0         0       0.065       0          0
func   fast_1p32V_m40C  1.059        0         0       0.005       0          0
shift  slow_1p08V_125C  7.663        0         0       -3.532      -157.720   109
shift  typ_1p20V_25C    6.608        0         0       -2.241      -101.060   116
shift  fast_1p32V_m40C  5.997        0         0       -1.515      -72.505    188
mbist  slow_1p08V_125C  -0.775       -2.434    8       0.106       0          0
mbist  typ_1p20V_25C    0.710        0         0       0.065       0          0
mbist  fast_1p32V_m40C  1.059        0         0       0.005       0          0
====== ================ ============ ========= ======= =========== ========== =======

11. Known Limits
================

The design is not signed off. The misses below stand in the sign-off pending
list with their figures from run signoff-01 and the layout check on the same
database, or are listed in the README.

- Setup at the slow corner misses by 0.775 ns on nine solver MAC endpoints
  in func and mbist, so the chip is not guaranteed at 115.2 MHz at 1.08 V and
  125 C.
- Shift hold misses by up to 3.53 ns on up to 188 scan inputs, from the
  adc_data pads to clk chain heads behind about 4 ns of clock tree, with the
  tester's data taken to change at the clock edge (0 ns). A tester that
  changes scan-in later has not been timed.
- The static IR drop is 3.80% on VDD and 2.39% on VSS against 1.6% at the
  peak workload's 81 mW, and the keep-out interrupts the grid at the
  northeast.
- 37 pins miss the slew limit and 25 the capacitance limit on long nets at
  the slow corner.
- clk skew is 0.771 ns and its latest insertion 4.672 ns, over the
  project's limits of 0.30 ns and 4.34 ns, and six SRAM clocks arrive more
  than 0.15 ns from their read registers' mean.
- One 150 um window beside ``u_bank_a1`` holds logic but no decap.
- The sign-off routing check counts the 42 bond-pad ports on TopMetal2
  against the signal layer limit of Metal5. Every signal wire is on Metal2 to
  Metal5.
- At loading factors below 16 the solver's fixed-point taps for long,
  magnetron-like replicas depart from a floating-point solve (relative error
  up to about 1 at loading 0), although model and RTL agree bit for bit.
- Two mutants survive: a clock gate's test enable stuck at 0, which shows
  only in test mode, and the conv_array in_valid reset.
- The metal-only change (sticky video FIFO overflow bit in ring bit 103) is
  not done, so no ECO views exist yet.
- No LEF or Liberty abstract of amf_chip is built.
