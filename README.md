# dassie-amf

dassie-amf is the burst-referenced adaptive matched filter of a magnetron
marine radar receiver, a full chip in IHP SG13G2. It takes 14-bit IF samples
at 57.6 MSPS, mixes them down to 12-bit I/Q at 28.8 MS/s, captures each
transmit burst as a replica, solves a diagonally loaded least-squares
mismatched filter for it by Levinson recursion, filters the 2,048-bin sweep
that follows on two complex MAC lanes, and sends 16-bit magnitude video to the
display processor. The core runs at 115.2 MHz. The chip holds twelve SRAM
macros and a 60-pad ring and is placed and routed flat.

![Routed amf_chip](flow/amf_chip_routed.png)

The routed chip of release 1.0 is shown above (run rel-02): set B banks at
the bottom, the lane channel, set A banks, the tap memories, the solver band
and the vector memories at the top, with the empty keep-out at the northeast
core corner. `make picture` writes it and the placement picture,
flow/amf_chip_place.png.

## Release 1.0

Release 1.0 is tag v1.0. Its layout was built from a clean checkout with
build/ linked to an empty cache folder (run rel-02). The checkout was taken
at d54e136 and moved to f629283 before its ECO stage, after run rel-01 had
stopped there on a script fault. No design, constraint or flow file has
changed since f629283, and later commits hold documents, records, hand-off
text views and the pending list. The release run ran at cae385f, which holds
the record of run signoff-06. The figures below come from that build:

| Run | What was run | Verdict |
|---|---|---|
| rel-02 | `make gds` from the clean checkout, every stage from synthesis on | built |
| signoff-06 | `make signoff SIGNOFF_ARGS=--record` on the base | SIGNOFF PASS |
| signoff-eco-03 | `make eco-signoff SIGNOFF_ARGS=--record` (metal-only change, XOR, ECO sign-off) | SIGNOFF PASS |
| release-01 | `signoff run signoff/amf_chip.toml --release` on the base | SIGNOFF PASS, 30 checks, record included |

## Targets and results

The table gives each target with the figure of release 1.0. Base figures are
from run signoff-06, the ECO's from run signoff-eco-03, both on the layout of
run rel-02; "layout check" is scripts/check_layout.tcl in `make signoff` of
run signoff-06. runs/ has the records.

| Target | Required | Base (signoff-06) | ECO (signoff-eco-03) |
|---|---|---|---|
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | +0.041 ns | +0.041 ns |
| Hold, func, shift and mbist, all three corners | >= 0 | +0.020 ns (shift, fast) | +0.020 ns (shift, fast) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss |
| Port budgets, constraints, clocks, corners, exceptions | signoff checks | pass | pass |
| Flow slack against sign-off slack | within 50 ps | 0 ps; the closure stage reads the sign-off command's parasitics (run closure-03) | as base |
| clk insertion, SRAM clock balance | own limits 4.34 ns, 0.15 ns | 3.601 to 4.283 ns, +0.124 ns (layout check) | not run |
| clk skew | own limit 0.30 ns | 0.682 ns, open (layout check) | not run |
| Cell count | planned 45,133 at LANES = 2, ceiling 62,000 | 45,130 logic cells; 87,766 synthesized cells with ABC's buffers | 45,024 logic cells, 87,596 synthesized cells of the ECO RTL (equivalence target) |
| Utilization | 53% within two points | 52.2% (sign-off), 53.6% with spares and tree (layout check) | as base |
| Die | at most 6,690,000 um2, aspect 1.245 to 1.255 | 2,892 x 2,313 um, 6,689,196 um2, 1.2503 | as base (frozen) |
| Signal wire above Metal5 | at most 1 um | 0 | 0 |
| IR drop at the peak workload | 1.6% per rail | 0.47% (VSS 5.62 mV), VDD 0.39% (4.74 mV), at 82.8 mW | 0.47% (5.62 mV) at 82.8 mW |
| Routing, antenna, DRC with density, LVS | clean | clean | clean, frozen placement and front-end layers pass |
| Bench, coverage, mutants | every run, 90%, bars | 16 of 16 items; 99.09% lines, 98.59% branches; 100% and 95% of control mutants | 16 of 16 items; 99.10% lines, 98.60% branches; the overflow fault fails the bench as it must |
| Gate simulation | every run on both netlists | 22 of 22 | 22 of 22 |
| Crossings, equivalence, structure, size, macros, grid, placement | pass | pass | pass |
| solve64, solve24, sweep64, sweep24 cycles | 40,000, 12,000, 115,200, 38,400 | 14,400, 2,643, 65,550, 24,590 | as base |
| Decap | 8% of rows, every 150 um window | 13.16%; one window open (layout check) | as base |
| Spare cells | about 2%, every flop within 150 um | 2.16%, 138 um (layout check) | 2 of 96 groups used |
| Scan flush, four-state reset | own checks | pass on the final netlist (chains of 1,383, 1,383, 1,383 and 1,382 flops) | not run |
| Front-end XOR against the base GDS | no difference | - | 0 on 19 layers; a moved cell fails it (run eco-xor-probe) |
| Release bars | nothing open | pass (release-01) | - |

## Status

Closed: setup, slew and every other sign-off check of the base in one whole
run from a clean build (run signoff-06, SIGNOFF PASS) and in the release run
(release-01, SIGNOFF PASS), the metal-only ECO of the sticky video FIFO
overflow bit on that layout with an empty front-end XOR (run
signoff-eco-03, SIGNOFF PASS), the hand-off views of both (`make handoff`,
text views in handoff/), the integration notes (doc/integration.rst), and the
scan flush and four-state reset check on the final netlist.

Open, each in signoff/pending with its figure and attempts: clk skew against
the project's own 0.30 ns (0.682 ns, while setup and hold are met) and one
150 um window without decap beside the keep-out. Both are the project's own
bars, which the sign-off command does not judge.

Known weaknesses: the sign-off DRC does not count 759 markers where each
bond pad meets its I/O cell (Pad.fR rules), since they fall inside black
boxes. The conv_array in_valid control mutant survives because it changes no
output. Global placement is driven by wire length, because the timing-driven
mode of the installed OpenROAD stops on an assertion (run tdp-01). The ECO
stage's round 4 leaves two open solver nets, and the stage drops that round
(runs eco-08 and rel-02). The layout check's two own misses stop `make
signoff`, so in run signoff-06 the scan flush and the reset check were run by
hand on the same netlist. The moved-cell probe of the front-end XOR was run on
an earlier layout (eco-xor-probe), not on release 1.0. Drop maps of run
signoff-05 are scripts/VDD_drop.png and scripts/VSS_drop.png (`make
drop-maps`).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test, the unit testbenches, the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the flow through
global placement, the project's floorplan and scan check, and the sign-off
command's early check of constraints on the placed database. Other targets:

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis, build/flow/synth.v |
| `make floorplan`, `pdn`, `global`, `place` | The project's OpenROAD stages, each saving build/flow/STAGE.odb |
| `make cts`, `grt`, `route`, `eco`, `touchup`, `closure`, `finish`, `gds` | Clock tree, global and detailed routing, repair rounds on the sign-off parasitics, the touch-up and closure stages, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench and unit testbench vectors from the reference model |
| `make unit` | Unit testbenches of the front end, the solver and the convolution array at 2, 3 and 4 lanes (build/units) |
| `make accuracy` | Solver taps against a double-precision solve, by loading and replica kind |
| `make signoff` | The whole sign-off run (SIGNOFF_ARGS=--record or --release passed on), then the layout check, the scan flush on the final netlist and the four-state reset simulation |
| `make handoff` | Hand-off views of the base and the ECO in build/handoff |
| `make picture` | The README's placement and routed pictures |
| `make drop-maps` | Static drop maps of the last sign-off run |
| `make touchup` | Inferred clock gates' test enables on scan_en, and a slew and capacitance repair |
| `make closure` | Slew, setup and hold repair on the sign-off command's parasitics, each round's result extracted before it is taken |
| `make eco-synth` | The ECO variant's RTL copy through the base's ORFS synthesis, build/eco/synth.v |
| `make eco-layout` | The metal-only ECO on build/flow/final.odb, with its net list and GDS in build/eco |
| `make xor-frontend` | Front-end layer XOR of the ECO GDS against the base GDS |
| `make eco-signoff` | The above, then the sign-off command on signoff/amf_chip-eco.toml |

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
