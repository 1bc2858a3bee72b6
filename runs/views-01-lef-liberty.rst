=====================================================
Run views-01: abstract LEF and timing models
=====================================================

The LEF and Liberty views of ``make handoff`` were built on the routed
database of a build at a8c0caa (``route.odb``, before the ECO and closure
stages), set up as ``final.odb`` with its DEF, netlists and a GDS from
``flow/gds.py``. No sign-off run had read that database, so the SPEF came
from the OpenRCX extraction of ``make handoff``. An earlier pass on the clock
stage database with placement parasitics, run for base and ECO, exercised the
copied SPEF and the ECO branch.

The first models timed vid_clk against itself. func.sdc generates vid_clk on
its own output port, and ``write_timing_model`` took that port as the
clock's source:

.. code-block:: text

   pin("vid_clk") {
     direction : output;
     timing() {
       related_pin : "vid_clk";
       timing_type : falling_edge;
       cell_rise(template_1) {
         values("-12.79866,-12.35599,-11.64149,-11.30221,-10.79947,-10.29870");

The model session now deletes the generated clock after the timing summary,
and vid_clk is then timed from the falling clk edge that toggles the divider.
The video bus keeps its arcs from the rising clk edge, with the same values.
Removing the clock uncertainty or raising the late derate to 1.5 left every
model byte for byte the same, so the models carry neither.

The supply window first took in every top metal wire along a side of the
keep-out within 40 um. A TopMetal1 VSS stripe 39 um west of the box counted
as a ring, the window grew to 49 um and reached a pad ring filler:

.. code-block:: text

   Error: handoff_views.tcl, 358 handoff: IO_FILL_IO_EAST_13_347 has TopMetal1 shapes in the supply window

With a ring taken as a wire that starts within 30 um, the window stops at the
outer edge of the VDD ring, 37.5 um out, short of the north pad cells at
38.74 um and the east fillers at 40 um. The views before and after are
compared below.

========================== ============================= ===================================
Item                       write_abstract_lef alone      make handoff
========================== ============================= ===================================
Obstruction per layer      1 box over the occupied area  Whole die less the keep-out, 4 boxes
                           (70 to 2,822 um), keep-out    on Metal1 to TopMetal1, 151 on
                           and bond pads covered         TopMetal2 around the bond pads
Top metal opening          none                          Window 2,194.5, 1,616.76 to
                                                         2,569.5, 1,991.76 um
Ports                      60 bond pads                  60 bond pads, 8 VDD and 7 VSS ports
                                                         by the keep-out
LEF read-back check        76 failures                   pass
vid_clk arc                against vid_clk               clk fall
Supply pins in Liberty     plain inputs, area without    pg_pin groups with voltage_map
                           its semicolon
========================== ============================= ===================================

The models of the routed database are summarized below at the 5 pF board
load (``liberty.txt``). Every model has 42 signal pins and 4 supply pins,
and each of the 108 delay tables of func and shift is below the typical one
at the fast corner and above it at the slow corner, entry by entry.

====== ================ ============== ========== ========= ============= ============== ==========
Mode   Corner           clk insertion  adc setup  adc hold  clk to video  clk to vid_clk ring_do
                        (ns)           (ns)       (ns)      (ns)          (ns)           (ns)
====== ================ ============== ========== ========= ============= ============== ==========
func   slow_1p08V_125C  4.513          0.721      0.758     8.254         8.321          8.431
func   typ_1p20V_25C    2.929          0.445      0.478     5.079         5.188          5.154
func   fast_1p32V_m40C  1.988          0.279      0.315     3.440         3.534          3.421
shift  slow_1p08V_125C  4.513          0.721      0.758     8.297         8.321          8.431
shift  fast_1p32V_m40C  1.988          0.279      0.315     3.512         3.534          3.421
====== ================ ============== ========== ========= ============= ============== ==========

Each check was made to fail once. The LEF check failed on the raw output of
``write_abstract_lef`` (76 failures, keep-out covered, bond pads covered, no
supply port) and on a LEF with one Metal3 obstruction removed ("Metal3 has
4874120 um2 open"). The Liberty check failed on a set whose fast func model
was the slow one renamed (54 delay tables out of order), and the read-back
failed on a model without trig ("differ in pins trig") and on one with an
unknown attribute line (STA-0164 syntax error). KLayout also read the LEF and
showed the open keep-out and the window.

The views were not built on the final layouts of this build, which did not
exist yet, and the handed-off text views in ``handoff/`` are those of the
release layouts until ``make handoff`` runs again. The models were not used
in a chip-level timing run, and the fill of the GDS inside the supply window
is not in the LEF.
