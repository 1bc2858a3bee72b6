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

The placed chip is shown above: set B banks at the bottom, the lane channel,
set A banks, the tap memories, the solver band and the vector memories at the
top, with the keep-out at the northeast core corner.

## Targets and results

The table gives each target of the specification against the latest figure.
Figures come from commit a84c5a2 (RTL as in b0c6edf), and each names the run
that made it (runs/ has the records). "signoff function" is `make function`,
which the CI run of that commit repeated with the same figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 115.2 MHz (8.68 ns), WNS >= 0 | After the clock tree every functional register path meets; WNS -0.237 ns on three scan-in hops (not routed) | cts-02 |
| Hold at the fast corner | >= 0 in every mode | +0.028 ns after the clock tree, video outputs not yet judged | cts-02 |
| Constraints of func, shift and mbist | limits of signoff/amf_chip.limits.toml | sdc, constrained and exceptions pass (early check) | place-03 early |
| Cell count | about 31,000, ceiling 62,000 | 45,133 without buffers and ties at LANES = 2 | place-03 synthesis |
| Utilization | 53% within two points | 53.7% placed | place-03 |
| Die | 1.25 times as wide as tall | 2,830 x 2,264 um, core 2,109.6 x 1,542.2 um | place-03 |
| Keep-out | 300 x 300 um at the NE core corner, empty | placement and routing blockages on every layer, empty | place-03 check-floorplan |
| Pads | 60, five VDD and five VSS, one of each per side | 60 pads on their planned sides | place-03 check-floorplan |
| Scan | four chains, full scan | 1,383 / 1,383 / 1,383 / 1,382 flops, 2 lockup latches | place-03 |
| solve64_cycles | <= 40,000 | 14,400 | bench test=workload |
| solve24_cycles | <= 12,000 | 2,643 | bench test=short |
| sweep64_cycles | <= 115,200 | 65,550 | bench test=workload |
| sweep24_cycles | <= 38,400 | 24,590 | bench test=short |
| Bench on RTL | every run passes | 10 of 10 runs | signoff function |
| Coverage | 90% of lines and branches | 99.1% lines, 98.0% branches | signoff function |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | signoff function |
| IR drop | 1.6% per rail (2% at 1.25 times peak) | not run | none |
| Antenna | zero | not routed | none |
| Decap | 8% of core rows, none missing in 150 um | 12.9% with 3 of 4,111 windows uncovered, on a copy of the cts-01 database | cts-01 |
| Spare cells | about 2% of cell area, within 150 um of every flop | 2.04%, farthest flop 142 um | cts-02 |
| Fill, DRC, LVS | clean with seal ring and fill | not run | none |
| Metal-only ECO | overflow bit, empty front-end XOR | not done | none |

## Status

The design is not signed off. What is closed and what is open is listed below.

Closed: the full-size RTL of all units with the review's fixes, the
bit-exact reference model and its vectors, the self-checking bench (ten runs,
including MBIST pass and fail, every reset alone and together, and the
throughput workload), coverage and mutants on the RTL, the constraints of the
three modes, ORFS synthesis, and the project's floorplan, power grid, scan
stitch and placement at 115.2 MHz within 5% of the period.

Open, each with its figure in signoff/pending:

- The clock tree, routing, decap, spare cells, fill, seal ring and GDS stages
  are scripted and in the Makefile, but none past the clock tree has completed
  a run, so no check after placement has run: netlist simulations,
  equivalence, crossings, routed timing in every mode, power, IR drop,
  antennas, DRC and LVS. The clock tree run from the committed scripts
  (cts-02) meets setup and hold on every functional register path with
  estimated parasitics, but leaves utilization at 56.3% and clk insertion at
  4.62 ns, and the video outputs are not yet judged.
- The three scan-in hops from the adc_data pads miss their one-period bound by
  up to 0.25 ns at placement (run place-03).
- Twelve A_BIST_* macro inputs showed slews up to about 4 ns after placement
  (run place-02), which repair did not fix.
- The cell count is 45,133 against a planned 31,000, mainly because the
  solver (about 18,700 cells) and the DDC (about 4,300) exceed their
  estimates. LANES = 2 is the value nearest the plan.
- At loading factors below 16 the solver's fixed-point taps for long,
  magnetron-like replicas depart from a floating-point solve (relative error
  up to about 1 at loading 0), although model and RTL agree bit for bit.
- One mutant survives as probably equivalent (conv_array in_valid reset), and
  one shows only in test mode (a clock gate's test enable).
- The metal-only ECO (sticky video FIFO overflow bit) is not done. The base
  design keeps its landing points: the reserved ring bit 103 on a tie cell and
  the video_fifo_full net.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL, the flow through global placement,
the project's floorplan and scan check, and the sign-off command's early
check of constraints on the placed database. Other targets:

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis, build/flow/synth.v |
| `make floorplan`, `pdn`, `global`, `place` | The project's OpenROAD stages, each saving build/flow/STAGE.odb |
| `make cts`, `grt`, `route`, `finish`, `gds` | Clock tree, routing, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench vectors from the reference model |
| `make signoff` | The whole sign-off run |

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
| tests/cases/ | Bench vectors and their generator |
| sdc/ | Constraints by mode (func, shift, mbist) |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, review table, integration notes, unit notes |
| runs/ | Table of runs and records of the runs that decided something |
