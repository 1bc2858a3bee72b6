===================================================================
Runs ant-probe-01 to ci-07: antenna diodes at the SRAMs
===================================================================

The kit's antenna deck, run on the final GDS of release 1.2 with a diode or
driver counted only from the metal layer that joins it to the gate, flags
one gate: u_core.u_vec1.u_macro/A_BIST_ADDR[5] (net net7353) at a ratio of
233 on Metal4, against 200. Sign-off and ``check_antennas`` passed it. The
SRAM's LEF gives an input's gate area and its partial Metal2 area, but not
the rest of the macro's own wiring to the gate, which takes up to 41% of the
limit, and the route reached the pin over Metal4 before it joined its driver
over Metal5. The kit's own deck passes such a gate, because it counts any
diffusion on the net as a diode on every layer.

Commit b538951 adds ``flow/macro_diodes.tcl``: every SRAM input, and every
cell input that an SRAM output drives, gets an sg13g2_antennanp on its net.
Placement adds them before legalization (clock pins after the tree), set out
in rows from the macro edge under the pins, and global-route repair, the ECO
sessions, the touch-up and the closure add those that a new net lacks.
Commit 4588bb1 adds the strict check, ``scripts/check_antenna_strict.py``,
to the own checks of each level, with its probe in ``make test``. Commit
e003a97 widens the reach that counts after global route, for the reason
given under eco-10 below.

The check and its probe
-----------------------

The check edits a run-time copy of the kit's ``antenna.drc`` in three
places, so that a layer's ratio is taken as zero only where a diffusion of
over 0.16 um2 is joined to the gate at that layer, and the with-diode
branch of the rules is never used. It fails with exit code 2 when an edit
finds nothing to change, when KLayout fails or when the report lacks the
Ant.b and Ant.d tables.

``tests/cases/antenna_strict_probe.sh`` draws three 0.13 um2 gates, each
with a 60 um2 Metal1 plate: one bare, one with a 1 um2 diode on the plate,
and one whose only diffusion is joined over Via1 and Metal2.

================  ================================================  ==========================
Run               Input                                             Result
================  ================================================  ==========================
ant-probe-01      Probe, project's check                            2 gates flagged (ratio
                                                                    462, first and third),
                                                                    probe passes
ant-probe-02      Probe, the check with the deck left unedited      1 gate flagged (the bare
                                                                    one), probe fails
ci-04             ``.ci/run`` on a clean clone of 4588bb1           probe fails: KLayout took
                                                                    the relative report path
                                                                    from the GDS's folder and
                                                                    wrote nothing, the check
                                                                    exited with 2
================  ================================================  ==========================

Commit 719f6f1 gives KLayout absolute paths. The kit's deck, run unedited on
the probe, also flags the bare gate alone (7 markers, Ant.b_Metal1 to
Ant.b_TopMetal2).

The build: place-09 to route-05
-------------------------------

Run rel-05 is ``make gds`` with build/ linked to an empty cache folder, every
stage from synthesis on, at the pinned thread counts. Synthesis gave the
netlists of v1.2, which are those of v1.1 (SHA-256 d4e8bd0c... for the base
and d9f9180e... for the ECO RTL).

.. code-block:: text

   stage     figures                                                          time (s)
   place     2,590 diodes; 790,120 um2, setup -0.788 ns, hold -0.166 ns       253
   cts       setup +0.036 ns, hold +0.031 ns                                  219
   grt       478 diodes; 0 overflow; setup -0.647 ns, repaired -0.006 ns,     541
             hold +0.029 ns; 0 antenna violations after repair_antennas
   route     0 violations, 0 antenna violations                              1,766

Placement legalized the diodes with an average displacement of 0.7 um over
all 54,190 cells and at most 90.7 um. The clock tree came out as that of
release 1.2 (cts-08: +0.036 ns, +0.029 ns).

Run ant-01 is the strict check on a stream of route-05's database (its DEF
through ``flow/gds.py``, with seal ring and fill): no gate flagged, in 37
minutes on four threads. On that database every SRAM input has a diode on
its net:

.. code-block:: text

   nearest diode to each SRAM input pin (um)   0-10  10-20  20-30  30-40  40-50  50-60
   pins                                        606   1,042  487    169    54     10

   3,359 sg13g2_antennanp: 2,464 on SRAM input nets, 560 beside SRAM loads,
   291 from repair_antennas, 44 on nets that repair had moved away from an SRAM

ECO rounds: eco-10, stopped
---------------------------

The first ECO stage counted only a diode within 25 um. Where the rows beside
an SRAM were full, the legalizer put new diodes 30 to 100 um from their pins,
so each session added another to the same pins:

.. code-block:: text

   session                  diodes added
   clock                    390
   round 1 func             657
   round 1 shift            825
   round 2 func             1,131
   round 2 shift            1,335

   after round 2 func: 6,362 diodes, 4,906 on SRAM input nets, up to 8 on one
   net; nearest diode to each input pin 0 to 100 um (1,429 pins under 30 um)

The stage was stopped in round 3. Commit e003a97 counts a diode within 150 um
from the ECO sessions on, keeps 25 um at placement and global route, and
adds flow/macro_diodes.tcl to the inputs of every stage that calls it. The
place and global-route stages had run with the same script, so their stamps
were renewed and their databases kept, and the ECO stage ran again from
route-05's database.

ECO rounds again: eco-11
------------------------

.. code-block:: text

   session                  diodes added   setup (slow)        hold (fast)
   clock                    0              -0.906 ns on input  -0.082 ns
   round 1 func / shift     37 / 0         -0.453 ns           +0.001 ns
   round 2 func / shift     3 / 0          -0.449 ns           +0.046 ns
   round 3 func / shift     0 / 0
   antenna                  0
   final report, func                      -0.536 ns, TNS -0.606 ns   +0.003 ns
   final report, shift                                         -0.049 ns

The stage took 7,819 s. Release 1.2's ECO stage ended at -0.011 ns (eco-09).
The worst path runs from ``u_conv_array.tap_rd_buf`` through eleven fanout
and wire buffers to A_REN of ``u_taps0``, and its first buffer is an
sg13g2_buf_1 driving 0.22 pF:

.. code-block:: text

   3.66   ^ u_core.u_conv_array.tap_rd_buf$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   4.91   v wire9808/X (sg13g2_buf_1)           cap 0.22 pF, slew 1.12 ns
   ...
  12.38   ^ u_core.u_taps0.u_macro/A_REN (RM_IHPSG13_1P_64x64_c2_bm_bist)
  11.93     data required time
  -0.45     slack (VIOLATED)              (round 3 func session)

Two other endpoints missed by 0.06 and 0.01 ns. The closure stage's cell
swaps, which judge each cell by its delay and load, follow.

Run ant-02 is the strict check on a stream of eco-11's database. It flags
four gates of two cells on one net, none at an SRAM:

.. code-block:: text

   FAIL Ant.b_Metal3   ratio    202  gate at (1370.950, 979.620) ...   _163358_ (sg13g2_slgcp_1) SCE
   FAIL Ant.b_Metal3   ratio    202  gate at (1370.950, 981.470) ...   the same cell
   FAIL Ant.b_Metal3   ratio    203  gate at (1886.765, 991.050) ...   antenna_buffer_5 (sg13g2_buf_2) A
   FAIL Ant.b_Metal3   ratio    203  gate at (1886.765, 992.495) ...   the same cell
   check_antenna_strict: 4 gates flagged in amf_chip

Both cells are loads of net5420, a scan enable branch, on which the ECO
stage's antenna step had already put a buffer beside a gate that
``check_antennas`` found over the ratio. The ratios (202 and 203 up to
TopMetal2) lie within the 220 that may stand, and commit bdd98ae lets the
check list such gates on STAND lines instead of failing them. The probe
gained a gate at 210, which must stand; with the bar at 200 or at 500 the
probe fails (ant-probe-03 and ant-probe-04).

The closing rounds: closure-04
------------------------------

The closure stage ran from the touch-up's database of the same build (run
closure-04, 4,592 s). Each line is the stage's own report on the sign-off
command's parasitics of its input; the shift lines are the shift session's
reading before its hold repair:

.. code-block:: text

   round  session  before                               after
   1      func     setup -0.719 ns (TNS -1.164), hold   setup +0.052 ns, hold +0.051 ns
                   +0.007 ns, 14 slew pins over 2.25 ns
   1      shift    hold -0.029 ns (TNS -0.168)
   2      func     setup -0.125 ns (TNS -0.265), hold   setup +0.058 ns, hold +0.050 ns
                   +0.050 ns
   2      shift    hold +0.001 ns
   3      func     setup +0.002 ns, hold +0.051 ns      nothing to repair; round 2's
                                                        shift result is taken

The vid_clk delay stage (run vidclk-02) measured the divider 1.534 ns before
the mean of the 17 clk port registers in shift and put five stages in front
of it, as in vidclk-01; the finish's own extraction read setup +0.271 ns and
hold +0.043 ns, with 0 antenna violations. The final database holds 3,496
sg13g2_antennanp, 192 of them spares.

Sign-off of that layout: signoff-10, stopped
--------------------------------------------

Run signoff-10 is ``signoff run signoff/amf_chip.toml --record`` on it, with
the own checks beside it (own-11). Every check that finished passed but
clocks, 30 of 33 items:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 163.93 ps (at most 150), u_core.u_solver.buffer$_DFFE_PN0P_/CLK; 3 of 5631 pins over
   (the same in shift and mbist)

Setup read +0.002 ns at the slow corner in func and mbist and hold +0.039 ns
(shift, fast). The three pins and a fourth hang on one leaf net,
clknet_2_2_0__081197_: an sg13g2_buf_8 at (1945, 1412) drives
``u_core.u_solver.buffer`` and ``tap_count[2]`` and ``[3]`` about 120 um to
the north and ``tap_count[1]`` 270 um to the south, over 0.213 pF of wire.
The registers sat there from placement on, and the tree stage grouped them
under one leaf. The run was stopped during DRC, and the ECO layout's run
(signoff-eco-06) during DRC and LVS, once its clocks check had failed on the
same pins. Run ant-03, the strict antenna check of own-11 on the base GDS,
flagged no gate (0 over 220 and 0 from 200 to 220, 2,489 s); the strict
check of the ECO GDS was stopped with its sign-off run.

The clock slew stage: clkslew-01
--------------------------------

Commit ce5b22c adds ``flow/clock_slew.tcl`` after the vid_clk delay stage,
on the sign-off command's typical parasitics of its input. It found the same
three pins over 135 ps, resized clkbuf_2_2_0__081197_ from sg13g2_buf_8 to
sg13g2_buf_16 (an estimate of 128 ps on the input's parasitics, the four
registers 0.016 ns earlier), legalized with no displacement, routed the 2
touched nets again with 0 violations and 0 antenna violations (run
clkslew-01, 671 s), and the finish and GDS followed.

Sign-off of the final layouts: signoff-11 and signoff-eco-07
------------------------------------------------------------

Runs signoff-11 and signoff-eco-07 are ``signoff run`` with ``--record`` on
the base and ECO layouts that follow clkslew-01, with the own checks of both
beside them (own-12). ``runs/signoff.csv`` was not renewed from them, since
no release follows. The sign-off command's figures:

.. code-block:: text

   figure                                   base (signoff-11)   ECO (signoff-eco-07)
   verdict                                  SIGNOFF PASS        SIGNOFF PASS
   checks passed                            29                  31 (frozen, faults among them)
   clocks                                   33 of 33            33 of 33
   setup, func and mbist, slow              +0.0017 ns          +0.0017 ns
   setup, func, typical / fast              +1.899 / +2.545 ns  +1.890 / +2.539 ns
   hold, func, slow / typical / fast        +0.130 / +0.083 / +0.051 ns   the same
   hold, shift, fast                        +0.039 ns           +0.039 ns
   DRC (markers counted, time)              0, 5,808 s          0, 5,317 s
   standard-cell area, power                909,942 um2, 83.99 mW (base)
   signal wire length                       3,004,080 um (base)

DRC took more than four times release 1.2's 1,333 s, with the other runs
beside it; the kit deck's first extra part alone ran about 80 minutes on
each layout. The worst setup path runs from ``u_mac.partial_carry[120]`` to
``u_mac.product_i[45]``; release 1.2 had +0.082 ns. The clock slew stage's
resized buffer left every worst figure of the timing reports as it was in
signoff-10.

The own checks (own-12) pass on both layouts but for one item of the layout
check:

.. code-block:: text

   FAIL sram_clock  worst macro clock against its read registers -0.350 ns (at most 0.15), 7 off:
                    {u_core.u_bank_a0.u_macro -0.166 ns} {u_core.u_bank_a1.u_macro -0.322 ns}
                    {u_core.u_bank_b2.u_macro -0.215 ns}
   PASS antenna_strict  0 gates flagged, 0 more from 200 to 220 that may stand (base 2,689 s, ECO 2,532 s)
   PASS utilization 54.5%; decap 13.83%, 0 of 4,340 windows open; spares 2.09%, farthest flop 137 um
   PASS insertion_clk 3.442 to 4.216 ns without offsets (at most 4.34); skew_local 0 paths beyond their room
   PASS duty_sync (+0.889 ns at 55% duty, slow), scan_flush, reset_rtl, reset_netlist, xor_frontend

The strict check's runs on the final GDS are ant-04 (base) and ant-05 (ECO).
own-11 had found the same SRAM clock figures on the layout before the clock
slew stage.

Open: the SRAM clocks
---------------------

A session of its own on the final database with the sign-off command's slow
and fast parasitics gave each macro's offset against the mean clock of its
read registers, and the worst slack at its inputs (hold at the fast corner)
and at its read registers (setup at the slow corner):

.. code-block:: text

   macro       offset (ns)   input hold (ns)   read setup (ns)
   u_bank_a0   -0.155        +0.138            +0.887
   u_bank_a1   -0.349        +0.085            +1.335
   u_bank_a2   -0.105        +0.181            +1.043
   u_bank_a3   +0.083        +0.060            +0.852
   u_bank_b0   -0.113        +0.091            +0.857
   u_bank_b1   -0.119        +0.117            +0.975
   u_bank_b2   -0.203        +0.173            +1.066
   u_bank_b3   -0.105        +0.064            +0.974
   u_taps0     -0.357        +0.241            +2.284
   u_taps1     +0.269        +0.058            +1.808
   u_vec0      -0.213        +0.147            +1.850
   u_vec1      -0.288        +0.098            +2.551

The layout check reads the finish stage's extraction, so its offsets differ
from these by up to 0.03 ns. Each macro has its own clock gate on the macro
tree (clk_core), and its read registers sit on the register tree
(clk_core_regs). The closure stage takes delay out only where a clkdly chain
feeds a late macro's leaf directly; u_taps1's chains lie above its clock
gate, so nothing was taken out, and no stage adds delay in front of an early
macro. Delay in front of u_bank_a1 or u_vec1 would take their input hold at
the fast corner below zero unless hold is repaired with it, so the fix
belongs in the closing rounds. A trial in the same session, not a flow
stage, put sg13g2_buf_2 stages in memory between each early macro's leaf and
its A_CLK, with no wire on the new nets:

.. code-block:: text

   macro       stages   offset (ns)        input hold, fast (ns)
   u_bank_a0   1        -0.155 -> -0.058   +0.138 -> +0.096
   u_bank_a1   3        -0.349 -> -0.055   +0.085 -> -0.043
   u_bank_b2   2        -0.203 -> -0.006   +0.173 -> +0.096
   u_taps0     3        -0.357 -> -0.064   +0.241 -> +0.113
   u_vec0      2        -0.213 -> -0.017   +0.147 -> +0.061
   u_vec1      3        -0.288 -> +0.005   +0.098 -> -0.028

So the stages bring every early macro within the budget, and u_bank_a1 and
u_vec1 then need hold repair at their inputs; each new net to A_CLK also
needs its own diode (flow/macro_diodes.tcl). u_taps1, the late one, is not
covered by the trial. This is open, and it is why no release was made from
this layout.

CI
--

Run ci-06 is ``.ci/run`` on a clean clone of ce5b22c, with the sign-off runs
above beside it: it passed in 1,354 s. Run ci-07, the same on a clean clone of 71b597a
(the records and the comment of ``flow/clock_slew.tcl`` changed), passed in
1,251 s.

Not run
-------

The release runs (``--release``) and the hand-off of this layout were not
run, and ``runs/signoff.csv`` keeps release 1.2's record. The strict check
was not run on the GDS of release 1.2.
