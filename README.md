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

The routed block of run route-7 (RTL of commit a8d14a6), drawn from its
GDS: M2 in blue, M3 green, M4 orange, M5 red. The register files are the
white outlines along the north and south edges (filter bank) and at
mid-height (slice buffer); the platform ships no layout for them.

## Status

**Release 1.0 is signed off in the frozen outline:** run route-7, built by
`make signoff` in a fresh clone with an empty `build/`, ended
`SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record`. The release run of the same build
(`signoff run signoff/verdin_ddc.toml --release`) ended `SIGNOFF PASS verdin_ddc: 30 passed; not applicable: lock, frozen, antenna, levels`.

The figures below come from the runs recorded in `runs/`, each named with
its commit. RTL, bench, coverage and mutant figures are from commit a8d14a6
(run func-3) and are measured again by every whole sign-off. The physical
and sign-off figures are from run route-7: the RTL of commit a8d14a6 built
with the flow of commits e2fb427 (to detailed route) and 791ce30 (ECO
stages, fill and stream) at `THREADS=8`, the views of commit 7e10ca6, and
the whole sign-off at commit 052694f. Its figures are in `runs/signoff.csv`.
Later commits change documentation, run records, the pending list
(`tb/pending`) and the release-notes script, none of which the build reads.

### Targets against measured figures

| Target (specification section 10) | Limit | Measured | Run |
|---|---|---|---|
| setup, func and capture, worst of all clocks, SS / TT / FF | 0 ps | +10.3 / +202.9 / +272.7 ps | route-7 |
| setup at SS by clock, adc_clk / dmd_clk / hclk (second ECO report) | 0 ps | +16.3 / +10.3 / +1414.6 ps | route-7 |
| hold, every mode, SS / TT / FF | 0 ps | +22.5 / +15.1 / +9.1 ps | route-7 |
| setup in shift, SS / TT / FF | 0 ps | +372.9 / +541.0 / +629.7 ps | route-7 |
| adc_clk insertion, func and capture (max over flops and register files) | 350 ps | 276.0 ps | route-7 |
| dmd_clk insertion, func and capture | 350 ps | 338.9 ps | route-7 |
| skew adc / dmd / hclk, func and capture | 80 ps | 52.5 / 54.7 / 49.3 ps | route-7 |
| skew in shift (scan_clk) adc / dmd / hclk | 80 ps | 52.5 / 54.7 / 49.3 ps | route-7 |
| OCC control flops, insertion | 350 ps | 26.6 ps (adc), 27.6 ps (dmd) | route-7 |
| clock slew at register pins, TT | 60 ps | 57.2 ps at `u_regs.coef_wen[0]` | route-7 |
| SLVT share | 32% | 5.5% | route-7 |
| outline | 1.6:1, die area 28,600 um2 | core 210.4 x 131.5 um, 1.600:1; die 212.6 x 133.7 um, 28,414 um2 | route-7 |
| utilization at start | 46% | 45.8% after taps, hold strips 3.0% of the core in the free area | route-7 |
| routing layers | M1 to M7 | M2 to M7, 0 router markers | route-7 |
| static IR drop VDD / VSS | 3% | 1.93% / 2.14% (12.2 / 13.5 mV) | route-7 |
| power at SS, workload run | none | 123.5 mW, of which 91.2 mW register files (typical-only model, estimate) | route-7 |
| cells after synthesis | 159,000 (1.5 x 106,000) | 73,460 (first synthesis 88,880) | route-7 |
| cells after routing | none | 81,817 | route-7 |
| macros | 14 | 14 | route-7 |
| lane capacity | 844 MS/s | 1000.0 MS/s | route-7 |
| line and branch coverage | 90% | 99.4%, 98.5% | route-7 |
| mutants caught, all and control | 85% of 30, 70% of 20 | 96.7%, 90.0% | route-7 |

### Release 1.0

Release 1.0 is the layout of run route-7, signed off at commit 052694f;
the commits after it change documentation, run records and the pending
list only. Its
hand-off views are built by `make views` and listed with their sizes and
SHA-256 checksums in `doc/release_notes.rst`:

| View | Files |
|---|---|
| layout | `build/views/verdin_ddc.gds`, register files as empty cells named as in their LEF |
| abstract | `views/verdin_ddc.lef`: outline, pins, M7 supply straps, obstructions to M7 |
| timing models | `views/verdin_ddc_<mode>_<corner>.lib` (latest delays, `read_liberty -max`) and `views/verdin_ddc_<mode>_<corner>_early.lib` (earliest clock-to-output, `-min`), func, shift and capture at SS, TT and FF |
| constraints | `views/verdin_ddc_<mode>.sdc`, one standalone SDC per mode, budgets resolved at SS |
| netlists | `build/views/verdin_ddc.v`, and `verdin_ddc_physical.v` with taps and fillers |
| parasitics | `build/views/verdin_ddc_<corner>.spef` for SS, TT and FF (one extraction) |
| OCC record | `runs/occ-1.rst` (route-5 netlist) and `runs/route-7.rst` (route-7 netlist) |
| integration notes | `doc/integration.rst` |

The sign-off compares the committed text views with the rebuilt ones
(`[[rebuilt]]`, 22 of 22 in route-7), and `make check-model` times each
model pair in a one-instance top against flat timing of the routed block.
That check passed on route-5's views and fails on route-7's (Open).

### Closed

- Specification, interface and review table (DR-01 to DR-28, all with a fix); bit-accurate model and ten vector cases.
- Full RTL with 14 register files and two OCCs. **RTL freeze is declared at commit a8d14a6.** After it, an RTL change needs a reason from a report, a review or a failing test.
- Top-level bench of twelve runs and two unit benches (stopped clocks across transfers and the slice buffer clear), all passing; coverage and mutants in CI.
- Frozen outline: cells, taps and macros fill 46% of a 210.4 x 131.5 um core (die 28,414 um2 against the 28,600 um2 goal), with the hold strips in the free area. Placement spreads the lane over the east region (`runs/route-6.rst`).
- Repeatable build: synthesis sorts the design after `splitnets`, and two fresh clones gave byte-identical netlists and databases from synthesis to the tree at `THREADS=8` (`runs/route-6.rst`).
- Flow to GDS as make targets: synthesis, floorplan, power grid, placement, scan stitching (8 chains), clock trees with OCC control flops on their gate's net and register files on repeated branches ending at their pins, global and detailed route, two scripted ECO stages (port buffers, OCC arming branches, distant clock sinks, clock leaf splits, then repair on the extracted wires), fill and stream. Repair works to 10 ps of setup and hold margin (specification section 10.1).
- Whole sign-off of route-7 in func, shift and capture, built from a clean checkout: **SIGNOFF PASS**, and SIGNOFF PASS again under the release bars. Timing, clocks, electrical, routing, DRC (on the windows that the sign-off draws), LVS (metal traced to cell pins, as ASAP7 has no LVS deck), grid, power, IR drop, crossings, exceptions, equivalence with the synthesis and with the RTL, structure, gate-level runs, the rebuilt views, the die-area and lane goals and the nine planted faults all pass. The lock check was N/A in the clone, which has no lock folder beside it, and passes in the repository.
- Own checks of the final database, each seen to fail on a planted fault: OCC pulses at each root and at a flop of each tree, four-state X check, SLVT share, clock insertion and skew in every mode (judged at SS, TT and FF reported), scan shift through all 8 chains, the proof of the hold cuts inside scan_clk in shift, floorplan. `make signoff` runs them and the timing model check with the sign-off.
- Hand-off views and the integration notes (above); the timing model check is in place and fails on route-7 (Open).

### Open

- The farthest history files cannot reach the planned 40 ps clock lead over the median adc flop. With a repeater at their pins they arrive 14.1 ps (hist0), 7.7 ps (hist5) and 4.9 ps (hist1) after it, against 33 ps in route-5, inside the skew limit. The coefficient files' hclk write clocks are 22 to 31 ps late (`runs/route-7.rst`).
- The clock slew at `u_regs.coef_wen[0]` is 57.2 ps at TT against 60 ps. The ECO hangs the coefficient write-enable flops on their files' branches, whose last repeater now also drives the file's 25 fF clock pin. The fix belongs in the tree stage (hclk clustering by place), which would rerun the design from the tree.
- The dmd_clk insertion delay is 338.9 ps against 350 ps, 11 ps of room.
- Booth recoding and carry-save rows are written out separately in `farrow.v`, `mixer.v` and `halfband.v` and in `fft_booth.v` and `fft_csa.v`; a shared recoder would serve all of them. It is an RTL change after freeze and was not made.
- **The timing model check fails on route-7** (row `timing_model` in `tb/pending`, so `make signoff` ends with an error after the sign-off and the own checks pass). The late models' latest clock-to-output at the east outputs (`out_q`, `out_i`) is up to 6.1 ps (SS) and 8.3 ps (FF) below flat timing, against a 5 ps tolerance: 7, 10 and 19 figures beyond it at SS, TT and FF in each mode. `write_timing_model` lumps the port wire's load, and route-7's east port wires are longer than route-5's, where the check passed. Setup, hold and the early models agree. The fix is to time the late delay tables flat per load point, as the early models already are.
- The standalone SDCs of the views hold their budgets' clock offsets at SS; at TT and FF they make output hold pessimistic and input hold optimistic (`doc/integration.rst`, section 1.1). The Liberty models carry no derate, and the late model takes its load as lumped: at the 92 and 184 fF table points the flat earliest arrival exceeds the late model by up to 11.5 ps at FF. The timing model check compares the 10 fF point only.
- The three SPEF views are one extraction, because the platform has one extraction corner.
- Hold inside the block is +9.1 ps at FF (capture, `hwdata[5]` to coefficient file 2) and setup +10.3 ps at SS (the NCO frequency-word path from `slot_ctx[2]`). A chip top that times the block flat should allow for a few ps more hold inside it.
- Register-file power and the IR drop near the files rest on the platform's typical-only model and the locked per-file power, so they are estimates.
- Route-7 was built from a fresh clone with an empty `build/`, but with the developer's HOME, and its flow stages ran in two parts (to detailed route at commit e2fb427, then the ECO stages at commit 791ce30) because the second ECO stage was added while it ran. A single `make signoff` from a fresh clone and an empty HOME, following this README alone, was not run; CI runs the test command that way.
- Small repeated code remains: the driver loops in `eco.tcl`, the create lines of `insert_buffer_at` and `insert_driver_buffer`, and the input declarations of the netlist benches.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `nco_table.v` is generated by `scripts/gen_sine_table.py` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | top-level self-checking testbench, unit benches (`tb/unit/`), register-file models, pending list |
| `tests/` | vector cases, the netlist benches of the own checks (OCC, X, scan) and the planted faults |
| `constraints/` | one SDC per mode (func, shift, capture), the flow's SDC, crossings and the clock check |
| `flow/` | Yosys script and OpenROAD stage scripts, driven by the `Makefile` |
| `scripts/` | the project's own checks (OCC pulses, X propagation, SLVT share, floorplan, scan shift, clock insertion, shift hold cuts) and `own_checks.sh`, which runs them on the final database; the timing model check, the view generators (`scripts/views/`), the integration tables and the release-notes table |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | hand-off text views (LEF, Liberty, standalone SDC), written by `make views` and compared with the rebuilt ones by the sign-off |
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

    make synth floorplan pdn place scan cts grt route eco eco2 fill final THREADS=8

Runs repeat exactly at a fixed `THREADS`; the stage hashes include it, so
a change of thread count reruns the flow from the floorplan.

`make views` writes the hand-off views of the final database into
`build/views/` (about 20 minutes), and `make check-model` times each Liberty
model pair against flat timing of the routed block (about 5 minutes).

`make signoff` builds the design to GDS and the views, and then runs the
whole sign-off (`signoff run signoff/verdin_ddc.toml -j 3 --record`), the
own checks on the final database (`scripts/own_checks.sh`) and the timing
model check. From an empty `build/` it takes about two and a half hours on
8 threads to the GDS, 20 minutes for the views and about an hour for the
checks, and runs outside CI. The release bars are applied by
`signoff run signoff/verdin_ddc.toml --release`.
