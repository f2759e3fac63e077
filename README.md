<!-- ======================================================================= -->
<!-- README.md   Verdin-DDC block: status, figures and build                -->
<!-- ======================================================================= -->

# Verdin-DDC

Verdin-DDC is a hard block of a capture demodulator chip, built in ASAP7. It
takes a 1 GHz band as 10-bit samples at 2.25 GS/s, splits it into 16 slices
with a 2x-oversampled polyphase filter bank and a 32-point real FFT, and
down-converts six selected slices to baseband in one time-shared lane (NCO,
mixer, piecewise-parabolic Farrow interpolator, halfband). The east port
streams 12-bit I and Q with a context tag. The block has four clocks
(adc_clk 1.125 GHz, dmd_clk 1 GHz, hclk 250 MHz, scan_clk 100 MHz), two
on-chip clock controllers, 14 register-file macros and three modes (func,
shift, capture).

The block is specified in `doc/specification.rst` (function, numerics,
clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports,
registers, bus outcomes). Faults found in the plan and their fixes are listed
in `doc/design_review.rst`.

![Routed design](runs/final.png)

The routed block of run route-5 (commit a8d14a6 RTL), drawn from its GDS:
M2 in blue, M3 green, M4 orange, M5 red. The register files are the white
outlines along the north and south edges (filter bank) and at mid-height
(slice buffer); the platform ships no layout for them.

## Status

**The block is signed off:** the whole sign-off of run route-5 ended
`SIGNOFF PASS verdin_ddc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`, with nothing pending.

The figures below come from the runs recorded in `runs/`, each named with
its commit. RTL, bench, coverage and mutant figures are from commit a8d14a6
(run func-3). The physical and sign-off figures are from run route-5: the
RTL of commit a8d14a6, synthesised, placed and stitched in route-4 (flow of
commit 02a9b80, whose inputs to those stages are unchanged since), then the
tree, routing, ECO, fill and stream of the flow of commit f85b080 at 8
threads. The tree and routed databases came out byte-identical to
route-4's; the ECO now moves three distant hclk clock sinks, and the ECO of
commit d9ea6e1 writes the same database byte for byte. The whole
sign-off (`signoff run signoff/verdin_ddc.toml -j 3 --record`, extracted
parasitics and 5% OCV in func, shift and capture at SS, TT and FF) ran on
the final database of route-5 in 51 minutes. It started on the tree of
commit f85b080 with `tb/pending` emptied; the netlist bench change of
commit 70a5ebe landed while it ran, before its faults check. Its figures are
in `runs/signoff.csv`. Later commits change documentation, the project's
own checks and the ECO named above, and leave the design and its
constraints as they were.

### Targets against measured figures

| Target (specification section 10) | Limit | Measured | Run |
|---|---|---|---|
| setup, func and capture, worst of all clocks, SS / TT / FF | 0 ps | +8.1 / +187.8 / +263.6 ps | route-5 |
| setup at SS by clock, adc_clk / dmd_clk / hclk (ECO report) | 0 ps | +11.3 / +8.1 / +1432.5 ps | route-5 |
| hold, every mode, SS / TT / FF | 0 ps | +27.0 / +15.1 / +6.3 ps | route-5 |
| setup in shift, SS / TT / FF | 0 ps | +369.2 / +537.3 / +626.7 ps | route-5 |
| adc_clk insertion, func and capture (max over flops and register files) | 350 ps | 302.0 ps | route-5 |
| dmd_clk insertion, func and capture | 350 ps | 327.1 ps | route-5 |
| skew adc / dmd / hclk, func | 80 ps | 64.9 / 49.9 / 50.8 ps | route-5 |
| skew in shift (scan_clk) adc / dmd / hclk | 80 ps | 64.9 / 49.9 / 50.8 ps | route-5 |
| skew in capture, adc / dmd / hclk (scan_clk) | 80 ps | 64.9 / 49.9 / 50.8 ps | route-5 |
| OCC control flops, insertion | 350 ps | 26.6 ps (adc), 27.4 ps (dmd) | route-5 |
| clock slew at register pins, TT | 60 ps | 36.9 ps | route-5 |
| SLVT share | 32% | 5.4% | route-5 |
| outline | 1.6:1 | 217.8 x 136.1 um, 1.600:1 | route-5 |
| utilization at start | 46% | 45.8% with 3.0% hold strips | route-5 |
| routing layers | M1 to M7 | M2 to M7, 0 router markers | route-5 |
| static IR drop VDD / VSS | 3% | 2.21% / 2.66% (13.9 / 16.8 mV) | route-5 |
| power at SS, workload run | none | 123.3 mW, of which 91.2 mW register files | route-5 |
| cells after synthesis | 159,000 (1.5 x 106,000) | 73,460 (first synthesis 88,880) | route-4 |
| cells after routing | none | 81,930 | route-5 |
| macros | 14 | 14 | route-5 |
| lane capacity | 844 MS/s | 1000.0 MS/s | func-3 |
| line and branch coverage | 90% | 99.4%, 98.5% | func-3 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | func-3 |

### Closed

- Specification, interface and review table (DR-01 to DR-24, all with a fix); bit-accurate model and ten vector cases.
- Full RTL with 14 register files and two OCCs. **RTL freeze is declared at commit a8d14a6.** After it, an RTL change needs a reason from a report, a review or a failing test.
- Top-level bench of twelve runs and two unit benches (stopped clocks across transfers and the slice buffer clear), all passing; coverage and mutants in CI.
- Flow to GDS as make targets: synthesis, floorplan, power grid, placement, scan stitching (8 chains), clock trees with OCC control flops on their gate's net and register files on repeated branches, global and detailed route, a scripted ECO (port buffers, OCC arming branches, distant clock sinks moved to nearer buffers, clock leaf split, hold and setup repair), fill and stream.
- Whole sign-off of the routed design in func, shift and capture (route-5): **SIGNOFF PASS**. Timing, clocks, electrical, routing, DRC (on the 62 of 308 windows that the sign-off draws, and on two further draws of 62 with other seeds), LVS (metal traced to cell pins, as ASAP7 has no LVS deck), grid, power, IR drop, crossings, exceptions, equivalence with the synthesis and with the RTL, structure, gate-level runs and the nine planted faults all pass.
- Own checks of the final database, each seen to fail on a planted fault: OCC pulses over 50 shift-to-capture switches per domain, four-state X check, SLVT share, clock insertion and skew in every mode, scan shift through all 8 chains, the proof of the hold cuts inside scan_clk in shift (`scripts/shift_hold_cuts.tcl`), floorplan. `make signoff` runs them with the sign-off.
- The five crossing hold cuts that fall inside scan_clk in shift, which the sign-off leaves to the project, are proved on the netlist: each ends on a scan flop's D pin with SE from scan_en through buffers, or on a synchronizer first stage that drives only such D pins (616 endpoints in route-5).

### Open

- The farthest history files cannot reach the planned 40 ps clock lead over the median adc flop; they arrive up to 33 ps after it, inside the skew limit (`runs/cts-3.rst`).
- Synthesis is not byte-repeatable: two runs of the same RTL differ in the numbers of some internal nets of `u_fft.u_s3` and `u_fft.u_split` and are otherwise equal. Every synthesis therefore reruns the flow from the floorplan, and a make from a clean checkout gives a layout of its own rather than route-5's.
- Booth recoding and carry-save rows are written out separately in `farrow.v`, `mixer.v` and `halfband.v` and in `fft_booth.v` and `fft_csa.v`; a shared recoder would serve all of them. It is an RTL change after freeze and was not made.
- The insertion delay and skew are measured by the project's report at SS only; the sign-off's own clock figures cover TT and FF.
- Hold at FF has 6.3 ps of margin at the slice buffer's write data, and setup at SS 8.1 ps in the lane's scheduler; a chip top that times the block flat should allow for a few ps more hold inside the block.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `nco_table.v` is generated by `scripts/gen_sine_table.py` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | top-level self-checking testbench, unit benches (`tb/unit/`), register-file models, pending list |
| `tests/` | vector cases, the netlist benches of the own checks (OCC, X, scan) and the planted faults |
| `constraints/` | one SDC per mode (func, shift, capture), the flow's SDC, crossings and the clock check |
| `flow/` | Yosys script and OpenROAD stage scripts, driven by the `Makefile` |
| `scripts/` | the project's own checks (OCC pulses, X propagation, SLVT share, floorplan, scan shift, clock insertion, shift hold cuts) and `own_checks.sh`, which runs them on the final database |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command (the sign-off of this project), Yosys
with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Build and test

`.ci/run` is the test command. It runs from a clean checkout (build/ must
not be a link) and ends with `N passed, N failed`. It runs the sign-off's
lock, design, bench, coverage and mutant checks, the two unit benches,
synthesis, the OCC, X and SLVT checks, the flow to placement, the early
sign-off of the placed database, the clock check in every mode, scan
stitching, the floorplan check and the proof of the shift hold cuts on the
stitched database.

Flow stages are make targets, each saving a database under `build/flow/`
and rerun only when the content of its inputs changes:

    make synth floorplan pdn place scan cts grt route eco fill final THREADS=8

`make signoff` builds the design to GDS and then runs the whole sign-off
(`signoff run signoff/verdin_ddc.toml -j 3 --record`) and the own checks on
the final database (`scripts/own_checks.sh`). It takes about two hours on
8 threads to the GDS and one more for the sign-off, and runs outside CI.
