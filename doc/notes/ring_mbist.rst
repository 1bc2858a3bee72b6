====================================
Register ring and memory BIST
====================================

1. Register ring
================

The register ring is a 104-bit shift register clocked by ``ring_clk``. It holds
the configuration of the core (tap count, loading factor, range start, datapath
reset and MBIST control) and returns a snapshot of the status counters. The
shift register, a 41-bit configuration shadow and a 63-bit status holding
register sit in the ``ring_clk`` domain (``rst_ring_n``). The configuration
registers that the core uses and the status snapshot sit in the ``clk`` domain
(``rst_core_n``). Both are in ``reg_ring``.

1.1 Frame
---------

A frame is a run of rising ``ring_clk`` edges with ``ring_sel`` high. Data is
shifted LSB first in both directions, and ``ring_do`` is the output of the
flop that holds bit 0. The edges of a frame are listed below.

==========================  ==========================================================
Rising ``ring_clk`` edge    Action
==========================  ==========================================================
First with ring_sel high    Capture. The shift register loads {status, configuration}
                            and bit 0 appears on ``ring_do``.
Edges 2 to 105              Shift. ``ring_di`` enters bit 103 and bit k of the read
                            value appears on ``ring_do`` after edge k + 1.
First with ring_sel low     Update. Bits 40:0 are copied into the configuration shadow
                            and a request is sent to the ``clk`` domain.
==========================  ==========================================================

A frame that writes must therefore hold ``ring_sel`` high for exactly 105
rising edges. A shorter or longer frame writes the shifted contents of the
register. A frame that only reads may be cut short, but its update still
writes the configuration bits that were in the register at that time, so a
read-only frame should shift the previous configuration back in.

The pin timing is given in the next table. It is the same in every mode except
scan shift.

==================  =====================================================
Signal              Timing at the pins
==================  =====================================================
``ring_clk``        10 MHz (100 ns), asynchronous to ``clk``
``ring_sel``        Sampled on the rising edge. Input delay up to 40 ns.
``ring_di``         Sampled on the rising edge. Input delay up to 40 ns.
``ring_do``         Changes after the rising edge. Output delay 40 ns.
==================  =====================================================

1.2 Bit map
-----------

Bit 0 is shifted out first. The fields are listed in the next table.

=======  ==================  ===  =========  ================================================
Bits     Field               Dir  Reset      Notes
=======  ==================  ===  =========  ================================================
6:0      tap_count           rw   64         Clamped to 4..64 when latched at a trigger
14:7     loading             rw   16         Diagonal loading factor
26:15    range_start         rw   0          First bin, in DDC samples after the mark
27       dp_reset            rw   0          Holds the front end and datapath in reset
28       mbist_run           rw   0          A rise starts an MBIST run, a fall aborts it
40:29    mbist_select        rw   all ones   One bit per macro, order in section 2.4
41       mbist_done          ro   0          Last run completed its March
53:42    mbist_fail          ro   0          One bit per macro, order in section 2.4
69:54    drop_count          ro   0          Dropped triggers, saturating
85:70    solve_cycles        ro   0          Last solve, saturating
102:86   sweep_cycles        ro   0          Last sweep, saturating
103      reserved            ro   0          Driven by a tie cell (``u_reserved_tie``)
=======  ==================  ===  =========  ================================================

The rw bits take effect at the update of the frame that writes them, all at
once. Values written into ro bits are ignored. The rw bits read back the value
of the last update.

1.3 Update handshake
--------------------

The update toggles a request flop in the ``ring_clk`` domain. The ``clk``
domain sees the toggle through a ``sync_2ff``. On the first ``clk`` edge at
which the synchronized request differs from its own acknowledge flop, the
``clk`` side loads its configuration registers from the shadow, copies the
status inputs into its snapshot register and toggles the acknowledge. The
acknowledge returns through a second ``sync_2ff`` clocked by ``ring_clk``, and
the ring side then loads its status holding register from the snapshot. The
shadow and the snapshot are multi-bit values that cross without synchronizers.
Each is held steady from its toggle until the next one, and the receiving side
loads it only after it has seen the toggle through two flops.

The latencies that follow from this are listed below.

=====================================================  ==================================
Step                                                   Latency
=====================================================  ==================================
Update edge to new configuration at the ``clk`` side   3 to 4 ``clk`` cycles (below 35 ns)
Update edge to status holding register loaded          3 to 4 ``ring_clk`` edges
=====================================================  ==================================

Frames must be separated by at least 8 rising ``ring_clk`` edges with
``ring_sel`` low, the update edge included. This leaves room for the
acknowledge to return (at most 4 edges) before the next capture, with margin
for a slow synchronizer resolution. Because the snapshot is taken at the
update, a frame returns the status as it was at the update of the previous
frame. Reading a status value after an event therefore takes two frames: one
whose update comes after the event, and one that shifts the result out.

1.4 Resets
----------

``rst_ring_n`` clears the shift register, the status holding register and the
toggle flops, and sets the shadow to the reset values of the bit map.
``rst_core_n`` sets the configuration registers to the same values and clears
the snapshot. Both come from ``rst_n`` only, so ``dp_reset`` and MBIST leave
the ring and its configuration untouched. While ``rst_ring_n`` is low the
shift register holds zero and ``ring_sel`` is ignored. If a frame ends while
the ``clk`` side is still in reset, its update is applied on the first
``clk`` edges after that side leaves reset.

2. Memory BIST
==============

The MBIST controller ``mbist`` runs March C- on every selected macro in
parallel. It broadcasts a 9-bit address, a one-bit data background and the
controls to all twelve wrappers. Each wrapper has its own comparator and sticky
fail flag next to its read register. The controller and its flags are reset by
``rst_core_n``.

2.1 Starting a run
------------------

A run starts at the ``clk`` edge after the update that changes ``mbist_run``
from 0 to 1. It sets ``mbist_active``, a flop on the free-running ``clk``.
``mbist_active`` opens the clock gate of the controller, holds the clock gates
of all twelve wrappers open and puts the datapath into its soft reset
(``rst_dp_n``), so that no unit accesses a macro while BIST owns it. The front
end keeps running, and triggers that arrive during the run are dropped and
counted. ``mbist_select`` is latched at the start. A macro whose bit is 0 gets
no BIST access, and its fail flag stays 0.

Leaving ``mbist_run`` at 1 after a run does not start another. The bit must be
written 0 and then 1 again, in separate frames.

2.2 Sequence
------------

Edges are counted from the ``clk`` edge E0 that sets ``mbist_active``. The
macros sample their inputs on the same edges. The sequence of a full run is
given below.

==================  ================================================================
``clk`` edge        Event
==================  ================================================================
E0                  ``mbist_active`` set, datapath reset asserted
E1                  Controller clock starts, selection latched, ``bist_clear`` issued
E2                  Fail flags cleared
E4                  First edge with ``A_BIST_EN`` high
E7 to E5126         5120 March accesses, one per cycle
E5129               First edge with ``A_BIST_EN`` low
E5131               ``mbist_active`` cleared, ``mbist_done`` set
E5133               ``rst_dp_n`` released
==================  ================================================================

No macro is accessed from E1 to E6 or after E5126, so every ``A_BIST_EN``
change has at least two idle edges on each side. A full run takes 5131 cycles,
or 44.5 us at 115.2 MHz. A run with fewer macros selected takes the same time.

The March elements are listed in the next table. The address runs over all 512
words of the 9-bit space in every element.

=======  =========  ===========  ========
Element  Order      Operations   Cycles
=======  =========  ===========  ========
M0       up         w0           512
M1       up         r0, w1       1024
M2       up         r1, w0       1024
M3       down       r0, w1       1024
M4       down       r1, w0       1024
M5       up         r0           512
=======  =========  ===========  ========

2.3 Abort
---------

Writing ``mbist_run`` to 0 during a run aborts it. If the abort is seen at
``clk`` edge U (the update), the last access is at U + 1, ``A_BIST_EN`` falls at
U + 5 and ``mbist_active`` is cleared at U + 7. The exit sequence always
completes, so the datapath never leaves reset while ``A_BIST_EN`` is high.
``mbist_done`` stays 0 after an abort, and the fail flags hold what was found
up to the abort.

2.4 Results
-----------

A fail flag is set when a word read by BIST differs from the data background
in any bit. It stays set until the next run starts. ``mbist_done`` and the
twelve flags are read through the ring, in the bit order given below.

=====  ============
Bit    Macro
=====  ============
0..3   u_bank_a0..3
4..7   u_bank_b0..3
8      u_taps0
9      u_taps1
10     u_vec0
11     u_vec1
=====  ============

2.5 Shallow macros
------------------

The tap and vector macros decode only 6 and 8 address bits. Each wrapper
enables ``A_BIST_MEN`` only while the broadcast address bits above its depth
are 0, and compares only the words that it read itself. Each macro therefore
sees each of its words exactly once per element, and a 64-word macro finishes
an element early and then waits.

2.6 Checks
----------

The controller and every wrapper contain an immediate assertion that no access
is made on the edge before, at or after an ``A_BIST_EN`` change. The wrapper
checks both ports (``men`` and ``bist_men``).
