# dassie-amf

dassie-amf is the burst-referenced adaptive matched filter of a magnetron
marine radar receiver, a full chip in IHP SG13G2. It takes 14-bit IF samples
at 57.6 MSPS, mixes them down to 12-bit I/Q at 28.8 MS/s, captures each
transmit burst as a replica, solves a diagonally loaded least-squares
mismatched filter for it by Levinson recursion, filters the 2,048-bin sweep
that follows on two complex MAC lanes (four in the derivative amf_chip4), and
sends 16-bit magnitude video to the display processor. The core runs at 115.2 MHz. The chip holds twelve SRAM
macros and a 60-pad ring and is placed and routed flat.

![Routed amf_chip](flow/amf_chip_routed.png)

The routed chip of build rel-05 is shown above: the layout with the antenna
diodes at the SRAMs and the clock slew stage (commit ce5b22c), which is not
yet signed off (section below). Set B banks sit at the bottom, then the lane
channel, set A banks, the tap memories, the solver band and the vector
memories at the top, with the empty keep-out at the northeast core corner.
`make picture` writes it and the placement picture, flow/amf_chip_place.png.

## Antenna diodes at the SRAMs

The final GDS of release 1.2, checked with the kit's antenna deck counting a
diode or driver only from the metal layer that joins it to the gate, has one
gate over the limit: u_core.u_vec1.u_macro/A_BIST_ADDR[5] (net net7353), 233
on Metal4 against 200, in the base and the ECO layout alike. Sign-off and
`check_antennas` pass it, because the SRAM's LEF gives only part of the
macro's own wiring to the gate (up to 41% of the limit), and the kit's deck
counts any diffusion on the net as a diode on every layer.

- flow/macro_diodes.tcl puts an sg13g2_antennanp on the net of every SRAM
  input and of every cell input that an SRAM output drives. Placement adds
  them before legalization, set out in rows from the macro edge under the
  pins, and the clock pins get theirs after the tree. Global-route repair,
  the ECO sessions, the touch-up and the closure add the diodes that a new
  net lacks before they route (within 25 um at placement and global route,
  150 um later, since the rows beside an SRAM are full by then).
- The own checks add scripts/check_antenna_strict.py, the kit's deck from a
  copy edited at run time so that a diffusion protects a gate only from the
  layer that joins it, on each final GDS. A cumulative ratio from 200 to 220
  may stand, and such gates are listed with their figure. Its probe in `make
  test` draws gates on Metal1 plates and fails unless the check flags the
  bare gate and the one whose diffusion is joined over Metal2, passes the one
  with a diode and lets one at 210 stand; with the deck unedited, or the bar
  at 200 or 500, the probe fails.

- flow/clock_slew.tcl, a stage after the vid_clk delay stage (`make
  clkslew`), reads the sign-off command's typical parasitics and gives the
  driver of every register clock pin over 135 ps the next sg13g2_buf size,
  then routes the touched nets again. It was added because the first
  sign-off run of the new layout failed its clock check on three solver
  register clock pins at up to 164 ps against 150 ps (signoff-10).

The layout with the diodes was built from an empty build folder (run rel-05,
every stage from synthesis on; the netlists are those of v1.2), through the
ECO stage at e003a97 and the closing rounds, delay stage, clock slew stage,
finish and GDS at ce5b22c. On that layout the sign-off command passes every
check of both levels (signoff-11 and signoff-eco-07, with --record), and the
strict antenna check flags no gate on either GDS. It is not signed off at
the project's targets: the own layout check finds seven of the twelve SRAMs
clocked more than 0.15 ns from the registers that read them (worst -0.350
ns), so no release was made from it, and release 1.2's layouts, with the
reported antenna fault, remain the released ones. No release run or
hand-off was made of it, and runs/signoff.csv keeps release 1.2's record.
The figures come from these runs, recorded in
runs/antenna-01-sram-diodes.rst:

| Run | What was run | Result |
|---|---|---|
| ant-probe-01 to -04 | the probe with the project's check; with the deck unedited; with the standing bar at 200 and at 500 | probe passes; fails; fails; fails |
| place-09 | placement with the diodes | 2,590 diodes; setup -0.788 ns, hold -0.166 ns before the tree |
| grt-07 | global route | 478 more diodes; 0 overflow; setup -0.006 ns, hold +0.029 ns after repair |
| route-05 | detailed route | 0 violations, 0 antenna violations (check_antennas) |
| ant-01 | strict check on a stream of route-05 | 0 gates flagged (37 min) |
| eco-10 | ECO stage with a reach of 25 um throughout | stopped in round 3: each session added diodes to the same pins (1,335 in one), up to 8 on a net |
| eco-11 | ECO stage at e003a97 | 40 diodes added; setup -0.536 ns (tap_rd_buf to A_REN of u_taps0), hold +0.003 ns, shift hold -0.049 ns |
| ant-02 | strict check on a stream of eco-11 | 4 gates of two cells on the scan enable branch net5420 at 202 and 203, which may stand; none at an SRAM |
| closure-04 | three closing rounds on the sign-off parasitics | setup -0.719 ns before round 1, +0.058 ns after round 2, round 3 found nothing to repair; hold +0.050 ns; shift hold +0.001 ns |
| signoff-10, own-11 | sign-off with --record and own checks of that layout (stopped in DRC) | clocks FAIL: 3 register clock pins at up to 164 ps against 150 ps at the typical corner; setup +0.002 ns; ant-03 (strict check, base GDS): 0 gates flagged; layout check FAIL on the SRAM clocks |
| clkslew-01 | the clock slew stage at ce5b22c, then finish and GDS | one sg13g2_buf_8 made sg13g2_buf_16, 2 nets routed again, 0 violations |
| signoff-11, signoff-eco-07 | `signoff run ... --record` of both levels on the final layouts | SIGNOFF PASS, 29 checks (DRC 5,808 s); SIGNOFF PASS, 31 checks, the frozen layout and the overflow fault among them (DRC 5,317 s); setup +0.0017 ns, hold +0.039 ns on both |
| own-12 | own checks of both final layouts | layout check FAIL on both: sram_clock, 7 of 12 macros off, worst -0.350 ns; every other own check passes; strict antenna check (ant-04, ant-05): 0 gates flagged, none from 200 to 220; the same |

## Release 1.2

Release 1.2 is tag v1.2. It corrects two timing checks
of release 1.1, both in the constraints that the base, its ECO and amf_chip4
share, and builds a new layout under them:

- clk may have a duty cycle of 45% to 55%, but every mode timed it at 50%.
  Every transfer between a rising and a falling edge of clk, and from clk to
  vid_clk, now carries another 5% of the period (0.434 ns in func and mbist,
  2.5 ns in shift). On release 1.1's layout the half-cycle path from the
  vid_clk divider to video_idle had +0.373 ns at 50% and -0.061 ns at 55%
  (own check, run rebuild-02).
- The exceptions of the soft-reset synchronizers and of the vid_clk divider's
  release stages named every pin of both stages, so the hop from the first
  stage to the second had no hold check in any mode. They now name the
  stages' clear pins alone. On release 1.1's layout those three hops held
  with +0.173 ns or more at the fast corner (rebuild-02).
- The clock tree stage clocks the falling-edge divider from the root of the
  clk tree through five repeaters, since clk's falling edge leaves the pad
  0.74 ns after its rising edge at the slow corner and the divider at its leaf
  missed the 55% half period by 0.33 ns (run cts-07). From the root it came
  1.55 ns before the mean clock of the clk port registers in shift, against
  the sign-off command's 1.5 ns (run release-03), so a new stage after the
  closing rounds (flow/vidclk.tcl, `make vidclk`) puts five 0.11 ns delay
  stages in front of it.
- The own checks add scripts/check_duty_sync.tcl (worst fall-to-rise path of
  clk at 55% duty, setup and hold of every synchronizer hop), whose probe in
  `make test` fails it on the constraints of release 1.1.

Every stage from the floorplan on ran again from an empty build folder (run
rel-04, commit fa04351), and the delay stage and the finish then ran on its
closed database (commit 1d7ba87). The synthesized netlists are those of v1.1. The
metal-only ECO of the sticky overflow bit (eco/sticky_overflow.patch,
flow/eco_metal.tcl) is applied again on the new base layout; no earlier ECO
script or patch is left unused. No stage input has changed since 1d7ba87.
A clean build of this release was not repeated here; rebuild-02 repeated
release 1.1's final database, DEF and netlist byte for byte at the pinned
thread counts (SHA-256 equal to v1.1's handoff/base/inputs.sha256). The figures below come from the layouts built from that
commit and from these runs; their record is
runs/duty-01-duty-and-synchronizers.rst:

| Run | What was run | Verdict |
|---|---|---|
| rel-04 | `make gds` from an empty build folder at fa04351, every stage from synthesis on | built; closure setup +0.083 ns, hold +0.043 ns |
| signoff-09 | `make signoff SIGNOFF_ARGS="--record --release"` on it | SIGNOFF ERROR on both at once (a release compares with the record, so one run can't write it); its own checks (own-09) pass |
| release-03 | `signoff run signoff/amf_chip.toml --release` on it | clocks FAIL, 32 of 33: in shift the divider 1.55 ns before the mean of the clk port registers (limit 1.5); stopped there |
| vidclk-01 | the new delay stage (`make vidclk`, 1d7ba87), then finish and GDS | 5 stages in front of the divider, 7 nets routed again, 0 violations |
| release-04, release-eco-03 | `make signoff SIGNOFF_ARGS=--release` on the final layouts | every check passes but record: excepted endpoints 28,289 against the 28,325 of 1.1 (narrower exceptions), and a signal-wire figure of 3.5e-10 um against -1.2e-10 |
| own-10 | own checks of that `make signoff` on both layouts | every check passes on both |
| record-02 | `signoff run ... --record --only` with the checks that measure those figures (sdc, constrained, exceptions, routing, goals), on both | runs/signoff.csv renewed for those figures |
| release-05 | `signoff run signoff/amf_chip.toml --release` | SIGNOFF PASS with the release bars, 30 checks, record 24 of 24; every figure equals release-04's |
| release-eco-04 | `signoff run signoff/amf_chip-eco.toml --release` | SIGNOFF PASS with the release bars, 32 checks, the frozen layout, the overflow fault and the record (24 of 24) among them |
| handoff-03 | `make handoff` on both final layouts | every view written and read back; MBIST, its fault run and the scan flush pass on both netlists |
| duty-probe-02 | `make duty-sync-probe PROBE_STAGE=final` on rel-04 | the check finds the 1.1 constraints 0.434 ns optimistic and six hop checks untimed, and passes on the project's |
| rebuild-02 | `make finish` on a checkout of v1.1, then the own duty check under both constraint sets | release 1.1's layout again (closure +0.078 ns); -0.061 ns at 55% duty |

Release 1.1 (tag v1.1, run rel-03, records in runs/release-02-clean-build.rst)
is superseded: its layout was signed off under the constraints above that
left the duty cycle and the three hops untimed.

## Four-lane derivative amf_chip4

amf_chip4 is the released chip with four convolution lanes in place of two,
so that a 64-tap filter fits the 3 kHz trigger interval in its solve and its
sweep. It has the same pads, pins, memories, clocks, modes and port budgets
as amf_chip, and carries the sticky overflow bit of the ECO as ordinary logic,
since it is built from the ECO's RTL with the define AMF_LANES=4
(designs/amf_chip4.json). It builds beside the base in build/amf_chip4 with
`make LEVEL=amf_chip4 gds` and is judged by signoff/amf_chip4.toml, which
includes the locked signoff/amf_chip4.limits.toml.

**amf_chip4 is not signed off.** Its first full pass, built again under
release 1.2's constraints and clock tree (commit fa04351), reached GDS and a
whole sign-off run with --record (run c4-signoff-03, SIGNOFF OPEN: 27 checks
pass, and slack, clocks and electrical fail on the rows of signoff/pending).
The pass leaves out the ECO and closing rounds and the vid_clk delay stage,
which a later pass adds. Its figures below come from the runs of fa04351
(runs/duty-01-duty-and-synchronizers.rst) where they name c4-signoff-03,
c4-finish-03 or own-c4-03, and from the first build of the pass, at fbce951
(runs/chip4-01-first-pass.rst), where they name earlier runs. With the
default lane count the synthesized netlists of amf_chip and amf_chip-eco
have the same SHA-256 as v1.1's and every two-lane bench run prints the same
FIGURE lines (run rebuild-01).

![Placed amf_chip4](flow/amf_chip4_place.png)

The placed derivative is shown above (run c4-place-01). The bands follow
release 1.1, and the extra height of the 3,023 x 2,418 um die goes to the lane
channel between the bank rows; flow/amf_chip4_routed.png shows the routed
first pass as built at fbce951 (run c4-finish-02).

| Target | Required | amf_chip4 (run) |
|---|---|---|
| 64-tap solve and sweep, cycles | at most 38,400 each | 14,400 and 32,784 (c4-bench) |
| 24-tap solve and sweep, cycles | at most 12,000 and 38,400 | 2,643 and 12,304 (c4-bench) |
| Workload at 3 kHz | every 64-tap trigger accepted, video checked | 4 of 4 accepted, drop_count 0, 8,192 bins checked, peak window 372.1 to 446.7 us (c4-bench) |
| Sticky overflow fault | caught at four lanes | unpaced_lanes fails taps4_7 (c4-faults) |
| Cell count | at most 119,000 | 113,360 synthesized; 58,049 logic cells, 789,306 um2 (c4-synth-01) |
| Die aspect | 1.245 to 1.255 | 1.2502, 3,023 x 2,418 um (c4-signoff-03) |
| Routed cell area, utilization | 53% within two points | 1,054,339 um2, 51.8% (c4-finish-03, layout check); 53% gives about 3,000 x 2,400 um |
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | -1.111 ns, 101 endpoints, all in the solver MAC (c4-signoff-03) |
| Hold, every mode and corner | >= 0 | func -0.163 ns (ring shift to shadow, slow), -0.022 ns (fast); shift -0.760 ns from the adc_data inputs (c4-signoff-03) |
| Slew, capacitance, fanout; clocks | Liberty and SDC limits; 150 ps, port skew | 14 slew pins (3.196 ns on u_conv_array.tap_i[4]), one clock root buffer with fanout 16; 237.96 ps on 4 ring_clk pins at typical; in shift the vid_clk divider 1.63 ns before the mean of the clk port registers against 1.5 ns (c4-signoff-03) |
| Half-cycle paths at 55% duty, synchronizer hops | own duty check | +1.817 ns (slow), +2.937 ns (fast); 17 hops, all timed, worst hold +0.149 ns (own-c4-03) |
| IR drop at the peak workload | 1.6% per rail | 0.489% (5.87 mV) at 95.96 mW (c4-signoff-03) |
| Routing, antenna, DRC with density, LVS | clean | clean, signal wire above Metal5 0 um (c4-signoff-03) |
| Bench, coverage, mutants, gate simulation | every run, 90%, bars | 16 of 16; 99.04% lines, 98.32% branches; 100% and 90% of control mutants; 22 of 22 on both netlists (c4-signoff-03) |
| Crossings, equivalence, structure, size, macros, grid, placement, goals | pass | pass (c4-signoff-03) |
| Decap, spares, keep-out, insertion, SRAM clock | specification 7.5 and 12 | 14.07%, 0 of 5,103 windows open; 2.19%, 132 um; keep-out empty; 3.470 to 4.059 ns; +0.104 ns (own-c4-03) |
| Local skew | within each path's room | 40 setup and 15 hold paths beyond their room, all on the failing paths (own-c4-03) |
| Scan flush, four-state reset | own checks | pass: four chains of 1,585, 1,585, 1,585 and 1,583 flops; RTL and netlist, 0 errors (own-c4-03) |

Open for the derivative (signoff/pending, all from run c4-signoff-03):

- amf_chip4:slack, the setup, hold and shift-hold misses above. The solver
  MAC's worst path ends in a nand3_1 driving a long net into eight product
  bits; the hold and shift-hold misses are of the kind that the base's ECO stage
  and its shift session repair.
- amf_chip4:electrical and amf_chip4:clocks, the slew, fanout, ring_clk slew
  and shift port skew misses above; the last is what the base's vid_clk
  delay stage mends.
- amf_chip4.layout.skew_local (own layout check), on the same failing paths.
- Not run on the derivative: the base's ECO rounds, shift-hold session,
  closure stage and vid_clk delay stage, the hand-off views, and the release
  bars.
- Weaknesses: the bench's video monitor takes a rising vid_clk at time zero,
  before the power-on reset, so the final netlist of run c4-signoff-01 failed
  its gate simulation from one start state (seed2) and that of c4-signoff-02
  passed only because it starts in another; the bench is locked for the
  derivative. The control mutant of lane 3's m2_valid reset survives at four
  lanes. The tapchange case's refused trigger has 1,924 cycles of margin in
  the model at four lanes. The die area of the first pass (2,999 x 2,399 um at
  53%) is taken before the closing rounds add buffers.

## Targets and results

The table gives each target with the figure of release 1.2. Base figures are
from run release-04, the ECO's from run release-eco-03, both on the layout of
run rel-04 with its delay stage (vidclk-01), and from the own checks of the
same `make signoff` (own-10). runs/duty-01-duty-and-synchronizers.rst has the
record.

| Target | Required | Base (release-04) | ECO (release-eco-03) |
|---|---|---|---|
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | +0.082 ns | +0.082 ns |
| Hold, func, shift and mbist, all three corners | >= 0 | +0.043 ns (func, fast) | +0.041 ns |
| clk duty cycle 45% to 55%: half-cycle paths | timed at both ends, met | +0.864 ns at 55% (video_idle, slow), +2.503 ns (fast) | +0.859 ns, +2.501 ns |
| Synchronizer hops, stage 1 to stage 2 | setup and hold timed in every mode, met | 17 hops, worst hold +0.141 ns (fast), +0.399 ns (slow) | the same |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (electrical, 28 items) | no miss |
| Port budgets, constraints, clocks, corners, exceptions | signoff checks | pass (clocks 33 of 33) | pass |
| Local skew, launch to capture | within each path's slack (specification 7.5) | 0 paths beyond their room; worst hold-side 0.279 ns with 0.506 ns slack | the same |
| ADC and video port registers | windows of specification 7.5 | -1.529 to -0.078 ns; +0.407 to +1.358 ns | the same |
| SRAM clock against its read registers | within 0.15 ns | -0.108 ns | -0.105 ns |
| clk insertion without useful-skew offsets | at most 4.34 ns | 3.379 to 3.994 ns (4.447 ns with offsets) | 3.382 to 3.998 ns |
| Useful skew | at most 6 stages a chain | 15 chains, 38 buffers, 6 stages, 0.691 ns | the same |
| clk spread (recorded) | no limit, specification 7.5 | 1.069 ns, 0.616 ns without offsets | 1.065 ns, 0.616 ns |
| Cell count | planned 45,133 at LANES = 2, ceiling 62,000 | 45,130 logic cells; 87,766 synthesized cells with ABC's buffers | 45,024 logic cells, 87,596 synthesized cells of the ECO RTL (equivalence target) |
| Utilization | 53% within two points | 52.4% (sign-off), 53.8% with spares and tree (layout check) | as base |
| Die | at most 6,690,000 um2, aspect 1.245 to 1.255 | 2,892 x 2,313 um, 6,689,196 um2, 1.2503 | as base (frozen) |
| IR drop at the peak workload | 1.6% per rail | 0.46% (VSS 5.51 mV), VDD 0.38% (4.51 mV), at 83.3 mW | 0.46% (5.51 mV) at 83.3 mW |
| Routing, antenna, DRC with density, LVS | clean | clean (DRC with density 1,333 s) | clean (1,280 s), frozen placement and front-end layers pass |
| Bench, coverage, mutants | every run, 90%, bars | 16 of 16 items; 99.09% lines, 98.59% branches; 100% and 95% of control mutants | 16 of 16 items; 99.10% lines, 98.60% branches; the overflow fault fails the bench as it must |
| Gate simulation | every run on both netlists | 22 of 22 | 22 of 22 |
| Crossings, equivalence, structure, size, macros, grid, placement | pass | pass | pass |
| Decap | 8% of rows, no 150 um window of logic without it | 14.02%; 0 of 4,370 windows open | as base |
| Spare cells | about 2%, every flop within 150 um | 2.14%, 137 um | 2.13% free, 146 um to groups with every kind free (one group in use) |
| Scan flush, four-state reset | own checks | pass: four chains; RTL and netlist, 899 samples, 0 errors | pass, against the base chains |
| MBIST and scan on the netlist | hand-off | pass: March C- on all twelve macros, a stuck bit of u_bank_a2 gives mbist_fail 0x004 alone; chains of 1,383, 1,383, 1,383 and 1,382 flops (handoff-03) | pass, the same (handoff-03); sticky flop slack +6.214 ns setup, +0.350 ns hold into D |
| Front-end XOR against the base GDS | no difference | - | front-end layers identical (own-10) |
| Release bars | nothing open | pass (release-05) | pass (release-eco-04) |

## Status

Closed in release 1.2:

- clk's half-cycle paths are timed at both ends of the 45% to 55% duty range
  in every mode, and the falling-edge vid_clk divider is clocked from the root
  of the clk tree, with a delay stage that keeps it within the shift port
  skew, so that they meet it (+0.864 ns at 55%, own-10).
- The hop from the first to the second stage of every synchronizer keeps its
  setup and hold checks in every mode (17 hops, worst hold +0.141 ns at the
  fast corner, own-10).
- The own checks cover both (scripts/check_duty_sync.tcl), and their probe
  in `make test` fails them on release 1.1's constraints.
- The lane count is the design file's define AMF_LANES (2 by default), which
  the bench, the reference model and the case generator follow, with a case
  folder for each lane count (tests/cases, tests/cases/lanes4). The
  synthesized netlists are still those of v1.1 (runs rebuild-01 and rel-04).
- The four-lane derivative amf_chip4 has its design file, sign-off
  configuration with its locked limits, build folder, CI part, trial
  synthesis, floorplan and first full pass to GDS and a whole sign-off run
  (section above).
- The interface, specification, integration and unit notes state the chip's
  behaviour where they had it wrong or left it out: the start of vid_clk
  after a reset, the repetition condition S + 133 <= T, when a trigger is
  judged against a running capture, which resets clear solve_cycles and
  sweep_cycles, an MBIST abort after the last march access, the scale of the
  video word, the replicas and peaks of the solver's accuracy bound, the test
  enables of inferred clock gates, and port budgets after the clock tree.

Closed in release 1.1: one `make signoff` for both layouts and their own
checks; the last decap window; the clock skew budget of specification 7.5
with the SRAM clock step of the closure stage; the ECO's spare group; LEF and
Liberty views and netlist simulations in the hand-off; the moved-cell XOR
probe; CI through `make test` (runs/release-02-clean-build.rst).

Open: the layouts of release 1.2 break the antenna rule at
u_core.u_vec1.u_macro/A_BIST_ADDR[5] (233 against 200 on Metal4), which
neither sign-off nor check_antennas sees. The layout with the SRAM diodes
(section above) clears it on the strict check and passes the sign-off
command, but misses the SRAM clock budget of specification 7.5 (within
0.15 ns of the read registers): seven macros are off, six of them early by
0.155 to 0.357 ns (u_taps0 the worst) and u_taps1 late by 0.269 ns. The
closure stage only takes delay out in front of a late macro's leaf, where a
delay chain feeds it; it adds none in front of an early one, and u_taps1's
leaf has no chain to take out. Delay in front of an early macro moves its
input hold at the fast corner, which is +0.085 ns at u_bank_a1, so the fix
belongs in the closing rounds, with their hold repair, and needs the closure
and every later stage again. The two misses stand as rows
amf_chip.layout.sram_clock and amf_chip-eco.layout.sram_clock in
signoff/pending, beside the rows of amf_chip4's first pass, which was built
before the diodes and has not been given the strict antenna check.
Weaknesses of the antenna fix: where the rows beside an SRAM are full,
diodes sit up to 100 um from their pins, and their protection is judged by
the strict check alone; the strict check was not run on release 1.2's own
GDS here, so the fault it was written for is known from the customer's
report only. The new layout's setup margin is +0.002 ns at the slow corner
(u_mac.partial_carry to product_i, signoff-11), against +0.082 ns in release
1.2.

Known weaknesses: the first `make signoff` of release 1.2 asked for --record
and --release together, which the sign-off command refuses (signoff-09); the
release runs then ran alone, against the record of release 1.1, and failed
it on two figures until record-02 renewed them; one of them, the signal wire
above Metal5, is a sum of zero lengths whose rounding differs from layout to
layout, so every new layout needs a record run. The own duty
check reads the finish stage's extraction, one RC model for both corners;
the sign-off command's slack check, with its own corner extractions, is the
judge of every path it reports. The sign-off DRC does not count 759 markers
where each bond pad meets its I/O cell (Pad.fR rules), since they fall inside
black boxes. The conv_array in_valid control mutant survives because it
changes no output. Global placement is driven by wire length, because the
timing-driven mode of the installed OpenROAD stops on an assertion (run
tdp-01). The timing models include the input driver of common.sdc and leave
out OCV and clock uncertainty (integration notes, section 10.4). The netlist
simulations of the hand-off are two-state. The stubs of physical-only cells
are made by the same short Python in scripts/scan_flush, mbist_gatesim and
reset_xcheck. The procedure that finds the nets to route again after an edit
(net signatures) and the reroute loop stand in flow/eco.tcl, closure.tcl,
touchup.tcl, vidclk.tcl and now clock_slew.tcl alike; one shared file would
change every one of those stages' inputs, so it waits for the next rebuild
from the ECO stage on. Drop maps of run release-04 are scripts/VDD_drop.png and
scripts/VSS_drop.png (`make drop-maps`).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test, the unit testbenches, the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the flow through
global placement, the project's floorplan and scan check, the sign-off
command's early check of constraints on the placed database and the probe of
the duty and synchronizer check (`make duty-sync-probe`) and of the strict
antenna check (`make antenna-probe`), then the ECO's bench and the
derivative's model self-test, bench, flow through global placement,
floorplan check and early check (`make chip4-ci`). From a clean checkout it
took 1,354 s at ce5b22c (run ci-06), on a machine that was also running the sign-off command. Other
targets:

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis, build/flow/synth.v |
| `make floorplan`, `pdn`, `global`, `place` | The project's OpenROAD stages, each saving build/flow/STAGE.odb |
| `make cts`, `grt`, `route`, `eco`, `touchup`, `closure`, `vidclk`, `clkslew`, `finish`, `gds` | Clock tree, global and detailed routing, repair rounds on the sign-off parasitics, the touch-up and closure stages, the vid_clk divider's clock delay, the clock slew repair, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make duty-sync-probe` | scripts/check_duty_sync.tcl on the project's constraints and on constraints that time clk at 50% only and leave the soft-reset and divider synchronizer hops untimed: it must find neither fault in the first and fail on both in the second (globally placed database; PROBE_STAGE=final for the final one) |
| `make antenna-probe` | scripts/check_antenna_strict.py on a drawn GDS of three gates on large Metal1 plates: it must flag the bare gate and the one whose only diffusion is joined over Metal2, and pass the one with a diode |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench and unit testbench vectors from the reference model, for two lanes (tests/cases) and four (tests/cases/lanes4) |
| `make unit` | Unit testbenches of the front end, the solver and the convolution array at 2, 3 and 4 lanes (build/units) |
| `make accuracy` | Solver taps against a double-precision solve, by loading and replica kind |
| `make signoff` | Base and ECO layouts, both sign-off runs side by side (SIGNOFF_JOBS each, SIGNOFF_ARGS=--record or --release passed on), and on each final layout the project's own checks (scripts/own_checks: layout check on an extraction, the duty and synchronizer check in func and mbist at the slow and fast corners, the strict antenna check on the GDS, scan flush through every chain, four-state reset simulation of RTL and netlist, and the ECO's front-end XOR), the two levels' checks side by side; every run and check goes to its end, one summary line each, and the target fails after them on any failure |
| `make handoff` | Hand-off views of the base and the ECO in build/handoff: GDS, DEF, netlists, SPEF, SDC, abstract LEF, Liberty models by mode and corner, timing, and the MBIST and scan netlist simulations |
| `make picture` | The README's placement and routed pictures |
| `make drop-maps` | Static drop maps of the last sign-off run |
| `make touchup` | Inferred clock gates' test enables on scan_en, and a slew and capacitance repair |
| `make closure` | Slew, setup and hold repair on the sign-off command's parasitics, each round's result extracted before it is taken |
| `make eco-synth` | The ECO variant's RTL copy through the base's ORFS synthesis, build/eco/synth.v |
| `make eco-layout` | The metal-only ECO on build/flow/final.odb, with its net list and GDS in build/eco |
| `make xor-frontend` | Front-end layer XOR of the ECO GDS against the base GDS |
| `make xor-probe` | The same XOR on a copy of the ECO GDS with one cell moved by a site, which must fail |
| `make eco-signoff` | The above, then the sign-off command on signoff/amf_chip-eco.toml |
| `make LEVEL=amf_chip4 STAGE` | Any stage above for the four-lane derivative, in build/amf_chip4/flow |
| `make LEVEL=amf_chip4 level-signoff` | The derivative's sign-off run beside its own checks (layout check, scan flush, reset simulations), with one summary |
| `make LEVEL=amf_chip4 lane-paths` | Worst setup slack of the lane datapath's path classes on a placed or later database |
| `make LEVEL=amf_chip4 place-picture`, `picture` | The derivative's placement and routed pictures |
| `make chip4-ci`, `make chip4-model-selftest` | The derivative's part of `make test` |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file |
| model/ | Bit-exact reference model (Python) |
| tb/ | Top-level testbench and the fault model of one SRAM |
| tests/cases/ | Bench and unit testbench vectors and their generators |
| tests/units/ | Unit testbenches |
| sdc/ | Constraints by mode (func, shift, mbist) |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, review table, integration notes, unit notes |
| runs/ | Table of runs and records of the runs that decided something |
