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

The routed chip of release 1.1 is shown above (run rel-03): set B banks at
the bottom, the lane channel, set A banks, the tap memories, the solver band
and the vector memories at the top, with the empty keep-out at the northeast
core corner. `make picture` writes it and the placement picture,
flow/amf_chip_place.png.

## Release 1.1

Release 1.1 is tag v1.1. Its layout was built with build/ linked to an empty
cache folder (run rel-03), on a checkout of v1.0 whose three flow changes
were each committed before their stage ran. No stage input has changed since
49e6919, so a clean checkout of the release commit rebuilds the same layout
at the pinned thread counts. The figures below come from that build and its
runs; their records are in runs/ as of commit 3d6ceeb:

| Run | What was run | Verdict |
|---|---|---|
| rel-03 | `make gds` from an empty build folder, every stage from synthesis on, 2 h 20 min | built |
| signoff-07 | base sign-off in `make signoff SIGNOFF_ARGS=--record` | SIGNOFF PASS, 29 checks (record written) |
| signoff-eco-04 | ECO sign-off in the same `make signoff` (metal-only change on the rel-03 layout) | SIGNOFF PASS, 31 checks, frozen layout and fault among them |
| own-07 | own checks of that `make signoff` on both layouts | base: all pass; ECO: see below |
| signoff-08, signoff-eco-05, own-08 | `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3` again after the own checks' fix | SIGNOFF PASS on both, every own check passes on both, exit 0 |
| release-02 | `signoff run signoff/amf_chip.toml --release` | SIGNOFF PASS, 30 checks, record 24 of 24 (at d6aabc5) |
| release-eco-01 | `signoff run signoff/amf_chip-eco.toml --release` | SIGNOFF PASS, 32 checks, record 24 of 24 (at d6aabc5) |
| handoff-02 | `make handoff` on both layouts: LEF, Liberty, netlist simulations | every view written and read back; MBIST, its fault run and the scan flush pass on both netlists |
| xor-probe-02 | `make xor-probe`: the XOR on the ECO GDS with one cell moved | fails as it must (4 layers differ) |

In `make signoff` the ECO's layout check read placement estimates, because
the ECO stage writes no extraction, and failed insertion, local skew and
SRAM clock on them. The own checks now extract the ECO layout and require
that extraction (2971441); rerun by hand on the same layout, every own check
of the ECO passed (own-07b). A second `make signoff` on the same layouts after the fix
(runs signoff-08, signoff-eco-05 and own-08) ended with SIGNOFF PASS on base
and ECO, with the same figures and record, and every own check passing on
both layouts; the target exited 0.

## Four-lane derivative amf_chip4

amf_chip4 is the released chip with four convolution lanes in place of two,
so that a 64-tap filter fits the 3 kHz trigger interval in its solve and its
sweep. It has the same pads, pins, memories, clocks, modes and port budgets
as amf_chip, and carries the sticky overflow bit of the ECO as ordinary logic,
since it is built from the ECO's RTL with the define AMF_LANES=4
(designs/amf_chip4.json). It builds beside the base in build/amf_chip4 with
`make LEVEL=amf_chip4 gds` and is judged by signoff/amf_chip4.toml, which
includes the locked signoff/amf_chip4.limits.toml.

**amf_chip4 is not signed off.** Its first full pass reached GDS and a whole
sign-off run (SIGNOFF FAIL on slack, clocks and electrical, run
c4-signoff-02), whose misses are listed in signoff/pending; a later run of
those three checks reads them as open (run pend-c4-01). The pass leaves out
the ECO and closing rounds, which a later pass adds. Its figures come from
the runs of commit fbce951 and are recorded in runs/chip4-01-first-pass.rst.
Release 1.1's figures above are unchanged: with the default lane count the
synthesized netlists of amf_chip and amf_chip-eco have the same SHA-256 as
v1.1's, the base's floorplan and global placement are the same byte for byte,
and every two-lane bench run prints the same FIGURE lines (run rebuild-01).

![Placed amf_chip4](flow/amf_chip4_place.png)

The placed derivative is shown above (run c4-place-01). The bands follow
release 1.1, and the extra height of the 3,023 x 2,418 um die goes to the lane
channel between the bank rows; flow/amf_chip4_routed.png shows the routed
first pass.

| Target | Required | amf_chip4 (run) |
|---|---|---|
| 64-tap solve and sweep, cycles | at most 38,400 each | 14,400 and 32,784 (c4-bench) |
| 24-tap solve and sweep, cycles | at most 12,000 and 38,400 | 2,643 and 12,304 (c4-bench) |
| Workload at 3 kHz | every 64-tap trigger accepted, video checked | 4 of 4 accepted, drop_count 0, 8,192 bins checked, peak window 372.1 to 446.7 us (c4-bench) |
| Sticky overflow fault | caught at four lanes | unpaced_lanes fails taps4_7 (c4-faults) |
| Cell count | at most 119,000 | 113,360 synthesized; 58,049 logic cells, 789,306 um2 (c4-synth-01) |
| Die aspect | 1.245 to 1.255 | 1.2502, 3,023 x 2,418 um (c4-signoff-02) |
| Routed cell area, utilization | 53% within two points | 1,053,259 um2, 51.8% (c4-finish-02); 53% gives 2,999 x 2,399 um |
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | -1.186 ns, 105 endpoints, all in the solver MAC (c4-signoff-02) |
| Hold, every mode and corner | >= 0 | func -0.224 ns (ring shift to shadow, slow), -0.058 ns (fast); shift -0.760 ns from the adc_data inputs (c4-signoff-02) |
| Slew, capacitance, fanout; clock slew | Liberty and SDC limits; 150 ps | 14 slew pins (3.544 ns on u_conv_array.tap_i[3]), one clock root buffer with fanout 16; 283.75 ps on 10 ring_clk pins at typical (c4-signoff-02) |
| IR drop at the peak workload | 1.6% per rail | 0.490% (VSS 5.87 mV), VDD 0.487%, at 95.93 mW (c4-signoff-02) |
| Routing, antenna, DRC with density, LVS | clean | clean (DRC 4,468 s), signal wire above Metal5 0 um (c4-signoff-02) |
| Bench, coverage, mutants, gate simulation | every run, 90%, bars | 16 of 16; 99.04% lines, 98.32% branches; 100% and 90% of control mutants; 22 of 22 on both netlists (c4-signoff-02) |
| Crossings, equivalence, structure, size, macros, grid, placement, goals | pass | pass (c4-signoff-02) |
| Decap, spares, keep-out, insertion, SRAM clock | specification 7.5 and 12 | 14.07%, 0 of 5,100 windows open; 2.20%, 132 um; keep-out empty; 3.350 to 3.899 ns; -0.108 ns (own-c4-02) |
| Local skew | within each path's room | 45 setup and 21 hold paths beyond their room, all on the failing paths (own-c4-02) |
| Scan flush, four-state reset | own checks | pass: four chains of 1,585, 1,585, 1,585 and 1,583 flops; RTL and netlist, 0 errors (own-c4-02) |

Open for the derivative (signoff/pending, all from run c4-signoff-02):

- amf_chip4:slack, the setup, hold and shift-hold misses above. The solver
  MAC's worst path ends in a nand3_1 driving a long net into eight product
  bits; the hold and shift-hold misses are of the kind that the base's ECO stage
  and its shift session repair.
- amf_chip4:electrical and amf_chip4:clocks, the slew, fanout and ring_clk
  slew misses above.
- amf_chip4.layout.skew_local (own layout check), on the same failing paths.
- Not run on the derivative: the base's ECO rounds, shift-hold session and
  closure stage, the hand-off views, and the release bars.
- Weaknesses: the bench's video monitor takes a rising vid_clk at time zero,
  before the power-on reset, so the final netlist of run c4-signoff-01 failed
  its gate simulation from one start state (seed2) and that of c4-signoff-02
  passed only because it starts in another; the bench is locked for the
  derivative. The control mutant of lane 3's m2_valid reset survives at four
  lanes. The tapchange case's refused trigger has 1,924 cycles of margin in
  the model at four lanes. The die area of the first pass (2,999 x 2,399 um at
  53%) is taken before the closing rounds add buffers.

## Targets and results

The table gives each target with the figure of release 1.1. Base figures are
from run signoff-07, the ECO's from run signoff-eco-04, both on the layout of
run rel-03. "Layout check" is scripts/check_layout.tcl in the own checks
(own-07 for the base, own-07b for the ECO). runs/release-02-clean-build.rst
has the record.

| Target | Required | Base (signoff-07) | ECO (signoff-eco-04) |
|---|---|---|---|
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | +0.078 ns | +0.075 ns |
| Hold, func, shift and mbist, all three corners | >= 0 | +0.039 ns (func, fast) | +0.033 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (electrical, 28 items) | no miss |
| Port budgets, constraints, clocks, corners, exceptions | signoff checks | pass | pass |
| Flow slack against sign-off slack | within 50 ps | closure reads the sign-off command's parasitics: +0.078 ns there | as base |
| Local skew, launch to capture | within each path's slack (specification 7.5) | 0 paths beyond their room; worst hold-side 0.265 ns with 0.395 ns slack | the same |
| ADC and video port registers | windows of specification 7.5 | -1.530 to -0.079 ns; -0.737 to -0.120 ns | the same |
| SRAM clock against its read registers | within 0.15 ns | -0.123 ns | -0.123 ns |
| clk insertion without useful-skew offsets | at most 4.34 ns | 3.359 to 3.922 ns (4.361 ns with offsets) | 3.371 to 3.922 ns |
| Useful skew | at most 6 stages a chain | 10 chains, 34 buffers, 6 stages, 0.686 ns | the same |
| clk spread (recorded) | no limit, specification 7.5 | 1.002 ns, 0.563 ns without offsets | 0.990 ns, 0.551 ns |
| Cell count | planned 45,133 at LANES = 2, ceiling 62,000 | 45,130 logic cells; 87,766 synthesized cells with ABC's buffers | 45,024 logic cells, 87,596 synthesized cells of the ECO RTL (equivalence target) |
| Utilization | 53% within two points | 52.4% (sign-off), 53.8% with spares and tree (layout check) | as base |
| Die | at most 6,690,000 um2, aspect 1.245 to 1.255 | 2,892 x 2,313 um, 6,689,196 um2, 1.2503 | as base (frozen) |
| IR drop at the peak workload | 1.6% per rail | 0.48% (VSS 5.73 mV), VDD 0.38% (4.59 mV), at 83.2 mW | 0.48% (5.73 mV) at 83.2 mW |
| Routing, antenna, DRC with density, LVS | clean | clean (DRC 3,469 s) | clean, frozen placement and front-end layers pass |
| Bench, coverage, mutants | every run, 90%, bars | 16 of 16 items; 99.09% lines, 98.59% branches; 100% and 95% of control mutants | 16 of 16 items; 99.10% lines, 98.60% branches; the overflow fault fails the bench as it must |
| Gate simulation | every run on both netlists | 22 of 22 | 22 of 22 |
| Crossings, equivalence, structure, size, macros, grid, placement | pass | pass | pass |
| Decap | 8% of rows, no 150 um window of logic without it | 14.01%; 0 of 4,323 windows open | as base |
| Spare cells | about 2%, every flop within 150 um | 2.14%, 137 um | 2.13% free, 146 um to groups with every kind free (spare_3_7 in use) |
| Scan flush, four-state reset | own checks | pass: four chains; RTL and netlist, 899 samples, 0 errors | pass, against the base chains |
| MBIST and scan on the netlist | hand-off | pass: March C- on all twelve macros, a stuck bit of u_bank_a2 gives mbist_fail 0x004 alone; chains of 1,383, 1,383, 1,383 and 1,382 flops (handoff-02) | pass, the same (handoff-02); sticky flop slack +6.151 ns setup, +0.357 ns hold into D |
| Front-end XOR against the base GDS | no difference | - | 0 on 19 layers; a moved cell fails it (xor-probe-02) |
| Release bars | nothing open | pass (release-02) | pass (release-eco-01) |

## Status

Closed in release 1.1:

- One `make signoff` builds the base and the ECO layouts, runs both sign-off
  runs side by side and the project's own checks on each final layout, and
  lets every run and check finish before it fails (runs signoff-07,
  signoff-eco-04 and own-07).
- The last decap window. The decap seeds sat in the middle of 50 um squares
  and were left movable, so a window whose only rows were a 7 um stub at its
  edge (below u_vec1, beside the keep-out) lost its seed. The seeds now sit
  fixed on the layout check's 25 um grid, and no window of logic lacks decap
  (0 of 4,323).
- A clock skew budget derived in the specification, section 7.5: local skew
  within each path's room, the ADC and video port windows, the SRAM clock
  offset and the useful-skew chains. The tree's spread is recorded (1.002 ns,
  0.563 ns without the useful-skew offsets) and is no longer a limit, since
  the paths that registers share are held by the local rule. The SRAM clock
  offset had reached +0.189 ns on u_bank_a2, and the closure stage now takes
  delay buffers out in front of a late macro's leaf (-0.123 ns worst).
- The ECO's layout check reads used spares as used. The ECO now takes its
  flop from a group whose loss keeps every flop within 150 um of a complete
  group (spare_3_7; spare_0_7 would have left 204 um).
- LEF and Liberty views of both layouts, netlist simulations of MBIST and
  scan in the hand-off, and the sticky flop's own slack (handoff/eco/sticky.txt).
- The moved-cell XOR probe on the released layouts (xor-probe-02).
- CI calls `make test`, the README's test command.
- A clean build takes 2 h 20 min to GDS (stage times in the run record) and
  the two sign-off runs side by side about 1 h more; the always-dropped
  fourth ECO round is gone.

Closed since release 1.1:

- The lane count is the design file's define AMF_LANES (2 by default), which
  the bench, the reference model and the case generator follow, with a case
  folder for each lane count (tests/cases, tests/cases/lanes4). The released
  netlists, early stages and two-lane bench figures are unchanged (run
  rebuild-01).
- The four-lane derivative amf_chip4 has its design file, sign-off
  configuration with its locked limits, build folder, CI part, trial
  synthesis, floorplan and first full pass to GDS and a whole sign-off run
  (section above).

Open: release 1.1 has nothing in signoff/pending. Every row there belongs to
amf_chip4's first pass (section above).

Known weaknesses: the first `make signoff` failed on the ECO's layout check,
which read placement estimates; the second, after the fix, passed whole
(signoff-08, signoff-eco-05, own-08). The sign-off DRC does not count 759 markers where each
bond pad meets its I/O cell (Pad.fR rules), since they fall inside black
boxes. The conv_array in_valid control mutant survives because it changes
no output. Global placement is driven by wire length, because the
timing-driven mode of the installed OpenROAD stops on an assertion (run
tdp-01). The timing models include the input driver of common.sdc and leave
out OCV and clock uncertainty (integration notes, section 10.4). The netlist
simulations of the hand-off are two-state. The stubs of physical-only cells
are made by the same short Python in scripts/scan_flush, mbist_gatesim and
reset_xcheck. Drop maps of run signoff-07 are
scripts/VDD_drop.png and scripts/VSS_drop.png (`make drop-maps`).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test, the unit testbenches, the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the flow through
global placement, the project's floorplan and scan check, and the sign-off
command's early check of constraints on the placed database, then the ECO's
bench and the derivative's model self-test, bench, flow through global
placement, floorplan check and early check (`make chip4-ci`). From a clean
checkout it took 894 s at dc3e5b5. Other targets:

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis, build/flow/synth.v |
| `make floorplan`, `pdn`, `global`, `place` | The project's OpenROAD stages, each saving build/flow/STAGE.odb |
| `make cts`, `grt`, `route`, `eco`, `touchup`, `closure`, `finish`, `gds` | Clock tree, global and detailed routing, repair rounds on the sign-off parasitics, the touch-up and closure stages, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench and unit testbench vectors from the reference model, for two lanes (tests/cases) and four (tests/cases/lanes4) |
| `make unit` | Unit testbenches of the front end, the solver and the convolution array at 2, 3 and 4 lanes (build/units) |
| `make accuracy` | Solver taps against a double-precision solve, by loading and replica kind |
| `make signoff` | Base and ECO layouts, both sign-off runs side by side (SIGNOFF_JOBS each, SIGNOFF_ARGS=--record or --release passed on), and on each final layout the project's own checks (scripts/own_checks: layout check on an extraction, scan flush through every chain, four-state reset simulation of RTL and netlist, and the ECO's front-end XOR); every run and check goes to its end, one summary line each, and the target fails after them on any failure |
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
