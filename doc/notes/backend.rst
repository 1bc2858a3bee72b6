======================================
Clock tree, routing and chip finishing
======================================

The back end takes the placed database of amf_chip through the clock trees,
global and detailed routing and filler to the final database, and streams the
GDS with the seal ring and fill. Every stage is an OpenROAD script in
``flow/`` that reads the database of the stage before it.

==========  ==========================  ================================  ===================
Stage       Script                      Work                              Database
==========  ==========================  ================================  ===================
cts         flow/cts.tcl, spares.tcl    Spare groups, clock trees,        cts.odb
                                        branch balancing, timing repair
grt         flow/route.tcl, decap.tcl   Global route, repair, antenna     grt.odb
                                        diodes, decap
route       flow/route.tcl              Detailed route, antenna rounds    route.odb
eco         flow/eco.tcl, extract.tcl   Repair on the extracted layout    eco.odb
finish      flow/finish.tcl             Filler, final views, extraction   final.odb, final.def
gds         flow/gds.py                 Stream, seal ring, fill           final.gds
eco-layout  flow/eco_metal.tcl,         Sticky overflow bit from spare    eco/final.odb,
            eco_gds.py                  cells, ECO GDS                    eco/final.gds
==========  ==========================  ================================  ===================

``flow/route.tcl`` runs both routing stages when ``ROUTE_STAGE`` is unset.
With ``ROUTE_STAGE=global`` it stops after writing ``grt.odb``, and with
``ROUTE_STAGE=detailed`` it starts from that database, so that the global
route can be judged before the detailed router is started. Every stage runs
on four threads, the detailed router on eight.

1. Clock trees
==============

1.1 Structure
-------------

Each of clk, adc_clk and ring_clk gets its own tree from the output of its
pad. The tree builder clusters at most 8 sinks under a leaf buffer, because
the kit's Liberty limits every net to a fanout of 8, clock nets included. It
places repeaters every 200 um on the trunk, uses sg13g2_buf_2 to
sg13g2_buf_8 in the tree and sg13g2_buf_16 at the root, and draws the clock
nets without a non-default rule (timing repair on a tree with one stops with
ODB-0445).

The clock gates split clk into branches of very different depth. The gate in
front of the lanes drives several thousand flops through a subtree of its
own, while the free-running flops and the small gates hang a few levels below
the root. Straight out of the tree builder these arrive up to 1.9 ns apart at
the slow corner. The builder balances a gated branch only by its count of
levels, so the branches are levelled afterwards.

The builder hangs every gate at a leaf, level with the registers, so a gated
branch starts a full tree deep. Each gate with more than 256 registers below
it on a pad's own tree (the solver, the lanes and one inferred gate at LANES
= 2) is therefore moved to the first branching net of that tree before the
levelling. Gates nested behind another gate stay where they are. Levelling
then has less depth to match, and the latest clk register arrived at 3.97 ns
on the routed layout of run eco-06 against 4.67 ns in run signoff-01.

1.2 Branch balancing
--------------------

The balancing in ``flow/cts.tcl`` walks each tree from its pad, through
buffers and clock gates, down to the sinks. A sink is a register clock pin, an
SRAM clock pin, or the input of an inverter (the falling-edge vid_clk divider
is reached through one). Dummy loads that the builder adds drive nothing and
are skipped. Working bottom-up, it finds at every net the depth of each load,
which is the mean arrival of the sinks below it less the load's own arrival.
Each load that is more than 80 ps shallower than the deepest one gets a chain
of sg13g2_buf_2 (``clkdly_<n>``, about 0.11 ns a stage at the slow corner) in
front of it. A second pass corrects what the placed chains really give.

After levelling, the inverter of the falling-edge vid_clk divider takes its
clock from the root net of the clk tree, through sg13g2_buf_8 repeaters
(``vidclk_tap_<n>``) at most 400 um apart. clk's falling edge leaves the pad
about 0.7 ns after its rising edge at the slow corner, and at 55% duty the
divider's half-cycle paths into the video logic have 3.906 ns, so clocked at
a leaf the divider missed setup on them by 0.33 ns. From the root it is
clocked before every register and gate that it drives. In shift the divider
drives its pad with chain data and counts as a register on a port path,
which the sign-off command holds within 1.5 ns of the mean clock latency of
those registers; from the root it was 1.55 ns before them. After the closing
rounds, ``flow/vidclk.tcl`` therefore measures that offset on an extraction
and puts sg13g2_buf_2 stages (``vidclk_delay_<n>``, 0.11 ns each at the slow
corner) in front of the divider's inverter until it is within 1.1 ns, and
routes the touched nets again.

The tree is built on estimated parasitics at the slow corner, and the
sign-off command holds the slew at every register clock pin to 150 ps at the
typical corner on its own extraction. On the routed layout of build rel-05,
one leaf sg13g2_buf_8 drove four solver registers, one of them 270 um from
the other three, over 0.21 pF of wire, and three of them had 160 to 164 ps
(run signoff-10). ``flow/clock_slew.tcl`` therefore runs after the vid_clk
delay stage on the sign-off command's typical parasitics of its result:
every register clock pin over 135 ps (90% of the limit) gets its driver
raised to the next sg13g2_buf size, and the touched nets are legalized and
routed again. A driver that is not an sg13g2_buf or is already
sg13g2_buf_16 stops the stage with an error. The finish stage starts from
its result.

Because the SRAM clock pins are sinks like the registers, each macro ends up
clocked with the registers that capture its read data, which matters since
the 512x32 read path leaves only about 1.3 ns after the macro.

1.3 Timing repair
-----------------

After the tree the SDC is read again and every clock is propagated. Every
port is timed against its pin. Both corners are loaded (setup at the slow corner, hold at the
fast one). Repair runs in this order:

1. ``repair_design`` for slew, capacitance and fanout.
2. ``repair_timing -setup`` with a margin of 0.05 ns.
3. Removal of every ``rebuffer*`` cell that drives only another one, and a
   second setup repair without new buffers. Setup repair otherwise leaves
   strings of dozens of buffers on side paths.
4. ``repair_timing -hold`` with a margin of 0.03 ns.

2. Spare cells
==============

Spare groups are created before the clock tree, so that their flops join the
clk tree like any other register and an ECO that takes one needs no new clock
wiring. The groups stand on a regular grid over the core, and a group whose
grid point falls within 15 um of a macro, a channel or the keep-out moves to
the nearest free point. The row slivers along the macros fill up with clock
buffers, and a group there would leave no room for decap. The grid is the finer of two: the one whose cells keep
every point within 150 um of a group, and the one that makes the groups about
2% of the standard-cell area.

Each group holds the cells below. Every input is tied low through
sg13g2_tielo cells, at most 8 loads each, and the flop is held in reset with
its clock on clk. The combinational cells and the tie nets are dont_touch. The
flop is left free, because the tree builder stops on a dont_touch sink.

=================  =====  ======================================
Cell               Count  Name
=================  =====  ======================================
sg13g2_sdfrbpq_1   1      ``spare_<row>_<col>_flop_0``
sg13g2_and2_1      2      ``spare_<row>_<col>_and2_<n>``
sg13g2_or2_1       2      ``spare_<row>_<col>_or2_<n>``
sg13g2_nand2_1     2      ``spare_<row>_<col>_nand2_<n>``
sg13g2_nor2_1      2      ``spare_<row>_<col>_nor2_<n>``
sg13g2_inv_1       2      ``spare_<row>_<col>_inv_<n>``
sg13g2_mux2_1      1      ``spare_<row>_<col>_mux2_0``
sg13g2_antennanp   2      ``spare_<row>_<col>_diode_<n>``
sg13g2_tielo       4      ``spare_<row>_<col>_tielo_<n>``
=================  =====  ======================================

The diodes are placed now because a diode added by the ECO would change the
front-end layers, which must stay equal to the base GDS.

3. Routing
==========

Signals and clocks route on Metal2 to Metal5. TopMetal1 and TopMetal2 carry
only the grid, and the detailed router's top layer is Metal5. The tracks lie
on the cells' own grid (0.48 um in x, 0.42 um in y), which the floorplan
sets.

The global router's capacity cuts are listed below. Crowding Metal2 slows the
detailed router more than anything else, so Metal2 loses most of its
capacity, and the router moves the load up.

========  ==========
Layer     Adjustment
========  ==========
Metal2    0.65
Metal3    0.50
Metal4    0.15
Metal5    0.15
========  ==========

After global routing, slew, capacitance, setup and hold are repaired with
global route parasitics and the moved cells are rerouted incrementally. Setup
is repaired there because nets that the router takes round a macro row come
out far longer than their placement estimate (run grt-01).

The channel between the set A banks and the taps has no pins on either side
and is kept for the tap and BIST buses by a soft placement blockage. Without
it, wire-length-driven placement put solver cells there, on the far side of
the tap row from the rest of the solver, and their nets went round the row
(run grt-01: -3.0 ns after repair, 4.15 m of wire; run grt-02 with the
blockage: 0.000 ns, 3.76 m).

Antenna diodes (sg13g2_antennanp) are then inserted by ``repair_antennas``
with a ratio margin of 30%, before detailed routing, so that the detours of
the detailed router do not push a repaired net back over the limit. The long
Metal5 runs of the bank buses are the usual offenders. After detailed routing
``check_antennas`` runs again, and up to two more rounds of repair and
rerouting follow if it finds anything.

The SRAMs' LEF abstracts give only part of each input's wiring inside the
macro and nothing of the wire behind an output, so ``check_antennas`` passes
nets that break the ratio in the GDS once the macros' own metal is counted
and a diode or driver counts only from the layer that joins it. An SRAM's own
wire takes up to 41% of the limit. Every SRAM input, and every cell input
that an SRAM output drives, therefore has an sg13g2_antennanp on its net
within 25 um (``flow/macro_diodes.tcl``). The placement stage adds them
before legalization, set out in rows from the macro edge under the pins.
The clock pins get theirs at global route, because the tree builder would
leave a diode on the root net. Each later stage that buffers or moves cells
(global-route repair, the ECO sessions, the touch-up and the closure) adds
the diodes that a new net lacks before it routes. From the ECO sessions on,
a diode within 150 um counts, because the rows beside an SRAM are full by
then and the legalizer puts a new diode up to 100 um from its pin. With 25
um there, each session added another diode to the same pins (run eco-10).

4. Decap
========

Decap (sg13g2_decap_8, and sg13g2_decap_4 where a gap is too narrow) is
placed after antenna repair and before detailed routing, which then routes
around it cleanly. Placed after routing, decap cells break the kit's M1.b
rule, so the final filler uses plain fill cells only.

The core rows are cut into 25 um tiles, and each tile receives decap up to
12% of its row area, against the required 8%. The margin is also density: a
decap cell carries more than twice the Metal1 of a fill cell, and global
Metal1 density stood near its 35% floor in a trial stream. Gaps between
placed cells are split at tile edges, and the cells go in one per gap in each
round, so that they spread along all rows of a tile instead of packing its
lowest rows. Any 150 um square contains several full tiles in each
direction, so every square that holds logic also holds decap, unless its rows
are packed solid.

4.1 Repair on the routed layout
-------------------------------

``flow/eco.sh`` is the last change to the routed database before filler. It
runs ``flow/eco.tcl`` once a step, each in a session of its own, and before
each step that times the layout it has the sign-off command extract the
database on disk (``signoff run --only parasitics``). The repair then reads
the same slow and fast parasitics that sign-off will read, with capacitance
at 1.12 and 0.88 times nominal. The flow's own extraction at nominal read
-0.299 ns on the layout where sign-off read -0.775 ns, and a session with
sign-off's files read -0.78 ns (run corr-01).

The steps are run in this order:

1. Clock. Clock buffers that drive more than eight loads get a twin of the
   same size on the same input, which takes the western half of the loads.
   Each leaf buffer (one that drives only registers and macros) whose
   registers arrive more than 0.05 ns before a target 0.22 ns ahead of the
   latest leaf of its clock gets up to ten ``sg13g2_buf_2`` in front of it
   (``clkdly_eco_<n>``). Delay can only be added, so later leaves stay.
2. Up to three rounds, each on fresh sign-off parasitics and stopped once
   neither session changes anything. The functional session runs
   ``repair_design`` with a maximum wire length of 1,000 um, setup repair
   with a margin of 0.10 ns and hold repair with 0.05 ns, on
   ``sdc/func.sdc``. The shift session then repairs hold only, on
   ``sdc/shift.sdc``, because the scan paths are timed only there. Each
   session legalizes and routes again every net whose pins changed or moved.
3. Antenna repair: two rounds of diodes, then a buffer beside every gate that
   is still over the ratio, with a detailed route after each round.
4. Reports of func, shift and mbist on the sign-off parasitics of the result
   (``eco_final_<mode>_*.rpt`` and ``eco.rpt``).

5. Filler, final views and extraction
=====================================

``flow/finish.tcl`` fills the remaining row gaps with sg13g2_fill_8 down to
sg13g2_fill_1, joins every supply pin to VDD and VSS (with dont_touch lifted
for the moment, since ``global_connect`` passes over the spare groups' gates
and ties otherwise), and writes the final
views below. The database and the DEF are written before extraction, which
drops the router's patches from the database in memory.

==================  ==========================================================
File                Contents
==================  ==========================================================
final.odb           Routed database with filler
final.def           Same, for the GDS stream
final.v             Netlist without fill and decap
final_pg.v          Same, with supply pins
final.spef          OpenRCX extraction (platform rules)
final.rpt           Slack at both corners and antenna count from the SPEF
==================  ==========================================================

6. GDS, seal ring and fill
==========================

``flow/gds.py`` runs in KLayout with the kit's technology
(``klayout -n sg13g2 -zz -r flow/gds.py``, with ``KLAYOUT_PATH`` at the
kit's ``libs.tech/klayout`` and ``PDK=ihp-sg13g2``). It reads
``final.def`` with the platform's layer map and LEF files given by full path,
since paths in the ``.lyt`` count from the DEF's folder and a stream from
elsewhere loses its vias. The standard cells, pads, bond pad and SRAMs come
from their own GDS. A master without layout or a shape in the keep-out makes
the script exit with an error.

The seal ring is the kit's ``sealring`` PCell from SG13_dev, sized to the die
and placed as a static cell in ``amf_chip``. Fill is drawn in the top cell,
only inside the seal ring and never in the keep-out, in the patterns below.
Free area is worked out in 200 um tiles on four threads.

===================  ============  =========  =====================================
Layer (datatype 22)  Box (um)      Space      Kept away from
===================  ============  =========  =====================================
Metal1, 3, 5         5 x 2, 2 x 2  0.5 um     Same layer 0.45 um, pads, TRANS
Metal2, 4            2 x 5, 2 x 2  0.5 um     Same layer 0.45 um, pads, TRANS
TopMetal1            10 x 5        3.0 um     Same layer 4.9 um, pads
TopMetal2            5 x 10        3.0 um     Same layer 4.9 um, pads
Activ                3.4 x 3.4     1.6 um     Every cell outline and the seal
                                              ring 1.5 um
GatPoly              5 x 1.4       kit grid   As Activ
===================  ============  =========  =====================================

The Activ and GatPoly patterns are the kit's own (staggered, as in
``sg13g2_filler_ActGatP.lym``). Because nothing may be drawn on a device
layer over a cell, the row gaps are closed by filler cells rather than by
Activ fill, and the decap cells carry much of the row area's Activ and
GatPoly density.

7. Own checks
=============

``scripts/check_layout.tcl`` reads ``$CHECK_DB`` (default
``$FLOW_DIR/final.odb``), prints one PASS or FAIL line for each check, and
exits with 1 if any fails or the database is missing. Clock arrivals come from
``final.spef`` beside the database when it exists, and from placement
estimates otherwise.

================  ===============================================================  ==================
Check             Measure                                                          Limit
================  ===============================================================  ==================
utilization       Standard cells without fill and decap, plus macros, over the     53% +- 2 points
                  core area less the 300 x 300 um keep-out
keepout_empty     Cells, rows, supply wires and decoded signal wires that reach    none
                  the keep-out, on every layer
decap_share       Decap area over the area of all rows                             at least 8%
decap_coverage    150 um windows, slid in 25 um steps, that hold logic but no      none
                  decap
spare_share       Free spare cell area over the standard-cell area                 1.5% to 2.5%
spare_groups      Groups built without a flop, AND, OR, NAND, NOR, inverter, mux   none
                  or diode, free or used, and free combinational spares without
                  dont_touch
spare_reach       Distance from each flop, used spare flops included, to the       at most 150 um
                  centre of the nearest group with every kind free
useful_skew       Stages of each ``clkskew_*`` chain                               at most 6
skew_local_*      Launch-to-capture skew of the worst setup (slow) and hold        no path beyond
                  (fast) path into each register endpoint                          its own room
port_adc          Clock less data offset of each ADC bus register                  -10.10 to +0.95 ns
port_video        Skew of each video register against the vid_clk divider          -3.86 to +4.53 ns
skew_spread_*     Spread of the registers' latencies, with and without the         recorded
                  useful-skew offsets
insertion_<clk>   Latest latency at the rising-edge registers without the          half the period
                  useful-skew offsets
sram_clock        Each SRAM's clock arrival against the mean of its read           within 0.15 ns
                  registers, found from A_DOUT through at most three gates
================  ===============================================================  ==================

``scripts/check_duty_sync.tcl`` runs beside it in the own checks, once for
each of func and mbist at the slow and the fast corner, each in a session of
its own with that corner's views and the SPEF beside the database.

================  ===============================================================  ==================
Check             Measure                                                          Limit
================  ===============================================================  ==================
halfcycle_fr      Worst setup path from a falling to a rising edge of clk, as      no more time than
                  constrained and with the falling edge at 55% of the period       at 55%; slack >= 0
halfcycle_rf      The same from a rising to a falling edge, at 45%                 as above, if any
sync_hops         Setup and hold of every hop from a register named stage1_q to    a clock check
                  each register whose D pin it reaches                             each; slack >= 0
================  ===============================================================  ==================

``tests/cases/duty_sync_probe.sh`` runs the check on the project's
constraints and on a copy without the duty allowance and with the
synchronizer exceptions on every pin of the stages, and passes only when the
check finds neither fault in the first and fails on both in the second.

``scripts/check_antenna_strict.py`` runs the kit's antenna deck in KLayout
on each final GDS, with the SRAMs' and pads' own layout in place, from a
copy made at run time in which a diffusion protects a gate only from the
layer that joins it. The kit's deck takes any diffusion on the net as a diode
on every layer, including a driver that only a higher metal reaches, and so
passes most of these gates. The limits are the deck's (cumulative metal 200
times the gate area), and a cumulative metal ratio of up to 220 may stand.
The check prints a FAIL line with the highest ratio for each flagged gate and
exits with 1, lists a gate from 200 to 220 on a STAND line without failing,
and exits with 2 when the deck can't be edited, run or read.
``tests/cases/antenna_strict_probe.sh`` (``make antenna-probe``) draws three
0.13 um2 gates on 60 um2 Metal1 plates, one bare, one with a diode and one
whose only diffusion is joined over Metal2, and a fourth on a 27.3 um2 plate
(a ratio of 210). It passes when the check fails the first and third, passes
the second and lets the fourth stand.

7.1 Results
-----------

The checks were run on the databases listed below. From run route-01 on, the
clock figures use the SPEF beside the database; before it, placement
estimates.

=======================================================  =============================================
Input                                                    Result
=======================================================  =============================================
cts.odb of run cts-01 (spares, balanced tree, repaired)  FAIL: utilization 56.1%, no decap yet,
                                                         skew_clk 0.323 ns, insertion_clk 4.74 ns,
                                                         sram_clock 0.152 ns. Spares, keep-out,
                                                         adc_clk and ring_clk PASS
Earlier cts.odb after decap.tcl                          decap_share PASS (12.89%), decap_coverage
                                                         FAIL (3 of 4,111 windows, rows packed solid
                                                         along a macro)
Same database with every decap cell removed              decap_share FAIL (0.00%), decap_coverage
                                                         FAIL (4,111 of 4,111), exit 1
final.odb of run eco-04 with its SPEF (run signoff-01)   PASS utilization 52.8%, keep-out, decap
                                                         share 12.87%, spares 2.21% and 138 um, adc_clk
                                                         and ring_clk. FAIL decap_coverage (1 of
                                                         4,320 windows), skew_clk 0.771 ns,
                                                         insertion_clk 4.672 ns, sram_clock +0.497 ns
Same database with a 40 um Metal3 wire drawn across the  FAIL keepout_empty (1 object inside, the
middle of the keep-out                                   probe wire), exit 1
final.odb of run rel-03 with its SPEF (make signoff of    PASS every item: decap coverage 0 of 4,323
run signoff-07)                                          windows, sram_clock -0.123 ns, insertion
                                                         3.922 ns without offsets, spread 1.002 ns
                                                         (0.563 ns without offsets), local skew 0
                                                         paths beyond their room
ECO final.odb of run signoff-eco-04 on its own            PASS every item: spare_3_7 in use, 95 of 96
extraction                                               groups with every kind free, reach 146 um
ECO layout with both inverters of spare_2_4 deleted      FAIL spare_groups, spare_reach 165 um, exit 1
final.odb of run rel-04 after its delay stage, with its  PASS every item: decap coverage 0 of 4,370
SPEF (own checks own-10)                                 windows, sram_clock -0.108 ns, insertion
                                                         3.994 ns without offsets, spread 1.069 ns
                                                         (0.616 ns without offsets), local skew 0
                                                         paths beyond their room, port_video +0.407
                                                         to +1.358 ns; duty_sync PASS in func and
                                                         mbist at both corners (+0.864 ns at 55%
                                                         duty, slow; 17 hops, worst hold +0.141 ns)
final.odb of release 1.1 (run rebuild-02), duty_sync     FAIL halfcycle_fr -0.061 ns at 55% duty
with the constraints of release 1.2                      (slow); sync_hops PASS
The same with the constraints of release 1.1             FAIL halfcycle_fr 0.434 ns optimistic,
                                                         sync_hops 6 checks not made by a clock
=======================================================  =============================================

The keep-out part of the check walks every routed wire, since the wire's
bounding box comes back from OpenROAD as an optional that Tcl cannot read; on
the final database the whole check takes 37 s.

``flow/gds.py`` streamed the final DEF of run eco-04, placed the seal ring
and filled every layer in under four minutes, and its keep-out check found
nothing in the keep-out on any layer. The first trial stream, of a placed
database, had found a flop's NWell (0.24 um) and pSD reaching into the
keep-out, so the rows beside it stop one channel short. With the first fill
pattern (1.2 um between boxes, 1.0 um from wires) the kit's density deck
found Metal2 below its 35% global minimum and Metal2 to Metal5 below 25% in
some 800 um windows (run route-01); the present pattern passes the deck
(run signoff-01).

8. Metal-only ECO
=================

The sticky video FIFO overflow bit is added to the final database by
``flow/eco_metal.tcl`` (``make eco-layout``, results in ``build/eco``). The
script rewires spare cells that the base already holds, so no cell is added,
removed or moved, and only Metal1 to Metal5 and their vias change. It reads
whatever ``final.odb`` the base flow made last and finds its endpoints by
query, not by the names of one build:

- the drivers of ``u_core.fifo_wr_en`` and ``u_core.video_fifo_full``;
- the single load of the net of ``u_core.u_reg_ring.u_reserved_tie``, which
  is ring status bit 103 (``snapshot_q[62]``);
- rst_dp_n, as every net of the buffer tree above and below the RESET_B pin of
  the FIFO's full flag. A branch qualifies only while it has fewer than 8
  loads.

8.1 Group choice and wiring
---------------------------

Each group whose flop, first and2 and first or2 still have every input on
their tie nets is scored by the Manhattan distance from its flop to the two
drivers, to the status load and to the nearest qualifying reset pin. The
group with the lowest sum is taken. Its cells are wired as given below.

==================  ====================  ==========================================
Pin                 Net                   Function
==================  ====================  ==========================================
and2_0 A, B         fifo_wr_en,           Word offered while the FIFO is full
                    video_fifo_full
and2_0 X, or2_0 B   ``eco_sticky_set``
or2_0 A, flop Q     ``eco_sticky_q``      Hold once set
or2_0 X, flop D     ``eco_sticky_next``
flop RESET_B        rst_dp_n branch       Cleared with the FIFO
flop CLK            clk leaf (unchanged)
flop SCE, SCD       tie (unchanged)
==================  ====================  ==========================================

The status register lies across the core from the video FIFO. When it is
more than 250 um from the flop, the long wire ends on the second or2 of the
spare group nearest the register, whose other input stays on its tie, and
that or2 drives the register's D pin over ``eco_sticky_status``. The gate at
the end of the long wire then has the group's own diodes beside it. Wired
straight to the register, the wire broke the antenna rule at D, and spare
diodes 70 um away did not cure it (runs metal-01 and metal-02).

Every net whose pins change loses its wire, and the router connects it again
inside ``global_route -start_incremental`` and ``-end_incremental`` and one
``detailed_route``. A gate that then breaks the antenna rule takes the
nearest free spare diode and its net is routed again, in at most three
rounds, since ``repair_antennas`` would add cells. Any antenna violation or
router marker that is left makes the script exit with an error.

8.2 Reports and GDS
-------------------

The stage leaves the reports below.

==================  ==========================================================
File                Contents
==================  ==========================================================
eco.rpt             Group, reset branch, repeater, net and diode counts,
                    antenna and router markers
eco_nets.rpt        Every net whose pins or wires differ from the base DEF,
                    with its changed wire statements (``flow/eco_nets.py``)
eco_fill.rpt        Wire shapes added and removed, and fill boxes removed and
                    added, on each metal layer
xor.rpt             Front-end XOR against the base GDS (``make xor-frontend``)
==================  ==========================================================

``flow/eco_gds.py`` streams the ECO DEF with the same libraries and steps as
``flow/gds.py``, then takes the seal ring and every fill array of the base
GDS unchanged, so Activ and GatPoly fill are exactly the base's. On each
metal layer the wires that differ from the base are found by comparing the
top cell's own shapes and via cells. A fill box within 0.45 um of an added
wire is removed, and only the area within 5 um of the changed wires is filled
again, with the base's boxes and spacings on the base's grid.

``scripts/xor_frontend.py BASE ECO [REPORT]`` then compares every layer that
the kit's layer properties name below Metal1, in every datatype, fill
included, and any layer that the properties do not name. It works in 250 um
tiles on four threads and exits with 1 when a layer differs and with 2 when
a file or the layer properties cannot be read.
