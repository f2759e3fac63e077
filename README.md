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

The routed block of run route-13 (RTL of commit a8d14a6), drawn from its
GDS: M2 in blue, M3 green, M4 orange, M5 red. The register files are the
white outlines along the north and south edges (filter bank) and at
mid-height (slice buffer); the platform ships no layout for them.

## Status

Commit 5493526 adds the frame tag bench (`tb/README.rst`, section 9), which
catches a mutant of the branch output start that the top-level bench does
not, and plants that mutant as a fault of the sign-off. It changes no RTL, constraint
or flow file, so the layout and figures of release 1.2 below stand. CI
passed at that commit (17 steps). Run route-14 (`runs/route-14.rst`)
rebuilt the layout in a fresh clone, where all 28 text views came out
byte-identical with the committed ones, and `make signoff` at commit
804ced7 ended
`SIGNOFF PASS verdin_ddc: 30 passed; not applicable: frozen, antenna, levels, record`,
with 11 of 11 planted faults caught, the own checks 7 of 7 and the timing
model check within 2.42 ps. `--record` left `runs/signoff.csv` unchanged.
The release run was not repeated at that commit.

**Release 1.2 is signed off in the frozen outline:** run route-13
(`runs/route-13.rst`). It was built in a fresh clone carrying the flow of
commit 9ded548, with a new `build/` folder that held only the synthesis
outputs (whose stamp the change leaves as it was). `make final THREADS=8` ran every stage from the
floorplan to the stream, and `make -j3 views` wrote the views. Its text
views were committed as 2a12263, the clone was brought to that commit, and
`make signoff` there found every stage and view up to date and ended
`SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record`.
The own checks passed 7 of 7 and the timing model check passed in all nine
modes and corners, and `make signoff` ended after 70 minutes with no error.
The lock check had nothing to compare in that run, as no locked files lay
beside the clone; `signoff lock` passed there afterwards.
The release run of the same build
(`signoff run signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff`)
ended `SIGNOFF PASS verdin_ddc: 31 passed; not applicable: frozen, antenna, levels`, with the lock check passing.
Release 1.2 meets the 350 ps insertion limit in every mode: each OCC's
scan gate sits beside its root OR2, and `scan_clk` reaches both scan gates
and the hclk mux on repeater chains straight from the south pin
(specification section 9.1). The clock report judges insertion in func,
shift and capture. It builds the whole clock plan in the tree stage,
repairs to 22 ps of setup and 17 ps of hold, and repairs hold once more in
capture mode on the routed design (section 10.1). Its standalone SDCs are
one per mode and corner. One plan target is missed: the dmd domain's
insertion in shift is 338.0 ps against the plan's 320 ps (Open, below).

**Release 1.1** is run route-12, built at commit 3e0ab9d and signed off at
commit 7acaef2 (`runs/route-12.rst`). Its shift insertion was 352.1 ps
(adc) and 366.1 ps (dmd), over the 350 ps limit, which its clock report
did not judge in shift; the clock report of release 1.2 fails on it.
**Release 1.0** is run route-8, built and signed off by `make signoff` in
a fresh clone of commit e0bca6d (`runs/route-8.rst`). The views and
release notes of each are those of its commit.

The figures below come from the runs recorded in `runs/`, each named with
its commit. RTL, bench, coverage and mutant figures are from commit a8d14a6
and are measured again by every whole sign-off; those below are route-13's.
The physical and sign-off figures are from run route-13, and
`runs/signoff.csv` holds the figures that its `make signoff` wrote with
`--record`.

### Targets against measured figures

The limits are the specification's (section 10); the release targets of
1.1, which release 1.2 keeps, are given in brackets where they are
tighter.

| Target | Limit [1.1 target] | Measured | Run |
|---|---|---|---|
| setup, func and capture, worst of all clocks, SS / TT / FF | 0 ps [+20 ps at SS] | +27.3 / +205.3 / +272.5 ps | route-13 |
| setup at SS by clock, adc_clk / dmd_clk / hclk | 0 ps | +31.2 / +27.3 / +1414.0 ps | route-13 |
| hold, every mode, SS / TT / FF | 0 ps [+15 ps at FF] | +41.4 / +25.6 / +16.0 ps | route-13 |
| setup in shift, SS / TT / FF | 0 ps | +427.3 / +573.5 / +639.3 ps | route-13 |
| adc insertion, every mode (max over flops and register files, from the pin of the clock that reaches them) | 350 ps [300 ps] | func and capture 266.9 ps, shift 295.9 ps | route-13 |
| dmd insertion, every mode | 350 ps [320 ps] | func and capture 290.3 ps, shift 338.0 ps (**over the 320 ps plan target**) | route-13 |
| skew adc / dmd / hclk, every mode | 80 ps [60 ps] | 53.6 / 46.4 / 37.7 ps | route-13 |
| OCC control flops, insertion, every mode | 350 ps | 26.6 ps (adc), 27.7 ps (dmd) | route-13 |
| clock slew at register and file clock pins, TT | 60 ps [45 ps] | 38.6 ps at `u_front.u_history.hist_data[171]` | route-13 |
| register-file lead over the median flop, func at SS | none [40 ps as the floor allows] | adc_clk pins 20.5 to 42.9 ps (history files 30.5 to 39.8), dmd_clk read pins 23.8 and 26.0 ps | route-13 |
| SLVT share | 32% | 5.6% | route-13 |
| outline | 1.6:1, die area 28,600 um2 | core 210.4 x 131.5 um, 1.600:1; die 212.6 x 133.7 um, 28,414 um2 | route-13 |
| utilization at start | 46% | 45.8% after taps, hold strips 3.0% of the core in the free area | route-13 |
| routing layers | M1 to M7 | M2 to M7, 0 router markers | route-13 |
| static IR drop VDD / VSS | 3% | 1.93% / 2.14% (12.2 / 13.5 mV) | route-13 |
| power at SS, workload run | none | 124.0 mW, of which 91.2 mW register files (typical-only model, estimate) | route-13 |
| cells after synthesis | 159,000 (1.5 x 106,000) | 73,460 (first synthesis 88,880) | route-13 |
| cells after routing | none | 86,158 | route-13 |
| macros | 14 | 14 | route-13 |
| lane capacity | 844 MS/s | 1000.0 MS/s | route-13 |
| line and branch coverage | 90% | 99.4%, 98.5% | route-13, route-14 |
| mutants caught, all and control | 85% of 30, 70% of 20 | 96.7%, 90.0% | route-13, route-14 |

### Release 1.2

Release 1.2 is the layout of run route-13, built with the flow of commit
9ded548 and signed off at commit 2a12263, whose only change after 9ded548
is the committed views. Its hand-off views are built by `make views` and listed
with their sizes and SHA-256 checksums in `doc/release_notes.rst`:

| View | Files |
|---|---|
| layout | `build/views/verdin_ddc.gds`, register files as empty cells named as in their LEF |
| abstract | `views/verdin_ddc.lef`: outline, pins, M7 supply straps, obstructions to M7 |
| timing models | `views/verdin_ddc_<mode>_<corner>.lib` (latest delays, `read_liberty -max`) and `views/verdin_ddc_<mode>_<corner>_early.lib` (earliest delays, `-min`), func, shift and capture at SS, TT and FF |
| constraints | `views/verdin_ddc_<mode>_<corner>.sdc`, one standalone SDC per mode and corner, budgets resolved at that corner |
| netlists | `build/views/verdin_ddc.v`, and `verdin_ddc_physical.v` with taps and fillers |
| parasitics | `build/views/verdin_ddc_<corner>.spef` for SS, TT and FF (one extraction) |
| OCC record | the own check `occ_pulses` on the route-13 netlist (`runs/route-13.rst`), and `runs/occ-1.rst` (route-5 netlist) |
| integration notes | `doc/integration.rst` |

The sign-off compares the committed text views with the rebuilt ones
(`[[rebuilt]]`, 28 of 28 in route-13). Each standalone SDC is compared by
`make views` with its mode SDC on every endpoint at its own corner.
`make check-model` times each model pair in a one-instance top against
flat timing of the routed block, with 10 fF and 60 fF on the outputs, and
passed in route-13 with at most 2.42 ps between model and layout
(tolerance 5 ps on delays, 1 ps on setup and hold).

### Release 1.1

Release 1.1 is the layout of run route-12, built at commit 3e0ab9d and
signed off at commit 7acaef2. It stays buildable from that commit, whose
README, release notes and views describe it. Its insertion in shift,
352.1 ps (adc) and 366.1 ps (dmd) from the `scan_clk` pin, is over the
350 ps limit, which its clock report did not judge in shift.

### Release 1.0

Release 1.0 is the layout of run route-8, built and signed off at commit
e0bca6d. It stays buildable from that commit, whose README, release notes
and views describe it. Its standalone SDCs were one per mode with the
clock offsets of SS, which are optimistic for input hold at FF
(`doc/design_review.rst`, DR-31).

### Closed

- Specification, interface and review table (DR-01 to DR-39, all with a fix); bit-accurate model and ten vector cases.
- Full RTL with 14 register files and two OCCs. **RTL freeze is declared at commit a8d14a6.** After it, an RTL change needs a reason from a report, a review or a failing test.
- Top-level bench of twelve runs, two unit benches (stopped clocks across transfers and the slice buffer clear) and the frame tag bench (`adc_frame` on the pairs before the first accepted pair tags no frame, `tb/README.rst` section 9), all passing; coverage and mutants in CI, with the frame tag bench as an extra bench.
- The mutant at `adc_front.v` line 95 that starts the branch output at the first cycle of any even frame (`&&` made `||`) leaves the top-level bench passing. The frame tag bench fails on it with 18 errors, and the faults check plants it as `frame_tag_before_release` in every sign-off run.
- Frozen outline: cells, taps and macros fill 46% of a 210.4 x 131.5 um core (die 28,414 um2 against the 28,600 um2 goal), with the hold strips in the free area. Placement spreads the lane over the east region (`runs/route-6.rst`).
- Repeatable build: two fresh clones of commit 3d05efb built byte-identical databases and reports from synthesis to the final database at `THREADS=8` (`runs/route-11.rst`), and the third ECO stage repeated byte for byte in a third build (`runs/route-12.rst`). Route-13's floorplan, power grid, placement and scan databases were byte-identical with a rebuild of route-12.
- Stage stamps: every flow stage's stamp hashes the settings and constraint files that it reads, so a change of an ECO setting reruns the ECO stages and a change of the sourced environment or crossings constraints reruns the flow from the floorplan (checked by hand, `runs/route-13.rst`).
- Flow to GDS as make targets: synthesis, floorplan, power grid, placement, scan stitching (8 chains), clock trees with the whole clock plan (OCC cells and arming branches, port buffers, scan gates beside their roots on scan_clk repeater chains from the pin, register files on repeated branches ending at their pins, coefficient write enable flops on their files' branches, distant sinks and wide leaves mended, register trees padded for the file lead, NCO useful skew), global and detailed route, three scripted ECO stages (scan output buffers and repair, repair on the extracted wires, hold repair in capture mode), fill and stream. No ECO stage edits a clock net. Repair works to 22 ps of setup and 17 ps of hold margin (specification section 10.1).
- Whole sign-off of route-13 in func, shift and capture, built from a fresh clone with an empty HOME and the locked files beside it: **SIGNOFF PASS**, and SIGNOFF PASS again under the release bars. Route-14 signed the same layout off again with the frame tag bench and its fault (SIGNOFF PASS, 30 passed). Timing, clocks, electrical, routing, DRC (on the windows that the sign-off draws), LVS (metal traced to cell pins, as ASAP7 has no LVS deck), grid, power, IR drop, crossings, exceptions, equivalence with the synthesis and with the RTL, structure, gate-level runs, the rebuilt views, the lock, the die-area and lane goals and the planted faults all pass.
- Own checks of the final database, each seen to fail on a planted fault: OCC pulses at each root and at a flop of each tree, four-state X check, SLVT share, clock insertion and skew judged in every mode at SS (TT and FF reported, with the lead of every register-file pin; the planted faults `adc_root_late` and `dmd_scan_late` make it fail, the second only in shift), scan shift through all 8 chains, the proof of the hold cuts inside scan_clk in shift, floorplan. `make signoff` runs them and the timing model check with the sign-off.
- Insertion within the specification's 350 ps in every mode, shift included (table above).
- Clock plan targets met in route-13: clock slew at TT under 45 ps, skew under 60 ps in every domain, adc insertion under 300 ps in every mode, and dmd insertion under 320 ps in func and capture (not in shift; see Open).
- Margins of release 1.1 met in route-13: setup at SS at least +20 ps in func and capture, and hold at FF at least +15 ps in every mode.
- Hand-off views and the integration notes (above), with one standalone SDC per mode and corner, each equal to its mode SDC at its corner on every endpoint. Both timing models of each mode and corner have their delay tables timed flat per load point, so `write_timing_model`'s lumped port load no longer enters them.
- The new-user trial of release 1.0: route-8 followed this README alone in a fresh clone with an empty HOME (`runs/route-8.rst`).

### Open

- The dmd domain's insertion in shift is 338.0 ps from the `scan_clk` pin, within the 350 ps limit but over the plan's 320 ps target (specification section 9.1). Its scan_clk chain has four BUFx12f stages over 121 um and adds 47.7 ps over func; routed wire is faster than the placement estimate on which the 50 um pitch was chosen, so fewer, longer stages would likely be quicker. That change reruns the flow from the tree stage and was not made. The hclk domain, which has no insertion limit, went from 274.8 ps in route-12 to 283.9 ps in shift on its own four-stage chain.
- The farthest register files do not reach the planned 40 ps lead over the median flop of their domain where the 55 ps floor stops them. In route-13 the adc_clk file pins lead by 20.5 to 42.9 ps and the dmd_clk read pins by 23.8 and 26.0 ps, and the coefficient files' hclk write clocks lie between -28.6 and +2.5 ps of the bank median, as section 9.1 plans. The clock report gives every lead.
- Each ECO round reroutes the signal nets of every cell within 1 um of a changed cell, to get past DRT-1231, which was about 76,000 nets a round in route-11, route-12 and route-13 and took about 20 minutes a round. Most of that set comes from the tie repair at the start of each round, which replaces all 2,491 tie cells, so that about 2,600 nets change even where hold needs 30 buffers (route-13's third ECO). Leaving the tie repair out of the routed rounds would narrow the set; it changes `repair.tcl` and reruns every ECO stage, so it was not made.
- Hold at FF is +16.0 ps. A chip top that times the block flat, where hold inside a block reads 4 to 6 ps worse, keeps about 10 ps; a flat run must be checked there.
- Booth recoding and carry-save rows are written out separately in `farrow.v`, `mixer.v` and `halfband.v` and in `fft_booth.v` and `fft_csa.v`; a shared recoder would serve all of them. It is an RTL change after freeze and was not made.
- The Liberty models carry no derate. The timing model check compares two load points (10 and 60 fF); between table points the models interpolate. The largest mismatch of the check was 2.42 ps in route-13 and again in route-14, where it lies at 60 fF on `hrdata[4]` at TT.
- Three mutants of the sign-off's draw survive (a bit of the slice-buffer pair compare in `lane_sched.v`, `br_valid` set during reset in `adc_front.v`, and the COEF_SET pending set loaded on the wrong condition in `regs_adc.v`). None changed a port in the bench's runs; `tb/README.rst` gives the reasoning. No test yet tells them apart.
- The frame tag bench cannot see a tag that leaks into the frame that an adc reset cuts, since that frame never reaches the port. It sees a leak into frame 0 only because frame 0 is written after each of its resets, which the buffer clear does not guarantee (`tb/README.rst`, section 9).
- The three SPEF views are one extraction, because the platform has one extraction corner.
- Register-file power and the IR drop near the files rest on the platform's typical-only model and the locked per-file power, so they are estimates.
- Small repeated code remains: the repeater chain loops of the register-file branches and the scan clock paths in `flow/cts.tcl`, the setup and report blocks of `eco.tcl`, `eco2.tcl` and `eco3.tcl`, the create lines of `insert_buffer_at` and `insert_driver_buffer`, the two per-root lead tables `tree_pad_leads` and `macro_clock_leads` in `flow/settings.tcl`, the input declarations of the netlist benches, and the port list of the frame tag bench's instance, which repeats that of the locked top-level bench. Merging the flow scripts would rerun the tree or the ECO stages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `nco_table.v` is generated by `scripts/gen_sine_table.py` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | top-level self-checking testbench, unit benches (`tb/unit/`), register-file models, pending list |
| `tests/` | vector cases, the frame tag bench (`tests/frame_tag/`), the netlist benches of the own checks (OCC, X, scan) and the planted faults |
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

The build needs nothing in HOME: runs route-8, route-11 and route-12 were made with an empty one.

## Build and test

`.ci/run` is the test command. It runs from a clean checkout (build/ must
not be a link) and ends with `N passed, N failed`. It runs the sign-off's
lock, design, bench, coverage and mutant checks, the two unit benches,
the frame tag bench, synthesis, the OCC, X and SLVT checks, the flow to
placement, the early sign-off of the placed database, the clock check in
every mode, scan stitching, the floorplan check and the proof of the shift
hold cuts on the stitched database.

From a fresh clone, with the tools and variables above, the release is
built and signed off with:

    make signoff
    signoff run signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff

`make signoff` builds the design to GDS and the views, and then runs the
whole sign-off (`signoff run signoff/verdin_ddc.toml -j 3 --record`), the
own checks on the final database (`scripts/own_checks.sh`) and the timing
model check, whatever each of them gives, and fails if any fails. In run
route-13 the flow took 129 minutes from the floorplan to the GDS at the
default `THREADS=8`, with all three ECO stages (about 21 minutes each);
synthesis takes about one minute more. `make
signoff` writes the views one at a time (55 minutes in route-8); run
`make -j3 views` after the flow and before `make signoff` to write them
three at a time (26 minutes in route-11). The checks took 65 minutes, with
at most 16.2 GB in one process and 4.1 GB in `build/`. `make signoff` runs outside CI. The results are in:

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

    make synth floorplan pdn place scan cts grt route eco eco2 eco3 fill final THREADS=8

Runs repeat exactly at a fixed `THREADS`; the stage hashes include it, so
a change of thread count reruns the flow from the floorplan.

`make views` writes the hand-off views of the final database into
`build/views/` (about 20 minutes with `-j3`), and `make check-model` times
each Liberty model pair against flat timing of the routed block (about 6
minutes).
