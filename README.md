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
keep-out at the northeast core corner.

## Targets and results

The table gives each target of the specification against the figure of the
first full pass. Figures come from commit 268a889 (RTL frozen at b0c6edf):
"signoff" is the sign-off command's whole run on the routed, filled layout of
that commit (runs eco-04 and signoff-01), and "layout check" is
`scripts/check_layout.tcl` on the same final database. runs/ has the records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, slow corner, 5% OCV, extracted | 115.2 MHz (8.68 ns), WNS >= 0 | -0.775 ns on 9 solver MAC endpoints (TNS -2.43 ns); -0.299 ns in the flow's own extraction | signoff-01 |
| Hold, every mode and corner | >= 0 | met in func and mbist; -3.53 ns in shift on up to 188 scan inputs | signoff-01 |
| Port budgets | limits of signoff/amf_chip.limits.toml | video, ADC and ring ports met in func and mbist, shift outputs met; the shift scan inputs miss hold (row above) | signoff-01 |
| Constraints of func, shift and mbist | sdc, constrained, exceptions | pass | signoff-01 |
| Clocks (tree, edges, port registers) | signoff clocks | pass | signoff-01 |
| clk skew, insertion | own limits 0.30 ns, 4.34 ns | 0.771 ns, 3.90 to 4.67 ns | layout check |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 slew and 25 capacitance misses on long nets; fanout met | signoff-01 |
| Cell count | about 31,000, ceiling 62,000 | 45,133 without buffers and ties at LANES = 2 | synthesis |
| Utilization | 53% within two points | 52.8% routed | layout check |
| Die | 1.25 times as wide as tall | 2,895 x 2,316 um, core 2,174.9 x 1,595.2 um | place-05 |
| Outline for 53% from the routed cell area | goal at RTL freeze | 2,892 x 2,313 um, 6,689,196 um2 | layout check |
| Keep-out | 300 x 300 um at the NE core corner, empty | empty on every layer, in the database and the GDS | layout check, gds |
| Pads | 60, five VDD and five VSS, one of each per side | 60 pads on their planned sides | check-floorplan |
| Scan | four chains, full scan | 1,383 / 1,383 / 1,383 / 1,382 flops, 2 lockup latches; flush passes on the final netlist | scan flush |
| solve64_cycles | <= 40,000 | 14,400 | signoff-01 bench |
| solve24_cycles | <= 12,000 | 2,643 | signoff-01 bench |
| sweep64_cycles | <= 115,200 | 65,550 | signoff-01 bench |
| sweep24_cycles | <= 38,400 | 24,590 | signoff-01 bench |
| Bench on RTL and netlists | every run passes | 10 of 10 runs on RTL; synthesized and final netlists from random starts and all ones, MBIST passing on all twelve macros | signoff-01 |
| Equivalence, netlist against RTL, structure, crossings | pass | pass | signoff-01, signoff-02 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | signoff-01 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | signoff-01 |
| IR drop | 1.6% per rail | 3.80% VDD, 2.39% VSS at 81 mW | signoff-01 |
| Antenna | zero | zero | signoff-01 |
| Decap | 8% of core rows, none missing in 150 um | 12.87%, 1 of 4,320 windows uncovered | layout check |
| Spare cells | about 2% of cell area, within 150 um of every flop | 2.21%, farthest flop 138 um | layout check |
| Routing | Metal1 to Metal5, no open, short or rule marker | clean; the 42 bond-pad ports on TopMetal2 are counted against Metal5 | signoff-01 |
| DRC, density, LVS | clean with seal ring and fill | DRC clean with the density rules, LVS clean (the kit's SRAMs, pads and bond pad compared as black boxes) | signoff-01 |
| Four-state reset | no control output unknown after reset | 899 samples, no X | reset check |
| Metal-only ECO | overflow bit, empty front-end XOR | bit 103 wired from two spare groups, no cell added, moved or removed, 12 nets rerouted; front-end XOR empty on 19 layers; lock, design, equiv, frozen, placement, routing and antenna pass; timing as in the base; density deck clean; full DRC and LVS not run | metal-02, eco-xor-probe |

## Status

The design is not signed off. Run signoff-01 ended in SIGNOFF FAIL: on the
misses listed below, which signoff/pending now holds with their figures, and on
pending rows and one crossing entry left from before the run, which are
removed (run signoff-02 reran crossings and structure, and both pass). RTL freeze is declared at commit b0c6edf (see the
specification, section 1); a later RTL change needs a reason from a report, a
review finding or a failing test.

Closed: the full-size RTL with the review's fixes, the bit-exact model and its
vectors, the self-checking bench on RTL and on both netlists, coverage and
mutants, equivalence, crossings, the constraints of the three modes, and the
scripted flow from ORFS synthesis through floorplan, grid, placement with scan,
clock trees with spare groups, global and detailed routing, the ECO stage on
the extracted layout, filler, and the GDS with seal ring and fill. The scan
flush on the final netlist and the four-state reset simulation pass.

Open, each in signoff/pending with its figure:

- Setup at the slow corner misses by 0.775 ns on nine solver MAC endpoints,
  where one long net was not rebuffered by the ECO stage.
- Shift-mode hold misses by up to 3.53 ns on the scan inputs: the chain heads
  are clk flops behind 4 ns of tree, and the functional crossing bound leaves
  no room to delay their scan input. Heads in the adc_clk domain are the next
  change.
- IR drop is 3.80% on VDD and 2.39% on VSS against 1.6%; the top stripes are
  2.2 um wide.
- 37 slew and 25 capacitance misses remain on long nets.
- clk skew is 0.771 ns with extracted parasitics (0.30 ns own limit), since
  the tree was levelled with placement estimates; insertion 4.67 ns and the
  macro clock balance (+0.497 ns) miss the project's own limits too.
- One 150 um window along u_bank_a1 holds logic but no decap.
- The routing check counts the bond-pad ports on TopMetal2 against the signal
  layer limit of Metal5; this is listed as a limit that does not fit a padded
  chip.
- The cell count is 45,133 against a planned 31,000, mainly because the
  solver (about 18,700 cells) and the DDC (about 4,300) exceed their
  estimates. LANES = 2 is the value nearest the plan.
- Below a loading factor of 32 the solver's fixed-point taps for long
  replicas of nearly constant amplitude depart from a double-precision solve,
  with a relative error of up to 4.5 at loading 1 and 0.12 for a few 64-tap
  replicas at the reset value of 16 (`make accuracy`, specification section
  15.1). Model and RTL agree bit for bit on these solves.
- One mutant of the sign-off draw survives, the conv_array in_valid register
  without its reset. Its stale value reaches the lanes only while their
  samples and taps are still cleared, so no output changes, but the command's
  proof does not finish. The other survivor, a video FIFO entry's clock gate
  with its test enable stuck at 0, is caught by the bench run test=testmode
  (run function-01).
- Global placement is driven by wire length, because the timing-driven mode
  of the installed OpenROAD stops on an assertion in its rebuffer.
- The metal-only ECO (sticky video FIFO overflow bit) is routed from spare
  cells and its front-end XOR against the base GDS is empty, but the full DRC
  deck, LVS, gate simulation, power and drop have not been run on it.
  Its timing misses are the base's.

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
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | Clock tree, global and detailed routing, repair on the extracted layout, final views and the GDS with seal ring and fill |
| `make check-layout` | Decap, spare cells, keep-out, skew and insertion on the final database |
| `make check-floorplan CHECK_DB=...` | Floorplan and scan targets on a database |
| `make vectors` | Bench and unit testbench vectors from the reference model |
| `make unit` | Unit testbenches of the front end, the solver and the convolution array at 2, 3 and 4 lanes (build/units) |
| `make accuracy` | Solver taps against a double-precision solve, by loading and replica kind |
| `make signoff` | The whole sign-off run, then the layout check, the scan flush on the final netlist and the four-state reset simulation |
| `make picture` | The README's picture from the placed database |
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
