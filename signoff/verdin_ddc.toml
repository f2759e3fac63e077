# =============================================================================
# verdin_ddc.toml   Sign-off configuration of the Verdin-DDC block
# =============================================================================

include  = "signoff/verdin_ddc.limits.toml"
design   = "design.json"

# The block is signed off flat at about 80,000 cells, so every tool gets
# twice its usual time before it counts as timed out.
patience = 2

# A trial on an earlier stage points the database elsewhere, for example
# -D database=build/flow/scan.odb with --only structure,crossings,equiv, and
# a trial of another flow folder sets flow as well.
[vars]
flow     = "build/flow"
database = "build/flow/final.odb"

[files]
synth = "$flow/synth.v"
odb   = "$database"
gds   = "$flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The functional clocks keep running in shift, where they clock only the OCC
# control flops. These entries carry the locked numbers over to that mode.
[[timing.clock]]
name           = ["adc_clk*"]
modes          = ["shift"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["dmd_clk*"]
modes          = ["shift"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The drop limit stands among the targets at SS, so power and drop are taken
# there. Each rail is fed over its block pins, the M7 straps on which the chip
# lands its contacts, and the register files add the locked macro power.
[power]
mode     = "func"
corner   = "SS"
workload = "test=workload"
volts    = { VDD = 0.63 }

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# The platform ships one typical view, so the SDC derates them by 10%. It
# ships no layout either, and the stream keeps them as empty cells, so drc
# and lvs take them as black boxes: their LEF pins are traced and spacing to
# them is checked, but nothing inside them is.
[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word, and NONSEQ and SEQ both start a transfer, so only htrans[1] and the word address are decoded"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The resets are checked structurally in func. In shift and capture the
# same synchronizers run on scan_clk and the OCC pulses, and get their own entry.
[[crossing]]
scheme = "reset"
from   = ["adc_rst_n", "dmd_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a three-flop reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n", "dmd_rst_n"]
modes  = ["shift", "capture"]
reason = "the reset synchronizers are kept out of the scan chains, so the test modes keep the functional structure"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_*_transfer.request*", "u_regs.u_*_transfer.ack*"]
reason = "four-phase request and acknowledgement of the register transfers, three flops on each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_rst_sync.rst_pipe*", "u_dmd_rst_sync.rst_pipe*", "u_regs.u_adc_bank.coef_set*"]
reason = "reset status of each domain and the active coefficient set, seen by hclk and by the other slice buffer side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slices.u_wr_pointer.gray*", "u_slices.u_rd_pointer.gray*", "u_slices.wr_flag*", "u_slices.rd_flag*"]
reason = "Gray-coded slice buffer pointers and the clear handshake flags"

# Each OCC arms on scan_en through a three-flop synchronizer on its own
# functional clock. Once the chains are stitched, sign-off holds scan_en at 0
# in shift as well, so that crossing is never searched and has no entry here.
# The OCC simulation of the routed netlist covers it.

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_*_transfer.bank_addr*", "u_regs.u_*_transfer.bank_data*", "u_regs.u_*_transfer.bank_write*"]
reason = "address, data and direction are held while the request is high and used after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_*_transfer.read_data*"]
reason = "read data is held while the acknowledgement is high and used after its synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "occ_adc_double", "occ_dmd_double"]
reason = "test_mode changes only while all three resets are asserted; the OCC pulse counts are static during a test and sampled only when an OCC arms"

# -----------------------------------------------------------------------------
# Frame tag bench
# -----------------------------------------------------------------------------

# The main bench starts every case with adc_frame low before the first
# accepted pair. This bench raises it on the pairs of the reset and of edges
# E1 to E5, which must tag no frame.
[[extra_bench]]
top      = "frame_tag_tb"
files    = ["tests/frame_tag/frame_tag_tb.sv"]
plusargs = ["+test=frame_tag"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched to the scan port gates after synthesis"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make views writes these from the final database, and the committed text
# views must equal the fresh ones.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# -----------------------------------------------------------------------------
# Faults for the own checks
# -----------------------------------------------------------------------------

[[fault]]
name    = "occ_clipped_pulse"
build   = "python3 tests/faults/plant.py occ_clipped_pulse build/flow/synth.v build/flow/synth.v"
command = "scripts/occ_sim.sh build/flow/synth.v"
says    = "OCC FAIL"
needs   = ["build/flow/synth.v"]

[[fault]]
name    = "xprop_valid_no_reset"
build   = "python3 tests/faults/plant.py xprop_valid_no_reset build/flow/synth.v build/flow/synth.v"
command = "scripts/xprop_sim.sh build/flow/synth.v"
says    = "XPROP FAIL"
needs   = ["build/flow/synth.v"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/plant.py slvt_heavy build/flow/synth.v build/flow/synth.v"
command = "python3 scripts/slvt_share.py build/flow/synth.v"
says    = "limit 32%  FAIL"
needs   = ["build/flow/synth.v"]

[[fault]]
patch   = "tests/faults/shift_scan_en_high.patch"
command = "env CLOCK_CHECK_DESIGN=build/flow/synth.v CLOCK_CHECK_MODE=shift openroad -exit -no_init -no_splash constraints/clock_check.tcl"
says    = "expects {scan_clk}"
needs   = ["build/flow/synth.v"]

[[fault]]
patch   = "tests/faults/shift_hold_cut_on_chain.patch"
command = "env SHIFT_CUTS_DESIGN=build/flow/final.odb openroad -exit -no_init -no_splash scripts/shift_hold_cuts.tcl"
says    = "SHIFT CUTS FAIL"
needs   = ["build/flow/final.odb"]

[[fault]]
name    = "squeezed_core"
build   = "tests/faults/plant_database.py squeezed_core build/flow/floorplan.odb build/flow/floorplan.odb && tests/faults/plant_database.py squeezed_core build/flow/place.odb build/flow/place.odb"
command = "scripts/check_floorplan.py"
says    = "FAIL  outline"
needs   = ["build/flow/floorplan.odb", "build/flow/place.odb", "build/flow/scan.odb", "build/flow/synth_modules.txt"]

[[fault]]
name    = "misplaced_pin"
build   = "tests/faults/plant_database.py misplaced_pin build/flow/place.odb build/flow/place.odb"
command = "scripts/check_floorplan.py"
says    = "FAIL  pins"
needs   = ["build/flow/floorplan.odb", "build/flow/place.odb", "build/flow/scan.odb", "build/flow/synth_modules.txt"]

[[fault]]
name    = "scan_broken_chain"
build   = "python3 tests/faults/plant.py scan_broken_chain build/flow/final.v build/flow/final.v"
command = "scripts/scan_shift_sim.sh build/flow/final.v"
says    = "SCAN FAIL"
needs   = ["build/flow/final.v"]

[[fault]]
patch   = "tests/faults/frame_tag_before_release.patch"
command = "tests/frame_tag/run.sh"
says    = "BENCH FAIL"

[[fault]]
name    = "adc_root_late"
build   = "env FAULT=adc_root FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -exit -no_init -no_splash tests/faults/clock_late.tcl"
command = "env CLOCK_REPORT_DESIGN=build/flow/final.odb CLOCK_REPORT_SPEF=build/flow/eco3.spef openroad -exit -no_init -no_splash scripts/clock_report.tcl"
says    = "CLOCK REPORT FAIL"
needs   = ["build/flow/final.odb", "build/flow/eco3.spef"]

[[fault]]
name    = "dmd_scan_late"
build   = "env FAULT=dmd_scan FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -exit -no_init -no_splash tests/faults/clock_late.tcl"
command = "env CLOCK_REPORT_DESIGN=build/flow/final.odb CLOCK_REPORT_SPEF=build/flow/eco3.spef openroad -exit -no_init -no_splash scripts/clock_report.tcl"
says    = "CLOCK REPORT FAIL"
needs   = ["build/flow/final.odb", "build/flow/eco3.spef"]
