# =============================================================================
# verdin_ddc.limits.toml   Specification limits for Verdin-DDC sign-off
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 106000                 # twice the planned 53,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46  = 1.2
macro_mw.fakeregfile_128x64 = 2.5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Generated clocks carry their master's name as a prefix
[[timing.clock]]
name           = ["adc_clk*"]
modes          = ["func", "capture"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["dmd_clk*"]
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = ["hclk*"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# West samples and frame strobe
[[timing.port]]
name     = ["adc_data", "adc_frame"]
modes    = ["func", "capture"]
input_ns = [0.06, 0.43]

# East stream
[[timing.port]]
name      = ["out_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# North AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# South scan and OCC control
[[timing.port]]
name      = ["scan_*", "test_mode", "occ_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports in the test modes, against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Lane capacity with a slice-buffer backlog
[[goal]]
figure = "bench_lane_msps"
min    = 844

# Frozen outline. The 1.6:1 rectangle, long side west to east, in which the
# standard cells of the frozen RTL after the scan flop swap, the 14 register
# files and the taps fill 46% of the core at the floorplan: about 12,700 um2
# of placed area in a core of about 27,660 um2, about 28,400 um2 of die with
# its margin. The bound adds 0.7% for rounding to rows and sites. A reserve
# for hold buffers comes out of the free 54%, not on top of the 46%.
[[goal]]
figure = "die_area_um2"
max    = 28600
