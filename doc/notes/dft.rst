=====================
Scan and reset test
=====================

amf_chip is full scan. After synthesis every flop is a kit flop with
asynchronous reset (``sg13g2_dfrbp_*`` or ``sg13g2_dfrbpq_*``). The layout
flow swaps each one for its mux-D twin and stitches the twins into four chains
that share data pads with the ADC input and the video output. The MBIST logic,
the reset synchronizers and the clock-crossing synchronizers are scanned like
any other flop.

1. Scan ports
=============

The scan ports are listed below. Only test_mode and scan_en are dedicated pads.

===========  =============  ===========================================================
Signal       Pad            Function in shift
===========  =============  ===========================================================
test_mode    test_mode      1: clock gates pass the clock, reset synchronizers bypassed
scan_en      scan_en        1: flops load SCD, vid_data[3:0] carry the chain outputs
scan_in[i]   adc_data[i]    Head of chain i (i = 0 to 3)
scan_out[i]  vid_data[i]    Tail of chain i through ``u_scan_out_mux_<i>``
===========  =============  ===========================================================

``u_scan_out_mux_<i>`` are ``sg13g2_mux2_1`` cells instantiated in amf_chip.
A1 is tied low in the RTL and is joined to the last element of chain i by the
stitch. S is the scan_en pad, so vid_data[3:0] keep their function while
scan_en is low.

2. Shift mode
=============

In shift, test_mode and scan_en are held at 1 and clk, adc_clk and ring_clk
are driven in phase at 20 MHz (50 ns period, rising edge first). rst_n must be
held high. Scan-in data changes after the falling edge and scan-out is
strobed before the next rising edge. Every chain starts on adc_clk flops
(section 3.2). A chain of N flops returns bit k on the strobe before pulse
k + N, except the chain that holds the falling-edge vid_clk divider, which
shifts one cycle less (section 3.2).

3. Chains
=========

3.1 Clock domains
-----------------

The stitch finds the domain of each flop by tracing its clock pin back to a
clock pad through buffers, inverters and clock gates. Flops behind a gate
(the SRAM wrappers, MBIST, solver, lanes, video FIFO entries and gates that
synthesis inferred) belong to the domain of the gate's input clock. The
domains are clk, clk_fall (the vid_clk divider, which is clocked through an
inverter), adc_clk and ring_clk.

3.2 Order and balance
---------------------

Every chain starts with the adc_clk flops, cut by height into four
segments, each entered from whichever end lies nearer its scan-in pad. The tester drives the scan inputs against the in-phase
clocks with no minimum delay, so the head's clock insertion must be covered by
delay on the scan branch. Behind the clk tree (about 4 ns at the slow corner)
that needed more than the functional one-period bound left, and chain heads
on clk missed shift hold by up to 3.53 ns (run signoff-01). The adc_clk tree
is about 1.4 ns deep, and shift-mode hold repair adds the delay on the scan
branch only. The falling-edge divider headed chain 0 at first, on the pad
that also feeds an ADC bus flop. Shift hold repair for that flop put its delay
ahead of both loads and pushed the divider's scan input past the functional
bound from adc_data[0] (run eco-06: -0.56 ns), so the divider now follows the
adc_clk segment of its chain.

The clk flops are split into four horizontal bands of the core, sized so that
every chain has the same number of flops to within the size of one unit. The
divider (clk_fall) and the ring_clk domain are each kept whole in the
lightest chain, the divider ahead of the clk band and ring_clk after it. A
rising-edge flop hands its bit to a falling-edge one within the same pulse, so
that chain shifts one cycle less than its flop count. The stitch report gives
each chain's cycles, and the scan flush uses them.
Within a segment, flops are ordered in horizontal strips of alternate
direction, about two flop pitches high, with an even strip count so that the
chain returns to the west side where the scan pads and the scan-out
multiplexers are placed.

The chains of the current layout are listed below (``scan_chains.rpt`` of
the flow's global placement stage).

=====  =====  ======  ==============  ============================  =======  ========
Chain  Flops  Cycles  Scan in         Domains in order              Latches  Wire
=====  =====  ======  ==============  ============================  =======  ========
0      1383   1383    adc_data[0]     adc_clk, clk, ring_clk        2        35.5 mm
1      1383   1383    adc_data[1]     adc_clk, clk                  1        28.8 mm
2      1383   1383    adc_data[2]     adc_clk, clk                  1        31.1 mm
3      1382   1381    adc_data[3]     adc_clk, clk_fall, clk        0        34.8 mm
=====  =====  ======  ==============  ============================  =======  ========

The scan flush of the final netlist of run touch-02 shifts all four chains
with these cycle counts (``SCAN FLUSH PASS``).

3.3 Lockup latches
------------------

Where a chain passes from one domain to another, an ``sg13g2_dllrq_1`` is
inserted between the last flop of the launching domain and the first flop of
the next. GATE_N is the launching flop's clock net and RESET_B is tied high by
its own ``sg13g2_tiehi``. The latch is transparent while the launching clock
is low, so the capturing domain sees the new bit half a period late and skew
between the clock trees of up to half a period cannot cause a hold failure.
Latches are named ``scan_lockup_<chain>_<n>``.

No latch is inserted between the falling-edge divider and the clk flops behind
it. The divider launches half a period before the next rising edge of the same
clock, which already gives that margin. A latch clocked by the divider's
inverted clock would open on the capture edge and race it.

3.4 Constraints of the scan pins
--------------------------------

The kit's scan flop has no SCE condition on its timing checks, so each mode
removes the check of the data pin that it does not select. In func and mbist
every register-to-SCD hop is bounded to one core period without clock
latency and has no hold check, adc_data[0] to [3] reach their adc_clk heads under the bus's own input
delay. In shift the SCD pins are timed in full, and the D pins keep
their setup check and the hold check of paths from the ports. The flow's repair rounds on the routed database time
shift in a session of their own (``flow/eco.sh``), so that hold on the scan
paths is repaired there.

3.5 Synchronizers
-----------------

A synchronizer first stage (``stage1_q`` in ``sync_2ff`` and ``reset_sync``)
is always stitched directly into its own second stage. Its output then feeds
exactly one flop, as the crossing check requires, and no chain can end on a
first stage. The stitch stops with an error if a chain would end on one.

4. Test-mode reset bypass
=========================

In test_mode each ``reset_sync`` passes the rst_n pad straight to its output,
so every flop of the core is reset by rst_n alone and scan can control the
reset. The two flops inside each ``reset_sync`` are cleared by ``rst_in_n``,
which for the fe, dp and adc synchronizers also contains the dp_reset and
mbist_active flops. Those are scan flops, so in shift a 1 passing through
either of them clears six flops of the chain. The clear of the synchronizer
flops must therefore also be bypassed in test_mode (``test_mode ? rst_pad_n :
rst_in_n``). Until then the flush fails on the chain that holds these flops.

5. Clock gate test enable
=========================

Every clock gate is an ``sg13g2_slgcp_1`` with SCE joined to the test_mode pad,
so in test_mode each gate passes its clock whatever its enable. The RTL gates
in the ``clock_gate`` wrapper get test_mode from their instance. Gates that
Yosys infers have SCE tied low, and these are joined to test_mode by
``flow/scan_replace.tcl``, which also removes a tie cell that is left without
loads. The same step joins any gate whose SCE is undriven.

6. Flow steps
=============

Two scripts of the layout flow insert the scan logic. Both work on the loaded
database through odb.

===========================  ===========================================  ========================================
Script                       Point in the flow                            Work
===========================  ===========================================  ========================================
``flow/scan_replace.tcl``    After macro placement and row cutting,       Swaps flops for ``sg13g2_sdfrbp*`` twins
                             before the power grid                        (same drive), SCE to scan_en, clock gate
                                                                          SCE to test_mode
``flow/scan_stitch.tcl``     After global placement, before detailed      Orders and connects the chains, inserts
                             placement                                    lockup latches, writes the reports
===========================  ===========================================  ========================================

The swap runs by odb because OpenROAD's ``scan_replace`` crashes on this kit
once the power grid exists. The flops keep their instance names.

The stitch writes two files into ``$FLOW_DIR`` (or ``$RESULTS_DIR``, default
``build/flow``). ``scan_chains.rpt`` has one row per chain (flops, latches,
estimated wire, scan ports, domain crossings) and the flop count of each
domain. ``scan_chains.lst`` lists every chain element in shift order, scan_in
first, with its domain.

7. Checks
=========

7.1 Scan flush
--------------

``scripts/scan_flush NETLIST [REPORT]`` simulates shift mode on a netlist
written by the flow. The report defaults to ``scan_chains.rpt`` beside the
netlist. Cell models come from the slow-corner Liberty functions, with the
clock gate and the signal pads modelled in ``scripts/scan_cells.v``. SRAM
macros are empty and physical-only cells get empty modules. The bench
(``scripts/scan_flush_tb.sv``, built with Verilator) shifts random bits into
all four chains for the longest chain plus 512 cycles. Every bit at scan-out
must equal the bit shifted in exactly the reported length earlier. A chain
that fails is reported with the length that fits, or with none. The script
exits with 0 only after ``SCAN FLUSH PASS``. It takes about a minute, most
of it in the Verilator build.

7.2 Four-state reset check
--------------------------

``scripts/reset_xcheck [RTL_DIR]`` simulates the RTL (default ``rtl/``) in
Icarus with the kit's Verilog models of the pads, cells and SRAMs. Every flop
starts at X. All three clocks run at their functional rates with unrelated
phases, test_mode and scan_en are 0, rst_n is low for 1 us and then released,
and the run ends at 4 us. From 100 ns on, vid_clk, vid_valid and ring_do must
never be X or Z and vid_data must be 0 on every edge of clk. The script exits
with 0 only after ``RESET XCHECK PASS``.

7.3 MBIST simulation
--------------------

``scripts/mbist_gatesim NETLIST`` runs MBIST on a netlist of amf_chip through
the register ring, in the order given in the integration notes, section 6.1.
Logic, flops, the clock gate and the pads are modelled as for the scan flush,
and the SRAMs by the kit's functional Verilog models. The bench
(``scripts/mbist_gatesim_tb.sv``, built with Verilator) releases rst_n after
1.2 us, starts a march on all twelve macros with frame A, sends frame B
44.6 us after the update of frame A and reads the status with frame C. It
probes the BIST pins of the twelve macro instances, which the script finds by
name in the netlist. The run passes when all of the following hold:

- frame A returns the reset value,
- frame C returns mbist_done 1, mbist_fail 0x000 and the configuration of
  frame B,
- each macro takes 5 x depth BIST writes and as many reads, sees A_BIST_EN
  high on 5,125 of its clock edges and never has A_MEN high at the same time.

A second run of the same build forces one bit of a macro's read register.
The default is bit 17 of u_bank_a2 stuck at 1, and ``MBIST_FAULT`` (for
example ``u_taps1:42:0``) selects another. That run passes only when
mbist_fail names that macro alone and the access counts are unchanged. The
script prints an ``MBIST GATESIM PASS`` or ``FAIL`` line for each run and
exits with 0 only when both pass. Each run is cut off after 15 minutes, and
both together take about two minutes, most of it in the Verilator build.

7.4 Hand-off simulations
------------------------

``scripts/handoff_sims`` runs the MBIST simulation and the scan flush on the
two handed-off netlists, ``final.v`` of ``FLOW_DIR`` with its
``scan_chains.rpt`` and ``final.v`` of ``ECO_DIR`` (defaults ``build/flow``
and ``build/eco``). The metal-only change restitches nothing, so the ECO
netlist is flushed against the base report unless ``ECO_DIR`` holds its own.
A missing base netlist or report stops the script, and the ECO part is
skipped with a message when ``ECO_DIR`` has no ``final.v``. The logs are kept
in ``HANDOFF_DIR/base/sims`` and ``HANDOFF_DIR/eco/sims`` (default
``build/handoff``) and the builds in ``build/handoff_sims``. For each netlist
the script writes ``handoff/base/sims.txt`` or ``handoff/eco/sims.txt``,
which gives the netlist checksum, both MBIST runs with the fault and its
outcome, the access counts and every chain with its flops, shift cycles, bits
checked and result. It exits with 0 only when every run passes and every
line of the summary was found in the logs. ``scripts/handoff`` clears
``handoff/`` and ``HANDOFF_DIR``, so this script must run after it. The two
netlists take about six minutes.

7.5 Results
-----------

The scan and reset results below are from the trial layout. The MBIST and
hand-off results are from the synthesized netlist and from netlists written
from the globally placed database (``global.odb``) and the globally routed
one (``grt.odb``).

=====================================================  =======================================
Input                                                  Result
=====================================================  =======================================
reset_xcheck on ``rtl/``                               PASS, 899 samples, no X
reset_xcheck, vid_clk divider without reset            FAIL, vid_clk X on all 899 samples
scan_flush, RTL as it stands                           FAIL on chain 2 (reset synchronizers)
scan_flush, synchronizer clear bypassed in test_mode   PASS, all four chains
scan_flush, same netlist after clock tree synthesis    PASS, all four chains
scan_flush, same netlist with one SCD tied low         FAIL on chain 1, no length fits
mbist_gatesim on ``synth.v``                           PASS, stuck bit caught, mbist_fail 0x004
mbist_gatesim on the netlist of ``global.odb``         PASS, stuck bit caught, mbist_fail 0x004
mbist_gatesim, same, ``MBIST_FAULT=u_vec1:63:0``       PASS, stuck bit caught, mbist_fail 0x800
mbist_gatesim, same, u_bank_a2 fail flop D tied low   FAIL, stuck bit not caught, mbist_fail 0x000
mbist_gatesim, netlist missing                         FAIL, netlist not found
handoff_sims, netlist of ``grt.odb`` as the base       PASS, both MBIST runs and all four chains
=====================================================  =======================================
