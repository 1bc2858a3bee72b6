============================
dassie-amf Integration Notes
============================

1. Block
========

``amf_chip`` is a complete pad-limited chip with its own pad ring and seal
ring, placed and routed flat. Chip assembly adds a process monitor and a fuse
bank in the keep-out at the northeast core corner and nothing else. The die
and core sizes, the pad order and the floorplan are given in the
specification, sections 10 and 11.

2. Keep-Out
===========

The keep-out is a 300 by 300 um square at the northeast corner of the core,
from x = 2,169.60 to 2,469.60 um and y = 1,605.12 to 1,905.12 um in die
coordinates. It is held free for the process monitor and the fuse bank, so
that they can be placed at assembly without touching the routed design. The
rules below hold on every database handed off.

- No standard cell, filler, decap, tap or spare cell lies inside it. A hard
  placement blockage covers it, and the rows are cut back to its west edge.
- No route lies inside it on any layer from Metal1 to TopMetal2, power grid
  included, because a routing obstruction covers it on each.
- No fill is placed inside it. Assembly fills it after the monitor and fuse
  bank are in place.
- The core ring runs in the 40 um margin outside the core, so it passes the
  keep-out's north and east sides. Assembly connects the monitor and fuse bank
  to that ring or brings its own supply, since no strap of the grid enters
  the square.
- The east signal pads all lie below it and the north side carries supply
  pads only, so no signal of the design runs between the keep-out and the
  pads next to it.

The CI floorplan check holds the keep-out's blockages on every placed
database.

3. Supplies
===========

The core runs at 1.2 V nominal and is closed at 1.08 V. The pad ring runs at
3.3 V. The supply pads are listed below by edge.

======= =========================== =====================
Edge    Core supply                 I/O supply
======= =========================== =====================
West    VDD, VSS                    None
South   VDD, VSS                    2 IOVDD, 2 IOVSS
East    VDD, VSS                    IOVDD, IOVSS
North   2 VDD, 2 VSS                IOVDD, IOVSS
======= =========================== =====================

The core ring, 14 um wide on TopMetal1 and TopMetal2, is joined to the pad
ring by one strap at each of the ten core supply pads, so the core is fed
only there. Every core supply pad must be bonded, because the static IR-drop limit
of 2% per rail is met with all ten connected. The eighteen 16 mA video outputs
switch together on the south edge, which holds four of the eight I/O supply
pads for that reason.

4. Clocks
=========

The board must provide the three clocks below. vid_clk is produced by the
chip.

========== ============ ================================= ====================================================
Clock      Frequency    Requirement                       Notes
========== ============ ================================= ====================================================
clk        115.2 MHz    Duty cycle 45% to 55%             The video output phase depends on the falling edge
adc_clk    57.6 MHz     The ADC's forwarded data clock    Asynchronous to clk. The FIFO drains at twice the
                                                          nominal rate, so the two oscillators need no relation
ring_clk   10 MHz max   Free-running                      Asynchronous to clk
========== ============ ================================= ====================================================

adc_clk and ring_clk must run continuously in operation. While adc_clk is
stopped the ADC domain stays in reset and the chip sends no video. In shift
mode the tester drives clk, adc_clk and ring_clk in phase at 20 MHz.

5. Reset Sequence
=================

The sequence below brings the chip up.

1. Hold rst_n low for at least 1 us with clk, adc_clk and ring_clk running,
   test_mode and scan_en low, ring_sel low and trig low.
2. Release rst_n. Each domain leaves reset on the second or third edge of its
   own clock, at most 300 ns later for the ring.
3. Send a frame with the tap count, loading and range start, then a second to
   read back the status. The reset values are 64 taps, loading 16 and range
   start 0, so the chip filters without any frame.
4. Send triggers. The first sweep's video follows its own capture and solve.

A trig that is high when reset is released counts as a trigger. To restart
the datapath without losing the configuration, write dp_reset to 1 in one
frame and to 0 in a later frame.

6. Test Modes
=============

The test pins select the modes below.

======= ========= ======= ============================================================
Mode    test_mode scan_en Use
======= ========= ======= ============================================================
func    0         0       Normal operation
shift   1         1       Scan shift at 20 MHz on four chains
mbist   0         0       mbist_run = 1 through the ring
======= ========= ======= ============================================================

The four scan chains enter on adc_data[3:0] and leave on vid_data[3:0]. In
shift, rst_n is held high, scan-in data changes after the falling edge of the
20 MHz clocks and scan-out is strobed before the next rising edge. In
test_mode every reset synchronizer is bypassed, so rst_n controls every flop
directly, and every clock gate passes the clock. The chain lengths are given
in the scan report of each build.

MBIST is run through the ring. The host selects macros in mbist_select, sets
mbist_run, waits at least 44.5 us, reads mbist_done and mbist_fail with two
frames, and clears mbist_run before the next run. Clearing mbist_run before
mbist_done is set aborts the march safely, and the datapath is held in reset
until the exit sequence has finished.

7. Hand-Off Views
=================

The hand-off views are listed below. They will be built by the Makefile from
the final routed database. The targets that write them follow the routing
stages, which are not in the Makefile yet. Timing and power figures that rest on the kit's SRAM
models are estimates, because those models are abstract.

=========================== ========================================================
View                        Content
=========================== ========================================================
GDS                         Full chip with seal ring and fill, keep-out left empty
LEF                         Abstract of ``amf_chip`` with the keep-out as an opening
Liberty                     Timing model of ``amf_chip`` at the slow, typical and
                            fast corners
Netlist                     Verilog of the final netlist with pads and SRAMs
SPEF                        Parasitics of the final routing at each RC corner
SDC                         func, shift and mbist constraints
=========================== ========================================================

The metal-only change has its own set of the same views, and its front-end
layers equal those of the base GDS.
