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

The routed block of run route-8 (RTL of commit a8d14a6), drawn from its
GDS: M2 in blue, M3 green, M4 orange, M5 red. The register files are the
white outlines along the north and south edges (filter bank) and at
mid-height (slice buffer); the platform ships no layout for them.

## Status

**Release 1.1 is under way and not signed off.** Commit 096b6f3 builds the
whole clock plan in the tree stage and repairs to 22 ps of setup and 17 ps
of hold (specification sections 9.1 and 10.1). Its development build,
run route-9 (`runs/route-9.rst`), ended the whole sign-off with 29 passed
and one failure, `rebuilt`, because the committed views were still
route-8's. Route-9's views are now committed and `signoff run --only
rebuilt` passes with them, but the whole sign-off was not run again.
Route-9's figures against the targets of this release: setup +34.0 ps at
SS, hold +16.5 ps (func) and +16.4 ps (capture) at FF, clock slew 37.6 ps
at TT, adc_clk and dmd_clk insertion 270.7 and 290.2 ps, skew adc / dmd /
hclk 53.4 / 45.9 / 60.3 ps. The hclk skew misses its 60 ps target, and
commit a7c0b4b, tried only to global route, aims at it. The standalone
SDCs are now one per mode and corner. Release 1.1 needs a fresh-clone
`make signoff` of the current commit, which was not run.

**Release 1.0 is signed off in the frozen outline:** run route-8, built by
`make signoff` alone in a fresh clone of commit e0bca6d, with no `build/`
folder and an empty HOME, ended
`SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record`. The release run of the same build
(`signoff run signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff`)
ended `SIGNOFF PASS verdin_ddc: 30 passed; not applicable: lock, frozen, antenna, levels`.
The own checks passed 7 of 7, and the timing model check passed in all
nine modes and corners. The release run, repeated on the same build at
commit a178936, ended SIGNOFF PASS again with 30 passed.

The figures below come from the runs recorded in `runs/`, each named with
its commit. RTL, bench, coverage and mutant figures are from commit a8d14a6
(run func-3) and are measured again by every whole sign-off. The physical
and sign-off figures are from run route-8 (`runs/route-8.rst`), whose
layout is the same as route-7's: every stage report is byte-identical and
the GDS equal object for object. `runs/signoff.csv` now holds route-9's figures, written by its sign-off's `--record`; route-8's are in the file at commit e0bca6d.
The commits after e0bca6d give the two model writers one procedure for
their constraints (the 18 models rebuilt from route-7's database with it
are byte-identical) and change documentation and run records.

### Targets against measured figures

| Target (specification section 10) | Limit | Measured | Run |
|---|---|---|---|
| setup, func and capture, worst of all clocks, SS / TT / FF | 0 ps | +10.3 / +202.9 / +272.7 ps | route-8 |
| setup at SS by clock, adc_clk / dmd_clk / hclk (second ECO report) | 0 ps | +16.3 / +10.3 / +1414.6 ps | route-8 |
| hold, every mode, SS / TT / FF | 0 ps | +22.5 / +15.1 / +9.1 ps | route-8 |
| setup in shift, SS / TT / FF | 0 ps | +372.9 / +541.0 / +629.7 ps | route-8 |
| adc_clk insertion, func and capture (max over flops and register files) | 350 ps | 276.0 ps | route-8 |
| dmd_clk insertion, func and capture | 350 ps | 338.9 ps | route-8 |
| skew adc / dmd / hclk, func and capture | 80 ps | 52.5 / 54.7 / 49.3 ps | route-8 |
| skew in shift (scan_clk) adc / dmd / hclk | 80 ps | 52.5 / 54.7 / 49.3 ps | route-8 |
| OCC control flops, insertion | 350 ps | 26.6 ps (adc), 27.6 ps (dmd) | route-8 |
| clock slew at register pins, TT | 60 ps | 57.2 ps at `u_regs.coef_wen[0]` | route-8 |
| SLVT share | 32% | 5.5% | route-8 |
| outline | 1.6:1, die area 28,600 um2 | core 210.4 x 131.5 um, 1.600:1; die 212.6 x 133.7 um, 28,414 um2 | route-8 |
| utilization at start | 46% | 45.8% after taps, hold strips 3.0% of the core in the free area | route-8 |
| routing layers | M1 to M7 | M2 to M7, 0 router markers | route-8 |
| static IR drop VDD / VSS | 3% | 1.93% / 2.14% (12.2 / 13.5 mV) | route-8 |
| power at SS, workload run | none | 123.5 mW, of which 91.2 mW register files (typical-only model, estimate) | route-8 |
| cells after synthesis | 159,000 (1.5 x 106,000) | 73,460 (first synthesis 88,880) | route-8 |
| cells after routing | none | 81,817 | route-8 |
| macros | 14 | 14 | route-8 |
| lane capacity | 844 MS/s | 1000.0 MS/s | route-8 |
| line and branch coverage | 90% | 99.4%, 98.5% | route-8 |
| mutants caught, all and control | 85% of 30, 70% of 20 | 96.7%, 90.0% | route-8 |

### Release 1.0

Release 1.0 is the layout of run route-8, built and signed off at commit
e0bca6d. Its hand-off views are built by `make views` and listed with their
sizes and SHA-256 checksums in `doc/release_notes.rst`:

| View | Files |
|---|---|
| layout | `build/views/verdin_ddc.gds`, register files as empty cells named as in their LEF |
| abstract | `views/verdin_ddc.lef`: outline, pins, M7 supply straps, obstructions to M7 |
| timing models | `views/verdin_ddc_<mode>_<corner>.lib` (latest delays, `read_liberty -max`) and `views/verdin_ddc_<mode>_<corner>_early.lib` (earliest delays, `-min`), func, shift and capture at SS, TT and FF |
| constraints | `views/verdin_ddc_<mode>_<corner>.sdc`, one standalone SDC per mode and corner, budgets resolved at that corner |
| netlists | `build/views/verdin_ddc.v`, and `verdin_ddc_physical.v` with taps and fillers |
| parasitics | `build/views/verdin_ddc_<corner>.spef` for SS, TT and FF (one extraction) |
| OCC record | `runs/route-8.rst` (route-8 netlist), and `runs/occ-1.rst` (route-5 netlist) |
| integration notes | `doc/integration.rst` |

The sign-off compares the committed text views with the rebuilt ones
(`[[rebuilt]]`, 22 of 22 in route-8). `make check-model` times each model
pair in a one-instance top against flat timing of the routed block, with
10 fF and 60 fF on the outputs, and passed in route-8 with at most
2.1 ps between model and layout (tolerance 5 ps on delays, 1 ps on
setup and hold).

### Closed

- Specification, interface and review table (DR-01 to DR-28, all with a fix); bit-accurate model and ten vector cases.
- Full RTL with 14 register files and two OCCs. **RTL freeze is declared at commit a8d14a6.** After it, an RTL change needs a reason from a report, a review or a failing test.
- Top-level bench of twelve runs and two unit benches (stopped clocks across transfers and the slice buffer clear), all passing; coverage and mutants in CI.
- Frozen outline: cells, taps and macros fill 46% of a 210.4 x 131.5 um core (die 28,414 um2 against the 28,600 um2 goal), with the hold strips in the free area. Placement spreads the lane over the east region (`runs/route-6.rst`).
- Repeatable build: synthesis sorts the design after `splitnets`, and two fresh clones gave byte-identical netlists and databases from synthesis to the tree at `THREADS=8` (`runs/route-6.rst`). Route-8, a third clone built in one `make signoff`, repeated route-7's layout: byte-identical stage reports and databases to the tree, identical placement and wiring after routing, and a GDS equal object for object (`runs/route-8.rst`).
- Flow to GDS as make targets: synthesis, floorplan, power grid, placement, scan stitching (8 chains), clock trees with OCC control flops on their gate's net and register files on repeated branches ending at their pins, global and detailed route, two scripted ECO stages (port buffers, OCC arming branches, distant clock sinks, clock leaf splits, then repair on the extracted wires), fill and stream. Repair works to 10 ps of setup and hold margin (specification section 10.1).
- Whole sign-off of route-8 in func, shift and capture, built by `make signoff` from a fresh clone with an empty HOME: **SIGNOFF PASS**, and SIGNOFF PASS again under the release bars. Timing, clocks, electrical, routing, DRC (on the windows that the sign-off draws), LVS (metal traced to cell pins, as ASAP7 has no LVS deck), grid, power, IR drop, crossings, exceptions, equivalence with the synthesis and with the RTL, structure, gate-level runs, the rebuilt views, the die-area and lane goals and the nine planted faults all pass. The lock check was N/A in the clone, which has no lock folder beside it, and passes in the repository.
- Own checks of the final database, each seen to fail on a planted fault: OCC pulses at each root and at a flop of each tree, four-state X check, SLVT share, clock insertion and skew in every mode (judged at SS, TT and FF reported), scan shift through all 8 chains, the proof of the hold cuts inside scan_clk in shift, floorplan. `make signoff` runs them and the timing model check with the sign-off.
- Hand-off views and the integration notes (above). Both timing models of each mode and corner have their delay tables timed flat per load point, so `write_timing_model`'s lumped port load no longer enters them; the timing model check compares them with flat timing at 10 fF and 60 fF and passes. On route-7's database the tables of `write_timing_model` alone had been early by up to 8.3 ps at 10 fF and 48.5 ps at 60 fF.
- The new-user trial: route-8 followed this README alone in a fresh clone with an empty HOME. What it showed is in this README: the environment variables, the release run's own output folder, where results land, and the time, memory and disk the build takes.

### Open

- `doc/release_notes.rst` still lists release 1.0's views (route-8, per-mode SDC names); the committed `views/` are route-9's and have no release notes yet.
- Release 1.1 is not signed off: no fresh-clone build of the current commit was run, route-9 is a development build whose whole sign-off failed only on `rebuilt` before its views were committed, and the release run, the timing model check and the OCC record were not run on it. The views in `views/` are route-9's; release 1.0's are those of commit e0bca6d.
- hclk skew is 60.3 ps in route-9 against the 60 ps target (80 ps limit). Commit a7c0b4b changes the hclk branch goal; its trial tree had a spread of 37.0 ps at placement estimates, and it was not routed.
- Each ECO round now reroutes the signal nets of every cell within 1 um of a changed cell, to get past DRT-1231. In route-9 that was about 76,000 nets a round and doubled each ECO's time; a narrower set is open.
- Eight of the 22 register-file pins lead their domain's median flop by less than the 40 ps plan (route-9's clock report gives every lead).
- Booth recoding and carry-save rows are written out separately in `farrow.v`, `mixer.v` and `halfband.v` and in `fft_booth.v` and `fft_csa.v`; a shared recoder would serve all of them. It is an RTL change after freeze and was not made.
- The Liberty models carry no derate. The timing model check compares two load points (10 and 60 fF); between table points the models interpolate, with up to 2.1 ps of error seen at 60 fF.
- Three mutants of the sign-off's draw survive (a bit of the slice-buffer pair compare in `lane_sched.v`, `br_valid` set during reset in `adc_front.v`, and the COEF_SET pending set loaded on the wrong condition in `regs_adc.v`). None changed a port in the bench's runs; `tb/README.rst` gives the reasoning. No test yet tells them apart.
- The three SPEF views are one extraction, because the platform has one extraction corner.
- Release 1.0 (route-8) keeps +9.1 ps of hold at FF and +10.3 ps of setup at SS; route-9 reaches +16.4 and +34.0 ps.
- Register-file power and the IR drop near the files rest on the platform's typical-only model and the locked per-file power, so they are estimates.
- Small repeated code remains: the report blocks at the end of `eco.tcl` and `eco2.tcl`, the driver loops in `eco.tcl`, the create lines of `insert_buffer_at` and `insert_driver_buffer`, and the input declarations of the netlist benches. Merging the flow scripts would rerun the ECO stages.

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
KLayout with its Python module, Python 3 with NumPy, GNU make and tclsh, and
the ASAP7 platform of OpenROAD-flow-scripts. Each tool is taken from `PATH`.
Two variables are read from the environment:

| Variable | Use |
|---|---|
| `FLOW_HOME` | the OpenROAD-flow-scripts `flow` folder; the ASAP7 cells, register-file views, technology LEF and KLayout files are read from `$FLOW_HOME/platforms/asap7`, and the stream script from `$FLOW_HOME/util` |
| `PYTHON_EXE` | a Python 3 with NumPy and the `klayout` module, for the KLayout technology file; `python3` from `PATH` serves if it has both |

The build needs nothing in HOME: run route-8 was made with an empty one.

## Build and test

`.ci/run` is the test command. It runs from a clean checkout (build/ must
not be a link) and ends with `N passed, N failed`. It runs the sign-off's
lock, design, bench, coverage and mutant checks, the two unit benches,
synthesis, the OCC, X and SLVT checks, the flow to placement, the early
sign-off of the placed database, the clock check in every mode, scan
stitching, the floorplan check and the proof of the shift hold cuts on the
stitched database.

From a fresh clone, with the tools and variables above, the release is
built and signed off with:

    make signoff
    signoff run signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff

`make signoff` builds the design to GDS and the views, and then runs the
whole sign-off (`signoff run signoff/verdin_ddc.toml -j 3 --record`), the
own checks on the final database (`scripts/own_checks.sh`) and the timing
model check, whatever each of them gives, and fails if any fails. In run
route-8 it took 94 minutes to the GDS at the default `THREADS=8`, 55
minutes for the views, which it writes one at a time, and about 90 minutes
for the checks, with at most 15.2 GB in one process and 7.9 GB in
`build/`. Running `make -j3 views` after the flow and before `make signoff`
writes the views three at a time (about 20 minutes in route-7). `make signoff` runs outside CI. The results are in:

| Folder or file | Contents |
|---|---|
| `build/flow/` | stage databases, logs and reports; `final.gds` and `final.png` |
| `build/views/` | the hand-off views; `work/model_check/` holds the timing model check |
| `build/signoff/verdin_ddc/` | the sign-off's report and logs |
| `build/checks/own/` | the own checks' logs |
| `runs/signoff.csv` | rewritten by `--record` with the run's figures |

The release run applies the release bars, under which an open item fails.
It needs an output folder of its own, because a run empties its folder
first and the default is the one that `make signoff` wrote.

Flow stages are make targets, each saving a database under `build/flow/`
and rerun only when the content of its inputs changes:

    make synth floorplan pdn place scan cts grt route eco eco2 fill final THREADS=8

Runs repeat exactly at a fixed `THREADS`; the stage hashes include it, so
a change of thread count reruns the flow from the floorplan.

`make views` writes the hand-off views of the final database into
`build/views/` (about 20 minutes with `-j3`), and `make check-model` times
each Liberty model pair against flat timing of the routed block (about 6
minutes).
