# dassie-amf

dassie-amf is the burst-referenced adaptive matched filter of a magnetron
marine radar receiver, a full chip in IHP SG13G2. It takes 14-bit IF samples
at 57.6 MSPS, mixes them down to 12-bit I/Q at 28.8 MS/s, captures each
transmit burst as a replica, solves a diagonally loaded least-squares
mismatched filter for it by Levinson recursion, filters the 2,048-bin sweep
that follows on two complex MAC lanes, and sends 16-bit magnitude video to the
display processor. The core runs at 115.2 MHz. The chip holds twelve SRAM
macros and a 60-pad ring and is placed and routed flat.

![Placement of amf_chip](flow/amf_chip_place.png)

The placed chip is shown above (run place-05): set B banks at the bottom, the
lane channel, set A banks, the tap channel kept clear for routing, the tap
memories, the solver band and the vector memories at the top, with the
keep-out at the northeast core corner. `make picture` also writes the routed
picture, flow/amf_chip_routed.png.

## Targets and results

The table gives each target against the latest figures. "signoff-04" is the
sign-off command's whole run on the layout of commit 500118a (RTL frozen at
b0c6edf), with the new power grid. "eco-08" is the flow's own figure on the
sign-off command's parasitics for the final layout of this commit's flow
(chains headed by adc_clk flops, useful skew, touch-up stage), whose whole
sign-off run had not been read when this README was written. runs/ has the
records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, slow corner, 5% OCV, extracted | 8.68 ns, WNS >= 0 | -0.288 ns on 8 MAC endpoints; -0.024 ns on one endpoint in the final ECO rounds | signoff-04, eco-08 |
| Flow slack against sign-off slack | within 50 ps | 0 ps (the ECO reads the sign-off command's parasitics) | signoff-03 |
| Hold, func, shift and mbist, all three corners | >= 0 | +0.021 ns worst (shift, fast) | signoff-04 |
| Port budgets, constraints, clocks, corners | signoff checks | pass | signoff-04 |
| Slew, capacitance, fanout | Liberty and SDC limits | 18 slew and 5 SRAM output misses, left after the ECO's last diodes; the touch-up stage repairs them | signoff-04 |
| clk insertion, SRAM clock balance | own limits 4.34 ns, 0.15 ns | 3.56 to 4.07 ns, +0.132 ns | layout check, eco-07b |
| clk skew | own limit 0.30 ns | 0.508 ns | layout check, eco-07b |
| Cell count | planned 45,133 at LANES = 2, ceiling 62,000 | 45,130 logic cells; 87,766 synthesized cells with ABC's buffers (bar 93,000) | signoff-04 |
| Utilization | 53% within two points | 52.3% | signoff-04 |
| Die | at most 6,690,000 um2, aspect 1.245 to 1.255 | 2,892 x 2,313 um, 6,689,196 um2, 1.2503 | signoff-04 goals |
| Signal wire above Metal5 | at most 1 um | 0 | signoff-04 goals |
| IR drop at the peak workload | 1.6% per rail | 0.47% (5.7 mV) at 83.2 mW | signoff-04 |
| Routing, antenna, DRC with density, LVS | clean | clean | signoff-04 |
| Bench, coverage, mutants | every run, 90%, bars | 11 of 11 runs; 99.09% lines, 98.59% branches; 30 of 30 and 19 of 20 mutants | signoff-04, function-01 |
| Gate simulation | every run on both netlists | test=testmode fails on the final netlist of signoff-04; the touch-up stage moves the inferred gates' test enables to scan_en | signoff-04 |
| Crossings | pass | adc_data[0] unlisted in signoff-04; the bound that caused it is gone with the adc_clk chain heads | signoff-04 |
| Equivalence, structure, size, macros, grid, placement | pass | pass | signoff-04 |
| solve64, solve24, sweep64, sweep24 cycles | 40,000, 12,000, 115,200, 38,400 | 14,400, 2,643, 65,550, 24,590 | signoff-04 bench |
| Decap | 8% of rows, every 150 um window | 12.97%; one window in eco-07b, seeds now in every 50 um square | layout check |
| Spare cells | about 2%, every flop within 150 um | 2.15%, 138 um | layout check |
| Metal-only ECO | sticky overflow bit, empty front-end XOR | built on the layout of eco-04: frozen, equivalence, routing and antenna pass, XOR empty and its moved-cell probe fails as it should; not yet applied to the final layout | metal-02, eco-xor-probe |

## Status

Run signoff-05, the sign-off command's whole run on the final layout of this
flow (commit ced17f8, RTL frozen at b0c6edf), ended in SIGNOFF OPEN: 27
checks pass, DRC with density, LVS, IR (0.47%), routing, antenna, gate
simulation, crossings and goals among them, and only setup (-0.117 ns on 2
endpoints) and slew (15 pins up to 3.213 ns) stay open in signoff/pending.
The layout check there reads insertion 3.61 to 4.29 ns, SRAM clocks within
0.126 ns, skew 0.679 ns and one window without decap; the scan flush and the
four-state reset check pass on that netlist. The metal-only change applied
to that layout has an empty front-end XOR; its partial sign-off run failed on
design, bench and equivalence and is not yet mended. Drop maps are
scripts/VDD_drop.png and scripts/VSS_drop.png (made by `make drop-maps` from
run signoff-05).

The design is not signed off. The last whole sign-off run (signoff-04)
ended in SIGNOFF FAIL. Since then the layout flow has changed: every scan
chain starts on adc_clk flops, the ECO rounds apply useful skew and drop a
round that leaves an open net, and a touch-up stage moves the inferred clock
gates' test enables to scan_en and repairs the last slew and capacitance
misses. The final layout of this flow had not been signed off when this
README was written.

Closed since the first full pass: static IR drop (0.47%), the port layer and
outline goals, shift hold in every corner, the flow's correlation with
sign-off, clk insertion and SRAM clock balance, the two surviving mutants
(one now caught, the other shown to change no output), the unit testbenches
of the front end, solver and convolution array (`make unit`), the solver's
accuracy table (`make accuracy`, specification section 15.1), the cell count
by class (`scripts/cell_classes.tcl`), the hand-off views (`make handoff`)
and the integration notes.

Open, each in signoff/pending with its figure and attempts: setup at the slow
corner, the last slew and capacitance misses, clk skew against the project's
0.30 ns, and the metal-only ECO on the final layout. The conv_array in_valid
mutant survives because it changes no output; a formal proof of that was
undecided. Global placement is driven by wire length, because the
timing-driven mode of the installed OpenROAD stops on an assertion (run
tdp-01). One `make signoff` from a clean checkout has not been run end to
end; the stages were rebuilt stage by stage in their build folders.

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
| `make cts`, `grt`, `route`, `eco`, `touchup`, `finish`, `gds` | Clock tree, global and detailed routing, repair rounds on the sign-off parasitics, the touch-up stage, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench and unit testbench vectors from the reference model |
| `make unit` | Unit testbenches of the front end, the solver and the convolution array at 2, 3 and 4 lanes (build/units) |
| `make accuracy` | Solver taps against a double-precision solve, by loading and replica kind |
| `make signoff` | The whole sign-off run, then the layout check, the scan flush on the final netlist and the four-state reset simulation |
| `make handoff` | Hand-off views of the base and the ECO in build/handoff |
| `make picture` | The README's placement and routed pictures |
| `make drop-maps` | Static drop maps of the last sign-off run |
| `make touchup` | Inferred clock gates' test enables on scan_en, and the last slew and capacitance repair |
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
