=====================================
Floorplan, power grid and constraints
=====================================

1. Outline
==========

The chip is placed and routed flat: the pad ring, ``amf_core`` and its twelve
SRAMs in one database. Synthesis runs in ORFS (``flow/config.mk``), and every
later stage is the project's own OpenROAD script in ``flow/``. The Makefile
runs them in order, and each stage reads the database of the one before.

===========  =========================  ===========================
Target       Script                     Database
===========  =========================  ===========================
synth        flow/config.mk, synth.tcl  build/flow/orfs/.../1_2_yosys.v
floorplan    flow/floorplan.tcl         build/flow/floorplan.odb
pdn          flow/pdn.tcl               build/flow/pdn.odb
place        flow/place.tcl             build/flow/place.odb
===========  =========================  ===========================

1.1 Core size
-------------

Utilization is the standard-cell area (without fill and decap) plus the macro
area, over the core area less the keep-out. The target is 53%, within two
points, on the routed database.

``flow/floorplan.tcl`` derives the outline from the synthesized netlist each
time it runs. ABC's buffers are removed first, so the logic area is that of
the mapped logic alone. Scan replacement, the clock tree and timing repair add
15 to 20% to it, and 17.5% is allowed. The synthesis at ``LANES = 2`` gives
the figures below.

==================================  ==================
Quantity                            Value
==================================  ==================
Logic cells, without buffers        45,039
Logic area                          638,366 um2
Logic area with 17.5% growth        750,080 um2
Macro area (twelve SRAMs)           925,099 um2
Keep-out                            90,000 um2
Core area                           3,250,715 um2
==================================  ==================

The pad ring and margin take 360 um from every die edge (70 um seal ring,
70 um bond pads, 180 um pads and a 40 um margin for the core ring and its pad
straps). With the die 1.25 times as wide as tall, a core of height h is
(1.25 h + 180) um wide, and h solves (1.25 h + 180) h = 3,250,715. The result
is rounded to whole micrometres for the die and to the site grid (0.48 um) and
row height (3.78 um) for the core.

==========  ====================  ======================
Outline     Width x height (um)   Lower-left corner (um)
==========  ====================  ======================
Die         2,829 x 2,263         0, 0
Core        2,108.64 x 1,542.24   360.00, 362.88
==========  ====================  ======================

The macro bands need at least 1,450 um of core height and 1,787 um of width,
so the script never makes the core smaller than 1,530 um tall.

2. Pad ring
===========

The 60 pads sit on the sides given in the table below, listed bottom to top
on the west and east sides and left to right on the others. Each side's pads
are spread evenly along it, except on the east side, where they stop below the
keep-out. An I/O filler fills every gap, because some supply pads break the
kit's rules where they abut another pad. The ports are the bond pads.

======  ===============================================================  ======
Side    Pads                                                             Count
======  ===============================================================  ======
West    adc_data[0:6], VSS, adc_clk, VDD, adc_data[7:13]                  17
South   vid_clk, IOVSS, IOVDD, vid_data[0:7], VSS, VDD, vid_valid,        24
        vid_data[8:15], IOVDD, IOVSS
East    VSS, clk, VDD, rst_n, trig, ring_clk, ring_sel, ring_di, IOVDD,   13
        ring_do, IOVSS, scan_en, test_mode
North   VDD, VSS, IOVDD, IOVSS, VDD, VSS                                  6
======  ===============================================================  ======

adc_clk sits in the middle of its bus, so that every bit is within about 800
um of it. vid_clk sits at the west end of the south side, beside the scan-in
pads, because its divider register heads scan chain 0 (run place-04). The north and south sides
hold up to 27 pads and the east and west sides up to 20.

3. Macro bands
==============

A row of SRAMs blocks Metal1 to Metal4, and Metal5 runs horizontally, so
vertical routing crosses a macro row only in the 40 um channels between its
macros. The bands follow the data flow from the video pads on the south edge
upward. The core is 92 um taller than the planned stack of bands, and that
height is shared between the lane channel and the solver band. The vec
memories stay flush with the north core edge.

The bands are listed below, from the south core edge up.

==================  =====================================================================
Band (core y, um)   Contents
==================  =====================================================================
0 to 151            magnitude and video_out, next to the video pads
151 to 343          u_bank_b0 to u_bank_b3, MX (pins up toward the lane channel)
343 to 786          Lane channel: front end at the west end, bank read registers along
                    both pin edges, rotation and lanes in the middle, reg_ring, mbist
                    and reset control at the east end
786 to 978          u_bank_a0 to u_bank_a3, R0 (pins down toward the lane channel)
978 to 1,058        Tap and BIST bus channel
1,058 to 1,123      u_taps0 and u_taps1, MX (pins up toward the solver)
1,123 to 1,421      solver, with the tap read registers along the taps' pin edge
1,421 to 1,540      u_vec0 and u_vec1, R0 (pins down toward the solver), west of the keep-out
==================  =====================================================================

The bank rows are centred, which leaves about 160 um on either side for
vertical routing and logic. Each macro is placed by an instance-name query
(``*u_bank_a?.u_macro`` and so on), on the site grid and on rows, and fixed.
Rows are removed from the 40 um channels between the macros of a row, so that
the channels are left to routing. A rail piece that short would also miss every
TopMetal1 strap and float.

4. Keep-out
===========

A 300 x 300 um square at the northeast core corner is reserved for the process
monitor and fuse bank that are added at chip assembly. It has a hard
placement blockage and a routing obstruction on every routing layer, Metal1
to TopMetal2. Rows beside it end 40 um short of its west edge, so that filler
and decap cannot land in it, and the power grid is not drawn over it.

5. Power grid
=============

The grid is fed only at the five VDD and five VSS core pads. Each of them has
one strap from its own supply pin straight across the margin to its ring, and
the pad ring touches the core ring nowhere else. The layers are listed below.

==================  ================  ===========  ===========  ======================
Layer               Direction         Width (um)   Pitch (um)   Purpose
==================  ================  ===========  ===========  ======================
Metal1              horizontal        0.44         3.78 (rows)  Standard-cell rails
Metal5              horizontal        2.0          12.0         SRAM supply pins
TopMetal1           vertical          10.0         75.6         Core straps
TopMetal2           horizontal        10.0         75.6         Core straps
TopMetal1, 2        ring              14.0         -            Core ring, VDD outside
TopMetal1, 2        pad strap         up to 28.0   -            One per core supply pad
==================  ================  ===========  ===========  ======================

The sizes follow from the 40 um margin between the core edge and the pads.
The ring starts 4.5 um outside the core, and two 14 um rings with 5 um
between them end 37.5 um out, 4.5 um short of the pads' TopMetal1 buses. The
5 um gap is the kit's TopMetal2 spacing for lines wider than 5 um over a run
of more than 50 um (TM2.bR), and every other shape keeps the same distance
from a strap. A strap is at most 28 um wide because the kit asks for slits in
TopMetal1 and TopMetal2 wider than 30 um. The ring lies on TopMetal1 on the
west and east sides and on TopMetal2 on the south and north sides. A VDD
strap leaves the pad's TopMetal2 pin and lands on the outer ring. A VSS strap
leaves the pad's TopMetal1 bus, which is the one nearest the core, and
crosses the VDD ring on the layer that the ring does not use on that side,
so it is drawn on TopMetal2 at the west and east pads and on TopMetal1 at the
south and north pads. Straps are narrowed where a stripe end comes within
5 um, to 17 um at the narrowest. A strap that changes layer on the way joins
its ring through a TopVia2 array of 56 to 128 cuts, and the south and north
VDD straps run into the TopMetal2 ring without one.

The stripes are 10 um wide at a 75.6 um pitch. The vias from TopMetal1 down
to the Metal1 rails keep two cuts on each layer, so their landing pads on
Metal2 to Metal5 are at most 1.5 um wide and a stripe blocks no more signal
tracks than a 2.2 um one.

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. The
Metal5 stripes cross them over each macro and are joined to Metal4 below and
TopMetal1 above. Both supply nets pass ``check_power_grid`` at the pdn stage.
Decap and spare cells are placed at a later stage.

6. Clocks
=========

Each clock enters on its own pad and is distributed by its own tree, built at
the clock tree stage.

==========  ==============  ==================================================
Clock       Pad             Domain
==========  ==============  ==================================================
clk         east            Core, through 106 clock gates (sg13g2_slgcp_1)
adc_clk     west            adc_capture and the FIFO write side
ring_clk    east            Ring shift and update registers
vid_clk     south (output)  Divider in video_out on the falling edge of clk
==========  ==============  ==================================================

Clock gates come from two sources: the ``clock_gate`` wrapper in the RTL, and
Yosys ``clockgate`` in synthesis, which puts every group of four or more
flops that share an enable behind one sg13g2_slgcp_1. The test enable (SCE) of
every gate is joined to test_mode before placement, so that the clock passes
in scan shift. The synthesized gates have SCE tied low until then.

Every flop is rebuilt as its scan twin of the same drive by
``flow/scan_replace.tcl`` at the floorplan stage, because OpenROAD's
``scan_replace`` fails on this kit once the power grid exists. Their scan
enable (SCE) is joined to scan_en. The chains are stitched by
``flow/scan_stitch.tcl`` right after global placement.

scan_en and test_mode each get a root buffer behind their pad before
placement, because repair does not buffer a net that a pad drives, and
scan_en alone reaches every flop. Every constant pin gets its own tie cell
near it. The one exception is ``u_reg_ring.u_reserved_tie``, which stays as it
is for the later metal-only change.

7. Constraints
==============

Each mode has its own SDC in ``sdc/``. All three source ``sdc/common.sdc``,
which sets the margins and the board. Every path is closed at the slow corner
(1.08 V, 125 C) and held at the fast corner.

7.1 Settings common to all modes
--------------------------------

The settings below apply in every mode.

===================  ==========================================
Setting              Value
===================  ==========================================
Setup uncertainty    0.26 ns
Hold uncertainty     0.05 ns
Derate               0.95 early, 1.05 late, cells and nets
Driver               sg13g2_buf_4 on every input, clocks too
Load                 5 pF on every output
===================  ==========================================

7.2 Clocks and mode settings
----------------------------

The clocks and the case analysis of each mode are given below.

=======  ================  ==================  ====================  ========================
Mode     clk               adc_clk, ring_clk   vid_clk               Case analysis
=======  ================  ==================  ====================  ========================
func     8.68 ns           17.36 ns, 100 ns    clk edges 2, 4, 6     test_mode 0, scan_en 0
shift    50 ns             50 ns, 50 ns        clk edges 2, 4, 6     test_mode 1, scan_en 1
mbist    8.68 ns           17.36 ns, 100 ns    clk edges 2, 4, 6     as func, mbist_active 1
=======  ================  ==================  ====================  ========================

vid_clk is a generated clock on the vid_clk output port, because the receiver
times the video bus against the clock at that pin. It rises at the first
falling edge of clk (4.34 ns) and has a period of 17.36 ns. The MBIST run bit
and mbist_active are left free in func, so the MBIST controller, the wrapper
clock gates and the soft reset are timed at 8.68 ns there. The mbist mode holds
mbist_active at 1, which is the state of the chip during a march: datapath
in reset and every wrapper clock gate open.

7.3 Port budgets
----------------

Port delays are given against the clock at its pin. The budgets are listed
below.

==========================  ========  =========  ========  ========
Ports                       Mode      Clock      Min (ns)  Max (ns)
==========================  ========  =========  ========  ========
adc_data[13:0] (in)         func      adc_clk    1.0       7.0
vid_data[15:0], vid_valid   func      vid_clk    0.0       7.8
ring_sel, ring_di (in)      func      ring_clk   0.0       40.0
ring_do (out)               func      ring_clk   0.0       40.0
trig, rst_n (in)            func      none       -         8.68
All data inputs             shift     clk        0.0       20.0
All data outputs            shift     clk        0.0       20.0
==========================  ========  =========  ========  ========

trig and rst_n have no clock and are bounded by a maximum delay alone. The
mbist mode uses the func budgets.

7.4 Exceptions
--------------

Every exception is written out in ``sdc/func.sdc`` with its reason above it.
There is no false path on a whole clock and no clock group. A crossing gets a
``set_max_delay 8.68 -ignore_clock_latency`` (one core period) and a hold
false path. The shift mode has no exceptions: the tester drives its three
clocks in phase, and the chains cross domains through lockup latches, so
every shift path keeps its setup and hold checks. In shift, vid_clk is not a
clock, because its divider is a scan flop that carries chain data.

==================================  ==================  ==============================================
Path                                Exception           Reason
==================================  ==================  ==============================================
clk to vid_data, vid_valid          multicycle 2 setup  The output registers load on the clk rise in
                                    and 1 hold, both    the middle of the vid_clk high phase (8.68 ns)
                                    -start              and are captured at the next vid_clk rise
                                                        (21.70 ns). The setup relation is 13.02 ns and
                                                        the hold relation 4.34 ns.
trig to its synchronizer            max delay, no hold  Asynchronous input, two-flop synchronizer on
                                                        adc_clk.
rst_n to the reset synchronizers    max delay, no hold  Asserts asynchronously, released by each
                                                        domain's synchronizer.
Gray write pointer, adc_clk to clk  max delay, no hold  Gray code into a two-flop synchronizer.
Gray read pointer, clk to adc_clk   max delay, no hold  Gray code into a two-flop synchronizer.
FIFO storage, adc_clk to clk        max delay, no hold  An entry is written at least two clk edges
                                                        before its pointer is seen.
dp_reset to u_reset_adc             max delay, no hold  Released by the ADC domain's synchronizer.
Ring request, ring_clk to clk       max delay, no hold  Toggle into a two-flop synchronizer.
Ring acknowledge, clk to ring_clk   max delay, no hold  Toggle into a two-flop synchronizer.
Config shadow, ring_clk to clk      max delay, no hold  Held from the request toggle until the clk
                                                        side has loaded it.
Status snapshot, clk to ring_clk    max delay, no hold  Held from the acknowledge toggle until the
                                                        ring side has loaded it.
dp_reset, mbist_active to the       max delay, no hold  Clears the synchronizers asynchronously, which
RESET_B pins of u_reset_fe,                             then release on clk. The hop between the
u_reset_dp                                              stages keeps its checks.
rst_dp_n to the RESET_B pins of     max delay, no hold  Two falling-edge stages release the vid_clk
the divider's release stages                            divider, so the release needs a full period
                                                        and not the half between clk edges. The hop
                                                        between the stages keeps its checks.
Every SCD pin                       max delay, no hold  SCD is selected only in shift, and the kit's
                                                        Liberty puts no SCE condition on its checks.
                                                        Hold is checked in the shift mode.
==================================  ==================  ==============================================

Four of these act inside one clock, and each rests on the proof or the
assertion below, since the sign-off command does not prove them.

==================================  ==========================================================
Exception inside clk                Proof or assertion
==================================  ==========================================================
Video multicycle (func.sdc, video   The bench asserts on every run that vid_data and vid_valid
output section)                     change only while vid_clk is high, so they are stable from
                                    one clk rise in the high phase to the next vid_clk rise.
Reset synchronizer clears (RESET_B  The stages' D inputs are constants or the previous stage,
pins), hold                         so a clear removed near a clk edge can only delay the
                                    release by one cycle, which the two stages absorb.
Divider release stages (RESET_B     As above, on the falling edge. The bench's resets run
pins), hold and half period         checks the video port after every reset.
SCD hold in func                    The flop's next state is SCD only while SCE is high, and
                                    func holds scan_en low by case analysis. The bench keeps
                                    scan_en at 0 in every run.
==================================  ==========================================================

7.5 Output pads
---------------

The 5 pF board load is above the Liberty limit of the output pads (about 2.1
pF), although their tables reach it. Their outside pins are listed as timing
macro pins in the sign-off configuration:
``u_pad_vid_clk/pad``, ``u_pad_vid_valid/pad``, ``u_pad_vid_data_0/pad`` to
``u_pad_vid_data_15/pad`` and ``u_pad_ring_do/pad``. The flow marks the nets
between pads and ports as don't-touch, so that repair never buffers them.

8. Synthesis size
=================

The cell count depends on ``LANES``. The counts below leave out buffers, tie
cells, pads and macros, and come from one synthesis at each value with the
settings of ``flow/config.mk``. The area is that of the same cells.

=======  ======  ======  ===========  ==================
LANES    Cells   Flops   Clock gates  Logic area (um2)
=======  ======  ======  ===========  ==================
2        45,043  5,507   106          638,571
3        52,611  5,914   106          726,230
4        59,471  6,313   106          809,449
=======  ======  ======  ===========  ==================

Each lane adds about 7,200 cells. Adders are mapped as Kogge-Stone prefix
adders, because ripple carry missed the 48-bit accumulators by several
nanoseconds.

9. Four-Lane Derivative
=======================

``amf_chip4`` is floorplanned by the same scripts as the released chip, in
its own folder (``make LEVEL=amf_chip4``, ``build/amf_chip4/flow``). Two
settings of the level reach the floorplan stage through the environment.
``OUTLINE_FROZEN=0`` makes the stage take the outline that it derives from
the netlist instead of the frozen 2,892 x 2,313 um, and
``OUTLINE_GROWTH=1.39`` replaces the growth of 1.35 with the figure that
release 1.1's routed layout gives (53.8% in its layout check). The
derivation of the outline is given in the specification, section 16.4. The
floorplan stage report of run c4-place-01 is given below.

==================================  ======================
Line of floorplan.rpt               Value
==================================  ======================
die                                 3,023.0 x 2,418.0 um
core                                2,302.6 x 1,697.2 um
logic cells (no buffers)            58,049
logic area                          789,306 um2
macro area                          925,099 um2
utilization now                     44.9%
utilization with growth             53.0%
==================================  ======================

The trial count of section 8 at four lanes was an estimate. The derivative's
synthesis (run c4-synth-01) gives 58,049 cells, 6,338 flops, 106 clock gates
and 789,306 um2.

The bands keep the order of section 3, and each macro is found by the same
query. The script plans a stack of bands 1,449.8 um tall and shares the core
height above it. On an outline no taller than release 1.1's, the lane
channel and the solver band each take half of it, as before. On a taller
outline the solver band keeps the half that it has in release 1.1 (70.8 um,
a band of 324.8 um) and the lane channel takes the rest, so in ``amf_chip4``
the lane channel is about 576.6 um tall against 470.8 um. The bank rows stay
centred, so the 130.6 um of extra core width goes to their sides, about
258.0 um on each side against 192.7 um.

The keep-out stays 300 x 300 um at the northeast core corner (2,362.56 to
2,662.56 um in x and 1,760.10 to 2,060.10 um in y, die coordinates). The pads
keep their sides and order, and the east pads stop below the keep-out. With
the 320 um corners left out, the north and south sides have room for 29 pads
and the east and west sides for 22. The power grid, the decap seeds on their
25 um grid and the spare groups come from the same scripts on the new
outline. The scan chains are stitched at global placement as before, and
run c4-place-01 gives four chains of 1,585, 1,585, 1,585 and 1,583 flops with
4 lockup latches.

The first pass of the derivative runs the touch-up on the routed database
(``TOUCHUP_FROM=route``) and finishes from it, without the ECO and closing
rounds. It routed 1,053,259 um2 of cells, 51.8% of the core less the
keep-out (run c4-finish-02), a growth of 1.334 from the synthesized logic.
At 53% that area gives a die of 2,999 x 2,399 um, which joins the limits at
the derivative's RTL freeze once its closing rounds have added their
buffers.
